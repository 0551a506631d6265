proc centre {inst} {
    set box [$inst getBBox]
    return [list [$box xCenter] [$box yCenter]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The port behind a clock pin's net, through clock gates, buffers and inverters.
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

# What a data pin's net comes from through buffers, delay cells and inverters alone: a port, a
# flop, or nothing.
proc data_source {net} {
    while {1} {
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
}

proc new_net {name} {
    return [odb::dbNet_create [ord::get_db_block] $name]
}

proc output_of {inst} {
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
        set net [new_net "[$inst getName]_qn"]
        [$inst findITerm QN] connect $net
    }
    return $net
}

# Scan flops by the clock port behind them.
proc scan_domains {block} {
    set domains {}
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            set port [clock_port [[$inst findITerm CLK] getNet]]
            if {$port eq ""} {
                error "scan: no clock port behind [$inst getName]"
            }
            dict lappend domains $port $inst
        }
    }
    return $domains
}

# A flop whose data come straight from an asynchronous reset pin or from a flop of the other
# clock is the first stage of a synchronizer, and no chain may end on one.
proc first_stages {domains} {
    dict for {port flops} $domains {
        foreach inst $flops {
            set domain_of($inst) $port
        }
    }
    set found {}
    foreach inst [concat {*}[dict values $domains]] {
        set source [data_source [[$inst findITerm D] getNet]]
        lassign $source kind what
        if {($kind eq "port" && [string match *rst_n $what])
            || ($kind eq "flop" && $domain_of($what) ne $domain_of($inst))} {
            dict set found $inst 1
        }
    }
    return $found
}
