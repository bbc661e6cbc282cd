# Before the clock tree

# Mark every clock gate as a leaf, so that the tree builder balances the gates' clock pins with
# the registers' and builds nothing below them. The flow's copies leave each gate at most one
# cluster of nearby registers.
set_cts_config -leaf_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
puts "pre_cts: [llength [get_cells -hierarchical -filter {ref_name == sg13g2_slgcp_1}]] clock gates marked as leaves"
