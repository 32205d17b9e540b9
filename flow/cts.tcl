source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/3_place.odb
set ::scan_enable_free 1
read_sdc $func_sdc
set_wire_values
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# CLOCK TREES
# clkbuf_16 at the roots and clkbuf_4 to clkbuf_16 in the trees; skew is bounded below the smallest target (0.6 ns).
# The multiplexers sit beside the clock pins, so the wires from the pins need no buffers.
foreach port {smp_clk sys_clk ref_clk} { set_dont_touch [get_nets -of_objects [get_ports $port]] }
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -max_skew 0.4 -no_gate_clones
set_propagated_clock [all_clocks]

# Port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
set ::scan_enable_free 1
read_sdc $func_sdc
estimate_parasitics -placement

# REPAIR
repair_timing -setup -copy_registers off
repair_timing -hold -hold_margin 0.05 -copy_registers off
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
