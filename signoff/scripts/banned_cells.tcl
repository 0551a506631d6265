set build_dir [expr {[info exists env(BUILD_DIR)] ? $env(BUILD_DIR) : "build/epdcch"}]
set def_file [expr {[info exists env(DEF)] ? $env(DEF) : "$build_dir/final.def"}]
if {![file exists $def_file]} {
    puts "banned cells: FAIL, no layout at $def_file"
    exit 1
}

# BANS OF THE KIT UPDATE
# AOI and OAI cells with a three-input group (AOI31, OAI333 and the like) in every Vt, and every
# SLVT flip-flop.
proc banned {master} {
    expr {[regexp {^(AOI|OAI)[0-9]*3[0-9]*x} $master] || [regexp {^(DFF|SDF)\w*_ASAP7_75t_SL$} $master]}
}

set channel [open $def_file]
set cells 0
set found {}
set in_components 0
while {[gets $channel line] >= 0} {
    if {[regexp {^COMPONENTS\s} $line]} {
        set in_components 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
        break
    } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
        incr cells
        if {[banned $master]} {
            dict incr found $master
        }
    }
}
close $channel
if {!$cells} {
    puts "banned cells: FAIL, no instance in $def_file"
    exit 1
}

set count 0
foreach master [lsort [dict keys $found]] {
    puts [format "banned cells: %6d %s" [dict get $found $master] $master]
    incr count [dict get $found $master]
}
if {$count} {
    puts "banned cells: FAIL, $count banned instances among $cells"
    exit 1
}
puts "banned cells: PASS, no banned instance among $cells"
