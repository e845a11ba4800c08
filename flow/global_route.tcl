source flow/common.tcl
source flow/port_reference.tcl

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
set_route_capacity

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
# Ports are timed against the slow corner's own port reference (flow/port_reference.tcl).
use_port_references slow
# scan_en is freed for this repair as in the clock-tree stage (flow/common.tcl): held at 0, its nets are constant and
# the repair passes them. On the run of efb3c34 one of them, a BUFx16f with a 32 fF wire across the odd outbound macro,
# left 7 scan-enable pins over the slew limit at SS at sign-off (runs/full_run_efb3c34.rst).
free_scan_enable
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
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

# TRUNK GUIDES
# Although the clock layers are M6 and M7, the router leaves stretches of some trunk nets on M4 and M5: 69 nets with
# 2,380 um of such guides on the global route of commit 71b506b, with no overflow anywhere. Those nets are routed once
# more on their own with M6 and M7 as the only layers, which leaves only the via stacks at the pins below. That pass
# sees no other net: the router then holds the routes of the trunk nets alone, the congestion map that the database
# keeps is the map of that pass, and this session's parasitic estimate knows no other wire (on the run of 7b02a57 it
# read +165.9 ps of setup slack). The database keeps the guides of every net, so the last repair and the stage's
# timing run in a session of their own that reads it back (flow/global_route_repair.tcl).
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

# Figures that the repair session adds to the stage report.
set handle [open $build_dir/global_route_first.rpt w]
puts $handle [format "%-24s %s" trunk_nets [llength $trunk_nets]]
puts $handle [format "%-24s %s" overflow_before_repair $first_overflow]
puts $handle [format "%-24s %s" overflow $last_overflow]
puts $handle [format "%-24s %s" trunk_nets_routed_again [llength $trunk_nets_again]]
close $handle

# The kit has no antenna diode (GRT-0246), so nothing is repaired here. The detailed-route stage counts what is left.

# The trunk nets take their rule back, which the detailed-route stage takes off again.
foreach entry $trunk_nets {
    lassign $entry net rule
    $net setNonDefaultRule $rule
}
write_db $build_dir/global_route_first.odb
