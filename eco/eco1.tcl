source [file join [file dirname [info script]] .. flow setup.tcl]

read_db $::env(ECO_START)
set ::clock_tree_built 1
set ::test_signals_free 1
read_sdc $func_sdc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_values
set block [ord::get_db_block]
file mkdir $build_dir/reports

# NEW TAILS
# Each register keeps a known value from reset on in the four-state simulation of the release's routed netlist.
# Each chain takes the register whose change, made on that chain alone, needed the fewest repair buffers, and of
# those the one with the least new wire. A register from another chain of the same clock is swapped with the old
# tail, which takes its place there, so that every chain keeps its length.
set new_tails {
    0  {u_timestamp.settle_count[0]$_DFFE_PP0P_}
    1  {u_timestamp.toggle_last$_DFF_PP0_}
    2  {u_sample_path.u_code_loop.accumulator[3]$_DFFE_PP0P_}
    5  {u_config_regs.reg_code[28]$_DFFE_PP0P_}
    6  {u_config_regs.reg_code[51]$_DFFE_PP0P_}
    7  {u_channel_estimator.u_window_correlator.window_origin[8]$_DFF_PP0_}
    8  {u_channel_estimator.u_window_correlator.issue_addr0[0][5]$_DFFE_PP0P_}
    9  {u_channel_estimator.u_window_correlator.issue_addr0[2][5]$_DFFE_PP0P_}
    10 {u_channel_estimator.u_window_correlator.mac_last$_DFF_PP0_}
    11 {u_timestamp.divide_by[5]$_DFFE_PP0P_}
    12 {u_channel_estimator.u_window_correlator.write_base[1]$_DFFE_PP0P_}
    13 {u_channel_estimator.u_first_path.previous_odd[3]$_DFFE_PP0P_}
    14 {u_packet_rx.lost_cfg[5]$_DFFE_PP0P_}
    15 {u_channel_estimator.u_first_path.previous_odd[8]$_DFFE_PP0P_}
}
set chain_count 16

# NETLIST QUERIES
proc plain_name {name} { return [string map {\\ {}} $name] }

proc driver_of {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return NULL
}

proc signal_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match sky130_fd_sc_hd__diode_* [[[$iterm getInst] getMaster] getName]]} { lappend loads $iterm }
    }
    return $loads
}

proc is_repeater {inst} {
    return [regexp {^sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv|clkinvlp|bufinv|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$} [[$inst getMaster] getName]]
}

proc clock_of {inst} {
    return [lmap clock [get_property [sta::db_to_sta_pin [$inst findITerm CLK]] clocks] { get_name $clock }]
}

proc has_reset {inst} {
    return [expr {[$inst findITerm RESET_B] ne "NULL" || [$inst findITerm SET_B] ne "NULL"}]
}

# The scan inputs and scan output ports that a net reaches through repeaters.
proc scan_links {net} {
    set links {}
    set work [list $net]
    while {[llength $work]} {
        set current [lindex $work 0]
        set work [lrange $work 1 end]
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend links [list port [$bterm getName]] }
        }
        foreach iterm [signal_loads $current] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend links [list flop $inst]
            } elseif {[is_repeater $inst] && [[$iterm getMTerm] getName] eq "A"} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend work [$output getNet] }
                }
            }
        }
    }
    return $links
}

proc trace_chain {index} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    while {1} {
        set links [scan_links $net]
        if {[llength $links] != 1} { error "eco1: chain $index has [llength $links] scan links after [llength $flops] flops" }
        lassign [lindex $links 0] kind object
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$index\]"} { error "eco1: chain $index ends at $object" }
            return $flops
        }
        lappend flops $object
        set net [[$object findITerm Q] getNet]
    }
}

# The repeaters in front of scan_out[k] that serve the port alone. The first of them and the net at its input
# are returned, so the new tail can drive the existing port path without leaving a repeater unloaded.
proc port_path {index} {
    set block [ord::get_db_block]
    set cell [[driver_of [[$block findBTerm "scan_out\[$index\]"] getNet]] getInst]
    while {1} {
        set input [[$cell findITerm A] getNet]
        set driver [driver_of $input]
        if {[llength [signal_loads $input]] != 1 || [llength [$input getBTerms]] || $driver eq "NULL"} break
        if {![is_repeater [$driver getInst]]} break
        set cell [$driver getInst]
    }
    return [list $cell $input]
}

# As the placement script's rule: D from a port, a constant or another clock, through buffers at most.
proc starts_synchronizer {inst clock} {
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        if {$net eq "NULL" || [llength [$net getBTerms]]} { return 1 }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return 1 }
        set driver [$driver getInst]
        set master [[$driver getMaster] getName]
        if {[string match sky130_fd_sc_hd__conb_* $master]} { return 1 }
        if {[regexp {^sky130_fd_sc_hd__(buf|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$} $master]} {
            set net [[$driver findITerm A] getNet]
            continue
        }
        if {[$driver findITerm CLK] ne "NULL" && [$driver findITerm Q] ne "NULL"} {
            return [expr {[clock_of $driver] ne [list $clock]}]
        }
        return 0
    }
    return 0
}

set changed_nets {}
proc move_pin {iterm net} {
    global changed_nets
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    dict set changed_nets [$old getName] $old
    dict set changed_nets [$net getName] $net
}

# CHAINS BEFORE
set chains {}
set where {}
for {set index 0} {$index < $chain_count} {incr index} {
    set flops [trace_chain $index]
    dict set chains $index $flops
    set position 0
    foreach flop $flops { dict set where [plain_name [$flop getName]] [list $index $position $flop]; incr position }
}

# FILLERS OUT
foreach inst [$block getInsts] { if {[string match FILLER_* [$inst getName]]} { odb::dbInst_destroy $inst } }
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]] }
global_route -start_incremental

# PIN MOVES
set report {}
for {set index 0} {$index < $chain_count} {incr index} {
    set flops [dict get $chains $index]
    set tail [lindex $flops end]
    set clock [clock_of $tail]
    if {[has_reset $tail]} {
        lappend report [list $index $clock [plain_name [$tail getName]] [plain_name [$tail getName]] "unchanged, the tail has a reset"]
        continue
    }
    if {![dict exists $new_tails $index]} { error "eco1: chain $index ends on [$tail getName], which has no reset, and has no new tail" }
    set name [dict get $new_tails $index]
    if {![dict exists $where $name]} { error "eco1: $name is on no chain" }
    lassign [dict get $where $name] home position register
    if {![has_reset $register]} { error "eco1: $name has no reset" }
    if {[clock_of $register] ne $clock} { error "eco1: $name is clocked by [clock_of $register], chain $index by $clock" }
    if {[starts_synchronizer $register $clock] || [regexp {stage_|sync} $name]} { error "eco1: $name is a synchronizer stage" }
    if {$register eq [lindex [dict get $chains $home] end]} { error "eco1: $name ends chain $home" }

    set successor [lindex [dict get $chains $home] [expr {$position + 1}]]
    set register_q [[$register findITerm Q] getNet]
    set register_in [[$register findITerm SCD] getNet]
    if {[[$successor findITerm SCD] getNet] ne $register_q} { error "eco1: $name reaches its successor through repeaters" }
    lassign [port_path $index] first_repeater port_net

    if {$home == $index} {
        move_pin [$successor findITerm SCD] $register_in
        move_pin [$register findITerm SCD] $port_net
        set how "moved from position $position"
    } else {
        # Swap with the old tail: that goes to the register's place in the other chain.
        set tail_in [[$tail findITerm SCD] getNet]
        move_pin [$register findITerm SCD] $tail_in
        move_pin [$tail findITerm SCD] $register_in
        move_pin [$successor findITerm SCD] [[$tail findITerm Q] getNet]
        set how "swapped with the tail from chain $home position $position"
    }
    move_pin [$first_repeater findITerm A] $register_q
    lappend report [list $index $clock [plain_name [$tail getName]] $name $how]
}

# CHAINS AFTER
for {set index 0} {$index < $chain_count} {incr index} {
    set flops [trace_chain $index]
    if {[llength $flops] != [llength [dict get $chains $index]]} { error "eco1: chain $index changed length" }
    if {![has_reset [lindex $flops end]]} { error "eco1: chain $index still ends on [[lindex $flops end] getName]" }
}
puts "eco1: [dict size $changed_nets] nets with changed pins"

# STRONGER DRIVERS
# A register that now drives a new branch over 150 um takes a stronger size of its own kind where the row has free
# sites on its right, so that it keeps its origin and repair needs fewer buffers.
proc span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
    }
    if {[llength $xs] < 2} { return 0 }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) + ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($dbu)}]
}

proc room_on_right {inst width} {
    set box [$inst getBBox]
    set x0 [$box xMax]
    set x1 [expr {[$box xMin] + $width}]
    if {$x1 > [[[ord::get_db_block] getCoreArea] xMax]} { return 0 }
    foreach other [[ord::get_db_block] getInsts] {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
        if {[$other_box xMax] <= $x0 || [$other_box xMin] >= $x1} continue
        return 0
    }
    return 1
}

set upsized {}
dict for {name net} $changed_nets {
    if {[span $net] < 150.0} continue
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    set register [$driver getInst]
    set master [[$register getMaster] getName]
    if {![regexp {^(sky130_fd_sc_hd__sdf[a-z]+)_([12])$} $master -> kind size]} continue
    foreach stronger {4 2} {
        if {$stronger <= $size} continue
        set bigger [[ord::get_db] findMaster ${kind}_$stronger]
        if {$bigger eq "NULL" || ![room_on_right $register [$bigger getWidth]]} continue
        $register swapMaster $bigger
        lappend upsized "[plain_name [$register getName]] $master ${kind}_$stronger"
        dict set changed_nets [$net getName] $net
        break
    }
}
puts "eco1: [llength $upsized] registers take a stronger size"
foreach line $upsized { puts "eco1:   $line" }

# REPAIR
# Only the nets whose pins changed may take buffers or diodes, and no existing cell is resized: every other net and
# every cell is held through timing and antenna repair. Unheld, the antenna repair reworks hundreds of nets that
# the release routed clean.
set held {}
foreach inst [$block getInsts] { if {![$inst isDoNotTouch]} { $inst setDoNotTouch 1; lappend held $inst } }
foreach net [$block getNets] {
    if {![dict exists $changed_nets [$net getName]] && ![$net isDoNotTouch]} { $net setDoNotTouch 1; lappend held $net }
}
estimate_parasitics -placement
puts "eco1: worst setup slack [format %.3f [sta::worst_slack -max]] ns, worst hold slack [format %.3f [sta::worst_slack -min]] ns before repair"
repair_design
repair_timing -hold -hold_margin 0.05 {*}$layout_options(repair_timing)

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        if {![$inst isFixed]} { $inst setPlacementStatus LOCKED }
    } else {
        lappend changed $inst
    }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} { $inst setPlacementStatus [lindex [dict get $before $name] 1] }
}

# ROUTE AGAIN
set rerouted $changed_nets
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set rerouted [$net getName] $net }
    }
}
dict for {name net} $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30 -spare_given
foreach object $held { $object setDoNotTouch 0 }

detailed_route -output_drc $build_dir/reports/eco1_drc.rpt -verbose 0
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
filler_placement {sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__fill_*}
global_connect
check_placement -verbose

# REPORT
set added 0
set resized 0
set diodes 0
set after {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match FILLER_* $name]} continue
    dict set after $name 1
    if {![dict exists $before $name]} {
        if {[string match sky130_fd_sc_hd__diode_* [[$inst getMaster] getName]]} { incr diodes } else { incr added }
    } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
set removed [llength [lmap name [dict keys $before] { if {[dict exists $after $name]} continue; set name }]]
set lines {}
lappend lines [format "%-5s %-5s %-70s %-70s %s" chain clock "old tail" "new tail" change]
foreach entry $report { lappend lines [format "%-5s %-5s %-70s %-70s %s" {*}$entry] }
lappend lines ""
lappend lines "cells added: $added (and $diodes antenna diodes)"
lappend lines "cells removed: $removed"
lappend lines "cells resized: $resized"
lappend lines "nets with changed pins: [dict size $changed_nets]"
lappend lines "nets routed again: [dict size $rerouted]"
set handle [open $build_dir/reports/eco1_chains.rpt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

save_stage 6_final
