# 1 GHZ SPEED GRADE, SCAN SHIFT
# Read after shift.sdc at the level epdcch_fast. Shift keeps its 100 MHz clocks; the reset wires stay
# bounded to one core period, now 1,000 ps, in place of shift.sdc's bound on the same points.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
