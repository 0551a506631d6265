source flow/settings.tcl

foreach file $liberty_files {
    read_liberty $file
}
read_db $build_dir/repair.odb

# FILL
# Every gap in the rows takes a filler of the Vt beside it, so that each n-well runs on to a tap.
filler_placement FILLER*
check_placement -verbose

# SUPPLIES
# The grid's connection rules are kept in the database.
global_connect

# DATABASE, LAYOUT AND NETLIST
# Taps and fillers have no logic and stay out of the netlist. The hand-off database final.odb is
# written from the DEF by OpenROAD itself (flow/final_db.tcl).
write_db $build_dir/finish.odb
write_def $build_dir/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $build_dir/final.v
