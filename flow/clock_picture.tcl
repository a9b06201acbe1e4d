# Clock cells and driver-to-load wires of a database, for the clock tree picture

set odb_file [expr {[info exists ::env(CLOCK_PICTURE_ODB)] ? $::env(CLOCK_PICTURE_ODB) : ""}]
if {$odb_file eq "" || ![file exists $odb_file]} {
  error "no database at '$odb_file' (set CLOCK_PICTURE_ODB)"
}
set views $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
read_liberty $views/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $views/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
read_db $odb_file
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

foreach cell [all_registers -cells] {
  set register_master([get_property $cell ref_name]) 1
}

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

# Depth-first walk from the clock ports, as in the clock buffer report. A
# cell reached again at a lower level is walked again, so that every cell
# and net keeps the lowest level.
proc walk {clock net level path} {
  if {[info exists ::net_level([$net getName])] && $::net_level([$net getName]) <= $level - 1} return
  set ::net_level([$net getName]) [expr {$level - 1}]
  set ::net_clock([$net getName]) $clock
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set name [$inst getName]
    set master [$inst getMaster]
    set outputs {}
    set has_output 0
    foreach output [$inst getITerms] {
      if {[$output getIoType] ne "OUTPUT"} continue
      set has_output 1
      if {[$output getNet] ne "NULL"} { lappend outputs [$output getNet] }
    }
    if {[$master isBlock] || [info exists ::register_master([$master getName])] || !$has_output} continue
    if {$name in $path} {
      error "clock loop on $clock: [join [concat $path [list $name]] { -> }]"
    }
    if {[info exists ::level($name)] && $::level($name) <= $level} continue
    set ::level($name) $level
    set ::cell_clock($name) $clock
    set ::cell_master($name) [$master getName]
    if {![llength $outputs]} { set ::dummy_load($name) 1 }
    foreach output $outputs {
      walk $clock $output [expr {$level + 1}] [concat $path [list $name]]
    }
  }
}

set clock_ports {clk_core clk_reg}
foreach clock $clock_ports {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "clock port $clock missing or unconnected"
  }
  walk $clock [$bterm getNet] 1 {}
}
if {![array size level]} {
  error "no clock cells found below $clock_ports"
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

foreach name [lsort [array names level]] {
  set box [[$block findInst $name] getBBox]
  set kind [cell_kind $name $cell_master($name)]
  puts $out "cell $cell_clock($name) $level($name) $kind $cell_master($name) $name\
    [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]"
  incr cells($kind)
}

# A wire to a register or macro pin is a leaf wire, one to a clock cell a
# tree wire. Every net carries its driver's level (0 for the port net).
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
    set kind [expr {[info exists level($load)] ? "tree" : "leaf"}]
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

puts "Clock picture: $macros macros, [array size level] clock cells, [array size net_level] clock nets"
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
