# CELL MODELS FOR SIMULATION
# The cells are modelled from the kit's typical Liberty, whose flops update at the clock edge
# without the race that the kit's own Verilog models show in Verilator. Liberty leaves the clock
# gates out, so their latch is written here for each gate that the netlist uses.
proc write_cell_models {work lib_dir clock_gates} {
    set models $work/cells.v
    set script {}
    set plain_files {}
    foreach file [glob $lib_dir/asap7sc7p5t_*_LVT_TT_nldm_*.lib* $lib_dir/asap7sc7p5t_*_SLVT_TT_nldm_*.lib*] {
        if {[string match *FAKE* $file]} {
            continue
        }
        set plain $work/[regsub {\.gz$} [file tail $file] {}]
        exec gzip -dcf $file > $plain
        lappend plain_files $plain
        append script "read_liberty -ignore_miss_func $plain; "
    }
    append script "write_verilog -noattr $models"
    exec yosys -q -p $script
    file delete {*}$plain_files
    set channel [open $models a]
    foreach gate $clock_gates {
        puts $channel "module $gate (output logic GCLK, input logic ENA, input logic SE, input logic CLK);"
        puts $channel "  logic enable;"
        puts $channel "  always_latch if (!CLK) enable = ENA | SE;"
        puts $channel "  assign GCLK = CLK & enable;"
        puts $channel "endmodule"
    }
    close $channel
    return $models
}
