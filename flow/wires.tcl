# Wire records and shapes shared by the steps that route nets again after
# the detailed route (flow/trunk_width.tcl, flow/patch_route.tcl and
# flow/route_repair_round.tcl)
#
# A wire is read as one record per decoder step. Records hold database
# objects within a session (decode, encode) and names across sessions
# (records_of, copy_routed), since a net routed in a session from the DEF is
# copied into the database by name.

# Wire records, one per decoder step, with each path's rule on the path
proc decode {wire} {
  set records {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while 1 {
    set op [$decoder next]
    switch -- $op {
      0 { lappend records [list PATH [$decoder getLayer] [$decoder getWireType] NULL] }
      1 { lappend records [list JUNCTION [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType] NULL] }
      2 { lappend records [list SHORT [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType] NULL] }
      3 { lappend records [list VWIRE [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType] NULL] }
      4 { lappend records [list POINT [$decoder getJunctionId] {*}[$decoder getPoint]] }
      5 { lappend records [list POINT_EXT [$decoder getJunctionId] {*}[$decoder getPoint_ext]] }
      6 { lappend records [list VIA [$decoder getJunctionId] [$decoder getVia]] }
      7 { lappend records [list TECH_VIA [$decoder getJunctionId] [$decoder getTechVia]] }
      8 {
        # The wrapper can't return a patch, so it is read from the wire's
        # data at the step's index
        set index [$decoder getJunctionId]
        set deltas {}
        for {set i 0} {$i < 4} {incr i} { lappend deltas [$wire getData [expr {$index + $i}]] }
        lappend records [list RECT {*}$deltas]
      }
      9 { lappend records [list ITERM [$decoder getITerm]] }
      10 { lappend records [list BTERM [$decoder getBTerm]] }
      11 {
        if {[lindex $records end 0] ni {PATH JUNCTION SHORT VWIRE}} {
          error "wires: rule without a path in [[$wire getNet] getName]"
        }
        lset records end end [$decoder getRule]
      }
      12 break
      default { error "wires: step $op not handled in [[$wire getNet] getName]" }
    }
  }
  return $records
}

# Write the records back, with the layer rule on the paths listed in widen
proc encode {wire records widen} {
  global layer_rules
  set ids [dict create]
  set points [dict create]
  set at {}
  foreach record $records {
    switch -- [lindex $record 0] {
      POINT - POINT_EXT { set at [lrange $record 2 3]; dict set points [lindex $record 1] $at }
      VIA - TECH_VIA { dict set points [lindex $record 1] $at }
      JUNCTION - SHORT - VWIRE { if {[dict exists $points [lindex $record 1]]} { set at [dict get $points [lindex $record 1]] } }
    }
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set index 0
  foreach record $records {
    set kind [lindex $record 0]
    if {$kind in {PATH JUNCTION SHORT VWIRE}} {
      set path_rule [lindex $record end]
      if {$index in $widen} {
        set path_rule [dict get $layer_rules [[lindex $record end-2] getName]]
      }
    }
    switch -- $kind {
      PATH {
        lassign $record - layer type
        if {$path_rule eq "NULL"} { $encoder newPath $layer $type } else { $encoder newPath $layer $type $path_rule }
      }
      JUNCTION {
        lassign $record - id layer type
        set id [dict get $ids $id]
        if {$path_rule eq "NULL"} { $encoder newPath $id $type } else { $encoder newPath $id $type $path_rule }
      }
      SHORT {
        lassign $record - id layer type
        set id [dict get $ids $id]
        if {$path_rule eq "NULL"} { $encoder newPathShort $id $layer $type } else { $encoder newPathShort $id $layer $type $path_rule }
      }
      VWIRE {
        lassign $record - id layer type
        set id [dict get $ids $id]
        if {$path_rule eq "NULL"} { $encoder newPathVirtualWire $id $layer $type } else { $encoder newPathVirtualWire $id $layer $type $path_rule }
      }
      POINT {
        # A path from a junction starts at the junction's point, which the
        # decoder also returns as a point of its own
        lassign $record - old x y
        if {$index > 0 && [lindex $records $index-1 0] eq "JUNCTION" && [dict exists $points [lindex $records $index-1 1]]
            && [dict get $points [lindex $records $index-1 1]] eq [list $x $y]} {
          dict set ids $old [dict get $ids [lindex $records $index-1 1]]
        } else {
          dict set ids $old [$encoder addPoint $x $y]
        }
      }
      POINT_EXT { lassign $record - old x y ext; dict set ids $old [$encoder addPoint $x $y $ext] }
      VIA { lassign $record - old via; dict set ids $old [$encoder addVia $via] }
      TECH_VIA { lassign $record - old via; dict set ids $old [$encoder addTechVia $via] }
      RECT { lassign $record - x1 y1 x2 y2; $encoder addRect $x1 $y1 $x2 $y2 }
      ITERM { $encoder addITerm [lindex $record 1] }
      BTERM { $encoder addBTerm [lindex $record 1] }
    }
    incr index
  }
  $encoder end
}

# Raw wire data without the properties that an extraction leaves in the
# wire, which draw nothing and which the encoder does not write
proc raw {wire} {
  set raw {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    if {([$wire getOpcode $i] & 31) == 12} continue
    lappend raw [$wire getOpcode $i] [$wire getData $i]
  }
  return $raw
}

# The router's patches, which the path iterator leaves out, placed at the
# point before them on the layer of that point
proc patch_boxes {wire {layers ""}} {
  global widen_layers
  if {$layers eq ""} { set layers $widen_layers }
  set boxes {}
  set layer ""
  set x 0
  set y 0
  foreach record [decode $wire] {
    switch -- [lindex $record 0] {
      PATH - JUNCTION - SHORT - VWIRE { set layer [[lindex $record end-2] getName] }
      POINT - POINT_EXT { lassign [lrange $record 2 3] x y }
      VIA - TECH_VIA {
        set via [lindex $record 2]
        set bottom [[$via getBottomLayer] getName]
        set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
      }
      RECT {
        if {$layer ni $layers} continue
        lassign [lrange $record 1 4] x1 y1 x2 y2
        lappend boxes [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
      }
    }
  }
  return $boxes
}


# Shapes of a net's wire at their true width, patches included, as
# {via tech|block NAME X Y} and {box LAYER X1 Y1 X2 Y2}
proc held_shapes {net} {
  set shapes {}
  set iterator [odb::dbWirePathItr]
  $iterator begin [$net getWire]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $shape]} {
      set box [$shape cget -shape]
      set point [$shape cget -point]
      if {[$box isVia]} {
        set via [$box getTechVia]
        set kind tech
        if {$via eq "NULL"} {
          set via [$box getVia]
          set kind block
        }
        lappend shapes [list via $kind [$via getName] [$point getX] [$point getY]]
      } else {
        lappend shapes [list box [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [patch_boxes [$net getWire] [lmap layer [$::tech getLayers] {$layer getName}]] {
    lappend shapes [list box {*}$box]
  }
  return [lsort -unique $shapes]
}

# Wire records by name, for another session
proc records_of {wire} {
  set records {}
  foreach record [decode $wire] {
    set kind [lindex $record 0]
    switch -- $kind {
      PATH - JUNCTION - SHORT - VWIRE {
        set path_rule [lindex $record end]
        if {$path_rule ne "NULL"} { set path_rule [[$path_rule getNonDefaultRule] getName] }
        lappend records [list {*}[lrange $record 0 end-3] [[lindex $record end-2] getName] [lindex $record end-1] $path_rule]
      }
      VIA - TECH_VIA { lappend records [list $kind [lindex $record 1] [[lindex $record 2] getName]] }
      ITERM {
        set iterm [lindex $record 1]
        lappend records [list ITERM [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
      BTERM { lappend records [list BTERM [[lindex $record 1] getName]] }
      default { lappend records $record }
    }
  }
  return $records
}

# Records by name back to objects of this database
proc resolve_records {name records} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set resolved {}
  foreach record $records {
    set kind [lindex $record 0]
    switch -- $kind {
      PATH - JUNCTION - SHORT - VWIRE {
        set layer [$tech findLayer [lindex $record end-2]]
        set path_rule [lindex $record end]
        if {$path_rule ne "NULL"} {
          set path_rule [[$block findNonDefaultRule $path_rule] getLayerRule $layer]
        }
        lappend resolved [list {*}[lrange $record 0 end-3] $layer [lindex $record end-1] $path_rule]
      }
      VIA {
        set via [$block findVia [lindex $record 2]]
        if {$via eq "NULL"} { error "wires: no via [lindex $record 2] for $name" }
        lappend resolved [list VIA [lindex $record 1] $via]
      }
      TECH_VIA {
        set via [$tech findVia [lindex $record 2]]
        if {$via eq "NULL"} { error "wires: no via [lindex $record 2] for $name" }
        lappend resolved [list TECH_VIA [lindex $record 1] $via]
      }
      ITERM {
        lassign $record - inst_name mterm_name
        lappend resolved [list ITERM [[$block findInst $inst_name] findITerm $mterm_name]]
      }
      BTERM { lappend resolved [list BTERM [$block findBTerm [lindex $record 1]]] }
      default { lappend resolved $record }
    }
  }
  return $resolved
}

# The wires in a file that flow/patch_route.tcl wrote, copied into this
# database by name. A net that allowed (a dict of net names) does not hold
# stops the copy. Returns the names copied.
proc copy_routed {routed_file allowed} {
  set block [ord::get_db_block]
  set routed {}
  source $routed_file
  set copied {}
  foreach {name records} $routed {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![dict exists $allowed $name]} {
      error "wires: routed net $name is not one that may move"
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} { set wire [odb::dbWire_create $net] }
    encode $wire [resolve_records $name $records] {}
    lappend copied $name
  }
  return $copied
}

# Held nets and the nets to route again, for flow/patch_route.tcl
proc write_held_file {file held_nets reroute_names} {
  set channel [open $file w]
  foreach net $held_nets {
    puts $channel [list lappend held [$net getName] [held_shapes $net]]
  }
  puts $channel [list set reroute $reroute_names]
  close $channel
}
