# Macro pair trim on extracted parasitics (sourced by flow/route_repair_round.tcl)
#
# The tree stage sets each macro pair's lead on the registers' mean clock
# arrival from placement estimates, and routing moved those leads by up to
# 0.08 ns. Here the pair buffer and the two delay cells ahead of it take the
# types that bring the lead closest to the aim, timed on the routed
# database's own extraction. The cells that change are then placed and
# routed again like any resized cell. The aim sits low in the 0.2 to 0.4 ns
# window, because the macro pins are the earliest sinks and set the skew.

set macro_aim 0.27
set pair_slew_limit 0.40
set trim_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set pair_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

proc trim_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Register clock pins of clk_core, and each pair's buffer, delay cell and
# macro clock pins
set reg_clock_pins [dict create]
foreach pin [all_registers -clock clk_reg -clock_pins] { dict set reg_clock_pins [get_full_name $pin] 1 }
set register_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} continue
    set pin [trim_pin $iterm]
    if {![get_property $pin is_register_clock] || [dict exists $reg_clock_pins [get_full_name $pin]]} continue
    lappend register_pins $pin
  }
}
set pairs {}
foreach inst [$block getInsts] {
  if {![regexp {^clk_core_pair_} [$inst getName]]} continue
  set chain {}
  set load $inst
  while {[llength $chain] < 2} {
    set net [[$load findITerm A] getNet]
    set driver [[$net getFirstOutput] getInst]
    if {![regexp {^clk_core_delay\d+$} [$driver getName]] || [llength [$net getITerms]] != 2} break
    lappend chain $driver
    set load $driver
  }
  if {![llength $chain]} {
    error "macro trim: [$inst getName] has no delay cell of its own ahead of it"
  }
  set pins [lmap iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    trim_pin $iterm
  }]
  lappend pairs [list $inst $chain $pins]
}
if {![llength $pairs] || ![llength $register_pins]} {
  error "macro trim: [llength $pairs] macro pairs, [llength $register_pins] register clock pins"
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
  return [expr {$sum / [llength $pins]}]
}

# Leads of every pair at its present cells, as {name lead slew cells}, the
# cells from the pair buffer up
proc pair_leads {} {
  set mean [mean_arrival $::register_pins]
  set leads {}
  foreach pair $::pairs {
    lassign $pair inst chain pins
    set slew [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max_rise}]]
    set cells [lmap cell [concat $inst $chain] {[$cell getMaster] getName}]
    lappend leads [list [$inst getName] [expr {$mean - [mean_arrival $pins]}] $slew $cells]
  }
  return $leads
}

foreach entry [pair_leads] {
  lassign $entry name lead slew cells
  puts [format "$tag macro pair %s: %s, lead %.3f ns, slew %.3f ns" $name [join $cells {, }] $lead $slew]
}
if {[info exists ::env(REPAIR_REPORT_ONLY)] && $::env(REPAIR_REPORT_ONLY)} {
  puts "$tag: figures only, no trim"
  exit
}

# Every combination of the pair buffer and the two delay cells ahead of it,
# all pairs at once, since each pair only loads its own channel tap. A pair
# with one delay cell of its own ahead of it keeps the other as it is.
# A cell on a net that an earlier attempt kept as routed keeps its type
proc fixed_cell {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $::blocked [$net getName]]} { return 1 }
  }
  return 0
}

proc set_cells {pair cells} {
  lassign $pair inst chain
  foreach cell [concat $inst $chain] master $cells {
    if {$cell eq "" || $master eq "" || [fixed_cell $cell]} continue
    $cell swapMaster [[ord::get_db] findMaster $master]
  }
}
set original [lmap entry [pair_leads] {lindex $entry 3}]
set trials [dict create]
foreach pair_cell $pair_cells {
  foreach first $trim_cells {
    foreach second $trim_cells {
      foreach pair $pairs { set_cells $pair [list $pair_cell $first $second] }
      foreach entry [pair_leads] {
        lassign $entry name lead slew cells
        dict set trials $name $cells [list $lead $slew]
      }
    }
  }
}

set trimmed 0
foreach pair $pairs before $original {
  set inst [lindex $pair 0]
  set best ""
  dict for {cells figures} [dict get $trials [$inst getName]] {
    lassign $figures lead slew
    if {$slew > $pair_slew_limit} continue
    if {$best eq "" || abs($lead - $macro_aim) < abs($best_lead - $macro_aim)} {
      set best $cells
      set best_lead $lead
    }
  }
  if {$best eq ""} { error "macro trim: no cells keep [$inst getName] under $pair_slew_limit ns of slew" }
  set before_lead [lindex [dict get $trials [$inst getName] $before] 0]
  # A pair already within 0.01 ns of its best keeps its cells and wires
  if {abs($before_lead - $macro_aim) <= abs($best_lead - $macro_aim) + 0.01} {
    set best $before
    set best_lead $before_lead
  } else {
    incr trimmed
  }
  set_cells $pair $best
  puts [format "$tag macro pair %s: %s, lead %.3f ns (was %s, %.3f ns)" \
    [$inst getName] [join $best {, }] $best_lead [join $before {, }] $before_lead]
}
puts "$tag: $trimmed macro pairs trimmed"
