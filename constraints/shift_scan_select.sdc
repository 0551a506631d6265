# SCAN DATA CROSSINGS
set scan_data_pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == D"]

# scan_en is held high through the whole shift, so every scan flop's SE selects SI and no D pin is
# sampled. The D pins of clk flops take no hold check on data from ring_clk.
set_false_path -hold -from [get_clocks ring_clk] -through $scan_data_pins -to [get_clocks clk]
# The D pins of ring_clk flops, deselected by the same high scan_en, take none on data from clk.
set_false_path -hold -from [get_clocks clk] -through $scan_data_pins -to [get_clocks ring_clk]
