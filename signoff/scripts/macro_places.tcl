source flow/settings.tcl

set build_dir [expr {[info exists env(BUILD_DIR)] ? $env(BUILD_DIR) : "build/epdcch_eco"}]
set def_file [expr {[info exists env(DEF)] ? $env(DEF) : "$build_dir/final.def"}]
set frozen_def [expr {[info exists env(FROZEN_DEF)] ? $env(FROZEN_DEF) : "build/epdcch/final.def"}]
foreach file [list $def_file $frozen_def {*}$lef_files] {
    if {![file exists $file]} {
        puts "macro places: FAIL, no $file"
        exit 1
    }
}

# MASTERS BY CLASS
set classes {}
foreach file $lef_files {
    set channel [open $file]
    set master ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> master]} {
            continue
        }
        if {$master ne "" && [regexp {^\s*CLASS\s+(\w+)} $line -> class]} {
            dict set classes $master $class
            set master ""
        }
    }
    close $channel
}

# MACROS OF A LAYOUT
# A component may span several lines, so each is read up to its semicolon. A master that no LEF
# names fails, because the macros among such cells could not be told apart.
proc read_macros {def_file} {
    global classes
    set channel [open $def_file]
    set units 0
    set macros {}
    set statement ""
    set in_components 0
    while {[gets $channel line] >= 0} {
        if {!$in_components} {
            regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> units
            if {[regexp {^COMPONENTS\s} $line]} {
                set in_components 1
            }
            continue
        }
        if {[regexp {^END COMPONENTS} $line]} {
            break
        }
        append statement " " $line
        if {![string match *\;* $line]} {
            continue
        }
        if {![regexp {^\s*-\s+(\S+)\s+(\S+)} $statement -> name master]} {
            close $channel
            return -code error "unread component in $def_file: [string trim $statement]"
        }
        if {![dict exists $classes $master]} {
            close $channel
            return -code error "$name in $def_file has master $master, which no LEF names"
        }
        if {[dict get $classes $master] eq "BLOCK"} {
            set place unplaced
            if {[regexp {\+\s*(FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)} $statement -> status x y orientation]} {
                set place [list $x $y $orientation]
            }
            dict set macros $name [list $master $place]
        }
        set statement ""
    }
    close $channel
    if {!$in_components} {
        return -code error "$def_file has no COMPONENTS section"
    }
    if {!$units} {
        return -code error "$def_file gives no distance units"
    }
    return [list $units $macros]
}

foreach {key file} [list eco $def_file frozen $frozen_def] {
    if {[catch {read_macros $file} result]} {
        puts "macro places: FAIL, $result"
        exit 1
    }
    lassign $result units($key) macros($key)
}
if {![dict size $macros(frozen)]} {
    puts "macro places: FAIL, $frozen_def holds no macro"
    exit 1
}

# COMPARISON
# Places are compared in microns, exactly, so that the two files may use different units.
proc place_text {place units} {
    if {$place eq "unplaced"} {
        return unplaced
    }
    lassign $place x y orientation
    format "(%.3f %.3f) %s" [expr {double($x) / $units}] [expr {double($y) / $units}] $orientation
}

set faults {}
dict for {name frozen} $macros(frozen) {
    lassign $frozen frozen_master frozen_place
    if {![dict exists $macros(eco) $name]} {
        lappend faults "$name ($frozen_master) is missing"
        continue
    }
    lassign [dict get $macros(eco) $name] master place
    if {$master ne $frozen_master} {
        lappend faults "$name is $master, was $frozen_master"
        continue
    }
    if {$place eq "unplaced" || $frozen_place eq "unplaced"} {
        if {$place ne $frozen_place} {
            lappend faults "$name at [place_text $place $units(eco)], was [place_text $frozen_place $units(frozen)]"
        }
        continue
    }
    lassign $place x y orientation
    lassign $frozen_place frozen_x frozen_y frozen_orientation
    if {$x * $units(frozen) != $frozen_x * $units(eco) || $y * $units(frozen) != $frozen_y * $units(eco)
        || $orientation ne $frozen_orientation} {
        lappend faults "$name at [place_text $place $units(eco)], was [place_text $frozen_place $units(frozen)]"
    }
}
dict for {name eco} $macros(eco) {
    if {![dict exists $macros(frozen) $name]} {
        lappend faults "$name ([lindex $eco 0]) is new"
    }
}

foreach fault $faults {
    puts "macro places: $fault"
}
set count [dict size $macros(frozen)]
if {[llength $faults]} {
    puts "macro places: FAIL, [llength $faults] faults among $count macros of $frozen_def"
    exit 1
}
puts "macro places: PASS, $count macros of $def_file at the places and orientations of $frozen_def"
