# Final files
#
# The layout, DEF and netlist are all that the GDS merge and sign-off read, so they go ahead of the
# extraction and timing of flow/final_timing.tcl.

source flow/settings.tcl
source flow/helpers.tcl
set_thread_count $threads
read_corners
read_db $build_dir/11_fill.odb
set ::clock_tree_built 1
read_sdc $func_sdc

# Write the layout and netlist
set final_dir $build_dir/final
file mkdir $final_dir
write_db $final_dir/wpe.odb
write_def $final_dir/wpe.def
write_verilog -remove_cells $fill_cells $final_dir/wpe.v
puts "final: wrote $final_dir/wpe.def and $final_dir/wpe.v"
