set build_dir [expr {[info exists env(BUILD_DIR)] ? $env(BUILD_DIR) : "build/epdcch"}]
set def_file [expr {[info exists env(DEF)] ? $env(DEF) : "$build_dir/final.def"}]
if {![file exists $def_file]} {
    puts "vt share: FAIL, no layout at $def_file"
    exit 1
}

# CELLS BY VT
# Taps, fillers, decaps and macros are no logic and are not counted.
set channel [open $def_file]
set total 0
set slvt 0
set in_components 0
while {[gets $channel line] >= 0} {
    if {[regexp {^COMPONENTS\s} $line]} {
        set in_components 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
        break
    } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
        if {![regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavour] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
            continue
        }
        incr total
        if {$flavour eq "SL"} {
            incr slvt
        }
    }
}
close $channel
if {!$total} {
    puts "vt share: FAIL, no standard cell in $def_file"
    exit 1
}

# The specification allows SLVT in at most a quarter of the cells.
set limit 25.0
set share [expr {100.0 * $slvt / $total}]
set result [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "vt share: %s, %d of %d cells SLVT (%.1f%%, at most %.0f%%)" $result $slvt $total $share $limit]
exit [expr {$result ne "PASS"}]
