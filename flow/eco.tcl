source flow/common.tcl
source flow/port_reference.tcl

# TIMING ECO ON THE ROUTED DATABASE
# The extracted timing decides whether to repair, and the routes stay as they are.
#
# The stage runs this script twice. The first pass (main) reads the routed database, extracts it and times ports
# against the slow corner's reference register, as setup needs. The second pass (ports) reads the first pass's
# result and its extraction, times ports against the fast corner's reference register, which sign-off takes for hold at
# FF, and repeats only the hold passes. On the run of 5516f78 the first pass left hold at +2.0 ps with the slow
# corner's register, and sign-off found -0.75 ps at FF on 11 paths from mem_rdata_data into line_write_data with the
# fast corner's (runs/full_run_5516f78.rst). A session holds one corner's registers (flow/port_reference.tcl).
set eco_pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : "main"}]
if {$eco_pass ni {main ports}} {
    error "ECO_PASS must be main or ports, not $eco_pass"
}
read_corner_libraries
read_db $build_dir/[expr {$eco_pass eq "main" ? "detailed_route" : "eco"}].odb
keep_repair_cells
set_cell_padding
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints constraints/func.sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $route_layers -] -clock [join $trunk_layers -]

# PARASITICS
# The ports pass reads the extraction that the first pass's report session made of its result.
if {$eco_pass eq "main"} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/eco_before.spef
    set spef $build_dir/eco_before.spef
} else {
    set spef $build_dir/eco_after.spef
}
read_spef -corner slow $spef
read_spef -corner fast $spef
# Ports are timed against the slow corner's own port reference in the first pass and the fast corner's in the second
# (flow/port_reference.tcl).
use_port_references [expr {$eco_pass eq "main" ? "slow" : "fast"}]
set setup_before [sta::worst_slack_cmd max]
set hold_before [sta::worst_slack_cmd min]
puts [format "before the ECO: setup %.1f ps, hold %.1f ps" [expr {$setup_before * 1e12}] [expr {$hold_before * 1e12}]]
step_done extraction

# REPAIR
# Only threshold swaps, whose cells have the same footprint and pins, so that every wire stays as routed. Hold buffers
# and moved cells would need a reroute, and the detailed router, given the changed nets of this stage with all other
# wires kept, reported 6.6 million violations after its first round (commit b560d01). Up to commit 07ede6e the
# resizer chose the swaps on the parasitics of a new global route of the routed placement, since with the extracted
# parasitics loaded one of its swaps ended in a segmentation fault in the global router's netlist callback; that
# route saw no setup miss where the extraction showed -20.6 ps (runs/full_run_b54fbd0.rst). The swaps are therefore
# chosen here on the extracted parasitics by the timer alone, with no global route in the session, one threshold step
# at a time: SLVT is the fastest, RVT the slowest.
set flavour_order {SL L R}
proc threshold_step {master direction} {
    global flavour_order
    if {![regexp {^(.*)_(SL|L|R)$} $master -> base tag]} {
        return ""
    }
    set index [expr {[lsearch $flavour_order $tag] + ($direction eq "faster" ? -1 : 1)}]
    if {$index < 0 || $index >= [llength $flavour_order]} {
        return ""
    }
    set name ${base}_[lindex $flavour_order $index]
    if {[[ord::get_db] findMaster $name] eq "NULL"} {
        return ""
    }
    return $name
}

# A cell may change when it is a standard cell that drives no clock net: clock buffers and clock gates keep their
# threshold, so that the tree's latencies stay as built.
proc swappable {inst} {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match ICG* [$master getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return 0
        }
    }
    return 1
}

# The cells that drive a timing path, from its start to its end. Ports have no cell and are left out.
proc path_drivers {path_end} {
    set insts {}
    foreach pin [[$path_end path] pins] {
        if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "" || $iterm eq "NULL" || ![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[lsearch -exact $insts $inst] < 0} {
            lappend insts $inst
        }
    }
    return $insts
}

set original_masters [dict create]
proc swap_threshold {inst direction} {
    global original_masters
    set before [[$inst getMaster] getName]
    set after [threshold_step $before $direction]
    if {$after eq ""} {
        return 0
    }
    if {![dict exists $original_masters [$inst getName]]} {
        dict set original_masters [$inst getName] $before
    }
    replace_cell [get_cells [$inst getName]] $after
    return 1
}

proc slvt_share {} {
    global block
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE"} {
            incr cells
            if {[string match *_SL [[$inst getMaster] getName]]} {
                incr slvt
            }
        }
    }
    return [expr {100.0 * $slvt / $cells}]
}

# Targets in the timer's user unit of time, which is the libraries' ps here. Each pass stops when nothing is left to
# swap or after eco_rounds rounds.
set setup_target [sta::time_sta_ui [expr {$eco_setup_margin_ps * 1e-12}]]
set hold_target [sta::time_sta_ui [expr {$eco_hold_margin_ps * 1e-12}]]
set hold_setup_guard [sta::time_sta_ui [expr {$eco_hold_setup_guard_ps * 1e-12}]]
set faster_cells {}
set slew_swaps 0
set setup_swaps 0
set slower_cells {}

# In the ports pass the cells that the first pass made faster keep their threshold, as within one pass.
if {$eco_pass eq "ports"} {
    set handle [open $build_dir/eco_swaps.txt]
    foreach line [split [string trim [read $handle]] "\n"] {
        if {[lindex $line 0] eq "swap"} {
            lassign $line -> name before after
            regexp {_(SL|L|R)$} $before -> before_tag
            regexp {_(SL|L|R)$} $after -> after_tag
            if {[lsearch $flavour_order $after_tag] < [lsearch $flavour_order $before_tag]} {
                lappend faster_cells [$block findInst $name]
            }
        }
    }
    close $handle
}

# SLEW: the driver of a pin over its limit at the slow corner becomes faster, as long as a faster threshold exists.
for {set round 1} {$eco_pass eq "main" && $round <= 2} {incr round} {
    tee -quiet -variable slew_report [list report_check_types -max_slew -violators -corner slow]
    set drivers {}
    foreach line [split $slew_report "\n"] {
        if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
            continue
        }
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} {
            continue
        }
        if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "" || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach driver [[$iterm getNet] getITerms] {
            if {[$driver isOutputSignal] && [lsearch -exact $drivers [$driver getInst]] < 0} {
                lappend drivers [$driver getInst]
            }
        }
    }
    set swapped 0
    foreach inst $drivers {
        if {[swappable $inst] && [swap_threshold $inst faster]} {
            lappend faster_cells $inst
            incr swapped
        }
    }
    incr slew_swaps $swapped
    puts "ECO slew round $round: [llength $drivers] drivers of pins over the limit, $swapped swapped,\
        [sta::max_slew_violation_count] pins over the limit now"
    if {!$swapped} {
        break
    }
}
step_done slew_swaps

# SETUP: every cell on a path that misses the target at the slow corner becomes one step faster, round by round. Cells
# that the hold pass made slower are left alone.
proc repair_setup_by_swaps {pass} {
    global eco_rounds setup_target eco_setup_margin_ps faster_cells slower_cells
    set total 0
    for {set round 1} {$round <= $eco_rounds} {incr round} {
        set ends [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
            -slack_max $setup_target]
        # The paths are read in full before the first swap, since a swap rebuilds the timing graph under them.
        set candidates {}
        foreach path_end $ends {
            foreach inst [path_drivers $path_end] {
                if {[lsearch -exact $candidates $inst] < 0 && [lsearch -exact $slower_cells $inst] < 0
                    && [swappable $inst]} {
                    lappend candidates $inst
                }
            }
        }
        set swapped 0
        foreach inst $candidates {
            if {[swap_threshold $inst faster]} {
                lappend faster_cells $inst
                incr swapped
            }
        }
        incr total $swapped
        puts [format "ECO setup pass %d round %d: %d paths under %.1f ps, %d cells swapped, worst setup now %.1f ps" \
            $pass $round [llength $ends] $eco_setup_margin_ps $swapped [expr {[sta::worst_slack_cmd max] * 1e12}]]
        if {!$swapped} {
            break
        }
    }
    return $total
}
if {$eco_pass eq "main"} {
    set setup_swaps [repair_setup_by_swaps 1]
}
step_done setup_swaps

# The worst setup slack at any signal pin of a cell, "" where none is timed: a slower register also needs its data
# earlier, so its inputs count as well as its outputs.
proc min_setup_slack {inst} {
    set slack ""
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
            set pin_slack [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_max]
            if {[string is double -strict $pin_slack] && ($slack eq "" || $pin_slack < $slack)} {
                set slack $pin_slack
            }
        }
    }
    return $slack
}

# HOLD: on each path that misses the target at the fast corner, the cell with the most setup slack at its output
# becomes one step slower, if that slack exceeds the guard and the cell was not made faster above.
set hold_swaps 0
for {set round 1} {$round <= $eco_rounds} {incr round} {
    set ends [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max $hold_target]
    # The paths are read in full first: a slack query below searches again and frees the paths found here.
    set path_cells [lmap path_end $ends { path_drivers $path_end }]
    set chosen {}
    foreach cells $path_cells {
        set best ""
        set best_slack 0
        foreach inst $cells {
            if {[lsearch -exact $faster_cells $inst] >= 0 || ![swappable $inst]
                || [threshold_step [[$inst getMaster] getName] slower] eq ""} {
                continue
            }
            set slack [min_setup_slack $inst]
            if {$slack ne "" && $slack > $hold_setup_guard && ($best eq "" || $slack > $best_slack)} {
                set best $inst
                set best_slack $slack
            }
        }
        if {$best ne "" && [lsearch -exact $chosen $best] < 0} {
            lappend chosen $best
        }
    }
    set swapped 0
    foreach inst $chosen {
        if {[swap_threshold $inst slower]} {
            lappend slower_cells $inst
            incr swapped
        }
    }
    incr hold_swaps $swapped
    puts [format "ECO hold round %d: %d paths under %.1f ps, %d cells swapped, worst hold now %.1f ps" $round \
        [llength $ends] $eco_hold_margin_ps $swapped [expr {[sta::worst_slack_cmd min] * 1e12}]]
    if {!$swapped} {
        break
    }
}
step_done hold_swaps


# The hold swaps may take setup below its target where a path crosses a slower cell; setup gets a second pass, which
# keeps those cells as they are. The ports pass, whose input and output paths are timed against the fast corner's
# register, leaves setup alone: a cell that it slows keeps the guard's 25 ps of setup slack.
if {$eco_pass eq "main"} {
    incr setup_swaps [repair_setup_by_swaps 2]
}
step_done setup_swaps_again

# HOLD AT THE CAPTURING REGISTER
# This pass comes last: in the session, a trial swap and its reversal left the timer reading -1077.7 ps of setup
# slack that a new session with the same cells did not show (2.1 ps), so no pass may act on the timer after it.
# Where a path still misses with no cell left to slow (an input port behind RVT hold buffers, or an RVT register
# straight into a scan input), the capturing register tries its other thresholds, whose hold times differ. A trial
# stays only if the endpoint's hold slack rises and every signal pin of the register keeps its setup target; in the
# ports pass the setup guard, since a port path's setup slack there is read against the fast corner's register.
set capture_setup_target [expr {$eco_pass eq "main" ? $setup_target : $hold_setup_guard}]
set ends [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max $hold_target]
set endpoints {}
foreach path_end $ends {
    foreach pin [[$path_end path] pins] {
        if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "" || $iterm eq "NULL"} {
            continue
        }
        if {[$iterm isInputSignal] && [$iterm getSigType] eq "SIGNAL" && [[[$iterm getInst] getMaster] isSequential]
            && [lsearch -exact $endpoints $iterm] < 0} {
            lappend endpoints $iterm
        }
    }
}
set capture_swaps 0
foreach iterm $endpoints {
    set inst [$iterm getInst]
    if {![swappable $inst]} {
        continue
    }
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    set current [[$inst getMaster] getName]
    set best $current
    set best_slack [get_property [get_pins $pin_name] slack_min]
    foreach direction {slower faster} {
        set trial [threshold_step $current $direction]
        if {$trial eq ""} {
            continue
        }
        replace_cell [get_cells [$inst getName]] $trial
        set trial_slack [get_property [get_pins $pin_name] slack_min]
        set setup_slack [min_setup_slack $inst]
        if {$trial_slack > $best_slack && $setup_slack ne "" && $setup_slack >= $capture_setup_target} {
            set best $trial
            set best_slack $trial_slack
        }
        replace_cell [get_cells [$inst getName]] $current
    }
    if {$best ne $current} {
        if {![dict exists $original_masters [$inst getName]]} {
            dict set original_masters [$inst getName] $current
        }
        replace_cell [get_cells [$inst getName]] $best
        lappend slower_cells $inst
        incr capture_swaps
    }
}
puts [format "ECO hold at the capturing register: %d endpoints tried, %d swapped, worst hold now %.1f ps" \
    [llength $endpoints] $capture_swaps [expr {[sta::worst_slack_cmd min] * 1e12}]]
incr hold_swaps $capture_swaps
step_done capture_swaps

set swaps {}
dict for {name before} $original_masters {
    set after [[[$block findInst $name] getMaster] getName]
    if {$before ne $after} {
        lappend swaps [list $name $before $after]
    }
}
set setup_after [sta::worst_slack_cmd max]
set hold_after [sta::worst_slack_cmd min]
puts [format "after the swaps: setup %.1f ps, hold %.1f ps, %d cells changed (%d slew, %d setup, %d hold steps), SLVT %.2f%%" \
    [expr {$setup_after * 1e12}] [expr {$hold_after * 1e12}] [llength $swaps] $slew_swaps $setup_swaps $hold_swaps \
    [slvt_share]]

# APPLY
# The swaps go onto a fresh copy of the routed database in a second session. In this one the global router's callbacks
# took the wires off every net of a swapped cell (605 nets, found as opens by sign-off on commit b3f2849).
# The ports pass writes its own file and figures, named with a ports_ prefix; after the first pass's swaps are
# applied and extracted, it runs in a session of its own.
if {$eco_pass eq "main"} {
    set handle [open $build_dir/eco_swaps.txt w]
    puts $handle [format "setup_before_ps %.1f" [expr {$setup_before * 1e12}]]
    puts $handle [format "hold_before_ps %.1f" [expr {$hold_before * 1e12}]]
    puts $handle [format "setup_after_swaps_ps %.1f" [expr {$setup_after * 1e12}]]
    puts $handle [format "hold_after_swaps_ps %.1f" [expr {$hold_after * 1e12}]]
} else {
    set handle [open $build_dir/eco_port_swaps.txt w]
    puts $handle [format "ports_hold_before_ps %.1f" [expr {$hold_before * 1e12}]]
    puts $handle [format "ports_hold_after_swaps_ps %.1f" [expr {$hold_after * 1e12}]]
}
foreach swap $swaps {
    puts $handle "swap $swap"
}
close $handle
exec env ECO_PASS=$eco_pass openroad -no_init -exit flow/eco_apply.tcl >@ stdout 2>@ stderr
if {$eco_pass eq "main"} {
    exec env ECO_PASS=ports openroad -no_init -exit flow/eco.tcl >@ stdout 2>@ stderr
}
