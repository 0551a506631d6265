source flow/settings.tcl

# One mode and one corner a session, as at sign-off: with one corner loaded, the port budgets count
# from that corner's own mean clock arrival, and the timing agrees with sign-off's.
set mode $env(TIMING_MODE)
set corner $env(TIMING_CORNER)
set reports $build_dir/reports
file mkdir $reports

foreach file $liberty_files {
    read_liberty [string map [list _SS_ _${corner}_] $file]
}
read_db $build_dir/finish.odb
read_spef $build_dir/final.spef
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

# The kit's default transition limit, which sign-off applies to every pin, as in the repair stages.
set_max_transition 320 [current_design]

# REPORTS
set name timing_${mode}_$corner
report_checks -path_delay max -group_path_count 5 -fields {slew cap} -digits 1 > $reports/${name}_setup.txt
report_checks -path_delay min -group_path_count 10 -fields {slew cap} -digits 1 > $reports/${name}_hold.txt
report_clock_latency > $reports/${name}_latency.txt
report_check_types -max_slew -max_capacitance -violators > $reports/${name}_electrical.txt
set rule_breaks [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "timing: %s %s setup %.1f ps, tns %.1f ps, hold %.1f ps, %d slew or load breaks" $mode $corner \
          [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] $rule_breaks]
