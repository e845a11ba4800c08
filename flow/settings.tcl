# PROJECT
set design dcoh
set build_dir build/dcoh
set threads 8
if {[info exists ::env(FLOW_THREADS)]} {
    set threads $::env(FLOW_THREADS)
}

# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set macro_masters {fakeram7_64x256 fakeram_256x64 fakeram7_256x32}
set macro_models {models/fakeram7_64x256.sv models/fakeram_256x64.sv models/fakeram7_256x32.sv}

# Synthesis maps to the first two flavours, and the first gives the flops, clock buffers, ties and taps. Repair may also
# swap to SLVT on failing paths, whose share the specification caps at 35% of the cells.
set vt_flavours {LVT RVT}
if {[info exists ::env(VT_FLAVOURS)]} {
    set vt_flavours $::env(VT_FLAVOURS)
}
set repair_vt_flavours [concat $vt_flavours SLVT]
set vt_tags [dict create LVT L RVT R SLVT SL]
set primary_tag [dict get $vt_tags [lindex $vt_flavours 0]]

proc corner_libs {corner {flavours {}}} {
    global lib_dir vt_flavours macro_masters
    if {![llength $flavours]} {
        set flavours $vt_flavours
    }
    set libs {}
    foreach flavour $flavours {
        # The kit ships two dates of some views (SIMPLE RVT at FF); the newest is taken.
        foreach group {INVBUF SIMPLE AO OA} {
            lappend libs [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_2*.lib.gz]] end]
        }
        lappend libs $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
    }
    # The macros have a typical view only, which the SDC derates by 10%.
    foreach master $macro_masters {
        lappend libs $lib_dir/$master.lib
    }
    return $libs
}

set cell_lefs {}
foreach flavour $repair_vt_flavours {
    lappend cell_lefs $lef_dir/asap7sc7p5t_28_[dict get $vt_tags $flavour]_1x_220121a.lef
}
set macro_lefs {}
foreach master $macro_masters {
    lappend macro_lefs $lef_dir/$master.lef
}

# SYNTHESIS
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set abc_driver_cell BUFx2_ASAP7_75t_$primary_tag
set abc_load_ff 3.9
set tie_high [list TIEHIx1_ASAP7_75t_$primary_tag H]
set tie_low [list TIELOx1_ASAP7_75t_$primary_tag L]
set synth_period_ps 1176

# FLOORPLAN
set start_utilization 0.52
set die_aspect 1.4                      ;# height over width
set die_size {198.234 277.560}         ;# fixed at RTL freeze
set core_margin 2.16                    ;# eight rows, on the M4 track grid
set keepout_size 20.0                   ;# north-east corner of the die
set line_channel 20.0                   ;# at a 64x256 pin edge
set bias_channel 10.0                   ;# shared by a way's tag and data macro
set macro_halo 1.0
set site_width 0.054
set row_height 0.27
set padding_sites 1
set padding_min_pins 5
set scan_flop_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# ROUTING LAYERS
set signal_layers {M1 M7}
set route_layers {M2 M7}                ;# M1 holds cell pins only
set trunk_layers {M6 M7}                ;# clock nets above the leaf buffers
set power_layers {M8 M9}
set reserved_layers {M6 M7}
set reserved_period 4                   ;# every fourth track stays empty
set reserved_index 3
set track_pitch [dict create M6 0.064 M7 0.064]
set track_offset [dict create M6 0.016 M7 0.016]
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}

# POWER GRID
set rail_width 0.018
set narrow_strap_width 0.16             ;# fills the three free tracks of a period

# PLACEMENT
# The cells grow by about 27% after global placement (16,213 um2 synthesized, 20,581 um2 after the clock tree and the
# repairs of commit 4f9c1c6), so a target of 0.62 left clusters near 0.8 and the router's violations on every layer
# (runs/detailed_route_first.rst). The target is the starting utilization, so that the growth still has room.
set place_density 0.52
set slow_corner SS
# Fanout bound of the repair before routing. On the extracted database of commit 7b02a57 two BUFx24 nets of 101 and
# 120 loads, which the repair had passed on the route's estimate, held 91 of the 314 pins over the slew limit at SS.
set repair_max_fanout 64
# Slew repair after the hold repair (flow/global_route.tcl): its margin in percent of the limits and its rounds of repair
# and route. On the run of b54fbd0 a margin of 20% and one round left 91 pins over the slew limit at SS after extraction.
set slew_margin_pct 30
set slew_rounds 3

# CLOCK TREE AND REPAIR
# Repair margins are in ps, the time unit of the libraries. Up to commit fa42a8e they were written in ns, so the
# resizer took 0.005 and 0.040 ps.
set hold_margin_ps 5.0
# Hold is repaired before detailed routing on placement parasitics, since on global-route parasitics the repair inserted
# no buffer in 23 minutes. The SRAM data inputs get a larger margin, set as hold uncertainty on the macros' clock pins
# in the repair session only, because the placement estimate reads the SRAM clock buffers' nets about 35 ps short of
# their extracted delay. Both are derived in the physical plan. The register margin was 5 ps up to commit efb3c34,
# whose run left hold at FF at -5.7 ps before the ECO and -0.003 ps at sign-off, with five endpoints within 1.1 ps.
set route_hold_margin_ps 8.0
set macro_hold_margin_ps 35.0
set delay_buffer BUFx2_ASAP7_75t_L
set hold_cell HB4xp67_ASAP7_75t_R           ;# about 38 ps at FF, 2.5 times a BUFx2 in 1.4 times its area
set hold_cell_reach_um 10.0              ;# a hold cell whose output net spans more becomes a BUFx2
set gate_trim_ps 20.0                    ;# about one delay buffer at the slow corner
set late_bypass_share 0.6                ;# a builder delay buffer goes where its registers are later than this share of its delay
set sram_setup_reserve_ps 60.0           ;# setup slack out of an SRAM kept for the stages after the tree
set leaf_buffer_reach_um 10.0            ;# a leaf buffer farther than this from its registers' middle moves there
set leaf_register_reach_um 25.0          ;# a register farther than this from its leaf buffer gets one of its own
set gate_split_gap_um 30.0               ;# a clock gate whose registers lie in two groups this far apart gets a copy

# TIMING ECO
# Threshold swaps on the extracted routed database (flow/eco.tcl): the margins that setup and hold are repaired to, the
# setup slack that a cell must keep at each signal pin before it is made slower for hold, and the rounds of each pass.
set eco_setup_margin_ps 2.0
set eco_hold_margin_ps 2.0
set eco_hold_setup_guard_ps 25.0
set eco_rounds 6

# ROUTING
# Rounds of the detailed router. Ten rounds took 84 minutes at 14 threads on the database of commit b560d01, the last
# ones 2 to 3 minutes each. On the run of 3925c9f the count still fell by a fifth a round after 14 rounds (333 left),
# so the router gets 20; it stops early once none is left, and what is left is reported and counted.
set route_end_iteration 20
set fill_masters {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5}
