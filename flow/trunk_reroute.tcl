# Neighbours of the widened clock pieces routed again, clock nets held (openroad -exit -no_init)

set work $::env(REROUTE_DIR)
set lef_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $lef_dir/sg13g2_tech.lef
read_lef $lef_dir/sg13g2_stdcell.lef
read_lef $lef_dir/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $work/widened.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set held {}
set reroute {}
source $work/held.tcl

# Guides of the routed nets, the held ones left out (DRT-0218)
set held_names [dict create]
foreach {name shapes} $held { dict set held_names $name 1 }
set source [open $work/widened.guide]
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
      if {$via eq "NULL"} { error "trunk_reroute: no via $via_name on $name" }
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
  odb::dbWire_destroy [[$block findNet $name] getWire]
}

proc raw {wire} {
  set raw {}
  for {set i 0} {$i < [$wire length]} {incr i} { lappend raw [$wire getOpcode $i] [$wire getData $i] }
  return $raw
}
set before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  dict set before [$net getName] [raw [$net getWire]]
}

detailed_route -output_drc $work/reroute_drc.rpt -droute_end_iter $::env(REROUTE_ITERATIONS) -verbose 1 -drc_report_iter_step 5
puts "trunk_reroute: [drt::detailed_route_num_drvs] violations after routing"

# Changed wires, written by name
proc records_of {wire} {
  set records {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while 1 {
    set op [$decoder next]
    switch -- $op {
      0 - 1 - 2 - 3 {
        set kind [lindex {PATH JUNCTION SHORT VWIRE} $op]
        set head [expr {$op == 0 ? [list PATH] : [list $kind [$decoder getJunctionValue]]}]
        lappend records [list {*}$head [[$decoder getLayer] getName] [$decoder getWireType] NULL]
      }
      4 { lappend records [list POINT [$decoder getJunctionId] {*}[$decoder getPoint]] }
      5 { lappend records [list POINT_EXT [$decoder getJunctionId] {*}[$decoder getPoint_ext]] }
      6 { lappend records [list VIA [$decoder getJunctionId] [[$decoder getVia] getName]] }
      7 { lappend records [list TECH_VIA [$decoder getJunctionId] [[$decoder getTechVia] getName]] }
      8 {
        set index [$decoder getJunctionId]
        set deltas {}
        for {set i 0} {$i < 4} {incr i} { lappend deltas [$wire getData [expr {$index + $i}]] }
        lappend records [list RECT {*}$deltas]
      }
      9 {
        set iterm [$decoder getITerm]
        lappend records [list ITERM [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
      10 { lappend records [list BTERM [[$decoder getBTerm] getName]] }
      11 { lset records end end [[[$decoder getRule] getNonDefaultRule] getName] }
      12 break
      default { error "trunk_reroute: step $op not handled in [[$wire getNet] getName]" }
    }
  }
  return $records
}

set out [open $work/routed.tcl w]
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  set name [$net getName]
  if {$wire eq "NULL"} {
    if {[dict exists $before $name] || $name in $reroute} { error "trunk_reroute: $name lost its wire" }
    continue
  }
  if {[dict exists $before $name] && [dict get $before $name] eq [raw $wire]} continue
  puts $out [list lappend routed $name [records_of $wire]]
  incr changed
}
close $out
puts "trunk_reroute: [llength $reroute] nets ripped up, $changed nets with new wires"
