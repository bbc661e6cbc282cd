# Learner alone

# Clock
create_clock -name core_clk -period 6.45 [get_ports clk]
set_clock_uncertainty -setup 0.19 [get_clocks core_clk]

# Neighbouring units on core_clk
# The lanes and the frame sequencer drive the inputs from flip-flops a short wire away.
set_input_delay 1.0 -clock core_clk [get_ports {smp_* tree_* start}]
set_output_delay 1.0 -clock core_clk [all_outputs]
set_case_analysis 0 [get_ports scan_en]
