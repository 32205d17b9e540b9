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

[[timing.macro_pin]]
name = ["*/addr0*", "*/addr1*", "*/wmask0*"]
reason = "the SRAM's Liberty limits address and mask slew to 0.04 ns, which no cell of the kit meets; the SDC's design limit of 0.75 ns holds them instead"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and their chains are stitched after global placement"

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
