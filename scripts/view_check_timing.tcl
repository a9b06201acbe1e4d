# Read-back of a netlist view with a corner's SPEF, and of one SDC view on them (sta -no_init -exit)

set ::check_name view_check_timing
source [file join [file dirname [info script]] check_common.tcl]

proc setting {name {default ""}} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set netlist_file [setting CHECK_NETLIST]
set kind [setting CHECK_KIND timing]
set spef_file [setting CHECK_SPEF]
set spef_scale [setting CHECK_SPEF_SCALE]
set lef_file [setting CHECK_LEF]
set sdc_file [setting CHECK_SDC]
set slack_file [setting CHECK_SLACK]
set tolerance 0.001

# Inputs
foreach file [concat [list $netlist_file $spef_file $lef_file] [setting CHECK_LIBERTY]] {
  if {$file eq "" || ![file exists $file]} {
    judge inputs 0 "missing input '$file'"
    finish
  }
}
if {$kind ni {timing flow power}} {
  judge inputs 0 "CHECK_KIND is '$kind', expected timing, flow or power"
  finish
}

# Pins of the abstract, supply pins only for the power netlist
set expected {}
set input [open $lef_file]
set pin ""
foreach line [split [read $input] \n] {
  if {[regexp {^\s+PIN (\S+)} $line -> pin]} continue
  if {[regexp {^\s+USE (\S+) ;} $line -> use] && $pin ne ""} {
    if {$use ni {POWER GROUND} || $kind eq "power"} { lappend expected $pin }
    set pin ""
  }
}
close $input

# Netlist
foreach library [setting CHECK_LIBERTY] {
  read_liberty $library
}
# Cell supply pins are no Liberty ports here, so the power netlist's
# connections to them are left out without a warning each.
if {$kind eq "power"} {
  suppress_msg 201
}
if {[catch {read_verilog $netlist_file; link_design yasso_mrc} message]} {
  judge netlist 0 "$netlist_file does not read or link: $message"
  finish
}
set instances [llength [get_cells *]]
judge netlist [expr {$instances > 0}] "$netlist_file links as yasso_mrc with $instances instances"

set ports [lsort [lmap port [get_ports *] {get_full_name $port}]]
set missing [lmap name $expected {expr {$name in $ports ? [continue] : $name}}]
set extra [lmap name $ports {expr {$name in $expected ? [continue] : $name}}]
judge ports [expr {![llength $missing] && ![llength $extra]}] \
  "[llength $ports] ports against [llength $expected] pins of the abstract, missing [lrange $missing 0 4], extra [lrange $extra 0 4]"

# Supply connections of the power netlist, counted in its text
if {$kind eq "power"} {
  set input [open $netlist_file]
  set text [read $input]
  close $input
  set statements [regexp -all {\n (\S+) (\\\S+ |\S+) \(} $text]
  set supplied [regexp -all {\.(\\)?VSS!? ?\(VSS\)} $text]
  judge supplies [expr {$statements > 0 && $supplied == $statements}] \
    "$supplied of $statements instances have a VSS connection"
}

# Parasitics
set input [open $spef_file]
set header [read $input 2000]
close $input
if {![regexp -line {^\*C_UNIT ([0-9.]+) PF} $header -> unit]} {
  judge spef_unit 0 "$spef_file has no *C_UNIT in PF"
  finish
}
judge spef_unit [expr {$spef_scale ne "" && abs($unit - $spef_scale) < 1e-9}] \
  "$spef_file gives *C_UNIT $unit PF against $spef_scale"

# The flow and power netlists leave out the antenna diodes that the SPEF
# names, so only the timing netlist is held to full annotation.
if {$kind ne "timing"} {
  suppress_msg 1648 1650
}
if {[catch {read_spef $spef_file} message]} {
  judge spef 0 "$spef_file does not read: $message"
  finish
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  judge spef 0 "no annotation summary from report_parasitic_annotation"
  finish
}

# A driver without a net or without loads needs no parasitics (the tree
# builder's dummy loads)
set loaded 0
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (\w+) } $line -> section]} continue
  if {$section ne "unannotated" || ![regexp {^ (\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    incr loaded
  }
}
if {$kind eq "timing"} {
  judge spef [expr {$partial == 0 && $loaded == 0}] \
    "$unannotated unannotated drivers, $loaded of them with loads, $partial partially annotated"
} else {
  judge spef [expr {$loaded == 0}] "$unannotated unannotated drivers, $loaded of them with loads"
  puts "note: $partial drivers partially annotated, where the SPEF's antenna diodes are missing from this netlist"
}

# Constraints
if {$sdc_file eq ""} {
  finish
}
if {![file exists $sdc_file]} {
  judge sdc 0 "no SDC at $sdc_file"
  finish
}
set input [open $sdc_file]
set text [read $input]
close $input
set helpers [regexp -all -line {^\s*source |at_mean_arrival|mean_clock_arrival|-reference_pin|clock_tree_built} $text]
judge sdc_plain [expr {$helpers == 0}] "$helpers lines of $sdc_file use a sign-off helper or a flow variable"

# A name that matches nothing stops the read instead of a warning
source [file join [file dirname [info script]] view_strict_names.tcl]
if {[catch {read_sdc $sdc_file} message]} {
  judge sdc_read 0 "$sdc_file does not read: $message"
  finish
}
judge sdc_read 1 "$sdc_file reads without the sign-off helpers"

set ideal [lmap clock [all_clocks] {expr {[get_property $clock is_propagated] ? [continue] : [get_name $clock]}}]
judge sdc_clocks [expr {[llength [all_clocks]] > 0 && ![llength $ideal]}] \
  "[llength [all_clocks]] clocks, not propagated: $ideal"

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$slack_file eq "" || ![file exists $slack_file]} {
  judge sdc_slack 0 "no source slack file '$slack_file'"
  finish
}
set input [open $slack_file]
set reference [read $input]
close $input
if {![regexp {setup (\S+) hold (\S+)} $reference -> source_setup source_hold]} {
  judge sdc_slack 0 "no source slacks in $slack_file"
  finish
}
judge sdc_setup [expr {abs($setup - $source_setup) <= $tolerance}] \
  [format "worst setup %.4f ns against %.4f ns from the source SDC, %.2f ps apart" \
    $setup $source_setup [expr {1000 * abs($setup - $source_setup)}]]
judge sdc_hold [expr {abs($hold - $source_hold) <= $tolerance}] \
  [format "worst hold %.4f ns against %.4f ns from the source SDC, %.2f ps apart" \
    $hold $source_hold [expr {1000 * abs($hold - $source_hold)}]]
finish
