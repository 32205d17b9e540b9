source [file join [file dirname [info script]] .. flow setup.tcl]

# Shift-mode setup and hold into and out of each lockup latch, with the routed layout's extracted parasitics, and
# each latch's clock arrival against that of the flop that feeds it. A latch path that is not timed fails.
set stage [expr {[info exists ::env(LOCKUP_STAGE)] ? $::env(LOCKUP_STAGE) : "6_final"}]
set spef [expr {[info exists ::env(FLOW_SPEF)] ? $::env(FLOW_SPEF) : "5_eco"}]
set expected [expr {[info exists ::env(LOCKUP_COUNT)] ? $::env(LOCKUP_COUNT) : 2}]
foreach file [list $build_dir/$stage.odb $build_dir/${spef}_ss.spef $build_dir/${spef}_ff.spef] {
    if {![file exists $file]} { error "lockup timing: $file is missing" }
}
read_db $build_dir/$stage.odb
set ::clock_tree_built 1
read_sdc $shift_sdc
read_spef -corner ss $build_dir/${spef}_ss.spef
read_spef -corner ff $build_dir/${spef}_ff.spef
set block [ord::get_db_block]

proc slack_of {arguments} {
    with_output_to_variable text [list report_checks {*}$arguments -digits 3]
    if {[regexp {No paths found} $text] || ![regexp {(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} { return "" }
    return $slack
}
proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 [sta::db_to_sta_pin $pin]]
    if {![regexp {\(\w+ \^\) r (\S+):(\S+)} $text -> early late]} { return "" }
    return [expr {($early + $late) / 2}]
}

set latches {}
foreach inst [$block getInsts] {
    if {[string match scan_lockup_* [$inst getName]]} { lappend latches $inst }
}
set failures {}
if {[llength $latches] != $expected} { lappend failures "[llength $latches] lockup latches, $expected expected" }
foreach latch [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $latches] {
    set name [$latch getName]
    set feeder NULL
    foreach iterm [[[$latch findITerm D] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set feeder [$iterm getInst] }
    }
    if {$feeder eq "NULL" || [$feeder findITerm CLK] eq "NULL"} {
        lappend failures "$name: D is not driven by a flop"
        continue
    }
    foreach corner {ss ff} {
        set into_setup [slack_of [list -to [get_pins $name/D] -path_delay max -scene $corner]]
        set into_hold [slack_of [list -to [get_pins $name/D] -path_delay min -scene $corner]]
        set out_setup [slack_of [list -through [get_pins $name/Q] -path_delay max -scene $corner]]
        set out_hold [slack_of [list -through [get_pins $name/Q] -path_delay min -scene $corner]]
        set latch_clock [clock_arrival [$latch findITerm GATE_N] $corner]
        set flop_clock [clock_arrival [$feeder findITerm CLK] $corner]
        foreach {label value} [list "setup into" $into_setup "hold into" $into_hold "setup out of" $out_setup "hold out of" $out_hold \
                "latch clock" $latch_clock "flop clock" $flop_clock] {
            if {$value eq ""} { lappend failures "$name $corner: no $label" }
        }
        if {[llength $failures]} continue
        puts [format "LOCKUP %-16s %-2s into D: setup %7.3f hold %6.3f  out of Q: setup %7.3f hold %6.3f  clock lag %6.3f ns behind [$feeder getName]" \
            $name $corner $into_setup $into_hold $out_setup $out_hold [expr {$latch_clock - $flop_clock}]]
        foreach value [list $into_setup $into_hold $out_setup $out_hold] {
            if {$value < 0} { lappend failures "$name $corner: negative slack $value" }
        }
    }
}
foreach failure $failures { puts "LOCKUP FAIL $failure" }
if {[llength $failures]} { error "lockup timing: [llength $failures] failures" }
puts "LOCKUP TIMING DONE [llength $latches] latches"
