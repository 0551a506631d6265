source flow/settings.tcl

foreach file $liberty_files {
    read_liberty $file
}
read_db $build_dir/global_place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set max_chain 400
source flow/scan_procs.tcl

# SCAN FLOPS BY CLOCK DOMAIN
set domains [scan_domains $block]
set first_stages [first_stages $domains]

# CHAIN COUNT
# The longest chain sets the shift time: find the shortest length at which every domain's flops,
# on chains of their own, fit the scan ports.
set chain_count [llength [lmap bterm [$block getBTerms] {
    expr {[string match {scan_in*} [$bterm getName]] ? [$bterm getName] : [continue]}
}]]
set total [llength [concat {*}[dict values $domains]]]
set length [expr {int(ceil($total / double($chain_count)))}]
while {1} {
    set chains_of [dict map {port flops} $domains { expr {int(ceil([llength $flops] / double($length)))} }]
    if {[tcl::mathop::+ {*}[dict values $chains_of]] <= $chain_count} {
        break
    }
    incr length
}
if {$length > $max_chain} {
    error "scan stitch: $total flops need chains of $length on $chain_count scan ports, over $max_chain"
}
# Spare ports go to the largest domain, so that every scan port carries a chain.
set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing [dict map {port flops} $domains { llength $flops }]] 0]
dict incr chains_of $largest [expr {$chain_count - [tcl::mathop::+ {*}[dict values $chains_of]]}]

# ORDER BY LOCATION
# Flops are walked in a serpentine over stripes 5.4 um tall, west to east and back, and the walk is
# cut into the domain's chains, equal to one flop, so that each chain covers a compact patch.
proc serpentine {insts} {
    set stripe [expr {5.4 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set keyed {}
    foreach inst $insts {
        lassign [centre $inst] x y
        set row [expr {int($y / $stripe)}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

set chains {}
foreach port [lsort [dict keys $domains]] {
    set walk [serpentine [dict get $domains $port]]
    set count [dict get $chains_of $port]
    for {set index 0} {$index < $count} {incr index} {
        set start [expr {$index * [llength $walk] / $count}]
        set chain [lrange $walk $start [expr {($index + 1) * [llength $walk] / $count - 1}]]
        set last [expr {[llength $chain] - 1}]
        while {$last > 0 && [dict exists $first_stages [lindex $chain end]]} {
            set chain [concat [lrange $chain end end] [lrange $chain 0 end-1]]
            incr last -1
        }
        lappend chains [list $port $chain]
    }
}
if {[llength $chains] > $chain_count} {
    error "scan stitch: [llength $chains] chains for $chain_count scan ports"
}

# STITCHING
# A chain runs scan_in[i] -> buffer -> SI ... QN -> SI ... QN -> AND scan_en -> buffer -> scan_out[i].
# SDFH has only QN, so every stage inverts the data that it shifts. The AND holds each scan output
# low outside shift, as the RTL ties it: otherwise the last flop of a ring_clk chain drives a port
# that is timed on clk, which sign-off reads as an unlisted crossing.
proc port_buffer {name location} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    return $inst
}
proc pin_location {bterm} {
    set box [$bterm getBBox]
    return [list [$box xCenter] [$box yCenter]]
}
# The scan outputs are tied low in the RTL: their tie cells, and buffers behind them, go first.
proc clear_driver {net} {
    set driver [driver_of $net]
    while {$driver ne ""} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(TIE|BUF|HB)} $master]} {
            error "scan stitch: [$net getName] is driven by [$inst getName] ($master), not a tie cell"
        }
        set input [expr {[string match TIE* $master] ? "" : [[$inst findITerm A] getNet]}]
        odb::dbInst_destroy $inst
        if {$input eq "" || [llength [$input getITerms]] > 0 || [llength [$input getBTerms]] > 0} {
            break
        }
        set driver [driver_of $input]
        odb::dbNet_destroy $input
    }
}

set enable_net [[$block findBTerm scan_en] getNet]
$enable_net setDoNotTouch 0
set index 0
set record {}
foreach chain $chains {
    lassign $chain port flops
    set in_port [$block findBTerm "scan_in\[$index\]"]
    set out_port [$block findBTerm "scan_out\[$index\]"]

    set in_net [$in_port getNet]
    if {$in_net eq "NULL"} {
        set in_net [new_net "scan_in\[$index\]"]
        $in_port connect $in_net
    }
    set buffer [port_buffer "scan_in_buffer_$index" [pin_location $in_port]]
    [$buffer findITerm A] connect $in_net
    set shift_net [new_net "scan_in_buffered_$index"]
    [$buffer findITerm Y] connect $shift_net

    foreach flop $flops {
        [$flop findITerm SI] connect $shift_net
        set shift_net [output_of $flop]
    }

    set out_net [$out_port getNet]
    if {$out_net eq "NULL"} {
        set out_net [new_net "scan_out\[$index\]"]
        $out_port connect $out_net
    }
    clear_driver $out_net
    set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_L] "scan_out_gate_$index"]
    $gate setLocation {*}[pin_location $out_port]
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $shift_net
    [$gate findITerm B] connect $enable_net
    set gated_net [new_net "scan_out_gated_$index"]
    [$gate findITerm Y] connect $gated_net
    set buffer [port_buffer "scan_out_buffer_$index" [pin_location $out_port]]
    [$buffer findITerm A] connect $gated_net
    [$buffer findITerm Y] connect $out_net

    lappend record [list $index $port [llength $flops] [lmap flop $flops { $flop getName }]]
    incr index
}

# Unused scan ports (fewer chains than ports) keep a tied output.
puts "scan stitch: [llength $chains] chains of [lsort -integer -unique [lmap item $record { lindex $item 2 }]] flops"

# SCAN ENABLE TREE
# scan_en reaches every scan flop and clock gate. It is split by location into clusters of at most
# 24 pins, each behind a BUFx4 at its centre, and the buffers again into clusters of 12 behind
# BUFx8s, until the port drives at most 12. The tree's nets are kept from repair, which may still
# size the buffers: at 1 GHz setup repair removed most of them and split the nets with inverter
# pairs, which the shift exception's structural check does not accept.
proc split_by_place {items limit} {
    if {[llength $items] <= $limit} {
        return [list $items]
    }
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_place [lrange $sorted 0 $half-1] $limit] [split_by_place [lrange $sorted $half end] $limit]]
}

# Buffers that placement put on scan_en go first, and their loads come back to the port's net.
proc enable_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match INV* [[$inst getMaster] getName]]} {
            error "scan stitch: inverter [$inst getName] on scan_en"
        }
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            set pins [concat $pins [enable_pins $output]]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
        } else {
            lappend pins $iterm
        }
    }
    return $pins
}

set sinks {}
foreach iterm [enable_pins $enable_net] {
    if {[$iterm getNet] ne $enable_net} {
        $iterm connect $enable_net
    }
    lappend sinks [concat [centre [$iterm getInst]] [list $iterm]]
}
set level 0
set enable_tree_nets {}
set limit 24
set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
while {[llength $sinks] > 12} {
    set next {}
    set cluster_index 0
    foreach cluster [split_by_place $sinks $limit] {
        set x [expr {round([tcl::mathop::+ {*}[lmap item $cluster { lindex $item 0 }]] / double([llength $cluster]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap item $cluster { lindex $item 1 }]] / double([llength $cluster]))}]
        set buffer [odb::dbInst_create $block $buffer_master "scan_enable_buffer_${level}_$cluster_index"]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net [new_net "scan_enable_${level}_$cluster_index"]
        lappend enable_tree_nets $net
        [$buffer findITerm Y] connect $net
        foreach item $cluster {
            set iterm [lindex $item 2]
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm A] connect $enable_net
        lappend next [list $x $y [$buffer findITerm A]]
        incr cluster_index
    }
    puts "scan stitch: scan_en level $level, $cluster_index buffers"
    set sinks $next
    set limit 12
    set buffer_master [$db findMaster BUFx8_ASAP7_75t_L]
    incr level
}
foreach net $enable_tree_nets {
    $net setDoNotTouch 1
}

# Repair must keep the scan output gates, which no functional path needs.
foreach inst [$block getInsts] {
    if {[string match scan_out_gate_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

set report [open $build_dir/scan_chains.txt w]
foreach item $record {
    lassign $item index port length names
    puts $report "chain $index $port $length [join $names { }]"
}
close $report

global_connect
write_db $build_dir/scan_stitch.odb
write_def $build_dir/scan_stitch.def
write_verilog -remove_cells [list $tap_cell] $build_dir/scan_stitch.v
