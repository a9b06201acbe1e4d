# Scan chains, stitched by location

set block [ord::get_db_block]

# The capture cells were held only for global placement. Sizing and the
# detailed placer may now move them by a site or two.
if {[info exists ::capture_cells]} {
  foreach cell $::capture_cells {
    $cell setPlacementStatus PLACED
  }
}

# Scan flops by clock
proc scan_flops {clock} {
  set flops {}
  foreach register [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $register]
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}
set core_flops [scan_flops clk_core]
set reg_flops [scan_flops clk_reg]

set scan_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    incr scan_count
  }
}
if {$scan_count != [llength $core_flops] + [llength $reg_flops]} {
  error "$scan_count scan flops, but [llength $core_flops] on clk_core and [llength $reg_flops] on clk_reg"
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A chain runs north up the west half of its slab and back south down the
# east half, because both of its pins are on the south edge.
proc chain_order {flops} {
  set placed [lmap inst $flops {concat [center $inst] [list $inst]}]
  set placed [lsort -integer -index 0 $placed]
  set half [expr {[llength $placed] / 2}]
  set up [lsort -integer -index 1 [lrange $placed 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 1 [lrange $placed $half end]]
  return [lmap entry [concat $up $down] {lindex $entry 2}]
}

# A synchronizer's first stage takes its D from a tie cell (reset
# synchronizer) or from a flop on the other clock.
proc first_stage {inst other_flops} {
  set net [[$inst findITerm D] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
      return [expr {[string match sg13g2_tie* [[$driver getMaster] getName]] || $driver in $other_flops}]
    }
  }
  return 0
}

# Seven chains on clk_core in slabs of equal count from west to east, the
# eighth on clk_reg
set chains {}
set core_flops [lsort -integer -index 0 [lmap inst $core_flops {concat [center $inst] [list $inst]}]]
set core_flops [lmap entry $core_flops {lindex $entry 2}]
for {set chain 0} {$chain < 7} {incr chain} {
  set first [expr {$chain * [llength $core_flops] / 7}]
  set last [expr {($chain + 1) * [llength $core_flops] / 7 - 1}]
  lappend chains [chain_order [lrange $core_flops $first $last]]
}
lappend chains [chain_order $reg_flops]

set scan_enable [[$block findBTerm scan_en] getNet]
for {set chain 0} {$chain < 8} {incr chain} {
  set flops [lindex $chains $chain]
  set other $reg_flops
  if {$chain == 7} {
    set other $core_flops
  }

  # No chain may end on a synchronizer's first stage, which would time the
  # crossing into scan_out. Such a flop trades places with the one before.
  if {[first_stage [lindex $flops end] $other]} {
    set flops [lreplace $flops end-1 end [lindex $flops end] [lindex $flops end-1]]
  }

  set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $flops {
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect $source
    set q [$inst findITerm Q]
    set source [$q getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "[$inst getName]_scan"]
      $q connect $source
    }
  }

  # scan_out is tied low in the RTL, directly or behind a port buffer
  set port [$block findBTerm "scan_out\[$chain\]"]
  set driver ""
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [[sta::find_liberty_cell [[$driver getMaster] getName]] is_buffer]} {
    set tied [[$driver findITerm A] getNet]
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $source
  } else {
    set tied [$port getNet]
    $port disconnect
    $port connect $source
  }

  # The tie goes with its net once nothing else reads it. Left in place it
  # would drive a net of the port's name, a second driver of scan_out in the
  # written netlist.
  if {$tied ne "NULL"} {
    set loads [lmap iterm [$tied getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} continue
      set iterm
    }]
    if {![llength $loads] && ![llength [$tied getBTerms]]} {
      foreach iterm [$tied getITerms] {
        if {![string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
          error "scan_out\[$chain\] was driven by [[$iterm getInst] getName] in the RTL"
        }
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
  }
  puts "Scan: chain $chain, [llength $flops] flops"
}

# Supplies of the port buffers
global_connect

# Legalize now, so that the database after global placement already has
# every cell on a row and its rails for the supply checks
detailed_placement
