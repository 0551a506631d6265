source flow/settings.tcl

# The finished layout's wires, extracted once and read by every corner's timing session. This is
# the extraction that sign-off makes. Cut resistances come from the kit's RC settings, which need
# the Liberty units loaded first.
read_liberty [lindex $liberty_files 0]
read_db $build_dir/final.odb
source $rc_dir/setRC.tcl
puts [format "extract: V1 cut %.1f ohm" [[[ord::get_db_tech] findLayer V1] getResistance]]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rc_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
