# Read capture beside the A_DOUT pins

# A_DOUT arrives 6.4 to 6.6 ns after the macro clock at the slow corner, so
# each bit drives one gate placed at its pin, and the gate one capture flop
# right behind it. Both are found from the pin, placed in the row level with
# it just outside the macro's row gap, and held while the rest is placed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Rows by their lower edge
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] $row]
}

# The legal x of a site left edge at or beyond a position, away from the macro
proc site_x {row position direction} {
  set origin [lindex [$row getOrigin] 0]
  set width [[$row getSite] getWidth]
  set steps [expr {($position - $origin) / double($width)}]
  set steps [expr {$direction > 0 ? int(ceil($steps)) : int(floor($steps))}]
  return [expr {$origin + $steps * $width}]
}

set ::capture_cells {}
set missing {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]]} {
      continue
    }

    # The one gate on the pin and the one flop on the gate
    set gate ""
    set flop ""
    set loads {}
    foreach load [[$iterm getNet] getITerms] {
      if {$load ne $iterm} {
        lappend loads $load
      }
    }
    if {[llength $loads] == 1} {
      set gate [[lindex $loads 0] getInst]
      foreach output [$gate getITerms] {
        if {[$output getIoType] ne "OUTPUT"} {
          continue
        }
        set sinks {}
        foreach sink [[$output getNet] getITerms] {
          if {$sink ne $output} {
            lappend sinks $sink
          }
        }
        if {[llength $sinks] == 1 && [[[lindex $sinks 0] getMTerm] getName] eq "D"} {
          set flop [[lindex $sinks 0] getInst]
        }
      }
    }
    if {$flop eq ""} {
      lappend missing "[$inst getName]/[[$iterm getMTerm] getName]"
      continue
    }

    # Row level with the pin, on the channel side of the macro
    set pin [$iterm getBBox]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set east [expr {[$pin xMin] > ([$box xMin] + [$box xMax]) / 2}]
    set row ""
    foreach entry $rows {
      lassign $entry row_y row_llx row_urx candidate
      set height [[$candidate getSite] getHeight]
      set beside [expr {$east ? $row_llx >= [$box xMax] && $row_llx - [$box xMax] < 20 * $dbu
                               : $row_urx <= [$box xMin] && [$box xMin] - $row_urx < 20 * $dbu}]
      if {$beside && $pin_y >= $row_y && $pin_y < $row_y + $height} {
        set row $candidate
        set row_edge [expr {$east ? $row_llx : $row_urx}]
      }
    }
    if {$row eq ""} {
      lappend missing "[$inst getName]/[[$iterm getMTerm] getName] (no row)"
      continue
    }

    # Gate against the row end, flop beyond it
    set gate_width [[$gate getMaster] getWidth]
    set flop_width [[$flop getMaster] getWidth]
    if {$east} {
      set gate_x [site_x $row $row_edge 1]
      set flop_x [expr {$gate_x + $gate_width}]
    } else {
      set gate_x [site_x $row [expr {$row_edge - $gate_width}] -1]
      set flop_x [expr {$gate_x - $flop_width}]
    }
    set row_y [[$row getBBox] yMin]
    foreach cell [list $gate $flop] x [list $gate_x $flop_x] {
      $cell setOrient [$row getOrient]
      $cell setLocation $x $row_y
      $cell setPlacementStatus FIRM
      lappend ::capture_cells $cell
    }
  }
}

puts "Capture: [expr {[llength $::capture_cells] / 2}] gate and flop pairs placed at their A_DOUT pins"
if {[llength $missing]} {
  error "no single gate and capture flop at [llength $missing] A_DOUT pins: [lrange $missing 0 4]"
}
