kind = "block"
kit = "sky130hd"
cells = 76000                  # twice the estimate of 38,000 placed cells

[limits]
ir_drop_pct = 2.5

[power]
corner = "ss_100C_1v60"          # the targets' corner
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0   # 5 mW a bank; the tap buffer is charged the same

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# CLOCKS
[[timing.clock]]
name = "smp"
modes = ["func"]
period_ns = 12.019
uncertainty_ns = [0.05, 0.361]

[[timing.clock]]
name = "sys"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "ref"
modes = ["func"]
period_ns = 26.042
uncertainty_ns = [0.05, 0.782]

[[timing.clock]]
name = "test"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# PORTS, counted from the clock at the pin
[[timing.port]]
name = "fe_*"
modes = ["func"]
input_ns = [0.8, 4.8]
against = "pin"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "fr_*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.62]        # valid 5.4 ns after the clock
against = "pin"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 11.0]        # valid 9.0 ns after the clock
against = "pin"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 11.0]
against = "pin"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "pm_*"
modes = ["func"]
input_ns = [0.0, 10.4]
output_ns = [0.0, 15.642]      # valid 10.4 ns after the clock
against = "pin"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# BENCH FIGURES
[[goal]]
figure = "bench_lag_accumulators"
min = 8
max = 32

[[goal]]
figure = "result_latency_work"  # results within 24,400/L + 200 cycles of the delimiter
value = "(bench_max_result_cycles - 200) * bench_lag_accumulators"
max = 24400

[[goal]]
figure = "bench_max_loop_update_cycles"
max = 11

[[goal]]
figure = "bench_max_restart_ref_cycles"
max = 64

# OUTLINE
# Fixed at RTL freeze: 46% starting utilization in a 2:1 rectangle gave a die of 2,734.70 x 1,379.04 um
# (core 2,714.46 x 1,357.28 um).
[[goal]]
figure = "die_area_um2"
min = 3771000
max = 3771300
