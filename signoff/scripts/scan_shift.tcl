source flow/settings.tcl
source signoff/scripts/chains.tcl
source signoff/scripts/cell_models.tcl

set def_file [expr {[info exists env(DEF)] ? $env(DEF) : "$build_dir/final.def"}]
set netlist [expr {[info exists env(NETLIST)] ? $env(NETLIST) : "$build_dir/final.v"}]
foreach file [list $def_file $netlist] {
    if {![file exists $file]} {
        puts "scan shift: FAIL, no $file"
        exit 1
    }
}
set work [file normalize $build_dir/scan_shift]
file delete -force $work
file mkdir $work

# CHAINS
# Lengths and polarities come from the layout that the netlist was written from.
foreach file $lef_files {
    read_lef $file
}
read_def $def_file
set block [ord::get_db_block]
set chains {}
foreach port [scan_in_ports $block] {
    set chain [trace_chain $block $port]
    if {[dict get $chain problem] ne "" || ![llength [dict get $chain flops]]} {
        puts "scan shift: FAIL, $port does not reach a scan output through flops: [dict get $chain problem]"
        exit 1
    }
    regexp {\[(\d+)\]} $port -> in_index
    regexp {\[(\d+)\]} [dict get $chain end] -> out_index
    lappend chains [list $in_index $out_index [llength [dict get $chain flops]] [dict get $chain parity]]
}
if {![llength $chains]} {
    puts "scan shift: FAIL, the layout has no scan_in port"
    exit 1
}

# CELL MODELS
# With KIT_UPDATE_DIR set, as for the ECO level, the cells come from the updated Liberty, so that a cell
# which the update removed leaves the testbench unbuilt.
set cell_lib_dir [expr {[info exists env(KIT_UPDATE_DIR)] ? "$env(KIT_UPDATE_DIR)/lib" : $lib_dir}]
set clock_gates {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] && $master ni $clock_gates} {
        lappend clock_gates $master
    }
}
set models [write_cell_models $work $cell_lib_dir $clock_gates]

# TESTBENCH
# Both clocks run in phase with scan_en high and every other input low. A random pattern goes into
# every chain, and each scan output must give it back after as many cycles as the chain has flops,
# inverted where the chain inverts.
set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set base $name
    set width 1
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
        set width [expr {$index + 1}]
    }
    if {![dict exists $ports $base] || [lindex [dict get $ports $base] 1] < $width} {
        dict set ports $base [list [$bterm getIoType] $width [expr {$name ne $base}]]
    }
}
set chain_count [llength $chains]
set longest [tcl::mathfunc::max {*}[lmap chain $chains { lindex $chain 2 }]]
set cycles [expr {$longest + 64}]

set channel [open $work/scan_shift_tb.sv w]
puts $channel "module scan_shift_tb;"
dict for {base info} $ports {
    lassign $info direction width vector
    set range [expr {$vector ? "\[[expr {$width - 1}]:0\] " : ""}]
    if {$direction eq "OUTPUT"} {
        puts $channel "  wire $range$base;"
    } else {
        puts $channel "  logic $range$base = '0;"
    }
}
puts $channel "  epdcch dut ([join [lmap base [dict keys $ports] { format ".%s(%s)" $base $base }] {, }]);"
puts $channel "  int length \[$chain_count\] = '{[join [lmap chain $chains { lindex $chain 2 }] {, }]};"
puts $channel "  bit parity \[$chain_count\] = '{[join [lmap chain $chains { lindex $chain 3 }] {, }]};"
puts $channel "  int in_port \[$chain_count\] = '{[join [lmap chain $chains { lindex $chain 0 }] {, }]};"
puts $channel "  int out_port \[$chain_count\] = '{[join [lmap chain $chains { lindex $chain 1 }] {, }]};"
puts $channel "  bit pattern \[$chain_count\]\[$cycles\];"
puts $channel "  int errors = 0;"
puts $channel "  initial begin"
puts $channel "    scan_en = 1'b1;"
puts $channel "    for (int c = 0; c < $chain_count; c++) for (int n = 0; n < $cycles; n++) pattern\[c\]\[n\] = 1'(\$urandom);"
puts $channel "    for (int n = 0; n < $cycles; n++) begin"
puts $channel "      for (int c = 0; c < $chain_count; c++) scan_in\[in_port\[c\]\] = pattern\[c\]\[n\];"
puts $channel "      #5 clk = 1'b1; ring_clk = 1'b1;"
puts $channel "      #5 clk = 1'b0; ring_clk = 1'b0;"
puts $channel "      for (int c = 0; c < $chain_count; c++) begin"
puts $channel "        if (n >= length\[c\] - 1 && scan_out\[out_port\[c\]\] !== (pattern\[c\]\[n - length\[c\] + 1\] ^ parity\[c\])) begin"
puts $channel "          if (errors < 20) \$display(\"scan shift: chain %0d (%0d flops) gave %b in cycle %0d\", in_port\[c\], length\[c\], scan_out\[out_port\[c\]\], n);"
puts $channel "          errors++;"
puts $channel "        end"
puts $channel "      end"
puts $channel "    end"
puts $channel "    if (errors == 0) \$display(\"scan shift: PASS, $chain_count chains of up to $longest flops shifted for $cycles cycles\");"
puts $channel "    else \$display(\"scan shift: FAIL, %0d wrong bits\", errors);"
puts $channel "    \$finish;"
puts $channel "  end"
puts $channel "endmodule"
close $channel

# SIMULATION
set sram_models [lmap macro $macro_masters { file normalize tb/models/$macro.sv }]
if {[catch {exec verilator --binary --timing --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style \
                --x-initial unique --x-assign unique --top-module scan_shift_tb -Mdir $work/obj \
                -o scan_shift $work/scan_shift_tb.sv $models {*}$sram_models [file normalize $netlist] \
                > $work/build.log 2>@1} message]} {
    puts "scan shift: FAIL, the testbench did not build; see $work/build.log"
    exit 1
}
catch {exec $work/obj/scan_shift +verilator+rand+reset+2 2>@1} output
set channel [open $work/run.log w]
puts $channel $output
close $channel
foreach line [split $output \n] {
    if {[string match "scan shift:*" $line]} {
        puts $line
    }
}
if {![regexp -line {^scan shift: PASS} $output]} {
    if {![regexp -line {^scan shift: FAIL} $output]} {
        puts "scan shift: FAIL, the simulation gave no verdict; see $work/run.log"
    }
    exit 1
}
