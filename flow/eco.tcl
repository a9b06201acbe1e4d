# Timing and electrical repair on the routed database

set started [clock seconds]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

proc elapsed {} {
  return [expr {[clock seconds] - $::started}]
}

# Worst slack a corner, violating endpoints and electrical violators
proc report_figures {label} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $::reports/eco_${label}_electrical.rpt
  foreach corner $::env(CORNERS) {
    puts [format "ECO %s, %s: setup %.3f ns, hold %.3f ns" $label $corner \
      [sta::worst_slack -scene $corner -max] [sta::worst_slack -scene $corner -min]]
  }
  puts [format "ECO %s: %d setup and %d hold endpoints failing, violators slew %d, capacitance %d, fanout %d" \
    $label [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]
}

# Sign-off parasitics, one SPEF a corner
# Each corner takes the one SPEF in the folder that carries its name. A
# missing folder or file stops the repair, because estimates would hide the
# wires that the misses come from.
if {![info exists ::env(ECO_SPEF_DIR)] || ![file isdirectory $::env(ECO_SPEF_DIR)]} {
  error "ECO: no parasitics folder (ECO_SPEF_DIR), run sign-off on the routed database first"
}
set spef_files [dict create]
foreach corner $::env(CORNERS) {
  set found [glob -nocomplain -directory $::env(ECO_SPEF_DIR) "*${corner}*.spef"]
  if {[llength $found] != 1} {
    error "ECO: [llength $found] SPEF files for corner $corner in $::env(ECO_SPEF_DIR), need one"
  }
  dict set spef_files $corner [lindex $found 0]
  puts "ECO parasitics, $corner: [lindex $found 0]"
}

# Libraries and database
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(ECO_ODB)
set block [ord::get_db_block]

# Constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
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

remove_fillers
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set nets_before [$net getName] [net_pins $net]
}

# Incremental global route
source $::env(FASTROUTE_TCL)
set_routing_layers -clock Metal4-Metal5
global_route -start_incremental

# The parasitics are read after the global router has started, so that no
# estimate of its own replaces them
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [dict get $spef_files $corner]
}
report_parasitic_annotation
report_figures before

source [file join [file dirname [info script]] eco_clock.tcl]

# Repair
# Nets that the repair changes are timed on placement estimates until they
# are routed, and the others keep the extracted parasitics. The global routes
# kept in a routed database are too incomplete for the resizer to build the
# nets' trees from them (RSZ-0074). repair_timing switches the source to
# detailed routing by itself, so it is set back before each electrical repair.
est::set_parasitics_src placement
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
repair_timing -hold -setup_margin $::env(ECO_SETUP_MARGIN) \
  -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Delay cells from the hold repair can drive a macro input slower than its
# 0.6 ns limit, so the electrical repair runs once more behind them.
est::set_parasitics_src placement
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
report_figures repaired
puts "ECO repair done at [elapsed] s"

# Legalization
# Every cell that the repair left as it was is locked, so that only new and
# resized cells move and the routed neighbourhood stays in place. A resized
# register that the flow placed FIRM (capture and input registers) cannot
# move, so the cells in its row that it now overlaps are left free instead.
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
      if {[$box xMin] < $right && $left < [$box xMax]} {
        set overlapped 1
      }
    }
  }
  if {$overlapped} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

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
puts "ECO cells: $added_count added, $removed removed, $resized resized, $moved moved"
dict for {master count} $added {
  puts "ECO added $master: $count"
}

# Wires of the changed nets
# A net whose pins changed or moved loses its wires and is routed again
# from its new global route.
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {$changed} break
    set changed [dict exists $changed_cells [[$iterm getInst] getName]]
  }
  if {!$changed} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr cleared
}
puts "ECO nets to route again: $cleared"

global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# Every net routed again
# On the first ECO the router, given incremental guides, rerouted parts of
# 239 nets that the repair had not touched, most of them clock nets with the
# double-width rule, and left them open (sign-off found them without
# parasitics). All signal wires are therefore taken up and the whole design
# is routed again from a fresh global route on the repaired placement, as
# the flow's own route stage does.
if {$::env(ECO_REROUTE_ALL)} {
  set taken 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr taken
  }
  puts "ECO wires taken up on $taken nets"
  global_route -congestion_iterations 30 -congestion_report_file $reports/eco_congestion_full.rpt -verbose
}
puts "ECO global route done at [elapsed] s"

# Detailed route, with the flow's settings
# The router can stop on a pin without access point (DRT-1231) of a net that
# the repair left alone. The nets of the pins that its error names then lose
# their wires too, and the route runs again, three times at most.
set route_args [list detailed_route -output_drc $reports/eco_route_drc.rpt \
  -output_maze $results/eco_maze.log -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -verbose 1 -drc_report_iter_step 5]

proc route_design {} {
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    if {![catch {tee -variable output $::route_args} message]} {
      puts "ECO detailed route: [drt::detailed_route_num_drvs] violations at [elapsed] s"
      return
    }
    if {$message ne "DRT-1231" || ![regexp {\[ERROR DRT-1231\][^\n]*} $output line]} {
      error $message
    }
    set cleared 0
    foreach token [regexp -all -inline {[^\s()]+/[^\s()]+} $line] {
      set iterm [$::block findITerm [string trimright $token .,:]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      set wire [[$iterm getNet] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
      }
    }
    if {!$cleared} {
      error "ECO: no routed net found for $line"
    }
    puts "ECO detailed route stopped on a pin without access, $cleared nets cleared"
  }
  error "ECO: the router stopped on pins without access three times"
}

route_design

# Antennas of the rerouted nets
# Diodes are placed with 30% margin on the ratio. Without it, on r08, one
# clock leaf net came back at 200.6 against 200 after each of five rounds,
# because every round's reroute moved its wires again.
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas -ratio_margin 30
  route_design
  incr antenna_rounds
}
set router_violations [drt::detailed_route_num_drvs]
set antenna_violations [check_antennas -report_file $reports/eco_antennas.log]
puts "ECO router: $router_violations violations, $antenna_violations antenna nets,\
  $antenna_rounds antenna rounds"
if {$router_violations || $antenna_violations || ![design_is_routed -verbose]} {
  write_db $results/eco_failed.odb
  error "ECO: the router left $router_violations violations and $antenna_violations antenna nets,\
    see $reports/eco_route_drc.rpt and $results/eco_failed.odb"
}

# Fill, supplies and names
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
source [file join [file dirname [info script]] final_names.tcl]

# The flow's final report and GDS take this as their fill stage
write_db $results/6_1_fill.odb
write_sdc -no_timestamp $results/6_1_fill.sdc

# Figures on a fresh extraction, as sign-off reads it
source [file join [file dirname [info script]] extract.tcl]
set corner_spefs [write_corner_spefs $reports/eco_extracted $::env(CORNERS)]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [dict get $corner_spefs $corner]
}
report_figures routed
puts "ECO done in [elapsed] s"
