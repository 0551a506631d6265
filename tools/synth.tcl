lassign $argv top file_list sdc_files out_dir parameters
file mkdir $out_dir

set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
# A level on the updated kit names the folder that make kit-update writes: its cell Liberty and its
# wire figures stand in for the installed kit's. The SRAM views come from the installed kit.
set cell_lib_dir $lib_dir
set rc_file $platform/setRC.tcl
if {[info exists env(SYNTH_KIT_DIR)] && $env(SYNTH_KIT_DIR) ne ""} {
    set cell_lib_dir $env(SYNTH_KIT_DIR)/lib
    set rc_file $env(SYNTH_KIT_DIR)/setRC.tcl
}
proc cell_library {stem} {
    set found [glob -nocomplain $::cell_lib_dir/$stem $::cell_lib_dir/$stem.gz]
    if {[llength $found] != 1} {
        error "synth: [llength $found] files for $stem in $::cell_lib_dir"
    }
    return [lindex $found 0]
}
source flow/dont_use.tcl
set_thread_count 4

# LIBRARIES
# The first library sets the time unit (ps). Flops and clock gates come in LVT only, logic in LVT and SLVT.
foreach vt {LVT SLVT} {
    read_liberty [cell_library asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib]
    read_liberty [cell_library asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib]
    read_liberty [cell_library asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib]
    read_liberty [cell_library asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib]
}
read_liberty [cell_library asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]
foreach macro {fakeram_256x64 fakeram7_128x64 fakeram7_256x34} {
    read_liberty $lib_dir/$macro.lib
}
set_dont_use -quiet $dont_use_cells

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x64 fakeram7_128x64 fakeram7_256x34} {
    read_lef $platform/lef/$macro.lef
}
flow_source $rc_file

# SOURCES
set sources {}
foreach line [split [string trim [read [set channel [open $file_list]]]] \n] {
    lappend sources $line
}
close $channel
# Parameters of the top come as NAME=VALUE words, for a unit built alone at the block's setting.
set parameter_options {}
foreach parameter $parameters {
    lappend parameter_options -parameter $parameter
}
read_rtl -top $top {*}$parameter_options {*}$sources

# SETTINGS
# Registers pair by name with the RTL for the equivalence and sign-off checks, and each keeps its polarity.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
# SLVT leaks about ten times as much as LVT, so it is priced to stay well under a quarter of the cells.
set_layout_estimate -figures {leak_price 0.3}

# A level's constraints may come as several files, read in order.
foreach sdc_file $sdc_files {
    read_sdc -read_dir /opt/signoff $sdc_file
}

# BUILD
# A level may ask for more effort, as the speed grade does.
set effort medium
if {[info exists env(SYNTH_EFFORT)] && $env(SYNTH_EFFORT) ne ""} {
    set effort $env(SYNTH_EFFORT)
}
synthesize -effort $effort -stages $out_dir/stages
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_estimate > $out_dir/synth_estimate.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_register_record $out_dir/synth_registers.tsv
write_netlist $out_dir/synth.v
# The hints (register relations and the stages) guide the equivalence check of this netlist.
write_hints $out_dir/hints
