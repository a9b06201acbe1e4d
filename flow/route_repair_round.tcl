# One round of the post-route repair (openroad -exit -no_init, from flow/route_repair.tcl)
#
# The routed database is timed on the SPEFs that a session of its own
# extracted from it, as sign-off extracts, so that this session's wires
# stay as the router wrote them. Antennas, electrical limits, setup and hold
# are repaired to the flow's margins. Every cell that the repair left alone
# is locked while the new and resized cells are legalized. Only the nets
# whose pins or cells changed lose their wires; they are routed again from
# an incremental global route in a session from the DEF in which every other
# net is held as special wiring (flow/patch_route.tcl), and their new wires
# are copied back by name. A round that finds nothing to repair writes
# REPAIR_OUT.unchanged and no database. A round whose patch route leaves
# violations writes REPAIR_OUT.retry and no database, and runs again. In
# the next attempt the held nets at the markers are routed again too
# (REPAIR_NEIGHBOURS), or, from the last two attempts on, the nets that it
# changed there are kept as routed (REPAIR_BLOCKED).

set started [clock seconds]
set round $::env(REPAIR_ROUND)
set work $::env(REPAIR_WORK)
set tag "route_repair round $round"
set script_dir [file dirname [info script]]
source [file join $script_dir wires.tcl]

proc elapsed {} {
  return [expr {[clock seconds] - $::started}]
}

# Worst slack a corner, failing endpoints under the margins and electrical
# violators
proc report_figures {label} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $::work/round${::round}_${label}_electrical.rpt
  foreach corner $::env(CORNERS) {
    puts [format "%s %s, %s: setup %.3f ns, hold %.3f ns" $::tag $label $corner \
      [sta::worst_slack -scene $corner -max] [sta::worst_slack -scene $corner -min]]
  }
  puts [format "%s %s: %d setup and %d hold endpoints failing, violators slew %d, capacitance %d, fanout %d" \
    $::tag $label [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]
  foreach {check side margin} [list setup max $::env(SETUP_SLACK_MARGIN) hold min $::env(HOLD_SLACK_MARGIN)] {
    set paths [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 \
      -sort_by_slack -slack_max $margin]
    foreach path $paths {
      puts [format "%s %s %s under the margin: %s %.3f ns" $::tag $label $check \
        [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
  }
}

# Libraries, database and constraints
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(REPAIR_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set ::clock_tree_built 1
read_sdc $::env(FLOW_CONSTRAINTS)

# Electrical limits as sign-off reads them
# The constraints hold every net to 0.75 ns of slew ahead of routing, a
# guard for the estimates. Once extracted, the limits are the kit's (2.5074
# ns, and 0.595 ns at the macro inputs). The fanout count here includes the
# antenna diodes, which sign-off leaves out. Repairing the long channel nets
# that routed above 0.75 ns would give new long nets to route past held
# wires, so the electrical repair runs only on a real violation.
set_max_transition 2.5074 [current_design]

source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# Cells and nets as routed
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]
  return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before [dict create]
set routed_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set nets_before [$net getName] [net_pins $net]
  if {[$net getWire] ne "NULL"} { dict set routed_before [$net getName] 1 }
}

# The global router starts ahead of the parasitics, so that no estimate of
# its own replaces them
source $::env(FASTROUTE_TCL)
set_routing_layers -clock Metal4-Metal5
global_route -start_incremental
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(REPAIR_SPEF_PREFIX)_${corner}.spef
}
report_parasitic_annotation
report_figures before
set antennas_before [check_antennas -report_file $work/round${round}_antennas.log]
puts "$tag before: $antennas_before antenna nets"

set trim [expr {[info exists ::env(REPAIR_TRIM)] && $::env(REPAIR_TRIM)}]
if {[info exists ::env(REPAIR_REPORT_ONLY)] && $::env(REPAIR_REPORT_ONLY)} {
  if {$trim} { source [file join $script_dir macro_trim.tcl] }
  puts "$tag: figures only, no repair"
  exit
}

# Nets kept as routed
# The router reconnects a net's unchanged pins through access points that it
# chooses afresh, and with every neighbour held it found no legal one at a
# few pins (r14: 10 markers at 6 places, on nets that hold buffers had
# split). Those nets are kept as routed, and the repair works round them.
set blocked_file $::env(REPAIR_BLOCKED)
set blocked [dict create]
if {[file exists $blocked_file]} {
  set channel [open $blocked_file]
  foreach name [split [string trim [read $channel]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "$tag: no net $name to keep as routed" }
    $net setDoNotTouch 1
    dict set blocked $name 1
  }
  close $channel
}
puts "$tag: [dict size $blocked] nets kept as routed"

# Neighbours routed again
# Where the router could not join a changed net at an unchanged pin with
# its neighbours held (r14: five scan inputs left under the hold margin,
# design review F17), the held nets at the markers are routed again with the
# changed nets. The untouched-net check counts them as touched.
set neighbours_file $::env(REPAIR_NEIGHBOURS)
set neighbours [dict create]
if {[file exists $neighbours_file]} {
  set channel [open $neighbours_file]
  foreach name [split [string trim [read $channel]] \n] {
    if {[$block findNet $name] eq "NULL"} { error "$tag: no net $name to route again" }
    dict set neighbours $name 1
  }
  close $channel
}
puts "$tag: [dict size $neighbours] held nets routed again with the changed nets"

# Repair
# The trim stage ahead of the trunk widening runs the macro pair trim in its
# place (flow/macro_trim.tcl), and the repair after it sees the new leads.
if {$trim} {
  source [file join $script_dir macro_trim.tcl]
} else {
  # Nets that the repair changes are timed on placement estimates until they
  # are routed, and every other net keeps its extracted parasitics.
  est::set_parasitics_src placement
  if {$antennas_before} {
    # Diodes with 30% margin on the ratio: without it, one clock leaf net came
    # back at 200.6 against 200 after each round (design review F6)
    repair_antennas -ratio_margin 30
  }

  # Diodes that the stricter antenna check asks for
  # flow/antenna_diodes.txt lists cell inputs whose gates the stricter copy
  # of the kit's antenna deck (make antenna-strict) found over the limit on
  # this flow's layout while check_antennas read them just under it. In the
  # first round each gets an antenna diode beside it, and its net is routed
  # again with the round's other changes.
  set strict_diodes 0
  if {$round == 1} {
    set channel [open [file join $script_dir antenna_diodes.txt]]
    set lines [split [read $channel] \n]
    close $channel
    set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
    foreach line $lines {
      set line [string trim $line]
      if {$line eq "" || [string index $line 0] eq "#"} continue
      set pin [get_pins -quiet $line]
      if {[llength $pin] != 1} { error "$tag: no single pin $line for an antenna diode" }
      set iterm [sta::sta_to_db_pin $pin]
      set net [$iterm getNet]
      if {[$iterm getIoType] ne "INPUT" || $net eq "NULL"} { error "$tag: $line is not a connected input" }
      lassign [$iterm getAvgXY] found x y
      set diode [odb::dbInst_create $block $diode_master strict_diode_$strict_diodes]
      $diode setLocation [expr {$x - [$diode_master getWidth] / 2}] [expr {$y - [$diode_master getHeight] / 2}]
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      incr strict_diodes
    }
  }
  puts "$tag: $strict_diodes antenna diodes beside the cell inputs of flow/antenna_diodes.txt"

  proc repair_electrical {} {
    if {[sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]} {
      est::set_parasitics_src placement
      repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
    }
  }
  repair_electrical

  # Macro inputs over their slew limit
  # repair_design times the nets that it repairs on placement estimates,
  # which read the longest macro input nets lighter than the extraction does
  # (a trial of release 1.4: g_bank[11]'s A_BM[61] at 0.600 ns against its
  # 0.595 ns), so it leaves them. Such a pin gets a buffer of its own.
  with_output_to_variable violators { report_check_types -max_slew -violators }
  set macro_buffers 0
  foreach {- pin_name} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $violators] {
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1} { error "$tag: no single pin $pin_name in the slew report" }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![[[$iterm getInst] getMaster] isBlock]} continue
    if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL" || [[$iterm getNet] isDoNotTouch]} continue
    lassign [$iterm getAvgXY] found x y
    set box [[$iterm getInst] getBBox]
    set outside [expr {$y - [$box yMin] < [$box yMax] - $y ? -5.0 : 5.0}]
    set microns [expr {double([$block getDbUnitsPerMicron])}]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin \
      -location [list [expr {$x / $microns}] [expr {$y / $microns + $outside}]] \
      -buffer_name macro_slew -net_name macro_slew_net
    incr macro_buffers
  }
  puts "$tag: $macro_buffers macro inputs over their slew limit buffered"
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose

  # Hold left under the margin
  # repair_timing -hold can leave an endpoint under the margin (a trial of
  # release 1.4: g_bank[11]'s men_q scan input at +0.050 ns in every round).
  # A register input with at least 0.5 ns of setup to spare then gets a
  # delay cell of its own.
  set mended 0
  foreach path [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 \
                  -slack_max $::env(HOLD_SLACK_MARGIN)] {
    set pin [get_property $path endpoint]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock] || [$iterm getNet] eq "NULL" ||
        [[$iterm getNet] isDoNotTouch]} continue
    set setup [lindex [find_timing_paths -to $pin -path_delay max] 0]
    if {$setup eq "" || [get_property $setup slack] < 0.5} continue
    lassign [$iterm getAvgXY] found x y
    set microns [expr {double([$block getDbUnitsPerMicron])}]
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pin \
      -location [list [expr {$x / $microns}] [expr {$y / $microns}]] \
      -buffer_name hold_mend -net_name hold_mend_net
    incr mended
  }
  puts "$tag: $mended register inputs under the hold margin given a delay cell"
  # Delay cells from the hold repair can drive a macro input slower than its
  # limit
  repair_electrical
}
report_figures repaired
puts "$tag: repair done at [elapsed] s"

# Legalization
# Every cell that the repair left as it was is locked, so that only new and
# resized cells move. A resized register that the flow placed FIRM (capture
# and input registers) cannot move, so the cells in its row that it now
# overlaps are left free instead.
set firm_spans [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "FIRM" || ![dict exists $cells_before $name]} continue
  if {[lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} continue
  set box [$inst getBBox]
  dict lappend firm_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {![dict exists $cells_before $name]} continue
  if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
  set box [$inst getBBox]
  set overlapped 0
  if {[dict exists $firm_spans [$box yMin]]} {
    foreach span [dict get $firm_spans [$box yMin]] {
      lassign $span left right
      if {[$box xMin] < $right && $left < [$box xMax]} { set overlapped 1 }
    }
  }
  if {$overlapped} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}

# Metal1 wires near the new and resized cells
# The routed nets keep their wires, and a Metal1 wire under a new cell
# shorts its pins and rails (r14's first build: 83 markers at sign-off,
# none of which the patch route reports, since both sides are fixed there).
# The rows under every Metal1 wire shape within 60 to 120 um of such a
# cell are blocked, to the spacing, while the legalizer places them.
set dbu [$block getDbUnitsPerMicron]
set window [expr {60 * $dbu}]
set metal1_spacing [expr {round(0.18 * $dbu)}]
set metal1 [$tech findLayer Metal1]
set placed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} continue
  lappend placed_cells $inst
}
set near_tiles [dict create]
foreach inst $placed_cells {
  lassign [$inst getLocation] x y
  for {set i -1} {$i <= 1} {incr i} {
    for {set j -1} {$j <= 1} {incr j} {
      dict set near_tiles [expr {$x / $window + $i}],[expr {$y / $window + $j}] 1
    }
  }
}
proc near_placed {x1 y1 x2 y2} {
  for {set i [expr {$x1 / $::window}]} {$i <= $x2 / $::window} {incr i} {
    for {set j [expr {$y1 / $::window}]} {$j <= $y2 / $::window} {incr j} {
      if {[dict exists $::near_tiles $i,$j]} { return 1 }
    }
  }
  return 0
}
proc metal1_boxes {wire} {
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
        foreach via_box [$via getBoxes] {
          if {[$via_box getTechLayer] ne $::metal1} continue
          lappend boxes [list [expr {[$via_box xMin] + [$point getX]}] [expr {[$via_box yMin] + [$point getY]}] \
                              [expr {[$via_box xMax] + [$point getX]}] [expr {[$via_box yMax] + [$point getY]}]]
        }
      } elseif {[$box getTechLayer] eq $::metal1} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_origin [lindex [[lindex [$block getRows] 0] getOrigin] 1]
foreach row [$block getRows] { set row_origin [expr {min($row_origin, [lindex [$row getOrigin] 1])}] }
set wire_blockages {}
set wire_boxes {}
if {[llength $placed_cells]} {
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    foreach box [metal1_boxes [$net getWire]] {
      lassign $box x1 y1 x2 y2
      if {![near_placed $x1 $y1 $x2 $y2]} continue
      lappend wire_boxes $box
      set bottom [expr {$row_origin + ($y1 - $metal1_spacing - $row_origin) / $row_height * $row_height}]
      set top [expr {$row_origin + (($y2 + $metal1_spacing - $row_origin) / $row_height + 1) * $row_height}]
      lappend wire_blockages [odb::dbBlockage_create $block [expr {$x1 - $metal1_spacing}] $bottom \
                                [expr {$x2 + $metal1_spacing}] $top]
    }
  }
}
puts "$tag: [llength $wire_blockages] Metal1 wire shapes blocked near [llength $placed_cells] new and resized cells"

detailed_placement
foreach blockage $wire_blockages {
  odb::dbBlockage_destroy $blockage
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# No new or resized cell may sit on a Metal1 wire
set on_wires 0
foreach inst $placed_cells {
  set box [$inst getBBox]
  foreach wire_box $wire_boxes {
    lassign $wire_box x1 y1 x2 y2
    if {$x2 + $metal1_spacing > [$box xMin] && $x1 - $metal1_spacing < [$box xMax] && $y2 > [$box yMin] && $y1 < [$box yMax]} {
      incr on_wires
      puts "$tag: [$inst getName] placed on a Metal1 wire at [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]"
    }
  }
}
if {$on_wires} {
  error "$tag: $on_wires new or resized cells placed on Metal1 wires"
}
global_connect

set added [dict create]
set resized 0
set moved 0
set changed_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    dict incr added [[$inst getMaster] getName]
    dict set changed_cells $name 1
    continue
  }
  set was [dict get $cells_before $name]
  if {[lindex $was 0] ne [[$inst getMaster] getName]} {
    incr resized
    dict set changed_cells $name 1
  } elseif {$was ne [cell_state $inst]} {
    incr moved
    dict set changed_cells $name 1
  }
}
set added_count [tcl::mathop::+ 0 {*}[dict values $added]]
set removed [expr {[dict size $cells_before] + $added_count - [llength [$block getInsts]]}]
puts "$tag cells: $added_count added, $removed removed, $resized resized, $moved moved"
dict for {master count} $added {
  puts "$tag added $master: $count"
}

# Nets whose pins changed or moved lose their wires
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net] ||
                     ([dict exists $neighbours $name] && ![dict exists $blocked $name])}]
  foreach iterm [$net getITerms] {
    if {$changed} break
    set changed [dict exists $changed_cells [[$iterm getInst] getName]]
  }
  if {!$changed} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  lappend touched $net
}
set removed_nets 0
dict for {name pins} $nets_before {
  if {[$block findNet $name] eq "NULL"} { incr removed_nets }
}

global_route -end_incremental -congestion_report_file $work/round${round}_congestion.rpt

# Wires that the resizer took up
# A move that the resizer tries and undoes leaves the net's pins as they
# were but takes its wire (r14: one bank address net), and so does the end
# of the incremental global route for a net whose cell changed type and
# changed back (the macro trim's trials). Such a wire is copied back from
# the routed database.
set touched_names [dict create]
foreach net $touched { dict set touched_names [$net getName] 1 }
set input_db [odb::dbDatabase_create]
odb::read_db $input_db $::env(REPAIR_IN)
set input_block [[$input_db getChip] getBlock]
set restored 0
foreach name [dict keys $routed_before] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] ne "NULL" || [dict exists $touched_names $name]} continue
  set wire [odb::dbWire_create $net]
  encode $wire [resolve_records $name [records_of [[$input_block findNet $name] getWire]]] {}
  incr restored
}
puts "$tag: $restored wires copied back that the resizer had taken up"
puts "$tag nets: [llength $touched] to route again, $removed_nets removed"

if {![llength $touched] && ![dict size $changed_cells] && !$removed_nets} {
  puts "$tag: nothing to repair at [elapsed] s"
  close [open $::env(REPAIR_OUT).unchanged w]
  exit
}

# Route the changed nets with every other net held
set patch $work/round${round}_patch
file mkdir $patch
write_def $patch/route.def

# Guides
# A changed net that was routed before also keeps the guides of its routed
# wire, so that the router can take its old path to the pins that did not
# change.
write_guides $patch/route_incremental.guide
set routed_guides [dict create]
foreach net $touched {
  set name [$net getName]
  set old [$input_block findNet $name]
  if {$old eq "NULL"} continue
  foreach guide [$old getGuides] {
    set box [$guide getBox]
    dict lappend routed_guides $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]]
  }
}
set source [open $patch/route_incremental.guide]
set guides [open $patch/route.guide w]
set name ""
set widened 0
while {[gets $source line] >= 0} {
  if {$line eq ")" && [dict exists $routed_guides $name]} {
    foreach box [dict get $routed_guides $name] { puts $guides [join $box] }
    incr widened
  } elseif {$line ni {( )} && [llength [split $line]] == 1} {
    set name $line
  }
  puts $guides $line
}
close $source
close $guides
puts "$tag: $widened changed nets keep the guides of their routed wires too"
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $touched_names [$net getName]]} continue
  lappend held $net
}
write_held_file $patch/held.tcl $held [dict keys $touched_names]
set channel [open $work/round${round}_touched.txt w]
puts $channel [join [lsort [dict keys $touched_names]] \n]
close $channel
puts "$tag: [llength $held] nets held, patch route started at [elapsed] s"

set ::env(REROUTE_DIR) $patch
set ::env(REROUTE_ITERATIONS) $::env(REPAIR_ROUTE_ITERATIONS)
exec openroad -exit -no_init -threads [ord::thread_count] [file join $script_dir patch_route.tcl] >& $patch/route.log
foreach line [split [exec grep "^patch_route" $patch/route.log] \n] { puts "$tag: $line" }
regexp {patch_route: (\d+) violations} [exec grep "violations after routing" $patch/route.log] - violations
if {$violations} {
  # The changed nets at each marker, or the nets into a new cell there
  set channel [open $patch/reroute_drc.rpt]
  set report [read $channel]
  close $channel
  set found [dict create]
  foreach {- sources} [regexp -all -inline {srcs: ([^\n]*)} $report] {
    foreach source [split [string trim $sources]] {
      set kind [string range $source 0 [string first : $source]-1]
      set name [string range $source [string first : $source]+1 end]
      set insts {}
      if {$kind eq "net" && [dict exists $touched_names $name] && [dict exists $nets_before $name]} {
        dict set found $name 1
        continue
      } elseif {$kind eq "net" && [dict exists $touched_names $name]} {
        set insts [lmap iterm [[$block findNet $name] getITerms] {$iterm getInst}]
      } elseif {$kind eq "inst" && [$block findInst $name] ne "NULL"} {
        set insts [list [$block findInst $name]]
      }
      foreach inst $insts {
        if {[dict exists $cells_before [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net isSpecial] || ![dict exists $nets_before [$net getName]]} continue
          dict set found [$net getName] 1
        }
      }
    }
  }
  if {![dict size $found]} {
    error "$tag: $violations router violations in the patch route and no changed net at them, see $patch/reroute_drc.rpt"
  }

  # Held signal nets at the markers, routed again in the next attempt
  set held_at [dict create]
  foreach {- sources} [regexp -all -inline {srcs: ([^\n]*)} $report] {
    foreach source [split [string trim $sources]] {
      if {![string match net:* $source]} continue
      set name [string range $source 4 end]
      set net [$block findNet $name]
      if {$net eq "NULL" || [dict exists $touched_names $name] || [$net isSpecial] ||
          [$net getSigType] ne "SIGNAL" || [dict exists $blocked $name]} continue
      dict set held_at $name 1
    }
  }
  if {[dict size $held_at] && $::env(REPAIR_ATTEMPT) <= $::env(REPAIR_ATTEMPTS) - 2} {
    set channel [open $neighbours_file a]
    foreach name [dict keys $held_at] { puts $channel $name }
    close $channel
    puts "$tag: $violations router violations, [dict size $held_at] held nets there routed again from now on: [join [dict keys $held_at] {, }]"
  } else {
    set channel [open $blocked_file a]
    foreach name [dict keys $found] { puts $channel $name }
    close $channel
    puts "$tag: $violations router violations, [dict size $found] nets kept as routed from now on: [join [dict keys $found] {, }]"
  }
  close [open $::env(REPAIR_OUT).retry w]
  exit
}
set copied [copy_routed $patch/routed.tcl $touched_names]
puts "$tag: [llength $copied] nets routed again and copied back at [elapsed] s"

if {![design_is_routed -verbose]} {
  error "$tag: nets left without routes after the patch route"
}
set antennas_after [check_antennas]
puts "$tag after: $antennas_after antenna nets"

# The nets kept as routed are free again for the next round, which may
# repair them
foreach name [dict keys $blocked] { [$block findNet $name] setDoNotTouch 0 }
write_db $::env(REPAIR_OUT)
puts "$tag: done in [elapsed] s"
