# Supply taps

# The chip feeds each rail at five TopMetal2 taps along the north edge and
# five along the south edge, so these are the block's only supply pins. The
# two rails' taps alternate along each edge, and every pin runs from its
# ring strap straight out to the die edge on TopMetal2.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set tech [ord::get_db_tech]
set top_layer [$tech findLayer TopMetal2]
set bridge_layer [$tech findLayer TopMetal1]
set tap_width [expr {20 * $dbu}]

# Pin shapes must lie on the 5 nm drawing grid, or the deck flags them
set grid [$tech getManufacturingGrid]

# An outer ring strap is opened where the inner rail's tap crosses it. The
# opening keeps the 5 um that TM2.bR asks beside wide TopMetal2, and the
# outer rail is carried across it on TopMetal1, joined by TopVia2 arrays
# on both sides like the ring's corners.
set opening_space [expr {5 * $dbu}]

# Tap centres of each rail
set tap_positions [dict create]
foreach net_name {VDD VSS} share {0.25 0.75} {
  for {set tap 0} {$tap < 5} {incr tap} {
    dict lappend tap_positions $net_name \
      [expr {round(([$core xMin] + ($tap + $share) * [$core dx] / 5.0) / $grid) * $grid}]
  }
}

# Ring straps outside the core on the north and south
set straps [dict create]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $top_layer} continue
      if {[$box yMin] >= [$core yMax]} {
        dict set straps $net_name north [list $swire $box [$box yMin] [$box yMax]]
      } elseif {[$box yMax] <= [$core yMin]} {
        dict set straps $net_name south [list $swire $box [$box yMin] [$box yMax]]
      }
    }
  }
  foreach edge {north south} {
    if {![dict exists $straps $net_name $edge]} {
      error "$net_name has no TopMetal2 ring strap along the $edge edge"
    }
  }
}

# Corner via arrays of the ring, reused for the bridges
set corner_via ""
lassign [dict get $straps VDD south] swire strap
foreach box [$swire getWires] {
  if {[$box isVia] && [$box getBlockVia] ne "NULL" && [$box getDX] == [$strap getDY] && [$box getDY] == [$strap getDY]} {
    set corner_via [$box getBlockVia]
    set via_size [$box getDX]
    break
  }
}
if {$corner_via eq ""} {
  error "no square TopVia2 array at the ring corners"
}
set bridge_overlap [expr {2 * $via_size}]

foreach edge {north south} {
  # The strap nearer the die edge is the outer one
  set outer VDD
  set inner VSS
  foreach net_name {VDD VSS} {
    lassign [dict get $straps $net_name $edge] - - y0 y1
    set distance($net_name) [expr {$edge eq "north" ? [$die yMax] - $y1 : $y0 - [$die yMin]}]
  }
  if {$distance(VSS) < $distance(VDD)} {
    set outer VSS
    set inner VDD
  }

  # Openings in the outer strap
  lassign [dict get $straps $outer $edge] swire strap y0 y1
  set pieces [list [list [$strap xMin] [$strap xMax]]]
  set openings {}
  foreach x [dict get $tap_positions $inner] {
    set left [expr {$x - $tap_width / 2 - $opening_space}]
    set right [expr {$x + $tap_width / 2 + $opening_space}]
    lappend openings [list $left $right]
    set kept {}
    foreach piece $pieces {
      lassign $piece x0 x1
      if {$right <= $x0 || $left >= $x1} {
        lappend kept $piece
        continue
      }
      lappend kept [list $x0 $left] [list $right $x1]
    }
    set pieces $kept
  }
  set shape_type [$strap getWireShapeType]
  odb::dbSBox_destroy $strap
  foreach piece $pieces {
    lassign $piece x0 x1
    odb::dbSBox_create $swire $top_layer $x0 $y0 $x1 $y1 $shape_type
  }

  # Stripe vias over a bridge go, because the bridge's own arrays join
  # those stripes and the cuts of both would clash
  set removed 0
  foreach box [$swire getWires] {
    if {![$box isVia] || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
    foreach opening $openings {
      lassign $opening left right
      if {[$box xMax] > $left - $bridge_overlap && [$box xMin] < $right + $bridge_overlap} {
        odb::dbSBox_destroy $box
        incr removed
        break
      }
    }
  }

  # Bridges on TopMetal1 under each opening
  set middle_y [expr {($y0 + $y1) / 2}]
  foreach opening $openings {
    lassign $opening left right
    odb::dbSBox_create $swire $bridge_layer [expr {$left - $bridge_overlap}] $y0 \
      [expr {$right + $bridge_overlap}] $y1 $shape_type
    foreach offset [list [expr {$via_size / 2}] [expr {3 * $via_size / 2}]] {
      odb::dbSBox_create $swire $corner_via [expr {$left - $offset}] $middle_y $shape_type
      odb::dbSBox_create $swire $corner_via [expr {$right + $offset}] $middle_y $shape_type
    }
  }
  puts [format "Supply taps: %s ring on the %s edge opened at %d %s taps, %d stripe vias removed" \
    $outer $edge [llength $openings] $inner $removed]

  # Taps run out to the die edge, the inner rail's through the openings
  foreach net_name [list $inner $outer] {
    lassign [dict get $straps $net_name $edge] tap_swire - strap_y0 strap_y1
    foreach x [dict get $tap_positions $net_name] {
      set x0 [expr {$x - $tap_width / 2}]
      set x1 [expr {$x + $tap_width / 2}]
      if {$edge eq "north"} {
        odb::dbSBox_create $tap_swire $top_layer $x0 $strap_y1 $x1 [$die yMax] STRIPE
      } else {
        odb::dbSBox_create $tap_swire $top_layer $x0 [$die yMin] $x1 $strap_y0 STRIPE
      }
    }
  }
}

# Pins from the die edge across the strap
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach bterm [$net getBTerms] {
    odb::dbBTerm_destroy $bterm
  }
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  foreach edge {north south} {
    lassign [dict get $straps $net_name $edge] - - strap_y0 strap_y1
    if {$edge eq "north"} {
      set y0 $strap_y0
      set y1 [$die yMax]
    } else {
      set y0 [$die yMin]
      set y1 $strap_y1
    }
    foreach x [dict get $tap_positions $net_name] {
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $top_layer [expr {$x - $tap_width / 2}] $y0 [expr {$x + $tap_width / 2}] $y1
      $pin setPlacementStatus FIRM
    }
  }
}

# Every supply shape must reach a tap. Cells are not placed yet, so their
# pins are checked after placement.
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
