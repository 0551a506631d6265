# The speed grade's placed design with one RE output pin moved one M4 track pair along the east edge
# from its released place, and one dci input pin taken to the other horizontal layer (M4 or M6) at its
# released place: the check of the released pins must fail on both.
source flow/settings.tcl

read_db $env(CASE_SOURCE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc move_pin {block name dx dy layer_name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "fast floorplan case: no port $name in $::env(CASE_SOURCE)"
    }
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    if {$layer_name eq "other"} {
        set layer [[ord::get_db_tech] findLayer [expr {[$layer getName] eq "M4" ? "M6" : "M4"}]]
    }
    set x0 [expr {[$box xMin] + $dx}]
    set y0 [expr {[$box yMin] + $dy}]
    set x1 [expr {[$box xMax] + $dx}]
    set y1 [expr {[$box yMax] + $dy}]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
    $bpin setPlacementStatus PLACED
}
move_pin $block {re_data[0]} 0 [expr {round(0.432 * $dbu)}] ""
move_pin $block {dci_valid} 0 0 other
write_db $env(CASE_DB)
