# Yasso-MRC, scan shift mode

# Clocks
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

create_clock -name clk_reg -period 40.0 [get_ports clk_reg]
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

# Shift holds test_mode and scan_en high, so every flop takes its scan input,
# the clock gates are open and the reset synchronizers are bypassed. Both are
# static in every mode and untimed.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set reg_clock [at_mean_arrival clk_reg]

# Every port gets half its clock's period in shift (test_mode and scan_en
# too, though case analysis holds them)
set core_inputs [get_ports {hdr_valid hdr_data[*] hdr_meta[*] test_mode scan_en mbist_en mbist_start scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_clock -max 20.0 $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set core_outputs [get_ports {hdr_ready res_* mbist_done mbist_fail scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_clock -max 20.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[7]}]
set_input_delay {*}$reg_clock -max 20.0 $reg_inputs
set_input_delay {*}$reg_clock -min 0.0 $reg_inputs
set reg_outputs [get_ports {reg_ack reg_rdata[*] scan_out[7]}]
set_output_delay {*}$reg_clock -max 20.0 $reg_outputs
set_output_delay {*}$reg_clock -min 0.0 $reg_outputs

# test_mode bypasses the reset synchronizers, so the raw pins reach the flops'
# reset inputs directly. They are held during shift, so bound them to one core
# period as in function and drop hold.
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
