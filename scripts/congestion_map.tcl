source flow/settings.tcl

# INPUTS
foreach name {CONGESTION_DB CONGESTION_OUT} {
    if {![info exists env($name)] || $env($name) eq ""} {
        error "congestion map: $name is not set"
    }
}
if {![file isfile $env(CONGESTION_DB)]} {
    error "congestion map: $env(CONGESTION_DB) is missing"
}
set out_dir $env(CONGESTION_OUT)
file mkdir $out_dir
foreach table {grid layers tiles units groups macros} {
    file delete $out_dir/$table.tsv
}
read_db $env(CONGESTION_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc microns {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}

# GCELLS AND TILES
# Tiles are whole groups of the router's gcells. Tiles of a fixed size in microns would hold nine
# or ten gcell rows by turns, and the guides of every tenth row would show as stripes of demand.
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    error "congestion map: the database holds no gcell grid"
}
set gcell_x [$grid getGridX]
set gcell_y [$grid getGridY]
if {[llength $gcell_x] < 2 || [llength $gcell_y] < 2} {
    error "congestion map: the gcell grid is empty"
}
set tile_gcells 10
set gcell_x_edges [concat $gcell_x [$die xMax]]
set gcell_y_edges [concat $gcell_y [$die yMax]]
foreach axis {x y} {
    set edges [set gcell_${axis}_edges]
    set centers {}
    for {set i 0} {$i < [llength $edges] - 1} {incr i} {
        lappend centers [expr {([lindex $edges $i] + [lindex $edges $i+1]) / 2.0}]
    }
    set gcell_${axis}_centers $centers
    set tiles {}
    for {set i 0} {$i < [llength $edges] - 1} {incr i $tile_gcells} {
        lappend tiles [lindex $edges $i]
    }
    lappend tiles [lindex $edges end]
    set tile_${axis}_edges $tiles
}
set tile_columns [expr {[llength $tile_x_edges] - 1}]
set tile_rows [expr {[llength $tile_y_edges] - 1}]
puts "congestion map: [llength $gcell_x] x [llength $gcell_y] gcells, $tile_columns x $tile_rows tiles"

# ROUTING LAYERS
set route_layers {M2 M3 M4 M5 M6 M7}
foreach name $route_layers {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        error "congestion map: no routing layer $name"
    }
    set horizontal($name) [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set spacing($name) [$layer getSpacing]
    set bloat($name) [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
}

# DEMAND FROM ROUTE GUIDES
# A guide longer than one gcell is a wire from the centre of its first gcell to the centre of its
# last. Single-gcell guides are vias and pin access and take no track length.
array set demand {}
set wire_guides 0
set via_guides 0
set crossing_guides 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    foreach guide [$net getGuides] {
        set name [[$guide getLayer] getName]
        if {![info exists horizontal($name)]} {
            continue
        }
        set box [$guide getBox]
        if {$horizontal($name)} {
            set first [lsearch -bisect -integer $gcell_x [$box xMin]]
            set last [lsearch -bisect -integer $gcell_x [expr {[$box xMax] - 1}]]
            set across_first [lsearch -bisect -integer $gcell_y [$box yMin]]
            set across_last [lsearch -bisect -integer $gcell_y [expr {[$box yMax] - 1}]]
            set centers $gcell_x_centers
            set along_edges $tile_x_edges
        } else {
            set first [lsearch -bisect -integer $gcell_y [$box yMin]]
            set last [lsearch -bisect -integer $gcell_y [expr {[$box yMax] - 1}]]
            set across_first [lsearch -bisect -integer $gcell_x [$box xMin]]
            set across_last [lsearch -bisect -integer $gcell_x [expr {[$box xMax] - 1}]]
            set centers $gcell_y_centers
            set along_edges $tile_y_edges
        }
        if {$first == $last} {
            incr via_guides
            continue
        }
        incr wire_guides
        if {$across_first != $across_last} {
            incr crossing_guides
        }

        # Length by tile
        set start [lindex $centers $first]
        set end [lindex $centers $last]
        for {set across $across_first} {$across <= $across_last} {incr across} {
            set across_tile [expr {$across / $tile_gcells}]
            for {set t [expr {$first / $tile_gcells}]} {$t <= $last / $tile_gcells} {incr t} {
                set length [expr {min($end, [lindex $along_edges $t+1]) - max($start, [lindex $along_edges $t])}]
                if {$length <= 0} {
                    continue
                }
                if {$horizontal($name)} {
                    set key $name,$t,$across_tile
                } else {
                    set key $name,$across_tile,$t
                }
                if {[info exists demand($key)]} {
                    set demand($key) [expr {$demand($key) + $length}]
                } else {
                    set demand($key) $length
                }
            }
        }
    }
}
if {$wire_guides == 0} {
    error "congestion map: the database holds no route guides"
}
puts "congestion map: $wire_guides wire guides, $via_guides single-gcell guides, $crossing_guides wider than one gcell across"

# BLOCKING SHAPES
# The SRAM pins lie inside the obstructions, so the macros are taken by their obstructions alone.
foreach name $route_layers {
    set shapes($name) {}
}

# Supply wires and vias
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set boxes [$sbox getViaBoxes]
            } else {
                set boxes [list $sbox]
            }
            foreach box $boxes {
                set name [[$box getTechLayer] getName]
                if {[info exists shapes($name)]} {
                    lappend shapes($name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
}

# Macro obstructions
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    lappend macros $inst
    set place [$inst getBBox]
    set width [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    if {$orient ni {R0 MY MX R180}} {
        error "congestion map: macro [$inst getName] is $orient"
    }
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || ![info exists shapes([$layer getName])]} {
            continue
        }
        set x0 [$box xMin]
        set x1 [$box xMax]
        set y0 [$box yMin]
        set y1 [$box yMax]
        if {$orient in {MY R180}} {
            lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
        }
        if {$orient in {MX R180}} {
            lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
        }
        lappend shapes([$layer getName]) [list [expr {[$place xMin] + $x0}] [expr {[$place yMin] + $y0}] \
                                              [expr {[$place xMin] + $x1}] [expr {[$place yMin] + $y1}]]
    }
}

# Routing obstructions
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [info exists shapes([$layer getName])]} {
        lappend shapes([$layer getName]) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# CAPACITY FROM TRACKS
# A track is blocked where a wire on it would come within the layer spacing of a shape.
array set tracks_in_tile {}
array set blocked {}
foreach name $route_layers {
    set track_grid [$block findTrackGrid [$tech findLayer $name]]
    if {$track_grid eq "NULL"} {
        error "congestion map: no tracks on $name"
    }
    if {$horizontal($name)} {
        set tracks [lsort -integer -unique [$track_grid getGridY]]
        set across_edges $tile_y_edges
        set along_edges $tile_x_edges
        set along_low [$die xMin]
        set along_high [$die xMax]
    } else {
        set tracks [lsort -integer -unique [$track_grid getGridX]]
        set across_edges $tile_x_edges
        set along_edges $tile_y_edges
        set along_low [$die yMin]
        set along_high [$die yMax]
    }

    # Tracks by tile
    for {set t 0} {$t < [llength $across_edges] - 1} {incr t} {
        set low [lsearch -bisect -integer $tracks [expr {[lindex $across_edges $t] - 1}]]
        set high [lsearch -bisect -integer $tracks [expr {[lindex $across_edges $t+1] - 1}]]
        set tracks_in_tile($name,$t) [expr {$high - $low}]
    }

    # Blocked spans by track
    array unset spans
    foreach shape $shapes($name) {
        lassign $shape x0 y0 x1 y1
        if {$horizontal($name)} {
            lassign [list $y0 $y1 $x0 $x1] across0 across1 along0 along1
        } else {
            lassign [list $x0 $x1 $y0 $y1] across0 across1 along0 along1
        }
        set first [expr {[lsearch -bisect -integer $tracks [expr {$across0 - $bloat($name)}]] + 1}]
        set last [lsearch -bisect -integer $tracks [expr {$across1 + $bloat($name) - 1}]]
        set along0 [expr {max($along_low, $along0 - $spacing($name))}]
        set along1 [expr {min($along_high, $along1 + $spacing($name))}]
        for {set i $first} {$i <= $last} {incr i} {
            lappend spans($i) [list $along0 $along1]
        }
    }

    # Merged spans by tile
    foreach i [array names spans] {
        set across_tile [lsearch -bisect -integer $across_edges [lindex $tracks $i]]
        set merged {}
        foreach span [lsort -integer -index 0 $spans($i)] {
            lassign $span low high
            if {[llength $merged] && $low <= [lindex $merged end 1]} {
                lset merged end 1 [expr {max($high, [lindex $merged end 1])}]
            } else {
                lappend merged $span
            }
        }
        foreach span $merged {
            lassign $span low high
            set t [lsearch -bisect -integer $along_edges $low]
            while {$t < [llength $along_edges] - 1 && [lindex $along_edges $t] < $high} {
                set length [expr {min($high, [lindex $along_edges $t+1]) - max($low, [lindex $along_edges $t])}]
                if {$horizontal($name)} {
                    set key $name,$t,$across_tile
                } else {
                    set key $name,$across_tile,$t
                }
                if {[info exists blocked($key)]} {
                    set blocked($key) [expr {$blocked($key) + $length}]
                } else {
                    set blocked($key) $length
                }
                incr t
            }
        }
    }
    puts "congestion map: $name [llength $tracks] tracks, [llength $shapes($name)] blocking shapes"
}

# ROUTER'S GCELL GRID
# Global route leaves its capacity and usage in the grid, with the held-back share and the
# blockages counted as usage. A gcell over one is over its adjusted capacity.
array set grid_capacity {}
array set grid_usage {}
array set grid_peak {}
foreach name $route_layers {
    set layer [$tech findLayer $name]
    for {set gx 0} {$gx < [llength $gcell_x]} {incr gx} {
        set tx [expr {$gx / $tile_gcells}]
        for {set gy 0} {$gy < [llength $gcell_y]} {incr gy} {
            set key $name,$tx,[expr {$gy / $tile_gcells}]
            set capacity [$grid getCapacity $layer $gx $gy]
            set usage [$grid getUsage $layer $gx $gy]
            if {![info exists grid_capacity($key)]} {
                set grid_capacity($key) 0
                set grid_usage($key) 0
                set grid_peak($key) 0.0
            }
            set grid_capacity($key) [expr {$grid_capacity($key) + $capacity}]
            set grid_usage($key) [expr {$grid_usage($key) + $usage}]
            if {$capacity > 0 && $usage / double($capacity) > $grid_peak($key)} {
                set grid_peak($key) [expr {$usage / double($capacity)}]
            }
        }
    }
}

# LAYER TABLE
# The flow's global route holds back a quarter of every signal layer.
set layer_adjustment 0.25
set channel [open $out_dir/layers.tsv w]
puts $channel [join {tile_x tile_y layer direction tracks blocked_tracks capacity demand grid_capacity grid_usage grid_peak} \t]
foreach name $route_layers {
    for {set ty 0} {$ty < $tile_rows} {incr ty} {
        for {set tx 0} {$tx < $tile_columns} {incr tx} {
            set key $name,$tx,$ty
            if {$horizontal($name)} {
                set along [expr {[lindex $tile_x_edges $tx+1] - [lindex $tile_x_edges $tx]}]
                set tracks $tracks_in_tile($name,$ty)
                set direction H
            } else {
                set along [expr {[lindex $tile_y_edges $ty+1] - [lindex $tile_y_edges $ty]}]
                set tracks $tracks_in_tile($name,$tx)
                set direction V
            }
            set lost [expr {[info exists blocked($key)] ? $blocked($key) / double($along) : 0.0}]
            set used [expr {[info exists demand($key)] ? $demand($key) / double($along) : 0.0}]
            set capacity [expr {max(0.0, $tracks - $lost) * (1.0 - $layer_adjustment)}]
            puts $channel [join [list $tx $ty $name $direction $tracks [format %.2f $lost] [format %.2f $capacity] \
                                     [format %.2f $used] $grid_capacity($key) $grid_usage($key) \
                                     [format %.3f $grid_peak($key)]] \t]
        }
    }
}
close $channel

# UNITS OF UNNAMED CELLS
# Synthesis keeps hierarchical names on flops and clock gates alone. Every other cell takes the
# module path of the named cells it feeds, by majority, level by level back from the flops and
# macros. Cells that feed only ports then take the path of what drives them.
array set path {}
array set named {}
set frontier {}
foreach inst [$block getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    set cut [string last . $plain]
    if {$cut > 0} {
        set path($inst) [string range $plain 0 [expr {$cut - 1}]]
        set named($inst) 1
        lappend frontier $inst
    }
}
set seeds [llength $frontier]
set ties 0

foreach direction {back forward} {
    if {$direction eq "back"} {
        set reach isInputSignal
        set vote isOutputSignal
    } else {
        set reach isOutputSignal
        set vote isInputSignal
        set frontier [array names path]
    }
    while {[llength $frontier]} {

        # Next level
        array unset queued
        set next {}
        foreach inst $frontier {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {![$iterm $reach] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                foreach other [$net getITerms] {
                    if {![$other $vote]} {
                        continue
                    }
                    set candidate [$other getInst]
                    if {![info exists path($candidate)] && ![info exists queued($candidate)]} {
                        set queued($candidate) 1
                        lappend next $candidate
                    }
                }
            }
        }

        # Votes of labelled neighbours
        set found {}
        foreach candidate $next {
            array unset votes
            foreach iterm [$candidate getITerms] {
                set net [$iterm getNet]
                if {![$iterm $vote] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                foreach other [$net getITerms] {
                    if {[$other $reach] && [info exists path([$other getInst])]} {
                        incr votes($path([$other getInst]))
                    }
                }
            }
            set most 0
            foreach module [array names votes] {
                set most [expr {max($most, $votes($module))}]
            }
            set tied [lsort [lmap module [array names votes] {
                expr {$votes($module) == $most ? $module : [continue]}
            }]]
            set best [lindex $tied 0]

            # A tie goes to the modules' common parent, or to the first module if they share none.
            if {[llength $tied] > 1} {
                incr ties
                set common [split $best .]
                foreach module [lrange $tied 1 end] {
                    set parts [split $module .]
                    set length 0
                    while {$length < [llength $common] && [lindex $common $length] eq [lindex $parts $length]} {
                        incr length
                    }
                    set common [lrange $common 0 [expr {$length - 1}]]
                }
                if {[llength $common]} {
                    set best [join $common .]
                }
            }
            lappend found $candidate $best
        }
        foreach {candidate module} $found {
            set path($candidate) $module
        }
        set frontier $next
    }
}

# CELLS BY TILE
array set cell_area {}
array set cell_count {}
array set unit_cells {}
array set group_cells {}
set unattributed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set tx [lsearch -bisect -integer $tile_x_edges [expr {([$box xMin] + [$box xMax]) / 2}]]
    set ty [lsearch -bisect -integer $tile_y_edges [expr {([$box yMin] + [$box yMax]) / 2}]]
    set tx [expr {min($tx, $tile_columns - 1)}]
    set ty [expr {min($ty, $tile_rows - 1)}]
    set area [expr {[$box dx] * double([$box dy])}]

    # Module and unit
    set type [$master getType]
    if {[string match CORE_WELLTAP* $type] || [string match ENDCAP* $type] || [string match CORE_SPACER* $type]} {
        set module "(well taps)"
    } elseif {[info exists path($inst)] && $path($inst) ne ""} {
        set module $path($inst)
    } else {
        set clock 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                set clock 1
            }
        }
        set module [expr {$clock ? "(clock tree)" : "(unattributed)"}]
        if {!$clock} {
            incr unattributed
        }
    }
    set parts [split $module .]
    if {[lindex $parts 0] in {u_alloc u_precoder} && [llength $parts] > 1} {
        set unit [join [lrange $parts 0 1] .]
    } else {
        set unit [lindex $parts 0]
    }

    # Counts and area
    set kind [expr {[info exists named($inst)] ? 0 : 1}]
    foreach table {unit_cells group_cells} key [list $tx,$ty,$unit $tx,$ty,$module] {
        if {![info exists ${table}($key)]} {
            set ${table}($key) {0 0 0.0}
        }
        set entry [set ${table}($key)]
        lset entry $kind [expr {[lindex $entry $kind] + 1}]
        lset entry 2 [expr {[lindex $entry 2] + $area}]
        set ${table}($key) $entry
    }
    set cell_area($tx,$ty) [expr {([info exists cell_area($tx,$ty)] ? $cell_area($tx,$ty) : 0.0) + $area}]
    incr cell_count($tx,$ty)
}
puts "congestion map: $seeds named cells and macros, $ties ties between modules, $unattributed cells left unattributed"

# UNIT AND MODULE TABLES
foreach {table file label} {unit_cells units.tsv unit group_cells groups.tsv module} {
    set channel [open $out_dir/$file w]
    puts $channel [join [list tile_x tile_y $label named attributed area_um2] \t]
    foreach key [lsort -dictionary [array names $table]] {
        lassign [split $key ,] tx ty name
        lassign [set ${table}($key)] count_named count_attributed area
        puts $channel [join [list $tx $ty $name $count_named $count_attributed [format %.4f [expr {$area / $dbu / $dbu}]]] \t]
    }
    close $channel
}

# TILE TABLE
# Free area is the part of the tile inside the core and outside the macros.
set channel [open $out_dir/tiles.tsv w]
puts $channel [join {tile_x tile_y x_min y_min x_max y_max cells cell_area_um2 free_area_um2 utilization} \t]
for {set ty 0} {$ty < $tile_rows} {incr ty} {
    for {set tx 0} {$tx < $tile_columns} {incr tx} {
        set x0 [lindex $tile_x_edges $tx]
        set x1 [lindex $tile_x_edges $tx+1]
        set y0 [lindex $tile_y_edges $ty]
        set y1 [lindex $tile_y_edges $ty+1]
        set free 0.0
        foreach box [concat [list $core] [lmap macro $macros {$macro getBBox}]] {
            set overlap [expr {max(0, min($x1, [$box xMax]) - max($x0, [$box xMin]))
                               * double(max(0, min($y1, [$box yMax]) - max($y0, [$box yMin])))}]
            set free [expr {$box eq $core ? $free + $overlap : $free - $overlap}]
        }
        set area [expr {[info exists cell_area($tx,$ty)] ? $cell_area($tx,$ty) : 0.0}]
        set count [expr {[info exists cell_count($tx,$ty)] ? $cell_count($tx,$ty) : 0}]
        set utilization [expr {$free > 0 ? $area / $free : 0.0}]
        puts $channel [join [list $tx $ty [microns $x0] [microns $y0] [microns $x1] [microns $y1] $count \
                                 [format %.4f [expr {$area / $dbu / $dbu}]] [format %.4f [expr {$free / $dbu / $dbu}]] \
                                 [format %.4f $utilization]] \t]
    }
}
close $channel

# MACRO TABLE
set channel [open $out_dir/macros.tsv w]
puts $channel [join {name master x_min y_min x_max y_max} \t]
foreach macro $macros {
    set box [$macro getBBox]
    puts $channel [join [list [string map {\\ {}} [$macro getName]] [[$macro getMaster] getName] \
                             [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] \t]
}
close $channel

# GRID TABLE
set channel [open $out_dir/grid.tsv w]
puts $channel "key\tvalue"
puts $channel "database\t$env(CONGESTION_DB)"
puts $channel "die\t[microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]"
puts $channel "core\t[microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]"
puts $channel "gcell\t[microns [expr {[lindex $gcell_x 1] - [lindex $gcell_x 0]}]]"
puts $channel "gcells\t[llength $gcell_x] [llength $gcell_y]"
puts $channel "tile_gcells\t$tile_gcells"
puts $channel "tiles\t$tile_columns $tile_rows"
puts $channel "layers\t$route_layers"
puts $channel "layer_adjustment\t$layer_adjustment"
close $channel
puts "congestion map: tables written to $out_dir"
