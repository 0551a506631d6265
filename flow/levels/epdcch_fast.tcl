# KIT
# The 1 GHz speed grade is built on the updated kit that make kit-update writes.
set kit_update_dir build/kit_update
set cell_lib_dir $kit_update_dir/lib
set rc_dir $kit_update_dir

# THREADS
# The placer's result depends on the thread count, so each level pins its own.
set layout_threads 8

# CLOCK
# The core clock at 1,000 ps: func_fast.sdc is read after func.sdc and shift_fast.sdc after
# shift.sdc, so the released constraints stand as written.
set func_sdc_files {constraints/func.sdc constraints/func_fast.sdc}

# SYNTHESIS
# At the 1 GHz clock the synthesis effort is high: at global route it gave +37.9 ps against +18.0 ps
# at the default effort (run f1).
set synth_effort high
# Synthesis times the cells on the updated kit's Liberty and wires, as the layout does.
set synth_kit_dir build/kit_update

# FLOORPLAN
# The released outline and every signal pin of the released routed layout, at its layer, shape and
# place. The floorplan then gives the macros the released places.
set utilization 0.53
set ordered_pins ""
set released_outline build/epdcch/final.def
set released_pin_layout build/epdcch/final.def

# POWER GRID
# M5 and M6 straps, and the M7, M8 and M9 mesh. At 1 GHz the block draws about 11% more current, and
# its drop is held at 1.24% per rail (the released layout read 1.37% at 900 MHz). The drop peaks at
# the SRAMs, whose current reaches their M5 straps from the M6 straps that cross them, so the M6
# straps stand closer, and the M5 straps as in the compact derivative. The mesh and its M9 pins
# stay as released.
set m5_strap_pitch 4.32
set m6_strap_pitch 4.32
set mesh_pitch 10.8

# PLACEMENT
set place_density 0.6

# SCAN
# The chains are stitched again once the clock tree stands, leaf by leaf.
set restitch_after_tree 1

# HOLD
# As in the compact derivative: the 8 ps uncertainty alone on the estimated wires of the tree and of
# global route, and 3 ps beyond it on extracted wires.
set tree_hold_margin 0
set route_hold_margin 0
set hold_stage_margin 3
set repair_hold_margin 3

# MODES
# Shift takes no hold check on the scan flops' D pins between the two clocks.
set shift_sdc_files {constraints/shift.sdc constraints/shift_scan_select.sdc constraints/shift_fast.sdc}
