# STATIC DROP ESTIMATE
# The supply grid of a placed design at TT, with the cells' power at a fixed input activity, fed at
# the M9 supply pins. Only a comparison between grids: sign-off's ir check, with the workload's
# power, is the figure.
source flow/settings.tcl

foreach file $liberty_files {
    read_liberty [string map {_SS_ _TT_} $file]
}
read_db $env(IR_DB)
foreach file $func_sdc_files {
    read_sdc $file
}
source $rc_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
estimate_parasitics -placement

set_power_activity -input -activity 0.2
report_power
set out [expr {[info exists env(IR_OUT)] ? $env(IR_OUT) : "$build_dir/reports"}]
file mkdir $out
foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner [lindex [sta::corners] 0] -voltage_file $out/ir_$net.csv
}
