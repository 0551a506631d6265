# PATHS
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set build_dir build/epdcch
if {[info exists env(BUILD_DIR)]} {
    set build_dir $env(BUILD_DIR)
}
set design_top epdcch
set sdc_file constraints/func.sdc
# A level may read more functional constraints after func.sdc, such as the speed grade's clock.
set func_sdc_files [list $sdc_file]

# LEVEL
# Each layout level takes its kit, outline, grid, placement, scan and hold settings from a file of
# its own: epdcch for release 1.0, epdcch_compact for the compact derivative.
set flow_level epdcch
if {[info exists env(FLOW_LEVEL)] && $env(FLOW_LEVEL) ne ""} {
    set flow_level $env(FLOW_LEVEL)
}
# A level that drops into the released block's place takes the released outline and pins from the
# released routed layout.
set released_outline ""
set released_pin_layout ""
# A released level keeps the core of its released outline, in um, once its RTL changes after the freeze.
set released_core ""
source flow/levels/$flow_level.tcl

# KIT VIEWS
# Setup is judged at SS. Flops and clock cells are LVT, logic LVT and SLVT.
set macro_masters {fakeram_256x64 fakeram7_128x64 fakeram7_256x34}
set liberty_files {}
proc cell_library {stem} {
    set found [glob -nocomplain $::cell_lib_dir/$stem $::cell_lib_dir/$stem.gz]
    if {[llength $found] != 1} {
        error "settings: [llength $found] files for $stem in $::cell_lib_dir"
    }
    return [lindex $found 0]
}
foreach vt {LVT SLVT} {
    lappend liberty_files [cell_library asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib]
    lappend liberty_files [cell_library asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib]
    lappend liberty_files [cell_library asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib]
    lappend liberty_files [cell_library asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib]
}
lappend liberty_files [cell_library asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]
foreach macro $macro_masters {
    lappend liberty_files $lib_dir/$macro.lib
}

set lef_files [list $platform/lef/asap7_tech_1x_201209.lef \
                   $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                   $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
foreach macro $macro_masters {
    lappend lef_files $platform/lef/$macro.lef
}

source flow/dont_use.tcl

# ROUTING LAYERS
# Signals use M1 to M7, and M8 and M9 carry the supply mesh alone.
set signal_layers M2-M7
set clock_layers M4-M7
set tap_cell TAPCELL_ASAP7_75t_L
