# Clock trunk width after detailed routing (openroad -exit -no_init)
#
# The detailed router tapers a net with a non-default rule to the default
# width near every pin that it reaches, so the clock nets above the leaves
# keep Metal2 pieces of 0.2 um, 1 to 2.3 um long, between the pin's via and
# the wide wire. Each tapered path with a wire segment is re-encoded here
# with the net's rule, one path at a time, and is kept only if every shape
# that it adds keeps the kit's spacing to any other shape on its layer:
# 0.21 um (Mn.b), or 0.24 um along a parallel run of over 1 um, since the
# widened piece is wider than 0.39 um (Mn.e). The router's
# own checker does not see these widths, so the spacing is measured here on
# the database's shapes, and the kit's deck judges the GDS at sign-off.

set in_odb $::env(TRUNK_IN)
set out_odb $::env(TRUNK_OUT)
set rule_name clock_double
set widen_layers {Metal2 Metal3 Metal4 Metal5}
set spacing_um 0.24
set plain_spacing_um 0.21
set parallel_run_um 1.0
set bucket_um 2.0

read_db $in_odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set spacing [expr {round($spacing_um * $dbu)}]
set plain_spacing [expr {round($plain_spacing_um * $dbu)}]
set parallel_run [expr {round($parallel_run_um * $dbu)}]
set bucket [expr {round($bucket_um * $dbu)}]

set rule [$block findNonDefaultRule $rule_name]
if {$rule eq "NULL"} { error "trunk_width: no $rule_name rule" }
set layer_rules [dict create]
foreach layer_name $widen_layers {
  set layer_rule [$rule getLayerRule [$tech findLayer $layer_name]]
  if {$layer_rule eq "NULL"} { error "trunk_width: $rule_name has no rule on $layer_name" }
  dict set layer_rules $layer_name $layer_rule
}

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
          error "trunk_width: rule without a path in [[$wire getNet] getName]"
        }
        lset records end end [$decoder getRule]
      }
      12 break
      default { error "trunk_width: step $op not handled in [[$wire getNet] getName]" }
    }
  }
  return $records
}

# Write the records back, with the layer rule on the paths listed in widen
proc encode {wire records widen} {
  global layer_rules
  set ids [dict create]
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
      POINT { lassign $record - old x y; dict set ids $old [$encoder addPoint $x $y] }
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

proc raw {wire} {
  set raw {}
  for {set i 0} {$i < [$wire length]} {incr i} { lappend raw [$wire getOpcode $i] [$wire getData $i] }
  return $raw
}

# Tapered paths that draw a wire segment on a widened layer
proc tapered_paths {records} {
  global widen_layers
  set paths {}
  set current -1
  set points 0
  set index 0
  foreach record $records {
    set kind [lindex $record 0]
    if {$kind in {PATH JUNCTION SHORT VWIRE}} {
      set current -1
      set points [expr {$kind eq "PATH" ? 0 : 1}]
      if {[lindex $record end] eq "NULL" && [[lindex $record end-2] getName] in $widen_layers} {
        set current $index
      }
    } elseif {$kind in {POINT POINT_EXT}} {
      incr points
      if {$current >= 0 && $points >= 2 && $current ni $paths} { lappend paths $current }
    } elseif {$kind in {VIA TECH_VIA}} {
      set points 1
    }
    incr index
  }
  return $paths
}

# Shapes of a wire on the widened layers, as {layer x1 y1 x2 y2}
proc layer_boxes {via origin_x origin_y} {
  global widen_layers
  set boxes {}
  foreach box [$via getBoxes] {
    set layer [[$box getTechLayer] getName]
    if {$layer ni $widen_layers} continue
    lappend boxes [list $layer [expr {[$box xMin] + $origin_x}] [expr {[$box yMin] + $origin_y}] \
                       [expr {[$box xMax] + $origin_x}] [expr {[$box yMax] + $origin_y}]]
  }
  return $boxes
}

proc wire_boxes {wire} {
  global widen_layers
  set boxes {}
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getVia] }
        set point [$shape cget -point]
        lappend boxes {*}[layer_boxes $via [$point getX] [$point getY]]
      } elseif {[[$box getTechLayer] getName] in $widen_layers} {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort -unique [concat $boxes [patch_boxes $wire]]]
}

# The router's patches, which the path iterator leaves out, placed at the
# point before them on the layer of that point
proc patch_boxes {wire} {
  global widen_layers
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
        if {$layer ni $widen_layers} continue
        lassign [lrange $record 1 4] x1 y1 x2 y2
        lappend boxes [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
      }
    }
  }
  return $boxes
}

# Shape index over the buckets near the tapered pieces
proc buckets_of {x1 y1 x2 y2} {
  global bucket spacing
  set keys {}
  for {set i [expr {($x1 - $spacing) / $bucket}]} {$i <= ($x2 + $spacing) / $bucket} {incr i} {
    for {set j [expr {($y1 - $spacing) / $bucket}]} {$j <= ($y2 + $spacing) / $bucket} {incr j} {
      lappend keys $i,$j
    }
  }
  return $keys
}

proc index_add {owner box} {
  global index
  lassign $box layer x1 y1 x2 y2
  foreach key [buckets_of $x1 $y1 $x2 $y2] {
    if {[dict exists $index $key]} { dict lappend index $key [list $owner {*}$box] }
  }
}

proc index_remove {owner boxes} {
  global index
  foreach box $boxes {
    lassign $box layer x1 y1 x2 y2
    set entry [list $owner {*}$box]
    foreach key [buckets_of $x1 $y1 $x2 $y2] {
      if {![dict exists $index $key]} continue
      set entries [dict get $index $key]
      set at [lsearch -exact $entries $entry]
      if {$at >= 0} { dict set index $key [lreplace $entries $at $at] }
    }
  }
}

# The first shape that a new box comes too close to, or none
proc touches {a b} {
  lassign $a - x1 y1 x2 y2
  lassign $b - a1 b1 a2 b2
  return [expr {$a1 <= $x2 && $x1 <= $a2 && $b1 <= $y2 && $y1 <= $b2}]
}

proc conflict {owner box replaced {joins {}}} {
  global index spacing plain_spacing parallel_run
  lassign $box layer x1 y1 x2 y2
  set limit [expr {$spacing * $spacing}]
  set plain_limit [expr {$plain_spacing * $plain_spacing}]
  foreach key [buckets_of $x1 $y1 $x2 $y2] {
    if {![dict exists $index $key]} continue
    foreach entry [dict get $index $key] {
      lassign $entry other other_layer a1 b1 a2 b2
      if {$other_layer ne $layer} continue
      if {$other eq $owner && [lrange $entry 1 end] in $replaced} continue
      set dx [expr {max(0, $a1 - $x2, $x1 - $a2)}]
      set dy [expr {max(0, $b1 - $y2, $y1 - $b2)}]
      set distance [expr {$dx * $dx + $dy * $dy}]
      # Shapes of the same net that touch merge with the new box, as do those
      # that a patch joins to it
      if {$other eq $owner && $distance == 0} continue
      if {$distance >= $limit} continue
      if {$other eq $owner} {
        set joined 0
        foreach join $joins {
          if {[touches $join $box] && [touches $join [lrange $entry 1 end]]} { set joined 1; break }
        }
        if {$joined} continue
      }
      if {$distance < $plain_limit} { return $entry }
      # Between the two spacings only a parallel run over 1 um counts
      if {$dx > 0 && $dy > 0} continue
      if {$dx > 0} {
        set run [expr {min($y2, $b2) - max($y1, $b1)}]
      } else {
        set run [expr {min($x2, $a2) - max($x1, $a1)}]
      }
      if {$run > $parallel_run} { return $entry }
    }
  }
  return ""
}

# Clock nets with the rule and their tapered paths
set nets {}
foreach net [$block getNets] {
  set net_rule [$net getNonDefaultRule]
  if {$net_rule eq "NULL" || [$net_rule getName] ne $rule_name || [$net getWire] eq "NULL"} continue
  set records [decode [$net getWire]]
  set paths [tapered_paths $records]
  if {![llength $paths]} continue
  set before [raw [$net getWire]]
  encode [$net getWire] $records {}
  if {[raw [$net getWire]] ne $before} { error "trunk_width: re-encoding [$net getName] unchanged gives another wire" }
  lappend nets [list $net $records $paths]
}

# Buckets around every narrow piece of those nets
set index [dict create]
set candidates 0
foreach item $nets {
  lassign $item net records paths
  incr candidates [llength $paths]
  foreach box [wire_boxes [$net getWire]] {
    lassign $box layer x1 y1 x2 y2
    if {min($x2 - $x1, $y2 - $y1) >= 2 * [[$tech findLayer $layer] getWidth]} continue
    foreach key [buckets_of [expr {$x1 - $bucket}] [expr {$y1 - $bucket}] [expr {$x2 + $bucket}] [expr {$y2 + $bucket}]] {
      dict set index $key {}
    }
  }
}

# Routed wires, supply wires and vias, pins and obstructions near them
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    foreach box [wire_boxes [$net getWire]] { index_add [$net getId] $box }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} { set via [$sbox getBlockVia] }
        lassign [$sbox getViaXY] x y
        foreach box [layer_boxes $via $x $y] { index_add [$net getId] $box }
      } elseif {[[$sbox getTechLayer] getName] in $widen_layers} {
        index_add [$net getId] [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
}
proc transform_box {orient origin x1 y1 x2 y2} {
  lassign $origin ox oy
  set xs {}
  set ys {}
  foreach {x y} [list $x1 $y1 $x2 $y2] {
    switch -- $orient {
      R0 { set point [list $x $y] }
      R90 { set point [list [expr {-$y}] $x] }
      R180 { set point [list [expr {-$x}] [expr {-$y}]] }
      R270 { set point [list $y [expr {-$x}]] }
      MY { set point [list [expr {-$x}] $y] }
      MYR90 { set point [list [expr {-$y}] [expr {-$x}]] }
      MX { set point [list $x [expr {-$y}]] }
      MXR90 { set point [list $y $x] }
      default { error "trunk_width: orientation $orient" }
    }
    lappend xs [expr {[lindex $point 0] + $ox}]
    lappend ys [expr {[lindex $point 1] + $oy}]
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

foreach inst [$block getInsts] {
  set bbox [$inst getBBox]
  set near 0
  foreach key [buckets_of [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] {
    if {[dict exists $index $key]} { set near 1; break }
  }
  if {!$near} continue
  set master [$inst getMaster]
  set orient [$inst getOrient]
  set origin [$inst getOrigin]
  # The master's outline must land on the instance's box
  if {[transform_box $orient $origin 0 0 [$master getWidth] [$master getHeight]] ne
      [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]} {
    error "trunk_width: shapes of [$inst getName] ($orient) do not land on its box"
  }
  set master_boxes {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set owner [expr {$net eq "NULL" ? "pin:[$inst getName]" : [$net getId]}]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] { lappend master_boxes [list $owner $box] }
    }
  }
  foreach box [$master getObstructions] { lappend master_boxes [list "obs:[$inst getName]" $box] }
  foreach item $master_boxes {
    lassign $item owner box
    if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ni $widen_layers} continue
    index_add $owner [list [[$box getTechLayer] getName] \
                          {*}[transform_box $orient $origin [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ni $widen_layers} continue
      index_add [$net getId] [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ni $widen_layers} continue
  index_add obstruction [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# One path at a time, kept where its new shapes keep the spacing. A new
# shape that comes too close to a shape of its own net facing it is joined
# to it by a patch over the gap, since two pieces of one net too close
# break the spacing rule as two nets would. Pieces of one net that stop
# each other alone are then tried together.
proc gap_patch {box hit} {
  global tech dbu
  lassign $box layer x1 y1 x2 y2
  lassign [lrange $hit 2 end] a1 b1 a2 b2
  set min_width [[$tech findLayer $layer] getWidth]
  if {$a1 >= $x2 || $x1 >= $a2} {
    set gap [expr {$a1 >= $x2 ? [list $x2 $a1] : [list $a2 $x1]}]
    set run [list [expr {max($y1, $b1)}] [expr {min($y2, $b2)}]]
    set patch [list [lindex $gap 0] [lindex $run 0] [lindex $gap 1] [lindex $run 1]]
    if {[lindex $run 1] - [lindex $run 0] < $min_width} { return "" }
  } elseif {$b1 >= $y2 || $y1 >= $b2} {
    set gap [expr {$b1 >= $y2 ? [list $y2 $b1] : [list $b2 $y1]}]
    set run [list [expr {max($x1, $a1)}] [expr {min($x2, $a2)}]]
    set patch [list [lindex $run 0] [lindex $gap 0] [lindex $run 1] [lindex $gap 1]]
    if {[lindex $run 1] - [lindex $run 0] < $min_width} { return "" }
  } else {
    return ""
  }
  lassign $patch p1 q1 p2 q2
  set x [expr {($p1 + $p2) / 2}]
  set y [expr {($q1 + $q2) / 2}]
  return [list [list PATH [$tech findLayer $layer] ROUTED NULL] [list POINT patch[incr ::patches] $x $y] \
              [list RECT [expr {$p1 - $x}] [expr {$q1 - $y}] [expr {$p2 - $x}] [expr {$q2 - $y}]]]
}

proc patch_boxes_of {patches} {
  set boxes {}
  foreach {path point rect} $patches {
    lassign [lrange $point 2 3] x y
    lassign [lrange $rect 1 4] x1 y1 x2 y2
    lappend boxes [list [[lindex $path 1] getName] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
  }
  return $boxes
}

proc try_paths {net records_name accepted trial_paths} {
  upvar $records_name records
  global current_boxes
  set wire [$net getWire]
  set owner [$net getId]
  set patches {}
  for {set round 0} {$round < 4} {incr round} {
    encode $wire [concat $records $patches] [concat $accepted $trial_paths]
    set trial [wire_boxes $wire]
    set added {}
    set replaced {}
    foreach box $trial { if {$box ni $current_boxes} { lappend added $box } }
    foreach box $current_boxes { if {$box ni $trial} { lappend replaced $box } }
    set joins [patch_boxes_of $patches]
    set hit ""
    foreach box $added {
      set hit [conflict $owner $box $replaced $joins]
      if {$hit ne ""} break
    }
    if {$hit eq ""} {
      index_remove $owner $replaced
      foreach box $added { index_add $owner $box }
      set current_boxes $trial
      lappend records {*}$patches
      return ""
    }
    if {[lindex $hit 0] ne $owner} break
    set patch [gap_patch $box $hit]
    if {$patch eq ""} break
    lappend patches {*}$patch
  }
  encode $wire $records $accepted
  return $hit
}

set widened 0
set kept 0
set whole 0
set patches 0
set conflicts [dict create]
foreach item $nets {
  lassign $item net records paths
  set owner [$net getId]
  set accepted {}
  set stopped {}
  set current_boxes [wire_boxes [$net getWire]]
  foreach path $paths {
    set hit [try_paths $net records $accepted [list $path]]
    if {$hit eq ""} { lappend accepted $path } else { dict set stopped $path $hit }
  }
  if {[dict size $stopped] > 1} {
    if {[try_paths $net records $accepted [dict keys $stopped]] eq ""} {
      lappend accepted {*}[dict keys $stopped]
      set stopped {}
    }
  }
  incr widened [llength $accepted]
  incr kept [dict size $stopped]
  dict for {path hit} $stopped {
    set other [lindex $hit 0]
    set kind [expr {[string is integer $other] ? ($other == $owner ? "own" : "net") : [lindex [split $other :] 0]}]
    dict incr conflicts "[lindex $hit 1] $kind"
  }
  encode [$net getWire] $records $accepted
  if {![dict size $stopped]} { incr whole }
}

puts "trunk_width: [llength $nets] clock nets with tapered pieces, $candidates tapered paths with wire segments"
puts "trunk_width: $widened paths widened, $kept kept at the default width, $whole nets widened over every piece, $patches patches tried"
dict for {reason count} $conflicts { puts "trunk_width: kept for $reason: $count" }
write_db $out_odb
