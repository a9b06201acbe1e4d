# Cells placed by script ahead of global placement
set flow_dir [file dirname [info script]]
source $flow_dir/capture.tcl
source $flow_dir/input_registers.tcl
