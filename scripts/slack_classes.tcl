# SETUP SLACK BY UNIT AND PATH CLASS
# A design at the slow corner in the functional mode, with the level's constraints: before the clock
# tree with ideal clocks and the placement's wire estimate; with SLACK_PROPAGATED=1 on the clock tree
# that the database holds; with SLACK_SPEF on extracted wires. It gives the worst slack, every endpoint that fails by unit and by class (register to
# register, macro to register, register to macro, input to register, register to output, clock-gate
# enable), the five worst paths of each failing class, the port groups' slack and the clock gates'
# enable paths. The database is read as it stands.
source flow/settings.tcl

foreach var {SLACK_DB SLACK_OUT} {
    if {![info exists env($var)]} {
        puts "slack classes: FAIL, $var is not set"
        exit 1
    }
}
set out $env(SLACK_OUT)
file mkdir $out
foreach file $liberty_files {
    read_liberty $file
}
read_db $env(SLACK_DB)
set ::clock_tree_built [expr {[info exists env(SLACK_PROPAGATED)] && $env(SLACK_PROPAGATED)}]
if {[info exists env(SLACK_SPEF)] && $env(SLACK_SPEF) ne ""} {
    read_spef $env(SLACK_SPEF)
    set ::clock_tree_built 1
} else {
    source $rc_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
foreach file $func_sdc_files {
    read_sdc $file
}

proc unit_of {name} {
    if {[regexp {^(u_[a-z_]+?)[.]} $name -> unit]} {
        return $unit
    }
    return top
}
# A pin's kind: an input or output port, a macro pin, a clock gate's pin or a register's.
proc kind_of {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match fakeram* $master]} {
        return macro
    }
    if {[string match ICG* $master]} {
        return gate
    }
    return register
}
proc class_of {from to} {
    if {$to eq "gate"} {
        return clock_gate_enable
    }
    if {$from eq "port"} {
        return [expr {$to eq "port" ? "input_to_output" : "input_to_register"}]
    }
    if {$to eq "port"} {
        return register_to_output
    }
    if {$from eq "macro"} {
        return [expr {$to eq "macro" ? "macro_to_macro" : "macro_to_register"}]
    }
    if {$to eq "macro"} {
        return register_to_macro
    }
    return register_to_register
}
proc port_group {name} {
    regexp {^([a-z]+)_} $name -> group
    return $group
}

# ENDPOINTS
# One path per endpoint, the worst, for every endpoint of clk.
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint \
               -sort_by_slack]
set failing {}
set by_unit {}
set by_class {}
set ports {}
set gates {}
set worst_of_class {}
set unit_worst {}
set endpoints 0
foreach path $paths {
    set slack [get_property $path slack]
    set end_pin [get_property $path endpoint]
    set start_pin [get_property $path startpoint]
    set end_clock [get_property $path endpoint_clock]
    if {$end_clock eq "" || [get_full_name $end_clock] ne "clk"} {
        continue
    }
    incr endpoints
    set unit_of_end [expr {[get_property $end_pin is_port] ? "ports" : [unit_of [get_full_name $end_pin]]}]
    if {![dict exists $unit_worst $unit_of_end] || $slack < [dict get $unit_worst $unit_of_end]} {
        dict set unit_worst $unit_of_end $slack
    }
    set from [kind_of $start_pin]
    set to [kind_of $end_pin]
    set class [class_of $from $to]
    set end_name [get_full_name $end_pin]
    set start_name [get_full_name $start_pin]
    if {$from eq "port"} {
        set group [port_group $start_name]_in
        if {![dict exists $ports $group] || $slack < [dict get $ports $group]} {
            dict set ports $group $slack
        }
    }
    if {$to eq "port"} {
        set group [port_group $end_name]_out
        if {![dict exists $ports $group] || $slack < [dict get $ports $group]} {
            dict set ports $group $slack
        }
    }
    if {$to eq "gate"} {
        lappend gates [list $slack $start_name $end_name]
    }
    if {$slack >= 0} {
        continue
    }
    set unit [expr {$to eq "port" ? "ports" : [unit_of $end_name]}]
    dict incr by_unit $unit
    dict incr by_class $class
    dict incr by_unit_class "$unit $class"
    if {![dict exists $worst_of_class $class] || [llength [dict get $worst_of_class $class]] < 5} {
        dict lappend worst_of_class $class [list $slack $start_name $end_name]
    }
}

# SUMMARY
set summary [open $out/summary.txt w]
proc say {text} {
    puts $::summary $text
    puts $text
}
set worst [sta::worst_slack -max]
set failing_total [tcl::mathop::+ 0 {*}[dict values $by_class]]
say [format "slack classes: %s, worst setup slack %.1f ps, %d of %d clk endpoints failing, tns %.1f ps" \
         [file tail $env(SLACK_DB)] $worst $failing_total $endpoints [sta::total_negative_slack -max]]
say "worst slack by unit (endpoint's unit):"
foreach unit [lsort [dict keys $unit_worst]] {
    say [format "  %-12s %8.1f ps" $unit [dict get $unit_worst $unit]]
}
say "failing endpoints by unit:"
foreach unit [lsort [dict keys $by_unit]] {
    set parts {}
    foreach class [lsort [dict keys $by_class]] {
        if {[dict exists $by_unit_class "$unit $class"]} {
            lappend parts "$class [dict get $by_unit_class "$unit $class"]"
        }
    }
    say [format "  %-12s %6d  (%s)" $unit [dict get $by_unit $unit] [join $parts {, }]]
}
say "failing endpoints by class:"
foreach class [lsort [dict keys $by_class]] {
    say [format "  %-22s %6d" $class [dict get $by_class $class]]
}
say "port groups, worst slack:"
foreach group [lsort [dict keys $ports]] {
    say [format "  %-10s %8.1f ps" $group [dict get $ports $group]]
}
set gates [lsort -real -index 0 $gates]
set gate_fail 0
foreach gate $gates {
    if {[lindex $gate 0] < 0} {
        incr gate_fail
    }
}
say [format "clock-gate enables: %d timed, %d failing, worst %s ps" [llength $gates] $gate_fail \
         [expr {[llength $gates] ? [format %.1f [lindex $gates 0 0]] : "none"}]]
close $summary

# WORST PATHS OF EACH FAILING CLASS
set detail [open $out/worst_paths.txt w]
foreach class [lsort [dict keys $worst_of_class]] {
    puts $detail "##### $class"
    foreach entry [dict get $worst_of_class $class] {
        lassign $entry slack start end
        puts $detail [format "# %.1f ps  %s -> %s" $slack $start $end]
    }
}
close $detail
foreach class [lsort [dict keys $worst_of_class]] {
    file delete $out/path_${class}.txt
    foreach entry [dict get $worst_of_class $class] {
        lassign $entry slack start end
        set target [get_pins -quiet $end]
        if {$target eq ""} {
            set target [get_ports $end]
        }
        report_checks -path_delay max -to $target -fields {cap slew fanout} -digits 1 >> $out/path_${class}.txt
    }
}
puts "slack classes: summary in $out/summary.txt, paths in $out/path_*.txt"
