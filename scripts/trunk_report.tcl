# One corner a session: TRUNK_CORNER is ss or ff. TRUNK_DB names the routed database and TRUNK_REPORT the table.
set project_dir [file dirname [file dirname [file normalize [info script]]]]
set corner $::env(TRUNK_CORNER)
set db_file $::env(TRUNK_DB)
set report_file $::env(TRUNK_REPORT)
set hub_count [expr {[info exists ::env(TRUNK_HUBS)] && $::env(TRUNK_HUBS) ne "" ? $::env(TRUNK_HUBS) : 6}]
# Transition target at the loads of every trunk net, in ns (Clocks and resets, Trunk transition). None is set at ff.
set targets {ss 0.50}
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_master sky130_sram_1kbyte_1rw1r_32x256_8

# LIBRARIES AND LAYOUT
# The same corners and extraction rules as the tree check.
set corner_libs {ss sky130_fd_sc_hd__ss_100C_1v60.lib ff sky130_fd_sc_hd__ff_n40C_1v95.lib}
set corner_rules {ss max ff min}
if {![dict exists $corner_libs $corner]} { error "trunk report: no corner $corner" }
set rules_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $corner_rules $corner].calibre
set sram_lib $project_dir/build/views/${sram_master}_TT_1p8V_25C.lib
foreach view [list $db_file $rules_file $sram_lib] {
    if {![file exists $view]} { error "trunk report: $view is missing" }
}
read_db $db_file
read_liberty $cell_lib_dir/[dict get $corner_libs $corner]
read_liberty $sram_lib
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built 1
read_sdc $project_dir/constraints/func.sdc
set_propagated_clock [all_clocks]
unset_timing_derate
source $platform_dir/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $rules_file
set_thread_count [expr {[info exists ::env(TRUNK_THREADS)] ? $::env(TRUNK_THREADS) : 4}]

# TRUNK NETS
# Each trunk net carries the name of the cell that drives it, with _net appended. Buffers on long feeds and on the
# branches to far SRAMs are listed where the layout has them.
set groups {}
set repeaters {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[regexp {^(smp_group_(\d+)_\d+)_net$} $name -> driver hub]} { dict lappend groups $hub $driver }
    if {[regexp {^(smp_\S+_repeat)_net$} $name -> driver]} { lappend repeaters $driver }
}
set expected [list smp_root]
for {set hub 0} {$hub < $hub_count} {incr hub} {
    lappend expected smp_feed_$hub
    if {"smp_feed_${hub}_repeat" in $repeaters} { lappend expected smp_feed_${hub}_repeat }
    lappend expected smp_hub_$hub
}
lappend expected {*}[lsort [lsearch -all -inline $repeaters smp_macro_*]]
set failures {}
set empty_gates {}
for {set hub 0} {$hub < $hub_count} {incr hub} {
    if {![dict exists $groups $hub]} {
        lappend failures "hub $hub drives no smp_group_${hub}_* net"
        continue
    }
    lappend expected {*}[lsort -dictionary [dict get $groups $hub]]
}

proc layer_lengths {wire} {
    set lengths {}
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} continue
        dict incr lengths [[$shape getTechLayer] getName] [$shape getLength]
    }
    return $lengths
}

# Worst late transition over both edges, and the pin where it occurs.
proc worst_slew {pins} {
    set worst -1
    set worst_pin ""
    foreach pin $pins {
        foreach property {slew_max_rise slew_max_fall} {
            set slew [get_property $pin $property]
            if {![string is double -strict $slew]} { error "trunk report: no $property at [get_full_name $pin]" }
            if {$slew > $worst} { set worst $slew; set worst_pin [get_full_name $pin] }
        }
    }
    return [list $worst $worst_pin]
}

# Register clock pins below a net, through buffers, inverters, delay cells and clock gates, each as {pin gate} with
# the clock gate above the register or none. A register behind a gate is measured at its own pin, through the gate.
proc registers_below {net} {
    set found {}
    set work [list [list $net none]]
    while {[llength $work]} {
        lassign [lindex $work end] net gate
        set work [lrange $work 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match *dlclkp* $master]} {
                if {[[$iterm getMTerm] getName] ne "CLK"} continue
                set output [[$inst findITerm GCLK] getNet]
                if {$output eq "NULL" || ![llength [registers_below $output]]} { lappend ::empty_gates [$inst getName] }
                if {$output ne "NULL"} { lappend work [list $output [expr {[string match clock_gate_* [$inst getName]] ? [$inst getName] : $gate}]] }
            } elseif {[regexp {__(clk)?(buf|inv|dlybuf4s\d+|dlygate4sd\d)_\d+$} $master]} {
                foreach out [$inst getITerms] { if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend work [list [$out getNet] $gate] } }
            } elseif {![[$inst getMaster] isBlock] && [$inst findITerm CLK] eq $iterm} {
                lappend found [list [sta::db_to_sta_pin $iterm] $gate]
            }
        }
    }
    return $found
}

# Late arrival of smp's rising edge at a clock pin, kept for the rows that share the pin.
proc rise_arrival {pin} {
    global arrivals
    set name [get_full_name $pin]
    if {![info exists arrivals($name)]} {
        with_output_to_variable text [list report_arrival -digits 4 $pin]
        if {![regexp {\(smp \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { error "trunk report: no arrival of smp at $name" }
        set arrivals($name) $late
    }
    return $arrivals($name)
}

# MEASURE
set rows {}
foreach driver $expected {
    set net [$block findNet ${driver}_net]
    if {$net eq "NULL"} {
        lappend failures "${driver}_net is missing"
        continue
    }
    set source ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set source [$iterm getInst]
        } else {
            lappend loads [sta::db_to_sta_pin $iterm]
        }
    }
    if {$source eq "" || [$source getName] ne $driver} {
        lappend failures "${driver}_net is not driven by $driver"
        continue
    }
    if {![llength $loads]} {
        lappend failures "${driver}_net has no loads"
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL" || [$wire getLength] == 0} {
        lappend failures "${driver}_net is not routed"
        continue
    }
    set layers {}
    foreach {layer length} [lsort -stride 2 [layer_lengths $wire]] {
        lappend layers "$layer [format %.0f [expr {$length / double($dbu)}]]"
    }
    set rule [$net getNonDefaultRule]
    set master [regsub {^sky130_fd_sc_hd__} [[$source getMaster] getName] {}]
    set registers [registers_below $net]
    set gated [llength [lsearch -all -not -index 1 $registers none]]
    set times [lsort -real [lmap register $registers { rise_arrival [lindex $register 0] }]]
    set arrival [expr {[llength $times] ? [format "%.3f-%.3f" [lindex $times 0] [lindex $times end]] : "-"}]
    lappend rows [list $net "$driver ($master)" [llength $loads] [expr {[$wire getLength] / double($dbu)}] \
        [join $layers ", "] [expr {$rule eq "NULL" ? "default" : [$rule getName]}] {*}[worst_slew $loads] \
        [llength $registers] $gated $arrival]
}

# REGISTERS BEHIND THE TRUNK
# Every register below smp_root, with those behind clock gates apart. A clock gate on the trunk that reaches no
# register means a cut branch.
set root_net [$block findNet smp_root_net]
set trunk_registers {}
if {$root_net ne "NULL"} { set trunk_registers [registers_below $root_net] }
set trunk_gated [lsearch -all -inline -not -index 1 $trunk_registers none]
set gate_count [llength [lsort -unique [lmap register $trunk_gated { lindex $register 1 }]]]
foreach gate [lsort -unique $empty_gates] { lappend failures "$gate below the trunk reaches no register" }
if {[llength $trunk_registers]} {
    set times [lsort -real [lmap register $trunk_registers { rise_arrival [lindex $register 0] }]]
    set gated_times [lsort -real [lmap register $trunk_gated { rise_arrival [lindex $register 0] }]]
}

# COUPLING
# A second extraction keeps the coupling capacitance apart, after the timing above. Its share of the net's
# capacitance tells how far a switching neighbour can move the edge.
extract_parasitics -ext_model_file $rules_file -coupling_threshold 0.01
set net_width [tcl::mathfunc::max 18 {*}[lmap row $rows { string length [[lindex $row 0] getName] }]]
set driver_width [tcl::mathfunc::max 26 {*}[lmap row $rows { string length [lindex $row 1] }]]
set heading "%-${net_width}s %-${driver_width}s %5s %7s  %-38s %-10s %8s %10s %9s %6s %12s  %s"
set row_format "%-${net_width}s %-${driver_width}s %5d %7.0f  %-38s %-10s %8.1f %10.3f %9d %6d %12s  %s"
set lines [list [format $heading net driver loads length layers rule coupling transition registers gated arrival "at load"]]
lappend lines [format $heading "" "" "" (um) (um) "" (%) (ns) "" "" (ns) ""]
set worst 0
foreach row $rows {
    lassign $row net driver loads length layers rule slew pin registers gated arrival
    set share [expr {100 * [$net getTotalCouplingCap 0] / max(1e-9, [$net getTotalCapacitance 0 1])}]
    lappend lines [format $row_format [$net getName] $driver $loads $length $layers $rule $share $slew $registers $gated $arrival $pin]
    if {$slew > $worst} { set worst $slew; set worst_net [$net getName] }
    if {[dict exists $targets $corner] && $slew > [dict get $targets $corner]} {
        lappend failures "[$net getName] transition [format %.3f $slew] ns at $pin exceeds [dict get $targets $corner] ns"
    }
}
if {[info exists worst_net]} { lappend lines "worst trunk transition at $corner: [format %.3f $worst] ns on $worst_net" }
lappend lines "registers below smp_root: [llength $trunk_registers], [llength $trunk_gated] of them behind $gate_count clock gates"
if {[llength $trunk_registers]} {
    lappend lines [format "smp arrival at their clock pins at %s: %.3f to %.3f ns, behind clock gates %s" $corner \
        [lindex $times 0] [lindex $times end] [expr {[llength $gated_times] ? [format "%.3f to %.3f ns" [lindex $gated_times 0] [lindex $gated_times end]] : "none"}]]
}

# REPORT
set handle [open $report_file w]
foreach line $lines { puts $handle $line; puts $line }
foreach failure $failures { puts $handle "TRUNK FAIL $failure"; puts "TRUNK FAIL $failure" }
close $handle
if {[llength $failures]} { error "trunk report: [llength $failures] failures at $corner" }
puts "TRUNK PASS $corner"
