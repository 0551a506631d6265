source flow/settings.tcl

foreach file $liberty_files {
    read_liberty $file
}
read_db $build_dir/scan_stitch.odb
foreach file $func_sdc_files {
    read_sdc $file
}
set_dont_use [get_lib_cells -quiet $dont_use_cells]

source $rc_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers

# REPAIR
# The stitched chains and the scan_en tree are new nets, repaired with the rest before setup.
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_last_gasp
source flow/port_buffers.tcl
buffer_bare_ports
keep_port_buffers

# LEGAL PLACEMENT
detailed_placement
improve_placement
check_placement -verbose
global_connect
# The floorplan check holds cells to the macro halos once their placement is legal.
odb::dbBoolProperty_create [ord::get_db_block] legal_placement 1

# REPORTS
estimate_parasitics -placement
set reports $build_dir/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/detail_place_setup.txt
report_checks -path_delay min -group_path_count 10 > $reports/detail_place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/detail_place_electrical.txt
report_design_area
set slvt 0
set logic 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst getMaster] ne "" && ![[$inst getMaster] isBlock] && ![string match TAPCELL* $master]} {
        incr logic
        if {[string match *_ASAP7_75t_SL $master]} {
            incr slvt
        }
    }
}
puts [format "threshold: %d of %d cells SLVT (%.1f%%)" $slvt $logic [expr {100.0 * $slvt / $logic}]]
report_worst_slack -max
report_tns
report_worst_slack -min

write_db $build_dir/detail_place.odb
write_def $build_dir/detail_place.def
write_verilog -remove_cells [list $tap_cell] $build_dir/detail_place.v
