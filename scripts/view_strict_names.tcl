# Object queries that stop on a name matching nothing, for reading an SDC view

namespace eval ::view_strict {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  if {[info commands ::view_strict::$command] ne ""} continue
  rename ::$command ::view_strict::$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set flags {}
    set patterns {}
    for {set i 0} {$i < [llength $args]} {incr i} {
      set word [lindex $args $i]
      if {$word in {-filter -of_objects}} {
        lappend flags $word [lindex $args [incr i]]
      } elseif {[string match -* $word]} {
        lappend flags $word
      } else {
        lappend patterns {*}$word
      }
    }
    if {"-quiet" ni $flags && "-of_objects" ni $flags} {
      foreach pattern $patterns {
        if {[::view_strict::COMMAND -quiet {*}$flags $pattern] eq ""} {
          error "COMMAND $pattern matches nothing"
        }
      }
    }
    return [::view_strict::COMMAND {*}$args]
  }]
}
