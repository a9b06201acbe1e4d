# Read-back of the abstract LEF against the final database (openroad -exit -no_init)

set ::check_name view_check_lef
source [file join [file dirname [info script]] check_common.tcl]

set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : ""}]
set lef_file [expr {[info exists ::env(CHECK_LEF)] ? $::env(CHECK_LEF) : ""}]
foreach file [list $odb_file $lef_file] {
  if {$file eq "" || ![file exists $file]} {
    judge inputs 0 "missing input '$file' (set CHECK_ODB and CHECK_LEF)"
    finish
  }
}

read_db $odb_file
set block [ord::get_db_block]
set die [$block getDieArea]
if {[catch {read_lef $lef_file} message]} {
  judge lef_read 0 "$lef_file does not read: $message"
  finish
}
set master [[ord::get_db] findMaster [$block getName]]
if {$master eq "NULL"} {
  judge lef_read 0 "$lef_file has no macro [$block getName]"
  finish
}
judge lef_read [expr {[$master getType] eq "BLOCK"}] "macro [$master getName] of class [$master getType]"
judge size [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}] \
  "[$master getWidth] x [$master getHeight] against the die's [$die dx] x [$die dy] (database units)"

proc boxes {shapes} {
  set found {}
  foreach box $shapes {
    lappend found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $found]
}

proc overlaps {a b} {
  lassign $a al ax0 ay0 ax1 ay1
  lassign $b bl bx0 by0 bx1 by1
  return [expr {$al eq $bl && $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Pins as placed
set wrong {}
set pin_shapes {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    lappend wrong "$name missing"
    continue
  }
  set placed {}
  foreach bpin [$bterm getBPins] { lappend placed {*}[boxes [$bpin getBoxes]] }
  set placed [lsort $placed]
  set written {}
  foreach mpin [$mterm getMPins] { lappend written {*}[boxes [$mpin getGeometry]] }
  set written [lsort $written]
  if {$placed ne $written} { lappend wrong "$name at [lindex $written 0], placed [lindex $placed 0]" }
  if {[$mterm getIoType] ne [$bterm getIoType]} { lappend wrong "$name [$mterm getIoType], placed [$bterm getIoType]" }
  set use [expr {[$bterm getSigType] in {POWER GROUND} ? [$bterm getSigType] : [[$bterm getNet] getSigType]}]
  if {[$mterm getSigType] ne $use} { lappend wrong "$name USE [$mterm getSigType], expected $use" }
  lappend pin_shapes {*}$written
}
set extra [expr {[llength [$master getMTerms]] - [llength [$block getBTerms]]}]
judge pins [expr {![llength $wrong] && $extra == 0}] \
  "[llength [$block getBTerms]] ports, [llength $wrong] differ ([lrange $wrong 0 2]), $extra extra pins"

# Supply pins
foreach net {VDD VSS} {
  set mterm [$master findMTerm $net]
  set layers {}
  if {$mterm ne "NULL"} {
    foreach mpin [$mterm getMPins] { lappend layers {*}[lmap box [boxes [$mpin getGeometry]] {lindex $box 0}] }
  }
  judge supply/$net [expr {[llength $layers] == 10 && [lsort -unique $layers] eq "TopMetal2"}] \
    "[llength $layers] shapes on [lsort -unique $layers]"
}

# Obstructions
set obstructions [boxes [$master getObstructions]]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  set count [llength [lsearch -all -index 0 $obstructions $layer]]
  judge obstruction/$layer [expr {$count > 0}] "$count rectangles"
}
set covered {}
foreach shape $pin_shapes {
  foreach box $obstructions {
    if {[overlaps $shape $box]} {
      lappend covered $shape
      break
    }
  }
}
judge pins_clear [expr {![llength $covered]}] \
  "[llength $covered] of [llength $pin_shapes] pin shapes under an obstruction ([lrange $covered 0 2])"

# Lower layers are obstructed over the whole block but for the pin cut-outs
set die_area [expr {double([$die dx]) * [$die dy]}]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set area 0.0
  foreach box [lsearch -all -inline -index 0 $obstructions $layer] {
    lassign $box name x0 y0 x1 y1
    set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
  }
  judge cover/$layer [expr {$area > 0.999 * $die_area && $area <= $die_area}] \
    [format "obstruction %.4f of the die" [expr {$area / $die_area}]]
}

# Upper layers carry the supply straps, which must lie under an
# obstruction or a pin of their own net at their centre and both ends
set open {}
set straps 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set own {}
  set mterm [$master findMTerm [$net getName]]
  if {$mterm ne "NULL"} {
    foreach mpin [$mterm getMPins] { lappend own {*}[boxes [$mpin getGeometry]] }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ni {TopMetal1 TopMetal2}} continue
      incr straps
      set layer [[$box getTechLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box getDX] > [$box getDY]} {
        set points [list [list [expr {[$box xMin] + 1}] $y] [list $x $y] [list [expr {[$box xMax] - 1}] $y]]
      } else {
        set points [list [list $x [expr {[$box yMin] + 1}]] [list $x $y] [list $x [expr {[$box yMax] - 1}]]]
      }
      foreach point $points {
        lassign $point px py
        set spot [list $layer $px $py [expr {$px + 1}] [expr {$py + 1}]]
        set hit 0
        foreach shape [concat $obstructions $own] {
          if {[overlaps $spot $shape]} {
            set hit 1
            break
          }
        }
        if {!$hit} { lappend open "[$net getName] $layer at $px $py" }
      }
    }
  }
}
judge cover/straps [expr {$straps > 0 && ![llength $open]}] \
  "$straps TopMetal1 and TopMetal2 straps, [llength $open] points open ([lrange $open 0 2])"

# Antenna areas
set input [open $lef_file]
set pin ""
set diffusion {}
foreach line [split [read $input] \n] {
  if {[regexp {^\s+PIN (\S+)} $line -> pin]} continue
  if {[regexp {^\s+ANTENNADIFFAREA } $line]} { lappend diffusion $pin }
}
close $input
set missing {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  if {[$mterm getIoType] eq "INPUT" && ![$mterm hasDefaultAntennaModel]} { lappend missing [$mterm getName] }
  if {[$mterm getIoType] eq "OUTPUT" && [$mterm getName] ni $diffusion} { lappend missing [$mterm getName] }
}
judge antenna [expr {![llength $missing]}] \
  "[llength $missing] signal pins without gate area (inputs) or diffusion area (outputs) ([lrange $missing 0 2])"
finish
