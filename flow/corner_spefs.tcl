# Per-corner SPEF of a routed database, extracted as sign-off extracts (openroad -exit -no_init)
define_corners {*}$::env(CORNERS)
# The layer figures need the library's units
foreach corner $::env(CORNERS) {
  read_liberty -corner $corner $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
}
read_db $::env(SPEF_ODB)
source [file join [file dirname [info script]] extract.tcl]
set written [write_corner_spefs $::env(SPEF_PREFIX) $::env(CORNERS)]
dict for {corner file} $written {
  puts "SPEF $corner: $file"
}
