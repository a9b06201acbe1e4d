# Core and die from the synthesized area

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ABC's buffers are removed later in this step, so they are left out of the cell area.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set lib_cell [sta::find_liberty_cell [$master getName]]
  if {$lib_cell ne "NULL" && [$lib_cell is_buffer]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
}

# Core area at the target utilization
set utilization $::env(FLOOR_UTILIZATION)
set aspect $::env(FLOOR_ASPECT_RATIO)
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# The die is aspect:1 and its margin holds the supply ring on every side.
# With margin m and die height H, (aspect*H - 2m)(H - 2m) = core area, so
# H = (m (1 + aspect) + sqrt(m^2 (1 - aspect)^2 + aspect A)) / aspect.
set site_width 0.48
set row_height 3.78
set margin $::env(FLOOR_MARGIN)
set margin_x [expr {ceil($margin / $site_width) * $site_width}]
set margin_y [expr {ceil($margin / $row_height) * $row_height}]

# The outline was frozen at RTL freeze, and later RTL changes keep it
if {[info exists ::env(FLOOR_CORE_SIZE)]} {
  lassign $::env(FLOOR_CORE_SIZE) core_width core_height
} else {
  set m [expr {($margin_x + $margin_y) / 2.0}]
  set die_height [expr {($m * (1 + $aspect) + sqrt($m * $m * (1 - $aspect) ** 2 + $aspect * $core_area)) / $aspect}]
  set die_width [expr {$aspect * $die_height}]

  # Core on whole sites and rows, so that rows, tracks and macros line up with it
  set core_width [expr {round(($die_width - 2 * $margin_x) / $site_width) * $site_width}]
  set core_height [expr {round(($die_height - 2 * $margin_y) / $row_height) * $row_height}]
}
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]

puts [format "Floorplan: cells %.0f um2 without buffers, macros %.0f um2" $cell_area $macro_area]
puts [format "Floorplan: core %.2f x %.2f um at %.1f%%, die %.2f x %.2f um (%.3f:1)" \
  $core_width $core_height [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  $die_width $die_height [expr {$die_width / $die_height}]]
