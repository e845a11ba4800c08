source flow/common.tcl
source flow/port_reference.tcl

# GLOBAL ROUTE, SECOND SESSION: REPAIR ON THE FINAL ROUTE
# The routing session (flow/global_route.tcl) ends with the trunk pass, which routes some clock nets again on M6 and M7
# and changes their delays. Up to commit c00efb1 the repair below ran before that pass: on the run of 011b80b it left
# hold at +5.0 ps, while the same route read back from its database, whose guides hold every net, showed -10.9 ps at
# FF on the scan inputs of inbound_buffer.skid_a_data_q, whose gated clock branch that pass had rerouted, and the
# extraction after detailed routing -8.4 ps on the same 25 endpoints (-1.2 ps after the ECO's threshold swaps, the one
# hold miss of its sign-off run). Over the 7,152 endpoints with less than 15 ps of hold slack on the read-back route,
# that route and the extraction differed by 0.3 ps at the median and 4.7 ps at the 99th percentile. This session
# therefore reads the routed database back and repairs on it; on a copy of that database one round took 44 s, brought
# hold to +4.8 ps, kept setup at +0.2 ps and left every net with a route.
read_corner_libraries
read_db $build_dir/global_route_first.odb
keep_repair_cells
set_cell_padding
set ::clock_tree_built 1
read_constraints constraints/func.sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $route_layers -] -clock [join $trunk_layers -]
set_route_capacity
set block [ord::get_db_block]

# Figures of the routing session.
set first [dict create]
set handle [open $build_dir/global_route_first.rpt]
while {[gets $handle line] >= 0} {
    if {![regexp {^(\S+)\s+(\S+)$} $line -> key value]} {
        error "unparsed line in global_route_first.rpt: $line"
    }
    dict set first $key $value
}
close $handle
foreach key {trunk_nets overflow_before_repair overflow trunk_nets_routed_again} {
    if {![dict exists $first $key]} {
        error "global_route_first.rpt has no $key"
    }
}
set last_overflow [dict get $first overflow]

# The trunk nets are routed at the default width here too (the reason is in flow/global_route.tcl).
set trunk_nets {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
        lappend trunk_nets [list $net $rule]
        $net setNonDefaultRule NULL
    }
}

# REPAIR, INCREMENTALLY
# The hold buffers and the placement moves of the routing session come after its slew repair, and on the extracted database of commit
# 7b02a57 314 pins were over the slew limit at SS. Up to commit 9ae7299 slew was repaired again after the hold repair
# and the whole design routed again after each repair: each new route moved other nets, and on the run of 0059e1b three
# such rounds at 30% still left 44 pins over the limit on the last route, with wires of 37 to 55 um at up to 479 ps.
# The setup repair of those rounds also rebuffered nets, which takes hold buffers out with the rest of a net's buffers,
# and left 16 hold misses down to -38.6 ps (runs/global_route_slew_rounds_0059e1b.rst). The repairs therefore run
# inside an incremental global route, which routes only the nets that they and the legalizer change, and the setup
# repair only swaps thresholds, sizes up and clones, so that no hold buffer is removed. On a copy of that last route
# one such round took 87 s and left no pin over the slew limit, setup at +0.7 ps and hold at +4.9 ps. The rounds
# stop when one changes no cell. The incremental route prints no congestion table; it writes its congestion report
# only where it leaves overflow, so that file counts as overflow.
set incremental_report $build_dir/global_route_congestion_incremental.rpt
# Ports are timed against the slow corner's own port reference (flow/port_reference.tcl), chosen on this route.
estimate_parasitics -global_routing
use_port_references slow
set rounds_run 0
if {$last_overflow == 0} {
    for {set round 1} {$round <= $slew_rounds} {incr round} {
        set rounds_run $round
        estimate_parasitics -global_routing
        set cells_before [llength [$block getInsts]]
        set masters_before [lmap inst [$block getInsts] { [$inst getMaster] getName }]
        file delete -force $incremental_report
        global_route -start_incremental
        # scan_en is freed for the slew repair, as in the first session (flow/global_route.tcl).
        free_scan_enable
        repair_design -slew_margin $slew_margin_pct -cap_margin $slew_margin_pct
        set_case_analysis 0 [get_ports scan_en]
        repair_timing -setup -skip_pin_swap -sequence "vt_swap,sizeup,clone"
        repair_timing -hold -hold_margin $route_hold_margin_ps
        detailed_placement -max_displacement {1500 300}
        global_route -end_incremental -congestion_report_file $incremental_report
        if {[file exists $incremental_report] && [file size $incremental_report] > 0} {
            set last_overflow 1
        }
        set changes [expr {[llength [$block getInsts]] - $cells_before}]
        if {!$changes && $masters_before ne [lmap inst [$block getInsts] { [$inst getMaster] getName }]} {
            set changes 1
        }
        puts "incremental repair round $round: [expr {[llength [$block getInsts]] - $cells_before}] cells added,\
            changes $changes, overflow report [file exists $incremental_report]"
        if {!$changes || $last_overflow} {
            break
        }
    }
}
step_done incremental_repair

check_placement -verbose

# TIMING ON THE ROUTE
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    > $build_dir/global_route_paths.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    >> $build_dir/global_route_paths.rpt

lassign [[$block getGCellGrid] getGridX] first_cell second_cell
set trunk_nets_left [llength [trunk_nets_off_layers [expr {$second_cell - $first_cell}]]]

write_stage_report global_route [dict create trunk_nets [dict get $first trunk_nets] \
    slew_violations [sta::max_slew_violation_count] \
    worst_hold_slack_ps [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] \
    overflow_before_repair [dict get $first overflow_before_repair] overflow $last_overflow \
    repair_rounds $rounds_run \
    trunk_nets_routed_again [dict get $first trunk_nets_routed_again] trunk_nets_off_layers $trunk_nets_left]

# The trunk nets take their rule back, which the detailed-route stage takes off again.
foreach entry $trunk_nets {
    lassign $entry net rule
    $net setNonDefaultRule $rule
}
write_db $build_dir/global_route.odb
