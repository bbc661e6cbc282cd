# Timing model of one corner

source flow/settings.tcl
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set_thread_count $threads

# Load this corner's libraries and no others
# With both corners in one session, a fast model has been seen to take figures of the slow corner,
# which hide hold misses at the top.
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
read_db $final_layout/wpe.odb

# Scale the nominal extraction to this corner, as sign-off does
set spef $view_dir/wpe_$corner.spef
puts [exec python3 scripts/scale_spef.py [dict get $rc_scale $corner] $final_layout/wpe.spef $spef]
read_spef $spef

# Read the functional constraints without driving cells
# A driving cell on the clock and data ports would be counted into every arc of the model, and the
# top adds its own drivers.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# VIEW_MODEL_TCL may set the timer of the tool that writes the model the way sign-off reads the block
if {[info exists ::env(VIEW_MODEL_TCL)]} {
    source $::env(VIEW_MODEL_TCL)
}
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name wpe_$corner $view_dir/wpe_$corner.lib
puts "view_model: wrote $view_dir/wpe_$corner.lib"
