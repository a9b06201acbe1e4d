# Bad floorplan: one VSS pin cut back to its ring strap, off the die edge (openroad -exit -no_init)
# The floorplan check must fail on it with supply_reach.

read_db $::env(FLOORPLAN_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]

set bterm [$block findBTerm VSS]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
set step [expr {5 * [$block getDbUnitsPerMicron]}]
if {$y0 == [$die yMin]} {
    set y0 [expr {$y0 + $step}]
} elseif {$y1 == [$die yMax]} {
    set y1 [expr {$y1 - $step}]
} else {
    error "the first VSS pin does not reach the die edge"
}
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
$bpin setPlacementStatus FIRM

write_db $::env(BAD_ODB)
