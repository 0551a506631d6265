source signoff/scripts/cell_models.tcl

set build_dir [expr {[info exists env(BUILD_DIR)] ? $env(BUILD_DIR) : "build/epdcch"}]
set netlist [expr {[info exists env(NETLIST)] ? $env(NETLIST) : "$build_dir/synth.v"}]
if {![file exists $netlist]} {
    puts "xcheck: FAIL, no netlist at $netlist"
    exit 1
}
set work [file normalize $build_dir/xcheck]
file delete -force $work
file mkdir $work

# SOURCES
# The synthesized netlist runs from unknown register and SRAM contents, with the project's SRAM
# models and the kit's cells.
set channel [open $netlist]
set text [read $channel]
close $channel
set clock_gates [lsort -unique [regexp -all -inline {\mICG\w+_ASAP7_75t_\w+} $text]]
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set models [write_cell_models $work $lib_dir $clock_gates]
set files [list $models {*}[lsort [glob tb/models/fakeram*.sv]] $netlist signoff/scripts/xcheck_tb.sv]
set channel [open $work/files.f w]
puts $channel [join [lmap file $files { file normalize $file }] \n]
close $channel

# SIMULATION
# The simulator's command line is kept with the tools.
set failed [catch {exec bash tools/xcheck.sh $work/files.f xcheck_tb $work/run.log} message]
set channel [open $work/run.log]
set output [read $channel]
close $channel
foreach line [split $output \n] {
    if {[string match "xcheck:*" $line]} {
        puts $line
    }
}
if {$failed || ![regexp -line {^xcheck: PASS} $output]} {
    if {![regexp -line {^xcheck: FAIL} $output]} {
        puts "xcheck: FAIL, the simulation gave no verdict; see $work/run.log"
    }
    exit 1
}
