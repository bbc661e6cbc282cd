# Layout views of the final database

source flow/settings.tcl
set view_dir $::env(VIEW_DIR)
set_thread_count $threads
read_db $final_layout/wpe.odb

# Write the abstract with every used layer blocked over the die
# The obstructions are cut back to the pins and taken off TopMetal1 afterwards (scripts/view_lef.py).
file mkdir $view_dir/work
write_abstract_lef -bloat_occupied_layers $view_dir/work/wpe_abstract.lef
puts "views: wrote $view_dir/work/wpe_abstract.lef"

# Write the scan-inserted netlist without fill cells
write_verilog -remove_cells $fill_cells $view_dir/wpe.v
puts "views: wrote $view_dir/wpe.v"
