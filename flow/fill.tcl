# Filler cells

source flow/settings.tcl
set_thread_count $threads
read_db $build_dir/10_eco_final.odb

# Fill the rows without decap cells
# The kit's decap cells break its Metal1 spacing rule beside some neighbours, so only plain
# fill cells go in.
filler_placement $fill_cells
global_connect
check_placement

write_db $build_dir/11_fill.odb
write_def $build_dir/11_fill.def
puts "fill: wrote $build_dir/11_fill.def"
