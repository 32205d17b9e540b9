proc fail {message} {
    puts "RUN MARK FAIL $message"
    exit 1
}

# INPUTS
foreach name {PDK_ROOT RUN_MARK_CORNER RUN_MARK_NETLIST RUN_MARK_SPEF RUN_MARK_SRAM_LIB RUN_MARK_RELEASE_TIME RUN_MARK_ASSERT_TIME RUN_MARK_MARGIN} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach name {RUN_MARK_RELEASE_TIME RUN_MARK_ASSERT_TIME RUN_MARK_MARGIN} {
    if {![string is double -strict $::env($name)]} { fail "$name is not a number: $::env($name)" }
}
set corner $::env(RUN_MARK_CORNER)
set libraries {ss sky130_fd_sc_hd__ss_100C_1v60.lib ff sky130_fd_sc_hd__ff_n40C_1v95.lib}
if {![dict exists $libraries $corner]} { fail "unknown corner $corner" }
set liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/[dict get $libraries $corner]
set sdc [file normalize [file join [file dirname [info script]] .. constraints func.sdc]]
foreach file [list $liberty $::env(RUN_MARK_SRAM_LIB) $::env(RUN_MARK_NETLIST) $::env(RUN_MARK_SPEF) $sdc] {
    if {![file readable $file]} { fail "$file is missing" }
}
set register_pattern [expr {[info exists ::env(RUN_MARK_REGISTER)] && $::env(RUN_MARK_REGISTER) ne "" ? $::env(RUN_MARK_REGISTER) : "*run_mark*"}]

# VIEWS
if {[catch {
    read_liberty $liberty
    read_liberty $::env(RUN_MARK_SRAM_LIB)
    read_verilog $::env(RUN_MARK_NETLIST)
    link_design ptu
    read_spef $::env(RUN_MARK_SPEF)
    set ::clock_tree_built 1
    read_sdc $sdc
} message]} {
    fail "the views do not load: $message"
}

# Pin properties and constant values are read only after a full timing update.
sta::redirect_string_begin
report_worst_slack -max
sta::redirect_string_end

proc pins_of {object direction} {
    return [get_pins -quiet -of_objects $object -filter "direction == $direction"]
}
proc pin_of {cell port} {
    foreach pin [get_pins -quiet -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq $port} { return $pin }
    }
    return ""
}
proc net_of {pin} {
    return [get_nets -quiet -of_objects $pin]
}
proc register {pattern} {
    set found {}
    foreach cell [get_cells -quiet $pattern] {
        if {[pin_of $cell CLK] ne "" && [pin_of $cell Q] ne ""} { lappend found $cell }
    }
    if {[llength $found] != 1} { fail "[llength $found] registers match $pattern, one expected" }
    return [lindex $found 0]
}

# TEST MODE TREE
# Nets that carry test_mode or its inverse through buffers and inverters
set queue [get_nets -quiet test_mode]
if {![llength $queue]} { fail "no net test_mode" }
set test_nets [dict create]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $test_nets [get_full_name $net]]} continue
    dict set test_nets [get_full_name $net] 1
    foreach pin [pins_of $net input] {
        set cell [get_cells -of_objects $pin]
        set outputs [pins_of $cell output]
        if {[llength [pins_of $cell input]] == 1 && [llength $outputs] == 1 && [llength [net_of $outputs]]} {
            lappend queue [net_of $outputs]
        }
    }
}

# CLEAR TRACE
# Forward from the clear flop through every cell whose other inputs all come from the test mode tree and whose output
# is not held constant by the mode. The stop gate's own flops are cleared by the same net and are not counted.
set clear [register u_clock_control.clear_flop_n*]
set clear_name [get_full_name $clear]
set clear_q [pin_of $clear Q]
set start [net_of $clear_q]
if {![llength $start]} { fail "$clear_name/Q drives no net" }
set previous [dict create [get_full_name $start] ""]
set queue [list $start]
set cleared {}
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach pin [pins_of $net input] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $pin lib_pin_name] eq "RESET_B" && [pin_of $cell CLK] ne ""} {
            if {![string match u_clock_control.* [get_full_name $cell]]} { lappend cleared [list $cell $pin $net] }
            continue
        }
        set outputs [pins_of $cell output]
        if {[llength $outputs] != 1 || [sta::pin_sim_logic_value $outputs] in {0 1}} continue
        set side 1
        foreach input [pins_of $cell input] {
            if {$input ne $pin && ![dict exists $test_nets [get_full_name [net_of $input]]]} { set side 0 }
        }
        set next [net_of $outputs]
        if {!$side || ![llength $next] || [dict exists $previous [get_full_name $next]]} continue
        dict set previous [get_full_name $next] [get_full_name $net]
        lappend queue $next
    }
}
if {[llength $cleared] != 1} {
    set names {}
    foreach entry $cleared { lappend names [get_full_name [lindex $entry 0]] }
    fail "[llength $cleared] registers outside u_clock_control are cleared by $clear_name, one expected: [join $names {, }]"
}
lassign [lindex $cleared 0] mark mark_reset last_net
set mark_name [get_full_name $mark]
if {![string match $register_pattern $mark_name]} { fail "the register cleared by $clear_name is $mark_name, not $register_pattern" }
set mark_clock [pin_of $mark CLK]
set path_nets {}
for {set name [get_full_name $last_net]} {$name ne ""} {set name [dict get $previous $name]} {
    set path_nets [linsert $path_nets 0 $name]
}
puts "RUN MARK $corner register $mark_name, cleared from $clear_name through [expr {[llength $path_nets] - 1}] cells"

# CLEAR POLARITY AND LAUNCH
# A path object lasts only until the next path search, so its clock is read at once.
set rising [find_timing_paths -rise_through $clear_q -rise_to $mark_reset -path_delay max]
set launch [expr {[llength $rising] == 1 ? [get_property [lindex $rising 0] startpoint_clock] : ""}]
set falling [find_timing_paths -rise_through $clear_q -fall_to $mark_reset -path_delay max]
if {[llength $rising] != 1 || [llength $falling] != 0} { fail "the release of $clear_name does not reach $mark_name/RESET_B as a rising edge" }
if {![llength $launch] || [get_full_name $launch] ne "ref"} { fail "the clear of $mark_name is not launched by ref" }

# PARASITICS ON THE CLEAR
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers} $text]} { fail "unparsed annotation report" }
set unannotated [dict create]
foreach line [split $text \n] {
    if {[regexp {^ (\S+)$} $line -> driver]} { dict set unannotated $driver 1 }
}
foreach name $path_nets {
    foreach driver [pins_of [get_nets $name] output] {
        if {[dict exists $unannotated [get_full_name $driver]]} { fail "net $name of the clear has no extracted parasitics" }
    }
}

# GATED CLOCK
# The sequence counts edges of the stop gate's output, so run_mark must be clocked through it.
sta::redirect_string_begin
report_checks -from $mark_clock -path_delay max -format full_clock_expanded
set text [sta::redirect_string_end]
if {![regexp {Startpoint: } $text]} { fail "no timed path from $mark_name" }
if {![regexp {u_clock_control\.u_stop_gate\S*/GCLK} $text]} { fail "$mark_name is not clocked through the stop gate" }

# ARRIVALS
proc arrival {pin property} {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) > 1e6} { fail "no $property at [get_full_name $pin]" }
    return $value
}
proc clock_arrival {pin clock property} {
    set clocks {}
    foreach object [get_property $pin clocks] { lappend clocks [get_full_name $object] }
    if {$clocks ne [list $clock]} { fail "[get_full_name $pin] is clocked by {$clocks}, not $clock" }
    return [arrival $pin $property]
}
set release_late [arrival $mark_reset arrival_max_rise]
set release_early [arrival $mark_reset arrival_min_rise]
set assert_late [arrival $mark_reset arrival_max_fall]
set assert_early [arrival $mark_reset arrival_min_fall]
set smp_early [clock_arrival $mark_clock smp arrival_min_rise]
set smp_late [clock_arrival $mark_clock smp arrival_max_rise]

# LIBRARY CHECKS
# The value of one check arc, looked up at the slews of this session
proc check_value {from to type transition min_max} {
    sta::redirect_string_begin
    report_dcalc -from $from -to $to -$min_max -digits 4
    set text [sta::redirect_string_end]
    set arc ""
    set edge ""
    set values {}
    foreach line [split $text \n] {
        regexp {^Arc type: (\S+)} $line -> arc
        regexp {^\S+ [\^v] -> \S+ ([\^v])$} $line -> edge
        if {[regexp {^Check = (\S+)} $line -> value] && $arc eq $type && $edge eq $transition} { lappend values $value }
    }
    if {[llength $values] != 1 || ![string is double -strict [lindex $values 0]]} {
        fail "no single $type check to [get_full_name $to] $transition in the delay report"
    }
    return [lindex $values 0]
}
set recovery [check_value $mark_clock $mark_reset recovery ^ max]
set removal [check_value $mark_clock $mark_reset removal ^ min]

# SYNCHRONIZER LEADS
# The sequence counts from the ref edge at the pin to the smp edge at the pin. A first stage whose clock arrives later
# than its data can take the new value on an smp edge that comes before the ref edge at the pins, by up to this lead.
proc lead {cell clock transition} {
    set clock_pin [pin_of $cell CLK]
    set data_pin [pin_of $cell D]
    if {$data_pin eq ""} { fail "[get_full_name $cell] has no D" }
    set data [arrival $data_pin [expr {$transition eq "^" ? "arrival_min_rise" : "arrival_min_fall"}]]
    set hold [check_value $clock_pin $data_pin hold $transition min]
    return [expr {[clock_arrival $clock_pin $clock arrival_max_rise] + $hold - $data}]
}
set request_lead [lead [register u_clock_control.u_enable_sync.stage_1*] smp ^]
set stop_lead [lead [register u_clock_control.u_running_sync.stage_1*] ref v]

# MARGINS
set release_time $::env(RUN_MARK_RELEASE_TIME)
set assert_time $::env(RUN_MARK_ASSERT_TIME)
set threshold $::env(RUN_MARK_MARGIN)
set release_margin [expr {$release_time - max(0.0, $request_lead) + $smp_early - $release_late - $recovery}]
set assert_margin [expr {$assert_time - max(0.0, $stop_lead) + $assert_early - $smp_late - $removal}]

puts [format "RUN MARK %s clear at RESET_B after ref at ref_clk: release %.3f to %.3f ns, assertion %.3f to %.3f ns" \
    $corner $release_early $release_late $assert_early $assert_late]
puts [format "RUN MARK %s smp at CLK after smp_clk: %.3f to %.3f ns" $corner $smp_early $smp_late]
puts [format "RUN MARK %s recovery %.3f ns, removal %.3f ns" $corner $recovery $removal]
puts [format "RUN MARK %s synchronizer lead: run request %.3f ns, stopped state %.3f ns" $corner $request_lead $stop_lead]
puts [format "RUN MARK %s release margin %.3f ns = %.3f - %.3f + %.3f - %.3f - (%.3f)" \
    $corner $release_margin $release_time [expr {max(0.0, $request_lead)}] $smp_early $release_late $recovery]
puts [format "RUN MARK %s assertion margin %.3f ns = %.3f - %.3f + %.3f - %.3f - (%.3f)" \
    $corner $assert_margin $assert_time [expr {max(0.0, $stop_lead)}] $assert_early $smp_late $removal]

set failures {}
if {$release_margin < $threshold} { lappend failures [format "release margin %.3f ns below %.3f ns" $release_margin $threshold] }
if {$assert_margin < $threshold} { lappend failures [format "assertion margin %.3f ns below %.3f ns" $assert_margin $threshold] }
foreach failure $failures { puts "RUN MARK FAIL $corner $failure" }
if {[llength $failures]} { exit 1 }
puts [format "RUN MARK PASS %s, both margins at least %.3f ns" $corner $threshold]
