# Checks after detailed placement

# Every cell's supply pins must reach a tap
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Read capture, from the macros' A_DOUT pins
set sram [lindex [find_macros] 0]
set macros [get_cells -hierarchical -filter "ref_name == [[$sram getMaster] getName]" *]
set dout [get_pins -of_objects $macros -filter "direction == output"]
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -corner $corner -through $dout -group_path_count 4 \
    -fields {slew cap fanout} > $::env(REPORTS_DIR)/3_capture_$corner.rpt
}
report_checks -path_delay max -through $dout -format end -group_path_count 8
