# One clock, with a register at the pin and one behind thirty buffers.
create_clock -name clk -period 1111 [get_ports clk]
set_propagated_clock [all_clocks]
