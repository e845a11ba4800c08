source flow/common.tcl

read_libraries SS
read_db $build_dir/pdn.odb
read_constraints constraints/func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set block [ord::get_db_block]

# CONSTRAINED ENDPOINTS
# check_setup also lists the reset synchronizers, which only a set_max_delay bounds, so each listed endpoint is looked up.
tee -quiet -variable report {check_setup -verbose -unconstrained_endpoints}
set unconstrained {}
foreach line [split $report "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        continue
    }
    set endpoint [get_pins -quiet $name]
    if {![llength $endpoint]} {
        set endpoint [get_ports -quiet $name]
    }
    set ends [find_timing_paths -to $endpoint -path_delay max -unconstrained]
    if {![llength $ends] || [[lindex $ends 0] is_unconstrained]} {
        lappend unconstrained $name
    }
}
if {[llength $unconstrained]} {
    error "unconstrained endpoints: [lrange $unconstrained 0 9]"
}
step_done constraint_check

# PADDING
set_cell_padding

# GLOBAL PLACEMENT
global_placement -skip_io -density $place_density
step_done global_placement_without_pins
constrain_pins
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical {*}[pin_exclusions]
step_done place_pins
tee -variable placer_log [list global_placement -density $place_density -routability_driven]
set overflow [lindex [regexp -all -line -inline {^\s*[0-9]+ \|\s+([0-9.]+) \|} $placer_log] end]
step_done global_placement

# TIE CELLS
# Synthesis keeps one tie cell of each kind. On the layout of commit b560d01 the one low tie fed 20 output buffers on
# three edges of the die through one net, and those buffers had the worst input slew of the block (1.61 ns at SS).
# Each load now gets a tie cell of its own beside it, before legalization.
foreach tie [list $tie_low $tie_high] {
    repair_tie_fanout -separation 0.5 [lindex [get_lib_pins */[lindex $tie 0]/[lindex $tie 1]] 0]
}
step_done tie_fanout

# LEGALIZATION
# The supply check needs every cell on a row, so the global placement is legalized here and again after repair.
detailed_placement
step_done legalization

# SUPPLIES
# A cell whose supply pins miss the grid stops the run before any repair.
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
step_done supplies

write_db $build_dir/global_place.odb
write_stage_report global_place [dict create placement_overflow $overflow]
