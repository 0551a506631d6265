# CLOCKS
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name ring_clk -period 20000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Scan shift is off in functional mode, so the scan flops and clock gates take their functional inputs.
set_case_analysis 0 [get_ports scan_en]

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

# SCHEDULER DCI LINK
set dci_inputs [get_ports dci_* -filter "direction == input"]
set_input_delay {*}$outside -max 600 $dci_inputs
set_input_delay {*}$outside -min 0 $dci_inputs
set_output_delay {*}$outside -max 550 [get_ports dci_ready]
set_output_delay {*}$outside -min 0 [get_ports dci_ready]

# SCHEDULER GRANT LINK
set gnt_outputs [get_ports gnt_* -filter "direction == output"]
set_output_delay {*}$outside -max 550 $gnt_outputs
set_output_delay {*}$outside -min 0 $gnt_outputs
set_input_delay {*}$outside -max 600 [get_ports gnt_ready]
set_input_delay {*}$outside -min 0 [get_ports gnt_ready]

# CODED BITS FROM THE ENCODER
set cb_inputs [get_ports cb_* -filter "direction == input"]
set_input_delay {*}$outside -max 500 $cb_inputs
set_input_delay {*}$outside -min 0 $cb_inputs
set_output_delay {*}$outside -max 500 [get_ports cb_ready]
set_output_delay {*}$outside -min 0 [get_ports cb_ready]

# BEAM-WEIGHT WRITES
set bw_inputs [get_ports bw_* -filter "direction == input"]
set_input_delay {*}$outside -max 450 $bw_inputs
set_input_delay {*}$outside -min 0 $bw_inputs
set_output_delay {*}$outside -max 450 [get_ports bw_ready]
set_output_delay {*}$outside -min 0 [get_ports bw_ready]

# RE OUTPUT TO THE FRONT END
set re_outputs [get_ports re_* -filter "direction == output"]
set_output_delay {*}$outside -max 390 $re_outputs
set_output_delay {*}$outside -min 0 $re_outputs
set_input_delay {*}$outside -max 390 [get_ports re_ready]
set_input_delay {*}$outside -min 0 [get_ports re_ready]

# CONFIGURATION RING
set_input_delay {*}$ring_outside -max 8000 [get_ports ring_in*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in*]
set_output_delay {*}$ring_outside -max 8000 [get_ports ring_out*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out*]

# SCAN PORTS
# The scan inputs reach only SI pins, which a low scan_en deselects. They are held at 0 here so that
# no shift path is timed in this mode.
set_case_analysis 0 [get_ports scan_in*]
# Each scan output is gated by scan_en after stitching, so it is held low in this mode and only the
# shift mode times it.
set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# RESETS
# Both resets are asserted asynchronously and reach only their two-flop synchronizers. The wire is
# bounded to one core period, and hold is left to the synchronizer.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# CROSSINGS BETWEEN CLK AND RING_CLK
# The ring hands data to the core by a synchronized request and acknowledge, and the held word
# stays stable while the other side samples it. Each crossing is bounded to one core period,
# without a hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
