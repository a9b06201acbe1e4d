# After detailed routing and its antenna rounds: the clock nets above the
# leaves take their rule's width on the pieces that the router tapered at
# the pins (see trunk_width.tcl)
source [file join [file dirname [info script]] trunk_width.tcl]
trunk_width::run $::env(OBJECTS_DIR)/trunk_width
