source flow/settings.tcl

# One mode and one corner a session on the updated kit, as at sign-off: with one corner loaded, the
# port budgets count from that corner's own mean clock arrival.
set kit_dir build/kit_update
if {[info exists env(KIT_UPDATE_DIR)]} {
    set kit_dir $env(KIT_UPDATE_DIR)
}
set database $env(TIMING_DB)
set mode $env(TIMING_MODE)
set corner $env(TIMING_CORNER)
set out_dir $env(TIMING_DIR)
file mkdir $out_dir

set corner_libs [lsort [glob $kit_dir/lib/*_${corner}_*]]
foreach macro $macro_masters {
    lappend corner_libs $lib_dir/$macro.lib
}
foreach file $corner_libs {
    read_liberty $file
}
read_db $database
source $kit_dir/setRC.tcl

# BANNED INSTANCES
set channel [open $kit_dir/banned_cells.txt]
set banned_masters [split [string trim [read $channel]] \n]
close $channel
if {![llength $banned_masters]} {
    error "timing: no banned master in $kit_dir/banned_cells.txt"
}
set banned {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $banned_masters} {
        dict lappend banned $master [$inst getName]
    }
}
set banned_count 0
set channel [open $out_dir/banned.txt w]
foreach master [lsort [dict keys $banned]] {
    foreach name [dict get $banned $master] {
        puts $channel "$master $name"
        incr banned_count
    }
    puts [format "timing: %6d %s" [llength [dict get $banned $master]] $master]
}
close $channel
puts "timing: $banned_count banned instances"

# PARASITICS
# One extraction serves every session: the first writes the SPEF, the others read it. Cut
# resistances are those of the updated RC settings.
set spef $out_dir/parasitics.spef
if {![file exists $spef] || [file mtime $spef] < [file mtime $database]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    write_spef $spef
}
read_spef $spef

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# SCAN ENABLE IN SHIFT
# The timer passes no clock edge through a clock gate whose SE is held at 1, so with scan_en held
# high the registers behind the gates go untimed in shift, while sign-off times them. As in the
# flow, scan_en is freed and the scan flops' SE pins are held at 1 in its place.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            set_case_analysis 1 [get_pins [$inst getName]/SE]
        }
    }
}

# REPORTS
set name ${mode}_$corner
report_checks -path_delay max -group_path_count 5 -fields {slew cap} -digits 1 > $out_dir/${name}_setup.txt
report_checks -path_delay min -group_path_count 10 -fields {slew cap} -digits 1 > $out_dir/${name}_hold.txt
report_clock_latency > $out_dir/${name}_latency.txt
set row [format "%-6s %-9s %8.1f %10.1f %8.1f %6d %8.1f %8.1f" $mode ${corner}_update \
             [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] \
             $banned_count [mean_clock_arrival clk] [mean_clock_arrival ring_clk]]
puts "timing: $row"

# TABLE
# One row for each mode and corner; a new session replaces its own row.
set table $out_dir/timing.txt
set rows {}
if {[file exists $table]} {
    set channel [open $table]
    foreach line [lrange [split [string trim [read $channel]] \n] 1 end] {
        if {[lrange $line 0 1] ne [lrange $row 0 1]} {
            lappend rows $line
        }
    }
    close $channel
}
lappend rows $row
set channel [open $table w]
puts $channel [format "%-6s %-9s %8s %10s %8s %6s %8s %8s" mode corner setup_ps tns_ps hold_ps banned clk_ps ring_ps]
puts $channel [join [lsort $rows] \n]
close $channel
