# Only the ss corner is read, so that every figure is at ss.
set ::env(FLOW_CORNERS) ss
source [file join [file dirname [info script]] .. flow setup.tcl]

foreach name {SCAN_TREE_DB SCAN_TREE_REPORT} {
    if {![info exists ::env($name)]} { error "scan_tree_report: $name is not set" }
}
read_db $::env(SCAN_TREE_DB)
set ::test_signals_free 1
read_sdc $func_sdc
set_wire_values
set block [ord::get_db_block]

# PARASITICS
# A routed database is extracted with the kit's rules for the slow wire corner, a placed one is estimated.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
    define_process_corner -ext_model_index 0 ss
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
    set spef [file rootname $::env(SCAN_TREE_REPORT)].spef
    write_spef $spef
    read_spef $spef
    set parasitics "extracted from the routed wires"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
}

# SHIFT PERIOD
# Shift mode holds scan_en at a constant, which stops its arrivals, so the trees are timed in the functional mode
# and only the test clock's period is taken from the shift constraints.
set handle [open $shift_sdc]
set shift_text [read $handle]
close $handle
if {![regexp {create_clock\s+-name\s+\S+\s+-period\s+([0-9.]+)\s+\[get_ports\s+test_clk\]} $shift_text -> shift_period]} {
    error "scan_tree_report: no test_clk clock in $shift_sdc"
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return NULL
}

# Limit rows of a net at ss as {pin limit value slack}, from the report of slew or capacitance checks.
proc limit_rows {net check} {
    with_output_to_variable text [list report_check_types $check -net $net -scenes ss -digits 3 -max_count 1000]
    set rows {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> pin limit value slack]} {
            lappend rows [list $pin $limit $value $slack]
        }
    }
    return $rows
}

# TREES
# Each tree is walked from its port. A buffer or inverter on the way must be a named tree cell, and every other
# load is a sink, with the number of inversions ahead of it.
proc first_few {names} {
    return [join [concat [lrange $names 0 4] [expr {[llength $names] > 5 ? "..." : ""}]] ", "]
}
set lines {}
set failures {}
foreach port {scan_en test_mode} {
    set pattern "^${port}_(root|region_\\d+|leaf_\\d+)$"
    set masters {}
    set untouched 0
    set strays {}
    set sinks {}
    set nets {}
    set fanout 0
    set levels 0
    set work [list [list [[$block findBTerm $port] getNet] 0 0]]
    while {[llength $work]} {
        set work [lassign $work item]
        lassign $item net depth inversions
        lappend nets $net
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp $pattern [$inst getName]]} {
                dict incr masters $master
                if {![$inst isDoNotTouch]} { incr untouched }
                set inverting [regexp {__(clk)?(inv|bufinv)_} $master]
                lappend work [list [[output_of $inst] getNet] [expr {$depth + 1}] [expr {$inversions + $inverting}]]
                set levels [expr {max($levels, $depth + 1)}]
            } elseif {[regexp {^sky130_fd_sc_hd__(clk)?(buf|inv|bufinv|bufbuf|dlygate\w+|dlymetal\w+|clkdlybuf\w+)_\d+$} $master]} {
                lappend strays [$inst getName]
            } else {
                dict set sinks [$iterm getName] [list $iterm [expr {$inversions % 2}]]
            }
        }
        if {$depth > 0} { set fanout [expr {max($fanout, $loads)}] }
    }
    set inverted [dict keys [dict filter [dict map {key value} $sinks { lindex $value 1 }] value 1]]
    if {[llength $strays]} {
        lappend failures "$port: buffers or inverters that are not tree cells ([llength $strays]): [first_few $strays]"
    }
    if {$port eq "scan_en" && [llength $inverted]} {
        lappend failures "$port: sinks behind an odd number of inversions ([llength $inverted]): [first_few $inverted]"
    }

    # Every SCE pin of a scan flip-flop (one with SCD) belongs to scan_en.
    if {$port eq "scan_en"} {
        set missing {}
        foreach inst [$block getInsts] {
            set enable [$inst findITerm SCE]
            if {$enable eq "NULL" || [$inst findITerm SCD] eq "NULL"} continue
            if {![dict exists $sinks [$enable getName]]} { lappend missing [$enable getName] }
        }
        if {[llength $missing]} { lappend failures "$port: SCE pins not reached through the tree ([llength $missing]): [first_few $missing]" }
    }

    # Slew and load at ss on the tree's nets, of which the worst is the one nearest its limit
    set worst [dict create -max_slew {- 1 0} -max_capacitance {- 1 0}]
    foreach net $nets {
        foreach check {-max_slew -max_capacitance} quantity {slew load} unit {ns pF} {
            set over {}
            foreach row [limit_rows [$net getName] $check] {
                lassign $row pin limit value slack
                lassign [dict get $worst $check] - worst_limit worst_value
                if {$value * $worst_limit > $worst_value * $limit} { dict set worst $check $row }
                if {$slack < 0} { lappend over [list $value $limit $pin] }
            }
            if {[llength $over]} {
                lassign [lindex [lsort -real -decreasing -index 0 $over] 0] value limit pin
                lappend failures "$port: [$net getName] $quantity $value $unit at $pin over the limit of $limit $unit, [llength $over] of [llength [$net getITerms]] pins over"
            }
        }
    }

    # Latest arrival at a sink
    set arrival 0.0
    set latest -
    dict for {name value} $sinks {
        set pin [sta::db_to_sta_pin [lindex $value 0]]
        set time [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
        if {$time > $arrival} { set arrival $time; set latest $name }
    }
    if {$arrival > $shift_period} { lappend failures "$port: $arrival ns at $latest, after the shift period of $shift_period ns" }

    lappend lines "$port tree"
    lappend lines [format "  levels %d, cells %d (%d without dont_touch), max fanout %d" \
        $levels [tcl::mathop::+ 0 {*}[dict values $masters]] $untouched $fanout]
    lappend lines [format "  sinks %d, %d of them through an odd number of inversions" [dict size $sinks] [llength $inverted]]
    dict for {master count} $masters { lappend lines [format "  %-28s %4d" $master $count] }
    lassign [dict get $worst -max_slew] pin limit value
    lappend lines [format "  worst slew at ss     %.3f ns at %s, limit %s ns" $value $pin $limit]
    lassign [dict get $worst -max_capacitance] pin limit value
    lappend lines [format "  worst load at ss     %.3f pF at %s, limit %s pF" $value $pin $limit]
    lappend lines [format "  latest arrival at ss %.2f ns at %s, shift period %s ns" $arrival $latest $shift_period]
}

# REPORT
lappend lines "" "Parasitics $parasitics."
if {[llength $failures]} {
    lappend lines "FAIL" {*}$failures
} else {
    lappend lines "PASS"
}
set handle [open $::env(SCAN_TREE_REPORT) w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
if {[llength $failures]} { error "scan_tree_report: the trees fail their checks, see $::env(SCAN_TREE_REPORT)" }
