# Port timing of the block, or of a top around its timing model

set role $::env(VIEW_TIMING_ROLE)
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_TIMING_OUT)

# Read the block on its extracted wires, or the top around the model
if {$role eq "block"} {
    source flow/settings.tcl
    foreach lib [set ${corner}_libs] {
        read_liberty $lib
    }
    read_verilog $::env(VIEW_NETLIST)
    link_design wpe
    read_spef $::env(VIEW_SPEF)
} else {
    read_liberty $::env(VIEW_MODEL)
    read_verilog $::env(VIEW_NETLIST)
    link_design wpe_top
}
read_sdc $::env(VIEW_TIMING_SDC)
report_worst_slack -max
report_worst_slack -min
set stream [open $out w]

# Write the constraints as the timer holds them, and the arrival at each reference pin
if {$role eq "block"} {
    set effective $::env(VIEW_EFFECTIVE_SDC)
    write_sdc -digits 6 $effective
    set text [read [set file [open $effective]]]
    close $file
    foreach name [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $text]] {
        regexp {\{([^\}]+)\}} $name -> name
        set pin [get_pins $name]
        puts $stream [join [list reference $name [get_property $pin arrival_max_rise] \
            [get_property $pin arrival_min_rise]] \t]
    }

    # Take each clock's minimum period over the paths between registers
    foreach clock [all_clocks] {
        puts $stream [join [list period [get_name $clock] [sta::find_clk_min_period $clock 0]] \t]
    }
}

# Write setup and hold slack at every port, and the pins on its net
# A port that nothing inside reads still gets a slack, so its loads tell it apart.
set ports [[sta::top_instance] pin_iterator]
while {[$ports has_next]} {
    set pin [$ports next]
    set name [get_full_name $pin]
    set loads [llength [get_pins -quiet -of_objects [get_nets -quiet $name]]]
    set row [list port $name [sta::pin_direction $pin] $loads]
    foreach property {slack_max slack_min} {
        lappend row [get_property $pin $property]
    }
    puts $stream [join $row \t]
}
$ports finish
close $stream
puts "view_timing: $role $corner: wrote $out"
