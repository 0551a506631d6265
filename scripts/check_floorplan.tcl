source flow/settings.tcl

if {![info exists env(CHECK_DB)] || ![file exists $env(CHECK_DB)]} {
    puts "FAIL: no database to check (CHECK_DB)"
    exit 1
}
read_db $env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0
proc ok {text} {
    puts "ok: $text"
}
proc fail {text} {
    puts "FAIL: $text"
    incr ::failures
}
proc microns {value} {
    return [format %.2f [expr {$value / double($::dbu)}]]
}
proc area_of {inst} {
    set master [$inst getMaster]
    return [expr {[$master getWidth] * double([$master getHeight]) / $::dbu / $::dbu}]
}
proc property {name} {
    set found [odb::dbDoubleProperty_find $::block $name]
    if {$found eq "NULL" || $found eq ""} {
        return ""
    }
    return [$found getValue]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

# UTILIZATION AND OUTLINE
# The floorplan starts at the level's utilization and 1.3:1, and the placed design may grow by what
# repair adds.
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set start [property start_utilization]
# A level in the released outline starts at whatever utilization its netlist gives in that outline,
# and its die must be the released die.
set released_text ""
if {$released_outline ne "" || $released_pin_layout ne ""} {
    set released_file [expr {$released_outline ne "" ? $released_outline : $released_pin_layout}]
    if {[catch {set channel [open $released_file]} message]} {
        fail "cannot read the released layout: $message"
    } else {
        set released_text [read $channel]
        close $channel
    }
}
if {$released_outline ne ""} {
    if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $released_text -> rx0 ry0 rx1 ry1]} {
        fail "no die area in $released_outline"
    } elseif {[list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] ne [list $rx0 $ry0 $rx1 $ry1]} {
        fail "die [microns [$die dx]] x [microns [$die dy]] um, not the released die of $released_outline"
    } else {
        ok "die [microns [$die dx]] x [microns [$die dy]] um, the released die"
    }
}
if {$start eq ""} {
    fail "the database does not record its starting utilization"
} elseif {$released_outline ne ""} {
    ok [format "starting utilization %.3f in the released outline" $start]
} elseif {abs($start - $utilization) > 0.01} {
    fail [format "starting utilization %.3f, not %.2f" $start $utilization]
} else {
    ok [format "starting utilization %.3f" $start]
}
set aspect [expr {[$core dx] / double([$core dy])}]
if {abs($aspect - 1.3) > 0.1} {
    fail [format "core aspect %.2f:1, not about 1.3:1" $aspect]
} else {
    ok [format "core %s x %s um, %.2f:1" [microns [$core dx]] [microns [$core dy]] $aspect]
}
set used 0.0
foreach inst [concat $macros $cells] {
    set used [expr {$used + [area_of $inst]}]
}
set placed [expr {$used / $core_area}]
if {$placed > 0.75} {
    fail [format "placed utilization %.3f, over 0.75" $placed]
} else {
    ok [format "placed utilization %.3f" $placed]
}

# MACROS
# R0 or MY only, and every mirrored macro faces an R0 macro across a channel in the same row.
set halo [property macro_halo]
if {$halo eq ""} {
    fail "the database does not record the macro halo"
    set halo 1.08
}
set halo [expr {round($halo * $dbu)}]
set pairs 0
set channels {}
foreach inst $macros {
    set orient [$inst getOrient]
    if {$orient ni {R0 MY}} {
        fail "macro [$inst getName] is $orient, not R0 or MY"
        continue
    }
    if {$orient ne "MY"} {
        continue
    }
    set box [$inst getBBox]
    set facing ""
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$other_box xMin] > [$box xMax] && [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]
            && ($facing eq "" || [$other_box xMin] < [[$facing getBBox] xMin])} {
            set facing $other
        }
    }
    if {$facing eq "" || [$facing getOrient] ne "R0"} {
        fail "mirrored macro [$inst getName] faces no R0 macro across a channel"
    } else {
        incr pairs
        dict set channels [list [$box xMax] [[$facing getBBox] xMin] [expr {[$box yMin] > [$core yMin]}]] 1
    }
}
if {[llength $macros] == 20} {
    ok "20 macros, $pairs facing pairs across [dict size $channels] channels"
} else {
    fail "[llength $macros] macros, 20 expected"
}

# Macros that stand side by side or stacked keep room for a wire of every layer that they block,
# at its spacing from both.
set clearance 0
foreach inst $macros {
    foreach box [[$inst getMaster] getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
            set clearance [expr {max($clearance, [$layer getWidth] + 2 * [$layer getSpacing])}]
        }
    }
}
set closest ""
foreach first $macros {
    foreach second $macros {
        if {[string compare [$first getName] [$second getName]] >= 0} {
            continue
        }
        set a [$first getBBox]
        set b [$second getBBox]
        set gap [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax], [$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
        if {$gap >= 0 && $gap < $clearance} {
            fail "macros [$first getName] and [$second getName] stand [microns $gap] um apart, under [microns $clearance]"
        }
        if {$gap >= 0 && ($closest eq "" || $gap < $closest)} {
            set closest $gap
        }
    }
}
if {$closest ne "" && $closest >= $clearance} {
    ok "macros at least [microns $closest] um apart (a wire needs [microns $clearance])"
}

# KEEP-OUTS
# No row comes within the halo of a macro, nor any standard cell once placement is legal. The
# channels carry soft blockages.
set legal [expr {[odb::dbBoolProperty_find $block legal_placement] ni {NULL ""}}]
set crowded 0
foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo + 1}]
    set y0 [expr {[$box yMin] - $halo + 1}]
    set x1 [expr {[$box xMax] + $halo - 1}]
    set y1 [expr {[$box yMax] + $halo - 1}]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < $x1 && $x0 < [$row_box xMax] && [$row_box yMin] < $y1 && $y0 < [$row_box yMax]} {
            incr crowded
        }
    }
    foreach inst $cells {
        if {!$legal || [$inst getPlacementStatus] eq "NONE"} {
            continue
        }
        set cell_box [$inst getBBox]
        if {[$cell_box xMin] < $x1 && $x0 < [$cell_box xMax] && [$cell_box yMin] < $y1 && $y0 < [$cell_box yMax]} {
            incr crowded
        }
    }
}
if {$crowded} {
    fail "$crowded rows or cells inside a macro halo of [microns $halo] um"
} else {
    ok "no rows[expr {$legal ? { or cells} : {}}] within [microns $halo] um of a macro"
}
set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        incr soft
    }
}
if {$soft < [dict size $channels]} {
    fail "$soft soft blockages for [dict size $channels] macro channels"
} else {
    ok "$soft soft blockages over the macro channels"
}

# PINS
# West: scheduler, encoder and beam-weight links. East: RE output, on M4 and M6. North: clocks,
# resets and ring, in the gap between the north macros. South: scan. Supply pins on M9.
proc side_of {box} {
    global die
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    return inside
}
set sides {dci_* west gnt_* west cb_* west bw_* west re_* east clk north ring_clk north rst_n north
           ring_rst_n north ring_* north scan_* south}
set misplaced 0
set checked 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set boxes {}
    foreach bpin [$bterm getBPins] {
        set boxes [concat $boxes [$bpin getBoxes]]
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach box $boxes {
            if {[[$box getTechLayer] getName] ne "M9"} {
                fail "supply pin $name on [[$box getTechLayer] getName], not M9"
            }
        }
        continue
    }
    if {![llength $boxes]} {
        fail "port $name has no pin"
        continue
    }
    set expected ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} {
            set expected $side
            break
        }
    }
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    incr checked
    if {[side_of $box] ne $expected} {
        if {$misplaced < 10} {
            fail "port $name on the [side_of $box] edge, not $expected"
        }
        incr misplaced
        continue
    }
    if {[string match re_* $name] && $layer ni {M4 M6}} {
        fail "port $name on $layer, not M4 or M6"
    }
    if {[[$tech findLayer $layer] getRoutingLevel] > 7} {
        fail "port $name on $layer, above M7"
    }
    if {$expected eq "north"} {
        foreach macro $macros {
            set macro_box [$macro getBBox]
            if {[$macro_box yMax] >= [$core yMax] - $dbu && [$box xMin] < [$macro_box xMax] && [$macro_box xMin] < [$box xMax]} {
                fail "north port $name stands over macro [$macro getName]"
            }
        }
    }
}
if {$misplaced} {
    fail "$misplaced of $checked ports on the wrong edge"
} else {
    ok "$checked signal ports on their edges"
}

# RELEASED PINS
# At a level that keeps the released pins, every signal pin has the layer and the box that it has in
# the released layout.
if {$released_pin_layout ne "" && [regexp {^# Generated by scripts/pin_table.py} $released_text]} {
    set released_boxes {}
    foreach line [split $released_text \n] {
        if {[lindex $line 0] eq "pin"} {
            dict set released_boxes [lindex $line 1] [lrange $line 2 6]
        }
    }
} elseif {$released_pin_layout ne "" && $released_text ne ""} {
    regexp {\nPINS \d+ ;(.*?)\nEND PINS} $released_text -> pin_text
    set released_boxes {}
    foreach record [split [regsub -all {\n\s*- } $pin_text "\x01"] "\x01"] {
        if {![regexp {^(\S+) \+ NET} [string trim $record] -> name] || [regexp {\+ USE (POWER|GROUND)} $record]} {
            continue
        }
        if {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $record -> layer bx0 by0 bx1 by1]
            && [regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N} $record -> x y]} {
            dict set released_boxes [string map {\\ ""} $name] \
                [list $layer [expr {$x + $bx0}] [expr {$y + $by0}] [expr {$x + $bx1}] [expr {$y + $by1}]]
        } else {
            fail "cannot read the released pin record of $name"
        }
    }
}
if {[info exists released_boxes]} {
    set moved 0
    set same 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        set here {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend here [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {![dict exists $released_boxes $name]} {
            fail "port $name has no pin in the released layout"
            incr moved
        } elseif {[llength $here] != 1 || [lindex $here 0] ne [dict get $released_boxes $name]} {
            if {$moved < 10} {
                fail "port $name at [join $here {, }], released at [dict get $released_boxes $name]"
            }
            incr moved
        } else {
            incr same
        }
    }
    if {$same + $moved != [dict size $released_boxes]} {
        fail "[dict size $released_boxes] released signal pins, [expr {$same + $moved}] here"
    } elseif {$moved} {
        fail "$moved of [dict size $released_boxes] signal pins away from their released layer and box"
    } else {
        ok "$same signal pins at their released layer and box"
    }
}

# PIN KEEP-OUT
# No macro comes within 4.32 um of the die edge in front of a signal pin, nor within 2.16 um of a west
# or east pin along its edge (a halo's width for north and south pins, which stand between macros).
set depth [expr {round(4.32 * $dbu)}]
set blocked 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set side [side_of $box]
            set along [expr {$side in {west east} ? round(2.16 * $dbu) : $halo}]
            switch $side {
                west  { set keep [list [$die xMin] [expr {[$box yMin] - $along}] [expr {[$die xMin] + $depth}] [expr {[$box yMax] + $along}]] }
                east  { set keep [list [expr {[$die xMax] - $depth}] [expr {[$box yMin] - $along}] [$die xMax] [expr {[$box yMax] + $along}]] }
                north { set keep [list [expr {[$box xMin] - $along}] [expr {[$die yMax] - $depth}] [expr {[$box xMax] + $along}] [$die yMax]] }
                south { set keep [list [expr {[$box xMin] - $along}] [$die yMin] [expr {[$box xMax] + $along}] [expr {[$die yMin] + $depth}]] }
                default { continue }
            }
            lassign $keep x0 y0 x1 y1
            foreach macro $macros {
                set macro_box [$macro getBBox]
                if {[$macro_box xMin] < $x1 && $x0 < [$macro_box xMax] && [$macro_box yMin] < $y1 && $y0 < [$macro_box yMax]} {
                    if {$blocked < 10} {
                        fail "macro [$macro getName] inside the keep-out of pin [$bterm getName]"
                    }
                    incr blocked
                }
            }
        }
    }
}
if {$blocked} {
    fail "$blocked pin keep-outs hold a macro"
} else {
    ok "no macro within the pin keep-outs"
}

# ROUTING LAYERS
# Signals and clocks route on M1 to M7, and only supply nets have wires on M8 and M9.
foreach {kind range} [list signal $signal_layers clock $clock_layers] {
    lassign [split $range -] low high
    if {[[$tech findLayer $high] getRoutingLevel] > 7 || [[$tech findLayer $low] getRoutingLevel] < 1} {
        fail "$kind routing layers $range leave M1 to M7"
    } else {
        ok "$kind routing layers $range"
    }
}
set supply_layers {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                continue
            }
            set level [[$wire getTechLayer] getRoutingLevel]
            if {$level >= 8 && [$net getSigType] ni {POWER GROUND}} {
                fail "signal net [$net getName] has a wire on [[$wire getTechLayer] getName]"
            }
            if {$level >= 8} {
                dict set supply_layers [[$wire getTechLayer] getName] 1
            }
        }
    }
}
if {[lsort [dict keys $supply_layers]] ne {M8 M9}} {
    fail "supply wires above M7 lie on {[lsort [dict keys $supply_layers]]}, not on M8 and M9"
} else {
    ok "supply mesh on M8 and M9"
}

# SCAN CHAINS
# Each scan input leads through SI and QN pins to its scan output: at most 400 flops, one clock
# domain, and no chain ending on a synchronizer's first stage.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
proc clock_port {net} {
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            set bterms [$net getBTerms]
            return [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : ""}]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
}
proc data_source {net} {
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            set bterms [$net getBTerms]
            return [expr {[llength $bterms] ? [list port [[lindex $bterms 0] getName]] : {}}]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match SDF* $master]} {
            return [list flop $inst]
        } else {
            return {}
        }
    }
    return {}
}
# The scan flops and scan outputs that a shift net feeds, through the buffers and inverter pairs of
# repair and the AND gates that hold the scan outputs low outside shift.
proc enable_gate {inst iterm} {
    if {![string match AND2* [[$inst getMaster] getName]]} {
        return 0
    }
    foreach other [$inst getITerms] {
        if {$other ne $iterm && [$other isInputSignal] && [$other getNet] ne "NULL"} {
            return [expr {[data_source [$other getNet]] eq {port scan_en}}]
        }
    }
    return 0
}
proc next_in_chain {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master] || [enable_gate $inst $iterm]} {
            set found [concat $found [next_in_chain [[$inst findITerm Y] getNet]]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [list port [$bterm getName]]
        }
    }
    return $found
}

set scan_flops 0
foreach inst $cells {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set chained 0
set longest 0
set chains 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match scan_in* $name]} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        fail "$name starts no chain"
        continue
    }
    set length 0
    set domains {}
    set last ""
    set step [next_in_chain $net]
    while {[llength $step] == 1 && [lindex $step 0 0] eq "flop"} {
        set last [lindex $step 0 1]
        incr length
        dict set domains [clock_port [[$last findITerm CLK] getNet]] 1
        set step [next_in_chain [[$last findITerm QN] getNet]]
        if {$length > $scan_flops} {
            break
        }
    }
    incr chains
    incr chained $length
    set longest [expr {max($longest, $length)}]
    if {[llength $step] != 1 || [lindex $step 0 0] ne "port"} {
        fail "chain from $name does not end on one scan output"
    }
    if {$length > 400} {
        fail "chain from $name holds $length flops, over 400"
    }
    if {[dict size $domains] > 1} {
        fail "chain from $name mixes clocks [dict keys $domains]"
    }
    if {$last ne ""} {
        lassign [data_source [[$last findITerm D] getNet]] kind what
        if {($kind eq "port" && [string match *rst_n $what])
            || ($kind eq "flop" && [clock_port [[$what findITerm CLK] getNet]] ne [lindex [dict keys $domains] 0])} {
            fail "chain from $name ends on [$last getName], a synchronizer's first stage"
        }
    }
}
if {$chained != $scan_flops} {
    fail "$chained of $scan_flops scan flops are on chains"
} else {
    ok "$scan_flops scan flops on $chains chains, the longest $longest"
}

if {$failures} {
    puts "check_floorplan: $failures failures in $env(CHECK_DB)"
    exit 1
}
puts "check_floorplan: $env(CHECK_DB) meets the floorplan and scan targets"
