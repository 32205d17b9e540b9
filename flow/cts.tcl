source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/3_place.odb
set ::test_signals_free 1
read_sdc $func_sdc
set_wire_values
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# CLOCK TREES
# clkbuf_16 at the roots and clkbuf_8 or clkbuf_16 in the trees; skew is bounded below the smallest target (0.6 ns).
# The multiplexers sit beside the clock pins, so the wires from the pins need no buffers.
foreach port {smp_clk sys_clk ref_clk} { set_dont_touch [get_nets -of_objects [get_ports $port]] }
# PORT REGISTERS
# The registers behind the fr_ outputs and the fe_ and fr_ inputs are clocked 0.45 ns before the rest of smp,
# within the 0.5 ns that sign-off allows port registers from the mean: the outputs then meet 5.4 ns, and the
# inputs need less hold delay.
proc port_registers {ports direction} {
    set registers {}
    foreach port [get_ports $ports] {
        if {$direction eq "output"} {
            set pins [get_fanin -to $port -startpoints_only -only_cells]
        } else {
            set pins [get_fanout -from $port -endpoints_only -only_cells]
        }
        foreach cell $pins {
            set clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
            if {[llength $clock_pin]} { lappend registers {*}$clock_pin }
        }
    }
    return [lsort -unique $registers]
}
set early_pins [concat [port_registers {fr_time* fr_rmarker fr_chip*} output] [port_registers {fe_* fr_delim} input]]
puts "cts: [llength $early_pins] port registers clocked early"
set_clock_latency -0.45 $early_pins

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -max_skew 0.4 -no_gate_clones -latency_as_skew
set_propagated_clock [all_clocks]

# Port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
set ::test_signals_free 1
read_sdc $func_sdc
estimate_parasitics -placement

# REPAIR
repair_design
repair_timing -setup -copy_registers off
repair_timing -hold -hold_margin 0.05 -copy_registers off
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# SHIFT-MODE BALANCE
# In shift mode test_clk reaches each register through the tree of its own domain, and the short ref tree would
# clock its chain and scan ports some 2 ns before the rest. Delay cells on test_clk ahead of a domain's multiplexer
# bring that domain's mean arrival to within 0.3 ns of the smp domain's; functional timing does not see them.
source /opt/signoff/sdc.tcl
create_clock -name test_probe -period 40.0 [get_ports test_clk]
proc shift_means {} {
    estimate_parasitics -placement
    set sums {}
    dict for {pin time} [dict get [::clock_arrival::sinks test_probe] ss] {
        set domain [lsearch -all -inline -not [lmap clock [get_property $pin clocks] { get_name $clock }] test_probe]
        dict lappend sums [lindex $domain 0] $time
    }
    return [dict map {domain times} $sums { expr {[tcl::mathop::+ {*}$times] / [llength $times]} }]
}
proc test_input {port} {
    foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
        set mux [$iterm getInst]
        if {[string match sky130_fd_sc_hd__mux2_* [[$mux getMaster] getName]]} { return [sta::db_to_sta_pin [$mux findITerm A1]] }
    }
}
foreach {domain port} {ref ref_clk sys sys_clk} {
    for {set added 0} {$added < 10} {incr added} {
        set means [shift_means]
        set late [expr {[dict get $means smp] - [dict get $means $domain]}]
        puts "cts: shift-mode arrival of $domain is [format %.2f $late] ns before smp"
        if {$late < 0.3} break
        insert_buffer -load_pins [list [test_input $port]] -buffer_cell sky130_fd_sc_hd__clkdlybuf4s50_1 \
            -buffer_name ${domain}_test_delay -net_name ${domain}_test_delay
    }
}
delete_clock [get_clocks test_probe]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
file mkdir $build_dir/reports
report_clock_skew > $build_dir/reports/cts_skew.rpt
report_clock_latency > $build_dir/reports/cts_latency.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} > $build_dir/reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack > $build_dir/reports/cts_hold.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
save_stage 4_cts
