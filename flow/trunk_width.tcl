# Clock trunk width after detailed routing (openroad -exit -no_init)
#
# The detailed router tapers a net with a non-default rule to the default
# width near every pin that it reaches, so the clock nets above the leaves
# keep Metal2 pieces of 0.2 um, 1 to 2.3 um long, between the pin's via and
# the wide wire. Each tapered path with a wire segment is re-encoded here
# with the net's rule, one path at a time, and is kept if every shape that
# it adds keeps the kit's spacing to any other shape on its layer: 0.21 um
# (Mn.b), or 0.24 um along a parallel run of over 1 um, since the widened
# piece is wider than 0.39 um (Mn.e). The router's own checker does not see
# these widths, so the spacing is measured here on the database's shapes.
# A piece that only another signal net's wire stands in the way of is
# widened too, and that net is routed again around it by
# flow/patch_route.tcl. A piece that can't be widened about its centre line
# is widened to one side by a patch over its whole length.

set in_odb $::env(TRUNK_IN)
set out_odb $::env(TRUNK_OUT)
set rule_name clock_double
set widen_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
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

source [file join [file dirname [info script]] wires.tcl]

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
proc covers {a b} {
  lassign $a - x1 y1 x2 y2
  lassign $b - a1 b1 a2 b2
  return [expr {$x1 <= $a1 && $a2 <= $x2 && $y1 <= $b1 && $b2 <= $y2}]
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
      if {$::ripping && $other ne $owner && [dict exists $::movable $other] && ![dict exists $::fixed_shapes $entry]} {
        dict set ::ripped $other $layer
        continue
      }
      set dx [expr {max(0, $a1 - $x2, $x1 - $a2)}]
      set dy [expr {max(0, $b1 - $y2, $y1 - $b2)}]
      set distance [expr {$dx * $dx + $dy * $dy}]
      # Shapes of the same net that touch merge with the new box, as do those
      # where a patch fills the whole gap between the two, so that no notch
      # is left
      if {$other eq $owner && $distance == 0} continue
      if {$distance >= $limit} continue
      if {$other eq $owner} {
        set gap [list $layer [expr {min(max($x1, $a1), min($x2, $a2))}] [expr {min(max($y1, $b1), min($y2, $b2))}] \
                     [expr {max(max($x1, $a1), min($x2, $a2))}] [expr {max(max($y1, $b1), min($y2, $b2))}]]
        set joined 0
        foreach join $joins {
          if {[covers $join $gap]} { set joined 1; break }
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

# Signal nets whose wires may be routed again, clock nets with the rule aside
set movable [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  set net_rule [$net getNonDefaultRule]
  if {$net_rule ne "NULL" && [$net_rule getName] eq $rule_name} continue
  dict set movable [$net getId] 1
}

# Buckets around every narrow piece of those nets
set index [dict create]
set fixed_shapes [dict create]
set ripping 0
set ripped [dict create]
set reroute [dict create]
set moves [dict create]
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
      foreach box [$mpin getGeometry] { lappend master_boxes [list $owner $box pin] }
    }
  }
  foreach box [$master getObstructions] { lappend master_boxes [list "obs:[$inst getName]" $box] }
  foreach item $master_boxes {
    lassign $item owner box kind
    if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ni $widen_layers} continue
    set shape [list [[$box getTechLayer] getName] \
                   {*}[transform_box $orient $origin [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    index_add $owner $shape
    if {$kind eq "pin"} { dict set fixed_shapes [list $owner {*}$shape] 1 }
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ni $widen_layers} continue
      set shape [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      index_add [$net getId] $shape
      dict set fixed_shapes [list [$net getId] {*}$shape] 1
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ni $widen_layers} continue
  index_add obstruction [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# One path at a time, kept where its new shapes keep the spacing. A new
# shape that comes too close to a shape of its own net is joined to it by a
# patch over the gap, since two pieces of one net too close break the
# spacing rule as two nets would. Pieces of one net that stop each other
# alone are then tried together.
proc gap_patch {box hit} {
  global spacing tech
  lassign $box layer x1 y1 x2 y2
  lassign [lrange $hit 2 end] a1 b1 a2 b2

  # The patch spans the gap and reaches up to the spacing into both shapes,
  # so that diagonal pieces and short facing runs join as well
  set p1 [expr {max(min($x1, $a1), $x1 - $spacing, $a1 - $spacing)}]
  set q1 [expr {max(min($y1, $b1), $y1 - $spacing, $b1 - $spacing)}]
  set p2 [expr {min(max($x2, $a2), $x2 + $spacing, $a2 + $spacing)}]
  set q2 [expr {min(max($y2, $b2), $y2 + $spacing, $b2 + $spacing)}]
  set min_width [[$tech findLayer $layer] getWidth]
  if {$p2 - $p1 < $min_width || $q2 - $q1 < $min_width} { return "" }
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

# Two new shapes of one trial closer than the spacing, with no shape of the
# wire over the gap between them, as {box entry} for a patch
proc own_gap {owner added trial} {
  global plain_spacing
  set limit [expr {$plain_spacing * $plain_spacing}]
  set count [llength $added]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $added $i] layer x1 y1 x2 y2
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $added $j] other a1 b1 a2 b2
      if {$other ne $layer} continue
      set dx [expr {max(0, $a1 - $x2, $x1 - $a2)}]
      set dy [expr {max(0, $b1 - $y2, $y1 - $b2)}]
      if {($dx == 0 && $dy == 0) || $dx * $dx + $dy * $dy >= $limit} continue
      set gap [list $layer [expr {min(max($x1, $a1), min($x2, $a2))}] [expr {min(max($y1, $b1), min($y2, $b2))}] \
                   [expr {max(max($x1, $a1), min($x2, $a2))}] [expr {max(max($y1, $b1), min($y2, $b2))}]]
      set covered 0
      foreach box $trial {
        if {[covers $box $gap]} { set covered 1; break }
      }
      if {!$covered} { return [list [lindex $added $i] [list $owner {*}[lindex $added $j]]] }
    }
  }
  return ""
}

proc try_paths {net records_name accepted trial_paths {patches {}} {sided {}}} {
  upvar $records_name records
  global current_boxes
  set wire [$net getWire]
  set owner [$net getId]
  for {set round 0} {$round < 10} {incr round} {
    encode $wire [concat $records $patches] [concat $accepted $trial_paths]
    set trial [wire_boxes $wire]
    set added {}
    set replaced {}
    foreach box $trial { if {$box ni $current_boxes} { lappend added $box } }
    foreach box $current_boxes { if {$box ni $trial} { lappend replaced $box } }
    set joins [patch_boxes_of $patches]
    set hit ""
    set ::ripped [dict create]
    foreach box $added {
      set hit [conflict $owner $box $replaced $joins]
      if {$hit ne ""} break
    }
    if {$hit eq ""} {
      set gap [own_gap $owner $added $trial]
      if {[llength $gap]} { lassign $gap box hit }
    }
    if {$hit eq ""} {
      index_remove $owner $replaced
      foreach box $added { index_add $owner $box }
      set current_boxes $trial
      lappend records {*}$patches
      if {$::ripping} {
        dict lappend ::moves $owner [list $trial_paths $patches $::ripped $added $sided]
      }
      foreach other [dict keys $::ripped] { dict set ::reroute $other 1 }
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

proc widen_net {net records_name accepted_name stopped_name paths} {
  upvar $records_name records $accepted_name accepted $stopped_name stopped
  global current_boxes
  set current_boxes [wire_boxes [$net getWire]]
  set stopped [dict create]
  foreach path $paths {
    set hit [try_paths $net records $accepted [list $path]]
    if {$hit eq ""} { lappend accepted $path } else { dict set stopped $path $hit }
  }
  if {[dict size $stopped] > 1} {
    if {[try_paths $net records $accepted [dict keys $stopped]] eq ""} {
      lappend accepted {*}[dict keys $stopped]
      set stopped [dict create]
    }
  }
  encode [$net getWire] $records $accepted
}

set patches 0
set state {}
foreach item $nets {
  lassign $item net records paths
  set accepted {}
  widen_net $net records accepted stopped $paths
  lappend state [list $net $records $accepted $stopped]
}
set widened_in_place 0
foreach item $state { incr widened_in_place [llength [lindex $item 2]] }

# Side patches
# A piece that can't be widened about its centre line, mostly one with a
# neighbour's via or another clock net on one side, is widened to the other
# side by a patch over its whole length, where that side keeps the spacing.
proc side_patch {box} {
  lassign $box layer x1 y1 x2 y2
  set x [expr {($x1 + $x2) / 2}]
  set y [expr {($y1 + $y2) / 2}]
  return [list [list PATH [$::tech findLayer $layer] ROUTED NULL] [list POINT patch[incr ::patches] $x $y] \
              [list RECT [expr {$x1 - $x}] [expr {$y1 - $y}] [expr {$x2 - $x}] [expr {$y2 - $y}]]]
}

proc side_choices {boxes} {
  set choices {{}}
  foreach box $boxes {
    lassign $box layer x1 y1 x2 y2
    set width [[dict get $::layer_rules $layer] getWidth]
    if {$x2 - $x1 >= $y2 - $y1} {
      set sides [list [list $layer $x1 $y1 $x2 [expr {$y1 + $width}]] [list $layer $x1 [expr {$y2 - $width}] $x2 $y2]]
    } else {
      set sides [list [list $layer $x1 $y1 [expr {$x1 + $width}] $y2] [list $layer [expr {$x2 - $width}] $y1 $x2 $y2]]
    }
    set longer {}
    foreach choice $choices {
      foreach side $sides { lappend longer [concat $choice [list $side]] }
    }
    set choices $longer
  }
  return $choices
}

# Every piece still stopped, widened to one side where it can be, as the
# widening passes do it
proc widen_sides {} {
  global final_state tech
  set sided 0
  set again {}
  foreach item $final_state {
    lassign $item net records accepted stopped
    set wire [$net getWire]
    foreach path [dict keys $stopped] {
      set ::current_boxes [wire_boxes $wire]
      encode $wire $records [concat $accepted [list $path]]
      set wide [wire_boxes $wire]
      encode $wire $records $accepted
      set narrow {}
      foreach box $::current_boxes {
        lassign $box layer x1 y1 x2 y2
        if {$box ni $wide && min($x2 - $x1, $y2 - $y1) < 2 * [[$tech findLayer $layer] getWidth]} { lappend narrow $box }
      }
      if {![llength $narrow] || [llength $narrow] > 3} continue
      foreach choice [side_choices $narrow] {
        set rects {}
        foreach box $choice { lappend rects {*}[side_patch $box] }
        if {[try_paths $net records $accepted {} $rects [list $path]] eq ""} {
          dict unset stopped $path
          incr sided
          break
        }
      }
    }
    lappend again [list $net $records $accepted $stopped]
  }
  set final_state $again
  return $sided
}

# Pieces that face another net's wire are widened as well, and that net is
# routed again around them in a session of its own below
set ripping 1
set final_state {}
foreach item $state {
  lassign $item net records accepted stopped
  if {[dict size $stopped]} {
    widen_net $net records accepted stopped [dict keys $stopped]
  }
  lappend final_state [list $net $records $accepted $stopped]
}
set sided_ripping [widen_sides]
puts "trunk_width: $sided_ripping pieces widened to one side by a patch beside nets to be routed again"
set ripping 0

# Routing the neighbours again
# The router moves the clock nets too, tapers them again and reads a widened
# piece as tapered, so the neighbours are routed from a DEF in a session in
# which every clock net with the rule is a special net whose shapes are
# special wires at their true width. Their new wires are then copied into
# this database by name. From the .odb the router crashes on special nets.
proc write_held {work} {
  global block rule_name reroute held_signal
  set held {}
  foreach net [$block getNets] {
    set net_rule [$net getNonDefaultRule]
    if {$net_rule eq "NULL" || [$net_rule getName] ne $rule_name || [$net getWire] eq "NULL"} continue
    lappend held $net
  }
  foreach id [dict keys $held_signal] { lappend held [odb::dbNet_getNet $block $id] }
  write_held_file $work/held.tcl $held [lmap id [dict keys $reroute] {[odb::dbNet_getNet $block $id] getName}]
  return [llength $held]
}
# Markers of the router's last report, as {nets layer x1 y1 x2 y2}
proc route_neighbours {work iterations} {
  global dbu
  set ::env(REROUTE_DIR) $work
  set ::env(REROUTE_ITERATIONS) $iterations
  exec openroad -exit -no_init -threads [ord::thread_count] [file join $::script_dir patch_route.tcl] \
    >& $work/reroute.log
  foreach line [split [exec grep "^patch_route" $work/reroute.log] \n] { puts $line }
  set markers {}
  regexp {patch_route: (\d+) violations} [exec grep "violations after routing" $work/reroute.log] - count
  if {![file exists $work/reroute_drc.rpt]} {
    if {$count} { error "trunk_width: $count violations and no router report" }
    return {}
  }
  set report [open $work/reroute_drc.rpt]
  while {[gets $report line] >= 0} {
    if {[regexp {srcs: (.*)} $line - sources]} {
      set nets [lmap source [split [string trim $sources]] {string range $source [string first : $source]+1 end}]
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line - x1 y1 x2 y2 layer]} {
      lappend markers [list $nets $layer {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]]
    }
  }
  close $report
  return $markers
}
set script_dir [file dirname [info script]]

# Clock pieces back to the default width, with the patches that joined them,
# where the router could not route a neighbour beside them. A move is one
# accepted trial of the ripping pass, as {paths patches ripped added
# sided}, the last the pieces that its patches widened to one side, and
# the command prefix test picks the moves to undo.
proc narrow_moves {test reason} {
  global final_state moves reroute held_signal
  set narrowed 0
  set again {}
  foreach item $final_state {
    lassign $item net records accepted stopped
    set owner [$net getId]
    if {![dict exists $moves $owner]} {
      lappend again $item
      continue
    }
    set kept {}
    set undone 0
    foreach move [dict get $moves $owner] {
      if {![{*}$test $owner $move]} {
        lappend kept $move
        continue
      }
      set undone 1
      foreach path [lindex $move 0] {
        set at [lsearch -exact $accepted $path]
        if {$at < 0} continue
        set accepted [lreplace $accepted $at $at]
        dict set stopped $path $reason
        incr narrowed
      }
      foreach path [lindex $move 4] {
        dict set stopped $path $reason
        incr narrowed
      }
      foreach {path point rect} [lindex $move 1] {
        set at [lsearch -exact $records $point]
        if {$at > 0} { set records [lreplace $records $at-1 $at+1] }
      }
    }
    dict set moves $owner $kept
    if {$undone} {
      set before [wire_boxes [$net getWire]]
      encode [$net getWire] $records $accepted
      set after [wire_boxes [$net getWire]]
      index_remove $owner [lmap box $before {
        if {$box in $after} continue
        set box
      }]
      foreach box $after { if {$box ni $before} { index_add $owner $box } }
    }
    lappend again [list $net $records $accepted $stopped]
  }
  set final_state $again
  set reroute [dict create]
  dict for {owner owner_moves} $moves {
    foreach move $owner_moves {
      foreach other [dict keys [lindex $move 2]] {
        if {![dict exists $held_signal $other]} { dict set reroute $other 1 }
      }
    }
  }
  return $narrowed
}

# A move whose new shapes come within a micron of a marker
proc near_marker {marker move} {
  global dbu
  lassign $marker nets layer x1 y1 x2 y2
  set margin $dbu
  foreach box [lindex $move 3] {
    lassign $box box_layer a1 b1 a2 b2
    if {$box_layer ne $layer} continue
    if {$a1 <= $x2 + $margin && $x1 - $margin <= $a2 && $b1 <= $y2 + $margin && $y1 - $margin <= $b2} { return 1 }
  }
  return 0
}

set rerouted 0
set held_signal [dict create]
if {[dict size $reroute]} {
  set work [file rootname $out_odb]_reroute
  file mkdir $work
  write_def $work/route.def
  write_guides $work/route.guide
  set held_count [write_held $work]
  puts "trunk_width: [dict size $reroute] nets to be routed again, $held_count clock nets held as special wires"
  set markers [route_neighbours $work 10]

  # At each marker the clock pieces that the ripping pass widened next to it
  # go back to the default width. Where there are none, as where a signal
  # net's via sits on its own pin beside a piece widened in place, the
  # signal net keeps its routed wire and is held, and every piece whose
  # widening moved it goes back. The rest is routed again, up to four times.
  for {set again_count 1} {[llength $markers] && $again_count <= 4} {incr again_count} {
    set narrowed 0
    set newly_held 0
    foreach marker $markers {
      set here 0
      foreach name [lindex $marker 0] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [dict exists $::movable [$net getId]]} continue
        set test [list apply {{clock marker owner move} {expr {$owner == $clock && [near_marker $marker $move]}}} \
                    [$net getId] $marker]
        incr here [narrow_moves $test [list router [lindex $marker 1] marker]]
      }
      incr narrowed $here
      if {$here} continue
      foreach name [lindex $marker 0] {
        set net [$block findNet $name]
        if {$net eq "NULL" || ![dict exists $::movable [$net getId]] || [dict exists $held_signal [$net getId]]} continue
        set neighbour [$net getId]
        dict set held_signal $neighbour 1
        incr newly_held
        set test [list apply {{neighbour owner move} {dict exists [lindex $move 2] $neighbour}} $neighbour]
        incr narrowed [narrow_moves $test [list $neighbour [lindex $marker 1] held]]
      }
    }
    puts "trunk_width: [llength $markers] router markers, $narrowed clock pieces back to the default width, $newly_held neighbours held at their routed wires"
    if {!$narrowed && !$newly_held} break
    if {![dict size $reroute]} {
      set markers {}
      break
    }
    write_held $work
    set markers [route_neighbours $work 20]
  }

  # With markers left, the neighbours keep their old wires and only the
  # pieces widened in place stay
  if {[llength $markers]} {
    puts "trunk_width: [llength $markers] router markers left, neighbours keep their wires"
    foreach item $state {
      lassign $item net records accepted stopped
      encode [$net getWire] $records $accepted
    }
    set final_state $state
    set routed_file ""
  } elseif {[dict size $reroute]} {
    set routed_file $work/routed.tcl
  } else {
    set routed_file ""
  }
  # New wires, copied by name
  if {$routed_file ne ""} {
    set allowed [dict create]
    foreach id [dict keys $::movable] { dict set allowed [[odb::dbNet_getNet $block $id] getName] 1 }
    set copied [copy_routed $routed_file $allowed]
    set rerouted [llength $copied]

    # The pieces kept narrow at the markers or beside a held net are tried
    # again in place, against the neighbours' new wires
    set copied_ids [dict create]
    foreach name $copied { dict set copied_ids [[$block findNet $name] getId] 1 }
    dict for {key entries} $index {
      dict set index $key [lmap entry $entries {
        if {[dict exists $copied_ids [lindex $entry 0]]} continue
        set entry
      }]
    }
    foreach id [dict keys $copied_ids] {
      foreach box [wire_boxes [[odb::dbNet_getNet $block $id] getWire]] { index_add $id $box }
    }
    set again {}
    set recovered 0
    foreach item $final_state {
      lassign $item net records accepted stopped
      set retry [dict keys [dict filter $stopped script {path hit} {expr {[lindex $hit end] in {marker held}}}]]
      if {[llength $retry]} {
        widen_net $net records accepted still $retry
        foreach path $retry {
          if {![dict exists $still $path]} {
            dict unset stopped $path
            incr recovered
          }
        }
      }
      lappend again [list $net $records $accepted $stopped]
    }
    set final_state $again
    puts "trunk_width: $recovered pieces kept narrow at the markers widened in place after the patch route"
  }
  puts "trunk_width: $rerouted nets routed again and copied back"
}

set sided [widen_sides]
puts "trunk_width: $sided pieces widened to one side by a patch in place"

# Notches
# A gap under the spacing between two shapes of one net that no single
# shape of the net covers reads as a spacing fault in the kit's deck and in
# the router's checker. A widened net with such a gap that its routed wire
# did not have goes back to its routed wire.
proc notches {wire} {
  global plain_spacing
  set boxes [wire_boxes $wire]
  set found {}
  set limit [expr {$plain_spacing * $plain_spacing}]
  set count [llength $boxes]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $boxes $i] layer x1 y1 x2 y2
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $boxes $j] other a1 b1 a2 b2
      if {$other ne $layer} continue
      set dx [expr {max(0, $a1 - $x2, $x1 - $a2)}]
      set dy [expr {max(0, $b1 - $y2, $y1 - $b2)}]
      if {$dx == 0 && $dy == 0} continue
      if {$dx * $dx + $dy * $dy >= $limit} continue
      set gap [list $layer [expr {min(max($x1, $a1), min($x2, $a2))}] [expr {min(max($y1, $b1), min($y2, $b2))}] \
                   [expr {max(max($x1, $a1), min($x2, $a2))}] [expr {max(max($y1, $b1), min($y2, $b2))}]]
      set covered 0
      foreach box $boxes {
        if {[covers $box $gap]} { set covered 1; break }
      }
      if {!$covered} { lappend found $gap }
    }
  }
  return [lsort -unique $found]
}

set routed_records [dict create]
foreach item $nets {
  dict set routed_records [[lindex $item 0] getId] [lindex $item 1]
}
set reverted {}
foreach item $final_state {
  lassign $item net records accepted stopped
  if {![llength $accepted]} continue
  set wire [$net getWire]
  set widened_notches [notches $wire]
  if {![llength $widened_notches]} continue
  set widened_wire [decode $wire]
  encode $wire [dict get $routed_records [$net getId]] {}
  set routed_notches [notches $wire]
  set added 0
  foreach gap $widened_notches {
    if {$gap ni $routed_notches} { incr added }
  }
  if {$added} {
    lappend reverted [$net getName]
  } else {
    encode $wire $widened_wire {}
  }
}
puts "trunk_width: [llength $reverted] nets back to their routed wire for a gap under the spacing: [join $reverted {, }]"

set widened 0
set kept 0
set whole 0
set conflicts [dict create]
foreach item $final_state {
  lassign $item net records accepted stopped
  set owner [$net getId]
  incr widened [llength $accepted]
  incr kept [dict size $stopped]
  dict for {path hit} $stopped {
    set other [lindex $hit 0]
    set kind [expr {[string is integer $other] ? ($other == $owner ? "own" : "net") : [lindex [split $other :] 0]}]
    if {$kind eq "net"} {
      set other_net [odb::dbNet_getNet $block $other]
      set kind "[string tolower [$other_net getSigType]] [$other_net getName]"
      if {[lindex $hit end] eq "held"} { set kind "held $kind" }
    }
    dict incr conflicts "[lindex $hit 1] $kind"
  }
  if {![dict size $stopped]} {
    incr whole
  } else {
    set reasons [lmap hit [dict values $stopped] {
      set other [lindex $hit 0]
      expr {[string is integer $other] ? ($other == $owner ? "own" : [[odb::dbNet_getNet $block $other] getName]) : $other}
    }]
    puts "trunk_width: narrow [$net getName]: [dict size $stopped] pieces, [join [lsort $reasons] {, }]"
  }
}

puts "trunk_width: [llength $nets] clock nets with tapered pieces, $candidates tapered paths with wire segments"
puts "trunk_width: $widened paths widened ([expr {$widened - $widened_in_place}] beside nets to be routed again), [expr {$candidates - $widened - $kept}] widened to one side, $kept kept at the default width, $whole nets widened over every piece, $patches patches tried"
dict for {reason count} $conflicts { puts "trunk_width: kept for $reason: $count" }

write_db $out_odb
