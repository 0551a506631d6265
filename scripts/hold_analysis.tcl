source flow/settings.tcl

# INPUTS
set inputs build/released-r8
if {[info exists env(HOLD_INPUTS)]} {
    set inputs $env(HOLD_INPUTS)
}
set mode func
if {[info exists env(HOLD_MODE)]} {
    set mode $env(HOLD_MODE)
}
if {$mode ni {func shift}} {
    error "hold analysis: unknown mode $mode"
}
set output build/hold-analysis
if {[info exists env(HOLD_OUTPUT)]} {
    set output $env(HOLD_OUTPUT)
}
foreach name {final.odb FF.spef scan_chains.txt} {
    if {![file isfile $inputs/$name]} {
        error "hold analysis: $inputs/$name is missing"
    }
}

# FAST CORNER
foreach file $liberty_files {
    read_liberty [string map {_SS_ _FF_} $file]
}
read_db $inputs/final.odb
set block [ord::get_db_block]

# The SPEF must describe this database: read_spef only warns about names it can't find, and
# a SPEF of another layout would leave those nets without wire load.
proc spef_unknown_names {file} {
    set block [ord::get_db_block]
    set channel [open $file r]
    set unknown {}
    set in_map 0
    while {[gets $channel line] >= 0} {
        if {$line eq "*NAME_MAP"} {
            set in_map 1
            continue
        }
        if {!$in_map || $line eq ""} {
            continue
        }
        if {![regexp {^\*[0-9]+ (\S+)$} $line -> name]} {
            break
        }
        regsub -all {\\([^][])} $name {\1} name
        if {[$block findInst $name] eq "NULL" && [$block findNet $name] eq "NULL"
            && [$block findBTerm $name] eq "NULL"} {
            lappend unknown $name
        }
    }
    close $channel
    if {!$in_map} {
        error "hold analysis: $file has no name map"
    }
    return $unknown
}
set unknown [spef_unknown_names $inputs/FF.spef]
if {[llength $unknown]} {
    error "hold analysis: $inputs/FF.spef names [llength $unknown] objects that final.odb lacks\
           ([join [lrange $unknown 0 4] {, }]): it was extracted from another layout"
}
read_spef $inputs/FF.spef
set output $output/$mode
file mkdir $output
foreach old [glob -nocomplain $output/*.json $output/*.tsv] {
    file delete $old
}
set ::clock_tree_built 1
if {$mode eq "shift"} {
    foreach file $shift_sdc_files {
        read_sdc $file
    }
} else {
    foreach file $func_sdc_files {
        read_sdc $file
    }
}
set_max_transition 320 [current_design]

# With scan_en held at 1 the timer passes no clock through the clock gates, and the registers
# behind them go untimed. As in the flow, scan_en is freed in shift and the flops' SE pins are held.
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend scan_flops $inst
    }
}
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 [lmap inst $scan_flops { get_pins [$inst getName]/SE }]
}
puts [format "hold analysis: %s FF, worst hold %.2f ps" $mode [sta::worst_slack -min]]

# NETLIST TABLES
proc driver_name {net} {
    if {$net eq "NULL"} {
        return -
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    return -
}
proc location {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    return [format "%.3f\t%.3f" $x $y]
}

set table [open $output/netlist.tsv w]
set hold_loads {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match hold* $name]} {
        continue
    }
    set loads {}
    set net [[$inst findITerm Y] getNet]
    foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
            lappend loads "[[$load getInst] getName]/[[$load getMTerm] getName]"
            lappend hold_loads $load
        }
    }
    foreach bterm [$net getBTerms] {
        lappend loads [$bterm getName]
    }
    puts $table "hold\t$name\t[[$inst getMaster] getName]\t[location $inst]\t[driver_name [[$inst findITerm A] getNet]]\t[join $loads { }]"
}

# The clock tree from each flop's clock pin up to the port, cell by cell.
set clock_cells {}
foreach inst $scan_flops {
    set driver [driver_name [[$inst findITerm CLK] getNet]]
    puts $table "flop\t[$inst getName]\t[[$inst getMaster] getName]\t[location $inst]\t$driver"
    while {[string first / $driver] > 0} {
        set cell [$block findInst [string range $driver 0 [string last / $driver]-1]]
        if {[dict exists $clock_cells [$cell getName]]} {
            break
        }
        set input NULL
        foreach iterm [$cell getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                set input [$iterm getNet]
            }
        }
        if {$input eq "NULL"} {
            foreach pin {A CLK} {
                if {[$cell findITerm $pin] ne "NULL"} {
                    set input [[$cell findITerm $pin] getNet]
                    break
                }
            }
        }
        set driver [driver_name $input]
        dict set clock_cells [$cell getName] 1
        puts $table "clock\t[$cell getName]\t[[$cell getMaster] getName]\t[location $cell]\t$driver"
    }
}

# SRAM inputs, clock pins aside
set sram_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set lib_pin [get_lib_pins -quiet "*/[$master getName]/[[$iterm getMTerm] getName]"]
        if {![llength $lib_pin]} {
            error "hold analysis: no Liberty pin for [$inst getName]/[[$iterm getMTerm] getName]"
        }
        if {[get_property [lindex $lib_pin 0] is_register_clock]} {
            continue
        }
        lappend sram_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        puts $table "sram\t[$inst getName]\t[$master getName]\t[location $inst]\t[[$iterm getMTerm] getName]"
    }
}
close $table

# PATHS
# The worst hold path of each edge into every scan flop's SI and D, every SRAM input and every
# output port, in blocks of 2,000 ends so that each report stays small.
set ends {}
foreach inst $scan_flops {
    lappend ends [get_pins "[$inst getName]/SI"] [get_pins "[$inst getName]/D"]
}
set ends [concat $ends $sram_pins [get_ports -filter "direction == output"]]
set block_size 2000
for {set first 0} {$first < [llength $ends]} {incr first $block_size} {
    set part [lrange $ends $first [expr {$first + $block_size - 1}]]
    foreach edge {rise fall} {
        report_checks -path_delay min -format json -${edge}_to $part -group_path_count 100000 \
            -endpoint_path_count 1 > [format "%s/ends_%05d_%s.json" $output $first $edge]
    }
}

# Hold buffers that drive logic rather than an end: the worst path through the last buffer.
set logic_buffers {}
foreach load $hold_loads {
    set name [[$load getInst] getName]
    set pin [[$load getMTerm] getName]
    set master [[$load getInst] getMaster]
    if {[string match hold* $name] || [$master isBlock]
        || ([string match SDF* [$master getName]] && $pin in {SI D})} {
        continue
    }
    foreach iterm [[$load getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set logic_buffers [[$iterm getInst] getName] 1
        }
    }
}
set count 0
foreach name [dict keys $logic_buffers] {
    report_checks -path_delay min -format json -through [get_pins $name/Y] >> $output/through.json
    incr count
}
puts "hold analysis: [llength $ends] ends and $count buffers on logic reported in $output"
