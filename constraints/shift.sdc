# CLOCKS
# The tester drives both clocks in phase during shift, so the two domains are timed as one.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Scan shift: every scan flop takes SI and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]

# PORT LOADS AND DRIVERS
set_load 5 [get_ports *]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The fakeram views are typical only, so they take twice the cells' derate.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeram7_256x34}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# PORT BUDGETS
# The tester drives and samples every port in shift, so each takes 4 ns of the 10 ns period outside
# the block, functional ports as well as the scan ports.
set core_inputs [get_ports {scan_in* dci_* gnt_ready cb_* bw_* re_ready} -filter "direction == input"]
set core_outputs [get_ports {scan_out* dci_ready gnt_* cb_ready bw_ready re_*} -filter "direction == output"]
set_input_delay {*}$outside -max 4000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 4000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# CONFIGURATION RING
set_input_delay {*}$ring_outside -max 4000 [get_ports ring_in*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in*]
set_output_delay {*}$ring_outside -max 4000 [get_ports ring_out*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out*]

# RESETS
# Both resets are asserted asynchronously and reach only their two-flop synchronizers. The wire is
# bounded to one core period, and hold is left to the synchronizer.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
