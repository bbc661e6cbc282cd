# Constraints of one mode with every value resolved

source flow/settings.tcl
source flow/helpers.tcl
set mode $::env(VIEW_MODE)
set view_dir $::env(VIEW_DIR)
set_thread_count $threads

# Time both corners on the scaled extraction
# The port budgets then count from the register nearest the mean clock arrival at both corners,
# as one file must serve either corner.
read_corners {slow fast}
read_db $final_layout/wpe.odb
foreach corner [dict keys $rc_scale] {
    read_spef -corner $corner $view_dir/wpe_$corner.spef
}

# Read the mode with the tree built and write it back resolved
set ::clock_tree_built 1
read_sdc [set ${mode}_sdc]
file mkdir $view_dir/work
write_sdc $view_dir/work/wpe_$mode.sdc
puts "view_constraints: wrote $view_dir/work/wpe_$mode.sdc"
