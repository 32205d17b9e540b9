[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_verilog -formal first_step.v
read_slang --top lock_fail_miter clock_gate_model.sv sync_2ff.sv reset_sync.sv reset_control.sv clock_control.sv clock_control_mutant.sv lock_fail_miter.sv
prep -top lock_fail_miter

# The gate latch stays a latch, whose start value the miter ties between the copies. The rewrite of clock
# gates that multiclock would otherwise run gives each gated clock a start value of its own.
clk2fflogic -nopeepopt

[files]
first_step.v
clock_gate_model.sv
lock_fail_miter.sv
src/sync_2ff.sv
src/reset_sync.sv
src/reset_control.sv
src/clock_control.sv
src/clock_control_mutant.sv
