# One mode's hand-off SDC at one corner, port budgets as numbers (openroad -exit -no_init)

set source_file $::env(SDC_SOURCE)
set corner $::env(SDC_CORNER)
set odb_file $::env(SDC_ODB)
set spef_file $::env(SDC_SPEF)
set sdc_file $::env(SDC_OUT)
set slack_file $::env(SDC_SLACK)
set mode [file rootname [file tail $source_file]]

foreach file [concat [list $source_file $odb_file $spef_file] $::env(SDC_LIBERTY)] {
  if {![file exists $file]} {
    error "write_sdc: missing input $file"
  }
}
foreach library $::env(SDC_LIBERTY) {
  read_liberty $library
}
read_db $odb_file
read_spef $spef_file

# Source constraints as sign-off reads them
set ::clock_tree_built 1
read_sdc $source_file
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]

# Reference pins that at_mean_arrival chose, one per clock
set reference [dict create]
foreach key [lsort [array names ::clock_arrival::chosen]] {
  set clock [lindex [split $key ,] 0]
  if {[dict exists $reference $clock]} {
    error "write_sdc: more than one reference pin for $clock"
  }
  set pin [sta::get_full_name $::clock_arrival::chosen($key)]
  dict set reference $clock pin $pin
  dict set reference $clock max [get_property [get_pins $pin] arrival_max_rise]
  dict set reference $clock min [get_property [get_pins $pin] arrival_min_rise]
}

# OpenSTA counts an input delay from the reference pin's late arrival for
# -max and its early arrival for -min, and an output delay's required time
# likewise, so the numbers below add the arrival to an input budget and
# take it off an output budget. Clock reconvergence credit is not given to
# reference-pin budgets, so none is lost here.
set lines {}
set budgets 0
set clock_names [dict create]
set skip_block 0
set input [open $source_file]
foreach line [split [read $input] \n] {
  if {$skip_block} {
    if {[regexp {^\}} $line]} { set skip_block 0 }
    continue
  }
  if {[regexp {^# Yasso-MRC, (.*)$} $line -> title]} {
    lappend lines "# Yasso-MRC, $title, $corner corner"
    lappend lines "# Written from $source_file on [file normalize $odb_file] with [file tail $spef_file]."
    lappend lines "# The port budgets count from the mean clock arrival of this layout at this corner."
    continue
  }
  if {[regexp {clock_tree_built} $line]} {
    if {[regexp {^if } $line]} {
      lappend lines "set_propagated_clock \[all_clocks\]"
      set skip_block [expr {![regexp {\}\s*$} $line]}]
    }
    continue
  }
  if {[regexp {^source .*/sdc\.tcl} $line]} continue
  if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]} $line -> name clock]} {
    if {![dict exists $reference $clock]} {
      error "write_sdc: $clock has no reference pin, its tree is not propagated"
    }
    dict set clock_names $name $clock
    lappend lines [format "# %s is taken at %s, %.4f ns late and %.4f ns early" $clock \
      [dict get $reference $clock pin] [dict get $reference $clock max] [dict get $reference $clock min]]
    continue
  }
  if {[regexp {^(\s*)(set_input_delay|set_output_delay) \{\*\}\$(\w+) -(max|min) ([-0-9.]+) (.*)$} \
      $line -> indent command name side value objects]} {
    if {![dict exists $clock_names $name]} {
      error "write_sdc: budget on an unknown clock variable: $line"
    }
    set clock [dict get $clock_names $name]
    set arrival [dict get $reference $clock $side]
    set delay [expr {$command eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
    lappend lines [format "%s%s -clock %s -%s %.4f %s" $indent $command $clock $side $delay $objects]
    incr budgets
    continue
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival|\{\*\}\$|/opt/signoff} $line]} {
    error "write_sdc: line not resolved: $line"
  }
  lappend lines $line
}
close $input
if {$budgets == 0} {
  error "write_sdc: no port budget found in $source_file"
}

set output [open $sdc_file w]
puts $output [string trimright [join $lines \n]]
close $output

set output [open $slack_file w]
puts $output [format "source %s %s setup %.6f hold %.6f" $mode $corner $setup $hold]
close $output
puts [format "write_sdc: %s at %s, %d budgets resolved, source setup %.4f ns, hold %.4f ns" \
  $mode $corner $budgets $setup $hold]
