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

# Constraints of the corner's mbist SDC (mbist_en free) without set_driving_cell
# write_timing_model puts a port's driving cell into the model, so the clock
# arcs would carry a buffer that the chip's own tree replaces (56 ps at slow).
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

# Input transition of the data inputs
# Setup and hold come out as single values at one input slew. Setup is
# written at the largest transition that the SDC's sg13g2_buf_4 gives at a
# data pin of this corner, rounded up to 5 ps, and hold at an ideal edge,
# which is the pessimistic end for each. The clock ports stay ideal.
set input_transition [dict get {slow 0.045 typ 0.030 fast 0.020} $corner]
set_input_transition -max $input_transition [all_inputs -no_clocks]
set_input_transition -min 0.0 [all_inputs -no_clocks]

# Timing model
write_timing_model -library_name yasso_mrc_$corner -cell_name yasso_mrc $lib_file
puts "Timing model of $odb_file at the $corner corner with $spef_file, $sdc_file and a $input_transition ns input transition for setup written to $lib_file"
