source flow/settings.tcl

read_db $build_dir/global_route.odb
set ::clock_tree_built 1
source flow/scenes.tcl
set_dont_use $dont_use_cells
source $rc_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# DETAILED ROUTE
# Wires stay within the signal layers; M1 serves only to reach the cells' pins.
set reports $build_dir/reports
file mkdir $reports
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/detail_route_drc.rpt -verbose 1

# CHECKS
check_antennas
set markers 0
if {[file exists $reports/detail_route_drc.rpt]} {
    set channel [open $reports/detail_route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
puts "detail route: $markers markers left"

# The database and DEF are written before extraction, which drops the router's patches.
write_db $build_dir/detail_route.odb
write_def $build_dir/detail_route.def

# REPORTS
# Timing on extracted wires; the repair stage mends what misses, and sign-off extracts afresh.
extract_parasitics -ext_model_file $rc_dir/rcx_patterns.rules -for_timing
foreach scene $scenes {
    report_clock_latency -corner $scene > $reports/detail_route_latency_$scene.txt
    report_checks -scenes $scene -path_delay max -group_path_count 5 > $reports/detail_route_setup_$scene.txt
    report_checks -scenes $scene -path_delay min -group_path_count 5 > $reports/detail_route_hold_$scene.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/detail_route_electrical.txt
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
