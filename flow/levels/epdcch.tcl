# KIT
set cell_lib_dir $platform/lib/NLDM
set rc_dir $platform

# THREADS
# The placer's result depends on the thread count, so each level pins its own: 8, as in the
# release runs that gave the released DEF.
set layout_threads 8

# FLOORPLAN
# The outline was sized at the RTL freeze for 53% starting utilization. It stays at release 1.0's,
# 248.4 x 193.32 um, for every later RTL, so that the SoC's floorplan and the pins hold.
set utilization 0.53
set released_core {244.08 189.0}
set ordered_pins ""
# Every signal pin at its release 1.0 layer, shape and place, from a table that scripts/pin_table.py
# wrote from that routed DEF: placed afresh, the pins follow the netlist and would move.
set released_pin_layout flow/levels/epdcch_pins.txt

# POWER GRID
# M5 and M6 straps, and the M7, M8 and M9 mesh. At a mesh pitch of 21.6 um the VSS drop reached 4.1%
# in the rows between the north-west memories, where few M6 to M7 vias carry the current down.
set m5_strap_pitch 5.4
set m6_strap_pitch 5.4
set mesh_pitch 10.8

# PLACEMENT
# Cells fill about a third of the room that the macros leave. A target density of 0.6 keeps the
# pipelines together and leaves the channels and the band's edges to repair and routes.
set place_density 0.6

# SCAN
set restitch_after_tree 0               ;# chains stitched by location after global placement only

# HOLD
# Margins beyond the 8 ps uncertainty at the clock tree, global route, the fast-corner hold stage
# and the slow-corner repair stage. Extraction read up to 8 ps less hold than the global route's
# estimates, and the flow's extraction reads FF hold within 1 ps of sign-off's, so 10 ps at the hold
# stage covers the new route and the slew repair at SS.
set tree_hold_margin 5
set route_hold_margin 10
set hold_stage_margin 10
set repair_hold_margin 5

# MODES
set shift_sdc_files {constraints/shift.sdc}
