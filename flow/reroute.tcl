# REPAIR ON A ROUTED DESIGN
# Only new and resized cells may move: the rest are locked through legalization. Nets whose pins
# changed or moved lose their wires and are routed again; every other wire stays.

proc note_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getPlacementStatus]]
    }
    return $cells
}

proc place_changed_cells {before} {
    set block [ord::get_db_block]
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
}

# Returns the number of nets whose wires were taken away. Nets of cells that repair removed have
# no pin left to name them: their wires go where the net is left with fewer than two pins.
proc unroute_changed_nets {before} {
    set block [ord::get_db_block]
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
    return [dict size $touched]
}

proc count_markers {report} {
    if {![file exists $report]} {
        return 0
    }
    set channel [open $report]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    return $markers
}

proc route_changed_nets {report} {
    lassign [split $::signal_layers -] bottom_layer top_layer
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $report -verbose 1
    check_antennas
    return [count_markers $report]
}
