# Layout with one pin off its routed net

source flow/settings.tcl
source flow/helpers.tcl
set_thread_count $threads
read_corners
read_db $build_dir/final/wpe.odb
set block [ord::get_db_block]

# Move the last load of an ECO net onto another routed ECO net, leaving both nets' wires as they are
set moved ""
foreach net [$block getNets] {
    if {![string match eco1_toggle_* [$net getName]] || [$net getWire] eq "NULL"} {
        continue
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] && $moved eq ""} {
        set moved [lindex $loads end]
        set from $net
    } elseif {$moved ne ""} {
        $moved disconnect
        $moved connect $net
        puts "open_pin: [[$moved getInst] getName]/[[$moved getMTerm] getName] moved from [$from getName] to [$net getName]"
        break
    }
}
if {$moved eq ""} {
    error "open_pin: no ECO net to change"
}

# Write the layout and its extracted wires as the final files of a case folder
set case_dir $::env(CASE_DIR)/final
file mkdir $case_dir
write_db $case_dir/wpe.odb
write_def $case_dir/wpe.def
extract_openrcx_def $case_dir/wpe.def $case_dir/wpe.spef
read_scaled_corners $case_dir/wpe.spef
puts "open_pin: wrote $case_dir"
