source flow/common.tcl
source flow/port_reference.tcl

# CLOCK LEAF REROUTE ON THE ECO DATABASE
# Clock-pin slew on a leaf net is set by its wire: on the run of 0b989de two gated leaf nets of 16 registers, routed
# 90 um on M2 and M3, gave 73.4 ps at SS and 67.7 ps at TT against the 60 ps that sign-off allows at typical, while
# their BUFx12 drivers gave 34 ps at their outputs. Such nets are routed again on M4 to M7, whose wires have a
# fraction of the resistance. The nets of their registers go with them, so that the router has access points for the
# pins it may need to move, and so does every net that a pin without an access point stopped an earlier attempt on
# (DRT-1231, listed in eco_route_extra.txt by flow/eco_route.sh). All other wires stay as routed.

# SETTINGS
# They live here rather than in flow/settings.tcl, which every stage from synthesis reads. Sign-off allows 60 ps of
# clock-pin slew at typical, and these wire-bound leaves read about 6 ps more at SS than at TT on the run of 0b989de,
# so a bar of 55 ps at SS keeps the typical figure under 50 ps. Nets of the leaves' registers with up to
# eco_route_neighbour_pins pins go with them.
set eco_clock_slew_ps 55.0
set eco_route_layers {M4 M7}
set eco_route_neighbour_pins 16

# A pin named in ECO_ROUTE_PINS, one instance/pin a line, is written out as its net for eco_route_extra.txt.
if {[info exists ::env(ECO_ROUTE_PINS)]} {
    read_db $build_dir/eco.odb
    set block [ord::get_db_block]
    foreach pin_name [split [string trim $::env(ECO_ROUTE_PINS)] "\n"] {
        if {![regexp {^(.*)/([^/]+)$} $pin_name -> inst_name mterm_name]} {
            error "pin $pin_name has no instance"
        }
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            error "instance $inst_name of pin $pin_name is not in the database"
        }
        puts "NET [[[$inst findITerm $mterm_name] getNet] getName]"
    }
    exit
}

read_corner_libraries
read_db $build_dir/eco.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints constraints/func.sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
read_spef -corner slow $build_dir/eco_after.spef
read_spef -corner fast $build_dir/eco_after.spef

# The worst slew at the slow corner over the register clock pins of a net, in ps, and their count.
proc leaf_slew {net} {
    set worst 0.0
    set registers 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getIoType] ne "INPUT" || ![[$inst getMaster] isSequential]} {
            continue
        }
        incr registers
        set slew [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slew_max]
        set worst [expr {max($worst, $slew)}]
    }
    return [list $worst $registers]
}

# SELECTION
set leaf_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    lassign [leaf_slew $net] worst registers
    if {$registers && $worst > $eco_clock_slew_ps} {
        lappend leaf_nets $net
        puts [format "leaf net %s: %.1f ps over %d registers" [$net getName] $worst $registers]
    }
}
set before [dict create]
foreach net $leaf_nets {
    dict set before [$net getName] [lindex [leaf_slew $net] 0]
}

set changed $leaf_nets
foreach net $leaf_nets {
    foreach iterm [$net getITerms] {
        foreach other [[$iterm getInst] getITerms] {
            set neighbour [$other getNet]
            if {$neighbour eq "NULL" || [$neighbour getSigType] in {POWER GROUND CLOCK}
                || [llength [$neighbour getITerms]] > $eco_route_neighbour_pins} {
                continue
            }
            if {[lsearch -exact $changed $neighbour] < 0} {
                lappend changed $neighbour
            }
        }
    }
}
if {[file exists $build_dir/eco_route_extra.txt]} {
    set handle [open $build_dir/eco_route_extra.txt]
    foreach name [split [string trim [read $handle]] "\n"] {
        set net [$block findNet $name]
        if {$name ne "" && $net eq "NULL"} {
            error "net $name of eco_route_extra.txt is not in the database"
        }
        if {$name ne "" && [lsearch -exact $changed $net] < 0} {
            lappend changed $net
        }
    }
    close $handle
}
puts "clock leaf nets to route again: [llength $leaf_nets], nets in all: [llength $changed]"
step_done selection

# INCREMENTAL ROUTE
# A pin taken off its net and put back marks the net for the incremental global route, which takes its wires off
# and gives it guides on the layers set here. The kept nets lose their guides, so that the detailed router routes
# only the nets without wires.
if {[llength $changed]} {
    set_routing_layers -signal [join $eco_route_layers -] -clock [join $trunk_layers -]
    set_route_capacity
    global_route -start_incremental
    foreach net $changed {
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "INPUT"} {
                $iterm disconnect
                $iterm connect $net
                break
            }
        }
    }
    global_route -end_incremental -allow_congestion -verbose
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL" && [llength [$net getGuides]]} {
            $net clearGuides
        }
    }
    set_routing_layers -signal [join $route_layers -] -clock [join $trunk_layers -]
    step_done global_route
    detailed_route -droute_end_iter $route_end_iteration -output_drc $build_dir/eco_route_drc.rpt -verbose 1
    step_done detailed_route
}

set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
}
if {$unrouted} {
    error "$unrouted nets have no wires after the reroute"
}
set violations 0
if {[file exists $build_dir/eco_route_drc.rpt]} {
    set violations [llength [regexp -all -inline -line {^violation type:} [exec cat $build_dir/eco_route_drc.rpt]]]
}
if {$violations} {
    error "the reroute left $violations router violations ($build_dir/eco_route_drc.rpt)"
}
write_db $build_dir/eco_route.odb

# REPORT
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_route.spef
read_spef -corner slow $build_dir/eco_route.spef
read_spef -corner fast $build_dir/eco_route.spef
use_port_references slow
set worst_after 0.0
foreach net $leaf_nets {
    set after [lindex [leaf_slew $net] 0]
    set worst_after [expr {max($worst_after, $after)}]
    puts [format "leaf net %s: %.1f ps before, %.1f ps after" [$net getName] [dict get $before [$net getName]] $after]
}
set worst_before 0.0
dict for {name slew} $before {
    set worst_before [expr {max($worst_before, $slew)}]
}
write_stage_report eco_route [dict create \
    clock_leaf_nets_rerouted [llength $leaf_nets] \
    nets_rerouted [llength $changed] \
    leaf_slew_before_ps [format %.1f $worst_before] \
    leaf_slew_after_ps [format %.1f $worst_after] \
    router_violations $violations \
    worst_hold_slack_ps [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]]]
