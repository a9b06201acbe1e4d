# Clock routing rules, ahead of global routing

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
