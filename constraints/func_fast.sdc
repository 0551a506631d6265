# 1 GHZ SPEED GRADE, FUNCTIONAL MODE
# Read after func.sdc at the level epdcch_fast. The core clock runs at 1,000 ps; every other line of
# func.sdc stands as written. The port delays are the SoC's wires and its neighbours' registers, which
# do not shrink with the clock, so each port path keeps 111 ps less of its own.
#
# A clock defined anew keeps the port delays and exceptions that name it, but not its uncertainty or
# its propagation, which are set again here.
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# RESETS AND CROSSINGS
# Each stays bounded to one core period, now 1,000 ps. The later bound on the same points takes the
# place of func.sdc's.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
