include = "signoff/ptu.limits.toml"
design = "design.json"

# Release 1.10: the design of release 1.9 with a failed result for each reception cut by a loss of lock and failed
# results written in the order of the restarts that formed them, in a new layout inside the ports, pins, pin order and
# outline of release 1.5, which kept those of release 1.4.
[vars]
layout = "build/flow"
start = "build/release_1_5/build/release_1_4/build/flow"
netlist = "build/gated"

[files]
synth = "$netlist/ptu.v"            # synthesis's netlist with the clock gates of make gated
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"   # the kit's LEF with an antenna gate area on each input, made by make

[[timing.macro_pin]]
name = ["*/addr0*", "*/addr1*", "*/wmask0*"]
reason = "the SRAM's Liberty limits address and mask slew to 0.04 ns, which no cell of the kit meets; the SDC's design limit of 0.75 ns holds them instead"

# LOCKUP LATCHES
[[allow]]
what = "latch"
names = ["scan_lockup_4", "scan_lockup_14"]
reason = "a lockup latch sits where a scan chain passes from one clock domain's tree to another's; it lies only on the scan path and opens in the low phase of the launching domain's clock"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops, their chains and the lockup latches between domains are stitched after global placement"

# POWER FEED
# The transceiver top joins the met5 straps at their west and east ends (make power-sources lists them for the
# floorplan of the day; they are fixed with the outline at RTL freeze).
[power]
sources.VDD = [["met5", 1.00, 1343.68], ["met5", 2733.70, 1343.68], ["met5", 1.00, 1316.48], ["met5", 2733.70, 1316.48], ["met5", 1.00, 1289.28], ["met5", 2733.70, 1289.28], ["met5", 1.00, 1262.08], ["met5", 2733.70, 1262.08], ["met5", 1.00, 1234.88], ["met5", 2733.70, 1234.88], ["met5", 1.00, 1207.68], ["met5", 2733.70, 1207.68], ["met5", 1.00, 1180.48], ["met5", 2733.70, 1180.48], ["met5", 1.00, 1153.28], ["met5", 2733.70, 1153.28], ["met5", 1.00, 1126.08], ["met5", 2733.70, 1126.08], ["met5", 1.00, 1098.88], ["met5", 2733.70, 1098.88], ["met5", 1.00, 1071.68], ["met5", 2733.70, 1071.68], ["met5", 1.00, 1044.48], ["met5", 2733.70, 1044.48], ["met5", 1.00, 1017.28], ["met5", 2733.70, 1017.28], ["met5", 1.00, 990.08], ["met5", 2733.70, 990.08], ["met5", 1.00, 962.88], ["met5", 2733.70, 962.88], ["met5", 1.00, 935.68], ["met5", 2733.70, 935.68], ["met5", 1.00, 908.48], ["met5", 2733.70, 908.48], ["met5", 1.00, 881.28], ["met5", 2733.70, 881.28], ["met5", 1.00, 854.08], ["met5", 2733.70, 854.08], ["met5", 1.00, 826.88], ["met5", 2733.70, 826.88], ["met5", 1.00, 799.68], ["met5", 2733.70, 799.68], ["met5", 1.00, 772.48], ["met5", 2733.70, 772.48], ["met5", 1.00, 745.28], ["met5", 2733.70, 745.28], ["met5", 1.00, 718.08], ["met5", 2733.70, 718.08], ["met5", 1.00, 690.88], ["met5", 2733.70, 690.88], ["met5", 1.00, 663.68], ["met5", 2733.70, 663.68], ["met5", 1.00, 636.48], ["met5", 2733.70, 636.48], ["met5", 1.00, 609.28], ["met5", 2733.70, 609.28], ["met5", 1.00, 582.08], ["met5", 2733.70, 582.08], ["met5", 1.00, 554.88], ["met5", 2733.70, 554.88], ["met5", 1.00, 527.68], ["met5", 2733.70, 527.68], ["met5", 1.00, 500.48], ["met5", 2733.70, 500.48], ["met5", 1.00, 473.28], ["met5", 2733.70, 473.28], ["met5", 1.00, 446.08], ["met5", 2733.70, 446.08], ["met5", 1.00, 418.88], ["met5", 2733.70, 418.88], ["met5", 1.00, 391.68], ["met5", 2733.70, 391.68], ["met5", 1.00, 364.48], ["met5", 2733.70, 364.48], ["met5", 1.00, 337.28], ["met5", 2733.70, 337.28], ["met5", 1.00, 310.08], ["met5", 2733.70, 310.08], ["met5", 1.00, 282.88], ["met5", 2733.70, 282.88], ["met5", 1.00, 255.68], ["met5", 2733.70, 255.68], ["met5", 1.00, 228.48], ["met5", 2733.70, 228.48], ["met5", 1.00, 201.28], ["met5", 2733.70, 201.28], ["met5", 1.00, 174.08], ["met5", 2733.70, 174.08], ["met5", 1.00, 146.88], ["met5", 2733.70, 146.88], ["met5", 1.00, 119.68], ["met5", 2733.70, 119.68], ["met5", 1.00, 92.48], ["met5", 2733.70, 92.48], ["met5", 1.00, 65.28], ["met5", 2733.70, 65.28], ["met5", 1.00, 38.08], ["met5", 2733.70, 38.08]]
sources.VSS = [["met5", 1.00, 1357.28], ["met5", 2733.70, 1357.28], ["met5", 1.00, 1330.08], ["met5", 2733.70, 1330.08], ["met5", 1.00, 1302.88], ["met5", 2733.70, 1302.88], ["met5", 1.00, 1275.68], ["met5", 2733.70, 1275.68], ["met5", 1.00, 1248.48], ["met5", 2733.70, 1248.48], ["met5", 1.00, 1221.28], ["met5", 2733.70, 1221.28], ["met5", 1.00, 1194.08], ["met5", 2733.70, 1194.08], ["met5", 1.00, 1166.88], ["met5", 2733.70, 1166.88], ["met5", 1.00, 1139.68], ["met5", 2733.70, 1139.68], ["met5", 1.00, 1112.48], ["met5", 2733.70, 1112.48], ["met5", 1.00, 1085.28], ["met5", 2733.70, 1085.28], ["met5", 1.00, 1058.08], ["met5", 2733.70, 1058.08], ["met5", 1.00, 1030.88], ["met5", 2733.70, 1030.88], ["met5", 1.00, 1003.68], ["met5", 2733.70, 1003.68], ["met5", 1.00, 976.48], ["met5", 2733.70, 976.48], ["met5", 1.00, 949.28], ["met5", 2733.70, 949.28], ["met5", 1.00, 922.08], ["met5", 2733.70, 922.08], ["met5", 1.00, 894.88], ["met5", 2733.70, 894.88], ["met5", 1.00, 867.68], ["met5", 2733.70, 867.68], ["met5", 1.00, 840.48], ["met5", 2733.70, 840.48], ["met5", 1.00, 813.28], ["met5", 2733.70, 813.28], ["met5", 1.00, 786.08], ["met5", 2733.70, 786.08], ["met5", 1.00, 758.88], ["met5", 2733.70, 758.88], ["met5", 1.00, 731.68], ["met5", 2733.70, 731.68], ["met5", 1.00, 704.48], ["met5", 2733.70, 704.48], ["met5", 1.00, 677.28], ["met5", 2733.70, 677.28], ["met5", 1.00, 650.08], ["met5", 2733.70, 650.08], ["met5", 1.00, 622.88], ["met5", 2733.70, 622.88], ["met5", 1.00, 595.68], ["met5", 2733.70, 595.68], ["met5", 1.00, 568.48], ["met5", 2733.70, 568.48], ["met5", 1.00, 541.28], ["met5", 2733.70, 541.28], ["met5", 1.00, 514.08], ["met5", 2733.70, 514.08], ["met5", 1.00, 486.88], ["met5", 2733.70, 486.88], ["met5", 1.00, 459.68], ["met5", 2733.70, 459.68], ["met5", 1.00, 432.48], ["met5", 2733.70, 432.48], ["met5", 1.00, 405.28], ["met5", 2733.70, 405.28], ["met5", 1.00, 378.08], ["met5", 2733.70, 378.08], ["met5", 1.00, 350.88], ["met5", 2733.70, 350.88], ["met5", 1.00, 323.68], ["met5", 2733.70, 323.68], ["met5", 1.00, 296.48], ["met5", 2733.70, 296.48], ["met5", 1.00, 269.28], ["met5", 2733.70, 269.28], ["met5", 1.00, 242.08], ["met5", 2733.70, 242.08], ["met5", 1.00, 214.88], ["met5", 2733.70, 214.88], ["met5", 1.00, 187.68], ["met5", 2733.70, 187.68], ["met5", 1.00, 160.48], ["met5", 2733.70, 160.48], ["met5", 1.00, 133.28], ["met5", 2733.70, 133.28], ["met5", 1.00, 106.08], ["met5", 2733.70, 106.08], ["met5", 1.00, 78.88], ["met5", 2733.70, 78.88], ["met5", 1.00, 51.68], ["met5", 2733.70, 51.68], ["met5", 1.00, 24.48], ["met5", 2733.70, 24.48]]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_clock_control.run_request", "u_clock_control.running_smp"]
reason = "the ref run request enters the stop gate's two-stage enable synchronizer on the ungated smp clock, and the running state returns to ref through sync_2ff"

[[crossing]]
scheme = "synchroniser"
from = ["pm_lock", "pm_stop_req"]
reason = "the synthesizer's lock and the stop request may change at any time, and each enters a two-stage synchronizer in the ref domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_*_fifo.read_gray", "u_*_fifo.write_gray"]
reason = "Gray-coded FIFO pointers between smp and sys, each bit through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_*_fifo.u_*_handshake.clear", "u_*_fifo.u_*_handshake.close", "u_*_fifo.u_*_handshake.echo"]
reason = "the FIFO closing handshake crosses as four-phase levels through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_result_fifo.storage", "u_config_fifo.storage"]
reason = "FIFO words are read only where the synchronized write pointer has shown them written for two more reader cycles and the writer's closing flag is still unseen, results from smp to sys and configuration words from sys to smp; a writer's reset sets that flag at once, so a word whose write met the reset is never read, only counted with its packet"

[[crossing]]
scheme = "synchroniser"
from = ["u_ref_time.time_load_toggle"]
reason = "the ref time load request is a toggle that reaches smp through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_ref_time.time_load_value"]
to = ["u_timestamp.load_value"]
reason = "the load value is written one ref cycle before the load toggle changes and held until the next load, and smp takes it only in the cycle after the synchronized toggle changes"

[[crossing]]
scheme = "reset"
from = ["por_n", "smp_rst_n", "sys_rst_n"]
reason = "outside resets, asserted asynchronously and released through each domain's reset_sync"

# The stop gate's clear also clears run_mark, a single flop with its data at 1, which no reset synchronizer can serve:
# it must read 0 at the first gated edge after a restart.
[[crossing]]
scheme = "other"
from = ["u_clock_control.clear_flop_n"]
to = ["u_timestamp.run_mark"]
reason = "the clear of run_mark is asserted only after the stop gate has closed and released about 50 ns before the first gated edge, which must pass two ungated smp edges and the gate, so it never changes near an edge of run_mark's clock (specification, Release 1.5: functional ECO on the spares); make run-mark-margin measures both margins on the routed layout, and the stoptime run and the clock control unit bench cover the sequence"

[[crossing]]
scheme = "reset"
from = ["u_clock_control.clear_flop_n", "u_clock_control.lock_fail", "u_reset_control.u_ref_reset.stage_2", "u_reset_control.u_smp_core_reset.stage_2"]
reason = "the ref reset releases the smp and sys reset synchronizers after ref, a loss of lock holds the smp core in reset, the stop gate's clear comes from ref, and an smp reset closes both sides of the FIFOs"

# Shift-mode budgets, counted from the mean test clock arrival at the registers
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [18.0, 22.0]
output_ns = [0.0, 25.0]

[[timing.port]]
name = "fe_*"
modes = ["shift"]
input_ns = [18.0, 22.0]

[[timing.port]]
name = "fr_*"
modes = ["shift"]
input_ns = [18.0, 22.0]
output_ns = [0.0, 25.0]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [18.0, 22.0]
output_ns = [0.0, 25.0]

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [18.0, 22.0]
output_ns = [0.0, 25.0]

[[timing.port]]
name = "pm_*"
modes = ["shift"]
input_ns = [18.0, 22.0]
output_ns = [0.0, 25.0]

# RUNS OF RELEASE 1.5
# design.json holds the bench's twelve runs. The runs on the wrap of system time and on commands sent during a stop
# join coverage and mutants as a second set of the same bench; make bench-netlists runs them on both netlists.
[[extra_bench]]
top = "ptu_tb"
files = ["tb/smp_synthesizer.sv", "tb/sample_driver.sv", "tb/config_driver.sv", "tb/result_monitor.sv", "tb/ptu_tb.sv"]
plusargs = ["+test=wrap", "+test=stoptime"]

# FROZEN
# The start is the routed layout of release 1.4 as released, which the rebuild of release 1.5 makes from its commit.
# Releases 1.5 and 1.6 kept its ports, pin shapes, pin order and outline, and the top has placed that block.
[frozen]
start = "$start/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the RTL of release 1.10 with the clock gates of release 1.6, in a new layout inside the outline and pins that the transceiver top has already placed"

# TARGETS OF RELEASE 1.10
# Release 1.10 keeps the goals of releases 1.7 to 1.9: power keeps release 1.6's goal, the area goal is release 1.5's
# figure, and the worst setup slack keeps 0.10 ns for the top. The targets of placed cells, hold cells, spare reach and
# global-route overflow are held by make cell-causes-check, make spare-report and make route-overflow-check, and the
# chain lengths, latches and skews by the project's own checks, since sign-off gives none of those figures.
[[goal]]
figure = "power_mw"
max = 99.0

[[goal]]
figure = "cell_area_um2"
max = 473318

[[goal]]
figure = "setup_slack_ns"
min = 0.10

# HAND-OFF VIEWS
[[rebuilt]]
committed = "handoff/ptu.lef"
built = "build/handoff/ptu.lef"

[[rebuilt]]
committed = "handoff/ptu_ss.lib"
built = "build/handoff/ptu_ss.lib"

[[rebuilt]]
committed = "handoff/ptu_ff.lib"
built = "build/handoff/ptu_ff.lib"

[[rebuilt]]
committed = "handoff/ptu_func.sdc"
built = "build/handoff/ptu_func.sdc"

[[rebuilt]]
committed = "handoff/ptu_shift.sdc"
built = "build/handoff/ptu_shift.sdc"

[[rebuilt]]
committed = "handoff/ptu_scan_chains.tsv"
built = "build/handoff/ptu_scan_chains.tsv"

# FAULTS OF THIS BLOCK
[[fault]]
patch = "tests/faults/enable_unsynchronized.patch"
build = "make -f Makefile -f tests/faults/faults.mk placed-def THREADS=2"
fails = "crossings:synchroniser/u_clock_control.run_request"

[[fault]]
patch = "tests/faults/binary_pointer.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/faults/early_clear.patch"
fails = "bench:run/test=lock"

[[fault]]
patch = "tests/faults/status_err_late.patch"
fails = "bench:run/test=statuserr"

# oldest_first_early is left out since release 1.8: with the read guard the reader pops nothing from the cycle in which
# it sees the writer close, so its read pointer is the same when the walk starts and one cycle later, and sampling the
# oldest word's flag one cycle early reads the same word. The patch no longer changes what the FIFO does.

# MUTANTS OF THE CHANGED LOGIC
# The sign bit, the half range and the clear of time valid, each caught by a run of release 1.5.
[[fault]]
patch = "tests/faults/wrap_sign_bit.patch"
command = "make -s bench-wrap"
says = "BENCH FAIL"

[[fault]]
patch = "tests/faults/wrap_sign_ignored.patch"
command = "make -s unit-wrap_preset"
says = "FAIL: wrapnear"

[[fault]]
patch = "tests/faults/wrap_quarter_range.patch"
command = "make -s bench-wrap"
says = "BENCH FAIL"

[[fault]]
patch = "tests/faults/restart_clear_lost.patch"
command = "make -s bench-stoptime"
says = "BENCH FAIL"

# FAULTS OF RELEASE 1.7
# Each patch puts back one fault that release 1.8 fixes, and a unit bench must fail it.
[[fault]]
patch = "tests/faults/tx_result_holds_compare.patch"
command = "make -s unit-control_path"
says = "FAIL: control path"

[[fault]]
patch = "tests/faults/fifo_read_unguarded.patch"
command = "make -s unit-async_fifo"
says = "FAIL: +case=last_word_reset"

# FAULTS OF RELEASE 1.8
# Each patch puts back the order of release 1.8, or half of its fix, and the control-path bench must fail it.
[[fault]]
patch = "tests/faults/failed_result_overtaken.patch"
command = "make -s unit-control_path"
says = "FAIL: control path lock_loss_order"

[[fault]]
patch = "tests/faults/failed_result_deadlock.patch"
command = "make -s unit-control_path"
says = "FAIL: control path lock_loss_order"

# FAULTS OF RELEASE 1.9
# Each patch puts back one fault that release 1.10 fixes, and the control-path bench must fail it.
[[fault]]
patch = "tests/faults/failed_receive_merged.patch"
command = "make -s unit-control_path"
says = "FAIL: control path lock_loss_receptions"

[[fault]]
patch = "tests/faults/failed_results_by_kind.patch"
command = "make -s unit-control_path"
says = "FAIL: control path lock_loss_restarts"
