# Wire and via parasitics for the flow's estimates, one set a corner

# Sign-off extracts the routed layout once with the kit's rules at nominal
# and reads the capacitance 1.12 times at the slow corner and 0.88 times at
# the fast corner, with the technology LEF's cut resistances. The platform's
# figures are nominal and give each via a tenth of the LEF's resistance, so
# on r07 the ECO read its paths 0.475 ns better than sign-off. Every
# estimate of the flow (placement, tree, global route, ECO) now takes the
# same scaling and the LEF's cuts.
set capacitance_scale [dict create slow 1.12 typ 1.0 fast 0.88]

# Nominal layer figures (platform correlation, kOhm and pF per um)
set layer_rc {
  Metal1 8.54576E-03 1e-10
  Metal2 2.53519E-03 1.69121E-04
  Metal3 1.54329E-03 1.82832E-04
  Metal4 6.31424E-04 1.66454E-04
  Metal5 6.84051E-04 8.57431E-05
}
set signal_rc {2.07259E-03 1.73072E-04}
set clock_rc {2.48603E-03 1.44812E-04}

# Cut resistance, kOhm a cut, as the technology LEF gives it
set cut_resistance {
  Cont 22.0E-3
  Via1 20.0E-3
  Via2 20.0E-3
  Via3 20.0E-3
  Via4 20.0E-3
  TopVia1 4.0E-3
  TopVia2 2.2E-3
}

# The database keeps the cuts for the flow's own extraction too
foreach {layer resistance} $cut_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance [expr {$resistance * 1000.0}]
}

set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {}}]
foreach corner $corners {
  if {![dict exists $capacitance_scale $corner]} {
    error "set_rc: no capacitance scale for corner '$corner'"
  }
  set scale [dict get $capacitance_scale $corner]
  foreach {layer resistance capacitance} $layer_rc {
    set_layer_rc -corner $corner -layer $layer -resistance $resistance \
      -capacitance [expr {$capacitance * $scale}]
  }
  foreach {layer resistance} $cut_resistance {
    if {$layer eq "Cont"} continue
    set_layer_rc -corner $corner -via $layer -resistance $resistance
  }
  set_wire_rc -corner $corner -signal -resistance [lindex $signal_rc 0] \
    -capacitance [expr {[lindex $signal_rc 1] * $scale}]
  set_wire_rc -corner $corner -clock -resistance [lindex $clock_rc 0] \
    -capacitance [expr {[lindex $clock_rc 1] * $scale}]
}
if {![llength $corners]} {
  error "set_rc: CORNERS is empty"
}
