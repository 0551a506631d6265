source flow/settings.tcl

foreach file $liberty_files {
    read_liberty $file
}
read_db $build_dir/scan_swap.odb
foreach file $func_sdc_files {
    read_sdc $file
}
set_dont_use [get_lib_cells -quiet $dont_use_cells]

# WIRES
# Clock wires are estimated on M5, where the tree will run, rather than at the kit's average.
source $rc_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers

# PORT BUFFERS
# Every switching port gets a buffer of its own next to its pin, which later repair must not take
# out.
source flow/port_buffers.tcl
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
buffer_bare_ports
keep_port_buffers

# The scan stitch builds the scan_en tree by location after placement, so repair leaves that net alone.
set_dont_touch [get_nets -of_objects [get_ports scan_en]]

# PLACEMENT
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

estimate_parasitics -placement
repair_design
report_design_area
report_worst_slack -max
report_tns

global_connect
write_db $build_dir/global_place.odb
