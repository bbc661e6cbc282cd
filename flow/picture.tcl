# Layout picture

source flow/settings.tcl
set stage 6_placed
if {[info exists ::env(FLOW_STAGE)]} {
    set stage $::env(FLOW_STAGE)
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $build_dir/$stage.def

# Draw a row at least one pixel high, or the viewer leaves the cells out
# Leave the supply nets out so that the cells show.
save_image -resolution 3.5 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $build_dir/$stage.png
puts "picture: wrote $build_dir/$stage.png"
