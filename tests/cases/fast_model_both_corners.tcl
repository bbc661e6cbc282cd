# Bad timing view: the fast model written with both corners loaded

source flow/settings.tcl
source flow/helpers.tcl
set view_dir $::env(VIEW_DIR)
set case_dir $view_dir/check/bad
file mkdir $case_dir
set_thread_count $threads
read_corners
read_db $final_layout/wpe.odb
foreach corner [dict keys $rc_scale] {
    read_spef -corner $corner $view_dir/wpe_$corner.spef
}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
if {[info exists ::env(VIEW_MODEL_TCL)]} {
    source $::env(VIEW_MODEL_TCL)
}

# Name the fast corner, with the slow one still loaded
write_timing_model -corner fast -library_name wpe_fast $case_dir/wpe_fast.lib
puts "fast_model_both_corners: wrote $case_dir/wpe_fast.lib"
