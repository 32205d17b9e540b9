include = "signoff/ptu.limits.toml"
design = "design.json"

[files]
synth = "build/synth/ptu.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and their chains are stitched after global placement"

# POWER FEED
# The transceiver top joins the met5 straps at their west and east ends (make power-sources lists them for the
# floorplan of the day; they are fixed with the outline at RTL freeze).
[power]
sources.VDD = [["met5", 1.00, 1370.88], ["met5", 2739.22, 1370.88], ["met5", 1.00, 1343.68], ["met5", 2739.22, 1343.68], ["met5", 1.00, 1316.48], ["met5", 2739.22, 1316.48], ["met5", 1.00, 1289.28], ["met5", 2739.22, 1289.28], ["met5", 1.00, 1262.08], ["met5", 2739.22, 1262.08], ["met5", 1.00, 1234.88], ["met5", 2739.22, 1234.88], ["met5", 1.00, 1207.68], ["met5", 2739.22, 1207.68], ["met5", 1.00, 1180.48], ["met5", 2739.22, 1180.48], ["met5", 1.00, 1153.28], ["met5", 2739.22, 1153.28], ["met5", 1.00, 1126.08], ["met5", 2739.22, 1126.08], ["met5", 1.00, 1098.88], ["met5", 2739.22, 1098.88], ["met5", 1.00, 1071.68], ["met5", 2739.22, 1071.68], ["met5", 1.00, 1044.48], ["met5", 2739.22, 1044.48], ["met5", 1.00, 1017.28], ["met5", 2739.22, 1017.28], ["met5", 1.00, 990.08], ["met5", 2739.22, 990.08], ["met5", 1.00, 962.88], ["met5", 2739.22, 962.88], ["met5", 1.00, 935.68], ["met5", 2739.22, 935.68], ["met5", 1.00, 908.48], ["met5", 2739.22, 908.48], ["met5", 1.00, 881.28], ["met5", 2739.22, 881.28], ["met5", 1.00, 854.08], ["met5", 2739.22, 854.08], ["met5", 1.00, 826.88], ["met5", 2739.22, 826.88], ["met5", 1.00, 799.68], ["met5", 2739.22, 799.68], ["met5", 1.00, 772.48], ["met5", 2739.22, 772.48], ["met5", 1.00, 745.28], ["met5", 2739.22, 745.28], ["met5", 1.00, 718.08], ["met5", 2739.22, 718.08], ["met5", 1.00, 690.88], ["met5", 2739.22, 690.88], ["met5", 1.00, 663.68], ["met5", 2739.22, 663.68], ["met5", 1.00, 636.48], ["met5", 2739.22, 636.48], ["met5", 1.00, 609.28], ["met5", 2739.22, 609.28], ["met5", 1.00, 582.08], ["met5", 2739.22, 582.08], ["met5", 1.00, 554.88], ["met5", 2739.22, 554.88], ["met5", 1.00, 527.68], ["met5", 2739.22, 527.68], ["met5", 1.00, 500.48], ["met5", 2739.22, 500.48], ["met5", 1.00, 473.28], ["met5", 2739.22, 473.28], ["met5", 1.00, 446.08], ["met5", 2739.22, 446.08], ["met5", 1.00, 418.88], ["met5", 2739.22, 418.88], ["met5", 1.00, 391.68], ["met5", 2739.22, 391.68], ["met5", 1.00, 364.48], ["met5", 2739.22, 364.48], ["met5", 1.00, 337.28], ["met5", 2739.22, 337.28], ["met5", 1.00, 310.08], ["met5", 2739.22, 310.08], ["met5", 1.00, 282.88], ["met5", 2739.22, 282.88], ["met5", 1.00, 255.68], ["met5", 2739.22, 255.68], ["met5", 1.00, 228.48], ["met5", 2739.22, 228.48], ["met5", 1.00, 201.28], ["met5", 2739.22, 201.28], ["met5", 1.00, 174.08], ["met5", 2739.22, 174.08], ["met5", 1.00, 146.88], ["met5", 2739.22, 146.88], ["met5", 1.00, 119.68], ["met5", 2739.22, 119.68], ["met5", 1.00, 92.48], ["met5", 2739.22, 92.48], ["met5", 1.00, 65.28], ["met5", 2739.22, 65.28], ["met5", 1.00, 38.08], ["met5", 2739.22, 38.08]]
sources.VSS = [["met5", 1.00, 1357.28], ["met5", 2739.22, 1357.28], ["met5", 1.00, 1330.08], ["met5", 2739.22, 1330.08], ["met5", 1.00, 1302.88], ["met5", 2739.22, 1302.88], ["met5", 1.00, 1275.68], ["met5", 2739.22, 1275.68], ["met5", 1.00, 1248.48], ["met5", 2739.22, 1248.48], ["met5", 1.00, 1221.28], ["met5", 2739.22, 1221.28], ["met5", 1.00, 1194.08], ["met5", 2739.22, 1194.08], ["met5", 1.00, 1166.88], ["met5", 2739.22, 1166.88], ["met5", 1.00, 1139.68], ["met5", 2739.22, 1139.68], ["met5", 1.00, 1112.48], ["met5", 2739.22, 1112.48], ["met5", 1.00, 1085.28], ["met5", 2739.22, 1085.28], ["met5", 1.00, 1058.08], ["met5", 2739.22, 1058.08], ["met5", 1.00, 1030.88], ["met5", 2739.22, 1030.88], ["met5", 1.00, 1003.68], ["met5", 2739.22, 1003.68], ["met5", 1.00, 976.48], ["met5", 2739.22, 976.48], ["met5", 1.00, 949.28], ["met5", 2739.22, 949.28], ["met5", 1.00, 922.08], ["met5", 2739.22, 922.08], ["met5", 1.00, 894.88], ["met5", 2739.22, 894.88], ["met5", 1.00, 867.68], ["met5", 2739.22, 867.68], ["met5", 1.00, 840.48], ["met5", 2739.22, 840.48], ["met5", 1.00, 813.28], ["met5", 2739.22, 813.28], ["met5", 1.00, 786.08], ["met5", 2739.22, 786.08], ["met5", 1.00, 758.88], ["met5", 2739.22, 758.88], ["met5", 1.00, 731.68], ["met5", 2739.22, 731.68], ["met5", 1.00, 704.48], ["met5", 2739.22, 704.48], ["met5", 1.00, 677.28], ["met5", 2739.22, 677.28], ["met5", 1.00, 650.08], ["met5", 2739.22, 650.08], ["met5", 1.00, 622.88], ["met5", 2739.22, 622.88], ["met5", 1.00, 595.68], ["met5", 2739.22, 595.68], ["met5", 1.00, 568.48], ["met5", 2739.22, 568.48], ["met5", 1.00, 541.28], ["met5", 2739.22, 541.28], ["met5", 1.00, 514.08], ["met5", 2739.22, 514.08], ["met5", 1.00, 486.88], ["met5", 2739.22, 486.88], ["met5", 1.00, 459.68], ["met5", 2739.22, 459.68], ["met5", 1.00, 432.48], ["met5", 2739.22, 432.48], ["met5", 1.00, 405.28], ["met5", 2739.22, 405.28], ["met5", 1.00, 378.08], ["met5", 2739.22, 378.08], ["met5", 1.00, 350.88], ["met5", 2739.22, 350.88], ["met5", 1.00, 323.68], ["met5", 2739.22, 323.68], ["met5", 1.00, 296.48], ["met5", 2739.22, 296.48], ["met5", 1.00, 269.28], ["met5", 2739.22, 269.28], ["met5", 1.00, 242.08], ["met5", 2739.22, 242.08], ["met5", 1.00, 214.88], ["met5", 2739.22, 214.88], ["met5", 1.00, 187.68], ["met5", 2739.22, 187.68], ["met5", 1.00, 160.48], ["met5", 2739.22, 160.48], ["met5", 1.00, 133.28], ["met5", 2739.22, 133.28], ["met5", 1.00, 106.08], ["met5", 2739.22, 106.08], ["met5", 1.00, 78.88], ["met5", 2739.22, 78.88], ["met5", 1.00, 51.68], ["met5", 2739.22, 51.68], ["met5", 1.00, 24.48], ["met5", 2739.22, 24.48]]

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
from = ["u_result_fifo.storage"]
reason = "result words are read only where the synchronized write pointer shows them written"

[[crossing]]
scheme = "reset"
from = ["por_n", "smp_rst_n", "sys_rst_n"]
reason = "outside resets, asserted asynchronously and released through each domain's reset_sync"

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
