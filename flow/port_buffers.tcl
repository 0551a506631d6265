# PORT BUFFERS
# Every port that switches meets a buffer and nothing else: an output is driven by one, an input
# feeds only buffers. Repair can take out or bypass the buffers that buffer_ports put in, so each
# stage that repairs puts back what is missing, next to the pin. Constant outputs (tie cells), the
# clocks, whose tree starts at the pin, and scan_en, which is held in every mode and has a tree of
# its own, are left as they are.
proc repeater {inst} {
    regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

proc buffer_bare_ports {} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    set added 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || $name in {clk ring_clk scan_en}} {
            continue
        }
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                lappend loads $iterm
            }
        }
        if {[$bterm getIoType] eq "OUTPUT"} {
            if {$driver eq "" || [string match TIE* [[[$driver getInst] getMaster] getName]] || [repeater [$driver getInst]]} {
                continue
            }
        } else {
            set bare 0
            foreach iterm $loads {
                if {![repeater [$iterm getInst]]} {
                    set bare 1
                }
            }
            if {!$bare} {
                continue
            }
        }

        set box [$bterm getBBox]
        set base [regsub -all {[^A-Za-z0-9]+} $name _]
        set buffer [odb::dbInst_create $block $master "port_buffer_$base"]
        $buffer setLocation [$box xCenter] [$box yCenter]
        $buffer setPlacementStatus PLACED
        set inner [odb::dbNet_create $block "port_buffer_${base}_net"]
        if {[$bterm getIoType] eq "OUTPUT"} {
            $bterm connect $inner
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $inner
        } else {
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect $inner
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $inner
        }
        $buffer setDoNotTouch 1
        incr added
    }
    puts "port buffers: $added added"
    return $added
}

# Buffers that stand alone at a port are kept from later repair.
proc keep_port_buffers {} {
    set kept 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in {clk ring_clk scan_en}} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[repeater $inst] && ![[$inst getMaster] isBlock]} {
                $inst setDoNotTouch 1
                incr kept
            }
        }
    }
    puts "port buffers: $kept kept"
}
