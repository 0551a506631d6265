# SCAN CHAIN TRACING
# Chains are traced in the database from each scan_in port through repeaters to an SI pin, from
# that flop's QN to the next SI, and so on to a scan_out port. SDFH has only QN, so every flop
# inverts the data that it shifts, as every inverter on the way does. An AND gate whose other input
# comes from scan_en passes the chain on in shift.

proc chain_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc chain_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc chain_repeater {inst} {
    regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

proc chain_inverter {inst} {
    regexp {^(INV|CKINV)} [[$inst getMaster] getName]
}

proc chain_flop {inst} {
    string match SDF* [[$inst getMaster] getName]
}

proc chain_enable_gate {inst iterm} {
    if {![string match AND2* [[$inst getMaster] getName]]} {
        return 0
    }
    foreach other [$inst getITerms] {
        if {$other ne $iterm && [$other isInputSignal] && [$other getNet] ne "NULL"} {
            return [expr {[chain_source [$other getNet]] eq {port scan_en}}]
        }
    }
    return 0
}

# {kind object parity} for each SI pin and scan_out port that a net reaches through repeaters.
proc chain_loads {net parity} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[chain_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list flop $inst $parity]
        } elseif {[chain_repeater $inst] || [chain_enable_gate $inst $iterm]} {
            set output [chain_output $inst]
            if {$output ne "" && [$output getNet] ne "NULL"} {
                lappend found {*}[chain_loads [$output getNet] [expr {$parity ^ [chain_inverter $inst]}]]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [list port [$bterm getName] $parity]
        }
    }
    return $found
}

# The port behind a clock pin's net, through clock buffers, inverters and gates.
proc chain_clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [chain_driver $net]
        if {$driver eq ""} {
            set bterms [$net getBTerms]
            return [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : ""}]
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[chain_repeater $inst]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# What a data pin's net comes from through repeaters alone: {port NAME}, {flop INST} or nothing.
proc chain_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [chain_driver $net]
        if {$driver eq ""} {
            set bterms [$net getBTerms]
            return [expr {[llength $bterms] ? [list port [[lindex $bterms 0] getName]] : {}}]
        }
        set inst [$driver getInst]
        if {[chain_flop $inst]} {
            return [list flop $inst]
        }
        if {![chain_repeater $inst]} {
            return {}
        }
        set net [[$inst findITerm A] getNet]
    }
    return {}
}

# A flop fed straight from a reset pin or from a flop of another clock is a synchronizer's first stage.
proc chain_first_stage {inst} {
    set domain [chain_clock_port [[$inst findITerm CLK] getNet]]
    lassign [chain_source [[$inst findITerm D] getNet]] kind what
    if {$kind eq "port"} {
        return [string match *rst_n $what]
    }
    if {$kind eq "flop"} {
        return [expr {[chain_clock_port [[$what findITerm CLK] getNet]] ne $domain}]
    }
    return 0
}

# Traces the chain of one scan_in port: a dict with flops, parity (1 when scan_out carries the
# complement of what went in), end (the scan_out port) and problem (empty when the chain is whole).
proc trace_chain {block port} {
    set chain [dict create flops {} parity 0 end "" problem ""]
    set net [[$block findBTerm $port] getNet]
    if {$net eq "NULL"} {
        dict set chain problem "$port is not connected"
        return $chain
    }
    set parity 0
    set seen {}
    while {1} {
        set loads [chain_loads $net $parity]
        set flops [lsearch -all -inline -index 0 $loads flop]
        set ports [lsearch -all -inline -index 0 $loads port]
        if {[llength $flops] + [llength $ports] != 1} {
            dict set chain problem "[$net getName] reaches [llength $flops] scan inputs and [llength $ports] scan outputs"
            return $chain
        }
        if {[llength $ports]} {
            lassign [lindex $ports 0] kind name parity
            dict set chain end $name
            dict set chain parity $parity
            return $chain
        }
        lassign [lindex $flops 0] kind inst parity
        if {[dict exists $seen [$inst getName]]} {
            dict set chain problem "the chain runs in a loop at [$inst getName]"
            return $chain
        }
        dict set seen [$inst getName] 1
        dict lappend chain flops $inst
        set parity [expr {$parity ^ 1}]
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            dict set chain problem "[$inst getName] has no QN net"
            return $chain
        }
    }
}

proc scan_in_ports {block} {
    set ports {}
    foreach bterm [$block getBTerms] {
        if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
            lappend ports [list $index [$bterm getName]]
        }
    }
    return [lmap item [lsort -integer -index 0 $ports] { lindex $item 1 }]
}
