# PINS IN THE RELEASED ORDER
# Every signal pin goes to the edge that it has in the released layout and keeps its order along that
# edge. Each edge's pins keep their released distance from the macros at both ends of their span,
# and their places in between scale with the span. Pins stand on every other track of the layers
# that the edge used, and tracks under a supply strap of the same layer are left free, so that
# every pin can leave the edge on its own layer.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# RELEASED LAYOUT
set channel [open $ordered_pins]
set released [read $channel]
close $channel
regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $released -> die_x0 die_y0 die_x1 die_y1
set released_units 1000
regexp {UNITS DISTANCE MICRONS (\d+)} $released -> released_units
if {$released_units != $dbu} {
    error "ordered pins: $ordered_pins has $released_units units a micron, the design $dbu"
}

proc edge_of {x y x0 y0 x1 y1} {
    if {$x <= $x0} { return west }
    if {$x >= $x1} { return east }
    if {$y >= $y1} { return north }
    if {$y <= $y0} { return south }
    return inside
}

# Each pin's name, layer, shape and place.
regexp {\nPINS \d+ ;(.*?)\nEND PINS} $released -> pin_text
set released_pins {}
foreach record [split [regsub -all {\n\s*- } $pin_text "\x01"] "\x01"] {
    if {![regexp {^(\S+) \+ NET} [string trim $record] -> name]} {
        continue
    }
    if {[regexp {\+ USE (POWER|GROUND)} $record]} {
        continue
    }
    if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $record -> layer bx0 by0 bx1 by1]
        || ![regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $record -> x y orient]} {
        error "ordered pins: cannot read the pin record of $name in $ordered_pins"
    }
    set name [string map {\\ ""} $name]
    set edge [edge_of $x $y [expr {$die_x0 + 1000}] [expr {$die_y0 + 1000}] [expr {$die_x1 - 1000}] [expr {$die_y1 - 1000}]]
    if {$edge eq "inside"} {
        error "ordered pins: $name stands inside the released die"
    }
    dict lappend released_pins $edge [list $name $layer $x $y [expr {$bx1 - $bx0}] [expr {$by1 - $by0}]]
}

# Released macro boxes, by master size.
set released_macros {}
foreach {- name master x y orient} [regexp -all -inline {\n\s*- (\S+) (fakeram\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)} $released] {
    set size [[ord::get_db] findMaster $master]
    lappend released_macros [list $x $y [expr {$x + [$size getWidth]}] [expr {$y + [$size getHeight]}]]
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {[llength $released_macros] != [llength $macros]} {
    error "ordered pins: [llength $released_macros] macros in $ordered_pins, [llength $macros] in the design"
}

# The room of an edge's pins: the widest stretch of that edge's direction that no macro covers,
# between the macro rows for west and east pins, and between the macros of the row for north and
# south pins.
proc room {macros edge middle die_low die_high} {
    set spans {}
    foreach box $macros {
        lassign $box x0 y0 x1 y1
        if {$edge in {west east}} {
            lappend spans [list $y0 $y1]
        } elseif {($edge eq "north") == ($y0 > $middle)} {
            lappend spans [list $x0 $x1]
        }
    }
    set best [list 0 0]
    set reach $die_low
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span start end
        if {$start - $reach > [lindex $best 1] - [lindex $best 0]} {
            set best [list $reach $start]
        }
        set reach [expr {max($reach, $end)}]
    }
    if {$die_high - $reach > [lindex $best 1] - [lindex $best 0]} {
        set best [list $reach $die_high]
    }
    return $best
}

# SUPPLY STRAPS BY LAYER
# The span of each strap across the direction of its layer.
set straps {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {[[$box getTechLayer] getDirection] eq "HORIZONTAL"} {
                dict lappend straps $layer [list [$box yMin] [$box yMax]]
            } else {
                dict lappend straps $layer [list [$box xMin] [$box xMax]]
            }
        }
    }
}

proc under_strap {straps layer position clearance} {
    if {![dict exists $straps $layer]} {
        return 0
    }
    foreach span [dict get $straps $layer] {
        lassign $span low high
        if {$position > $low - $clearance && $position < $high + $clearance} {
            return 1
        }
    }
    return 0
}

# PLACEMENT BY EDGE
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set released_middle [expr {($die_y0 + $die_y1) / 2}]
set placed 0
foreach edge {west east north south} {
    if {![dict exists $released_pins $edge]} {
        continue
    }
    set along [expr {$edge in {west east} ? 3 : 2}]
    set pins [lsort -integer -index $along [dict get $released_pins $edge]]
    set first [lindex $pins 0 $along]
    set last [lindex $pins end $along]
    if {$edge in {west east}} {
        lassign [room $released_macros $edge $released_middle $die_y0 $die_y1] old_low old_high
        lassign [room $macros $edge $middle [$die yMin] [$die yMax]] new_low new_high
    } else {
        lassign [room $released_macros $edge $released_middle $die_x0 $die_x1] old_low old_high
        lassign [room $macros $edge $middle [$die xMin] [$die xMax]] new_low new_high
    }
    if {$first < $old_low || $last > $old_high} {
        error "ordered pins: the released $edge pins reach beyond the room between their macros"
    }
    # The ends keep their released clearance from the macros, up to 4.32 um. Where the rest of the
    # room still holds the released span, the span keeps its length beside the nearer macro;
    # otherwise it shrinks.
    set cap [expr {round(4.32 * $dbu)}]
    set low_clearance [expr {min($first - $old_low, $cap)}]
    set high_clearance [expr {min($old_high - $last, $cap)}]
    set low [expr {$new_low + $low_clearance}]
    set high [expr {$new_high - $high_clearance}]
    if {$high - $low > $last - $first} {
        if {$first - $old_low <= $old_high - $last} {
            set high [expr {$low + $last - $first}]
        } else {
            set low [expr {$high - ($last - $first)}]
        }
    }

    # Every other track of each layer, away from that layer's straps.
    set layers [lsort -unique [lmap pin $pins { lindex $pin 1 }]]
    set slots {}
    foreach layer_name $layers {
        set layer [$tech findLayer $layer_name]
        set grid [$block findTrackGrid $layer]
        set tracks [expr {$edge in {west east} ? [$grid getGridY] : [$grid getGridX]}]
        set clearance [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
        set free 0
        set index 0
        foreach track $tracks {
            if {$track < $low || $track > $high || [under_strap $straps $layer_name $track $clearance]} {
                continue
            }
            incr free
            if {$index % 2 == 0} {
                lappend slots [list $track $layer_name]
            }
            incr index
        }
        dict set free_tracks $edge $layer_name $free
    }
    set slots [lsort -integer -unique -index 0 $slots]
    if {[llength $slots] < [llength $pins]} {
        error "ordered pins: [llength $slots] places for [llength $pins] $edge pins between $low and $high"
    }

    # Each pin takes the first free place at or after its scaled position, keeping enough places for
    # the pins after it.
    set previous -1
    set count [llength $pins]
    set layer_count {}
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $pins $index] name layer_name x y width height
        set target [expr {$low + ([lindex $pins $index $along] - $first) * ($high - $low) / double(max(1, $last - $first))}]
        set slot [expr {$previous + 1}]
        while {$slot < [llength $slots] - ($count - $index) && [lindex $slots $slot 0] < $target} {
            incr slot
        }
        lassign [lindex $slots $slot] position layer_name
        set previous $slot
        # The released shape of this edge's pins on the chosen layer.
        foreach pin $pins {
            if {[lindex $pin 1] eq $layer_name} {
                lassign [lrange $pin 4 5] width height
                break
            }
        }
        switch $edge {
            west  { set location [list [expr {[$die xMin] + $width / 2}] $position] }
            east  { set location [list [expr {[$die xMax] - $width / 2}] $position] }
            north { set location [list $position [expr {[$die yMax] - $height / 2}]] }
            south { set location [list $position [expr {[$die yMin] + $height / 2}]] }
        }
        place_pin -pin_name $name -layer $layer_name \
            -location [lmap value $location { expr {$value / double($dbu)} }] \
            -pin_size [list [expr {$width / double($dbu)}] [expr {$height / double($dbu)}]] -force_to_die_boundary
        dict incr layer_count $layer_name
        incr placed
    }
    set text [format "pins: %s edge, %d pins over %.2f to %.2f um (released %.2f to %.2f)" $edge $count \
                  [expr {$low / double($dbu)}] [expr {$high / double($dbu)}] [expr {$first / double($dbu)}] [expr {$last / double($dbu)}]]
    dict for {layer_name number} $layer_count {
        append text [format ", %s %d pins on %d free tracks (%.2f a pin)" $layer_name $number \
                         [dict get $free_tracks $edge $layer_name] [expr {[dict get $free_tracks $edge $layer_name] / double($number)}]]
    }
    puts $text
}
puts "pins: $placed signal pins placed in their released order"
