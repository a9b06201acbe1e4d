# Power grid

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, with no pins of its own
define_pdn_grid -name core -voltage_domains CORE

# The ring fills the die margin: TopMetal2 along the north and south edges
# carries the supply taps, and TopMetal1 closes it on the east and west.
# Its two rails stand 5 um apart, because the kit's rule TM2.bR asks that
# much beside TopMetal2 lines wider than 5 um over a run of 50 um, and at
# 4 um the deck flagged the ring.
set die [$block getDieArea]
set margin [expr {([$core yMin] - [$die yMin]) / double($dbu)}]
set ring_offset 2.0
set ring_spacing 5.0
set ring_width [expr {floor(($margin - 2 * $ring_offset - $ring_spacing) / 2.0)}]
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width \
  -spacings $ring_spacing -core_offsets $ring_offset

# Cell rails and the east-west TopMetal2 stripes
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -pitch 75.6 -offset 37.8 -extend_to_core_ring

# TopMetal1 stripes are set from the strips. On a rotated strip the VDD!
# segments run only across a band along its pin edge, and VDDARRAY! across
# the rest, so each strip takes a VDD stripe over the pin band and VSS, VDD,
# VSS over the array. Every channel, the middle gap and the zones take both
# rails, so that no row segment misses either.
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index] && $index < 8} {
    lappend columns [list $index $inst]
  }
}
set columns [lsort -integer -index 0 $columns]
set master [[lindex $columns 0 1] getMaster]

# Band depth from the LEF, where the pin edge is the bottom
set band 0.0
foreach mpin [[$master findMTerm VDD!] getMPins] {
  foreach box [$mpin getGeometry] {
    if {[$box yMax] < [$master getHeight] / 2} {
      set band [expr {max($band, [$box yMax] / double($dbu))}]
    }
  }
}

set stripes {}
set edges {}
foreach column $columns {
  set inst [lindex $column 1]
  set box [$inst getBBox]
  set llx [expr {[$box xMin] / double($dbu)}]
  set urx [expr {[$box xMax] / double($dbu)}]
  set width [expr {$urx - $llx}]
  set clock_x [expr {[[[$inst findITerm A_CLK] getBBox] xMin] / double($dbu)}]
  if {$clock_x > ($llx + $urx) / 2} {
    set pin_edge $urx
    set inward -1
  } else {
    set pin_edge $llx
    set inward 1
  }
  lappend stripes [list VDD [expr {$pin_edge + $inward * $band / 2}]]
  foreach share {0.1667 0.5 0.8333} net {VSS VDD VSS} {
    lappend stripes [list $net [expr {$pin_edge + $inward * ($band + $share * ($width - $band))}]]
  }
  lappend edges $llx $urx
}

# Channels and the middle gap: the spaces between facing or back-to-back
# strips that are wide enough for rows
set gaps [list [list $core_llx [lindex $edges 0]]]
for {set i 1} {$i < 15} {incr i 2} {
  lappend gaps [list [lindex $edges $i] [lindex $edges [expr {$i + 1}]]]
}
lappend gaps [list [lindex $edges end] $core_urx]
set zone_pitch 60.0
foreach gap $gaps {
  lassign $gap left right
  set gap_width [expr {$right - $left}]
  if {$gap_width < 40.0} {
    continue
  }
  set count [expr {max(2, 2 * round($gap_width / $zone_pitch / 2))}]
  for {set i 0} {$i < $count} {incr i} {
    set net [expr {$i % 2 ? "VSS" : "VDD"}]
    lappend stripes [list $net [expr {$left + ($i + 0.5) * $gap_width / $count}]]
  }
}

# The static drop along a stripe pair scales with 1/(N w), and N w near
# 100 um per rail keeps it about 8 mV at the peak workload.
set vdd_count [llength [lsearch -all -index 0 $stripes VDD]]
set vss_count [llength [lsearch -all -index 0 $stripes VSS]]
set stripe_width [expr {max(1.64, round(10 * 200.0 / ($vdd_count + $vss_count)) / 10.0)}]
puts [format "Power grid: %d VDD and %d VSS TopMetal1 stripes of %.1f um" \
  $vdd_count $vss_count $stripe_width]

# pdngen takes the offset to a stripe's centre line
foreach stripe $stripes {
  lassign $stripe net x
  set offset [expr {round(($x - $core_llx) / 0.01) * 0.01}]
  add_pdn_stripe -grid core -layer TopMetal1 -nets $net -width $stripe_width \
    -offset $offset -pitch [expr {$core_urx - $core_llx}] -number_of_straps 1 -extend_to_core_ring
}

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM supply pins are Metal4 lines, east-west on a rotated strip, and the
# TopMetal1 stripes cross them with via stacks. Metal5 stripes are laid
# over every other VDD and VSS line pair, which joins the VDD! and VDDARRAY!
# segments of a line and adds vias. Metal5 stays off the rows, where its
# stripes block the rails' via stacks to TopMetal1 (PDN-0179).
set vdd_lines {}
foreach mpin [[$master findMTerm VDD!] getMPins] {
  foreach box [$mpin getGeometry] {
    lappend vdd_lines [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
}
set vdd_lines [lsort -real -unique $vdd_lines]
set line_pitch [expr {[lindex $vdd_lines 1] - [lindex $vdd_lines 0]}]
set master_width [expr {[$master getWidth] / double($dbu)}]
set first_north [lindex $vdd_lines 0]
set first_south [expr {fmod($master_width - $first_north, 2 * $line_pitch)}]
foreach row {north south} orientations {{R90 MXR90} {MYR90 R270}} first [list $first_north $first_south] {
  define_pdn_grid -macro -name sram_$row -cells [$master getName] -orient $orientations \
    -grid_over_boundary -starts_with POWER
  add_pdn_stripe -grid sram_$row -layer Metal5 -width 2.0 -pitch [expr {2 * $line_pitch}] \
    -offset $first -spacing [expr {$line_pitch / 2 - 2.0}]
  add_pdn_connect -grid sram_$row -layers {Metal4 Metal5}
  add_pdn_connect -grid sram_$row -layers {Metal4 TopMetal1}
  add_pdn_connect -grid sram_$row -layers {Metal5 TopMetal1}
}
