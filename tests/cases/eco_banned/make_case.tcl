# The frozen routed database with banned cells put in by hand: some LVT scan flops take their SLVT
# twins, and AND3 or OR3 gates whose one load is a NOR2, NAND2, AOI21 or OAI21 merge with it into
# AOI31, OAI31, AOI32 and OAI32 cells. The wires of the merged cells' nets are taken out.
set frozen_db build/epdcch/finish.odb
if {[info exists env(FROZEN_DB)]} {
    set frozen_db $env(FROZEN_DB)
}
set case_db build/cases/eco_banned.odb
if {[info exists env(CASE_DB)]} {
    set case_db $env(CASE_DB)
}

read_db $frozen_db
set block [ord::get_db_block]
set db [ord::get_db]

# SLVT FLOPS
# Every 3,000th scan flop, so that they lie apart.
set flops 0
set seen 0
foreach inst [$block getInsts] {
    if {[regexp {^(SDFH\w+_ASAP7_75t_)L$} [[$inst getMaster] getName] -> stem] && [incr seen] % 3000 == 1} {
        $inst swapMaster [$db findMaster ${stem}SL]
        puts "case: [$inst getName] is now a ${stem}SL"
        incr flops
    }
}

# MERGED GATES
# Gate, load and the load's pin that the gate drives; the load's other inputs keep their order.
set merges {
    AND3 NOR2  A  AOI31xp33
    AND3 NOR2  B  AOI31xp33
    OR3  NAND2 A  OAI31xp33
    OR3  NAND2 B  OAI31xp33
    AND3 AOI21 B  AOI32xp33
    OR3  OAI21 B  OAI32xp33
}
set gates {}
foreach inst [$block getInsts] {
    if {[regexp {^(AND3|OR3)x\w+_L$} [[$inst getMaster] getName] -> gate]} {
        lappend gates [$inst getName] $gate
    }
}
set merged {}
foreach {gate_name gate} $gates {
    set inst [$block findInst $gate_name]
    if {$inst eq "NULL"} {
        continue
    }
    set middle [[$inst findITerm Y] getNet]
    set loads [lmap iterm [$middle getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1 || [llength [$middle getBTerms]]} {
        continue
    }
    set load [[lindex $loads 0] getInst]
    set pin [[[lindex $loads 0] getMTerm] getName]
    set load_kind ""
    regexp {^([A-Z0-9]+?)x} [[$load getMaster] getName] -> load_kind
    foreach {want_gate want_load want_pin new_cell} $merges {
        if {$gate ne $want_gate || $load_kind ne $want_load || $pin ne $want_pin || $new_cell in [dict keys $merged]} {
            continue
        }
        set inputs [lmap name {A B C} { [$inst findITerm $name] getNet }]
        set others {}
        foreach iterm [$load getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne $pin} {
                lappend others [$iterm getNet]
            }
        }
        set output [[$load findITerm Y] getNet]
        set name [$load getName]
        set location [$load getLocation]
        set orient [$load getOrient]
        odb::dbInst_destroy $inst
        odb::dbInst_destroy $load
        odb::dbNet_destroy $middle

        set new [odb::dbInst_create $block [$db findMaster ${new_cell}_ASAP7_75t_L] $name]
        $new setOrient $orient
        $new setLocation {*}$location
        $new setPlacementStatus PLACED
        set pins [lmap iterm [$new getITerms] { expr {[$iterm isInputSignal] ? [[$iterm getMTerm] getName] : [continue]} }]
        foreach pin [lsort $pins] net [concat $inputs $others] {
            [$new findITerm $pin] connect $net
        }
        [$new findITerm Y] connect $output
        foreach iterm [$new getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        dict set merged $new_cell $name
        puts "case: $name is now a $new_cell"
        break
    }
}
if {$flops < 5 || [dict size $merged] < 4} {
    error "case: only $flops flops and [dict size $merged] merged gates"
}

write_db $case_db
