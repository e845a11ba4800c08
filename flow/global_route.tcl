source flow/common.tcl

read_corner_libraries
read_db $build_dir/cts.odb
keep_repair_cells
set_cell_padding
set ::clock_tree_built 1
read_constraints constraints/func.sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $route_layers -] -clock [join $trunk_layers -]

# CAPACITY
# The reserved tracks are left out of the M6 and M7 track patterns and the straps are obstructions, so the router
# already counts a quarter less capacity there and those layers get no further adjustment. The lower layers keep 15%
# for pin access. With 25% on M2 to M5 and 10% on M6 and M7, the clock-tree database of commit 58395d8 left 2,504
# overflowing edges after 10 rounds, most on M6 and M7; with these figures it left none. The tree of commit e00ebad
# left 583 after 10 rounds and none after 13.
foreach {layer adjustment} {M2 0.15 M3 0.15 M4 0.15 M5 0.15 M6 0.0 M7 0.0} {
    set_global_routing_layer_adjustment $layer $adjustment
}

# TRUNK RULE
# The router drops the trunk rule of a clock net wherever a round leaves overflow (GRT-0273) and then starts its
# rounds again; on that database it was still doing so after 1 h 45 min. The trunk nets are therefore routed at the
# default width here, held to the trunk layers, and take their rule back before detailed routing.
set block [ord::get_db_block]
set trunk_nets {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
        lappend trunk_nets [list $net $rule]
        $net setNonDefaultRule NULL
    }
}
puts "trunk nets routed at default width: [llength $trunk_nets]"
if {![llength $trunk_nets]} {
    error "the clock-tree database has no trunk nets"
}

# GLOBAL ROUTE
# The router gets 30 rounds to remove overflow. What is left is kept and reported.
proc routed_overflow {log} {
    if {![regexp -line {^Total\s+[0-9]+\s+[0-9]+\s+[0-9.]+%\s+[0-9]+ / +[0-9]+ / +([0-9]+)} $log -> overflow]} {
        error "no congestion report in the global route log"
    }
    return $overflow
}
tee -variable route_log [list global_route -congestion_iterations 30 -allow_congestion \
    -congestion_report_file $build_dir/global_route_congestion.rpt -verbose]
set first_overflow [routed_overflow $route_log]
step_done global_route

# REPAIR ON ROUTED PARASITICS
# Repair inside an incremental global route stopped on the tree of commit e00ebad with an edge usage of 65535
# (GRT-0229), a counter run below zero. Repair therefore works on the parasitics of the first route, and the
# design is routed again from the start afterwards. Where the first route leaves overflow, every repeater that repair
# adds is routed again incrementally with a recount of the whole grid's overflow: on the tree of commit 3c686a4, with
# 447 overflowing edges, repair_design had not finished its first pass after 35 minutes. Repair then works on
# placement parasitics, with the clock wires on M5.
if {$first_overflow == 0} {
    estimate_parasitics -global_routing
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
# On the extracted final database of commit b560d01, 1,202 pins were over the slew limit at SS: 101 on a 113-load
# inverter, 20 on the single low tie cell, most of the rest on nets of up to 25 loads behind INVx1 and AND3x1 drivers
# that this repair had passed on the route's estimate. Slew and load are therefore repaired to 20% inside their limits.
set_max_fanout $repair_max_fanout [current_design]
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -skip_pin_swap
step_done repair_setup

# Hold repair on global-route parasitics inserted no buffer in 23 minutes on 1,025 endpoints, against 10,933 buffers
# in under 5 minutes on placement parasitics in the clock-tree stage. Hold is therefore repaired here on placement
# parasitics, with a margin for the extracted routes, and again by the ECO stage on extracted ones.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# A clock pin's own uncertainty replaces the clock's, so the macros' clock pins get the SDC's hold uncertainty plus the
# SRAM margin, for this repair only.
if {![regexp -line {^set_clock_uncertainty -hold (\S+) \[all_clocks\]} [exec cat constraints/func.sdc] -> hold_uncertainty]} {
    error "no hold uncertainty in constraints/func.sdc"
}
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_clock_pins [get_pins [$inst getName]/clk]
    }
}
set_clock_uncertainty -hold [expr {$hold_uncertainty + $macro_hold_margin_ps}] $macro_clock_pins
repair_hold_to_margin $route_hold_margin_ps
unset_clock_uncertainty -hold $macro_clock_pins

# At the default reach of 500 sites and 100 rows one repeater of repair_design (wire28587) found no legal site on the
# placement of commit baf1250 (DPL-0036).
detailed_placement -max_displacement {1500 300}
step_done repair_hold
tee -variable route_log [list global_route -congestion_iterations 30 -allow_congestion \
    -congestion_report_file $build_dir/global_route_congestion_repair.rpt -verbose]
set last_overflow [routed_overflow $route_log]
step_done global_route_again

# REPAIR ON THE SECOND ROUTE, INCREMENTALLY
# The hold buffers and the placement moves come after the slew repair above, and on the extracted database of commit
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
if {$last_overflow == 0} {
    for {set round 1} {$round <= $slew_rounds} {incr round} {
        estimate_parasitics -global_routing
        set cells_before [llength [$block getInsts]]
        set masters_before [lmap inst [$block getInsts] { [$inst getMaster] getName }]
        file delete -force $incremental_report
        global_route -start_incremental
        repair_design -slew_margin $slew_margin_pct -cap_margin $slew_margin_pct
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

write_stage_report global_route [dict create trunk_nets [llength $trunk_nets] \
    slew_violations [sta::max_slew_violation_count] \
    worst_hold_slack_ps [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] \
    overflow_before_repair $first_overflow overflow $last_overflow]

# TRUNK GUIDES
# Although the clock layers are M6 and M7, the router leaves stretches of some trunk nets on M4 and M5: 69 nets with
# 2,380 um of such guides on the global route of commit 71b506b, with no overflow anywhere. Those nets are routed once
# more on their own with M6 and M7 as the only layers, which leaves only the via stacks at the pins below. That pass
# sees no other net, so it comes after the timing on the route, and the congestion map that the database keeps is then
# the map of that pass alone. The timing of the stage report is taken before it: on the run of 7b02a57 it read
# +165.9 ps of setup slack when taken after.
proc trunk_nets_off_layers {cell_size} {
    global trunk_layers
    set off {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set trunk 1
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "INPUT"} {
                incr loads
                if {![regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
                    set trunk 0
                }
            }
        }
        if {!$trunk || !$loads} {
            continue
        }
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            if {[[$guide getLayer] getName] ni $trunk_layers && max([$box dx], [$box dy]) > 1.5 * $cell_size} {
                lappend off $net
                break
            }
        }
    }
    return $off
}
lassign [[$block getGCellGrid] getGridX] first_cell second_cell
set cell_size [expr {$second_cell - $first_cell}]
set trunk_nets_again [trunk_nets_off_layers $cell_size]
puts "trunk nets routed again on [join $trunk_layers -]: [llength $trunk_nets_again]"
# With no net added, global_route would route the whole design again, at the trunk layers only.
if {[llength $trunk_nets_again]} {
    foreach net $trunk_nets_again {
        grt::add_net_to_route $net
    }
    set_routing_layers -signal [join $trunk_layers -] -clock [join $trunk_layers -]
    global_route -congestion_iterations 30 -verbose
    set_routing_layers -signal [join $route_layers -] -clock [join $trunk_layers -]
}
set trunk_nets_left [llength [trunk_nets_off_layers $cell_size]]

set handle [open $build_dir/global_route.rpt a]
puts $handle [format "%-24s %s" trunk_nets_routed_again [llength $trunk_nets_again]]
puts $handle [format "%-24s %s" trunk_nets_off_layers $trunk_nets_left]
close $handle

# The kit has no antenna diode (GRT-0246), so nothing is repaired here. The detailed-route stage counts what is left.

# The trunk nets take their rule back, which the detailed-route stage takes off again.
foreach entry $trunk_nets {
    lassign $entry net rule
    $net setNonDefaultRule $rule
}
write_db $build_dir/global_route.odb
