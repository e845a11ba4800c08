source flow/settings.tcl
set_thread_count $threads
suppress_message STA 1212

set step_clock [clock seconds]
proc step_done {name} {
    global step_clock
    puts [format "STEP %-28s %5d s" $name [expr {[clock seconds] - $step_clock}]]
    set step_clock [clock seconds]
}

proc read_libraries {corner} {
    global tech_lef cell_lefs macro_lefs repair_vt_flavours
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    # Standard cells come first, so that the SDC is read in their ps and fF.
    foreach lib [corner_libs $corner $repair_vt_flavours] {
        read_liberty $lib
    }
}

# Both corners for the clock tree and hold repair. Setup binds at the slow corner and hold at the fast one.
proc read_corner_libraries {} {
    global tech_lef cell_lefs macro_lefs repair_vt_flavours
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    define_corners slow fast
    foreach lib [corner_libs SS $repair_vt_flavours] {
        read_liberty -corner slow $lib
    }
    foreach lib [corner_libs FF $repair_vt_flavours] {
        read_liberty -corner fast $lib
    }
}

# Repair uses none of the cells that synthesis leaves out, once a design is linked. Flops and clock gates then keep
# their size, which also spares the timer from reducing the parasitics of a 20,000-sink clock net after each swap.
proc keep_repair_cells {} {
    global dont_use_cells
    foreach pattern $dont_use_cells {
        set_dont_use [get_lib_cells -quiet */$pattern]
    }
}

# Cells with five or more signal and clock pins, the scan flops among them, keep one free site on each side. The
# padding lives in the session only, so every stage that legalizes sets it again.
proc set_cell_padding {} {
    global padding_min_pins padding_sites
    set padded_masters {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] ne "CORE"} {
                continue
            }
            set signal_pins 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] in {SIGNAL CLOCK}} {
                    incr signal_pins
                }
            }
            if {$signal_pins >= $padding_min_pins} {
                lappend padded_masters [$master getName]
            }
        }
    }
    set_placement_padding -masters $padded_masters -left $padding_sites -right $padding_sites
    puts "padded masters: [llength $padded_masters]"
}

# The hold cell drives weakly. On the run of 9009878 one of them drove 21.4 fF of wire to an SRAM data input with
# 508 ps of slew and 302 ps of delay at SS, the worst setup path (-138.6 ps) after extraction. A hold cell whose
# output net spans more than hold_cell_reach_um becomes a BUFx2, and the later BUFx2 passes make up the delay.
proc replace_far_hold_cells {} {
    global hold_cell hold_cell_reach_um
    set block [ord::get_db_block]
    set reach [expr {$hold_cell_reach_um * [$block getDbUnitsPerMicron]}]
    set replaced 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $hold_cell} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {$found} {
                lappend xs $x
                lappend ys $y
            }
        }
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$span > $reach} {
            replace_cell [get_cells [$inst getName]] BUFx2_ASAP7_75t_R
            incr replaced
        }
    }
    puts "hold cells with a long output net replaced by BUFx2: $replaced"
}

# The resizer can end a hold repair short of its margin (RSZ-0064) and carries on when it is called again. On the clock
# tree of commit fa42a8e the first call stopped at -34.3 ps with 4,162 buffers, and a second reached the 5 ps margin.
# The first call may use the hold cell, which the resizer then takes for every hold buffer; later calls use BUFx2.
# On the clock tree of commit 52c849d an input port needed about 47 ps at FF, five BUFx2 or one HB4xp67, and the
# repair ended at 5 ps with 10,209 cells against 16,600.
proc repair_hold_to_margin {margin_ps} {
    global hold_cell
    for {set pass 1} {$pass <= 4} {incr pass} {
        if {$pass == 1} {
            unset_dont_use [get_lib_cells */$hold_cell]
        }
        repair_timing -hold -hold_margin $margin_ps
        if {$pass == 1} {
            set_dont_use [get_lib_cells */$hold_cell]
            replace_far_hold_cells
        }
        set worst_ps [expr {[sta::worst_slack_cmd min] * 1e12}]
        puts [format "hold repair pass %d: worst hold slack %.1f ps" $pass $worst_ps]
        if {$worst_ps >= $margin_ps - 0.01} {
            return
        }
    }
}

# A constraint that matches nothing stops the run.
proc read_constraints {sdc} {
    tee -quiet -variable messages [list read_sdc $sdc]
    puts $messages
    if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\][^\n]*} $messages line]} {
        error "constraints $sdc: $line"
    }
}

# The functional constraints hold scan_en at 0, and repair leaves a constant net alone. The flow frees it while its
# 25,000 loads are buffered, and the shift mode times it at 10 ns.
proc free_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
}

proc block_figures {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set die [$block getDieArea]
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    set flops 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] ne "CORE_WELLTAP"} {
            set cell_area [expr {$cell_area + $area}]
            incr cells
            if {[$master isSequential]} {
                incr flops
            }
        }
    }
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    return [dict create \
        die_um [format "%.3f x %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]] \
        core_um [format "%.3f x %.3f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]] \
        cells $cells flops $flops \
        cell_area_um2 [format %.1f $cell_area] macro_area_um2 [format %.1f $macro_area] \
        utilization_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]]
}

# Stage report: size, timing at the slow corner and any extra figures.
proc write_stage_report {stage {extra {}}} {
    global build_dir
    set figures [dict merge [block_figures] $extra]
    dict set figures wns_ps [format %.1f [expr {min(0.0, [sta::worst_slack_cmd max]) * 1e12}]]
    dict set figures tns_ps [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
    dict set figures worst_setup_slack_ps [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]]
    set handle [open $build_dir/$stage.rpt w]
    dict for {key value} $figures {
        puts $handle [format "%-24s %s" $key $value]
    }
    close $handle
    puts "STAGE $stage"
    dict for {key value} $figures {
        puts [format "  %-24s %s" $key $value]
    }
}

# Boxes {x1 y1 x2 y2} of a special net's wires and vias, in database units, by layer name.
proc special_boxes {net} {
    set boxes [dict create]
    set via_boxes [dict create]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                dict lappend boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL"} {
                set via [$box getTechVia]
            }
            if {![dict exists $via_boxes $via]} {
                dict set via_boxes $via [lmap shape [$via getBoxes] {
                    list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                }]
            }
            lassign [$box getViaXY] via_x via_y
            foreach shape [dict get $via_boxes $via] {
                lassign $shape layer_name x1 y1 x2 y2
                dict lappend boxes $layer_name [list [expr {$x1 + $via_x}] [expr {$y1 + $via_y}] [expr {$x2 + $via_x}] [expr {$y2 + $via_y}]]
            }
        }
    }
    return $boxes
}

# Whether a box overlaps the wire of a reserved track on its layer.
proc on_reserved_track {layer_name box} {
    global track_pitch track_offset reserved_period reserved_index
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set pitch [expr {round([dict get $track_pitch $layer_name] * $dbu)}]
    set offset [expr {round([dict get $track_offset $layer_name] * $dbu)}]
    set half_width [expr {[$layer getWidth] / 2}]
    lassign $box x1 y1 x2 y2
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set low $y1
        set high $y2
    } else {
        set low $x1
        set high $x2
    }
    for {set track [expr {($low - $offset) / $pitch - 1}]} {$offset + $track * $pitch - $half_width < $high} {incr track} {
        set center [expr {$offset + $track * $pitch}]
        if {$center + $half_width > $low && $track % $reserved_period == $reserved_index} {
            return 1
        }
    }
    return 0
}

proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}

# Top of the macros that stand against the east edge, or the core's bottom edge when none do.
proc east_macro_top {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set top [$core yMin]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [[$inst getBBox] xMax] == [$core xMax]} {
            set top [expr {max($top, [[$inst getBBox] yMax])}]
        }
    }
    return [expr {$top / double([$block getDbUnitsPerMicron])}]
}

# Right edge of the macros that stand against the north edge, or the core's left edge when none do.
proc north_macro_right {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set right [$core xMin]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMax] == [$core yMax]} {
            set right [expr {max($right, [[$inst getBBox] xMax])}]
        }
    }
    return [expr {$right / double([$block getDbUnitsPerMicron])}]
}

set pin_gap 2.0

# Pin sides by prefix. East pins stay between the bias macros and the keep-out, north pins between the inbound line
# buffers and the keep-out, and the core clock enters mid-south. North pins above the line buffers overflowed the global
# route at the macros' west channel.
proc constrain_pins {} {
    global keepout_size pin_gap
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
    set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
    set middle [expr {$die_width / 2}]
    set_io_pin_constraint -pin_names [ports_matching cxl_*] -region left:*
    set_io_pin_constraint -pin_names [ports_matching mem_*] \
        -region [format "right:%.3f-%.3f" [expr {[east_macro_top] + $pin_gap}] [expr {$die_height - $keepout_size - $pin_gap}]]
    set_io_pin_constraint -pin_names [ports_matching dev_*] \
        -region [format "top:%.3f-%.3f" [expr {[north_macro_right] + $pin_gap}] [expr {$die_width - $keepout_size - $pin_gap}]]
    set_io_pin_constraint -pin_names clk -region [format "bottom:%.3f-%.3f" [expr {$middle - 2.0}] [expr {$middle + 2.0}]]
    set_io_pin_constraint -pin_names [ports_matching {ring_* scan_* rst_n}] -region bottom:*
}

proc pin_exclusions {} {
    global keepout_size pin_gap
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
    set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
    set west_excludes {}
    set core [$block getCoreArea]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock] && [$box xMin] == [$core xMin]} {
            lappend west_excludes -exclude [format "left:%.3f-%.3f" [expr {max(0.0, [$box yMin] / double($dbu) - $pin_gap)}] \
                [expr {min($die_height, [$box yMax] / double($dbu) + $pin_gap)}]]
        }
    }
    return [list {*}$west_excludes \
        -exclude [format "top:%.3f-%.3f" [expr {$die_width - $keepout_size - $pin_gap}] $die_width] \
        -exclude [format "right:%.3f-%.3f" [expr {$die_height - $keepout_size - $pin_gap}] $die_height] \
        -exclude [format "right:0-%.3f" [expr {[east_macro_top] + $pin_gap}]]]
}

# Global-route capacity, the same in both sessions of the global-route stage (the reasons are in flow/global_route.tcl).
proc set_route_capacity {} {
    foreach {layer adjustment} {M2 0.15 M3 0.15 M4 0.15 M5 0.15 M6 0.0 M7 0.0} {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

# Trunk nets with a guide off the trunk layers longer than one and a half global-route cells, which leaves out the
# via stacks at their pins.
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
