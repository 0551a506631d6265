source flow/settings.tcl

read_db $build_dir/detail_route.odb
set ::clock_tree_built 1

# FAST CORNER ALONE
# Hold is repaired at FF, the corner where it is shortest, with the port budgets counted from the
# FF mean clock arrival as at sign-off. The repair stage then repairs setup, slew and load at SS.
set scene_corners fast
set scene_parasitics {
    source $rc_dir/setRC.tcl
    extract_parasitics -ext_model_file $rc_dir/rcx_patterns.rules -for_timing
}
source flow/scenes.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
source flow/reroute.tcl

set reports $build_dir/reports
file mkdir $reports

# REPAIR
# Every end keeps the level's hold margin at FF beyond the 8 ps uncertainty.
set hold_margin $hold_stage_margin
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "hold: before, setup %.1f ps, hold %.1f ps" $setup $hold]
set markers 0
if {$hold < $hold_margin} {
    set before [note_cells]
    global_route -start_incremental
    repair_timing -hold -hold_margin $hold_margin
    place_changed_cells $before
    puts "hold: [unroute_changed_nets $before] nets routed again"
    global_route -end_incremental
    set markers [route_changed_nets $reports/hold_drc.rpt]
}
puts "hold: $markers markers left"

# The database and DEF are written before extraction, which drops the router's patches.
write_db $build_dir/hold.odb
write_def $build_dir/hold.def

# REPORTS
extract_parasitics -ext_model_file $rc_dir/rcx_patterns.rules -for_timing
foreach scene $scenes {
    report_checks -scenes $scene -path_delay min -group_path_count 10 > $reports/hold_hold_$scene.txt
}
puts [format "hold: after, setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
