source flow/settings.tcl

foreach file $liberty_files {
    read_liberty $file
}
read_db $build_dir/floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 follow the rows, and M5 and M6 straps cross them at the level's pitches. The M8
# and M9 mesh carries the current across the block from its supply pins on M9. pdngen stacks no vias
# from M6 straight to M8, so thin M7 straps under the M9 straps make that step.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $mesh_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The stock via arrays put V6 cuts 34 nm apart, where the deck wants 45, and V8 arrays under the
# M9 straps break the layout's wires: both take a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The core's M5 straps stop at the macro halos, so each macro gets M5 straps of its own over its M4
# supply stripes, joined to the core's M6 straps that cross it.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_strap_pitch -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# CUT SPACING
# Every via array of the grid keeps the deck's spacing between its cuts, which the router does not
# check on supply wires.
set cut_spacing {V4 0.033 V5 0.033 V6 0.045 V7 0.045 V8 0.057}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set measured {}
set seen {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL"} {
                set via [$box getTechVia]
            }
            if {[dict exists $seen [$via getName]]} {
                continue
            }
            dict set seen [$via getName] 1
            set cuts {}
            foreach via_box [$box getViaBoxes] {
                if {[[$via_box getTechLayer] getType] eq "CUT"} {
                    lappend cuts $via_box
                }
            }
            set layer [[[lindex $cuts 0] getTechLayer] getName]
            if {![dict exists $cut_spacing $layer] || [llength $cuts] < 2} {
                continue
            }
            set least [expr {[dict exists $measured $layer] ? [dict get $measured $layer] : 1e9}]
            foreach first $cuts {
                foreach second $cuts {
                    if {$first eq $second} {
                        continue
                    }
                    set dx [expr {max(0, [$second xMin] - [$first xMax], [$first xMin] - [$second xMax])}]
                    set dy [expr {max(0, [$second yMin] - [$first yMax], [$first yMin] - [$second yMax])}]
                    set least [expr {min($least, hypot($dx, $dy) / $dbu)}]
                }
            }
            dict set measured $layer $least
        }
    }
}
dict for {layer least} $measured {
    puts [format "pdn: %s cuts %.3f um apart (at least %.3f)" $layer $least [dict get $cut_spacing $layer]]
    if {$least < [dict get $cut_spacing $layer] - 1e-6} {
        error "pdn: $layer cuts of the grid stand [format %.3f $least] um apart, under [dict get $cut_spacing $layer]"
    }
}

# CHECKS
# The kit gives M8 and M9 no resistance, which stops the grid analysis, so they take the extraction
# rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_power_grid -net VDD
check_power_grid -net VSS

# PINS
if {$ordered_pins ne ""} {
    source flow/ordered_pins.tcl
}
if {$released_pin_layout ne ""} {
    source flow/released_pins.tcl
}

write_db $build_dir/pdn.odb
write_def $build_dir/pdn.def
