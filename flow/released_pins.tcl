# PINS OF THE RELEASED LAYOUT
# Every signal pin takes the layer, shape and place that it has in the released routed layout, so
# that the level drops into the released block's place. The supply pins come from the grid.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

set channel [open $released_pin_layout]
set released [read $channel]
close $channel
set released_units 1000
regexp {UNITS DISTANCE MICRONS (\d+)} $released -> released_units
if {$released_units != $dbu} {
    error "released pins: $released_pin_layout has $released_units units a micron, the design $dbu"
}
regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $released -> die_x0 die_y0 die_x1 die_y1
set die [$block getDieArea]
if {[list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] ne [list $die_x0 $die_y0 $die_x1 $die_y1]} {
    error "released pins: the die differs from the released die of $released_pin_layout"
}

regexp {\nPINS \d+ ;(.*?)\nEND PINS} $released -> pin_text
set placed 0
foreach record [split [regsub -all {\n\s*- } $pin_text "\x01"] "\x01"] {
    if {![regexp {^(\S+) \+ NET} [string trim $record] -> name]} {
        continue
    }
    if {[regexp {\+ USE (POWER|GROUND)} $record]} {
        continue
    }
    if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $record -> layer bx0 by0 bx1 by1]
        || ![regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N} $record -> x y]} {
        error "released pins: cannot read the pin record of $name in $released_pin_layout"
    }
    set name [string map {\\ ""} $name]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "released pins: the design has no port $name"
    }
    # The box is written as it stands, to the database unit: a pin command would round an odd width
    # about its centre.
    foreach old [$bterm getBPins] {
        odb::dbBPin_destroy $old
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $bx0}] [expr {$y + $by0}] [expr {$x + $bx1}] [expr {$y + $by1}]
    $bpin setPlacementStatus PLACED
    incr placed
}
set ports 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
        incr ports
    }
}
if {$placed != $ports} {
    error "released pins: $placed pins in $released_pin_layout, $ports signal ports in the design"
}
puts "pins: $placed signal pins at their released layer, shape and place"
