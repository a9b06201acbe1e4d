# Listed nets routed again from a DEF while every held net stays as it is (openroad -exit -no_init)
#
# The router also moves the neighbours of the nets that it routes, clock
# nets included, and a wire type or dont_touch does not stop it. In this
# session each held net is made a special net whose shapes are special
# wires at their true width, which the router leaves alone, and the listed
# nets are routed. The wires that changed are written by name for the
# calling step to copy into its database. The trunk stage holds the clock
# nets with the double rule; the post-route repair holds every net that it
# did not change.

set work $::env(REROUTE_DIR)
set lef_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $lef_dir/sg13g2_tech.lef
read_lef $lef_dir/sg13g2_stdcell.lef
read_lef $lef_dir/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $work/route.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]

source [file join [file dirname [info script]] wires.tcl]
set held {}
set reroute {}
source $work/held.tcl

# Guides of the routed nets, the held ones left out (DRT-0218)
set held_names [dict create]
foreach {name shapes} $held { dict set held_names $name 1 }
set source [open $work/route.guide]
set guides [open $work/reroute.guide w]
set keep 1
while {[gets $source line] >= 0} {
  if {$line ni {( )} && [llength [split $line]] == 1} {
    set keep [expr {![dict exists $held_names $line]}]
  }
  if {$keep} { puts $guides $line }
}
close $source
close $guides
read_guides $work/reroute.guide

# Clock nets as special wires
foreach {name shapes} $held {
  set net [$block findNet $name]
  odb::dbWire_destroy [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape - kind via_name x y
      set via [expr {$kind eq "tech" ? [$tech findVia $via_name] : [$block findVia $via_name]}]
      if {$via eq "NULL"} { error "patch_route: no via $via_name on $name" }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      lassign $shape - layer x1 y1 x2 y2
      odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
    }
  }
  $net setSpecial
}

# Wires to route again
foreach name $reroute {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "patch_route: no net $name" }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  dict set before [$net getName] [raw [$net getWire]]
}

# A DEF carries no routing layers, and without them the router leaves out
# Metal1, on which the detailed route drew 115 mm of wire (r13). These are
# the flow's MIN_ROUTING_LAYER and MAX_ROUTING_LAYER.
set_routing_layers -signal Metal1-TopMetal2
detailed_route -output_drc $work/reroute_drc.rpt -droute_end_iter $::env(REROUTE_ITERATIONS) -verbose 1 -drc_report_iter_step 5
puts "patch_route: [drt::detailed_route_num_drvs] violations after routing"

# Changed wires, written by name
set out [open $work/routed.tcl w]
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  set name [$net getName]
  if {$wire eq "NULL"} {
    if {[dict exists $before $name] || $name in $reroute} { error "patch_route: $name lost its wire" }
    continue
  }
  if {[dict exists $before $name] && [dict get $before $name] eq [raw $wire]} continue
  puts $out [list lappend routed $name [records_of $wire]]
  incr changed
}
close $out
puts "patch_route: [llength $reroute] nets ripped up, $changed nets with new wires"
