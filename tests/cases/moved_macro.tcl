# Bad floorplan: bank 3 lowered by 200 um off the north core edge (openroad -exit -no_init)
# The floorplan check must fail on it with macro_rows.

read_db $::env(FLOORPLAN_ODB)
set block [ord::get_db_block]

set moved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {g_bank\\?\[3\\?\]} [$inst getName]]} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation $x [expr {$y - 200 * [$block getDbUnitsPerMicron]}]
        $inst setPlacementStatus FIRM
        incr moved
    }
}
if {$moved != 1} {
    error "found $moved macros of bank 3, expected 1"
}

write_db $::env(BAD_ODB)
