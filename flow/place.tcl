# Global placement

source flow/settings.tcl
source flow/helpers.tcl
set_thread_count $threads
read_corners {slow slow_kit}
read_db $build_dir/3_scan_swap.odb
read_sdc $func_sdc
source $layer_rc

global_placement -timing_driven -routability_driven -density $place_density

write_db $build_dir/4_global.odb
write_def $build_dir/4_global.def
puts "place: wrote $build_dir/4_global.def"
