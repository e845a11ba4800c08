source flow/common.tcl

set step $::env(VIEW_STEP)
set views_dir $build_dir/views
set work_dir $build_dir/views_work
file mkdir $views_dir $work_dir
set view_corners {SS TT FF}
set interface_inputs {cxl_* mem_* dev_* ring_in_*}
set interface_outputs {cxl_* mem_* dev_* ring_out_*}

# Sign-off extracts every corner from its own copy of the final database. Its parasitics are used only while that copy
# is this database, because a sign-off run can be older than the layout.
proc corner_parasitics {corner} {
    global build_dir design
    set signoff_dir build/signoff/$design
    set spef $signoff_dir/parasitics/$corner.spef
    set layout $signoff_dir/layout/final.odb
    if {[file exists $spef] && [file exists $layout] && ![catch {exec cmp -s $layout $build_dir/final.odb}]} {
        return $spef
    }
    return $build_dir/final.spef
}

proc note {line} {
    global views_dir
    set handle [open $views_dir/manifest.txt a]
    puts $handle $line
    close $handle
    puts $line
}

proc um {value} {
    global dbu
    return [format %.3f [expr {double($value) / $dbu}]]
}

# ABSTRACT AND COPIES
if {$step eq "abstract"} {
    read_db $build_dir/final.odb
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    proc rect {box} {
        global die_box
        lassign $die_box x0 y0
        lassign $box x1 y1 x2 y2
        return "RECT [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]] [um [expr {$x2 - $x0}]] [um [expr {$y2 - $y0}]] ;"
    }

    set checkout [expr {[catch {exec git describe --always --dirty} commit] ? "unknown" : $commit}]
    note "database      $build_dir/final.odb, sha256 [string range [lindex [exec sha256sum $build_dir/final.odb] 0] 0 15]"
    note "checkout      $checkout"

    set lef [open $views_dir/$design.lef w]
    puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\nUNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS\n"
    puts $lef "MACRO $design\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN $design 0 0 ;\n  SIZE [um [$die dx]] BY [um [$die dy]] ;"

    # SIGNAL PINS
    set bterms [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]]
    foreach bterm $bterms {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        puts $lef "  PIN [$bterm getName]\n    DIRECTION [$bterm getIoType] ;\n    USE [$bterm getSigType] ;"
        foreach pin [$bterm getBPins] {
            puts $lef "    PORT"
            foreach box [$pin getBoxes] {
                puts $lef "      LAYER [[$box getTechLayer] getName] ;\n        [rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]"
            }
            puts $lef "    END"
        }
        puts $lef "  END [$bterm getName]"
    }

    # SUPPLY PINS
    # The M8 and M9 straps of the grid are the supply pins, so the top can join the mesh on either layer.
    foreach bterm $bterms {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            continue
        }
        set wires [dict create]
        foreach swire [[$bterm getNet] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] in $power_layers} {
                    dict lappend wires [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        puts $lef "  PIN [$bterm getName]\n    DIRECTION INOUT ;\n    USE [$bterm getSigType] ;\n    PORT"
        foreach layer_name $power_layers {
            if {![dict exists $wires $layer_name]} {
                error "[$bterm getName] has no strap on $layer_name"
            }
            puts $lef "      LAYER $layer_name ;"
            foreach box [dict get $wires $layer_name] {
                puts $lef "        [rect $box]"
            }
            note [format "supply pin    %s %s: %d straps" [$bterm getName] $layer_name [llength [dict get $wires $layer_name]]]
        }
        puts $lef "    END\n  END [$bterm getName]"
    }

    # KEEP-OUT
    # The keep-out is the placement blockage of the floorplan. It is left out of the outline and of every obstruction,
    # so that the top can place its monitor there and route to its pins.
    set keepouts [$block getBlockages]
    if {[llength $keepouts] != 1} {
        error "expected the keep-out as the only placement blockage, found [llength $keepouts]"
    }
    set keepout [[lindex $keepouts 0] getBBox]
    set keepout_box [list [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax]]
    proc outside_keepout {box} {
        global keepout_box
        lassign $box x1 y1 x2 y2
        lassign $keepout_box kx1 ky1 kx2 ky2
        if {$kx1 >= $x2 || $kx2 <= $x1 || $ky1 >= $y2 || $ky2 <= $y1} {
            return [list $box]
        }
        set pieces {}
        if {$y1 < $ky1} {
            lappend pieces [list $x1 $y1 $x2 $ky1]
        }
        if {$ky2 < $y2} {
            lappend pieces [list $x1 $ky2 $x2 $y2]
        }
        set low [expr {max($y1, $ky1)}]
        set high [expr {min($y2, $ky2)}]
        if {$x1 < $kx1} {
            lappend pieces [list $x1 $low $kx1 $high]
        }
        if {$kx2 < $x2} {
            lappend pieces [list $kx2 $low $x2 $high]
        }
        return $pieces
    }
    proc obstruction {box} {
        global lef
        foreach piece [outside_keepout $box] {
            puts $lef "      [rect $piece]"
        }
    }

    # OBSTRUCTIONS
    # The signal layers are closed over the whole block, except the reserved M6 and M7 tracks, which stay open for the
    # top's network-on-chip and clock spine. Each opening reaches to the wires of the neighbouring tracks, and those
    # obstructions count as wires of minimum width, so a wire of the top on a reserved track keeps the spacing that the
    # block's own wires keep. The power straps beside some reserved tracks are wider than that, but the kit's rule deck
    # asks the same spacing of them.
    set top_level [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]
    puts $lef "  OBS"
    puts $lef "    LAYER OVERLAP ;"
    obstruction $die_box
    for {set level 1} {$level <= $top_level} {incr level} {
        set layer [$tech findRoutingLayer $level]
        set layer_name [$layer getName]
        if {$layer_name ni $reserved_layers} {
            puts $lef "    LAYER $layer_name ;"
            obstruction $die_box
            continue
        }
        set pitch [expr {round([dict get $track_pitch $layer_name] * $dbu)}]
        set half_gap [expr {$pitch - [$layer getWidth] / 2}]
        set center [expr {round([dict get $track_offset $layer_name] * $dbu) + $reserved_index * $pitch}]
        set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
        lassign [expr {$horizontal ? [list [$die yMin] [$die yMax]] : [list [$die xMin] [$die xMax]]}] low high
        puts $lef "    LAYER $layer_name DESIGNRULEWIDTH [um [$layer getWidth]] ;"
        set start $low
        set openings 0
        for {} {$center - $half_gap < $high} {incr center [expr {$reserved_period * $pitch}]} {
            set end [expr {max($low, $center - $half_gap)}]
            if {$end > $start} {
                obstruction [expr {$horizontal ? [list [$die xMin] $start [$die xMax] $end] : [list $start [$die yMin] $end [$die yMax]]}]
            }
            set start [expr {min($high, $center + $half_gap)}]
            incr openings
        }
        if {$start < $high} {
            obstruction [expr {$horizontal ? [list [$die xMin] $start [$die xMax] $high] : [list $start [$die yMin] $high [$die yMax]]}]
        }
        note [format "reserved      %s: %d open tracks, pitch %s um" $layer_name $openings [um [expr {$reserved_period * $pitch}]]]
    }

    puts $lef "  END\nEND $design\n\nEND LIBRARY"
    close $lef
    note "keep-out      [um [$keepout xMin]] [um [$keepout yMin]] [um [$keepout xMax]] [um [$keepout yMax]] um, open in the outline and on M1 to [lindex $signal_layers 1]"
    step_done abstract

    file copy -force $build_dir/final.v $views_dir/$design.v
    file copy -force $build_dir/final.gds $views_dir/$design.gds
    foreach corner $view_corners {
        set spef [corner_parasitics $corner]
        file copy -force $spef $views_dir/${design}_$corner.spef
        note "parasitics    $corner from $spef"
    }
    step_done copies
    exit
}

# TIMING MODEL
# One corner a session. With several loaded, the fast model took the slow corner's clock-to-output and hid hold misses.
if {$step eq "model"} {
    set corner $::env(VIEW_CORNER)
    read_libraries $corner
    read_db $build_dir/final.odb
    set ::clock_tree_built 1

    # The model is written without the ports' driving cell, which it would otherwise count into every input arc.
    set handle [open constraints/func.sdc]
    set functional [read $handle]
    close $handle
    set drivers [regexp -all -inline -line {^set_driving_cell .*$} $functional]
    set constraints [regsub -all -line {^set_driving_cell .*$} $functional {}]
    set handle [open $work_dir/func_model_$corner.sdc w]
    puts $handle $constraints
    close $handle
    read_constraints $work_dir/func_model_$corner.sdc
    set_propagated_clock [all_clocks]
    set spef [corner_parasitics $corner]
    read_spef $spef
    step_done parasitics

    write_timing_model -library_name ${design}_$corner -cell_name $design $work_dir/${design}_$corner.lib
    step_done timing_model

    # SRAMS ON PORT PATHS
    # The macros have a typical view only, so an arc through one is an estimate at every corner.
    set inputs [get_ports -filter "direction == input" [ports_matching $interface_inputs]]
    set outputs [get_ports -filter "direction == output" [ports_matching $interface_outputs]]
    set macro_ends 0
    foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]] {
        if {![$pin is_top_level_port] && [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            incr macro_ends
        }
    }
    if {$macro_ends} {
        set sram_note "$macro_ends port paths start or end on an SRAM macro, whose typical view is read at every corner, so their arcs are estimates."
    } else {
        set sram_note "No port path starts or ends on an SRAM macro, whose typical view is read at every corner."
    }

    # LIBERTY FIXES
    # The writer leaves out the semicolon after the area, and gives the supplies as signal inputs.
    set handle [open $work_dir/${design}_$corner.lib]
    set model [read $handle]
    close $handle
    regexp -line {nom_voltage\s*:\s*([0-9.]+);} $model -> voltage
    set model [regsub -line {^(\s*area\s*:\s*[0-9.]+)\s*$} $model {\1;}]
    set model [regsub -line {^(\s*comment\s*:\s*)"";} $model \
        "\\1\"$design at $corner from the routed database and $spef. Derates, clock uncertainty and port drivers are left out, and output arcs are tables over the load. $sram_note\";"]
    set model [regsub -line {^(\s*nom_voltage\s*:.*)$} $model "\\1\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0);"]
    foreach {supply type} {VDD primary_power VSS primary_ground} {
        set pattern "pin\\(\"$supply\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
        if {![regsub $pattern $model "pg_pin(\"$supply\") \{\n      pg_type : $type;\n      voltage_name : \"$supply\";\n    \}" model]} {
            error "no supply pin $supply in the model"
        }
    }
    set handle [open $views_dir/${design}_$corner.lib w]
    puts -nonewline $handle $model
    close $handle
    note "model         $corner at $voltage V, parasitics $spef. $sram_note"

    # CLOCK INSERTION DELAY
    # A sink's insertion delay is the middle of its early and late arrival, which takes out the symmetric derates. It is
    # measured from an ideal edge at the clock port, as the model has it, and again behind the constraints' driving cell,
    # as sign-off has it.
    set port_registers [dict create]
    foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]] {
        if {![$pin is_top_level_port]} {
            dict set port_registers [get_full_name [$pin instance]] 1
        }
    }
    proc insertion_rows {handle corner port_driver} {
        global port_registers
        sta::worst_slack_cmd max
        foreach clock [all_clocks] {
            set arrivals [dict create flops {} port_registers {} macros {}]
            foreach pin [all_registers -clock $clock -clock_pins] {
                set vertex [lindex [$pin vertices] 0]
                set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
                set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
                if {$early eq "NULL" || $late eq "NULL"} {
                    continue
                }
                set arrival [expr {([$early arrival] + [$late arrival]) / 2 * 1e12}]
                if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
                    dict lappend arrivals macros $arrival
                    continue
                }
                dict lappend arrivals flops $arrival
                if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
                    dict lappend arrivals port_registers $arrival
                }
            }
            dict for {sinks values} $arrivals {
                if {[llength $values]} {
                    puts $handle [format "%-9s %-6s %-18s %-15s %6d %8.1f %8.1f %8.1f" [get_name $clock] $corner $port_driver \
                        $sinks [llength $values] [tcl::mathfunc::min {*}$values] \
                        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
                }
            }
        }
    }
    set handle [open $views_dir/${design}_${corner}_clocks.rpt w]
    puts $handle [format "%-9s %-6s %-18s %-15s %6s %8s %8s %8s" clock corner port_driver sinks count min_ps mean_ps max_ps]
    insertion_rows $handle $corner ideal
    foreach line $drivers {
        eval $line
        regexp -- {-lib_cell\s+(\S+)} $line -> driver
    }
    insertion_rows $handle $corner $driver
    close $handle
    puts [exec cat $views_dir/${design}_${corner}_clocks.rpt]
    step_done clock_latency
    exit
}

# MODE CONSTRAINTS
# Each mode is read once with every corner loaded, so that the reference register of the port delays is the one nearest
# the mean arrival at all three, and written back with every name resolved and nothing sourced.
if {$step eq "constraints"} {
    set mode $::env(VIEW_MODE)
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    define_corners {*}$view_corners
    foreach corner $view_corners {
        foreach lib [corner_libs $corner $repair_vt_flavours] {
            read_liberty -corner $corner $lib
        }
    }
    read_db $build_dir/final.odb
    foreach corner $view_corners {
        read_spef -corner $corner [corner_parasitics $corner]
    }
    step_done parasitics

    set ::clock_tree_built 1
    read_constraints constraints/$mode.sdc
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $work_dir/${design}_$mode.sdc
    set handle [open $work_dir/${design}_$mode.sdc]
    set constraints [read $handle]
    close $handle
    set handle [open $views_dir/${design}_$mode.sdc w]
    puts $handle "# Times in ps and capacitances in fF, the units of the ASAP7 libraries."
    puts -nonewline $handle $constraints
    close $handle
    note "constraints   $mode, port delays against [lsort -unique [regexp -all -inline {reference_pin \[get_pins \{[^\}]*\}\]} $constraints]]"
    step_done constraints
    exit
}

# CONSTRAINTS READ BACK
# A fresh session with the final netlist and the slow libraries reads each delivered mode, which must need nothing of
# this machine.
if {$step eq "check_constraints"} {
    set mode $::env(VIEW_MODE)
    set sdc $views_dir/${design}_$mode.sdc
    set handle [open $sdc]
    set constraints [read $handle]
    close $handle
    if {[regexp -line {^\s*source\s.*$} $constraints line] || [regexp -line {^.*[\s\{"](/opt|/work|/var|/home|/tmp)/.*$} $constraints line]} {
        error "$sdc needs a file of this machine: $line"
    }
    read_libraries $slow_corner
    read_verilog $views_dir/$design.v
    link_design $design
    read_constraints $sdc
    puts [format "%-22s read into %s.v at %s: %d clocks, %d lines" [file tail $sdc] $design $slow_corner \
        [llength [all_clocks]] [llength [split $constraints \n]]]
    exit
}

# READ BACK
# The abstract and the three models in a fresh session, with the pins by side and layer beside the floorplan plan's
# sides and approximate counts. Nothing here passes or fails on a figure.
if {$step eq "readback"} {
    # The kit's technology LEF has its OVERLAP layer commented out, and without it the outline of the abstract is
    # dropped. The read-back uses a copy with that layer defined, as the top's technology LEF must.
    set handle [open $tech_lef]
    set tech_text [read $handle]
    close $handle
    set overlap_layer "#LAYER OVERLAP\n#  TYPE OVERLAP ;\n#END OVERLAP\n"
    if {[string first $overlap_layer $tech_text] < 0} {
        error "$tech_lef has no commented OVERLAP layer to open"
    }
    set handle [open $work_dir/tech_overlap.lef w]
    puts -nonewline $handle [string map [list $overlap_layer "LAYER OVERLAP\n  TYPE OVERLAP ;\nEND OVERLAP\n"] $tech_text]
    close $handle
    read_lef $work_dir/tech_overlap.lef
    read_lef $views_dir/$design.lef
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
        error "no macro $design in $views_dir/$design.lef"
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set width [$master getWidth]
    set height [$master getHeight]
    puts "$design.lef: [um $width] x [um $height] um, [llength [$master getMTerms]] pins"

    set plan {west {cxl_* 1460 {M4 M6}} east {mem_* 600 {M4 M6}} north {dev_* 680 {M5 M7}} south {{ring_* scan_* clk rst_n} 75 {M5 M7}}}
    set counts [dict create]
    set lef_pins {}
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        if {[$mterm getSigType] in {POWER GROUND}} {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    dict incr counts [list supply $name [[$box getTechLayer] getName]]
                }
            }
            continue
        }
        lappend lef_pins $name
        set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
        if {[$box xMin] == 0} {
            set side west
        } elseif {[$box xMax] == $width} {
            set side east
        } elseif {[$box yMin] == 0} {
            set side south
        } elseif {[$box yMax] == $height} {
            set side north
        } else {
            set side inside
        }
        set group other
        dict for {plan_side entry} $plan {
            foreach pattern [lindex $entry 0] {
                if {[string match $pattern $name]} {
                    set group [lindex $entry 0]
                }
            }
        }
        dict incr counts [list pins $side [[$box getTechLayer] getName]]
        dict incr counts [list side $side]
        dict incr counts [list group $side $group]
    }
    puts [format "%-7s %-6s %6s" side layer pins]
    foreach key [lsort [dict keys $counts "pins *"]] {
        puts [format "%-7s %-6s %6d" [lindex $key 1] [lindex $key 2] [dict get $counts $key]]
    }
    puts [format "\n%-7s %6s  %-28s %12s  %s" side pins "ports in the plan" "plan, about" "plan layers"]
    dict for {side entry} $plan {
        lassign $entry patterns approximate layers
        set pins [expr {[dict exists $counts [list side $side]] ? [dict get $counts [list side $side]] : 0}]
        puts [format "%-7s %6d  %-28s %12d  %s" $side $pins $patterns $approximate $layers]
    }
    foreach key [lsort [dict keys $counts "group *"]] {
        lassign $key - side group
        if {![dict exists $plan $side] || [lindex [dict get $plan $side] 0] ne $group} {
            puts [format "%-7s %6d  %s" $side [dict get $counts $key] "pins of $group"]
        }
    }
    foreach key [lsort [dict keys $counts "supply *"]] {
        puts [format "supply %-4s %-3s %4d shapes" [lindex $key 1] [lindex $key 2] [dict get $counts $key]]
    }
    set obstructions [dict create]
    set over_keepout 0
    lassign [lindex [split [exec grep {^keep-out} $views_dir/manifest.txt] "\n"] end] - kx1 ky1 kx2 ky2
    foreach box [$master getObstructions] {
        dict incr obstructions [[$box getTechLayer] getName]
        if {[um [$box xMax]] > $kx1 && [um [$box xMin]] < $kx2 && [um [$box yMax]] > $ky1 && [um [$box yMin]] < $ky2} {
            incr over_keepout
        }
    }
    puts "obstructions by layer: $obstructions"
    puts "obstructions over the keep-out ($kx1 $ky1 $kx2 $ky2 um): $over_keepout"

    foreach corner $view_corners {
        read_liberty $views_dir/${design}_$corner.lib
        set cell [get_lib_cells ${design}_$corner/$design]
        set roles [dict create]
        foreach arcs [$cell timing_arc_sets] {
            dict incr roles [$arcs role]
        }
        set model_pins {}
        set ports [$cell liberty_port_iterator]
        while {[$ports has_next]} {
            set port [$ports next]
            if {[$port is_bus]} {
                set members [$port member_iterator]
                while {[$members has_next]} {
                    lappend model_pins [get_name [$members next]]
                }
                $members finish
            } elseif {![$port is_pwr_gnd]} {
                lappend model_pins [get_name $port]
            }
        }
        $ports finish
        set only_lef [llength [lmap name $lef_pins {expr {$name in $model_pins ? [continue] : $name}}]]
        set only_model [llength [lmap name $model_pins {expr {$name in $lef_pins ? [continue] : $name}}]]
        puts [format "%-14s %5d pins, %d only in the abstract, %d only in the model; arcs %s" ${design}_$corner.lib \
            [llength $model_pins] $only_lef $only_model $roles]
    }
    exit
}

error "unknown VIEW_STEP $step"
