# Abstract LEF of the final database (openroad -exit -no_init)

set odb_file $::env(LEF_ODB)
set lef_file $::env(LEF_OUT)
set cell_lefs $::env(LEF_CELL_LEFS)

read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set design [$block getName]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  error "view_lef: the die does not start at the origin"
}

# Antenna areas of the cells' pins, from their LEFs
set gate_area [dict create]
set diff_area [dict create]
foreach file $cell_lefs {
  set input [open $file]
  set master ""
  set pin ""
  foreach line [split [read $input] \n] {
    if {[regexp {^MACRO (\S+)} $line -> master]} continue
    if {[regexp {^\s+PIN (\S+)} $line -> pin]} continue
    # A pin lists its gate or diffusion area once per layer, so the largest is taken
    foreach {keyword table} {ANTENNAGATEAREA gate_area ANTENNADIFFAREA diff_area} {
      if {[regexp "^\\s+$keyword (\\S+)" $line -> area]} {
        if {![dict exists [set $table] $master/$pin] || [dict get [set $table] $master/$pin] < $area} {
          dict set $table $master/$pin $area
        }
      }
    }
  }
  close $input
}

# Supply straps by net and layer
set straps [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict lappend straps [[$box getTechLayer] getName] [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Pins from the database
# Each pin shape is cut out of the obstruction on its layer with the layer's
# minimum spacing around it. Every other net's shape is at least that far
# from the pin, so the cut-out uncovers nothing but the pin's own wire. A
# supply pin's cut-out runs on to the nearer north or south die edge when no
# other supply net's strap lies between, because the routing keep-outs
# beside the straps would otherwise close the way in.
set cutouts [dict create]
set antenna [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set space [$layer getSpacing]
      set cutout [list \
        [expr {max([$box xMin] - $space, [$die xMin])}] [expr {max([$box yMin] - $space, [$die yMin])}] \
        [expr {min([$box xMax] + $space, [$die xMax])}] [expr {min([$box yMax] + $space, [$die yMax])}]]
      if {[$bterm getSigType] in {POWER GROUND}} {
        lassign $cutout x0 y0 x1 y1
        if {[$box yMin] - [$die yMin] < [$die yMax] - [$box yMax]} {
          set corridor [list $x0 [$die yMin] $x1 $y1]
        } else {
          set corridor [list $x0 $y0 $x1 [$die yMax]]
        }
        set free 1
        foreach strap [expr {[dict exists $straps [$layer getName]] ? [dict get $straps [$layer getName]] : {}}] {
          if {[lindex $strap 0] ne [[$bterm getNet] getName] && [overlaps $corridor [lrange $strap 1 end]]} {
            set free 0
          }
        }
        if {$free} { set cutout $corridor }
      }
      dict lappend cutouts [$layer getName] $cutout
    }
  }
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set gate 0.0
  set diff 0.0
  foreach iterm [[$bterm getNet] getITerms] {
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {[dict exists $gate_area $key]} { set gate [expr {$gate + [dict get $gate_area $key]}] }
    if {[dict exists $diff_area $key]} { set diff [expr {$diff + [dict get $diff_area $key]}] }
  }
  dict set antenna $name [list $gate $diff [$bterm getIoType] [[$bterm getNet] getSigType]]
}

# Rectangles of one set less the rectangles of another
proc subtract {rects holes} {
  foreach hole $holes {
    lassign $hole hx0 hy0 hx1 hy1
    set kept {}
    foreach rect $rects {
      lassign $rect x0 y0 x1 y1
      if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} {
        lappend kept $rect
        continue
      }
      if {$hy0 > $y0} { lappend kept [list $x0 $y0 $x1 $hy0] }
      if {$hy1 < $y1} { lappend kept [list $x0 $hy1 $x1 $y1] }
      set band0 [expr {max($y0, $hy0)}]
      set band1 [expr {min($y1, $hy1)}]
      if {$hx0 > $x0} { lappend kept [list $x0 $band0 $hx0 $band1] }
      if {$hx1 < $x1} { lappend kept [list $hx1 $band0 $x1 $band1] }
    }
    set rects $kept
  }
  return $rects
}

# The abstract as OpenROAD writes it
# Its obstructions merge the shapes of each layer that are less than a
# pitch apart. They are kept for TopMetal1 and TopMetal2, where the block
# leaves room between its stripes. Its pins stay as written.
set abstract_file $lef_file.abstract
write_abstract_lef -bloat_factor 1 $abstract_file
set input [open $abstract_file]
set abstract [split [read $input] \n]
close $input

set head {}
set pins {}
set top_obstructions [dict create]
set section head
foreach line $abstract {
  if {$section eq "head"} {
    if {[regexp {^\s+PIN } $line]} {
      set section pins
    } elseif {[regexp {^\s+(CLASS|FOREIGN|SIZE) } $line]} {
      lappend head $line
      continue
    } else {
      continue
    }
  }
  if {$section eq "pins"} {
    if {[regexp {^\s+OBS} $line]} {
      set section obstructions
      continue
    }
    lappend pins $line
    continue
  }
  if {[regexp {^\s+LAYER (\S+)} $line -> layer]} continue
  if {[regexp {^\s+POLYGON} $line]} {
    error "view_lef: polygon obstruction on $layer, only rectangles are handled"
  }
  if {[regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
    if {$layer in {TopMetal1 TopMetal2}} {
      dict lappend top_obstructions $layer [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
    }
  }
}
if {[llength $head] != 3 || ![llength $pins]} {
  error "view_lef: $abstract_file does not hold the expected macro header and pins"
}

# Pins, with clock use and antenna areas
set lines [list "VERSION 5.8 ;" "BUSBITCHARS \"\[\]\" ;" "DIVIDERCHAR \"/\" ;" \
  "UNITS" "    DATABASE MICRONS $dbu ;" "END UNITS" "" "MACRO $design"]
foreach keyword {CLASS FOREIGN ORIGIN SIZE} {
  if {$keyword eq "ORIGIN"} {
    lappend lines "  ORIGIN 0 0 ;"
  } else {
    lappend lines [lsearch -inline -regexp $head "^\\s+$keyword "]
  }
}
set pin ""
foreach line $pins {
  if {[regexp {^\s+PIN (\S+)} $line -> pin]} {
    lappend lines $line
    continue
  }
  if {[regexp {^(\s+)USE SIGNAL ;} $line -> indent] && [dict exists $antenna $pin]} {
    lassign [dict get $antenna $pin] gate diff direction type
    lappend lines [expr {$type eq "CLOCK" ? "${indent}USE CLOCK ;" : $line}]
    if {$gate > 0} { lappend lines [format "%sANTENNAGATEAREA %.4f ;" $indent $gate] }
    if {$diff > 0} { lappend lines [format "%sANTENNADIFFAREA %.4f ;" $indent $diff] }
    continue
  }
  lappend lines $line
}

# Obstructions
lappend lines "  OBS"
set whole [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  if {$layer in {TopMetal1 TopMetal2}} {
    if {![dict exists $top_obstructions $layer]} {
      error "view_lef: the abstract has no $layer obstruction"
    }
    set rects [dict get $top_obstructions $layer]
  } else {
    set rects $whole
  }
  if {[dict exists $cutouts $layer]} {
    set rects [subtract $rects [dict get $cutouts $layer]]
  }
  lappend lines "    LAYER $layer ;"
  foreach rect [lsort -integer -index 1 [lsort -integer -index 0 $rects]] {
    lappend lines [format "      RECT %s ;" [join [lmap value $rect {expr {$value / double($dbu)}}]]]
  }
}
lappend lines "  END" "END $design" "" "END LIBRARY"

set output [open $lef_file w]
puts $output [join $lines \n]
close $output
file delete $abstract_file
puts "view_lef: [dict size $antenna] signal pins, obstructions on Metal1 to TopMetal2, written to $lef_file"
