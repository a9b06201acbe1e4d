# Clock trunk width after detailed routing
#
# The detailed router tapers a net with a non-default rule to the default
# width inside a box around each pin it reaches, so every clock net above
# the leaves keeps a Metal2 piece of 0.2 um (1 to 2.3 um long) between the
# via at the buffer pin and the wide wire. This step re-encodes each such
# net's wire with the net's rule on every tapered path of the layers in
# TRUNK_WIDEN_LAYERS, so that those pieces take the rule's width too. Vias,
# patches, pin connections and every point stay as routed.
#
# The widened pieces can come closer to a neighbour than the spacing rule
# allows. The router's own checker reads the whole routed database before
# and after, each time in a session of its own, and every clock net named in
# a marker that the widening added goes back to its routed wire, until no
# marker is added; the log counts the nets that went back. The kit's DRC
# deck judges the final GDS at sign-off.

namespace eval trunk_width {
  variable widen_layers {Metal2 Metal3 Metal4 Metal5}
  if {[info exists ::env(TRUNK_WIDEN_LAYERS)]} {
    set widen_layers $::env(TRUNK_WIDEN_LAYERS)
  }
}

# One record per decoder step, with each path's rule attached to the path
proc trunk_width::decode {wire} {
  set records {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while 1 {
    set op [$decoder next]
    switch -- $op {
      0 { lappend records [list PATH [$decoder getLayer] [$decoder getWireType] NULL] }
      1 { lappend records [list JUNCTION [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType] NULL] }
      2 { lappend records [list SHORT [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType] NULL] }
      3 { lappend records [list VWIRE [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType] NULL] }
      4 { lappend records [list POINT [$decoder getJunctionId] {*}[$decoder getPoint]] }
      5 { lappend records [list POINT_EXT [$decoder getJunctionId] {*}[$decoder getPoint_ext]] }
      6 { lappend records [list VIA [$decoder getJunctionId] [$decoder getVia]] }
      7 { lappend records [list TECH_VIA [$decoder getJunctionId] [$decoder getTechVia]] }
      8 {
        # The wrapper can't return the patch, so it is read from the wire's
        # data at the step's index
        set index [$decoder getJunctionId]
        set deltas {}
        for {set i 0} {$i < 4} {incr i} { lappend deltas [$wire getData [expr {$index + $i}]] }
        lappend records [list RECT {*}$deltas]
      }
      9 { lappend records [list ITERM [$decoder getITerm]] }
      10 { lappend records [list BTERM [$decoder getBTerm]] }
      11 {
        set last [lindex $records end]
        if {[lindex $last 0] ni {PATH JUNCTION SHORT VWIRE}} {
          error "trunk_width: rule without a path in [[$wire getNet] getName]"
        }
        lset records end end [$decoder getRule]
      }
      12 break
      default { error "trunk_width: step $op not handled in [[$wire getNet] getName]" }
    }
  }
  return $records
}

# Write the records back, giving tapered paths on the chosen layers the
# net's layer rule; returns the number of paths changed
proc trunk_width::encode {wire records layer_rules} {
  set changed 0
  set ids [dict create]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach record $records {
    set kind [lindex $record 0]
    if {$kind in {PATH JUNCTION SHORT VWIRE}} {
      set rule [lindex $record end]
      set layer [lindex $record end-2]
      if {$rule eq "NULL" && [dict exists $layer_rules [$layer getName]]} {
        set rule [dict get $layer_rules [$layer getName]]
        incr changed
      }
    }
    switch -- $kind {
      PATH {
        lassign $record - layer type
        if {$rule eq "NULL"} { $encoder newPath $layer $type } else { $encoder newPath $layer $type $rule }
      }
      JUNCTION {
        lassign $record - id layer type
        set id [dict get $ids $id]
        if {$rule eq "NULL"} { $encoder newPath $id $type } else { $encoder newPath $id $type $rule }
      }
      SHORT {
        lassign $record - id layer type
        set id [dict get $ids $id]
        if {$rule eq "NULL"} { $encoder newPathShort $id $layer $type } else { $encoder newPathShort $id $layer $type $rule }
      }
      VWIRE {
        lassign $record - id layer type
        set id [dict get $ids $id]
        if {$rule eq "NULL"} { $encoder newPathVirtualWire $id $layer $type } else { $encoder newPathVirtualWire $id $layer $type $rule }
      }
      POINT { lassign $record - old x y; dict set ids $old [$encoder addPoint $x $y] }
      POINT_EXT { lassign $record - old x y ext; dict set ids $old [$encoder addPoint $x $y $ext] }
      VIA { lassign $record - old via; dict set ids $old [$encoder addVia $via] }
      TECH_VIA { lassign $record - old via; dict set ids $old [$encoder addTechVia $via] }
      RECT { lassign $record - x1 y1 x2 y2; $encoder addRect $x1 $y1 $x2 $y2 }
      ITERM { $encoder addITerm [lindex $record 1] }
      BTERM { $encoder addBTerm [lindex $record 1] }
    }
  }
  $encoder end
  return $changed
}

proc trunk_width::raw {wire} {
  set raw {}
  for {set i 0} {$i < [$wire length]} {incr i} { lappend raw [$wire getOpcode $i] [$wire getData $i] }
  return $raw
}

# Does a net's wire hold a tapered path on one of the chosen layers?
proc trunk_width::tapered {records} {
  variable widen_layers
  foreach record $records {
    if {[lindex $record 0] ni {PATH JUNCTION SHORT VWIRE}} continue
    if {[lindex $record end] eq "NULL" && [[lindex $record end-2] getName] in $widen_layers} { return 1 }
  }
  return 0
}

# The router checker's violations on a database, read in a session of its
# own, since a checker that has once read the design does not see later
# changes to its wires
proc trunk_width::markers {odb report} {
  set script [file rootname $report].tcl
  set handle [open $script w]
  puts $handle "read_db $odb"
  puts $handle "drt::check_drc -output_file $report"
  close $handle
  exec openroad -exit -no_init -threads $::env(NUM_CORES) $script >& [file rootname $report].log
  set markers [dict create]
  set handle [open $report]
  set lines [split [read $handle] "\n"]
  close $handle
  for {set i 0} {$i < [llength $lines]} {incr i} {
    set line [string trim [lindex $lines $i]]
    if {![string match "violation type:*" $line]} continue
    set sources [string trim [lindex $lines [expr {$i + 1}]]]
    set where [string trim [lindex $lines [expr {$i + 2}]]]
    if {![string match "srcs:*" $sources] || ![string match "bbox = *" $where]} {
      error "trunk_width: unread marker at line [expr {$i + 1}] of $report"
    }
    dict set markers "$line $where" [lrange $sources 1 end]
  }
  return $markers
}

# Clock nets with the clock rule, which route_rules.tcl gives every net above
# the leaves
proc trunk_width::nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne "clock_double"} continue
    if {[$net getWire] eq "NULL"} continue
    lappend nets $net
  }
  return $nets
}

proc trunk_width::run {work} {
  variable widen_layers
  file mkdir $work
  set block [ord::get_db_block]
  set rule [$block findNonDefaultRule clock_double]
  if {$rule eq "NULL"} { error "trunk_width: no clock_double rule" }
  set layer_rules [dict create]
  foreach layer_name $widen_layers {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} { error "trunk_width: clock_double has no rule on $layer_name" }
    dict set layer_rules $layer_name $layer_rule
  }
  odb::write_db [ord::get_db] $work/routed.odb
  set nets [trunk_width::nets]
  set records [dict create]
  set paths 0
  foreach net $nets {
    set wire [$net getWire]
    set net_records [trunk_width::decode $wire]
    if {![trunk_width::tapered $net_records]} continue
    # A round trip without a change must give the same wire
    set before [trunk_width::raw $wire]
    trunk_width::encode $wire $net_records {}
    if {[trunk_width::raw $wire] ne $before} {
      error "trunk_width: re-encoding [$net getName] unchanged gives another wire"
    }
    dict set records [$net getName] $net_records
    incr paths [trunk_width::encode $wire $net_records $layer_rules]
  }
  puts "trunk_width: [llength $nets] clock nets with the clock rule, [dict size $records] with tapered pieces, $paths paths widened"
  # Markers that the widening adds send their clock nets back to the routed
  # wire, until none is added
  set routed [trunk_width::markers $work/routed.odb $work/routed_drc.rpt]
  puts "trunk_width: [dict size $routed] router-checker markers on the routed database"
  for {set round 1} {$round <= 5} {incr round} {
    odb::write_db [ord::get_db] $work/widened_$round.odb
    set widened [trunk_width::markers $work/widened_$round.odb $work/widened_${round}_drc.rpt]
    set back {}
    dict for {marker sources} $widened {
      if {[dict exists $routed $marker]} continue
      foreach source $sources {
        if {[string match "net:*" $source]} {
          set name [string range $source 4 end]
          if {[dict exists $records $name] && $name ni $back} { lappend back $name }
        }
      }
    }
    set added [expr {[dict size $widened] - [llength [lmap m [dict keys $widened] {expr {[dict exists $routed $m] ? 1 : [continue]}}]]}]
    puts "trunk_width: round $round, $added markers added, [llength $back] nets back to their routed wire"
    if {!$added} {
      puts "trunk_width: [expr {[dict size $records]}] nets widened, none adds a marker"
      return
    }
    if {![llength $back]} { error "trunk_width: $added markers added on no widened net" }
    foreach name $back {
      set net [$block findNet $name]
      trunk_width::encode [$net getWire] [dict get $records $name] {}
      dict unset records $name
    }
  }
  error "trunk_width: markers still added after five rounds"
}
