# SCAN CHAINS BY CLOCK-TREE LEAF
# The chains stitched after global placement cross the tree's leaves many times, and a link between
# two leaves pays the skew and the derate below their common point in hold. Once the tree stands,
# each domain's flops are walked leaf by leaf, the leaves in place order and the flops of a leaf by
# nearest neighbour, and the walk is cut into the domain's chains at their stitched lengths.
source flow/scan_procs.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# STITCHED CHAINS
# Each chain keeps its scan ports, its clock domain and its length.
set channel [open $build_dir/scan_chains.txt]
set stitched {}
set before {}
while {[gets $channel line] >= 0} {
    if {![regexp {^chain (\d+) (\S+) (\d+) (.*)$} $line -> index port length names]} {
        error "scan restitch: line not understood in scan_chains.txt: [string range $line 0 60]"
    }
    lappend stitched [list $index $port $length]
    lappend before [lmap name [split $names] { $block findInst $name }]
}
close $channel

set domains [scan_domains $block]
set first_stages [first_stages $domains]
foreach port [dict keys $domains] {
    set total 0
    foreach chain $stitched {
        if {[lindex $chain 1] eq $port} {
            incr total [lindex $chain 2]
        }
    }
    if {$total != [llength [dict get $domains $port]]} {
        error "scan restitch: $port has [llength [dict get $domains $port]] flops, its chains $total"
    }
}

# LEAVES
proc leaf_of {flop} {
    set net [[$flop findITerm CLK] getNet]
    set driver [driver_of $net]
    return [expr {$driver eq "" ? $net : [$driver getInst]}]
}

proc links_across_leaves {chains} {
    set across 0
    set links 0
    foreach flops $chains {
        foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
            incr links
            if {[leaf_of $from] ne [leaf_of $to]} {
                incr across
            }
        }
    }
    return [list $across $links]
}

lassign [links_across_leaves $before] across links
puts [format "scan restitch: before, %d of %d links join two leaves" $across $links]

# WALK
# Leaves are taken in a serpentine over stripes 10.8 um tall by their centres, and each leaf's
# flops by nearest neighbour from the last flop placed in the walk.
proc leaf_walk {flops} {
    set stripe [expr {10.8 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set members {}
    foreach flop $flops {
        dict lappend members [leaf_of $flop] $flop
    }
    set keyed {}
    dict for {leaf group} $members {
        set x 0.0
        set y 0.0
        foreach flop $group {
            lassign [centre $flop] fx fy
            set x [expr {$x + $fx}]
            set y [expr {$y + $fy}]
        }
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]
        set row [expr {int($y / $stripe)}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $leaf]
    }
    set walk {}
    set here ""
    foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        set left [dict get $members [lindex $item 2]]
        if {$here eq ""} {
            set here [centre [lindex $left 0]]
        }
        while {[llength $left]} {
            set best 0
            set best_distance ""
            set index 0
            foreach flop $left {
                lassign [centre $flop] x y
                set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
                if {$best_distance eq "" || $distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
            set flop [lindex $left $best]
            lappend walk $flop
            set here [centre $flop]
            set left [lreplace $left $best $best]
        }
    }
    return $walk
}

set after {}
set walks {}
foreach port [dict keys $domains] {
    dict set walks $port [leaf_walk [dict get $domains $port]]
}
foreach chain $stitched {
    lassign $chain index port length
    set walk [dict get $walks $port]
    set flops [lrange $walk 0 [expr {$length - 1}]]
    dict set walks $port [lrange $walk $length end]
    # No chain may end on a synchronizer's first stage: such a last flop moves to the front.
    set tries 0
    while {[dict exists $first_stages [lindex $flops end]] && $tries < [llength $flops]} {
        set flops [concat [lrange $flops end end] [lrange $flops 0 end-1]]
        incr tries
    }
    lappend after $flops
}

# STITCHING
# Every SI and scan output gate is taken off its net, buffers left driving nothing go, and the
# chains are joined again QN to SI.
proc drop_dead_drivers {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads} {
            return 0
        }
        if {$driver eq ""} {
            odb::dbNet_destroy $net
            return 0
        }
        if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]] || [$driver isDoNotTouch]} {
            return 0
        }
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr ::removed
        set net $input
    }
    return 0
}

set removed 0
set opened {}
set starts {}
foreach flops $before {
    lappend starts [[[lindex $flops 0] findITerm SI] getNet]
}
foreach flops $before {
    foreach flop $flops {
        set iterm [$flop findITerm SI]
        dict set opened [[$iterm getNet] getName] 1
        $iterm disconnect
    }
}
foreach chain $stitched {
    set gate [$block findInst scan_out_gate_[lindex $chain 0]]
    $gate setDoNotTouch 0
    set iterm [$gate findITerm A]
    dict set opened [[$iterm getNet] getName] 1
    $iterm disconnect
}
set start_names [lmap net $starts { $net getName }]
foreach name [dict keys $opened] {
    set net [$block findNet $name]
    if {$net ne "NULL" && $name ni $start_names} {
        drop_dead_drivers $net
    }
}

foreach chain $stitched flops $after shift_net $starts {
    set index [lindex $chain 0]
    foreach flop $flops {
        [$flop findITerm SI] connect $shift_net
        set shift_net [output_of $flop]
    }
    set gate [$block findInst scan_out_gate_$index]
    [$gate findITerm A] connect $shift_net
    $gate setDoNotTouch 1
}

lassign [links_across_leaves $after] across links
puts [format "scan restitch: after, %d of %d links join two leaves; %d buffers left driving nothing removed" \
          $across $links $removed]

set report [open $build_dir/scan_chains_tree.txt w]
foreach chain $stitched flops $after {
    lassign $chain index port length
    puts $report "chain $index $port [llength $flops] [join [lmap flop $flops { $flop getName }] { }]"
}
close $report
