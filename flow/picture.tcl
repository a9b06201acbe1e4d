# Instance boxes of a stage's database, by unit, for the layout picture
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]

set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  if {[[$inst getMaster] isBlock]} {
    set kind macro
  } elseif {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
    set kind diode
  } elseif {[string match *capture_q* [$inst getName]]} {
    set kind capture
  } else {
    set kind [lindex [split [$inst getName] /] 0]
    if {[string match g_bank* $kind]} {
      set kind bank
    } elseif {![string match u_* $kind]} {
      set kind other
    }
  }
  set box [$inst getBBox]
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
