# Hold repair on the detailed routes, on parasitics extracted as sign-off extracts

# The global-route estimates read the wires at the fast corner about 1.9
# times as resistive and 1.25 times as capacitive as the extraction. Hold at
# the macro address pins, whose registers sit on longer clock branches than
# the macro pairs, then reads up to 0.1 ns better than once routed (r12:
# g_bank[0] A_ADDR[8] at +0.102 ns on the global routes, +0.001 ns
# extracted). Hold is therefore repaired once more here, to the same margin,
# ahead of the trunk widening, which moves these pins by under 1 ps.
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(HOLD_IN)
set block [ord::get_db_block]

source [file join [file dirname [info script]] extract.tcl]
set spefs [write_corner_spefs $::env(REPORTS_DIR)/route_hold $::env(CORNERS)]
set ::clock_tree_built 1
read_sdc $::env(FLOW_CONSTRAINTS)
set_dont_use $::env(DONT_USE_CELLS)

# Cells as routed
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair
# The global router starts ahead of the parasitics, so that no estimate of
# its own replaces them. Nets that the repair changes are timed on
# placement estimates until they are routed.
source $::env(FASTROUTE_TCL)
set_routing_layers -clock Metal4-Metal5
global_route -start_incremental
dict for {corner file} $spefs {
  read_spef -corner $corner $file
}
foreach corner $::env(CORNERS) {
  puts [format "route_hold before, %s: hold %.3f ns" $corner [sta::worst_slack -scene $corner -min]]
}
est::set_parasitics_src placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose

# Legalization
# Only the new buffers move, every other cell is locked where it was routed.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before [$inst getName]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/route_hold_congestion.rpt
puts "route_hold: [expr {[llength [$block getInsts]] - [dict size $cells_before]}] hold buffers"

# Route again
# The router can't read back some of its own wires near pins (DRT-1010,
# taken for non-orthogonal wires), so an incremental route of the changed
# nets stopped on 77, 71 and 62 more untouched nets in three attempts on
# r12. As in the ECO (flow/eco.tcl), every signal wire is taken up and the
# design is routed again from a fresh global route on the repaired placement.
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
}
global_route -congestion_iterations 30 \
  -congestion_report_file $::env(REPORTS_DIR)/route_hold_congestion_full.rpt -verbose
set route_args [list -output_drc $::env(REPORTS_DIR)/route_hold_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_args
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas]
if {$violations || $antennas || ![design_is_routed -verbose]} {
  error "route_hold: $violations router violations and $antennas antenna nets after the repair"
}

# The extraction rewrites the wires of every net it reads, which the
# router then takes for non-orthogonal wires (DRT-1010) when the trunk
# stage routes neighbours again. The database is therefore written ahead
# of it, and takes its final name last.
write_db $::env(HOLD_OUT).routed

# Hold as routed, on a fresh extraction
set spefs [write_corner_spefs $::env(REPORTS_DIR)/route_hold_routed $::env(CORNERS)]
dict for {corner file} $spefs {
  read_spef -corner $corner $file
}
foreach corner $::env(CORNERS) {
  puts [format "route_hold routed, %s: hold %.3f ns" $corner [sta::worst_slack -scene $corner -min]]
}
file rename -force $::env(HOLD_OUT).routed $::env(HOLD_OUT)
