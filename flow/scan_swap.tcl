# Scan flop swap

source flow/settings.tcl
set_thread_count $threads
read_db $build_dir/2_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# Rebuild every flop as its scan twin and tie its scan enable
# The twin has two more pins, which the database will not swap in place, so each flop is made anew
# under its own name with its connections and its fence.
set swapped 0
set plain {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master_name]} {
        if {[string match {sg13g2_df*} $master_name]} {
            lappend plain [$inst getName]
        }
        continue
    }
    set name [$inst getName]
    set group [$inst getGroup]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master_name]] $name]
    foreach {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable
    if {$group ne "NULL"} {
        $group addInst $twin
    }
    incr swapped
}
global_connect
if {[llength $plain]} {
    error "scan_swap: [llength $plain] flops have no scan twin, such as [lindex $plain 0]"
}
puts "scan_swap: $swapped flops swapped to scan flops"

write_db $build_dir/3_scan_swap.odb
write_def $build_dir/3_scan_swap.def
puts "scan_swap: wrote $build_dir/3_scan_swap.def"
