# Per-corner SPEF of a routed database, extracted as sign-off extracts (openroad -exit -no_init)
read_db $::env(SPEF_ODB)
source [file join [file dirname [info script]] extract.tcl]
set written [write_corner_spefs $::env(SPEF_PREFIX) $::env(CORNERS)]
dict for {corner file} $written {
  puts "SPEF $corner: $file"
}
