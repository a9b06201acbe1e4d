# Read-back of one corner's timing model, placed alone in a top (openroad -exit -no_init)

set ::check_name view_check_lib
source [file join [file dirname [info script]] check_common.tcl]

proc setting {name} {
  return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}
set lib_file [setting CHECK_LIB]
set corner [setting CHECK_CORNER]
set lef_file [setting CHECK_LEF]
set tech_lef [setting CHECK_TECH_LEF]
set cell_lib [setting CHECK_CELL_LIB]
set sdc_file [setting CHECK_SDC]
set work [setting CHECK_WORK]
foreach file [list $lib_file $lef_file $tech_lef $cell_lib $sdc_file] {
  if {$file eq "" || ![file exists $file]} {
    judge inputs 0 "missing input '$file'"
    finish
  }
}
file mkdir $work

# Operating point of the model against the cells' Liberty of its corner
proc nominal {file} {
  set input [open $file]
  set text [read $input 20000]
  close $input
  set values {}
  foreach key {nom_voltage nom_temperature} {
    if {[regexp "$key\\s*:\\s*(\[-0-9.\]+)" $text -> value]} { lappend values $value } else { lappend values none }
  }
  return $values
}
lassign [nominal $lib_file] voltage temperature
lassign [nominal $cell_lib] cell_voltage cell_temperature
judge operating_point [expr {[string is double -strict $voltage] && [string is double -strict $temperature]
    && $voltage == $cell_voltage && $temperature == $cell_temperature}] \
  "$voltage V, $temperature C against $cell_voltage V, $cell_temperature C of [file tail $cell_lib]"

read_lef $tech_lef
read_lef $lef_file
read_liberty $cell_lib
if {[catch {read_liberty $lib_file} message]} {
  judge lib_read 0 "$lib_file does not read: $message"
  finish
}
set library [sta::find_liberty yasso_mrc_$corner]
set cell [expr {$library eq "NULL" ? "NULL" : [$library find_liberty_cell yasso_mrc]}]
judge lib_read [expr {$cell ne "NULL"}] "library yasso_mrc_$corner with cell yasso_mrc in $lib_file"
if {$cell eq "NULL"} {
  finish
}

# A top that holds only the block, with a port for every pin of the abstract
set master [[ord::get_db] findMaster yasso_mrc]
set buses [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set direction [string tolower [$mterm getIoType]]
  if {[regexp {^(\w+)\[(\d+)\]$} [$mterm getName] -> bus bit]} {
    set bits [expr {[dict exists $buses $bus] ? [dict get $buses $bus bits] : {}}]
    dict set buses $bus direction $direction
    dict set buses $bus bits [lappend bits $bit]
  } else {
    dict set buses [$mterm getName] direction $direction
    dict set buses [$mterm getName] bits {}
  }
}
set declarations {}
set connections {}
dict for {name bus} $buses {
  set bits [lsort -integer [dict get $bus bits]]
  set range [expr {[llength $bits] ? "\[[lindex $bits end]:[lindex $bits 0]\] " : ""}]
  lappend declarations "  [dict get $bus direction] $range$name;"
  lappend connections ".$name\($name\)"
}
set top_file $work/view_top_$corner.v
set output [open $top_file w]
puts $output "module view_top ([join [dict keys $buses] {, }]);"
puts $output [join $declarations \n]
puts $output "  yasso_mrc block ([join $connections {, }]);"
puts $output "endmodule"
close $output
if {[catch {read_verilog $top_file; link_design view_top} message]} {
  judge model_link 0 "the model does not link in a top: $message"
  finish
}

set wrong {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set pin [get_pins -quiet block/[$mterm getName]]
  if {$pin eq ""} {
    lappend wrong "[$mterm getName] missing"
  } elseif {[get_property $pin direction] ne [string tolower [$mterm getIoType]]} {
    lappend wrong "[$mterm getName] [get_property $pin direction]"
  }
}
judge model_pins [expr {![llength $wrong]}] \
  "[llength [$master getMTerms]] pins of the abstract, [llength $wrong] missing or turned ([lrange $wrong 0 2])"

# The corner's SDC on the model, where a name that matches nothing
# stops the read
source [file join [file dirname [info script]] view_strict_names.tcl]
if {[catch {read_sdc $sdc_file} message]} {
  judge model_sdc 0 "$sdc_file does not read on the model: $message"
  finish
}
judge model_sdc 1 "$sdc_file reads on the model"

# Arcs: every output is launched by a clock, and every input that the mode
# does not hold and that is no clock has a setup check, and a hold check
# unless the SDC drops hold from it
set held {}
set no_hold {}
set groups [dict create]
set input [open $sdc_file]
foreach line [split [read $input] \n] {
  if {[regexp {^set_case_analysis \S+ \[get_ports (\S+)\]} $line -> port]} { lappend held $port }
  if {[regexp {^set (\w+) (\[get_ports .*\])$} $line -> name query]} {
    dict set groups $name [lmap port [eval [string range $query 1 end-1]] {get_full_name $port}]
  }
  if {[regexp {^set_false_path -hold -from \$(\w+)$} $line -> name] && [dict exists $groups $name]} {
    lappend no_hold {*}[dict get $groups $name]
  }
}
close $input
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set untimed {}
set outputs 0
set inputs 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[get_property $port direction] eq "output"} {
    incr outputs
    if {![llength [find_timing_paths -path_delay max -to $port]]} { lappend untimed "$name (launch)" }
    continue
  }
  if {$name in $held || $name in $clock_ports} continue
  incr inputs
  foreach side [expr {$name in $no_hold ? "max" : "max min"}] {
    if {![llength [find_timing_paths -path_delay $side -from $port]]} { lappend untimed "$name ($side)" }
  }
}
judge model_arcs [expr {$outputs > 0 && $inputs > 0 && ![llength $untimed]}] \
  "$outputs outputs and $inputs inputs timed through the model, [llength $untimed] without an arc ([lrange $untimed 0 2])"
finish
