# Nets that a post-route repair did not touch keep their wires (openroad -exit -no_init)
#
# Compares the routed database ahead of the repair (UNTOUCHED_BEFORE) with
# the one after it (UNTOUCHED_AFTER). A net is touched when its pins
# changed, when it is new, when one of its cells is new, resized or moved,
# or when the repair routed it again as a neighbour of a changed net (the
# list in UNTOUCHED_NEIGHBOURS, which the repair writes beside its
# database). Every other signal net must keep its wire to the last word of
# the database's encoding, and every supply net its special wiring. Prints
# one PASS or FAIL line an item and exits 1 on any FAIL.

set ::check_name check_untouched
source [file join [file dirname [info script]] check_common.tcl]

proc load {path} {
  if {![file exists $path]} { error "check_untouched: no database $path" }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc wire_digest {wire} {
  if {$wire eq "NULL"} { return none }
  set words {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    lappend words [$wire getOpcode $i] [$wire getData $i]
  }
  return "[llength $words]:[zlib crc32 $words]"
}

proc swire_digest {net} {
  set words {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} { set via [$sbox getBlockVia] }
        lappend words via [$via getName] {*}[$sbox getViaXY]
      } else {
        lappend words [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] [$sbox getWireShapeType]
      }
    }
  }
  return "[llength $words]:[zlib crc32 $words]"
}

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]
  return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

set before [load $::env(UNTOUCHED_BEFORE)]
set after [load $::env(UNTOUCHED_AFTER)]

set neighbours_file [expr {[info exists ::env(UNTOUCHED_NEIGHBOURS)] ? $::env(UNTOUCHED_NEIGHBOURS) : ""}]
if {$neighbours_file eq "" || ![file exists $neighbours_file]} {
  error "check_untouched: no list of nets routed again at '$neighbours_file' (set UNTOUCHED_NEIGHBOURS)"
}
set neighbours [dict create]
set channel [open $neighbours_file]
foreach name [split [string trim [read $channel]] \n] {
  if {$name eq ""} continue
  if {[$after findNet $name] eq "NULL"} { error "check_untouched: $neighbours_file names no net of the database: $name" }
  dict set neighbours $name 1
}
close $channel

# Cells
set cells [dict create]
foreach inst [$before getInsts] { dict set cells [$inst getName] [cell_state $inst] }
set changed_cells [dict create]
set added 0
set resized 0
set moved 0
foreach inst [$after getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]} {
    incr added
    dict set changed_cells $name 1
    continue
  }
  set was [dict get $cells $name]
  if {[lindex $was 0] ne [[$inst getMaster] getName]} {
    incr resized
    dict set changed_cells $name 1
  } elseif {$was ne [cell_state $inst]} {
    incr moved
    dict set changed_cells $name 1
  }
}
set removed_cells 0
foreach inst [$before getInsts] {
  if {[$after findInst [$inst getName]] eq "NULL"} { incr removed_cells }
}

# Nets
set compared 0
set touched 0
set rerouted 0
set new_nets 0
set changed {}
set supply_changed {}
foreach net [$after getNets] {
  set name [$net getName]
  set old [$before findNet $name]
  if {$old eq "NULL"} {
    incr new_nets
    continue
  }
  if {[$net isSpecial] || [$old isSpecial]} {
    if {[$net isSpecial] != [$old isSpecial] || [swire_digest $net] ne [swire_digest $old]} {
      lappend supply_changed $name
    }
    continue
  }
  set is_touched [expr {[net_pins $net] ne [net_pins $old] || [dict exists $neighbours $name]}]
  foreach iterm [$net getITerms] {
    if {$is_touched} break
    set is_touched [dict exists $changed_cells [[$iterm getInst] getName]]
  }
  set same [expr {[wire_digest [$net getWire]] eq [wire_digest [$old getWire]]}]
  if {$is_touched} {
    incr touched
    if {!$same} { incr rerouted }
    continue
  }
  incr compared
  if {!$same} { lappend changed $name }
}
set removed_nets 0
foreach net [$before getNets] {
  if {[$after findNet [$net getName]] eq "NULL"} { incr removed_nets }
}

puts "note untouched: cells $added added, $removed_cells removed, $resized resized, $moved moved;\
  nets $touched touched ($rerouted with new wires, [dict size $neighbours] of them neighbours routed again), $new_nets new, $removed_nets removed"
judge untouched [expr {[llength $changed] == 0}] \
  "[llength $changed] of $compared nets that the repair did not touch have other wires[expr {[llength $changed] ? ": [join [lrange [lsort $changed] 0 19] {, }]" : ""}]"
judge supply [expr {[llength $supply_changed] == 0}] \
  "[llength $supply_changed] supply nets with other special wiring[expr {[llength $supply_changed] ? ": [join $supply_changed {, }]" : ""}]"
finish
