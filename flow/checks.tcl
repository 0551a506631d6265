source flow/settings.tcl

foreach file $liberty_files {
    read_liberty $file
}
read_db $build_dir/$env(CHECK_STAGE).odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc fail {text} {
    puts "FAIL: $text"
    incr ::failures
}

# CONSTRAINTS THAT MATCH NOTHING
# Every query in the mode's constraints must find an object: the queries are wrapped while it is read.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
    rename ::$query ::unwrapped_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [uplevel 1 [list ::unwrapped_QUERY {*}$args]]
        if {![llength $found]} {
            fail "constraint query matches nothing: QUERY $args"
        }
        return $found
    }]
}
read_sdc $env(CHECK_SDC)
foreach query $queries {
    rename ::$query {}
    rename ::unwrapped_$query ::$query
}

# UNCONSTRAINED ENDPOINTS
# Judged in functional mode only: with scan_en held high the timer passes no edge through the clock
# gates, so their registers read as unclocked in shift. Ends that only a set_max_delay bounds (the
# reset synchronizers) count as constrained.
if {$env(CHECK_MODE) eq "func"} {
    set report $build_dir/reports/checks_setup_$env(CHECK_MODE).txt
    file mkdir [file dirname $report]
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
    set channel [open $report]
    set section ""
    foreach line [split [read $channel] \n] {
        if {[regexp {^Warning: (.*)$} $line -> section]} {
            if {![string match "*unconstrained endpoints*" $section]} {
                fail $section
            }
            continue
        }
        set pin [string trim $line]
        if {$pin eq "" || ![string match "*unconstrained endpoints*" $section]} {
            continue
        }
        set object [get_pins -quiet $pin]
        if {$object eq ""} {
            set object [get_ports -quiet $pin]
        }
        set bounded 0
        foreach path_end [find_timing_paths -to $object -path_delay max] {
            if {[$path_end slack] < 1e29} {
                set bounded 1
            }
        }
        if {!$bounded} {
            fail "unconstrained endpoint $pin"
        }
    }
    close $channel
}

# MACRO PLACEMENT
# Every macro is fixed, inside the core, on the manufacturing grid, and clear of the others.
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
}
foreach first $macros {
    foreach second $macros {
        if {[string compare [$first getName] [$second getName]] >= 0} {
            continue
        }
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "macros [$first getName] and [$second getName] overlap"
        }
    }
}
if {[llength $macros] != 20} {
    fail "[llength $macros] macros placed, 20 expected"
}

# SUPPLY CONNECTIONS
# Every supply pin is on its net, and each net's grid reaches all its shapes and macro pins.
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        fail "power grid of $net: $message"
    }
}

if {$failures} {
    puts "checks: $failures failures in $env(CHECK_MODE) mode"
    exit 1
}
puts "checks: $env(CHECK_MODE) mode clean"
