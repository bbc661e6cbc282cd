# ECO 1 settings

# Start layout: Release 1.3's final database, fill included
set eco_start_dir build/flow/final
if {[info exists ::env(ECO_START_DIR)]} {
    set eco_start_dir $::env(ECO_START_DIR)
}
set eco_start $eco_start_dir/wpe.odb

# New clock gates and the beat strobe take a clock net whose driver is within this reach (um)
set eco_clock_reach 250
set gate_clock_buffer sg13g2_buf_4

# Repair margins on the changed paths, as the block's own repairs keep them
set eco_repair_setup_margin 0.08
set eco_repair_hold_margin 0.05

# The counter goes into the window of span x span bins (bin in um) with the most fill, whose corner
# lies within reach (um) of the read word
set eco_room_bin 20
set eco_room_span 5
set eco_room_reach 500
set eco_room_run 8
