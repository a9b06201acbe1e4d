# Supply taps

# The chip feeds each rail at five TopMetal2 taps along the north edge and
# five along the south edge, so these are the block's only supply pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set layer [[ord::get_db_tech] findLayer TopMetal2]
set tap_length [expr {20 * $dbu}]

# Pin shapes must lie on the 5 nm drawing grid, or the deck flags them
set grid [[ord::get_db_tech] getManufacturingGrid]

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach bterm [$net getBTerms] {
    odb::dbBTerm_destroy $bterm
  }
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]

  # Ring straps outside the core on the north and south
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $layer && ([$box yMin] >= [$core yMax] || [$box yMax] <= [$core yMin])} {
        lappend straps $box
      }
    }
  }
  if {[llength $straps] != 2} {
    error "$net_name has [llength $straps] TopMetal2 edge straps, expected 2"
  }

  foreach strap $straps {
    for {set tap 0} {$tap < 5} {incr tap} {
      set x [expr {round(([$core xMin] + ($tap + 0.5) * [$core dx] / 5.0) / $grid) * $grid}]
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $layer [expr {$x - $tap_length / 2}] [$strap yMin] \
        [expr {$x + $tap_length / 2}] [$strap yMax]
      $pin setPlacementStatus FIRM
    }
  }
}

# Every supply shape must reach a tap. Cells are not placed yet, so their
# pins are checked after placement.
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
