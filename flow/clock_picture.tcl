# Clock cells and driver-to-load wires of a database, for the clock tree picture

source [file join [file dirname [info script]] .. scripts clock_walk.tcl]
set odb_file [input_path CLOCK_PICTURE_ODB exists database]
set block [read_design $odb_file $views/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc microns {value} {
  return [format %.3f [expr {$value / $::dbu}]]
}

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [microns $x] [microns $y]]
}

proc driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [pin_point $iterm]
    }
  }
  set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Cell kinds for the colours. The trunk and the balance cells are known by
# name, since the balance step also inserts sg13g2_buf_2. The tree builder's
# dummy loads drive nothing.
proc cell_kind {name master} {
  if {[info exists ::dummy_load($name)]} { return dummy }
  if {[regexp {^clk_core_(root|centre_|tap_)} $name]} { return trunk }
  if {[regexp {(^|/)clk_core_delay\d+$} $name] || [string match sg13g2_dlygate* $master]} { return delay }
  if {[string match sg13g2_slgcp* $master]} { return gate }
  if {[regexp {^sg13g2_buf_(1|2|4|8|16)$} $master -> drive]} { return buf_$drive }
  return other
}

# Lowest level of every cell and net over both clocks, the first clock
# taking a tie. Every net carries its driver's level (0 for the port net).
walk_clock_ports $block
foreach clock $clock_ports {
  set port_net [[[$block findBTerm $clock] getNet] getName]
  set net_level($port_net) 0
  set net_clock($port_net) $clock
  foreach key [array names level $clock,*] {
    set name [string range $key [string length $clock,] end]
    if {[info exists cell_level($name)] && $cell_level($name) <= $level($key)} continue
    set cell_level($name) $level($key)
    set cell_clock($name) $clock
  }
}
if {![array size cell_level]} {
  error "no clock cells found below $clock_ports"
}
foreach name [array names cell_level] {
  foreach output $driven($name) {
    set net_level([[$output getNet] getName]) $cell_level($name)
    set net_clock([[$output getNet] getName]) $cell_clock($name)
  }
}

# Dump, in microns
set out [open $::env(CLOCK_PICTURE_DUMP) w]
puts $out "database [file normalize $odb_file]"
set die [$block getDieArea]
puts $out "die [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]"
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $out "macro [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
  incr macros
}

foreach name [lsort [array names cell_level]] {
  set box [[$block findInst $name] getBBox]
  set kind [cell_kind $name $master($name)]
  puts $out "cell $cell_clock($name) $cell_level($name) $kind $master($name) $name\
    [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]"
  incr cells($kind)
}

# A wire to a register or macro pin is a leaf wire, one to a clock cell a
# tree wire.
foreach name [lsort [array names net_level]] {
  set net [$block findNet $name]
  set depth $net_level($name)
  lassign [driver_point $net] driver_x driver_y
  set driver port
  if {[$net getFirstOutput] ne "NULL"} {
    set driver [[[[$net getFirstOutput] getInst] getMaster] getName]
  }
  set longest 0.0
  set longest_load ""
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set load [[$iterm getInst] getName]
    set kind [expr {[info exists cell_level($load)] ? "tree" : "leaf"}]
    lassign [pin_point $iterm] x y
    puts $out "wire $net_clock($name) $depth $kind $name $driver_x $driver_y $x $y"
    incr wires($kind)
    set length [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$length > $longest} {
      set longest $length
      set longest_load $load
    }
  }
  lappend spans [list $name $net_clock($name) $depth $driver $longest $longest_load]
}
close $out

puts "Clock picture: $macros macros, [array size cell_level] clock cells, [array size net_level] clock nets"
foreach kind [lsort [array names cells]] {
  puts [format "Clock picture: %6d cells %s" $cells($kind) $kind]
}
foreach kind [lsort [array names wires]] {
  puts [format "Clock picture: %6d wires %s" $wires($kind) $kind]
}

# Nets whose farthest load is longest from the driver, in Manhattan distance
puts "Clock picture: longest driver-to-load distances"
foreach span [lrange [lsort -real -decreasing -index 4 $spans] 0 24] {
  lassign $span name clock depth driver longest load
  puts [format "Clock picture: %-8s level %2d %-28s %-20s %8.1f um to %s" $clock $depth $name $driver $longest $load]
}
