# The compact floorplan with one weight macro moved from the north-east row into the band, flush with
# the core's east edge, in front of the RE output pins.
source flow/settings.tcl

read_db $env(CASE_SOURCE)
set block [ord::get_db_block]
set macro [$block findInst {u_precoder.g_macro[3].u_sram.u_macro}]
if {$macro eq "NULL"} {
    error "compact floorplan case: no macro u_precoder.g_macro\[3\] in $env(CASE_SOURCE)"
}
set core [$block getCoreArea]
set width [[$macro getMaster] getWidth]
$macro setPlacementStatus PLACED
$macro setLocation [expr {[$core xMax] - $width}] [expr {[$core yMin] + 60 * [$block getDbUnitsPerMicron]}]
$macro setPlacementStatus FIRM
write_db $env(CASE_DB)
