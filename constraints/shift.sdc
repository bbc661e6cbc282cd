# wpe scan shift mode

# Clocks from the tester
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name cfg_clk -period 40.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 0.19 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Propagate once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Bypass the reset synchronisers so that the tester drives every reset pin directly. scan_en stays
# free, so both the shift paths and the capture cycle are timed at the tester period.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads of the tester
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# Ports on core_clk
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {s_px_tdata[*] s_px_tvalid s_px_tid[*] s_px_tuser[*] s_px_tlast m_tok_tready
    core_rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
    scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]
    scan_in[14] scan_in[15]}]
set core_outputs [get_ports {s_px_tready m_tok_tdata[*] m_tok_tvalid m_tok_tid[*] m_tok_tuser[*] m_tok_tlast
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
    scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_outside -max 20.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 20.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# Ports on cfg_clk, with the last chain
set cfg_outside [at_mean_arrival cfg_clk]
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*] cfg_rst_n scan_in[16]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*] scan_out[16]}]
set_input_delay {*}$cfg_outside -max 20.0 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0.0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 20.0 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0.0 $cfg_outputs

# Crossings between core_clk and cfg_clk
# Bound the register-to-register crossings as in functional use with no hold check, because the two
# trees are not balanced against each other and the crossings pass synchronisers. The bound names
# registers rather than clocks, so scan_en and the bypassed resets keep the tester timing at the
# registers of the other clock too, and get hold repair there.
set core_registers [all_registers -clock core_clk]
set cfg_registers [all_registers -clock cfg_clk]
set_max_delay 6.45 -ignore_clock_latency -from $core_registers -to $cfg_registers
set_max_delay 6.45 -ignore_clock_latency -from $cfg_registers -to $core_registers
set_false_path -hold -from $core_registers -to $cfg_registers
set_false_path -hold -from $cfg_registers -to $core_registers
