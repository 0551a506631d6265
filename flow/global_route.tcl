source flow/settings.tcl

read_db $build_dir/cts.odb
set ::clock_tree_built 1
source flow/scenes.tcl
set_dont_use $dont_use_cells
source $rc_dir/setRC.tcl

# ROUTING LAYERS
# Signals route on M2 to M7 with M1 for pin access, clocks on M4 to M7. A quarter of each layer is
# held back for the detailed router's vias and the pin escapes along the SRAM edges.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# GLOBAL ROUTE
set reports $build_dir/reports
file mkdir $reports
global_route -congestion_report_file $reports/global_route_congestion.rpt

# REPAIR ON ROUTED WIRES
# Every end keeps the level's hold margin, and the SRAM inputs 20 ps more through the clock
# uncertainty on their pins. Hold buffers can break slew limits, so design rules and hold are
# repaired once more and design rules last.
estimate_parasitics -global_routing
repair_design
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin $route_hold_margin
repair_design
repair_timing -hold -hold_margin $route_hold_margin
repair_design
source flow/port_buffers.tcl
buffer_bare_ports

# Repaired cells are legalized and their nets routed again.
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/global_route_congestion_repaired.rpt

# ANTENNAS
# The kit has no diode cell, so violations are mended with jumpers to a higher layer.
check_antennas
repair_antennas -jumper_only
check_antennas

# REPORTS
estimate_parasitics -global_routing
foreach scene $scenes {
    report_clock_latency -corner $scene > $reports/global_route_latency_$scene.txt
    report_checks -scenes $scene -path_delay max -group_path_count 5 > $reports/global_route_setup_$scene.txt
    report_checks -scenes $scene -path_delay min -group_path_count 5 > $reports/global_route_hold_$scene.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/global_route_electrical.txt
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min

write_db $build_dir/global_route.odb
