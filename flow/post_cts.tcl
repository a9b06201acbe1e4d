# Macro clocks, tree balance and timing repair with the tree built

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_net [[$block findBTerm clk_core] getNet]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]

# Macro clock pairs
# In each row a buffer between the facing strips of a channel, at the height
# of their clock pins, clocks both macros of the pair (A_CLK and A_BIST_CLK
# share its net). It hangs off the channel tap, and the balance below sets
# how far ahead of the registers its pins are.
set pairs [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
    error "macro [$inst getName] is not in a bank"
  }
  set row [expr {$bank < 8 ? "north" : "south"}]
  set channel [expr {($bank % 8) / 2}]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $port_net} {
      dict lappend pairs $row$channel $iterm
    }
  }
}

set ::macro_pair_buffers {}
dict for {pair iterms} $pairs {
  regexp {(\D+)(\d)} $pair -> row channel
  set tap [$block findNet clk_core_channel$channel]
  if {$tap eq "NULL"} {
    error "no tap net for channel $channel"
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set net [odb::dbNet_create $block clk_core_macro_$pair]
  $net setSigType CLOCK
  set inst [odb::dbInst_create $block $buffer_master clk_core_pair_$pair]
  $inst setLocation [expr {$sum_x / [llength $iterms] - [$buffer_master getWidth] / 2}] \
    [expr {$sum_y / [llength $iterms]}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $tap
  [$inst findITerm X] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  lappend ::macro_pair_buffers $inst
}

set loads [lmap iterm [$port_net getITerms] {[$iterm getInst] getName}]
if {$loads ne "clk_core_root"} {
  error "clk_core still drives [llength $loads] pins besides the trunk: [lrange $loads 0 4]"
}

proc pin_of {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Clock fanout
# The tree builder can hang more than eight buffers on the root of a compact
# tree (clk_reg's root drove sixteen). Such a net is split into groups of at
# most eight loads by position, each behind a buffer of its own, so that the
# Liberty fanout limit of 8 holds and the groups stay level with each other.
# Clock nets get wire parasitics only once their clocks are propagated, and
# the buffer insertion needs them.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set crowded {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads [lmap iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set iterm
  }]
  if {[llength $loads] > 8} {
    lappend crowded [list $net $loads]
  }
}
foreach entry $crowded {
  lassign $entry net loads
  set count [llength $loads]
  set groups [expr {($count + 7) / 8}]
  if {$groups > 8} {
    error "clock net [$net getName] has $count loads"
  }
  set placed [lsort -integer -index 1 [lmap iterm $loads {concat $iterm [lrange [$iterm getAvgXY] 1 2]}]]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $placed [expr {$group * $count / $groups}] [expr {($group + 1) * $count / $groups - 1}]]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 1]
      incr sum_y [lindex $member 2]
    }
    insert_buffer -buffer_cell [$buffer_master getName] \
      -load_pins [lmap member $members {pin_of [lindex $member 0]}] \
      -location [list [expr {$sum_x / [llength $members] / double($dbu)}] [expr {$sum_y / [llength $members] / double($dbu)}]] \
      -buffer_name clk_split -net_name clk_split_net
  }
  puts "Clock fanout: [$net getName] split from $count loads into $groups groups"
}

# Clock tree balance
# The tree builder balances each tap net and each gated net on its own. The
# groups below them (a tap's registers, each clock gate's registers, each
# macro pair) are brought to one arrival by delay cells at the group's root,
# with the macro pairs a set offset ahead, which is what makes the macro read
# path fit the cycle (Yasso-MRC specification, section Macro timing).
# The estimates carry sign-off's capacitance scaling (flow/set_rc.tcl). On
# r09 an aim of 0.38 ns here became 0.411 to 0.500 ns on sign-off's
# parasitics, so the aim is 0.25 ns for 0.28 to 0.37 ns once routed.
set macro_offset 0.25
set tolerance 0.04


proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Sinks below a net: register and macro clock pins, and whether a clock
# gate or a macro lies on the way
proc sinks_below {net} {
  set sinks {}
  set mixed 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set library_cell [sta::find_liberty_cell [[$inst getMaster] getName]]
    if {[[$inst getMaster] isBlock]} {
      lappend sinks $iterm
      set mixed 1
    } elseif {[get_property [pin_of $iterm] is_register_clock]} {
      lappend sinks $iterm
    } elseif {$library_cell ne "NULL" && ([$library_cell is_buffer] || [$library_cell is_inverter])} {
      set below [output_net $inst]
      if {$below ne "NULL"} {
        lassign [sinks_below $below] more more_mixed
        set sinks [concat $sinks $more]
        set mixed [expr {$mixed || $more_mixed}]
      }
    } else {
      set below [output_net $inst]
      if {$below ne "NULL"} {
        set sinks [concat $sinks [lindex [sinks_below $below] 0]]
      }
      set mixed 1
    }
  }
  return [list $sinks $mixed]
}

# Groups under a net, each as {root pin, kind, sinks}. A clock gate, a macro
# pair buffer and a branch with registers alone each start a group.
proc clock_groups {net} {
  set groups {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set library_cell [sta::find_liberty_cell [[$inst getMaster] getName]]
    if {$inst in $::macro_pair_buffers} {
      lappend groups [list $iterm macro [lindex [sinks_below [output_net $inst]] 0]]
    } elseif {[get_property [pin_of $iterm] is_register_clock]} {
      lappend groups [list $iterm registers [list $iterm]]
    } elseif {$library_cell ne "NULL" && ([$library_cell is_buffer] || [$library_cell is_inverter])} {
      # The tree builder's dummy loads drive nothing
      if {[output_net $inst] eq "NULL"} continue
      lassign [sinks_below [output_net $inst]] sinks mixed
      if {$mixed} {
        set groups [concat $groups [clock_groups [output_net $inst]]]
      } elseif {[llength $sinks]} {
        lappend groups [list $iterm registers $sinks]
      }
    } else {
      lappend groups [list $iterm gated [lindex [sinks_below [output_net $inst]] 0]]
    }
  }
  return $groups
}

proc mean_arrival {sinks} {
  set sum 0.0
  foreach iterm $sinks {
    set sum [expr {$sum + [get_property [pin_of $iterm] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $sinks]}]
}

# Delay cells from the longest, with their delay at the slow corner ahead
# of a clock gate, as measured on this tree with 5% derate
set delay_cells {
  sg13g2_dlygate4sd3_1 0.60
  sg13g2_dlygate4sd2_1 0.30
  sg13g2_dlygate4sd1_1 0.22
  sg13g2_buf_16 0.10
}

# The latest group sets the target once (a macro pair counting with its
# offset), and every other group takes the longest cell that does not carry
# it past the target, until none fits. The groups then lie within about half
# the shortest cell's delay of the target.
proc balance_groups {} {
  set groups {}
  foreach name $::clock_tap_nets {
    set groups [concat $groups [clock_groups [[ord::get_db_block] findNet $name]]]
  }
  return $groups
}

estimate_parasitics -placement
set target 0.0
set latest ""
foreach group [balance_groups] {
  lassign $group root kind sinks
  set want [expr {[mean_arrival $sinks] + ($kind eq "macro" ? $macro_offset : 0.0)}]
  if {$want > $target} {
    set target $want
    set latest [[$root getInst] getName]
  }
}

set inserted 0
for {set round 1} {$round <= 10} {incr round} {
  set changed 0
  foreach group [balance_groups] {
    lassign $group root kind sinks
    set want [expr {$kind eq "macro" ? $target - $macro_offset : $target}]
    set deficit [expr {$want - [mean_arrival $sinks]}]
    set chosen ""
    foreach {cell delay} $delay_cells {
      if {$delay <= $deficit + $tolerance / 2} {
        set chosen $cell
        break
      }
    }
    if {$chosen eq ""} continue
    lassign [$root getAvgXY] found x y
    insert_buffer -buffer_cell $chosen -load_pins [pin_of $root] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clk_core_delay -net_name clk_core_delayed
    incr inserted
    set changed 1
  }
  if {!$changed} break
  estimate_parasitics -placement
}
if {$changed} {
  error "clock balance did not settle in $round rounds"
}
puts [format "Clock balance: target %.3f ns from %s, %d delay cells in %d rounds" \
  $target $latest $inserted $round]


detailed_placement
estimate_parasitics -placement

# Timing repair with the tree built
# The flow's constraints are read again with ::clock_tree_built set, so that
# the clocks are propagated and the port budgets count from the mean clock
# arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(FLOW_CONSTRAINTS)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
