source flow/settings.tcl

read_db $build_dir/hold.odb
set ::clock_tree_built 1

# SLOW CORNER ALONE
# Setup, slew and load are repaired at SS, after the hold stage has repaired hold at FF, so that
# the slew of its hold buffers at SS is repaired too. Each stage loads its corner alone and
# extracts before it reads the constraints, so that the port budgets count from the register that
# sign-off chooses.
set scene_corners slow
set scene_parasitics {
    source $rc_dir/setRC.tcl
    extract_parasitics -ext_model_file $rc_dir/rcx_patterns.rules -for_timing
}
source flow/scenes.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
source flow/port_buffers.tcl
source flow/reroute.tcl

set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

# BANNED CELLS
# The kit update bans cells that synthesis and repair never take. Any found here stops the repair.
set banned 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    foreach pattern $dont_use_cells {
        if {[string match $pattern $master]} {
            puts "repair: [$inst getName] is a $master, which the kit update bans"
            incr banned
            break
        }
    }
}
if {$banned} {
    error "repair: $banned banned cells in the routed design"
}

# WHAT IS LEFT
# Timing is judged on extracted wires, design rules as the timer reads them, and router markers
# from the detailed route's report.
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set rule_breaks [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set bare_ports 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$bterm getIoType] eq "OUTPUT"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && ![repeater [$iterm getInst]] && ![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                incr bare_ports
            }
        }
    }
}
set markers [count_markers $reports/detail_route_drc.rpt]
puts [format "repair: before, setup %.1f ps, hold %.1f ps, %d slew or load breaks, %d bare outputs, %d markers" \
          $setup $hold $rule_breaks $bare_ports $markers]

# REPAIR
set hold_margin $repair_hold_margin
if {$setup < 0 || $hold < $hold_margin || $rule_breaks > 0 || $bare_ports > 0} {
    set before [note_cells]
    global_route -start_incremental
    repair_design
    repair_timing -setup -skip_last_gasp
    repair_timing -hold -hold_margin $hold_margin
    repair_design
    buffer_bare_ports
    place_changed_cells $before
    puts "repair: [unroute_changed_nets $before] nets routed again"
    global_route -end_incremental
    set markers -1
}

# A new route runs where nets were opened or markers were left.
if {$markers != 0} {
    set markers [route_changed_nets $reports/repair_drc.rpt]
}
puts "repair: $markers markers left"

# The database and DEF are written before extraction, which drops the router's patches.
write_db $build_dir/repair.odb
write_def $build_dir/repair.def

# REPORTS
extract_parasitics -ext_model_file $rc_dir/rcx_patterns.rules -for_timing
foreach scene $scenes {
    report_clock_latency -corner $scene > $reports/repair_latency_$scene.txt
    report_checks -scenes $scene -path_delay max -group_path_count 5 > $reports/repair_setup_$scene.txt
    report_checks -scenes $scene -path_delay min -group_path_count 5 > $reports/repair_hold_$scene.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/repair_electrical.txt
report_design_area
puts [format "repair: after, setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
report_worst_slack -max
report_tns
report_worst_slack -min
