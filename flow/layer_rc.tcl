# Wire estimates

# Read the platform's layer and wire values
set layer_rc_file [open $platform_layer_rc]
set layer_rc_text [read $layer_rc_file]
close $layer_rc_file
set layer_values [regexp -all -inline -line \
    {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $layer_rc_text]
set wire_values [regexp -all -inline -line \
    {^\s*set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $layer_rc_text]
if {[llength $layer_values] == 0 || [llength $wire_values] == 0} {
    error "layer_rc: no layer or wire values in $platform_layer_rc"
}

# Scale capacitance as sign-off does at the slow corner
# Sign-off times the slow corner on 1.12 times the nominal extraction's capacitance. The estimates
# take that factor for every corner, since values set by corner made the tree builder build a tree of
# twice the depth (15 levels, 2.4 to 2.7 ns at the tree stage, against 7 levels and 1.6 to 1.9 ns).
# The routed stages time each corner on its own factor.
set factor [dict get $rc_scale slow]
foreach {line layer resistance capacitance} $layer_values {
    set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $factor}]
}
foreach {line kind resistance capacitance} $wire_values {
    set_wire_rc -$kind -resistance $resistance -capacitance [expr {$capacitance * $factor}]
}

# Give the cuts the kit's resistance
# The platform counts 2 ohm a cut where the kit's LEF and OpenRCX count 20 (4 and 2.2 on the top
# vias), which made the router's timing of long nets and of the clock tree too early.
foreach {via ohms} $via_resistance {
    if {$via ne "Cont"} {
        set_layer_rc -via $via -resistance [expr {$ohms / 1000.0}]
    }
}

# Set the cuts in the database too
# The router's own extraction reads each cut's resistance from the technology in the database,
# which the platform's values above overwrote in earlier stages.
foreach {via ohms} $via_resistance {
    [[ord::get_db_tech] findLayer $via] setResistance $ohms
}
puts "layer_rc: [expr {[llength $layer_values] / 4}] layers and [expr {[llength $wire_values] / 4}] wire kinds\
    from the platform, capacitance times $factor, cuts at the kit's resistance"
