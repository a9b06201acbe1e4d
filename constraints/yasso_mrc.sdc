# Yasso-MRC, flow constraints: functional budgets with the test inputs free

# Clocks
create_clock -name clk_core -period 8.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

create_clock -name clk_reg -period 20.0 [get_ports clk_reg]
set_clock_uncertainty -setup 0.6 [get_clocks clk_reg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_reg]

# The flow sets ::clock_tree_built and reads this file again after the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# No case analysis here. With test_mode, scan_en and mbist_en free the flow
# repairs the shift and BIST paths too, the hold of the shift paths above all.

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Repair holds every net to 0.75 ns of slew, well inside the kit's 2.5 ns,
# so that the long broadcast nets in the channels keep their margin once
# extracted. On the first routed pass, repaired only to the kit's limit,
# they reached 2.9 ns.
set_max_transition 0.75 [current_design]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set reg_clock [at_mean_arrival clk_reg]

# Parser, west edge
set parser_inputs [get_ports {hdr_valid hdr_data[*] hdr_meta[*]}]
set_input_delay {*}$core_clock -max 3.6 $parser_inputs
set_input_delay {*}$core_clock -min 0.0 $parser_inputs
set_output_delay {*}$core_clock -max 4.0 [get_ports hdr_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports hdr_ready]

# Replicator, east edge
set replicator_outputs [get_ports res_*]
set_output_delay {*}$core_clock -max 4.0 $replicator_outputs
set_output_delay {*}$core_clock -min 0.0 $replicator_outputs

# Register port, north edge
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_clock -max 9.0 $register_inputs
set_input_delay {*}$reg_clock -min 0.0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_clock -max 9.0 $register_outputs
set_output_delay {*}$reg_clock -min 0.0 $register_outputs

# Scan controls
# Sign-off holds test_mode and scan_en by case analysis in every mode (0 in
# func and mbist, 1 in shift), so no sign-off mode times them: they are
# static, and the integration notes have the tester change them only with a
# full shift period before the next clock edge. The flow leaves them free so
# that repair sees the shift paths, and gives them -12 ns (8 - 20), 20 ns on
# the 8 ns core clock, so that repair does not chase a 4 ns functional budget
# across their whole fan-out. Hold keeps 0 ns. A multicycle path would lose
# to the crossing bounds below on the clk_reg flops.
set shift_controls [get_ports {test_mode scan_en}]
set_input_delay {*}$core_clock -max -12.0 $shift_controls
set_input_delay {*}$core_clock -min 0.0 $shift_controls

# Test pins, half a period on clk_core (chains 0 to 6 and BIST). Sign-off
# times mbist_en at this budget in its mbist mode, where the pin is free.
set core_test_inputs [get_ports {mbist_en mbist_start scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_clock -max 4.0 $core_test_inputs
set_input_delay {*}$core_clock -min 0.0 $core_test_inputs
set core_test_outputs [get_ports {mbist_done mbist_fail scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_clock -max 4.0 $core_test_outputs
set_output_delay {*}$core_clock -min 0.0 $core_test_outputs

# Test pins, half a period on clk_reg (chain 7)
set_input_delay {*}$reg_clock -max 10.0 [get_ports scan_in[7]]
set_input_delay {*}$reg_clock -min 0.0 [get_ports scan_in[7]]
set_output_delay {*}$reg_clock -max 10.0 [get_ports scan_out[7]]
set_output_delay {*}$reg_clock -min 0.0 [get_ports scan_out[7]]

# Resets are asserted asynchronously and released through their own
# synchronizers. Bound the raw pins to one core period and drop hold.
set reset_inputs [get_ports {rst_core_n rst_reg_n}]
set_max_delay 8.0 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# The two clocks are asynchronous. Every path between them ends on a two-flop
# synchronizer or on a hold flop that a synchronized handshake qualifies, so
# each is bounded to one core period and has no hold check.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
