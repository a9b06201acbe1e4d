# One corner's timing model of the block (openroad -exit -no_init)

set odb_file $::env(VIEW_ODB)
set lib_file $::env(VIEW_LIB)
set spef_file $::env(VIEW_SPEF)
set sdc_file $::env(VIEW_SDC)
set corner $::env(VIEW_CORNER)

# Libraries of this corner alone
# With several corners in one session the fast model gets the slow corner's
# clock-to-output, which hides hold misses at the top.
if {[llength $::env(VIEW_LIBERTY)] == 0} {
  error "no Liberty files for corner '$corner'"
}
foreach library $::env(VIEW_LIBERTY) {
  read_liberty $library
}
read_db $odb_file
read_spef $spef_file

# Constraints of the corner's func SDC without set_driving_cell, because
# write_timing_model counts the clock port's driving cell into every arc
# of the model, and a top would then read hold at the block's ports better
# than it is.
set input [open $sdc_file]
set constraints [read $input]
close $input
set model_sdc $lib_file.sdc
set output [open $model_sdc w]
foreach line [split $constraints \n] {
  if {![regexp {^\s*set_driving_cell } $line]} {
    puts $output $line
  }
}
close $output
read_sdc $model_sdc
file delete $model_sdc

# Timing model
write_timing_model -library_name yasso_mrc_$corner -cell_name yasso_mrc $lib_file
puts "Timing model of $odb_file at the $corner corner with $spef_file and $sdc_file written to $lib_file"
