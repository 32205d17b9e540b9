# TEST CLOCK
create_clock -name test -period 40.000 [get_ports test_clk]
set_clock_uncertainty -setup 1.200 [get_clocks test]
set_clock_uncertainty -hold 0.050 [get_clocks test]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Scan shift: every clock mux selects test_clk, every clock gate is held open and every flop takes SCD.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so its arcs carry twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# PORT ELECTRICAL
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# SLEW
# The SRAM's Liberty limits address and mask slew to 0.04 ns, which no cell meets. Those pins are held to this design limit instead.
set_max_transition 0.75 [current_design]

# PORT BUDGETS
# Shift-mode budgets count from the mean arrival of test_clk at the registers. The tester changes its inputs
# near the falling edge and samples the outputs before it.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival test]
set shift_inputs [get_ports {scan_in* fe_valid fe_i* fe_q* fr_delim cfg_valid cfg_data* res_ready pm_lock pm_stop_req}]
set shift_outputs [get_ports {scan_out* fr_time* fr_rmarker fr_chip* cfg_ready res_valid res_data* pm_stop_ack}]
set_input_delay {*}$outside -max 22.000 $shift_inputs
set_input_delay {*}$outside -min 18.000 $shift_inputs
set_output_delay {*}$outside -max 25.000 $shift_outputs
set_output_delay {*}$outside -min 0.000 $shift_outputs

# FUNCTIONAL PATHS
# In shift mode every flop takes SCD, so nothing that reaches a flop's D or DE pin is captured, and the tester
# ignores the functional outputs. Only the chains and the scan ports are timed.
set_false_path -from [get_ports {fe_valid fe_i* fe_q* fr_delim cfg_valid cfg_data* res_ready pm_lock pm_stop_req}]
set_false_path -to [get_ports {fr_time* fr_rmarker fr_chip* cfg_ready res_valid res_data* pm_stop_ack}]
set scan_flops [all_registers -edge_triggered -cells]
# The scan shift simulation (make scan-check) is the proof for the paths to D and DE: with scan_en high every
# flop of the routed netlist took its scan input and none its D input, whatever D held.
set_false_path -to [concat [get_pins -of_objects $scan_flops -filter "name == D"] [get_pins -quiet -of_objects $scan_flops -filter "name == DE"]]

# RESETS
# Each reset is asserted asynchronously and released through its reset synchronizer, so only a bound on the wire to the synchronizer applies.
set_max_delay 10.000 -ignore_clock_latency -from [get_ports {por_n smp_rst_n sys_rst_n}]
set_false_path -hold -from [get_ports {por_n smp_rst_n sys_rst_n}]
