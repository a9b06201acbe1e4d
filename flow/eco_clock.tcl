# Clock leaves far from their registers

# One leaf buffer of the match register's gated tree was left 1.3 mm from its
# four registers, and the router hung 16 antenna diodes on that wire, so the
# registers saw 0.26 ns of clock slew at the typical corner against sign-off's
# 0.15 ns. A clock net whose register pins lie, on average, more than 200 um
# from its driver gets a buffer of the tree's kind at their centre. The wire
# up to it then carries the double-width rule of the nets above the leaves.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {200 * $dbu}]
set clock_rule [$block findNonDefaultRule clock_double]

set far {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver $iterm
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] findMTerm Q] ne "NULL"} {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || ![llength $sinks]} continue
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    lassign [$sink getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set centre_x [expr {$sum_x / [llength $sinks]}]
  set centre_y [expr {$sum_y / [llength $sinks]}]
  lassign [$driver getAvgXY] found driver_x driver_y
  if {abs($centre_x - $driver_x) + abs($centre_y - $driver_y) > $reach} {
    lappend far [list $net $sinks $centre_x $centre_y]
  }
}

foreach entry $far {
  lassign $entry net sinks centre_x centre_y
  set pins [lmap sink $sinks {get_pins "[[$sink getInst] getName]/[[$sink getMTerm] getName]"}]
  insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins \
    -location [list [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}]] \
    -buffer_name clk_leaf_near -net_name clk_leaf_near_net
  if {$clock_rule ne "NULL"} {
    $net setNonDefaultRule $clock_rule
  }
  puts [format "ECO clock: %s, %d registers, buffer placed at their centre" [$net getName] [llength $sinks]]
}
puts "ECO clock: [llength $far] clock nets with registers more than 200 um from their driver"
