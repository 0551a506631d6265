# A small layout that breaks the floorplan targets on purpose: a 2:1 core with no recorded
# utilization, two macros mirrored about X and 0.03 um apart, an RE output pin on the west edge, no
# supply mesh and one scan chain of 401 flops.
source flow/settings.tcl

foreach file $lef_files {
    read_lef $file
}
foreach file $liberty_files {
    read_liberty $file
}

# NETLIST
set chain 401
file mkdir build/cases
set netlist [open build/cases/bad_floorplan.v w]
puts $netlist "module bad_floorplan (input clk, input scan_en, input scan_in, output scan_out, input dci_valid, output re_valid);"
puts $netlist "  wire \[$chain:0\] shift;"
puts $netlist "  assign shift\[0\] = scan_in;"
puts $netlist "  assign scan_out = shift\[$chain\];"
for {set i 0} {$i < $chain} {incr i} {
    puts $netlist "  SDFHx1_ASAP7_75t_L flop_$i (.CLK(clk), .D(dci_valid), .SE(scan_en), .SI(shift\[$i\]), .QN(shift\[[expr {$i + 1}]\]));"
}
puts $netlist "  assign re_valid = shift\[1\];"
puts $netlist "  fakeram_256x64 ram_0 (.clk(clk));"
puts $netlist "  fakeram_256x64 ram_1 (.clk(clk));"
puts $netlist "endmodule"
close $netlist
read_verilog build/cases/bad_floorplan.v
link_design bad_floorplan

# FLOORPLAN
initialize_floorplan -site asap7sc7p5t -die_area {0 0 124 64} -core_area {2 2 122 62}
source $platform/openRoad/make_tracks.tcl
place_macro -macro_name ram_0 -location {10 10} -orientation MX
place_macro -macro_name ram_1 -location {26.752 10} -orientation MX
set_io_pin_constraint -pin_names [get_ports re_valid] -region left:*
set_io_pin_constraint -pin_names [get_ports dci_valid] -region right:*
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}
global_placement -density 0.6

write_db build/cases/bad_floorplan.odb
