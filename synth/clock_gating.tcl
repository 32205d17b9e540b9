# Clock gates from the enables of the synthesized netlist, run by Yosys (yosys -c synth/clock_gating.tcl).
# Environment: GATING_INPUT (synthesized netlist), GATING_OUTPUT (gated netlist), GATING_LIBERTY (cell library),
# GATING_MACRO_LIBERTY (SRAM view), GATING_LEAST_BITS (fewest register bits that share an enable to get a gate),
# GATING_SELECTION (the enable flip-flops that may be gated) and GATING_HOLDS (the registers with a reset whose value
# logic on D holds, with their data and enable), both from scripts/enable_cones.py.
#
# Synthesis leaves every register with an enable and no reset on the kit's enable flip-flop (edfxtp), whose DE pin
# is the RTL's enable. Each set of such registers on one clock and one enable becomes plain flip-flops behind one
# sky130_fd_sc_hd__sdlclkp_1, the kit's latch-based clock gate with a test enable. The test enable (SCE) is tied low
# here, and layout joins it to the scan_en tree with the flip-flops' own scan enables. Sets below the least size keep
# their enable flip-flops, and so do the sets whose enable starts on another clock or at an input without one, which
# the selection leaves out. Every other cell and every instance name stays as synthesis wrote it.
foreach name {GATING_INPUT GATING_OUTPUT GATING_LIBERTY GATING_MACRO_LIBERTY GATING_LEAST_BITS GATING_SELECTION GATING_HOLDS} {
    if {![info exists ::env($name)]} { error "clock_gating: $name is not set" }
}
set here [file dirname [file normalize [info script]]]
yosys read_liberty -lib $::env(GATING_LIBERTY)
yosys read_liberty -lib $::env(GATING_MACRO_LIBERTY)
yosys read_verilog $::env(GATING_INPUT)
yosys hierarchy -check -top ptu
yosys select -set gated -read $::env(GATING_SELECTION)
yosys techmap -map $here/enable_cells.v @gated

# HELD REGISTERS
# Each register with a reset that GATING_HOLDS lists takes the data and enable of the logic that held it on D.
# An enable written as ~NET is low where NET is high: the register takes NET on a low enable, which
# inverted_enables.v turns into one inverter of NET ahead of a high enable.
set holds [open $::env(GATING_HOLDS)]
set held {}
while {[gets $holds line] >= 0} {
    lassign [split $line "\t"] cell data enable
    lappend held [list $cell $data $enable]
}
close $holds
if {[llength $held]} {
    yosys select -set held {*}[lmap row $held { string cat "ptu/" [lindex $row 0] }]
    yosys techmap -map $here/hold_cells.v @held
    set inverted {}
    foreach row $held {
        lassign $row cell data enable
        yosys connect -port $cell D $data
        if {[string index $enable 0] eq "~"} {
            yosys connect -port $cell E [string range $enable 1 end]
            lappend inverted $cell
        } else {
            yosys connect -port $cell E $enable
        }
    }
    if {[llength $inverted]} {
        yosys select -set inverted {*}[lmap cell $inverted { string cat "ptu/" $cell }]
        yosys select -set inverted_reset @inverted t:\$_DFFE_PN0P_ %i
        yosys select -set inverted_set @inverted t:\$_DFFE_PN1P_ %i
        yosys chtype -set \$_DFFE_PN0N_ @inverted_reset
        yosys chtype -set \$_DFFE_PN1N_ @inverted_set
        yosys techmap -map $here/inverted_enables.v @inverted
        yosys opt_merge t:\$_NOT_
    }
}
yosys select -clear
yosys opt_clean
yosys clockgate -pos sky130_fd_sc_hd__sdlclkp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size $::env(GATING_LEAST_BITS)
yosys techmap -map $here/gated_cells.v
# The gates and their output nets get names of their own, in the order that the pass made them, and so do the
# inverters of low enables.
yosys rename -enumerate -pattern clock_gate_% t:sky130_fd_sc_hd__sdlclkp_1
yosys autoname t:sky130_fd_sc_hd__sdlclkp_1
yosys rename -enumerate -pattern enable_inverter_% t:sky130_fd_sc_hd__inv_1 n:\$* %i
yosys autoname t:sky130_fd_sc_hd__inv_1 n:enable_inverter_* %i
# The tied test enables take one tie cell, as the rest of the netlist does.
yosys hilomap -singleton -locell sky130_fd_sc_hd__conb_1 LO -hicell sky130_fd_sc_hd__conb_1 HI
yosys rename -enumerate -pattern clock_gate_tie_% t:sky130_fd_sc_hd__conb_1 n:\$* %i
yosys autoname t:sky130_fd_sc_hd__conb_1
yosys select -assert-none t:\$*
yosys stat
yosys write_verilog -noattr -noexpr $::env(GATING_OUTPUT)
