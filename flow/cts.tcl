source flow/common.tcl

read_corner_libraries
read_db $build_dir/scan.odb
keep_repair_cells
set_cell_padding
read_constraints constraints/func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $route_layers -] -clock [join $trunk_layers -]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PORT BUFFERS
# Every switching port gets a buffer of its own, which hold repair can then delay behind.
# Buffers of pins above the north and south macros land on no row, so they may travel up to 150 um to one.
buffer_ports -inputs -outputs
detailed_placement -max_displacement {150 150}
step_done port_buffers

# The platform's clock wire estimate is 51 ohm/um, against 19 on M5, where most of the tree's length lies.
set_wire_rc -clock -layer M5

# CLOCK GATE COPIES
# A gate whose registers lie in two groups far apart gets a copy for the far group. On the scan database of commit
# 52c849d the engine.bi_clk gate stood at x 110.7 um between groups at x 71-73 and 131-149 um, its first tree buffer
# drove 37.3 fF to both, and its registers were clocked about 74 ps late: the worst hold miss of the sign-off run
# (-35.7 ps at FF, scan inputs of engine.bi_addr). The registers are split at the widest gap between their
# coordinates along x or y, where that gap is at least gate_split_gap_um; the group with fewer registers moves to the
# copy, which takes the same clock, enable and scan enable.
set split_gates 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]]} {
        continue
    }
    set gated_net [[$inst findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            if {$found} {
                lappend sinks [list $iterm $x $y]
            }
        }
    }
    set best_gap 0
    foreach axis {1 2} {
        set sorted [lsort -integer -index $axis $sinks]
        for {set i 1} {$i < [llength $sorted]} {incr i} {
            set gap [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
            if {$gap > $best_gap} {
                set best_gap $gap
                set near [lrange $sorted 0 [expr {$i - 1}]]
                set far [lrange $sorted $i end]
            }
        }
    }
    if {$best_gap < $gate_split_gap_um * $dbu} {
        continue
    }
    if {[llength $far] > [llength $near]} {
        lassign [list $far $near] near far
    }
    set copy [odb::dbInst_create $block $master "[$inst getName]_copy"]
    $copy setLocation {*}[$inst getLocation]
    $copy setPlacementStatus PLACED
    foreach term {CLK ENA SE} {
        [$copy findITerm $term] connect [[$inst findITerm $term] getNet]
    }
    set copy_net [odb::dbNet_create $block "[$gated_net getName]_copy"]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    foreach sink $far {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $copy_net
    }
    puts [format "clock gate copy: %s, %d of %d registers, gap %.1f um" [$inst getName] [llength $far] \
        [expr {[llength $far] + [llength $near]}] [expr {double($best_gap) / $dbu}]]
    incr split_gates
}
puts "clock gates copied: $split_gates"

# CLOCK GATES
# Each gate goes to the middle of the registers that it feeds, so that its branch starts where its sinks are.
set moved_gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set sum_x 0
    set sum_y 0
    set sinks 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            if {$found} {
                incr sum_x $x
                incr sum_y $y
                incr sinks
            }
        }
    }
    if {$sinks} {
        set width [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        $inst setLocation [expr {$sum_x / $sinks - $width / 2}] [expr {$sum_y / $sinks - $height / 2}]
        incr moved_gates
    }
}
puts "clock gates moved to their sinks: $moved_gates"
detailed_placement
step_done gate_placement

# SRAM CLOCK PINS
# The tree builder puts macros on a tree of their own, which clocked them well ahead of the registers. Their clock
# pins leave the net for the build and join the register tree of the same clock afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
            lappend macro_clocks [list $iterm [[$iterm getNet] getName]]
            $iterm disconnect
        }
    }
}
puts "macro clock pins held back: [llength $macro_clocks]"

# TREE
# Buffers stay off the macros, and long clock wires get repeaters. On the scan database of commit e00ebad this took
# the registers' mean latency from 488 to 441 ps, the hold buffers from 13,030 to 10,933 and the worst hold slack
# after repair from -19.9 to -2.6 ps.
set clock_buffers [lmap size {4 8 12} { string cat BUFx${size}_ASAP7_75t_$primary_tag }]
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
    -sink_clustering_enable -balance_levels -apply_ndr none -obstruction_aware -repair_clock_nets
step_done clock_tree_synthesis

# LEAF BUFFERS
# A leaf buffer belongs beside its registers. The builder left some at their branch point instead: on the tree of
# commit 7b02a57 the leaf buffers of the gated engine.bi_clk stood 46 and 55 um east of their 13 port registers each,
# and the leaf wire gave the last register 268.9 ps of slew and 89.5 ps of wire delay, which made the worst hold
# miss after extraction (-76.7 ps) and 26 pins over the clock-pin slew limit (runs/full_run_7b02a57.rst). 114 leaf
# buffers stood more than 10 um from the middle of their registers. Each of those moves there; the longer wire is
# then the net above, driven from the trunk.
set leaf_moves 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    set sum_x 0
    set sum_y 0
    set sinks 0
    set leaf 1
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            continue
        }
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[string match BUF* [$master getName]]} {
            set leaf 0
            break
        }
        if {[string match INV* [$master getName]]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            incr sum_x $x
            incr sum_y $y
            incr sinks
        }
    }
    if {!$leaf || !$sinks || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        continue
    }
    set width [[$driver getMaster] getWidth]
    set height [[$driver getMaster] getHeight]
    lassign [$driver getLocation] driver_x driver_y
    set target_x [expr {$sum_x / $sinks - $width / 2}]
    set target_y [expr {$sum_y / $sinks - $height / 2}]
    if {abs($target_x - $driver_x) + abs($target_y - $driver_y) > $leaf_buffer_reach_um * $dbu} {
        $driver setLocation $target_x $target_y
        incr leaf_moves
    }
}
puts "leaf buffers moved to their registers: $leaf_moves"
if {$leaf_moves} {
    detailed_placement
}
step_done leaf_buffers

# A BUFx4 leaf buffer fed from input_net at the middle of the given register clock pins, which move to its output net.
set register_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$primary_tag]
proc buffer_registers {registers input_net name} {
    global block register_buffer_master
    set sum_x 0
    set sum_y 0
    foreach iterm $registers {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
    }
    set buffer [odb::dbInst_create $block $register_buffer_master "clkbuf_$name"]
    set buffer_net [odb::dbNet_create $block "clknet_$name"]
    $buffer_net setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $buffer_net
    foreach iterm $registers {
        $iterm disconnect
        $iterm connect $buffer_net
    }
    $buffer setLocation [expr {$sum_x / [llength $registers] - [$register_buffer_master getWidth] / 2}] \
        [expr {$sum_y / [llength $registers] - [$register_buffer_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
}

# FAR REGISTERS
# A leaf buffer at its registers' middle can still have a register far off. On the run of 011b80b the register
# bias.write_way[1] lay 29.6 um west of its leaf buffer and of the leaf's seven other registers, its routed leaf wire
# had 4.1 kohm, and its clock pin saw 100.9 ps of slew at SS and 95.49 ps at TT against 60, the one clock pin over the
# limit; the next worst register pin saw 53.7 ps at SS (runs/full_run_011b80b.rst). A register farther than
# leaf_register_reach_um from its leaf buffer gets a buffer beside it, fed from the net that feeds the leaf buffer,
# so that it stays at the same depth of the tree and the longer wire is driven from the trunk. Far registers of one
# leaf within leaf_register_reach_um / 2 of each other share one buffer.
set far_buffers 0
set far_registers 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    set registers {}
    set leaf 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            continue
        }
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[string match BUF* [$master getName]]} {
            set leaf 0
            break
        }
        if {[$master isSequential] && ![string match ICG* [$master getName]]} {
            lappend registers $iterm
        }
    }
    if {!$leaf || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        continue
    }
    set parent [[$driver findITerm A] getNet]
    if {$parent eq "NULL"} {
        continue
    }
    lassign [[$driver findITerm Y] getAvgXY] found driver_x driver_y
    set clusters {}
    foreach iterm $registers {
        lassign [$iterm getAvgXY] found x y
        if {abs($x - $driver_x) + abs($y - $driver_y) <= $leaf_register_reach_um * $dbu} {
            continue
        }
        set placed 0
        for {set index 0} {$index < [llength $clusters]} {incr index} {
            lassign [lindex $clusters $index] seed_x seed_y members
            if {abs($x - $seed_x) + abs($y - $seed_y) <= $leaf_register_reach_um * $dbu / 2} {
                lset clusters $index [list $seed_x $seed_y [concat $members [list $iterm]]]
                set placed 1
                break
            }
        }
        if {!$placed} {
            lappend clusters [list $x $y [list $iterm]]
        }
    }
    foreach cluster $clusters {
        set members [lindex $cluster 2]
        buffer_registers $members $parent far_register_[incr far_buffers]
        incr far_registers [llength $members]
    }
}
puts "far registers: $far_registers, with $far_buffers leaf buffers of their own"
if {$far_buffers} {
    detailed_placement
}
step_done far_registers

# Leaf nets under a root net: follow the tree's buffers down to the nets that drive registers.
proc leaf_nets {root_name} {
    set block [ord::get_db_block]
    set leaves {}
    set pending [list [$block findNet $root_name]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set is_leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[string match BUF* [$master getName]]} {
                set output [[$iterm getInst] findITerm Y]
                if {[$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
                    lappend pending [$output getNet]
                    continue
                }
            }
            set is_leaf 1
        }
        if {$is_leaf} {
            lappend leaves $net
        }
    }
    return $leaves
}

set macro_clock_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_$primary_tag]
foreach entry $macro_clocks {
    lassign $entry iterm root_name
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach net [leaf_nets $root_name] {
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} {
                continue
            }
            lassign [$driver getAvgXY] found x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    # The macro takes a buffer of its own beside the nearest leaf driver, fed from the net one level above the leaf.
    # Hung straight on that net, the macro's clock pin and its wire of up to 123 um slowed the net's slew to 300 to
    # 460 ps at SS on the run of 3925c9f, which clocked its 53 registers up to 190 ps late.
    set leaf_driver ""
    foreach driver [$best getITerms] {
        if {[$driver isOutputSignal]} {
            set leaf_driver [$driver getInst]
            set input [$leaf_driver findITerm A]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                set best [$input getNet]
            }
        }
    }
    set macro_name [[$iterm getInst] getName]
    set buffer [odb::dbInst_create $block $macro_clock_buffer "[string map {. _ [ _ ] _ \\ {}} $macro_name]_clock_buffer"]
    set buffer_net [odb::dbNet_create $block "[$buffer getName]_net"]
    $buffer_net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $buffer_net
    $iterm connect $buffer_net
    if {$leaf_driver ne ""} {
        lassign [$leaf_driver getLocation] buffer_x buffer_y
    } else {
        set buffer_x [expr {round($pin_x)}]
        set buffer_y [expr {round($pin_y)}]
    }
    $buffer setLocation $buffer_x $buffer_y
    $buffer setPlacementStatus PLACED
    puts [format "macro clock %s buffered from %s, its leaf driver %.1f um away" $macro_name [$best getName] \
        [expr {double($best_distance) / $dbu}]]
}
detailed_placement

# REGISTERS ON BRANCH NETS
# The builder leaves a few registers on a net that also feeds leaf buffers. On the run of b54fbd0 the register
# inbound_buffer.skid_a_data_q[182] hung on the level-2 net clknet_2_3_0_inbound_buffer.skid_a_clk, which spread
# over x 49 to 95 um to 11 leaf buffers, and its clock pin saw 124.08 ps of slew at TT against 60 (runs/
# full_run_b54fbd0.rst). Such registers get a leaf buffer of their own at their middle, as their siblings have.
set branch_buffers 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set buffers 0
    set registers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[string match BUF* [$master getName]]} {
            # The builder's dummy loads (clkload*) include buffers that drive nothing; only a buffer that drives a
            # net with loads makes this a branch net, and only a sequential cell other than a clock gate counts as a
            # register. On the clock-tree database of b54fbd0 this finds three branch nets with one register each;
            # counting every buffer and every other cell as registers put 1,484 leaf nets of b6a8c79's tree here.
            set output [[$iterm getInst] findITerm Y]
            if {$output ne "NULL" && [$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} {
                incr buffers
            }
        } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
            lappend registers $iterm
        }
    }
    if {!$buffers || ![llength $registers]} {
        continue
    }
    buffer_registers $registers $net branch_register_[incr branch_buffers]
    puts [format "branch net %s: %d registers beside %d buffers get a leaf buffer" [$net getName] \
        [llength $registers] $buffers]
}
puts "leaf buffers for registers on branch nets: $branch_buffers"
if {$branch_buffers} {
    detailed_placement
}
step_done branch_registers

# PORT BUDGETS
# The port delays count from the registers' mean clock arrival, which the constraints measure again on the built tree.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_constraints constraints/func.sdc
report_clock_skew -digits 1 > $build_dir/cts_skew.rpt
step_done clock_reports

# CLOCK ARRIVALS
# Latency of a pin at the slow corner in ps, midway between early and late as the port budgets measure it.
proc pin_arrival_ps {pin_name} {
    set pin [get_pins $pin_name]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    return [expr {[dict get $times clk slow] * 1e12}]
}

# The clock gate above a register clock pin, through buffers; empty for a free register.
proc clock_gate_of {iterm} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return $inst
        }
        if {![string match BUF* $master]} {
            return ""
        }
        set iterm [$inst findITerm A]
    }
}

# {register clock pin name -> ps} at the slow corner, and the mean over registers behind no clock gate.
proc register_arrivals {} {
    set arrivals [dict create]
    set free {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
        set time [expr {[dict get $corners slow] * 1e12}]
        set iterm [sta::sta_to_db_pin $pin]
        dict set arrivals [$iterm getName] $time
        if {[clock_gate_of $iterm] eq ""} {
            lappend free $time
        }
    }
    return [list $arrivals [expr {[tcl::mathop::+ {*}$free] / [llength $free]}]]
}

# Register clock pins anywhere below a clock net, through buffers and clock gates.
proc registers_below {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                continue
            }
            if {[string match BUF* [$master getName]] || [string match ICG* [$master getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
                        lappend pending [$output getNet]
                    }
                }
            } elseif {[$master isSequential]} {
                lappend found $iterm
            }
        }
    }
    return $found
}

proc mean_of {arrivals iterms} {
    set values {}
    foreach iterm $iterms {
        if {[dict exists $arrivals [$iterm getName]]} {
            lappend values [dict get $arrivals [$iterm getName]]
        }
    }
    if {![llength $values]} {
        return ""
    }
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc retime {} {
    detailed_placement
    estimate_parasitics -placement
}

# LATE BRANCHES
# The tree builder balances gated branches with delay buffers of its own (delaybuf_*, 34 on the release run). On the
# release run's clock-tree database the latest registers hung one level below such a buffer, 40 to 80 ps after the
# free registers' mean, and the gate delays below act on early groups only. Where the registers below a
# delay buffer arrive later than the mean by more than late_bypass_share of the buffer's delay, the buffer is taken out
# and its loads join its input net. Only the lowest such buffer of a chain goes in one round; the tree is timed again
# before the next, so that a chain is not emptied on one timing (taking out 13 buffers judged at once turned chained
# groups early: runs/clock_tree_late_gates_trial.rst).
proc bypass_late_buffers {round} {
    global block late_bypass_share
    lassign [register_arrivals] arrivals mean
    set candidates [dict create]
    foreach inst [$block getInsts] {
        if {![string match delaybuf_* [$inst getName]]} {
            continue
        }
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        if {$input eq "NULL" || $output eq "NULL"} {
            continue
        }
        set late [mean_of $arrivals [registers_below $output]]
        if {$late eq ""} {
            continue
        }
        set late [expr {$late - $mean}]
        set delay [expr {[pin_arrival_ps [$inst getName]/Y] - [pin_arrival_ps [$inst getName]/A]}]
        if {$late > $late_bypass_share * $delay} {
            dict set candidates [$inst getName] [list $inst $late $delay]
        }
    }
    # Lowest of a chain: no other candidate below it.
    set bypassed 0
    dict for {name entry} $candidates {
        lassign $entry inst late delay
        set lowest 1
        set pending [list [[$inst findITerm Y] getNet]]
        while {[llength $pending] && $lowest} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set below [$iterm getInst]
                if {[dict exists $candidates [$below getName]]} {
                    set lowest 0
                    break
                }
                set output [$below findITerm Y]
                if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
                    lappend pending [$output getNet]
                }
            }
        }
        if {!$lowest} {
            continue
        }
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $input
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        puts [format "round %d: delay buffer %s taken out, %d loads, registers below %.1f ps late, its delay %.1f ps" \
            $round $name [llength $loads] $late $delay]
        incr bypassed
    }
    puts [format "round %d: free registers at %.1f ps, %d late delay buffers, %d taken out" $round $mean \
        [dict size $candidates] $bypassed]
    return $bypassed
}

set bypassed_buffers 0
for {set round 1} {$round <= 8} {incr round} {
    set count [bypass_late_buffers $round]
    if {!$count} {
        break
    }
    incr bypassed_buffers $count
    retime
}
report_clock_skew -digits 1 >> $build_dir/cts_skew.rpt
step_done late_branches

# EARLY GATED BRANCHES
# The builder hangs the clock gates on a tree of their own, so their registers arrived up to 85 ps ahead of the free
# ones and took thousands of hold buffers. Each gate whose registers are early gets clock buffers in front of it.

proc delay_gates {round} {
    global block delay_buffer gate_trim_ps
    set groups [dict create]
    set free {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
        set time [expr {[dict get $corners slow] * 1e12}]
        set iterm [sta::sta_to_db_pin $pin]
        set gate [clock_gate_of $iterm]
        if {$gate eq ""} {
            lappend free $time
        } else {
            dict lappend groups $gate $time
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$free] / [llength $free]}]
    set buffer_delay 0
    set inserted 0
    dict for {gate times} $groups {
        set early [expr {$mean - [tcl::mathop::+ {*}$times] / [llength $times]}]
        set count [expr {int($early / $gate_trim_ps)}]
        for {set index 0} {$index < $count} {incr index} {
            set clock_pin [$gate findITerm CLK]
            insert_buffer -buffer_cell $delay_buffer -net [[$clock_pin getNet] getName] \
                -load_pins [list "[$gate getName]/CLK"] -buffer_name clkdelay_${round}_[incr ::delay_count]
            incr inserted
        }
    }
    puts [format "round %d: free registers at %.1f ps, %d gates, %d delay buffers" $round $mean [dict size $groups] $inserted]
    return $inserted
}

set delay_count 0
for {set round 1} {$round <= 3} {incr round} {
    if {![delay_gates $round]} {
        break
    }
    detailed_placement
    estimate_parasitics -placement
}
report_clock_skew -digits 1 >> $build_dir/cts_skew.rpt
step_done gate_delays

# EARLY LEAF NETS
# After the gated branches, each leaf net whose registers arrive more than gate_trim_ps before the free registers' mean
# gets delay buffers in front of its leaf buffer, one for each gate_trim_ps, as the plan trims early leaf nets.
proc delay_leaves {round} {
    global block delay_buffer gate_trim_ps
    lassign [register_arrivals] arrivals mean
    set inserted 0
    set leaves 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver ""
        set registers {}
        set leaf 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                continue
            }
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[string match BUF* [$master getName]]} {
                # The builder's dummy loads (clkload*) drive nothing and leave the net a leaf.
                set output [[$iterm getInst] findITerm Y]
                if {$output eq "NULL" || [$output getNet] eq "NULL" || [llength [[$output getNet] getITerms]] <= 1} {
                    continue
                }
            }
            if {[string match BUF* [$master getName]] || [string match ICG* [$master getName]] || [$master isBlock]} {
                set leaf 0
                break
            }
            if {[$master isSequential]} {
                lappend registers $iterm
            }
        }
        if {!$leaf || $driver eq "" || ![llength $registers] || ![string match BUF* [[$driver getMaster] getName]]} {
            continue
        }
        set time [mean_of $arrivals $registers]
        if {$time eq ""} {
            continue
        }
        set count [expr {int(($mean - $time) / $gate_trim_ps)}]
        if {$count <= 0} {
            continue
        }
        incr leaves
        lassign [$driver getLocation] x y
        set dbu [$block getDbUnitsPerMicron]
        for {set index 0} {$index < $count} {incr index} {
            set input [$driver findITerm A]
            insert_buffer -buffer_cell $delay_buffer -net [[$input getNet] getName] \
                -load_pins [list "[$driver getName]/A"] -buffer_name clkleafdelay_${round}_[incr ::leaf_delay_count] \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
            incr inserted
        }
    }
    puts [format "round %d: free registers at %.1f ps, %d early leaf nets, %d delay buffers" $round $mean $leaves $inserted]
    return $inserted
}

set leaf_delay_count 0
for {set round 1} {$round <= 3} {incr round} {
    if {![delay_leaves $round]} {
        break
    }
    retime
}
report_clock_skew -digits 1 >> $build_dir/cts_skew.rpt
step_done leaf_delays

# SRAM CLOCK LATENCY
# The SRAM clock pins hang one level above the leaf nets, behind a buffer of their own. On the release run the
# earliest of them arrived at 276.9 ps against registers up to 442.8 ps (final database, extracted, SS), and with the
# steps above the two macros of bias way 3 arrived 104 ps before the free registers' mean at this step on the
# release run's scan database. Each macro's clock is brought toward the free registers' mean by delay
# buffers in front of its clock buffer, as far as the setup slack out of the macro allows with sram_setup_reserve_ps
# kept for the stages after the tree. The later capture also gives setup into the macro; hold at its inputs is
# repaired below and again at global route, there with the macro hold margin.
proc delay_macro_clocks {round} {
    global block delay_buffer gate_trim_ps sram_setup_reserve_ps
    lassign [register_arrivals] arrivals mean
    set inserted 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} {
                continue
            }
            set pin_name [$iterm getName]
            set time [pin_arrival_ps $pin_name]
            set paths [find_timing_paths -from [get_pins $pin_name] -path_delay max -group_path_count 1]
            set slack_out [expr {[llength $paths] ? [sta::time_sta_ui [[lindex $paths 0] slack]] : 1e9}]
            set wanted [expr {min($mean - $time, $slack_out - $sram_setup_reserve_ps)}]
            set count [expr {int($wanted / $gate_trim_ps)}]
            puts [format "round %d: %s at %.1f ps, %.1f ps before the mean, setup out %.1f ps: %d delay buffers" \
                $round $pin_name $time [expr {$mean - $time}] $slack_out [expr {max(0, $count)}]]
            if {$count <= 0} {
                continue
            }
            set driver ""
            foreach candidate [[$iterm getNet] getITerms] {
                if {[$candidate isOutputSignal]} {
                    set driver [$candidate getInst]
                }
            }
            lassign [$driver getLocation] x y
            set dbu [$block getDbUnitsPerMicron]
            for {set index 0} {$index < $count} {incr index} {
                insert_buffer -buffer_cell $delay_buffer -net [[[$driver findITerm A] getNet] getName] \
                    -load_pins [list "[$driver getName]/A"] -buffer_name clkmacrodelay_${round}_[incr ::macro_delay_count] \
                    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
                incr inserted
            }
        }
    }
    puts [format "round %d: free registers at %.1f ps, %d macro delay buffers" $round $mean $inserted]
    return $inserted
}

set macro_delay_count 0
for {set round 1} {$round <= 3} {incr round} {
    if {![delay_macro_clocks $round]} {
        break
    }
    retime
}
report_clock_skew -digits 1 >> $build_dir/cts_skew.rpt
step_done macro_clock_delays


# TRUNK RULE
# Nets above the leaf buffers get double spacing, and the global router keeps them on the trunk layers. The plan's
# double width can't be drawn here: the kit's M6 and M7 width table allows 0.032 um and then 0.16 um and up
# (LEF58_WIDTHTABLE), and the double-width wires of the first detailed route broke the M6 width rule at 1,260 places
# and the router's rectangle-only rule on M6 (runs/detailed_route_first.rst). The wires keep the kit's width.
create_ndr -name clock_trunk \
    -width [concat {*}[lmap layer $trunk_layers { list $layer [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}] }]] \
    -spacing [concat {*}[lmap layer $trunk_layers { list $layer [expr {2 * [[[ord::get_db_tech] findLayer $layer] getSpacing] / double($dbu)}] }]]
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunk_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set trunk 1
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
            if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set trunk 0
            }
        }
    }
    if {$trunk && $loads} {
        $net setNonDefaultRule $trunk_rule
        incr trunk_nets
    }
}
puts "trunk nets: $trunk_nets"



# REPAIR
# The fakeram inputs need about 50 ps of hold at every corner, so hold is repaired at both with a small margin.
# Repair puts some buffers beside their port registers in the CXL pin channel, which has no rows; from its middle
# the nearest row is about 30 um away, beyond the legalizer's default reach (DPL-0036 on 8 hold buffers).
free_scan_enable
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement -max_displacement {1500 300}
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
repair_hold_to_margin $hold_margin_ps
step_done repair_timing
detailed_placement -max_displacement {1500 300}
optimize_mirroring
check_placement -verbose
step_done detailed_placement

write_db $build_dir/cts.odb

estimate_parasitics -placement
report_clock_skew -digits 1 >> $build_dir/cts_skew.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    > $build_dir/cts_paths.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    >> $build_dir/cts_paths.rpt
write_stage_report cts [dict create \
    worst_hold_slack_ps [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] \
    trunk_nets $trunk_nets clock_gates $moved_gates clock_gate_copies $split_gates \
    branch_register_buffers $branch_buffers far_register_buffers $far_buffers]
