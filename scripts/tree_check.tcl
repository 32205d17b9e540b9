# One corner a session: TREE_CORNER is ss or ff. TREE_DEF names the routed DEF and TREE_REPORT the table.
set project_dir [file dirname [file dirname [file normalize [info script]]]]
set corner $::env(TREE_CORNER)
set def_file $::env(TREE_DEF)
set report_file $::env(TREE_REPORT)
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_master sky130_sram_1kbyte_1rw1r_32x256_8

# LIMITS
# Insertion and skew in ns, as the specification gives them (Clocks and resets, Trees). TREE_LIMITS replaces
# them, as "clock insertion skew ..".
set limits {smp {4.0 0.7} sys {3.5 0.6} ref {3.5 0.6}}
if {[info exists ::env(TREE_LIMITS)] && $::env(TREE_LIMITS) ne ""} {
    set limits {}
    foreach {clock insertion skew} $::env(TREE_LIMITS) { dict set limits $clock [list $insertion $skew] }
}

# LIBRARIES AND LAYOUT
# Each corner takes the kit's extraction rules of the matching wire corner. The platform's own rules and the kit's
# spef_extractor rules give less capacitance than the calibre ones.
set corner_libs {ss sky130_fd_sc_hd__ss_100C_1v60.lib ff sky130_fd_sc_hd__ff_n40C_1v95.lib}
set corner_rules {ss max ff min}
if {![dict exists $corner_libs $corner]} { error "tree check: no corner $corner" }
set rules_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $corner_rules $corner].calibre
foreach view [list $def_file $rules_file $project_dir/build/views/$sram_master.lef $project_dir/build/views/${sram_master}_TT_1p8V_25C.lib] {
    if {![file exists $view]} { error "tree check: $view is missing" }
}
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_lef $project_dir/build/views/$sram_master.lef
read_liberty $cell_lib_dir/[dict get $corner_libs $corner]
read_liberty $project_dir/build/views/${sram_master}_TT_1p8V_25C.lib
read_def $def_file

# CONSTRAINTS AND PARASITICS
# Functional mode with propagated clocks. The derates of the constraints are taken off, so that the figures are
# the tree's own delays at the corner, as the targets are. The SRAM has a typical view only.
set ::clock_tree_built 1
read_sdc $project_dir/constraints/func.sdc
set_propagated_clock [all_clocks]
unset_timing_derate
source $platform_dir/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $rules_file
set_thread_count [expr {[info exists ::env(TREE_THREADS)] ? $::env(TREE_THREADS) : 4}]

# SINKS
# Every register clock pin and every SRAM clock pin, grouped by the clock that reaches it. Clock gates and
# multiplexers are part of the tree, not sinks. A sink that no clock reaches means a cut tree.
proc clock_sinks {} {
    set pins [all_registers -edge_triggered -clock_pins]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[string match clk* [[$iterm getMTerm] getName]]} { lappend pins [sta::db_to_sta_pin $iterm] }
        }
    }
    set groups {}
    foreach pin $pins {
        set clocks [lmap found [get_property $pin clocks] { get_name $found }]
        if {![llength $clocks]} { set clocks none }
        foreach clock $clocks { dict lappend groups $clock $pin }
    }
    return $groups
}

# The gate nearest above each sink, found by walking each gate's output through the tree's buffers. A walk stops
# at the next gate down, so a register behind a clock gate under the smp stop gate belongs to the clock gate.
proc sink_gates {} {
    set found {}
    foreach gate [[ord::get_db_block] getInsts] {
        if {![string match *dlclkp* [[$gate getMaster] getName]]} continue
        set work [list [[$gate findITerm GCLK] getNet]]
        set seen {}
        while {[llength $work]} {
            set net [lindex $work end]
            set work [lrange $work 0 end-1]
            if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {__(clk)?(buf|inv|dlybuf4s\d+|dlygate4sd\d)_\d+$} $master]} {
                    foreach out [$inst getITerms] { if {[$out getIoType] eq "OUTPUT"} { lappend work [$out getNet] } }
                } elseif {![string match *dlclkp* $master]} {
                    dict set found [get_full_name [sta::db_to_sta_pin $iterm]] [$gate getName]
                }
            }
        }
    }
    return $found
}

proc sink_part {gates name} {
    if {![dict exists $gates $name]} { return "ahead of the gates" }
    if {[string match clock_gate_* [dict get $gates $name]]} { return "behind a clock gate" }
    return "behind the stop gate"
}

# Late arrival of the clock's rising edge at a pin, counted from the source pin at time zero.
proc rise_arrival {clock pin} {
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "tree check: no arrival of $clock at [get_full_name $pin]"
    }
    return $late
}

# MEASURE
set groups [clock_sinks]
set gates [sink_gates]
set failures {}
if {[dict exists $groups none]} {
    set unclocked [dict get $groups none]
    lappend failures "[llength $unclocked] clock pins are reached by no clock, such as [get_full_name [lindex $unclocked 0]]"
}
set lines [list [format "%-6s %-6s %6s %8s %8s %8s %8s %8s  %s" clock corner sinks earliest latest skew "limit" "limit" result]]
lappend lines [format "%-6s %-6s %6s %8s %8s %8s %8s %8s" "" "" "" (ns) (ns) (ns) insertion skew]
dict for {clock limit} $limits {
    lassign $limit insertion_limit skew_limit
    set sinks [expr {[dict exists $groups $clock] ? [dict get $groups $clock] : {}}]
    if {[llength $sinks] == 0} {
        lappend failures "$clock has no sinks"
        continue
    }
    set earliest 1e9
    set latest -1e9
    set beyond 0
    set parts {}
    foreach pin $sinks {
        set name [get_full_name $pin]
        set time [rise_arrival $clock $pin]
        if {$time < $earliest} { set earliest $time; set first_pin $name }
        if {$time > $latest} { set latest $time; set last_pin $name }
        if {$time > $insertion_limit} { incr beyond }
        set part [sink_part $gates $name]
        set kind [expr {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] ? "macros" : "registers"}]
        dict lappend parts $part [list $time $kind]
    }
    set skew [expr {$latest - $earliest}]
    set result pass
    if {$latest > $insertion_limit} {
        lappend failures "$clock insertion [format %.3f $latest] ns at $last_pin exceeds $insertion_limit ns ($beyond of [llength $sinks] sinks)"
        set result FAIL
    }
    if {$skew > $skew_limit} {
        lappend failures "$clock skew [format %.3f $skew] ns ($first_pin to $last_pin) exceeds $skew_limit ns"
        set result FAIL
    }
    lappend lines [format "%-6s %-6s %6d %8.3f %8.3f %8.3f %8.2f %8.2f  %s" \
        $clock $corner [llength $sinks] $earliest $latest $skew $insertion_limit $skew_limit $result]
    lappend lines "       earliest $first_pin, latest $last_pin"

    # Each part by the gate nearest above it; the verdict stays on all sinks.
    foreach part {"ahead of the gates" "behind the stop gate" "behind a clock gate"} {
        if {![dict exists $parts $part]} continue
        set times [lsort -real [lmap entry [dict get $parts $part] { lindex $entry 0 }]]
        set registers [llength [lsearch -all -index 1 [dict get $parts $part] registers]]
        set macros [expr {[llength $times] - $registers}]
        lappend lines [format "       %-20s %5d registers %3d SRAM pins, %.3f to %.3f ns" \
            $part $registers $macros [lindex $times 0] [lindex $times end]]
    }
}

# REGISTERS
# Every flip-flop of the layout must be a sink of some clock, spares included, and every clock gate must reach
# registers.
set flops 0
set spares 0
set sink_names {}
set gated_registers {}
set gate_names {}
dict for {clock pins} $groups {
    foreach pin $pins {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        dict set sink_names [$inst getName] 1
        set name [get_full_name $pin]
        if {$clock eq "none" || [[$inst getMaster] isBlock] || [sink_part $gates $name] ne "behind a clock gate"} continue
        dict incr gated_registers $clock
        dict set gate_names [dict get $gates $name] 1
    }
}
set missing {}
set clock_gates 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match *dlclkp* $master]} {
        if {[string match clock_gate_* [$inst getName]]} {
            incr clock_gates
            if {![dict exists $gate_names [$inst getName]]} { lappend failures "[$inst getName] reaches no register" }
        }
        continue
    }
    if {[$inst findITerm CLK] eq "NULL" || ([$inst findITerm Q] eq "NULL" && [$inst findITerm Q_N] eq "NULL")} continue
    if {[string match spare_* [$inst getName]]} { incr spares } else { incr flops }
    if {![dict exists $sink_names [$inst getName]]} { lappend missing [$inst getName] }
}
if {[llength $missing]} { lappend failures "[llength $missing] flip-flops are no clock's sink, such as [lindex $missing 0]" }
set gated_total [tcl::mathop::+ 0 {*}[dict values $gated_registers]]
lappend lines "flip-flops [expr {$flops + $spares}] ($flops of the design, $spares spares), [llength $missing] missing from the sinks"
lappend lines "registers behind clock gates $gated_total on [dict size $gate_names] of $clock_gates gates\
 ([join [lmap {clock count} $gated_registers { string cat "$clock $count" }] {, }])"

# REPORT
set handle [open $report_file w]
foreach line $lines { puts $handle $line; puts $line }
foreach failure $failures { puts $handle "TREE FAIL $failure"; puts "TREE FAIL $failure" }
close $handle
if {[llength $failures]} { error "tree check: [llength $failures] failures at $corner" }
puts "TREE PASS $corner"
