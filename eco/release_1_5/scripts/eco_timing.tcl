source [file join [file dirname [info script]] .. flow setup.tcl]

# PATCHED START
# The routed database of the start with the patch's connections made in the database alone, wires estimated from
# the placement, so that the plan can give each new path's timing before the ECO routes it.
set start $::env(ECO_START)
set patch $::env(ECO_PATCH)
set report_file $::env(ECO_TIMING_REPORT)
read_db $start/6_final.odb
set block [ord::get_db_block]
set used {}
set handle [open $patch]
while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} continue
    lassign [split $line "\t"] action instance pin net
    switch $action {
        net { odb::dbNet_create $block $net }
        use { lappend used $instance }
        connect {
            set inst [$block findInst $instance]
            if {$inst eq "NULL"} { error "eco timing: no instance $instance" }
            $inst setDoNotTouch false
            set iterm [$inst findITerm $pin]
            set target [$block findNet $net]
            if {$target eq "NULL"} { error "eco timing: no net $net" }
            if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
            $iterm connect $target
        }
        default { error "eco timing: unknown action $action" }
    }
}
close $handle

read_sdc $func_sdc
set_wire_values
estimate_parasitics -placement

# PATHS THROUGH THE PATCH
set out [open $report_file w]
foreach corner $corners {
    foreach kind {max min} {
        foreach instance $used {
            set pins [get_pins -quiet $instance/*]
            set outputs {}
            foreach pin $pins {
                if {[get_property $pin direction] eq "output"} { lappend outputs $pin }
            }
            foreach pin $outputs {
                set path [find_timing_paths -through $pin -path_delay $kind -corner $corner -group_path_count 1]
                if {![llength $path]} {
                    puts $out "ECO TIMING $corner $kind [get_full_name $pin] untimed"
                    continue
                }
                set slack [get_property [lindex $path 0] slack]
                set start_pin [get_full_name [get_property [lindex $path 0] startpoint]]
                set end_pin [get_full_name [get_property [lindex $path 0] endpoint]]
                puts $out "ECO TIMING $corner $kind [get_full_name $pin] slack [format %.3f $slack] from $start_pin to $end_pin"
            }
        }
    }
}
foreach instance $used {
    set inst [$block findInst $instance]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set xs {}
        set ys {}
        foreach member [$net getITerms] {
            set box [[$member getInst] getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
        puts $out "ECO NET [$net getName] [llength $xs] pins, span [format %.1f $span] um"
    }
}
close $out
puts "ECO TIMING DONE"
