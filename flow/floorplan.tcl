source flow/settings.tcl

foreach file $lef_files {
    read_lef $file
}
foreach file $liberty_files {
    read_liberty $file
}
read_verilog $build_dir/synth.v
link_design $design_top
foreach file $func_sdc_files {
    read_sdc $file
}
source $rc_dir/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# AREA OF THE SYNTHESIZED NETLIST
# Flops are counted at the size of their scan twins, which the scan swap puts in next.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> edge drive suffix]} {
        set twin [$db findMaster SDF${edge}x${drive}_$suffix]
        set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    }
    set cell_area [expr {$cell_area + $area}]
}

# OUTLINE
# The core holds cells and macros at the level's utilization and is 1.3 times as wide as it is
# tall. Sizes snap to 1.08 um, four rows and twenty sites.
set aspect 1.3
set grid 1.08
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {$grid * round(sqrt($core_area * $aspect) / $grid)}]
set core_height [expr {$grid * round($core_area / $core_width / $grid)}]
set margin 2.16
if {$released_core ne ""} {
    lassign $released_core core_width core_height
    puts [format "floorplan: the released core of %.2f x %.2f um" $core_width $core_height]
}
if {$released_outline ne ""} {
    set channel [open $released_outline]
    set released [read $channel]
    close $channel
    if {![regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $released -> die_x1 die_y1]} {
        error "floorplan: no die area in $released_outline"
    }
    set core_width [expr {$die_x1 / double($dbu) - 2 * $margin}]
    set core_height [expr {$die_y1 / double($dbu) - 2 * $margin}]
    puts [format "floorplan: the released outline of %s, core %.2f x %.2f um" $released_outline $core_width $core_height]
}
puts [format "synthesis: %.0f um2 of cells (scan flops), %.0f um2 of macros; core %.2f x %.2f um" \
          $cell_area $macro_area $core_width $core_height]

# MACROS BY UNIT
# Instances are found by master and by the unit that holds them.
proc macros_of {block master unit} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match "${unit}*" [$inst getName]]} {
            dict set found [$inst getName] $inst
        }
    }
    return [lmap name [lsort -dictionary [dict keys $found]] { dict get $found $name }]
}
set weights [macros_of $block fakeram_256x64 u_precoder]
set contexts [macros_of $block fakeram_256x64 u_hash]
set hash_states [macros_of $block fakeram7_256x34 u_hash]
set records [macros_of $block fakeram7_128x64 u_alloc]
set coded_bits [macros_of $block fakeram_256x64 u_mapper]
foreach {group count} [list weights 8 contexts 2 hash_states 2 records 4 coded_bits 4] {
    if {[llength [set $group]] != $count} {
        error "floorplan: found [llength [set $group]] $group macros, expected $count"
    }
}

# CHANNEL WIDTHS
# A facing pair shares one channel at its pin edges. The channel takes five hold buffers for each
# data input of both macros at half density, plus 3 um for the pins' escape to M5.
set hold_buffer [$db findMaster BUFx2_ASAP7_75t_L]
set hold_buffer_area [expr {[$hold_buffer getWidth] * [$hold_buffer getHeight] / double($dbu * $dbu)}]
proc macro_inputs {inst} {
    set count 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ne "clk"} {
            incr count
        }
    }
    return $count
}
proc channel_width {insts height} {
    set inputs 0
    foreach inst $insts {
        incr inputs [macro_inputs $inst]
    }
    set width [expr {5 * $inputs * $::hold_buffer_area / 0.5 / $height + 3.0}]
    return [expr {0.216 * ceil($width / 0.216)}]
}
proc width_of {inst} {
    set master [$inst getMaster]
    return [expr {[$master getWidth] / double([[$inst getBlock] getDbUnitsPerMicron])}]
}
proc height_of {inst} {
    set master [$inst getMaster]
    return [expr {[$master getHeight] / double([[$inst getBlock] getDbUnitsPerMicron])}]
}

# Each column lists the macros stacked from the core's edge inwards, and a pair holds two columns.
set north_west [list \
    [list [list [lindex $contexts 0]] [list [lindex $hash_states 0]]] \
    [list [list [lindex $hash_states 1]] [list [lindex $contexts 1]]] \
    [list [lrange $records 0 1] [lrange $records 2 3]]]
set north_east [list \
    [list [list [lindex $weights 0]] [list [lindex $weights 1]]] \
    [list [list [lindex $weights 2]] [list [lindex $weights 3]]]]
set south_west [list \
    [list [list [lindex $coded_bits 0]] [list [lindex $coded_bits 1]]] \
    [list [list [lindex $coded_bits 2]] [list [lindex $coded_bits 3]]]]
set south_east [list \
    [list [list [lindex $weights 4]] [list [lindex $weights 5]]] \
    [list [list [lindex $weights 6]] [list [lindex $weights 7]]]]

# STACKING GAP
# Macros stacked in a column, and the backs of neighbouring pairs, keep a gap that holds one wire of
# the widest layer that the macros block, at its spacing from both, on the M4 grid. Abutted at the
# M4 grid they stood 0.02 um apart, and the router left markers on M4 at the seam.
set macro_gap 0.0
foreach name $macro_masters {
    foreach box [[$db findMaster $name] getObstructions] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
            continue
        }
        set clear [expr {([$layer getWidth] + 2 * [$layer getSpacing]) / double($dbu)}]
        set macro_gap [expr {max($macro_gap, $clear)}]
    }
}
set m4_pitch [expr {[[[ord::get_db_tech] findLayer M4] getPitch] / double($dbu)}]
set macro_gap [expr {$m4_pitch * ceil($macro_gap / $m4_pitch - 1e-6)}]
puts [format "floorplan: stacked macros and the backs of pairs %.3f um apart" $macro_gap]

proc column_height {column} {
    set height [expr {$::macro_gap * ([llength $column] - 1)}]
    foreach inst $column {
        set height [expr {$height + [height_of $inst]}]
    }
    return $height
}
proc pair_channel {pair} {
    lassign $pair west east
    set height [expr {max([column_height $west], [column_height $east])}]
    return [channel_width [concat $west $east] $height]
}
proc pair_width {pair} {
    lassign $pair west east
    return [expr {[width_of [lindex $west 0]] + [width_of [lindex $east 0]] + [pair_channel $pair] + $::macro_gap}]
}
proc group_width {pairs} {
    set width 0.0
    foreach pair $pairs {
        set width [expr {$width + [pair_width $pair]}]
    }
    return $width
}

# The east edge keeps a column free of macros for the RE output registers and their 1,062 pins:
# one scan flop per output at 40% density along the full core height.
set re_outputs [llength [get_ports re_* -filter "direction == output"]]
set scan_flop [$db findMaster SDFHx1_ASAP7_75t_L]
set scan_flop_area [expr {[$scan_flop getWidth] * [$scan_flop getHeight] / double($dbu * $dbu)}]
set east_column [expr {$grid * ceil($re_outputs * $scan_flop_area / 0.4 / $core_height / $grid)}]

# The north and south centres stay open for the clock, reset and ring pins and for the scan pins.
set least_gap 21.6
set row_width [expr {max([group_width $north_west] + [group_width $north_east], \
                          [group_width $south_west] + [group_width $south_east]) + $east_column + $least_gap}]
if {$row_width > $core_width && $released_outline eq "" && $released_core eq ""} {
    puts [format "floorplan: macro rows need %.2f um; the core widens from %.2f and keeps its area" $row_width $core_width]
    set core_width [expr {$grid * ceil($row_width / $grid)}]
    set core_height [expr {$grid * round($core_area / $core_width / $grid)}]
}

# DIE AND ROWS
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_x1 + $margin}] [expr {$core_y1 + $margin}]] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl

# MACRO PLACEMENT
# Within a pair the west column is mirrored (MY) so that its pins face the channel, and the east
# column keeps R0. North columns hang from the core's top edge, south columns stand on its bottom.
# Macro corners sit on the 0.048 um M4 grid, which puts every pin of the macro on an M4 track.
set channels {}
proc place_group {pairs x_start side} {
    upvar core_x0 core_x0 core_y0 core_y0 core_y1 core_y1 channels channels
    set x $x_start
    foreach pair $pairs {
        if {$x > $x_start} {
            set x [expr {$x + $::macro_gap}]
        }
        lassign $pair west east
        set channel [pair_channel $pair]
        foreach column [list $west $east] orient {MY R0} {
            set x [expr {$core_x0 + 0.054 * ceil(($x - $core_x0) / 0.054 - 1e-6)}]
            set y [expr {$side eq "north" ? $core_y1 : $core_y0}]
            foreach inst $column {
                set height [height_of $inst]
                if {$side eq "north"} {
                    set y [expr {0.048 * floor(($y - $height) / 0.048 + 1e-6)}]
                    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
                    set y [expr {$y - $::macro_gap}]
                } else {
                    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
                    set y [expr {0.048 * ceil(($y + $height + $::macro_gap) / 0.048 - 1e-6)}]
                }
                $inst setPlacementStatus FIRM
            }
            set x [expr {$x + [width_of [lindex $column 0]]}]
            if {$orient eq "MY"} {
                set depth [expr {max([column_height $west], [column_height $east])}]
                set channel_y0 [expr {$side eq "north" ? $core_y1 - $depth : $core_y0}]
                lappend channels [list $x $channel_y0 [expr {$x + $channel}] [expr {$channel_y0 + $depth}]]
                set x [expr {$x + $channel}]
            }
        }
    }
    return $x
}
# The east groups keep 0.432 um for the snapping of their columns to sites.
set north_east_x [expr {$core_x1 - $east_column - [group_width $north_east] - 0.432}]
set south_east_x [expr {$core_x1 - $east_column - [group_width $south_east] - 0.432}]
set north_west_end [place_group $north_west $core_x0 north]
place_group $north_east $north_east_x north
set south_west_end [place_group $south_west $core_x0 south]
place_group $south_east $south_east_x south

# KEEP-OUTS
# Rows stop 1.08 um short of every macro. The channels get soft blockages so that the global
# placer leaves them to the buffers that repair puts at the macro pins.
set halo 1.08
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $halo -halo_width_y $halo
foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    create_blockage -region [list [expr {$x0 + $halo}] $y0 [expr {$x1 - $halo}] $y1] -soft
}

# PINS
# West: the scheduler and encoder links across the logic band, grants and requests to the north of
# it, coded bits and beam weights to the south. East: the RE output along the whole edge. North
# centre: clocks, resets and the ring. South centre: scan.
set band_y0 $core_y0
set band_y1 $core_y1
foreach inst [concat $weights $contexts $hash_states $records $coded_bits] {
    set box [$inst getBBox]
    if {[$box yMin] > ($core_y0 + $core_y1) / 2 * $dbu} {
        set band_y1 [expr {min($band_y1, [$box yMin] / double($dbu))}]
    } else {
        set band_y0 [expr {max($band_y0, [$box yMax] / double($dbu))}]
    }
}
set band_mid [expr {($band_y0 + $band_y1) / 2}]

# A level that keeps the released pin order places its pins once the supply straps stand.
if {$ordered_pins eq "" && $released_pin_layout eq ""} {
    set_io_pin_constraint -pin_names [concat [get_ports dci_*] [get_ports gnt_*]] -region left:$band_mid-$band_y1
    set_io_pin_constraint -pin_names [concat [get_ports cb_*] [get_ports bw_*]] -region left:$band_y0-$band_mid
    set_io_pin_constraint -pin_names [get_ports re_*] -region right:*
    # The centre pins keep a halo's width from the macros beside them, so that no pin shape overhangs one.
    set_io_pin_constraint -pin_names [get_ports {clk ring_clk rst_n ring_rst_n ring_in* ring_out*}] \
        -region top:[expr {$north_west_end + $halo}]-[expr {$north_east_x - $halo}]
    set_io_pin_constraint -pin_names [get_ports scan_*] \
        -region bottom:[expr {$south_west_end + $halo}]-[expr {$south_east_x - $halo}]
    place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 2.16
}

# The starting figures stay with the database for the floorplan check.
odb::dbDoubleProperty_create $block start_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
odb::dbDoubleProperty_create $block target_utilization $utilization
odb::dbDoubleProperty_create $block target_aspect $aspect
odb::dbDoubleProperty_create $block macro_halo $halo

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
