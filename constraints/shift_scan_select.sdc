# SCAN DATA PINS BY CLOCK
# The ring_clk flops are the ring node, its side of the crossings and the ring reset synchronizer;
# every other flop runs on clk. make check-scan-select holds these name lists to the clock that
# reaches each flop.
set ring_scan_flops [get_cells -filter "ref_name =~ SDF*" {u_ring.u_node.* u_ring.u_to_ring.* u_ring_reset.*}]
set core_scan_flops [get_cells -filter "ref_name =~ SDF*" {u_alloc.* u_hash.* u_mapper.* u_precoder.* u_ring.u_core.* u_ring.u_to_core.* u_core_reset.*}]
set ring_data_pins [get_pins -of_objects $ring_scan_flops -filter "lib_pin_name == D"]
set core_data_pins [get_pins -of_objects $core_scan_flops -filter "lib_pin_name == D"]

# scan_en is held high through the whole shift, so every scan flop's SE selects SI and no D pin is
# sampled. The D pins of clk flops take no hold check on data from ring_clk.
set_false_path -hold -from [get_clocks ring_clk] -to $core_data_pins
# The D pins of ring_clk flops, deselected by the same high scan_en, take none on data from clk.
set_false_path -hold -from [get_clocks clk] -to $ring_data_pins
