# Bank strips, channels and zones

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

# Banks in index order
set banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    error "macro [$inst getName] is not in a bank"
  }
  lappend banks [list $index $inst]
}
set banks [lsort -integer -index 0 $banks]
if {[llength $banks] != 16 || [lindex $banks 0 0] != 0 || [lindex $banks end 0] != 15} {
  error "expected banks 0 to 15, found [llength $banks] macros"
}

# The strips stand on end, so the master's height is the strip width.
set master [[lindex $banks 0 1] getMaster]
set strip_width [expr {[$master getHeight] / double($dbu)}]
set strip_height [expr {[$master getWidth] / double($dbu)}]

# Channel: about 25 um of capture flop, gate and pin access on each pin edge,
# and 70 um between them for the pair AND, the write decode and BIST compare,
# which leaves some 290 tracks on Metal2 and Metal4 for the address, control
# and pair-AND wires of the channel's four banks.
set channel 120.0
set back_gap 20.0
set middle_gap 60.0
set array_width [expr {8 * $strip_width + 4 * $channel + 2 * $back_gap + $middle_gap}]

# The core clock enters at the middle of the north edge and its trunk runs
# down the middle gap, so the strips are centred and the west and east zones
# take equal shares of the width that they leave.
set spare [expr {$core_urx - $core_llx - $array_width}]
if {$spare < 0} {
  error [format "core is %.1f um too narrow for the bank strips" [expr {-$spare}]]
}
set west_width [expr {$spare / 2.0}]

# Strip columns from west to east. Even columns face east and odd columns
# face west, so each channel has pins on both sides with equal A_DOUT bits
# opposite. The south row mirrors the north row across the spine.
set site_width 0.48
set x [expr {$core_llx + $west_width}]
set north_y [expr {$core_ury - $strip_height}]
set south_y $core_lly
for {set column 0} {$column < 8} {incr column} {
  set column_x [expr {round($x / $site_width) * $site_width}]
  if {$column % 2 == 0} {
    set orientations {R90 MYR90}
    set x [expr {$x + $strip_width + $channel}]
  } else {
    set orientations {MXR90 R270}
    set x [expr {$x + $strip_width + ($column == 3 ? $middle_gap : $back_gap)}]
  }
  foreach bank [list $column [expr {$column + 8}]] orient $orientations y [list $north_y $south_y] {
    set inst [lindex $banks $bank 1]
    $inst setOrient $orient
    $inst setLocation [expr {round($column_x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
  }
}

puts [format "Macros: west zone %.1f um, east zone %.1f um, spine %.1f um" \
  $west_width [expr {$spare - $west_width}] [expr {$core_ury - $core_lly - 2 * $strip_height}]]
