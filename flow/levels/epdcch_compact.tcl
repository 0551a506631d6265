# KIT
# The compact derivative is built on the updated kit that make kit-update writes.
set kit_update_dir build/kit_update
set cell_lib_dir $kit_update_dir/lib
set rc_dir $kit_update_dir

# THREADS
# The placer's result depends on the thread count, so each level pins its own: 8, as in the
# release runs that gave the released DEF.
set layout_threads 8

# FLOORPLAN
# The compact outline holds the frozen netlist's cells and macros at 65% and keeps every pin of the
# released layout on its edge and in its order along that edge. It stays at release 1.1's, 224.64 x
# 174.96 um, for every later RTL.
set utilization 0.65
set released_core {220.32 170.64}
set ordered_pins build/epdcch/final.def

# POWER GRID
# M5 and M6 straps, and the M7, M8 and M9 mesh. The same power in 18% less area raises the drop along
# the M1 and M2 rails, which carry each row's current to the nearest M5 strap, so the M5 straps stand
# closer than in release 1.0. A closer M6 pitch or mesh gained little in the estimate and would take
# tracks from the RE pins and the routes.
set m5_strap_pitch 4.32
set m6_strap_pitch 5.4
set mesh_pitch 10.8

# PLACEMENT
# The cells with their one-site padding fill about two thirds of the room that the macros leave, more
# than this target, so the placer spreads them evenly at the least density that holds them.
set place_density 0.6

# SCAN
# The chains are stitched again once the clock tree stands, leaf by leaf, so that a scan link
# rarely joins two leaves of the tree.
set restitch_after_tree 1

# HOLD
# Hold is repaired to the 8 ps uncertainty alone on the estimated wires of the tree and of global
# route, and to 3 ps beyond it on extracted wires, where the flow's hold figures agree with
# sign-off's.
set tree_hold_margin 0
set route_hold_margin 0
set hold_stage_margin 3
set repair_hold_margin 3

# MODES
# Shift takes no hold check on the scan flops' D pins between the two clocks.
set shift_sdc_files {constraints/shift.sdc constraints/shift_scan_select.sdc}
