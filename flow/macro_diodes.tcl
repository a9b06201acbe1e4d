# Antenna diodes at the SRAMs, ahead of global routing
#
# check_antennas judges a net on its routed wires with each SRAM pin's
# abstract, which leaves out the metal inside the SRAM that joins the pin
# and the gates behind it. The kit's rule counts both (the SRAM's LEF alone
# gives its own wire a ratio of up to 70 on an input pin, against the limit
# of 200), and a driver or diode protects a gate only from the metal layer
# that joins them. So every SRAM
# input gets a diode of its own beside its pin, and every cell input that an
# SRAM output drives gets one beside it, before any wire is drawn: a diode
# placed by repair_antennas after routing follows the faults that the
# router's estimate sees, and a new route moves them to other nets.
#
# The diodes stand just outside the SRAM's halo (flow/rows.tcl), in front of
# the pin, and beside the load cell; detailed placement then finds each one a
# legal site, and the step reports how far each landed from its pin.

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode_master eq "NULL"} { error "macro diodes: no sg13g2_antennanp in the libraries" }
set diode_width [$diode_master getWidth]
set diode_height [$diode_master getHeight]
# Hook scripts are sourced inside a proc, so the proc below reads these from
# the global namespace
set ::macro_diode_block $block
set ::macro_diode_master $diode_master
# The halo that flow/rows.tcl cuts around each SRAM, and a site's width more
set halo [expr {round(10.48 * $dbu)}]

set ::macro_diodes {}

proc macro_diode {net x y pin} {
  set master $::macro_diode_master
  set name [format "sram_diode_%d" [llength $::macro_diodes]]
  set inst [odb::dbInst_create $::macro_diode_block $master $name]
  if {$inst eq "NULL"} { error "macro diodes: could not create $name" }
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
  set held [$net isDoNotTouch]
  if {$held} { $net setDoNotTouch 0 }
  [$inst findITerm A] connect $net
  if {$held} { $net setDoNotTouch 1 }
  lappend ::macro_diodes [list $inst $pin]
}

set input_diodes 0
set load_diodes 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$net getSigType] in {POWER GROUND}} continue
    set direction [$iterm getIoType]
    if {$direction eq "INPUT"} {
      # In front of the pin, outside the halo of the edge that it lies on
      lassign [$iterm getAvgXY] found x y
      if {!$found} { error "macro diodes: [$inst getName]/[[$iterm getMTerm] getName] has no shape" }
      set edges [list \
        [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $halo - $diode_width / 2}] $y] \
        [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $halo + $diode_width / 2}] $y] \
        [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $halo - $diode_height / 2}]] \
        [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $halo + $diode_height / 2}]]]
      lassign [lindex [lsort -real -index 0 $edges] 0] - diode_x diode_y
      macro_diode $net $diode_x $diode_y $iterm
      incr input_diodes
    } elseif {$direction eq "OUTPUT"} {
      # Beside each cell input that the SRAM drives
      foreach load [$net getITerms] {
        if {[$load getIoType] ne "INPUT"} continue
        set load_master [[$load getInst] getMaster]
        if {[$load_master isBlock] || [$load_master getName] eq [$diode_master getName]} continue
        lassign [$load getAvgXY] found x y
        if {!$found} { error "macro diodes: [[$load getInst] getName] has no pin shape" }
        macro_diode $net $x $y $load
        incr load_diodes
      }
    }
  }
}
global_connect
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

# Distance from each diode to the pin that it guards, once legal
set worst 0.0
set worst_name ""
set total 0.0
set far 0
foreach entry $::macro_diodes {
  lassign $entry inst pin
  lassign [[$inst findITerm A] getAvgXY] - dx dy
  lassign [$pin getAvgXY] - px py
  set distance [expr {(abs($dx - $px) + abs($dy - $py)) / $dbu}]
  set total [expr {$total + $distance}]
  if {$distance > 20.0} { incr far }
  if {$distance > $worst} {
    set worst $distance
    set worst_name "[$inst getName] at [[$pin getInst] getName]/[[$pin getMTerm] getName]"
  }
}
set count [llength $::macro_diodes]
puts [format "Macro diodes: %d at SRAM inputs, %d at cells that SRAM outputs drive; distance to the pin mean %.1f um, worst %.1f um (%s), %d over 20 um" \
  $input_diodes $load_diodes [expr {$count ? $total / $count : 0.0}] $worst $worst_name $far]
