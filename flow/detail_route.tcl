# Detailed route

source flow/settings.tcl
source flow/helpers.tcl
set_thread_count $route_threads
read_corners
read_db $build_dir/9_global_route.odb
set ::clock_tree_built 1
read_sdc $func_sdc
source $layer_rc

# Route on the global guides
lassign [split $signal_layers -] bottom_layer top_layer
file mkdir $build_dir/reports
detailed_route -output_drc $build_dir/reports/route_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# Check antennas
check_antennas -report_file $build_dir/reports/antennas.rpt

write_db $build_dir/10_detail_route.odb
write_def $build_dir/10_detail_route.def
puts "detail_route: wrote $build_dir/10_detail_route.def"
