# Bad clock trunk: clk_core_trunk rerouted at the minimum width (openroad -exit -no_init)
# The trunk check must fail on it with trunk_width/clk_core_trunk.

read_db $::env(TRUNK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set net [$block findNet clk_core_trunk]
if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "no routed net clk_core_trunk"
}

# One default-rule Metal4 wire from the root buffer down to the centre of the spine
set top [[[$block findInst clk_core_root] findITerm X] getBBox]
set bottom [[[$block findInst clk_core_centre_west] findITerm A] getBBox]
set x [expr {([$top xMin] + [$top xMax]) / 2}]
set pitch [[$tech findLayer Metal4] getPitchX]
set x [expr {$x / $pitch * $pitch}]

odb::dbWire_destroy [$net getWire]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer Metal4] ROUTED
$encoder addPoint $x [$top yMin]
$encoder addPoint $x [$bottom yMin]
$encoder end

write_db $::env(BAD_ODB)
