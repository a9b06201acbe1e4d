# Macro clocks, tree balance and timing repair with the tree built

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
odb::dbNet_destroy [$block findNet clk_tree_done]
set port_net [[$block findBTerm clk_core] getNet]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
set pair_master [[ord::get_db] findMaster sg13g2_buf_4]

# Macro clock pairs
# In each row a buffer between the facing strips of a channel, at the height
# of their clock pins, clocks both macros of the pair (A_CLK and A_BIST_CLK
# share its net). Its four pins and their wire take a sg13g2_buf_4. It hangs off the channel tap, and the balance below sets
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
  set inst [odb::dbInst_create $block $pair_master clk_core_pair_$pair]
  $inst setLocation [expr {$sum_x / [llength $iterms] - [$pair_master getWidth] / 2}] \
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
# The leaf trees are built on estimated delays. Here they are measured, and
# every branch whose sinks arrive close together is brought to one target
# arrival by delay cells at its root. A branch whose sinks spread wider is
# split into its loads, so that a whole tap or gated branch that is early
# takes one cell and not one a leaf. The macro pairs are held a set offset
# ahead, which is what makes the macro read path fit the cycle (Yasso-MRC
# specification, section Macro timing). The estimates carry sign-off's
# capacitance scaling (flow/set_rc.tcl), and the macro pins' lead on the
# registers' mean here was within 0.01 ns of sign-off's on r14 and within
# 0.05 ns on r15. The branches
# end up to 0.1 ns short of the target, and the registers' mean lies a few
# hundredths under it, so an offset of 0.28 ns gives the pins a lead of
# about 0.23 to 0.33 ns, which the trim below then sets finer.
set ::macro_offset 0.28
set tolerance 0.04
set ::branch_spread 0.10

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Register and macro clock pins at or below a load pin
proc sinks_of {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock] || [get_property [pin_of $iterm] is_register_clock]} {
    return [list $iterm]
  }
  set below [output_net $inst]
  if {$below eq "NULL"} {
    return {}
  }
  set sinks {}
  foreach load [$below getITerms] {
    if {[$load getIoType] eq "INPUT"} {
      set sinks [concat $sinks [sinks_of $load]]
    }
  }
  return $sinks
}

# Arrival at the slow corner that a sink should have at the target
proc aimed_arrival {iterm} {
  set arrival [get_property [pin_of $iterm] arrival_max_rise]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set arrival [expr {$arrival + $::macro_offset}]
  }
  return $arrival
}

# Branches below a net, each as {root pin, mean aimed arrival}
proc branches_below {net} {
  set branches {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set sinks [sinks_of $iterm]
    if {![llength $sinks]} continue
    set arrivals [lmap sink $sinks {aimed_arrival $sink}]
    set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    set inst [$iterm getInst]
    set library_cell [sta::find_liberty_cell [[$inst getMaster] getName]]
    if {$spread > $::branch_spread && $library_cell ne "NULL" && [$library_cell is_buffer]} {
      set branches [concat $branches [branches_below [output_net $inst]]]
    } else {
      lappend branches [list $iterm [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
    }
  }
  return $branches
}

proc all_branches {} {
  set branches {}
  foreach name $::clock_tap_nets {
    set branches [concat $branches [branches_below [[ord::get_db_block] findNet $name]]]
  }
  return $branches
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Delay cells from the longest, with their delay at the slow corner ahead
# of a clock gate, as measured on this tree with 5% derate
set delay_cells {
  sg13g2_dlygate4sd3_1 0.60
  sg13g2_dlygate4sd2_1 0.30
  sg13g2_dlygate4sd1_1 0.22
  sg13g2_buf_2 0.10
}

# The latest branch sets the target once, and every other branch takes the
# longest cell that does not carry it past the target, until none fits. The
# branches then lie within about half the shortest cell's delay of it.
estimate_parasitics -placement
set target 0.0
set latest ""
foreach branch [all_branches] {
  lassign $branch root arrival
  if {$arrival > $target} {
    set target $arrival
    set latest [pin_name $root]
  }
}

set inserted 0
for {set round 1} {$round <= 10} {incr round} {
  set changed 0
  foreach branch [all_branches] {
    lassign $branch root arrival
    set deficit [expr {$target - $arrival}]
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

# Macro pair trim
# The delay cells set a branch to within about 0.1 ns, which is coarse for
# the macro offset, so the delay cell just ahead of each pair buffer and the
# pair buffer itself take the types that bring the pair's lead on the
# registers' mean arrival closest to the aim. Routing moved the leads by
# -0.025 to +0.046 ns from these estimates on r15, so the aim sits low in
# the 0.2 to 0.4 ns window, which keeps the slow corner's skew near 0.5 ns.
# A pair buffer that would pass more than 0.40 ns of slew to the macro clock
# pins here (their limit is 0.595 ns once routed) is not taken.
set macro_aim 0.26
set pair_slew_limit 0.40
set trim_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set pair_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set register_pins {}
foreach name $::clock_tap_nets {
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    foreach sink [sinks_of $iterm] {
      if {![[[$sink getInst] getMaster] isBlock]} { lappend register_pins [pin_of $sink] }
    }
  }
}
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
  return [expr {$sum / [llength $pins]}]
}
set trimmed {}
foreach inst $::macro_pair_buffers {
  set driver [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
  if {[regexp {^clk_core_delay\d+$} [$driver getName]]} { lappend trimmed [list $inst $driver] }
}
set leads [dict create]
foreach pair_cell $pair_cells {
  foreach pair $trimmed { [lindex $pair 0] swapMaster [[ord::get_db] findMaster $pair_cell] }
  foreach cell $trim_cells {
    foreach pair $trimmed { [lindex $pair 1] swapMaster [[ord::get_db] findMaster $cell] }
    estimate_parasitics -placement
    set mean [mean_arrival $register_pins]
    foreach pair $trimmed {
      set pins [lmap sink [sinks_of [[lindex $pair 0] findITerm A]] {pin_of $sink}]
      set slew [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max_rise}]]
      dict set leads [[lindex $pair 0] getName] [list $cell $pair_cell] \
        [list [expr {$mean - [mean_arrival $pins]}] $slew]
    }
  }
}
foreach pair $trimmed {
  lassign $pair inst driver
  set best ""
  dict for {cells figures} [dict get $leads [$inst getName]] {
    lassign $figures lead slew
    if {$slew > $pair_slew_limit} continue
    if {$best eq "" || abs($lead - $macro_aim) < abs($best_lead - $macro_aim)} {
      set best $cells
      set best_lead $lead
      set best_slew $slew
    }
  }
  if {$best eq ""} { error "macro pair trim: no cells keep [$inst getName] under $pair_slew_limit ns of slew" }
  lassign $best cell pair_cell
  $driver swapMaster [[ord::get_db] findMaster $cell]
  $inst swapMaster [[ord::get_db] findMaster $pair_cell]
  puts [format "Macro pair %s: %s ahead of %s, %.3f ns ahead of the registers' mean, slew %.3f ns" \
    [$inst getName] $cell $pair_cell $best_lead $best_slew]
}

# Slew and capacitance again
# The tree step moved each clock gate to the centre of its registers after
# the placement's repair, which left long enable nets on small drivers (the
# header gate's, 658 um on an sg13g2_inv_1, read 0.996 ns at r15's sign-off).
estimate_parasitics -placement
repair_design -verbose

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
