source flow/common.tcl

# TARGETS
set target_utilization 0.52
set utilization_tolerance 0.005
set target_aspect 1.4
set aspect_tolerance 0.005
set target_keepout 20.0
set target_macros {fakeram7_64x256 4 fakeram_256x64 4 fakeram7_256x32 4}
set target_line_channel 20.0
set target_signal_layers {M1 M7}
set target_power_layers {M8 M9}
set target_padding_sites 1
set target_padding_pins 5
set pin_sides {cxl_* west mem_* east dev_* north ring_* south scan_* south clk south rst_n south}
set side_layers {west {M4 M6} east {M4 M6} north {M5 M7} south {M5 M7}}

# A test case may replace settings or targets.
if {[info exists ::env(CHECK_OVERRIDES)]} {
    source $::env(CHECK_OVERRIDES)
}
set database $build_dir/place.odb
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
}

# PENDING MISSES
# A miss listed in signoff/pending under the figure's name, whose text starts with the same value and target as
# printed here ("0.5261 against 0.52 +- 0.005"), is reported as pending and does not fail the check. Any other value
# or target of that figure still fails.
set pending [dict create]
if {[file exists signoff/pending]} {
    set handle [open signoff/pending]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^(\S+)\s+(.*)$} $line -> key text]} {
            dict set pending $key $text
        }
    }
    close $handle
}

set misses 0
set pending_misses 0
proc figure {name value target pass} {
    global misses pending_misses pending
    set verdict [expr {$pass ? "ok" : "MISS"}]
    if {!$pass && [dict exists $pending $name]
        && [string first "$value against $target" [dict get $pending $name]] == 0} {
        set verdict "PENDING"
        incr pending_misses
    } elseif {!$pass} {
        incr misses
    }
    puts [format "%-34s %-28s %-26s %s" $name $value $target $verdict]
}

proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc covers {outer inner} {
    lassign $outer ox1 oy1 ox2 oy2
    lassign $inner ix1 iy1 ix2 iy2
    return [expr {$ox1 <= $ix1 && $oy1 <= $iy1 && $ox2 >= $ix2 && $oy2 >= $iy2}]
}

proc box_of {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Anything that can't be read stops the check with a failure.
if {[catch {
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "database $database"
if {[llength [info procs case_edit]]} {
    case_edit $block
}

# SETTINGS
figure settings_start_utilization $start_utilization $target_utilization [expr {$start_utilization == $target_utilization}]
figure settings_die_aspect $die_aspect $target_aspect [expr {$die_aspect == $target_aspect}]
figure settings_keepout_um $keepout_size $target_keepout [expr {$keepout_size == $target_keepout}]
figure settings_line_channel_um $line_channel ">= $target_line_channel" [expr {$line_channel >= $target_line_channel}]
figure settings_signal_layers $signal_layers $target_signal_layers [expr {$signal_layers eq $target_signal_layers}]
figure settings_power_layers $power_layers $target_power_layers [expr {$power_layers eq $target_power_layers}]
figure settings_padding_sites $padding_sites $target_padding_sites [expr {$padding_sites == $target_padding_sites}]
figure settings_padding_min_pins $padding_min_pins $target_padding_pins [expr {$padding_min_pins == $target_padding_pins}]
figure settings_reserved_tracks "$reserved_layers 1 in $reserved_period" "M6 M7 1 in 4" \
    [expr {$reserved_layers eq {M6 M7} && $reserved_period == 4}]

# OUTLINE AND UTILIZATION
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set aspect [expr {$die_height / $die_width}]
figure die_um [format "%.3f x %.3f" $die_width $die_height] "" 1
figure die_aspect [format %.4f $aspect] "$target_aspect +- $aspect_tolerance" [expr {abs($aspect - $target_aspect) <= $aspect_tolerance}]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_property [odb::dbDoubleProperty_find $block floorplan_cell_area_um2]
set macro_property [odb::dbDoubleProperty_find $block floorplan_macro_area_um2]
if {$cell_property eq "NULL" || $macro_property eq "NULL"} {
    error "the database carries no floorplan area figures"
}
set start [expr {([$cell_property getValue] + [$macro_property getValue]) / $core_area}]
figure start_utilization [format %.4f $start] "$target_utilization +- $utilization_tolerance" \
    [expr {abs($start - $target_utilization) <= $utilization_tolerance}]

# KEEP-OUT
set keepout_x [expr {[$die xMax] - round($keepout_size * $dbu)}]
set keepout_y [expr {[$die yMax] - round($keepout_size * $dbu)}]
set keepout [list $keepout_x $keepout_y [$die xMax] [$die yMax]]
set cells_inside 0
foreach inst [$block getInsts] {
    if {[overlaps [box_of [$inst getBBox]] $keepout]} {
        incr cells_inside
    }
}
figure keepout_cells $cells_inside 0 [expr {$cells_inside == 0}]
set placement_blocked 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [covers [box_of [$blockage getBBox]] $keepout]} {
        set placement_blocked 1
    }
}
figure keepout_placement_blockage $placement_blocked 1 $placement_blocked
set missing {}
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
    set found 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq $layer_name && [covers [box_of $box] $keepout]} {
            set found 1
        }
    }
    if {!$found} {
        lappend missing $layer_name
    }
}
figure keepout_obstructions_missing [llength $missing] 0 [expr {![llength $missing]}]
set special_nets [lmap net [$block getNets] {expr {[$net isSpecial] ? $net : [continue]}}]
set special_shapes [dict create]
foreach net $special_nets {
    set boxes [special_boxes $net]
    foreach layer_name {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
        dict set special_shapes [$net getName] $layer_name [expr {[dict exists $boxes $layer_name] ? [dict get $boxes $layer_name] : {}}]
    }
}
set shapes_inside 0
dict for {net layers} $special_shapes {
    foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
        foreach box [dict get $layers $layer_name] {
            incr shapes_inside [overlaps $box $keepout]
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] in {M1 M2 M3 M4 M5 M6 M7}} {
                incr shapes_inside [overlaps [box_of $box] $keepout]
            }
        }
    }
}
figure keepout_m1_m7_shapes $shapes_inside 0 [expr {$shapes_inside == 0}]

# PINS
set wrong_side 0
set wrong_layer 0
set unplaced_pins 0
set east_on_macros 0
set reserved_pins 0
set east_macro_top [$core yMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] xMax] == [$core xMax]} {
        set east_macro_top [expr {max($east_macro_top, [[$inst getBBox] yMax])}]
    }
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set side ""
    foreach {pattern pattern_side} $pin_sides {
        if {[string match $pattern $name]} {
            set side $pattern_side
            break
        }
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        incr unplaced_pins
        continue
    }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            set layer_name [[$box getTechLayer] getName]
            switch $side {
                west {set on_side [expr {[$box xMin] == [$die xMin]}]}
                east {set on_side [expr {[$box xMax] == [$die xMax]}]}
                north {set on_side [expr {[$box yMax] == [$die yMax]}]}
                south {set on_side [expr {[$box yMin] == [$die yMin]}]}
                default {set on_side 0}
            }
            if {!$on_side} {
                incr wrong_side
            }
            if {$layer_name ni [dict get $side_layers [expr {$side eq "" ? "west" : $side}]]} {
                incr wrong_layer
            }
            if {$side eq "east" && [$box yMin] < $east_macro_top} {
                incr east_on_macros
            }
            if {$layer_name in $reserved_layers} {
                incr reserved_pins [on_reserved_track $layer_name [box_of $box]]
            }
        }
    }
}
figure pins_unplaced $unplaced_pins 0 [expr {$unplaced_pins == 0}]
figure pins_wrong_side $wrong_side 0 [expr {$wrong_side == 0}]
figure pins_wrong_layer $wrong_layer 0 [expr {$wrong_layer == 0}]
figure east_pins_beside_macros $east_on_macros 0 [expr {$east_on_macros == 0}]
figure pins_on_reserved_tracks $reserved_pins 0 [expr {$reserved_pins == 0}]

# MACROS
set macros {}
set counts [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        dict incr counts [[$inst getMaster] getName]
    }
}
dict for {master count} $target_macros {
    set found [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
    figure "macros_$master" $found $count [expr {$found == $count}]
}
set outside 0
set overlapping 0
set unfixed 0
foreach inst $macros {
    set box [box_of [$inst getBBox]]
    if {![covers [box_of $core] $box]} {
        incr outside
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        incr unfixed
    }
    foreach other $macros {
        if {$other ne $inst && [overlaps $box [box_of [$other getBBox]]]} {
            incr overlapping
        }
    }
}
figure macros_outside_core $outside 0 [expr {$outside == 0}]
figure macros_overlapping [expr {$overlapping / 2}] 0 [expr {$overlapping == 0}]
figure macros_not_fixed $unfixed 0 [expr {$unfixed == 0}]

# Line buffers flush with the north or south edge, pins west in MX and R0 and east in R180 and MY, each pin edge on a
# channel with no macro within line_channel. Bias macros: tags pins east (MY), data pins west (R0), the east column flush.
# A pin edge whose channel reaches the core's edge faces the die edge and its pins.
set orientation_misses 0
set flush_misses 0
set channel_misses 0
set facing_misses 0
set line_channel_dbu [expr {round($target_line_channel * $dbu)}]
set bias_channel_dbu [expr {round($bias_channel * $dbu)}]
foreach inst $macros {
    set master [[$inst getMaster] getName]
    set orientation [$inst getOrient]
    lassign [box_of [$inst getBBox]] x1 y1 x2 y2
    set pins_west [expr {$orientation in {R0 MX}}]
    switch $master {
        fakeram7_64x256 {
            set north [expr {$y2 == [$core yMax]}]
            set south [expr {$y1 == [$core yMin]}]
            if {!$north && !$south} {
                incr flush_misses
            }
            if {($north && $orientation ni {MX R180}) || ($south && $orientation ni {R0 MY})} {
                incr orientation_misses
            }
            set reach $line_channel_dbu
        }
        fakeram7_256x32 {
            if {$orientation ne "MY"} {
                incr orientation_misses
            }
            set reach $bias_channel_dbu
        }
        fakeram_256x64 {
            if {$orientation ne "R0"} {
                incr orientation_misses
            }
            set reach $bias_channel_dbu
        }
    }
    set channel [expr {$pins_west ? [list [expr {$x1 - $reach}] $y1 $x1 $y2] : [list $x2 $y1 [expr {$x2 + $reach}] $y2]}]
    if {![covers [box_of $core] $channel]} {
        incr channel_misses
    }
    if {$pins_west ? [lindex $channel 0] <= [$core xMin] : [lindex $channel 2] >= [$core xMax]} {
        incr facing_misses
    }
    foreach other $macros {
        if {$other ne $inst && [overlaps $channel [box_of [$other getBBox]]]} {
            incr channel_misses
        }
    }
}
set bias_right 0
set bias_bottom [$core yMax]
foreach inst $macros {
    if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
        set bias_right [expr {max($bias_right, [[$inst getBBox] xMax])}]
        set bias_bottom [expr {min($bias_bottom, [[$inst getBBox] yMin])}]
    }
}
if {$bias_right != [$core xMax]} {
    incr flush_misses
}
figure macros_wrong_orientation $orientation_misses 0 [expr {$orientation_misses == 0}]
figure macros_not_flush $flush_misses 0 [expr {$flush_misses == 0}]
figure macro_pin_channels_blocked $channel_misses 0 [expr {$channel_misses == 0}]
figure macro_pin_edges_facing_die_edge $facing_misses 0 [expr {$facing_misses == 0}]
figure bias_stack_bottom_um [format %.3f [expr {($bias_bottom - [$core yMin]) / double($dbu)}]] "" 1

# ROUTING LAYERS
set max_layer [$block getMaxRoutingLayer]
set min_layer [$block getMinRoutingLayer]
set top_signal [[$tech findLayer [lindex $target_signal_layers 1]] getRoutingLevel]
figure max_signal_routing_level $max_layer "<= $top_signal" [expr {$max_layer > 0 && $max_layer <= $top_signal}]
set supply_pins_off 0
set signal_pins_high 0
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {[[$box getTechLayer] getName] ni $target_power_layers} {
                    incr supply_pins_off
                }
            } elseif {$level > $top_signal} {
                incr signal_pins_high
            }
        }
    }
}
set supply_pins 0
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        incr supply_pins [llength [$net getBTerms]]
    }
}
figure supply_pins $supply_pins 2 [expr {$supply_pins == 2}]
figure supply_pins_off_m8_m9 $supply_pins_off 0 [expr {$supply_pins_off == 0}]
figure signal_pins_above_m7 $signal_pins_high 0 [expr {$signal_pins_high == 0}]
set signal_high 0
foreach net $special_nets {
    if {[$net getSigType] ni {POWER GROUND}} {
        foreach layer_name $target_power_layers {
            incr signal_high [llength [dict get $special_shapes [$net getName] $layer_name]]
        }
    }
}
figure signal_shapes_on_m8_m9 $signal_high 0 [expr {$signal_high == 0}]

# RESERVED TRACKS
foreach layer_name {M6 M7} {
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        error "no track grid on $layer_name"
    }
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
    set pitch [expr {round([dict get $track_pitch $layer_name] * $dbu)}]
    set offset [expr {round([dict get $track_offset $layer_name] * $dbu)}]
    set on_reserved 0
    foreach track $tracks {
        if {($track - $offset) % $pitch == 0 && (($track - $offset) / $pitch) % 4 == $reserved_index} {
            incr on_reserved
        }
    }
    set extent [expr {$horizontal ? [$die yMax] : [$die xMax]}]
    set expected [expr {($extent - $offset) / $pitch + 1}]
    figure "${layer_name}_tracks" [llength $tracks] "3 in 4 of $expected" \
        [expr {abs([llength $tracks] - 3 * $expected / 4.0) <= 2}]
    figure "${layer_name}_reserved_tracks_in_pattern" $on_reserved 0 [expr {$on_reserved == 0}]
    set covered [dict create]
    set half_width [expr {[$layer getWidth] / 2}]
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] ne $layer_name} {
            continue
        }
        if {$horizontal && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
            dict set covered [expr {([$box yMin] + [$box yMax]) / 2}] 1
        } elseif {!$horizontal && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
            dict set covered [expr {([$box xMin] + [$box xMax]) / 2}] 1
        }
    }
    set uncovered 0
    for {set center [expr {$offset + $reserved_index * $pitch}]} {$center < $extent} {incr center [expr {4 * $pitch}]} {
        if {![dict exists $covered $center]} {
            incr uncovered
        }
    }
    figure "${layer_name}_reserved_without_obstruction" $uncovered 0 [expr {$uncovered == 0}]
    set power_on_reserved 0
    foreach name {VDD VSS} {
        foreach box [dict get $special_shapes $name $layer_name] {
            incr power_on_reserved [on_reserved_track $layer_name $box]
        }
    }
    figure "${layer_name}_power_shapes_on_reserved" $power_on_reserved 0 [expr {$power_on_reserved == 0}]
}

# SCAN FLOPS AND PADDING
set plain_flops 0
set scan_flops 0
set rows [dict create]
set padded_masters [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {[string match DFF* [$master getName]]} {
        incr plain_flops
    } elseif {[string match SDF* [$master getName]]} {
        incr scan_flops
    }
    if {![$inst isPlaced]} {
        error "[$inst getName] is not placed"
    }
    set name [$master getName]
    if {![dict exists $padded_masters $name]} {
        set signal_pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {SIGNAL CLOCK}} {
                incr signal_pins
            }
        }
        dict set padded_masters $name [expr {$signal_pins >= $target_padding_pins || [string match SDF* $name]}]
    }
    lassign [box_of [$inst getBBox]] x1 y1 x2 y2
    dict lappend rows $y1 [list $x1 $x2 [dict get $padded_masters $name]]
}
figure plain_flops $plain_flops 0 [expr {$plain_flops == 0}]
figure scan_flops $scan_flops "> 0" [expr {$scan_flops > 0}]
set site [expr {round($site_width * $dbu) * $target_padding_sites}]
set padded 0
set short 0
dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    for {set index 0} {$index < [llength $cells]} {incr index} {
        lassign [lindex $cells $index] x1 x2 is_padded
        if {!$is_padded} {
            continue
        }
        incr padded
        if {$index > 0 && [lindex $cells $index-1 1] > $x1 - $site} {
            incr short
        }
        if {$index < [llength $cells] - 1 && [lindex $cells $index+1 0] < $x2 + $site} {
            incr short
        }
    }
}
figure padded_cells $padded "> 0" [expr {$padded > 0}]
figure padded_cells_short_of_a_site $short 0 [expr {$short == 0}]
} message]} {
    puts "FLOORPLAN CHECK ERROR: $message"
    exit 1
}
if {$misses} {
    puts "FLOORPLAN CHECK FAIL: $misses misses"
    exit 1
}
if {$pending_misses} {
    puts "FLOORPLAN CHECK PASS with $pending_misses pending misses (signoff/pending)"
    exit 0
}
puts "FLOORPLAN CHECK PASS"
exit 0
