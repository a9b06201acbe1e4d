# Abstract or one corner's timing model of the block (openroad -exit -no_init)

set odb_file $::env(VIEW_ODB)
set lef_file [expr {[info exists ::env(VIEW_LEF)] ? $::env(VIEW_LEF) : ""}]
set lib_file [expr {[info exists ::env(VIEW_LIB)] ? $::env(VIEW_LIB) : ""}]
if {($lef_file eq "") == ($lib_file eq "")} {
  error "set exactly one of VIEW_LEF and VIEW_LIB"
}

# Abstract
if {$lef_file ne ""} {
  read_db $odb_file
  write_abstract_lef -bloat_occupied_layers $lef_file
  puts "Abstract of $odb_file written to $lef_file"
  exit
}

# Libraries of this corner alone
# With several corners in one session the fast model gets the slow corner's
# clock-to-output, which hides hold misses at the top.
set corner $::env(VIEW_CORNER)
if {[llength $::env(VIEW_LIBERTY)] == 0} {
  error "no Liberty files for corner '$corner'"
}
foreach library $::env(VIEW_LIBERTY) {
  read_liberty $library
}
read_db $odb_file

# Parasitics
# The kit's extraction rules hold one nominal model, so every corner reads
# the same SPEF. A database without one (a placed copy under test) gets
# placement estimates and ideal clocks, and its models are no hand-off views.
set spef_file [expr {[info exists ::env(VIEW_SPEF)] ? $::env(VIEW_SPEF) : ""}]
if {$spef_file ne ""} {
  read_spef $spef_file
  set ::clock_tree_built 1
  set source "SPEF $spef_file"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set ::clock_tree_built 0
  set source "estimated from placement, clocks ideal"
}

# Constraints, read after the parasitics so that the port budgets count from
# the mean clock arrival on the real wires
read_sdc $::env(VIEW_SDC)

# Timing model
write_timing_model -library_name yasso_mrc_$corner -cell_name yasso_mrc $lib_file
puts "Timing model of $odb_file at the $corner corner, parasitics $source, written to $lib_file"
