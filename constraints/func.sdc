# wpe functional mode

# Clocks
create_clock -name core_clk -period 6.45 [get_ports core_clk]
create_clock -name cfg_clk -period 20.0 [get_ports cfg_clk]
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
# Hold scan shift off, because the chains and the clock gates' test enable rest in functional use.
set_case_analysis 0 [get_ports scan_en]
# Keep the reset synchronisers in the path, because the bypass serves only the tester.
set_case_analysis 0 [get_ports test_mode]

# Data slew
# Bound the slew of data nets, so that the repairs buffer the long wires between the units, whose
# slow edges cost up to a nanosecond of cell delay at the slow corner.
set_max_transition 0.65 -data_path [all_clocks]

# Drivers and loads of the neighbours
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# Pixel stream on core_clk
set core_outside [at_mean_arrival core_clk]
set pixel_inputs [get_ports {s_px_tdata[*] s_px_tvalid s_px_tid[*] s_px_tuser[*] s_px_tlast}]
set_input_delay {*}$core_outside -max 2.6 $pixel_inputs
set_input_delay {*}$core_outside -min 0.0 $pixel_inputs
set_output_delay {*}$core_outside -max 2.6 [get_ports s_px_tready]
set_output_delay {*}$core_outside -min 0.0 [get_ports s_px_tready]

# Token stream on core_clk
set token_outputs [get_ports {m_tok_tdata[*] m_tok_tvalid m_tok_tid[*] m_tok_tuser[*] m_tok_tlast}]
set_output_delay {*}$core_outside -max 2.3 $token_outputs
set_output_delay {*}$core_outside -min 0.0 $token_outputs
set_input_delay {*}$core_outside -max 2.3 [get_ports m_tok_tready]
set_input_delay {*}$core_outside -min 0.0 [get_ports m_tok_tready]

# Control port on cfg_clk
set cfg_outside [at_mean_arrival cfg_clk]
set control_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set control_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$cfg_outside -max 10.0 $control_inputs
set_input_delay {*}$cfg_outside -min 0.0 $control_inputs
set_output_delay {*}$cfg_outside -max 10.0 $control_outputs
set_output_delay {*}$cfg_outside -min 0.0 $control_outputs

# Scan ports
# Bound the chains' ends to one core_clk period with no hold check instead of timing them against a
# clock, because they carry nothing in functional use. The tester's budget is in the shift mode.
set_max_delay 6.45 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_max_delay 6.45 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# Asynchronous resets
# Bound each reset pin to one core_clk period with no hold check, because it asserts at any time and
# only its release is synchronised, in the reset synchronisers of each clock.
set_max_delay 6.45 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]

# Crossings between core_clk and cfg_clk
# Bound the request, acknowledge and held words to one core_clk period with no hold check, because the
# handshake passes two-stage synchronisers and the words are read only after them.
set_max_delay 6.45 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_max_delay 6.45 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
