# Signal pins by edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

# Bank strips from the placed macros, by bank index
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    set box [$inst getBBox]
    set strip_llx($index) [expr {[$box xMin] / double($dbu)}]
    set strip_urx($index) [expr {[$box xMax] / double($dbu)}]
  }
}

# Ports matching a pattern, buses with the high bit first
proc ports {block pattern} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]] && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary -decreasing $names]
}

# Pins spread evenly from one point to another along an edge, on the tracks
# of Metal3 (west, east) or Metal2 (north, south)
proc edge_pins {names side from to} {
  set block [ord::get_db_block]
  set die_urx [expr {[[$block getDieArea] xMax] / double([$block getDbUnitsPerMicron])}]
  set die_ury [expr {[[$block getDieArea] yMax] / double([$block getDbUnitsPerMicron])}]
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / double($count - 1) : 0.0}]
  set position $from
  foreach name $names {
    switch $side {
      west {
        set location [list 0 [expr {round($position / 0.42) * 0.42}]]
        set shape {-layer Metal3 -pin_size {1.0 0.2}}
      }
      east {
        set location [list $die_urx [expr {round($position / 0.42) * 0.42}]]
        set shape {-layer Metal3 -pin_size {1.0 0.2}}
      }
      north {
        set location [list [expr {round($position / 0.48) * 0.48}] $die_ury]
        set shape {-layer Metal2 -pin_size {0.2 1.0}}
      }
      south {
        set location [list [expr {round($position / 0.48) * 0.48}] 0]
        set shape {-layer Metal2 -pin_size {0.2 1.0}}
      }
    }
    place_pin -pin_name $name -location $location {*}$shape -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# West: parser window, with the handshake and metadata level with the spine
set west_top [ports $block {hdr_data\[*}]
set west_middle [concat [ports $block hdr_valid] [ports $block hdr_ready] [ports $block {hdr_meta*}]]
set west_bottom [lrange $west_top 128 end]
set west_top [lrange $west_top 0 127]
edge_pins [concat $west_top $west_middle $west_bottom] west [expr {$core_ury - 10}] [expr {$core_lly + 10}]

# East: rules 0 to 63 come from the north row and 64 to 127 from the south row
set east_top [lrange [ports $block {res_match*}] 64 end]
set east_bottom [lrange [ports $block {res_match*}] 0 63]
set east_middle {}
foreach pattern {res_valid res_hit res_first* res_count* res_ports* res_meta*} {
  set east_middle [concat $east_middle [ports $block $pattern]]
}
edge_pins [concat $east_top $east_middle $east_bottom] east [expr {$core_ury - 10}] [expr {$core_lly + 10}]

# North: the core clock and reset in the middle gap, over the clock trunk,
# and the register port in the north-east corner above its logic
set gap_x [expr {($strip_urx(3) + $strip_llx(4)) / 2.0}]
edge_pins [ports $block clk_core] north $gap_x $gap_x
edge_pins [ports $block rst_core_n] north [expr {$gap_x + 10}] [expr {$gap_x + 10}]
set north_east {}
foreach pattern {clk_reg rst_reg_n reg_req reg_write reg_ack reg_addr* reg_wdata* reg_rdata*} {
  set north_east [concat $north_east [lsort -dictionary [ports $block $pattern]]]
}
edge_pins $north_east north [expr {$strip_urx(7) + 20}] [expr {$core_urx - 10}]

# South: test and BIST controls in the middle gap under the BIST controller,
# and a scan pair in each zone and channel, so that every chain starts and
# ends near the flops that it links
set gap_x [expr {($strip_urx(11) + $strip_llx(12)) / 2.0}]
set controls [concat [ports $block test_mode] [ports $block scan_en] [lsort [ports $block {mbist_*}]]]
edge_pins $controls south [expr {$gap_x - 15}] [expr {$gap_x + 15}]
set scan_x [list [expr {($core_llx + $strip_llx(8)) / 2.0}]]
foreach column {8 10 12 14} {
  lappend scan_x [expr {($strip_urx($column) + $strip_llx([expr {$column + 1}])) / 2.0}]
}
set east_zone [expr {$core_urx - $strip_urx(15)}]
foreach share {0.2 0.5 0.8} {
  lappend scan_x [expr {$strip_urx(15) + $share * $east_zone}]
}
for {set chain 0} {$chain < 8} {incr chain} {
  set x [lindex $scan_x $chain]
  edge_pins [ports $block "scan_in\\\[$chain\\\]"] south [expr {$x - 3}] [expr {$x - 3}]
  edge_pins [ports $block "scan_out\\\[$chain\\\]"] south [expr {$x + 3}] [expr {$x + 3}]
}

# Every signal port must have a place
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no pin"
  }
}
