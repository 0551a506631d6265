source flow/settings.tcl

# One corner a session, so that each timing view holds only its own corner's delays.
set corner $env(VIEW_CORNER)
set view_dir $build_dir/views
file mkdir $view_dir

foreach file $liberty_files {
    read_liberty [string map [list _SS_ _${corner}_] $file]
}
read_db $build_dir/finish.odb

# CONSTRAINTS
# The views are written with ideal drivers on the inputs. A driving cell in the SDC would be
# counted into every arc of the timing view, and the integrating level adds its own driver.
set ::clock_tree_built 1
read_sdc $sdc_file
set_drive 0 [all_inputs]

# PARASITICS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# TIMING VIEW
write_timing_model -library_name epdcch_$corner $view_dir/epdcch_$corner.lib

# ABSTRACT AND PARASITICS
# Both are the same at every corner, since the kit has one set of extraction rules.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/epdcch.lef
    write_spef $view_dir/epdcch.spef
}
