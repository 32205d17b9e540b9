source [file join [file dirname [info script]] .. flow setup.tcl]

# Earliest and latest clock arrival at the scan flip-flops of each domain, per mode and corner, with the extracted
# parasitics of the routed layout and the constraints' derates.
set stage [expr {[info exists ::env(ARRIVAL_STAGE)] ? $::env(ARRIVAL_STAGE) : "6_final"}]
set spef [expr {[info exists ::env(FLOW_SPEF)] ? $::env(FLOW_SPEF) : "5_eco"}]
foreach file [list $build_dir/$stage.odb $build_dir/${spef}_ss.spef $build_dir/${spef}_ff.spef] {
    if {![file exists $file]} { error "clock arrivals: $file is missing" }
}
read_db $build_dir/$stage.odb
set ::clock_tree_built 1
read_sdc $func_sdc
read_spef -corner ss $build_dir/${spef}_ss.spef
read_spef -corner ff $build_dir/${spef}_ff.spef
set block [ord::get_db_block]

# DOMAINS
set domain_of {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm Q] eq "NULL" || [string match spare_* [$inst getName]]} continue
    set clocks [get_property [sta::db_to_sta_pin [$inst findITerm CLK]] clocks]
    if {[llength $clocks] != 1} { error "clock arrivals: [$inst getName] has [llength $clocks] clocks" }
    dict set domain_of $inst [get_name [lindex $clocks 0]]
}

foreach mode {func shift} {
    if {$mode eq "shift"} { read_sdc $shift_sdc }
    foreach corner {ss ff} {
        set earliest {}
        set latest {}
        dict for {inst domain} $domain_of {
            with_output_to_variable text [list report_arrival -scene $corner -digits 3 [sta::db_to_sta_pin [$inst findITerm CLK]]]
            if {![regexp {\(\w+ \^\) r (\S+):(\S+)} $text -> early late]} { error "clock arrivals: no rising arrival at [$inst getName]" }
            if {![dict exists $earliest $domain] || $early < [dict get $earliest $domain]} { dict set earliest $domain $early }
            if {![dict exists $latest $domain] || $late > [dict get $latest $domain]} { dict set latest $domain $late }
        }
        foreach domain [lsort [dict keys $earliest]] {
            set low [dict get $earliest $domain]
            set high [dict get $latest $domain]
            puts [format "ARRIVAL %-5s %-2s %-3s %6.3f to %6.3f ns, spread %5.3f ns" $mode $corner $domain $low $high [expr {$high - $low}]]
        }
    }
}
puts "CLOCK ARRIVALS DONE"
