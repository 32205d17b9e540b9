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
