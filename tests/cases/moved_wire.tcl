# Bad repair: one net that the repair did not touch has its wire moved (openroad -exit -no_init)
# The untouched-net check must fail on it with untouched.
#
# The net is the first by name, among the routed signal nets whose pins,
# cells and wire are the same before and after the repair, and its wire is
# moved one Metal1 row (0.42 um) up.

source [file join [file dirname [info script]] .. .. flow wires.tcl]
set before_db [odb::dbDatabase_create]
odb::read_db $before_db $::env(UNTOUCHED_BEFORE)
set before [[$before_db getChip] getBlock]
read_db $::env(UNTOUCHED_AFTER)
set block [ord::get_db_block]

proc state {block net} {
  set pins [lmap iterm [$net getITerms] {
    set inst [$iterm getInst]
    list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation]
  }]
  return [list [lsort $pins] [raw [$net getWire]]]
}

set chosen ""
foreach name [lsort [lmap net [$block getNets] {$net getName}]] {
  set net [$block findNet $name]
  set old [$before findNet $name]
  if {[$net isSpecial] || [$net getWire] eq "NULL" || $old eq "NULL" || [$old getWire] eq "NULL"} continue
  if {[llength [$net getITerms]] < 2} continue
  if {[state $block $net] eq [state $before $old]} {
    set chosen $net
    break
  }
}
if {$chosen eq ""} { error "moved_wire: no untouched routed net" }

set records {}
foreach record [decode [$chosen getWire]] {
  if {[lindex $record 0] in {POINT POINT_EXT}} {
    lset record 3 [expr {[lindex $record 3] + 420}]
  }
  lappend records $record
}
encode [$chosen getWire] $records {}
puts "moved_wire: [$chosen getName] moved 0.42 um up"
write_db $::env(BAD_ODB)
