# Leaf clock trees below the taps, the clock gates and clk_reg
#
# Every tree is built bottom-up. The sinks are cut into groups of at most
# eight by position, each group gets a buffer at its centre sized to the
# load that it drives, and the buffers are grouped again until the root can
# drive what is left. A clock gate joins the level whose delay its own
# subtree matches, so that gated and free registers end up close.

set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]

# Buffer sizes by drive. Each takes at most 24 fF a unit of drive, which
# gives a slew of about 0.17 ns at the slow corner whatever the size. The
# delay model is the kit's slow Liberty at 0.1 ns input slew, 0.125 ns and
# 4.8 ns per pF over the drive, the same for the clock gate (drive 1).
set ::tree_buffers {1 sg13g2_buf_1 2 sg13g2_buf_2 4 sg13g2_buf_4 8 sg13g2_buf_8 16 sg13g2_buf_16}
set ::load_per_drive 0.024
set ::stage_intrinsic 0.125
set ::stage_slope 4.8
set ::fanout_limit 8
set ::join_tolerance 0.04

# Clock wire estimate, pF per um of Steiner length at the slow corner
set ::wire_capacitance 0.0002

proc pin_capacitance {iterm} {
  set name [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
  set pins [get_lib_pins -quiet */$name]
  if {![llength $pins]} {
    error "no Liberty pin $name on [[$iterm getInst] getName]"
  }
  return [get_property [lindex $pins 0] capacitance]
}

# Steiner length of a group of points from its bounding box, with the usual
# factor for the number of pins
proc steiner_length {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $points]
  return [expr {$span * ($count <= 3 ? 1.0 : 1.0 + 0.06 * ($count - 3))}]
}

proc stage_delay {drive load} {
  return [expr {$::stage_intrinsic + $::stage_slope * $load / $drive}]
}

proc drive_for {load} {
  foreach {drive master} $::tree_buffers {
    if {$load <= $drive * $::load_per_drive} {
      return [list $drive $master]
    }
  }
  puts [format "Leaf trees: load of %.1f fF over the largest buffer's" [expr {$load * 1000}]]
  return [lrange $::tree_buffers end-1 end]
}

# A node is {iterm x y capacitance delay}: its input pin, where it sits,
# what it loads its driver with, and its delay down to its sinks
proc node_of {iterm delay} {
  lassign [$iterm getAvgXY] found x y
  return [list $iterm [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] \
    [pin_capacitance $iterm] $delay]
}

proc group_load {driver_x driver_y nodes} {
  set points [concat [list [list $driver_x $driver_y]] [lmap node $nodes {lrange $node 1 2}]]
  set load [expr {$::wire_capacitance * [steiner_length $points]}]
  foreach node $nodes {
    set load [expr {$load + [lindex $node 3]}]
  }
  return $load
}

# Groups of at most the fanout limit, cut in halves across the longer side
proc split_nodes {nodes groups} {
  if {$groups <= 1} {
    return [list $nodes]
  }
  set xs [lmap node $nodes {lindex $node 1}]
  set ys [lmap node $nodes {lindex $node 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $nodes]
  set first_groups [expr {$groups / 2}]
  set first [expr {round([llength $nodes] * double($first_groups) / $groups)}]
  return [concat [split_nodes [lrange $sorted 0 $first-1] $first_groups] \
    [split_nodes [lrange $sorted $first end] [expr {$groups - $first_groups}]]]
}

proc clock_buffer_for {prefix level nodes} {
  set count [llength $nodes]
  set sum_x 0.0
  set sum_y 0.0
  foreach node $nodes {
    set sum_x [expr {$sum_x + [lindex $node 1]}]
    set sum_y [expr {$sum_y + [lindex $node 2]}]
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  set load [group_load $x $y $nodes]
  lassign [drive_for $load] drive master_name

  set block [ord::get_db_block]
  set name ${prefix}_l${level}_[incr ::leaf_buffer_count]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $::dbu) - [$master getWidth] / 2}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  set delay 0.0
  foreach node $nodes {
    set iterm [lindex $node 0]
    $iterm disconnect
    $iterm connect $net
    set delay [expr {max($delay, [lindex $node 4])}]
  }
  incr ::leaf_buffers($master_name)
  return [node_of [$inst findITerm A] [expr {$delay + [stage_delay $drive $load]}]]
}

# Where a net is driven from, its driver's pin or its port
proc driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [lrange [node_of $iterm 0.0] 1 2]
    }
  }
  set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Tree below one net, whose driver takes at most root_limit loads and
# root_drive units of drive. Nodes that are slower than the level being
# grouped wait for a later level. Returns the number of levels and the
# delay from the root's loads down.
proc build_tree {net prefix root_limit root_drive {nodes {}}} {
  if {![llength $nodes]} {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend nodes [node_of $iterm 0.0]
      }
    }
  }
  lassign [driver_point $net] root_x root_y
  set level 0
  set waiting [lsort -real -index 4 $nodes]
  set active {}
  while {1} {
    set front [expr {[llength $active] ? [tcl::mathfunc::max {*}[lmap node $active {lindex $node 4}]] : [lindex $waiting 0 4]}]
    while {[llength $waiting] && [lindex $waiting 0 4] <= $front + $::join_tolerance} {
      lappend active [lindex $waiting 0]
      set waiting [lrange $waiting 1 end]
    }
    set all [concat $active $waiting]
    if {[llength $all] <= $root_limit &&
        ([group_load $root_x $root_y $all] <= $root_drive * $::load_per_drive || [llength $all] == 1)} break
    if {[incr level] > 12} {
      error "leaf tree below [$net getName] did not close in 12 levels"
    }
    set groups [expr {([llength $active] + $::fanout_limit - 1) / $::fanout_limit}]
    set active [lmap group [split_nodes $active $groups] {clock_buffer_for $prefix $level $group}]
  }
  foreach node $all {
    set iterm [lindex $node 0]
    if {[$iterm getNet] ne $net} {
      $iterm connect $net
    }
  }
  return [list $level [tcl::mathfunc::max {*}[lmap node $all {lindex $node 4}]]]
}

set ::leaf_buffer_count 0

# Gated branches first, since a gate's delay decides where it joins the
# tap's tree. A gate drives like the smallest buffer.
set gate_nodes [dict create]
foreach gated $::clock_gates {
  set net [$block findNet $gated]
  set gate [[$net getFirstOutput] getInst]
  lassign [build_tree $net clk_core 8 1] levels below
  set load [group_load {*}[driver_point $net] [lmap iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    node_of $iterm 0.0
  }]]
  dict set gate_nodes [$gate getName] [expr {$below + [stage_delay 1 $load]}]
}

# Tap trees. A channel tap keeps two of its eight loads for the macro pair
# buffers that the step after the tree adds.
foreach tap_net $::clock_tap_nets {
  set net [$block findNet $tap_net]
  set nodes {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set name [[$iterm getInst] getName]
    lappend nodes [node_of $iterm [expr {[dict exists $gate_nodes $name] ? [dict get $gate_nodes $name] : 0.0}]]
  }
  set limit [expr {[string match *channel* $tap_net] ? 6 : 8}]
  lassign [build_tree $net clk_core $limit 16 $nodes] levels delay
  puts [format "Leaf tree %s: %d sinks, %d levels, %.3f ns estimated below the tap" \
    $tap_net [llength $nodes] $levels $delay]
}

# The clk_reg port is driven like the other inputs, by a sg13g2_buf_4
set clk_reg_net [[$block findBTerm clk_reg] getNet]
lassign [build_tree $clk_reg_net clk_reg 8 4] levels delay
puts [format "Leaf tree clk_reg: %d levels, %.3f ns estimated below the port" $levels $delay]

foreach master [lsort [array names ::leaf_buffers]] {
  puts [format "Leaf trees: %4d %s" $::leaf_buffers($master) $master]
}
