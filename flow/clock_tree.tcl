# Core clock trunk and taps, ahead of the tree builder

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

# Strip columns from the placed macros
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    set box [$inst getBBox]
    set strip_llx($index) [expr {[$box xMin] / double($dbu)}]
    set strip_urx($index) [expr {[$box xMax] / double($dbu)}]
    set strip_lly($index) [expr {[$box yMin] / double($dbu)}]
    set strip_ury($index) [expr {[$box yMax] / double($dbu)}]
  }
}
set spine_y [expr {($strip_lly(0) + $strip_ury(8)) / 2.0}]
set gap_x [expr {($strip_urx(3) + $strip_llx(4)) / 2.0}]

# Taps from west to east: the west zone, the four channels, the east zone
set ::clock_taps [list \
  [list zone_west [expr {($core_llx + $strip_llx(0)) / 2.0}]] \
  [list channel0 [expr {($strip_urx(0) + $strip_llx(1)) / 2.0}]] \
  [list channel1 [expr {($strip_urx(2) + $strip_llx(3)) / 2.0}]] \
  [list channel2 [expr {($strip_urx(4) + $strip_llx(5)) / 2.0}]] \
  [list channel3 [expr {($strip_urx(6) + $strip_llx(7)) / 2.0}]] \
  [list zone_east [expr {($strip_urx(7) + $core_urx) / 2.0}]]]

set ::buffer_master [[ord::get_db] findMaster sg13g2_buf_16]

# Clock wires are routed on Metal4 and Metal5, whose resistance is a quarter
# of the platform's estimate for clock wires. The trunk is sized, and the
# tree balanced, on that.
set_wire_rc -clock -layers "Metal5 Metal4"

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc clock_buffer {name x y input output} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $::buffer_master $name]
  set width [$::buffer_master getWidth]
  $inst setLocation [expr {round($x * $dbu) - $width / 2}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $inst
}

# Sinks on the port net, each at its centre. A clock gate stands for its
# registers, so it is counted at their centre and moved there.
set port_net [[$block findBTerm clk_core] getNet]
set sinks {}
set ::clock_gates {}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm getIoType] ne "INPUT" || [[$inst getMaster] isBlock]} continue
  set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  if {[get_property $pin is_register_clock]} {
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm [expr {$x / double($dbu)}]]
    continue
  }
  set gated ""
  foreach output [$inst getITerms] {
    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} { set gated [$output getNet] }
  }
  if {$gated eq ""} {
    error "[$inst getName] is on clk_core but neither a register nor a clock gate"
  }
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach load [$gated getITerms] {
    if {[$load getIoType] ne "INPUT"} continue
    lassign [$load getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  set x [expr {$sum_x / $count / $dbu}]
  set y [expr {$sum_y / $count / $dbu}]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  lappend ::clock_gates [$gated getName]
  lappend sinks [list $iterm $x]
}

# Trunk: the root under the clk_core pin drives down the middle gap to the
# centre of the spine, where one buffer drives each branch.
set trunk [clock_net clk_core_trunk]
clock_buffer clk_core_root $gap_x [expr {$core_ury - 10.0}] $port_net $trunk
set branch(west) [clock_net clk_core_west]
set branch(east) [clock_net clk_core_east]
clock_buffer clk_core_centre_west [expr {$gap_x - 10.0}] $spine_y $trunk $branch(west)
clock_buffer clk_core_centre_east [expr {$gap_x + 10.0}] $spine_y $trunk $branch(east)

# Taps along the spine, each serving the sinks nearer to it than to its
# neighbours
set ::clock_tap_nets {}
set count [llength $::clock_taps]
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $::clock_taps $i] name x
  set west_edge [expr {$i == 0 ? -1e9 : ($x + [lindex $::clock_taps $i-1 1]) / 2.0}]
  set east_edge [expr {$i == $count - 1 ? 1e9 : ($x + [lindex $::clock_taps $i+1 1]) / 2.0}]
  set net [clock_net clk_core_$name]
  set side [expr {$x < $gap_x ? "west" : "east"}]
  clock_buffer clk_core_tap_$name $x $spine_y $branch($side) $net
  set moved 0
  foreach sink $sinks {
    lassign $sink iterm sink_x
    if {$sink_x >= $west_edge && $sink_x < $east_edge} {
      $iterm disconnect
      $iterm connect $net
      incr moved
    }
  }
  lappend ::clock_tap_nets [$net getName]
  puts [format "Clock tap %s at x %.1f um: %d sinks" $name $x $moved]
}

# Leaf trees below the taps, the clock gates and clk_reg
source [file join [file dirname [info script]] leaf_trees.tcl]

# The flow's tree step always runs. With every tree built, it is given a
# net of its own without loads, which it skips, and the net is removed
# after the tree (flow/post_cts.tcl).
clock_net clk_tree_done
set ::env(CTS_ARGS) [list -clk_nets clk_tree_done]
