# SMP CLOCK
create_clock -name smp -period 12.019 [get_ports smp_clk]
set_clock_uncertainty -setup 0.361 [get_clocks smp]
set_clock_uncertainty -hold 0.050 [get_clocks smp]

# SYS CLOCK
create_clock -name sys -period 20.000 [get_ports sys_clk]
set_clock_uncertainty -setup 0.600 [get_clocks sys]
set_clock_uncertainty -hold 0.050 [get_clocks sys]

# REF CLOCK
create_clock -name ref -period 26.042 [get_ports ref_clk]
set_clock_uncertainty -setup 0.782 [get_clocks ref]
set_clock_uncertainty -hold 0.050 [get_clocks ref]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Functional mode: every clock mux selects its functional clock and the scan flops take D.
# The layout flow sets test_signals_free, so that repair buffers both nets and sees the shift paths too.
if {![info exists ::test_signals_free] || !$::test_signals_free} {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}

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

# SMP INTERFACE: FRONT END (WEST) AND FRAMER (NORTH)
set_input_delay -clock smp -max 4.800 [get_ports {fe_valid fe_i* fe_q*}]
set_input_delay -clock smp -min 0.800 [get_ports {fe_valid fe_i* fe_q*}]
set_input_delay -clock smp -max 6.000 [get_ports fr_delim]
set_input_delay -clock smp -min 0.000 [get_ports fr_delim]
set_output_delay -clock smp -max 6.620 [get_ports {fr_time* fr_rmarker fr_chip*}]
set_output_delay -clock smp -min 0.000 [get_ports {fr_time* fr_rmarker fr_chip*}]

# SYS INTERFACE: PACKET STREAMS (EAST)
set_input_delay -clock sys -max 9.000 [get_ports {cfg_valid cfg_data* res_ready}]
set_input_delay -clock sys -min 0.000 [get_ports {cfg_valid cfg_data* res_ready}]
set_output_delay -clock sys -max 11.000 [get_ports {cfg_ready res_valid res_data*}]
set_output_delay -clock sys -min 0.000 [get_ports {cfg_ready res_valid res_data*}]

# REF INTERFACE: POWER MANAGER (SOUTH)
set_input_delay -clock ref -max 10.400 [get_ports {pm_lock pm_stop_req}]
set_input_delay -clock ref -min 0.000 [get_ports {pm_lock pm_stop_req}]
set_output_delay -clock ref -max 15.642 [get_ports pm_stop_ack]
set_output_delay -clock ref -min 0.000 [get_ports pm_stop_ack]

# RESETS
# Each reset is asserted asynchronously and released through its reset synchronizer, so only a bound on the wire to the synchronizer applies.
set_max_delay 10.000 -ignore_clock_latency -from [get_ports {por_n smp_rst_n sys_rst_n}]
set_false_path -hold -from [get_ports {por_n smp_rst_n sys_rst_n}]

# SCAN PORTS
# Scan inputs are held low in functional mode.
set_case_analysis 0 [get_ports scan_in*]
# The last flop of each chain drives its scan output in every mode; the bound keeps that wire short while nothing samples it.
set_max_delay 12.000 -to [get_ports scan_out*]

# CROSSINGS SMP AND SYS
# The packet FIFOs pass Gray pointers between smp and sys, so a pointer's bits must arrive within one smp period of each other.
set_max_delay 12.019 -ignore_clock_latency -from [get_clocks smp] -to [get_clocks sys]
set_max_delay 12.019 -ignore_clock_latency -from [get_clocks sys] -to [get_clocks smp]
set_false_path -hold -from [get_clocks smp] -to [get_clocks sys]
set_false_path -hold -from [get_clocks sys] -to [get_clocks smp]

# CROSSINGS SMP AND REF
# Clock control, reset order and the system time load cross through two-flop synchronizers and handshakes, bounded by one smp period.
set_max_delay 12.019 -ignore_clock_latency -from [get_clocks smp] -to [get_clocks ref]
set_max_delay 12.019 -ignore_clock_latency -from [get_clocks ref] -to [get_clocks smp]
set_false_path -hold -from [get_clocks smp] -to [get_clocks ref]
set_false_path -hold -from [get_clocks ref] -to [get_clocks smp]

# CROSSING REF TO SYS
# The ref reset releases the sys reset synchronizer, bounded by one sys period. Nothing crosses from sys to ref.
set_max_delay 20.000 -ignore_clock_latency -from [get_clocks ref] -to [get_clocks sys]
set_false_path -hold -from [get_clocks ref] -to [get_clocks sys]
