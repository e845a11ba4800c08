# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakeram macros have a typical view only, so their arcs take 10% each way.
set fakerams [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $fakerams
set_timing_derate -late 1.10 -cell_delay $fakerams

# CASE ANALYSIS
# Shift mode holds the scan enable high, so only the scan inputs of scan flops are timed.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [get_ports -filter "direction == output" cxl_*]
set_load 8 [get_ports -filter "direction == output" {mem_* dev_* ring_out_* scan_out*}]

source /opt/signoff/sdc.tcl

# CORE CLOCK: WEST, CXL TRANSACTION LAYER
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 410 [get_ports -filter "direction == input" cxl_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" cxl_*]
set_output_delay {*}$core -max 410 [get_ports -filter "direction == output" cxl_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" cxl_*]

# CORE CLOCK: EAST, MEMORY CONTROLLER
set_input_delay {*}$core -max 530 [get_ports -filter "direction == input" mem_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" mem_*]
set_output_delay {*}$core -max 530 [get_ports -filter "direction == output" mem_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" mem_*]

# CORE CLOCK: NORTH, DEVICE FABRIC
set_input_delay {*}$core -max 590 [get_ports -filter "direction == input" dev_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" dev_*]
set_output_delay {*}$core -max 590 [get_ports -filter "direction == output" dev_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" dev_*]

# CORE CLOCK: SOUTH, SCAN
# The tester budget is not fixed yet, so the scan ports take half a shift period.
set_input_delay {*}$core -max 5000 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in*}]
set core_scan_out [lsearch -all -inline -not -exact [lmap port [get_ports scan_out*] {get_full_name $port}] {scan_out[15]}]
set_output_delay {*}$core -max 5000 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]

# RING CLOCK: SOUTH, REGISTER RING
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 4500 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 4500 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# RING CLOCK: SOUTH, SCAN
# Chain 15 ends on the ring_clk flops, so its output counts from the ring_clk registers.
set_output_delay {*}$ring -max 5000 [get_ports {scan_out[15]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[15]}]

# RESETS
# Both resets are asynchronous at the port and enter through reset_sync, so they are bounded to one shift period and have no hold check.
set_max_delay -ignore_clock_latency 10000 -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# RING CROSSING
# One test clock drives both clock ports, so the scan paths between the two trees are timed as on one clock, hold
# included: the lockup latch of chain 15 into its first ring_clk flop, and the chain's last flop to scan_out[15]. While
# scan_en selects SI, the D inputs of the core's ring capture flops (the synchronizer's first stage and the registers
# that hold a request until acknowledged) carry no data, and their hold check against the early ring_clk tree is removed.
set_false_path -hold -from [get_clocks ring_clk] -to [get_pins {registers.request_sync_stage.first_stage*/D registers.held_*/D}]
