# Input registers at their pins

# The metadata registers feed a short pipeline that runs east to the result
# pins, and global placement left them in the middle of the die, 1.4 mm from
# the rest of their gated clock tree, which made them the latest sinks by
# 0.2 ns. Every register that takes a parser input straight on its D pin is
# placed in the row level with that pin against the west core edge, and held
# there while the rest is placed.
set block [ord::get_db_block]
set core [$block getCoreArea]

set west_rows {}
foreach row [$block getRows] {
  if {[[$row getBBox] xMin] == [$core xMin]} {
    lappend west_rows $row
  }
}

set row_fill [dict create]
set placed 0
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || ![string match hdr_* [$bterm getName]]} continue
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getMTerm] getName] ne "D"} continue
    set flop [$iterm getInst]
    set row ""
    foreach candidate $west_rows {
      set box [$candidate getBBox]
      if {$pin_y >= [$box yMin] && $pin_y < [$box yMax]} {
        set row $candidate
      }
    }
    if {$row eq ""} {
      lappend missing [$flop getName]
      continue
    }
    set x [expr {[dict exists $row_fill [$row getName]] ? [dict get $row_fill [$row getName]] : [$core xMin]}]
    $flop setOrient [$row getOrient]
    $flop setLocation $x [[$row getBBox] yMin]
    $flop setPlacementStatus FIRM
    dict set row_fill [$row getName] [expr {$x + [[$flop getMaster] getWidth]}]
    incr placed
  }
}
if {[llength $missing]} {
  error "no west row level with the pins of [llength $missing] input registers: [lrange $missing 0 4]"
}
puts "Input registers: $placed placed against the west edge at their pins"
