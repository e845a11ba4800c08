source flow/common.tcl
source flow/port_reference.tcl

# The first pass's swaps go onto the routed database, the ports pass's onto the first pass's result (flow/eco.tcl).
set eco_pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : "main"}]
if {$eco_pass ni {main ports}} {
    error "ECO_PASS must be main or ports, not $eco_pass"
}
read_corner_libraries
read_db $build_dir/[expr {$eco_pass eq "main" ? "detailed_route" : "eco"}].odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]

# SWAPS
# A swap whose cell has another footprint is left out, since its pins would no longer meet their wires.
set figures [dict create]
set swapped 0
set skipped 0
if {$eco_pass eq "ports"} {
    set handle [open $build_dir/eco_swaps.txt]
    foreach line [split [string trim [read $handle]] "\n"] {
        if {[lindex $line 0] ne "swap"} {
            dict set figures {*}$line
        } else {
            incr swapped
        }
    }
    close $handle
    dict set figures cells_swapped $swapped
    set swapped 0
}
set handle [open $build_dir/[expr {$eco_pass eq "main" ? "eco_swaps" : "eco_port_swaps"}].txt]
foreach line [split [string trim [read $handle]] "\n"] {
    if {[lindex $line 0] ne "swap"} {
        dict set figures {*}$line
        continue
    }
    lassign $line -> name before after
    set inst [$block findInst $name]
    if {[[$inst getMaster] getName] ne $before} {
        error "$name is [[$inst getMaster] getName] in the routed database, not $before"
    }
    regsub {_[A-Z]+$} $before {} before_footprint
    regsub {_[A-Z]+$} $after {} after_footprint
    if {$before_footprint ne $after_footprint} {
        puts "ECO: $name stays $before, since $after has another footprint"
        incr skipped
        continue
    }
    $inst swapMaster [[ord::get_db] findMaster $after]
    incr swapped
}
close $handle
puts "ECO $eco_pass pass: $swapped cells swapped to another threshold, $skipped left out"

# Every net must keep its wires.
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
}
if {$unrouted} {
    error "$unrouted nets have no wires after the ECO"
}
write_db $build_dir/eco.odb
step_done swaps

# REPORT
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_after.spef
read_spef -corner slow $build_dir/eco_after.spef
read_spef -corner fast $build_dir/eco_after.spef
# Ports are timed against the slow corner's own port reference (flow/port_reference.tcl).
use_port_references slow
if {$eco_pass eq "main"} {
    set counts [dict create cells_swapped $swapped cells_left_out $skipped]
} else {
    set counts [dict create ports_cells_swapped $swapped ports_cells_left_out $skipped]
}
write_stage_report eco [dict merge $figures $counts [dict create \
    worst_hold_slack_ps [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]]]]
