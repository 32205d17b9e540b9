source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/5_route.odb
set ::clock_tree_built 1
set ::test_signals_free 1
read_sdc $func_sdc
free_scan_inputs
set_dont_use $dont_use_cells
set_repair_settings
set_routing_layers -signal $signal_layers -clock $clock_layers
set_route_reserve
set block [ord::get_db_block]
# The setup margin keeps 0.12 ns in hand on this extraction, for the 0.10 ns that the release asks at sign-off.
set setup_margin 0.12
set hold_margin 0.02

# PARASITICS
# Each corner is extracted from the routed wires with the kit's rules for it, as sign-off extracts them: the
# maximum rules for ss and the minimum rules for ff. The platform's single set read some SCD nets 20% under
# sign-off's slew.
proc extract {name} {
    global build_dir
    foreach {corner rules} {ss max ff min} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
        write_spef $build_dir/${name}_$corner.spef
        read_spef -corner $corner $build_dir/${name}_$corner.spef
    }
}
proc violations {} {
    global setup_margin hold_margin
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    puts "eco: worst setup slack [format %.3f $setup] ns, worst hold slack [format %.3f $hold] ns"
    return [expr {$setup < $setup_margin || $hold < $hold_margin}]
}
proc limit_violations {report} {
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    set handle [open $report w]
    puts $handle $text
    close $handle
    return [regexp -all {\(VIOLATED\)} $text]
}
extract 5_eco_before
set broken [limit_violations $build_dir/reports/eco_limits_before.rpt]
puts "eco: $broken slew, capacitance and fanout violations"

# TREE BALANCE
# The tree stage balances on placement estimates. The routed wires then left sys registers up to 0.17 ns apart at ss
# against the 0.15 ns target, and the delay cells that the tree stage put ahead of early smp gates made one gate's
# registers the latest of the domain, at 4.01 ns, with a skew of 0.87 ns. On this extraction, the clock cells on the
# paths of each domain's earliest and latest registers try every size of their kind, and a delay cell every delay
# cell, and the change that narrows the spread at ss most is kept, while the slew at the cell's loads and at its own
# input stays within its bound (below) or what it was. A register within 0.02 ns of either end counts a little, so that a change that thins out
# an end counts where several registers share it. This repeats until no change narrows it. In smp only cells with at
# most 400 registers below them are tried, which keeps the trunk as built. The lockup latches stand outside the
# skew. Only sizes change, so the first round places and routes them again.
proc tree_registers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set output [$inst findITerm X]
        if {$output eq "NULL"} { set output [$inst findITerm Y] }
        set gated [$inst findITerm GCLK]
        if {$gated ne "NULL"} {
            if {[$gated getNet] ne "NULL"} { lappend found {*}[tree_registers [$gated getNet]] }
        } elseif {[regexp {__(clk)?(buf|inv)_\d+$|__clkdlybuf4s\d+_\d+$} [[$inst getMaster] getName]] && $output ne "NULL"} {
            if {[$output getNet] ne "NULL"} { lappend found {*}[tree_registers [$output getNet]] }
        } elseif {![regexp {__dlx} [[$inst getMaster] getName]]} {
            lappend found [sta::db_to_sta_pin $iterm]
        }
    }
    return $found
}
# The clock buffers and inverters from the root down to a register's clock pin.
proc cells_above {pin root_net} {
    set cells {}
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne $root_net} {
        set driver NULL
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq "NULL"} break
        if {[$driver findITerm GCLK] ne "NULL"} {
            set net [[$driver findITerm CLK] getNet]
            continue
        }
        if {![regexp {__clk(buf|inv|dlybuf4s\d+)_\d+$} [[$driver getMaster] getName]]} break
        lappend cells $driver
        set net [[tree_input $driver] getNet]
    }
    return $cells
}
proc rising_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene ss -digits 4 $pin]
    if {![regexp {\(\w+ \^\) r (\S+):(\S+)} $text -> early late]} { error "eco: no rising arrival at [get_full_name $pin]" }
    return [expr {($early + $late) / 2}]
}
proc worst_load_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { set worst [expr {max($worst, [get_property [sta::db_to_sta_pin $iterm] slew_max])}] }
    }
    return $worst
}
# A net into clock pins of registers keeps within 0.18 ns at ss, which is the 150 ps limit at tt by the leaves'
# ratio of 0.82; a net that only feeds other tree cells within 0.30 ns.
proc slew_bound {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || ![regexp {__(clk(buf|inv|dlybuf4s\d+)_\d+|s?dlclkp_\d+)$} [$master getName]]} { return 0.18 }
    }
    return 0.30
}
proc tree_input {inst} {
    set input [$inst findITerm A]
    return [expr {$input eq "NULL" ? [$inst findITerm CLK] : $input}]
}
# A buffer or inverter may take any size of its kind, and a delay cell any delay cell or small clock buffer.
proc tree_masters {master} {
    set name [$master getName]
    if {[regexp {__clkdlybuf4s} $name]} {
        set names {}
        foreach delay {15 18 25 50} { lappend names sky130_fd_sc_hd__clkdlybuf4s${delay}_1 sky130_fd_sc_hd__clkdlybuf4s${delay}_2 }
        lappend names sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2
    } else {
        set family [regsub {_\d+$} $name {}]
        set names [lmap size {1 2 4 8 16} { string cat ${family}_$size }]
    }
    set found {}
    foreach candidate $names {
        set other [[ord::get_db] findMaster $candidate]
        if {$other ne "NULL"} { lappend found $other }
    }
    return $found
}
proc arrivals_of {pins} {
    set arrivals {}
    foreach pin $pins { dict set arrivals $pin [rising_arrival $pin] }
    return $arrivals
}
proc extremes {arrivals} {
    set ordered [lsort -real -stride 2 -index 1 $arrivals]
    return [list [lindex $ordered 0] [lindex $ordered 1] [lindex $ordered end-1] [lindex $ordered end]]
}
# The spread, and a small cost for each register within 0.02 ns of either end, so that a move that thins out an end
# counts where several registers share it.
proc spread_cost {arrivals} {
    set times [dict values $arrivals]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set crowd 0
    foreach time $times { if {$time < $low + 0.02 || $time > $high - 0.02} { incr crowd } }
    return [expr {$high - $low + 0.0001 * $crowd}]
}
proc balance_tree {port {most_below 0}} {
    set mux NULL
    foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
        if {[string match sky130_fd_sc_hd__mux2_* [[[$iterm getInst] getMaster] getName]]} { set mux [$iterm getInst] }
    }
    if {$mux eq "NULL"} { error "eco: no multiplexer behind $port" }
    set root_net [[$mux findITerm X] getNet]
    set registers [tree_registers $root_net]
    set arrivals [arrivals_of $registers]
    lassign [extremes $arrivals] first_pin first last_pin last
    set before [format "%.3f to %.3f" $first $last]
    set resized 0
    set rejected {}
    for {set step 0} {$step < 60} {incr step} {
        set cost_now [spread_cost $arrivals]
        set best_cost [expr {$cost_now - 0.00005}]
        set best {}
        foreach inst [lsort -unique [concat [cells_above $first_pin $root_net] [cells_above $last_pin $root_net]]] {
            set output [$inst findITerm X]
            if {$output eq "NULL"} { set output [$inst findITerm Y] }
            set net [$output getNet]
            set below [tree_registers $net]
            if {$most_below && [llength $below] > $most_below} continue
            set original [$inst getMaster]
            set allowed [expr {max([slew_bound $net], [worst_load_slew $net])}]
            set input_net [[tree_input $inst] getNet]
            set input_allowed [expr {max([slew_bound $input_net], [worst_load_slew $input_net])}]
            foreach master [tree_masters $original] {
                if {$master eq $original || [dict exists $rejected [list [$inst getName] [$master getName]]]} continue
                $inst swapMaster $master
                if {[worst_load_slew $net] <= $allowed && [worst_load_slew $input_net] <= $input_allowed} {
                    set cost [spread_cost [dict merge $arrivals [arrivals_of $below]]]
                    if {$cost < $best_cost} { set best_cost $cost; set best [list $inst $master] }
                }
            }
            $inst swapMaster $original
        }
        if {![llength $best]} break
        # The estimate above times only the registers below the cell, but its input load also moves the rest of the
        # branch above it. Judged so, the root buffer of the sys tree was sized up and down again until the step limit,
        # so a change stands only where the whole domain's spread narrows.
        lassign $best inst master
        set original [$inst getMaster]
        $inst swapMaster $master
        set trial [arrivals_of $registers]
        if {[spread_cost $trial] >= $cost_now - 0.00005} {
            $inst swapMaster $original
            dict set rejected [list [$inst getName] [$master getName]] 1
            continue
        }
        puts "eco: $port [$inst getName] [$original getName] to [$master getName]"
        incr resized
        set arrivals $trial
        lassign [extremes $arrivals] first_pin first last_pin last
    }
    puts "eco: $port tree from $before ns at ss to [format %.3f $first] to [format %.3f $last] ns after $resized sizes"
}

# REPAIR
# Only new and resized cells may move. The route stage's fill holds decap
# cells, which count as logic, so every filler is taken out by name and laid again at the end. A round that leaves
# a violation on its own extraction is followed by another, up to three: a repeater that drove 674 um to the next
# one stayed over the slew limit after the first. The margins keep 10% of capacitance and 5% of slew in hand, as an
# SRAM output that this extraction held at its 27.6 fF limit read 28.3 fF at sign-off.
proc eco_round {round} {
    global build_dir setup_margin hold_margin layout_options
    set block [ord::get_db_block]
    foreach inst [$block getInsts] { if {[string match FILLER_* [$inst getName]]} { odb::dbInst_destroy $inst } }
    set before {}
    foreach inst [$block getInsts] { dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]] }
    if {$round == 1} {
        balance_tree smp_clk 400
        balance_tree sys_clk
        balance_tree ref_clk
        # The slack beyond 0.3 ns goes back for area and power, as after the tree, now on extracted wires. The delay
        # cells on test_clk ahead of the ref multiplexer set the shift-mode arrival of ref, which functional timing
        # does not see, so they are held; sized down to clkbuf_1 they let ref's port registers lead the mean by 1.6 ns.
        set_dont_touch [get_cells *_test_delay*]
        repair_timing -recover_power 100 -setup_margin 0.3 {*}$layout_options(repair_timing)
    }
    repair_design -cap_margin 10 -slew_margin 5
    # Only the cells of failing paths: a free repair added 648 buffers over 426 nets for one output 0.02 ns short.
    repair_timing -setup -setup_margin $setup_margin {*}$layout_options(repair_setup_route) {*}$layout_options(repair_timing)
    # Hold repair pads every endpoint that meets hold narrowly, 96 cells in a round whose worst hold was 49 ps, so it
    # runs only where an endpoint lies under the margin. The constraints' 50 ps hold uncertainty is the margin for
    # coupling and variation.
    if {[sta::worst_slack -min] < $hold_margin} {
        repair_timing -hold -hold_margin $hold_margin {*}$layout_options(repair_timing)
    }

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
    set touched {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
        }
    }
    puts "eco: round $round, [llength $changed] cells added or resized, [dict size $touched] nets touched"

    # Every net is routed again. Routed incrementally around the wires in place, the touched clock nets among the
    # configuration FIFO's gates ran two edges over their reserve, and a whole route of this block takes seconds.
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -congestion_report_file $build_dir/reports/congestion_eco_$round.rpt

    # ROUTE AND FILL
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
    detailed_route -output_drc $build_dir/reports/eco_drc.rpt -verbose 0
    # Detailed routing can lay a net on other layers than its global route: an SRAM address net ran 213 um on met3
    # into a via to its pin on met4, at 96% of the ratio allowed here and over the one that sign-off allows. The
    # routed wires are repaired with the same margin, and what that changes is routed again.
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
    detailed_route -output_drc $build_dir/reports/eco_drc.rpt -verbose 0
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
    filler_placement {sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__fill_*}
    global_connect
    check_placement -verbose
}

set round 0
# The first round always runs, for the balance.
while {($round == 0 || [violations] || $broken) && $round < 3} {
    incr round
    eco_round $round
    extract 5_eco
    set broken [limit_violations $build_dir/reports/eco_limits.rpt]
    puts "eco: $broken slew, capacitance and fanout violations left"
}
report_design_area
save_stage 5_eco
