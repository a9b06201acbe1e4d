# Routing rules, ahead of global routing

# Clock nets take Metal4 and Metal5, the least resistive of the thin layers,
# as the tree was balanced on them.
set_routing_layers -clock Metal4-Metal5

# Every clock net above the leaves takes twice the minimum width and spacing
# over its whole length, for the same 15-year life as the supply. The leaf
# nets, which reach the register and macro clock pins, keep the default rule.
set block [ord::get_db_block]
create_ndr -name clock_double -width {*2} -spacing {*2}

proc drives_sink {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} { return 1 }
    if {[get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] is_register_clock]} { return 1 }
  }
  return 0
}

# Clock nets from each clock port, through buffers, inverters and clock gates
proc passes_clock {iterm} {
  set library_cell [sta::find_liberty_cell [[[$iterm getInst] getMaster] getName]]
  if {$library_cell ne "NULL" && ([$library_cell is_buffer] || [$library_cell is_inverter])} {
    return 1
  }
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] is_clock]
}

set pending {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend pending [[$block findBTerm [get_full_name $source]] getNet]
  }
}
set trunk_nets 0
set leaf_nets 0
set seen [dict create]
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  if {[drives_sink $net]} {
    incr leaf_nets
  } else {
    assign_ndr -ndr clock_double -net [$net getName]
    incr trunk_nets
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [[[$iterm getInst] getMaster] isBlock]} continue
    if {[get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] is_register_clock]} continue
    if {![passes_clock $iterm]} continue
    foreach output [[$iterm getInst] getITerms] {
      if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}
puts "Clock rules: $trunk_nets nets above the leaves at twice the minimum width and spacing, $leaf_nets leaf nets"

# TopMetal2 spacing to wide straps
# The kit's rule TM2.bR asks 5 um between TopMetal2 lines where one is wider
# than 2.5 um over a parallel run of 50 um, and the technology LEF gives the
# router only its 2 um. Signal wires are kept 5 um off every wide supply
# strap by a routing obstruction along each side.
set tech_layer [[ord::get_db_tech] findLayer TopMetal2]
set dbu [$block getDbUnitsPerMicron]
set wide [expr {round(2.5 * $dbu)}]
set clearance [expr {round(5.0 * $dbu)}]
set die [$block getDieArea]
set keepouts 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $tech_layer} continue
      if {min([$box getDX], [$box getDY]) <= $wide} continue
      if {[$box getDX] > [$box getDY]} {
        set sides [list [list [$box xMin] [expr {[$box yMin] - $clearance}] [$box xMax] [$box yMin]] \
                        [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $clearance}]]]
      } else {
        set sides [list [list [expr {[$box xMin] - $clearance}] [$box yMin] [$box xMin] [$box yMax]] \
                        [list [$box xMax] [$box yMin] [expr {[$box xMax] + $clearance}] [$box yMax]]]
      }
      foreach side $sides {
        lassign $side x0 y0 x1 y1
        set x0 [expr {max($x0, [$die xMin])}]
        set y0 [expr {max($y0, [$die yMin])}]
        set x1 [expr {min($x1, [$die xMax])}]
        set y1 [expr {min($y1, [$die yMax])}]
        if {$x1 <= $x0 || $y1 <= $y0} continue
        odb::dbObstruction_create $block $tech_layer $x0 $y0 $x1 $y1
        incr keepouts
      }
    }
  }
}
puts "Routing rules: $keepouts TopMetal2 keep-outs beside wide supply straps"

# Antenna diodes at the SRAMs' pins, placed before any wire is drawn
source [file join [file dirname [info script]] macro_diodes.tcl]
