source flow/settings.tcl

set kit_dir build/kit_update
if {[info exists env(KIT_UPDATE_DIR)]} {
    set kit_dir $env(KIT_UPDATE_DIR)
}
set frozen_db build/epdcch/finish.odb
if {[info exists env(FROZEN_DB)]} {
    set frozen_db $env(FROZEN_DB)
}
set eco_dir $env(ECO_DIR)
set reports $eco_dir/reports
file mkdir $reports

read_db $frozen_db
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer

# START
# Fillers go, and come back once the cells have their places. The state of every other cell is kept
# to tell what the ECO changed.
remove_fillers
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getPlacementStatus] [$inst getOrient]]
}
global_route -start_incremental

# BANNED CELLS
set channel [open $kit_dir/banned_cells.txt]
set banned_masters [split [string trim [read $channel]] \n]
close $channel
if {![llength $banned_masters]} {
    error "eco: no banned master in $kit_dir/banned_cells.txt"
}
set avoided_cells [concat $dont_use_cells $banned_masters]

proc avoided {name} {
    foreach pattern $::avoided_cells {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc count_banned {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {$master in $::banned_masters} {
            dict lappend found $master [$inst getName]
        }
    }
    return $found
}

set banned [count_banned]
set channel [open $reports/banned_before.txt w]
set banned_count 0
foreach master [lsort [dict keys $banned]] {
    puts [format "eco: %6d %s" [llength [dict get $banned $master]] $master]
    foreach name [dict get $banned $master] {
        puts $channel "$master $name"
        incr banned_count
    }
}
close $channel
puts "eco: $banned_count banned instances"

# REPLACEMENT IN PLACE
# A banned cell of another Vt takes its LVT twin, which has the same footprint and pins. An AOI or
# OAI cell with a three-input group is split: each such group becomes an AND3 (OR3 for OAI) of the
# same Vt, which drives one input of the AOI, OAI, NOR or NAND that the other groups leave. The
# groups are read from the pins (A1 A2 A3, B1 B2, C), which match the digits of the cell's name.
proc input_groups {master} {
    set groups {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            dict lappend groups [string index [$mterm getName] 0] [$mterm getName]
        }
    }
    lmap letter [lsort [dict keys $groups]] { lsort [dict get $groups $letter] }
}

proc output_name {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
            return [$mterm getName]
        }
    }
    error "eco: [$master getName] has no output"
}

proc smallest_master {base vt} {
    set found ""
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set name [$master getName]
            if {[regexp "^${base}x\[p0-9\]+_ASAP7_75t_$vt\$" $name] && ![avoided $name]
                && ($found eq "" || [$master getWidth] < [$found getWidth])} {
                set found $master
            }
        }
    }
    if {$found eq ""} {
        error "eco: no legal $base cell in Vt $vt"
    }
    return $found
}

proc place_at {name master location orient} {
    set new [odb::dbInst_create [ord::get_db_block] $master $name]
    $new setOrient $orient
    $new setLocation {*}$location
    $new setPlacementStatus PLACED
    return $new
}

proc split_complex {inst} {
    set block [ord::get_db_block]
    set master [$inst getMaster]
    set name [$inst getName]
    regexp {^(AOI|OAI)([0-9]+)x.*_ASAP7_75t_(\w+)$} [$master getName] -> kind digits vt
    set groups [input_groups $master]
    if {[join [lmap group $groups { llength $group }] ""] ne $digits} {
        error "eco: the pins of [$master getName] do not match its name"
    }
    set gate_master [smallest_master [expr {$kind eq "AOI" ? "AND3" : "OR3"}] $vt]
    set gate_inputs [join [input_groups $gate_master]]
    set location [$inst getLocation]
    set orient [$inst getOrient]

    set parts {}
    set index 0
    foreach group $groups {
        set nets [lmap pin $group { [$inst findITerm $pin] getNet }]
        if {[llength $nets] == 3} {
            set gate [place_at ${name}_group$index $gate_master $location $orient]
            set net [odb::dbNet_create $block ${name}_group$index]
            foreach pin $gate_inputs source $nets {
                [$gate findITerm $pin] connect $source
            }
            [$gate findITerm [output_name $gate_master]] connect $net
            set nets [list $net]
        }
        lappend parts [list [llength $nets] $nets]
        incr index
    }
    set parts [lmap part [lsort -integer -decreasing -index 0 $parts] { lindex $part 1 }]
    set sizes [lmap part $parts { llength $part }]
    if {[lsort -unique $sizes] eq "1"} {
        set base [expr {$kind eq "AOI" ? "NOR" : "NAND"}][llength $sizes]
    } else {
        set base $kind[join $sizes ""]
    }
    set output [[$inst findITerm [output_name $master]] getNet]
    odb::dbInst_destroy $inst

    set new_master [smallest_master $base $vt]
    set new [place_at $name $new_master $location $orient]
    set new_groups [input_groups $new_master]
    if {[lmap group $new_groups { llength $group }] ne $sizes} {
        error "eco: the pins of [$new_master getName] do not take $sizes"
    }
    foreach group $new_groups part $parts {
        foreach pin $group net $part {
            [$new findITerm $pin] connect $net
        }
    }
    [$new findITerm [output_name $new_master]] connect $output
}

set db [ord::get_db]
dict for {master names} $banned {
    foreach name $names {
        set inst [$block findInst $name]
        if {[regexp {^(AOI|OAI)} $master]} {
            split_complex $inst
            continue
        }
        regexp {^(.*_ASAP7_75t_)\w+$} $master -> stem
        set twin [$db findMaster ${stem}L]
        if {$twin eq "NULL" || [avoided ${stem}L]} {
            error "eco: no legal twin for $master"
        }
        $inst swapMaster $twin
    }
}
set banned_left [count_banned]
if {[dict size $banned_left]} {
    error "eco: banned instances left after replacement: [dict keys $banned_left]"
}

# UPDATED KIT
# The flow's scenes, func and shift at SS and FF, on the updated Liberty, RC settings and
# extraction rules. The wires are extracted before the constraints are read, so that the port
# budgets count from the register that sign-off chooses, and again once the scenes are defined:
# the first extraction reaches only the slow scenes.
set liberty_files [lsort [glob $kit_dir/lib/*_SS_*]]
foreach macro $macro_masters {
    lappend liberty_files $lib_dir/$macro.lib
}
set ::clock_tree_built 1
set scene_parasitics {
    source $kit_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules -for_timing
}
source flow/scenes.tcl
set_dont_use [get_lib_cells -quiet [lmap name $avoided_cells { string cat */ $name }]]
source flow/port_buffers.tcl
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules -for_timing

# BEFORE
set rule_breaks [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "eco: before, setup %.1f ps, hold %.1f ps, %d slew or load breaks" \
          [sta::worst_slack -max] [sta::worst_slack -min] $rule_breaks]
foreach scene $scenes {
    report_clock_latency -corner $scene > $reports/before_latency_$scene.txt
    report_checks -scenes $scene -path_delay max -group_path_count 5 > $reports/before_setup_$scene.txt
    report_checks -scenes $scene -path_delay min -group_path_count 5 > $reports/before_hold_$scene.txt
}

# REPAIR ON THE ROUTED DESIGN
# Hold is repaired to the frozen level's 10 ps at FF, at the ends that miss it only: without
# -hold_missed_only the repair padded some 2,000 ends that already met it. Cells keep their places
# in timing repair, so that the clock tree and every wire that no repair needs stay as they are.
set hold_margin 10
repair_design
repair_timing -setup -skip_last_gasp -skip_cell_moves
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves
repair_design
buffer_bare_ports

# PLACEMENT
# Only new and resized cells may move: the rest are locked through legalization.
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

# CHANGES
# A cell that kept its place and took a master with the same pins (a twin of another Vt) keeps its
# wires. The nets of every other new, resized or moved cell lose theirs and are routed again.
proc pin_shapes {master} {
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    lsort $shapes
}

set added 0
set resized 0
set moved 0
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] master location status orient
        if {$location eq [$inst getLocation] && $orient eq [$inst getOrient]} {
            if {$master eq [$inst getMaster]} {
                continue
            }
            incr resized
            if {[pin_shapes $master] eq [pin_shapes [$inst getMaster]]} {
                continue
            }
        } elseif {$master eq [$inst getMaster]} {
            incr moved
        } else {
            incr resized
        }
    } else {
        incr added
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
set removed 0
dict for {name state} $before {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
puts "eco: $added cells added, $resized resized, $moved moved, $removed removed"

# Nets of cells that repair removed have no pin left to name them: their wires go where the net is
# left with fewer than two pins.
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

# ROUTING
global_route -end_incremental
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/eco_drc.rpt -verbose 1
set markers 0
if {[file exists $reports/eco_drc.rpt]} {
    set channel [open $reports/eco_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
set antennas [check_antennas]
puts "eco: $markers markers left, $antennas antenna violations"

# FILL AND SUPPLIES
filler_placement FILLER*
check_placement -verbose
global_connect

# DATABASE, LAYOUT AND NETLIST
# Written before extraction, which drops the router's patches. Taps and fillers have no logic and
# stay out of the netlist.
write_db $eco_dir/eco.odb
write_def $eco_dir/final.def
set physical {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $eco_dir/final.v

# REPORTS
puts "eco: [llength [join [dict values [count_banned]]]] banned instances left"
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules -for_timing
foreach scene $scenes {
    report_clock_latency -corner $scene > $reports/after_latency_$scene.txt
    report_checks -scenes $scene -path_delay max -group_path_count 5 > $reports/after_setup_$scene.txt
    report_checks -scenes $scene -path_delay min -group_path_count 5 > $reports/after_hold_$scene.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/after_electrical.txt
report_design_area
set rule_breaks [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "eco: after, setup %.1f ps, hold %.1f ps, %d slew or load breaks" \
          [sta::worst_slack -max] [sta::worst_slack -min] $rule_breaks]
report_worst_slack -max
report_tns
report_worst_slack -min
