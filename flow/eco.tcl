source flow/settings.tcl

read_db $build_dir/detail_route.odb
set ::clock_tree_built 1
source flow/scenes.tcl
set_dont_use $dont_use_cells
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
source flow/port_buffers.tcl

set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports
lassign [split $signal_layers -] bottom_layer top_layer

# BANNED CELLS
# The kit update bans cells that synthesis and repair never take. Any found here stops the ECO.
set banned 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    foreach pattern $dont_use_cells {
        if {[string match $pattern $master]} {
            puts "eco: [$inst getName] is a $master, which the kit update bans"
            incr banned
            break
        }
    }
}
if {$banned} {
    error "eco: $banned banned cells in the routed design"
}

# WHAT IS LEFT
# Timing is judged on extracted wires, design rules as the timer reads them, and router markers
# from the detailed route's report.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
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
set markers 0
if {[file exists $reports/detail_route_drc.rpt]} {
    set channel [open $reports/detail_route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
puts [format "eco: before, setup %.1f ps, hold %.1f ps, %d slew or load breaks, %d bare outputs, %d markers" \
          $setup $hold $rule_breaks $bare_ports $markers]

# REPAIR ON THE ROUTED DESIGN
# Only new and resized cells may move: the rest are locked through legalization. Nets whose pins
# changed or moved lose their wires and are routed again; every other wire stays.
# Hold is repaired to 15 ps here. Sign-off times each corner alone, with the port budgets counted from
# that corner's own mean clock arrival, and read input-port hold paths at FF up to 12 ps worse than
# the flow's two-corner session did.
set hold_margin 15
if {$setup < 0 || $hold < $hold_margin || $rule_breaks > 0 || $bare_ports > 0} {
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getPlacementStatus]]
    }

    global_route -start_incremental
    repair_design
    repair_timing -setup -skip_last_gasp
    repair_timing -hold -hold_margin $hold_margin
    repair_design
    buffer_bare_ports

    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [$inst getMaster]} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name]} {
            $inst setPlacementStatus [lindex [dict get $before $name] 2]
        }
    }

    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name]} {
            lassign [dict get $before $name] master location
            if {$master eq [$inst getMaster] && $location eq [$inst getLocation]} {
                continue
            }
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    # Nets of cells that repair removed have no pin left to name them: their wires go where
    # the net is left with fewer than two pins.
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            dict set touched [$net getName] $net
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: [dict size $touched] nets routed again"
    global_route -end_incremental
    set markers -1
}

# A new route runs where nets were opened or markers were left.
if {$markers != 0} {
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $reports/eco_drc.rpt -verbose 1
    set markers 0
    if {[file exists $reports/eco_drc.rpt]} {
        set channel [open $reports/eco_drc.rpt]
        set markers [regexp -all -line {^\s*violation type:} [read $channel]]
        close $channel
    }
    check_antennas
}
puts "eco: $markers markers left"

# The database and DEF are written before extraction, which drops the router's patches.
write_db $build_dir/eco.odb
write_def $build_dir/eco.def

# REPORTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
foreach scene $scenes {
    report_clock_latency -corner $scene > $reports/eco_latency_$scene.txt
    report_checks -scenes $scene -path_delay max -group_path_count 5 > $reports/eco_setup_$scene.txt
    report_checks -scenes $scene -path_delay min -group_path_count 5 > $reports/eco_hold_$scene.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.txt
report_design_area
puts [format "eco: after, setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
report_worst_slack -max
report_tns
report_worst_slack -min
