source flow/settings.tcl

set def_file [expr {[info exists env(DEF)] ? $env(DEF) : "$build_dir/final.def"}]
set shift_sdc [expr {[info exists env(SHIFT_SDC)] ? $env(SHIFT_SDC) : "constraints/shift.sdc"}]
set select_sdc [expr {[info exists env(SELECT_SDC)] ? $env(SELECT_SDC) : "constraints/shift_scan_select.sdc"}]
foreach file [list $def_file $shift_sdc $select_sdc] {
    if {![file readable $file]} {
        puts "scan select: FAIL, cannot read $file"
        exit 1
    }
}

# SCAN ENABLE IN THE SHIFT CONSTRAINTS
# The hold exceptions on D pins stand only while the shift mode holds scan_en at 1. Any other case
# analysis on scan_en in that file is a fault too.
set failures {}
set held 0
set channel [open $shift_sdc]
while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {[string match #* $line] || ![regexp {case_analysis} $line] || ![regexp {\mscan_en\M} $line]} {
        continue
    }
    if {[regexp {^set_case_analysis\s+1\s+\[get_ports\s+\{?scan_en\}?\]$} $line]} {
        incr held
    } else {
        lappend failures "$shift_sdc: $line"
    }
}
close $channel
if {!$held} {
    lappend failures "$shift_sdc does not hold scan_en at 1"
}

# FLOPS OF EACH CLOCK IN THE EXCEPTION
# The exception names the flops of each clock by name patterns. Both lists must be there.
set patterns {}
set channel [open $select_sdc]
set text [read $channel]
close $channel
foreach {list_name clock} {ring_scan_flops ring_clk core_scan_flops clk} {
    if {![regexp "set $list_name \\\[get_cells -filter \"ref_name =~ SDF\\*\" \\{(\[^\}\]+)\\}\\\]" $text -> found]} {
        lappend failures "$select_sdc names no $list_name in the form that this check reads"
        continue
    }
    dict set patterns $clock [split [string trim $found]]
}

source signoff/scripts/chains.tcl
foreach file $lef_files {
    read_lef $file
}
if {[catch {read_def $def_file} message]} {
    puts "scan select: FAIL, $def_file is unreadable: $message"
    exit 1
}
set block [ord::get_db_block]

# SE OF EVERY SCAN FLOP
# Traced back from the pin through BUF and HB cells alone to the scan_en port. Any other driver
# (an inverter, a gate, a tie, another port) or a net with no driver or several is a fault.
proc enable_trace {iterm} {
    set net [$iterm getNet]
    set buffers {}
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return [list fault "unconnected" $buffers]
        }
        set drivers {}
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
                lappend drivers $driver
            }
        }
        set ports [lmap bterm [$net getBTerms] { expr {[$bterm getIoType] eq "OUTPUT" ? [continue] : [$bterm getName]} }]
        if {[llength $drivers] + [llength $ports] != 1} {
            return [list fault "[$net getName] has [llength $drivers] cell and [llength $ports] port drivers" $buffers]
        }
        if {[llength $ports]} {
            if {[lindex $ports 0] ne "scan_en"} {
                return [list fault "[$net getName] comes from port [lindex $ports 0]" $buffers]
            }
            return [list ok "" $buffers]
        }
        set inst [[lindex $drivers 0] getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|HB)} $master]} {
            return [list fault "[$net getName] is driven by [$inst getName] ($master)" $buffers]
        }
        lappend buffers [$inst getName]
        set net [[$inst findITerm A] getNet]
    }
    return [list fault "no port within 64 buffers" $buffers]
}

# Each scan flop matches the patterns of exactly one clock, the one that reaches its CLK pin.
proc pattern_clocks {name} {
    set matched {}
    dict for {clock list} $::patterns {
        foreach pattern $list {
            if {[string match $pattern $name]} {
                lappend matched $clock
                break
            }
        }
    }
    return $matched
}
set named {}
if {[dict size $patterns] == 2} {
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} {
            continue
        }
        set clock [chain_clock_port [[$inst findITerm CLK] getNet]]
        set matched [pattern_clocks [$inst getName]]
        if {$matched ne [list $clock]} {
            lappend failures "[$inst getName] runs on {$clock} but the exception's lists name it for {$matched}"
            continue
        }
        dict incr named $clock
    }
}

set flops 0
set faults 0
set depths {}
set tree {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    incr flops
    lassign [enable_trace [$inst findITerm SE]] status detail buffers
    if {$status ne "ok"} {
        incr faults
        lappend failures "[$inst getName]/SE: $detail"
        continue
    }
    lappend depths [llength $buffers]
    foreach buffer $buffers {
        dict set tree $buffer 1
    }
}
if {!$flops} {
    lappend failures "no scan flop in $def_file"
}

set shown 20
foreach failure [lrange $failures 0 $shown-1] {
    puts "scan select: $failure"
}
if {[llength $failures] > $shown} {
    puts "scan select: [expr {[llength $failures] - $shown}] more faults"
}
set reach [expr {[llength $depths] ? "[tcl::mathfunc::min {*}$depths] to [tcl::mathfunc::max {*}$depths]" : "no"}]
set hold_note [expr {$held ? "held at 1" : "not held"}]
set by_clock [join [lmap {clock count} $named { format "%d on %s" $count $clock }] ", "]
set summary [format "%d of %d scan flops take SE from scan_en through %s buffers (%d in the tree), scan_en %s in %s; the exception's lists name %s" \
                 [expr {$flops - $faults}] $flops $reach [dict size $tree] $hold_note [file tail $shift_sdc] \
                 [expr {$by_clock eq "" ? "no flop" : $by_clock}]]
if {[llength $failures]} {
    puts "scan select: FAIL, [llength $failures] faults; $summary"
    exit 1
}
puts "scan select: PASS, $summary"
