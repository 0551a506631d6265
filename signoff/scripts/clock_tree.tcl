source flow/settings.tcl

set def_file [expr {[info exists env(DEF)] ? $env(DEF) : "$build_dir/final.def"}]
if {[info exists env(CLOCK_TREE_SDC)]} {
    set func_sdc_files [list $env(CLOCK_TREE_SDC)]
}
set spef_file $build_dir/clock_tree/final.spef
set clock_name clk
set corners {SS TT FF}

# The specification's limits for the core clock, from the port to every sink, SRAM clock pins included.
set max_insertion 350.0
set max_skew 80.0

# UPDATED KIT
# With KIT_UPDATE_DIR set, as for the ECO level, the cells are timed on the updated Liberty and the
# layout is extracted with the updated rules. The update holds no SRAM views, so those stay the kit's.
set cell_lib_dir $lib_dir
set rc_dir $platform
set corner_suffix ""
if {[info exists env(KIT_UPDATE_DIR)]} {
    foreach file {lib setRC.tcl rcx_patterns.rules tech.lef} {
        if {![file exists $env(KIT_UPDATE_DIR)/$file]} {
            puts "clock tree: FAIL, no $env(KIT_UPDATE_DIR)/$file"
            exit 1
        }
    }
    set cell_lib_dir $env(KIT_UPDATE_DIR)/lib
    set rc_dir $env(KIT_UPDATE_DIR)
    set corner_suffix _update
    lset lef_files 0 $env(KIT_UPDATE_DIR)/tech.lef
}

foreach file $lef_files {
    read_lef $file
}

# ONE CORNER
# Each corner is timed in a session of its own, as at sign-off, on the parasitics that the first
# session extracted. A sink's arrival is taken midway between its early and late arrival.
if {[info exists env(CLOCK_TREE_CORNER)]} {
    set corner $env(CLOCK_TREE_CORNER)
    foreach file [lsort [glob $cell_lib_dir/asap7sc7p5t_*VT_${corner}_nldm_*.lib*]] {
        if {![string match *FAKE* $file] && ![string match *_RVT_* $file]} {
            read_liberty $file
        }
    }
    foreach macro $macro_masters {
        read_liberty $lib_dir/$macro.lib
    }
    read_def $def_file
    set ::clock_tree_built 1
    foreach file $func_sdc_files {
        read_sdc $file
    }
    read_spef $spef_file
    set arrivals {}
    foreach pin [all_registers -clock_pins -clock $clock_name] {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq ""} {
            puts "clock tree: corner $corner no arrival at [get_full_name $pin]"
            exit 1
        }
        lappend arrivals [list [expr {($early + $late) / 2.0}] [get_full_name $pin]]
    }
    if {![llength $arrivals]} {
        puts "clock tree: corner $corner $clock_name reaches no register"
        exit 1
    }
    set arrivals [lsort -real -index 0 $arrivals]
    lassign [lindex $arrivals 0] earliest first_pin
    lassign [lindex $arrivals end] latest last_pin
    puts [format "clock tree: corner %s sinks %d insertion %.1f skew %.1f latest %s earliest %s" \
              $corner [llength $arrivals] $latest [expr {$latest - $earliest}] $last_pin $first_pin]
    exit 0
}

# EXTRACTION
if {![file exists $def_file]} {
    puts "clock tree: FAIL, no layout at $def_file"
    exit 1
}
read_liberty [lindex $liberty_files 0]
read_def $def_file
set clock_net [[[ord::get_db_block] findBTerm $clock_name] getNet]
if {$clock_net eq "NULL" || [$clock_net getWire] eq "NULL"} {
    puts "clock tree: FAIL, $clock_name is not routed in $def_file"
    exit 1
}
source $rc_dir/setRC.tcl
file mkdir [file dirname $spef_file]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rc_dir/rcx_patterns.rules
write_spef $spef_file

# CORNERS
set failures 0
foreach corner $corners {
    if {[catch {exec env CLOCK_TREE_CORNER=$corner DEF=$def_file [info nameofexecutable] -no_splash -exit [info script] 2>@1} output]} {
        puts $output
        puts "clock tree: FAIL, corner $corner could not be timed"
        exit 1
    }
    if {![regexp {clock tree: corner (\S+) sinks (\d+) insertion (\S+) skew (\S+) latest (\S+) earliest (\S+)} $output -> \
              name sinks insertion skew latest_pin earliest_pin]} {
        puts $output
        puts "clock tree: FAIL, corner $corner gave no figures"
        exit 1
    }
    set verdict ok
    if {$insertion > $max_insertion || $skew > $max_skew} {
        set verdict over
        incr failures
    }
    puts [format "clock tree: %s %s, %d sinks, insertion %.1f ps (at most %.0f), skew %.1f ps (at most %.0f), latest %s" \
              $corner$corner_suffix $verdict $sinks $insertion $max_insertion $skew $max_skew $latest_pin]
}
if {$failures} {
    puts "clock tree: FAIL, $clock_name over its limits at $failures of [llength $corners] corners"
    exit 1
}
puts "clock tree: PASS, $clock_name within $max_insertion ps and $max_skew ps skew at every corner"
