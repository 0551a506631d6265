source flow/settings.tcl
source signoff/scripts/chains.tcl

set def_file [expr {[info exists env(DEF)] ? $env(DEF) : "$build_dir/final.def"}]
if {![file exists $def_file]} {
    puts "scan chains: FAIL, no layout at $def_file"
    exit 1
}
foreach file $lef_files {
    read_lef $file
}
read_def $def_file
set block [ord::get_db_block]

# CHAINS
# Each chain holds at most 400 flops of one clock, and none ends on a synchronizer's first stage.
set max_length 400
set failures {}
set lengths {}
set on_chain {}
set ports [scan_in_ports $block]
if {![llength $ports]} {
    lappend failures "the layout has no scan_in port"
}
foreach port $ports {
    set chain [trace_chain $block $port]
    set flops [dict get $chain flops]
    if {[dict get $chain problem] ne ""} {
        lappend failures "$port: [dict get $chain problem]"
        continue
    }
    lappend lengths [llength $flops]
    if {![llength $flops]} {
        lappend failures "$port reaches [dict get $chain end] through no flop"
        continue
    }
    if {[llength $flops] > $max_length} {
        lappend failures "$port: [llength $flops] flops, over $max_length"
    }
    set domains [lsort -unique [lmap flop $flops { chain_clock_port [[$flop findITerm CLK] getNet] }]]
    if {[llength $domains] != 1 || [lindex $domains 0] eq ""} {
        lappend failures "$port: flops of clocks {$domains}"
    }
    set last [lindex $flops end]
    if {[chain_first_stage $last]} {
        lappend failures "$port ends on [$last getName], the first stage of a synchronizer"
    }
    foreach flop $flops {
        dict incr on_chain [$flop getName]
    }
}

# COVERAGE
# Every scan flop stands on exactly one chain.
set off_chain 0
foreach inst [$block getInsts] {
    if {[chain_flop $inst] && ![dict exists $on_chain [$inst getName]]} {
        incr off_chain
    }
}
if {$off_chain} {
    lappend failures "$off_chain scan flops are on no chain"
}
dict for {name count} $on_chain {
    if {$count > 1} {
        lappend failures "$name is on $count chains"
    }
}

foreach failure $failures {
    puts "scan chains: $failure"
}
set summary [format "%d chains of %s flops" [llength $lengths] \
                 [expr {[llength $lengths] ? "[tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]" : "no"}]]
if {[llength $failures]} {
    puts "scan chains: FAIL, [llength $failures] faults; $summary"
    exit 1
}
puts "scan chains: PASS, $summary"
