source flow/common.tcl

read_libraries SS
read_verilog $build_dir/synth.v
link_design $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN FLOPS
# Every plain flop becomes its scan twin before the first placement. SI takes the flop's own QN until the chains are stitched.
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFFHQNx[0-9])_ASAP7_75t_(\w+)$} $master_name -> base flavour]} {
        continue
    }
    set scan_master [[ord::get_db] findMaster [dict get $scan_flop_swap $base]_ASAP7_75t_$flavour]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    if {[dict get $nets QN] ne "NULL"} {
        [$scan_flop findITerm SI] connect [dict get $nets QN]
    }
    incr swapped
}
puts "scan flops swapped: $swapped"

# AREA
# Padded cells count one site more on each side, since that space is theirs from the first placement.
set cell_area 0.0
set macro_area 0.0
set padded_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $width * $height}]
        continue
    }
    set cell_area [expr {$cell_area + $width * $height}]
    set signal_pins 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK}} {
            incr signal_pins
        }
    }
    if {$signal_pins >= $padding_min_pins} {
        set padded_area [expr {$padded_area + 2 * $padding_sites * $site_width * $height}]
    }
}
set needed_area [expr {$cell_area + $padded_area + $macro_area}]

# OUTLINE
# The die is the one fixed at RTL freeze, derived in the floorplan plan from the starting utilization. The rows and sites
# are whole numbers there, with the row count one of 4 modulo 8 so that the flipped north macros have their pins on M4
# tracks. The starting utilization is measured against it below.
set m $core_margin
lassign $die_size die_width die_height
set rows [expr {int(round(($die_height - 2.0 * $m) / $row_height))}]
set sites [expr {int(round(($die_width - 2.0 * $m) / $site_width))}]
if {($rows + 4) % 8 != 0} {
    error "$rows rows: the row count must be 4 modulo 8"
}
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]]
puts [format "outline: die %.3f x %.3f, core %.3f x %.3f, cells %.1f, padding %.1f, macros %.1f um2" \
    $die_width $die_height $core_width $core_height $cell_area $padded_area $macro_area]

# TRACKS
# Every fourth M6 and M7 track is left out of the track pattern. The power grid stage adds obstructions over them.
source $platform_dir/openRoad/make_tracks.tcl
foreach layer_name $reserved_layers {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    odb::dbTrackGrid_destroy [$block findTrackGrid $layer]
    set pitch [dict get $track_pitch $layer_name]
    set offset [dict get $track_offset $layer_name]
    set period [expr {$reserved_period * $pitch}]
    for {set index 0} {$index < $reserved_period} {incr index} {
        if {$index == $reserved_index} {
            continue
        }
        set start [expr {$offset + $index * $pitch}]
        if {[$layer getDirection] eq "HORIZONTAL"} {
            make_tracks $layer_name -x_pitch 0.048 -x_offset 0.012 -y_pitch $period -y_offset $start
        } else {
            make_tracks $layer_name -x_pitch $period -x_offset $start -y_pitch 0.064 -y_offset 0.016
        }
    }
}

# MACRO GROUPS
set line_macros {}
set tag_macros {}
set data_macros {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram7_64x256 {lappend line_macros $inst}
        fakeram7_256x32 {lappend tag_macros $inst}
        fakeram_256x64 {lappend data_macros $inst}
    }
}
if {[llength $line_macros] != 4 || [llength $tag_macros] != 4 || [llength $data_macros] != 4} {
    error "expected 4 macros of each master, found [llength $line_macros] [llength $tag_macros] [llength $data_macros]"
}

# Input ports within a few cells upstream of a macro's write data, high-fanout nets aside.
proc write_sources {inst} {
    set frontier {}
    foreach iterm [$inst getITerms] {
        if {[string match wd_in* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend frontier [$iterm getNet]
        }
    }
    set seen [dict create]
    set ports {}
    for {set level 0} {$level < 12 && [llength $frontier]} {incr level} {
        set next {}
        foreach net $frontier {
            if {[dict exists $seen [$net getName]] || [llength [$net getITerms]] > 64} {
                continue
            }
            dict set seen [$net getName] 1
            foreach bterm [$net getBTerms] {
                lappend ports [$bterm getName]
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                foreach input [[$iterm getInst] getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend next [$input getNet]
                    }
                }
            }
        }
        set frontier $next
    }
    return $ports
}

# The inbound pair is written from the CXL ports on the west, the outbound pair from the memory and device ports.
set ranked {}
foreach inst $line_macros {
    set west 0
    set other 0
    foreach port [write_sources $inst] {
        if {[string match cxl_* $port]} {
            incr west
        } elseif {[string match mem_* $port] || [string match dev_* $port]} {
            incr other
        }
    }
    set share [expr {double($west) / max(1, $west + $other)}]
    puts [format "line buffer macro %s: %d west and %d east or north sources" [$inst getName] $west $other]
    lappend ranked [list $share [$inst getName] $inst]
}
set ranked [lsort -real -decreasing -index 0 $ranked]
if {[lindex $ranked 1 0] == [lindex $ranked 2 0]} {
    error "line buffer macros can't be told apart by their write sources"
}
set by_name {}
foreach pair [list [lrange $ranked 0 1] [lrange $ranked 2 3]] {
    lappend by_name [lmap entry [lsort -index 1 $pair] {lindex $entry 2}]
}
lassign $by_name inbound outbound
set tag_macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $tag_macros]
set data_macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $data_macros]

# MACRO PLACEMENT
proc place_at {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}
set core_left $m
set core_right [expr {$m + $core_width}]
set core_bottom $m
set core_top [expr {$m + $core_height}]
set line_width 33.25
set line_height 46.8
set tag_width 8.36
set data_width 16.72
set bias_height 42.0
# The two rows of the bias stack stand 2.16 um apart, the least common multiple of the 0.27 um row height and the
# 0.048 um M4 pitch, so the upper row keeps its row and M4 track phase. Abutted, as on commit 71b506b, the router left
# four M4 spacing violations at the seam, each between an upper macro's rdata[0] pin, 0.048 um above its lower edge,
# and the macro below.
set bias_row_gap 2.16

# Line buffers: both macros of a pair have their pins east, each pin edge on a channel that opens south or east into the
# core, so no pin edge faces a die edge. The inbound pair stands one channel off the west edge, which stays open for the
# CXL pins' routes north: with the even macro against the edge, the global routes of commit efc44a6 overflowed at
# x 0 to 20 um, y 190 to 235 um, where those routes met the macro's corner. The outbound even macro stands against the
# west edge, with no pins beside it. The north pair is turned so that address and control pins are at the lower end,
# toward the core.
set inbound_x [expr {$core_left + $line_channel}]
set outbound_x $core_left
place_at [lindex $inbound 0] $inbound_x [expr {$core_top - $line_height}] R180
place_at [lindex $inbound 1] [expr {$inbound_x + $line_width + $line_channel}] [expr {$core_top - $line_height}] R180
place_at [lindex $outbound 0] $outbound_x $core_bottom MY
place_at [lindex $outbound 1] [expr {$outbound_x + $line_width + $line_channel}] $core_bottom MY

# Bias cache: two ways a row, each way's tag (pins east) and data macro (pins west) across a shared channel.
set bias_row_width [expr {2 * ($tag_width + $bias_channel + $data_width)}]
set south_needed [expr {2 * $line_channel + 2 * $line_width + $bias_row_width}]
if {$south_needed <= $core_width} {
    set bias_bottom $core_bottom
    puts [format "bias stack in the south-east corner: %.2f of %.2f um of the south edge used" $south_needed $core_width]
} else {
    set bias_bottom [expr {$core_bottom + $line_height + $line_channel}]
    puts [format "bias stack up the east edge: the south edge needs %.2f of %.2f um" $south_needed $core_width]
}
for {set way 0} {$way < 4} {incr way} {
    set row [expr {$way / 2}]
    set column [expr {1 - $way % 2}]
    set data_x [expr {$core_right - $data_width - $column * ($tag_width + $bias_channel + $data_width)}]
    set tag_x [expr {$data_x - $bias_channel - $tag_width}]
    set y [expr {$bias_bottom + $row * ($bias_height + $bias_row_gap)}]
    place_at [lindex $tag_macros $way] $tag_x $y MY
    place_at [lindex $data_macros $way] $data_x $y R0
}

# KEEP-OUT
# No cells and no M1 to M7 shapes in the monitor's corner.
set keepout [list [expr {round(($die_width - $keepout_size) * $dbu)}] [expr {round(($die_height - $keepout_size) * $dbu)}] \
    [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]]
odb::dbBlockage_create $block {*}$keepout
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] {*}$keepout
}

# Rows that reach into the keep-out end at its west edge, so that no tap or end cap lands inside.
lassign $keepout keepout_x keepout_y
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $keepout_y || [$box xMax] <= $keepout_x} {
        continue
    }
    lassign [$row getOrigin] origin_x origin_y
    set site [$row getSite]
    set sites [expr {($keepout_x - $origin_x) / [$site getWidth]}]
    set name [$row getName]
    set orientation [$row getOrient]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site $origin_x $origin_y $orientation HORIZONTAL $sites [$site getWidth]
    }
}

# TAPS
cut_rows -endcap_master TAPCELL_ASAP7_75t_$primary_tag -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_$primary_tag -endcap_master TAPCELL_ASAP7_75t_$primary_tag \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
constrain_pins
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical {*}[pin_exclusions]

# RECORD
# The floorplan's own figures travel with the database for the floorplan check.
odb::dbDoubleProperty_create $block floorplan_cell_area_um2 [expr {$cell_area + $padded_area}]
odb::dbDoubleProperty_create $block floorplan_macro_area_um2 $macro_area
odb::dbDoubleProperty_create $block floorplan_utilization [expr {$needed_area / ($core_width * $core_height)}]

# CONSTRAINTS AND REPORT
read_constraints constraints/func.sdc
write_db $build_dir/floorplan.odb
write_stage_report floorplan [dict create \
    scan_flops $swapped \
    start_utilization_pct [format %.2f [expr {100.0 * $needed_area / ($core_width * $core_height)}]] \
    padded_cell_area_um2 [format %.1f [expr {$cell_area + $padded_area}]] \
    bias_bottom_um [format %.3f $bias_bottom]]
