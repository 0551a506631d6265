source flow/settings.tcl

set name $env(VIEW_NAME)
set view_dir $env(VIEW_DIR)
set parasitics $env(VIEW_SPEF)
file mkdir $view_dir

# The ECO level is timed and extracted on the updated kit. Its Liberty holds every Vt, and the SRAMs
# keep the installed kit's typical views.
set kit_dir {}
if {[info exists env(KIT_UPDATE_DIR)]} {
    set kit_dir $env(KIT_UPDATE_DIR)
}

if {$env(VIEW_STEP) eq "extract"} {
    # PARASITICS OF THE ECO LEVEL
    # Extracted as in the final extraction, by OpenROAD on a database read from the DEF, with the
    # updated RC settings and rules. The router's own extraction reads more capacitance than
    # sign-off's.
    read_liberty [glob $kit_dir/lib/*_INVBUF_LVT_SS_*]
    foreach file $lef_files {
        read_lef $file
    }
    read_def $build_dir/final.def
    source $kit_dir/setRC.tcl
    puts [format "views: V1 cut %.1f ohm" [[[ord::get_db_tech] findLayer V1] getResistance]]

    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    write_spef $parasitics
} else {
    # One corner a session, so that each timing view holds only its own corner's delays.
    set corner $env(VIEW_CORNER)
    if {$kit_dir ne {}} {
        set corner_libs [lsort [glob $kit_dir/lib/*_[lindex [split $corner _] 0]_*]]
        foreach macro $macro_masters {
            lappend corner_libs $lib_dir/$macro.lib
        }
    } else {
        set corner_libs [lmap file $liberty_files {string map [list _SS_ _${corner}_] $file}]
    }
    foreach file $corner_libs {
        read_liberty $file
    }
    read_db $env(VIEW_DB)
    read_spef $parasitics
    report_parasitic_annotation

    # CONSTRAINTS
    # The functional constraints without their driving cell, since the integrating level drives the
    # ports with its own cells. The clock arrival printed next then starts at the port.
    set text ""
    foreach file $func_sdc_files {
        set channel [open $file]
        append text [read $channel]
        close $channel
    }
    regsub -all -line {^set_driving_cell .*$} $text {} text
    set channel [file tempfile view_sdc /tmp/view_sdc.tcl]
    puts $channel $text
    close $channel
    set ::clock_tree_built 1
    read_sdc $view_sdc
    file delete $view_sdc
    puts [format "views: %s mean clock arrival, ideal edge at the port: clk %.1f ps, ring_clk %.1f ps" \
              $corner [mean_clock_arrival clk] [mean_clock_arrival ring_clk]]

    # TIMING VIEW
    write_timing_model -library_name ${name}_$corner $view_dir/${name}_$corner.lib

    # ABSTRACT
    # The same at every corner, so the slow corner's session writes it.
    if {[string match SS* $corner]} {
        write_abstract_lef -bloat_occupied_layers $view_dir/$name.lef
    }

    # ARRIVAL AS THE BUDGETS COUNT IT
    # Sign-off and the port budgets drive the clock ports with BUFx2_ASAP7_75t_L.
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {clk ring_clk}]
    puts [format "views: %s mean clock arrival behind BUFx2_ASAP7_75t_L: clk %.1f ps, ring_clk %.1f ps" \
              $corner [mean_clock_arrival clk] [mean_clock_arrival ring_clk]]
}
