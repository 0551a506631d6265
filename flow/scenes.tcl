# CORNERS
# Setup is judged at SS, hold at SS and FF. The SRAM views are typical only and serve both corners.
# A stage that sets scene_corners to one corner loads that corner alone, so that the port budgets
# count from its own mean clock arrival, as at sign-off.
if {![info exists scene_corners]} {
    set scene_corners {slow fast}
}
set corner_libs [dict create slow $liberty_files fast [lmap file $liberty_files { string map {_SS_ _FF_} $file }]]
set read_libs {}
foreach corner $scene_corners {
    foreach file [dict get $corner_libs $corner] {
        if {$file ni $read_libs} {
            read_liberty $file
            lappend read_libs $file
        }
    }
}

# PARASITICS BEFORE CONSTRAINTS
# The SDC places its port budgets at the register nearest the mean clock arrival, measured when it
# is read. A stage on a routed design gives its extraction in scene_parasitics, so that the arrivals
# are measured with the wires and the chosen register is the one that sign-off chooses.
if {[info exists scene_parasitics]} {
    eval $scene_parasitics
}

# MODES
# Both modes are timed together, so that hold repair also covers the scan shift paths.
foreach file $func_sdc_files {
    read_sdc -mode func $file
}
foreach file $shift_sdc_files {
    read_sdc -mode shift $file
}

# SCAN ENABLE IN SHIFT
# The timer passes no clock edge through a clock gate whose SE is held at 1, so with scan_en held
# high the registers behind the gates go untimed in shift, while sign-off times them. In the flow
# scan_en is left free in shift, and the scan flops' SE pins are held at 1 in its place. Call
# again after each new reading of the shift constraints.
set scan_enable_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend scan_enable_pins [get_pins [$inst getName]/SE]
    }
}
proc free_scan_enable {} {
    set_mode shift
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 $::scan_enable_pins
}
free_scan_enable
set scenes {}
foreach mode {func shift} {
    foreach corner $scene_corners {
        define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libs $corner]
        lappend scenes ${mode}_$corner
    }
}

# SRAM HOLD MARGIN
# The SRAM views are typical only, and their clock pins hang off the register tree's leaves, so
# their inputs keep 20 ps of hold in hand beyond the 8 ps uncertainty of every other end.
set sram_hold_uncertainty 28
set sram_clock_iterms {}
set sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set lib_pin [get_lib_pins -quiet */[$master getName]/[[$iterm getMTerm] getName]]
        if {[llength $lib_pin] && [get_property [lindex $lib_pin 0] is_register_clock]} {
            lappend sram_clock_iterms $iterm
            lappend sram_clock_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
}
foreach mode {func shift} {
    set_mode $mode
    set_clock_uncertainty -hold $sram_hold_uncertainty $sram_clock_pins
}

# SLEW LIMIT
# The kit's Liberty gives 320 ps as its default transition limit, which sign-off applies to every
# pin. Repair takes only the limits on the pins themselves, so the default is set on the design.
set max_transition 320
foreach mode {func shift} {
    set_mode $mode
    set_max_transition $max_transition [current_design]
}

# The extraction is given again once the scenes exist: the first one, made before the constraints,
# leaves some nets without wire load in the scenes' timing.
if {[info exists scene_parasitics]} {
    eval $scene_parasitics
}
