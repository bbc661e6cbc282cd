# Power grid

source flow/settings.tcl
set_thread_count $threads
read_db $build_dir/1_floorplan.odb

# Connect the cell and macro supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Metal5 straps sit in the middle of a row, clear of the rail via stacks of the other net, and reach
# the rails only through the TopMetal1 straps.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer Metal5 -width $metal5_strap_width -pitch $metal5_strap_pitch \
    -offset $metal5_strap_offset -extend_to_boundary
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch \
    -offset $top_strap_offset -extend_to_boundary
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# SRAM supply pins
# The Metal4 supply pins of each SRAM take vias up to the Metal5 straps that cross them.
define_pdn_grid -name sram_grid -macro -cells [list $row_buffer_master $histogram_master] -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/2_pdn.odb
write_def $build_dir/2_pdn.def
puts "pdn: wrote $build_dir/2_pdn.def"
