source flow/settings.tcl

read_db $build_dir/detail_place.odb
source flow/scenes.tcl
set_dont_use $dont_use_cells
source $rc_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Clock wires are estimated on M5, where the trunk runs, rather than at the kit's average.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# SRAM CLOCK PINS OFF THE NET
# The tree builder would give the SRAMs a tree of their own, clocked well apart from the registers
# around them. Their clock pins leave the net here and join the register tree once it is built.
set sram_clocks {}
foreach iterm $sram_clock_iterms {
    lappend sram_clocks [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
}

# CLOCK TREES
# The clk pin stands at the centre of the north edge. The root buffer is put at the pin, drops
# through the gap in the north macro row into the logic band, and the next levels spread along the
# band. The builder keeps its own skew to 40 ps, half the limit, to leave room for routing and the
# SRAMs. Sink slew is held to 50 ps at SS, which keeps it under the 60 ps allowed at TT.
# Buffers from BUFx8 up keep the tree to six or seven levels: with BUFx4 allowed, the builder
# took a level more and about 30 ps more insertion at 17,700 sinks.
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L \
    -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
    -max_skew 40 -max_slew 50

# SRAMS ON THE REGISTER TREE
# Each SRAM clock pin gets a buffer of its own beside it, fed from the net two levels above the
# nearest leaf buffer of the tree that it was on. The north SRAMs' clock pins lie up to 120 um from
# the nearest leaf, and that wire costs about a buffer's delay. A buffer at the leaf, driving the
# wire, clocked them 80 ps after the registers. Fed from the net just above the leaf they still came
# 10 to 40 ps after the registers and set the insertion (342 of 350 ps at SS); one level higher they
# fall within the registers' spread. Leaves behind clock gates are left out.
proc clocks_registers {net} {
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
            return 1
        }
    }
    return 0
}
proc leaf_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        set below [leaf_buffers $output]
        if {![llength $below] && [clocks_registers $output]} {
            set below [list $inst]
        }
        lappend found {*}$below
    }
    return $found
}
set dbu [$block getDbUnitsPerMicron]
foreach item $sram_clocks {
    lassign $item iterm net_name
    lassign [$iterm getAvgXY] found pin_x pin_y
    set nearest ""
    foreach buffer [leaf_buffers [$block findNet $net_name]] {
        lassign [$buffer getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $buffer
            set best $distance
        }
    }
    if {$nearest eq ""} {
        error "cts: no leaf of $net_name for [[$iterm getInst] getName]"
    }
    set feed [[$nearest findITerm A] getNet]
    foreach driver [$feed getITerms] {
        if {[$driver isOutputSignal] && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            set feed [[[$driver getInst] findITerm A] getNet]
        }
    }
    set sram [[$iterm getInst] getName]
    set buffer [odb::dbInst_create $block [$nearest getMaster] "clkbuf_sram_[regsub -all {[^A-Za-z0-9]+} $sram _]"]
    $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    set net [odb::dbNet_create $block "[$buffer getName]_net"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    puts [format "cts: %s fed beside %s, %.1f um from it" $sram [$nearest getName] [expr {$best / double($dbu)}]]
}

# SCAN CHAINS AGAIN
# The netlist after the new stitch is the one that the equivalence check takes at this level.
if {$restitch_after_tree} {
    source flow/scan_restitch.tcl
    write_verilog -remove_cells [list $tap_cell] $build_dir/cts_stitch.v
}

# CONSTRAINTS WITH THE TREE
# Port budgets count from the mean clock arrival, which the constraints find once the tree is
# built. The SRAMs' hold margin is set again after them, so that it stands over the constraints'
# own uncertainty.
set ::clock_tree_built 1
foreach file $func_sdc_files {
    read_sdc -mode func $file
}
foreach file $shift_sdc_files {
    read_sdc -mode shift $file
}
free_scan_enable
foreach mode {func shift} {
    set_mode $mode
    set_clock_uncertainty -hold $sram_hold_uncertainty $sram_clock_pins
}
estimate_parasitics -placement

# REPAIR
# Setup repair leaves out its last gasp, which would move registers between leaves of the tree and
# spend the skew that the port budgets count on. Every end keeps the level's hold margin. Hold
# buffers can break slew limits (a weak one before three SRAM data pins read 370 ps), so design
# rules and hold are repaired once more and design rules last.
repair_design
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin $tree_hold_margin
repair_design
repair_timing -hold -hold_margin $tree_hold_margin
repair_design
source flow/port_buffers.tcl
buffer_bare_ports

# LEGAL PLACEMENT
detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
set reports $build_dir/reports
file mkdir $reports
foreach scene $scenes {
    report_clock_latency -corner $scene > $reports/cts_latency_$scene.txt
    report_checks -scenes $scene -path_delay max -group_path_count 5 > $reports/cts_setup_$scene.txt
    report_checks -scenes $scene -path_delay min -group_path_count 5 > $reports/cts_hold_$scene.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min

write_db $build_dir/cts.odb
