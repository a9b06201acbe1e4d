# Parasitics of a routed database as sign-off reads them

# One extraction with the kit's rules and the cuts that flow/set_rc.tcl
# put in the database, written once at nominal and again for each corner
# with the capacitance unit scaled as sign-off scales it.
set ::extract_dir [file dirname [file normalize [info script]]]

proc write_corner_spefs {prefix corners} {
  source [file join $::extract_dir set_rc.tcl]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef ${prefix}.spef
  set channel [open ${prefix}.spef r]
  set text [read $channel]
  close $channel
  set files [dict create]
  foreach corner $corners {
    set scale [dict get $capacitance_scale $corner]
    set count [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]
    if {$count != 1} {
      error "write_corner_spefs: no '*C_UNIT 1 PF' line in ${prefix}.spef"
    }
    set channel [open ${prefix}_${corner}.spef w]
    puts -nonewline $channel $scaled
    close $channel
    dict set files $corner ${prefix}_${corner}.spef
  }
  return $files
}
