# Gangkhar-PTU

Gangkhar-PTU is the preamble-tracking and RMARKER timestamp unit of a UWB
secure-ranging transceiver. It derotates six 6-bit I/Q samples per 83.2 MHz
cycle, tracks the length-127 preamble with a carrier phase-locked loop and a
code delay-locked loop, accumulates up to 256 symbols into six 256 x 32 SRAM
banks, correlates a 96-tap window around the tracked peak into a seventh SRAM,
interpolates the first path and stamps receive and transmit RMARKERs in 40-bit
system time. It is one flat sky130hd block, `ptu`, with clocks `smp`, `sys`,
`ref` and `test`, and modes `func` and `shift`.

![Routed layout of ptu: six accumulator banks in two rows, the tap buffer at the south-east, the front end in the west band](runs/layout.png)

**Sign-off passed.** `make signoff` from a fresh clone at 05de099, with an
empty build folder, rebuilt every stage to GDS, passed the project's own tree,
scan shift and four-state checks, and gave `SIGNOFF PASS` on all 30 checks of
the sign-off command (runs/signoff_full.rst). Nothing is pending. Figures that
rest on the SRAM's typical-only view (its timing, the power and the IR drop)
are estimates.

## Targets and measured results

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Lag accumulators L | 8 to 32, filling every batch | 12 | `make bench`, workload run |
| Result latency after the delimiter | 24,400/L + 200 = 2,233 cycles | 2,128 cycles | `make bench`, workload run |
| Loop update, last sample to corrected phase and bin pointer | 11 cycles | 9 cycles | `make bench`, every case run |
| Sampling resumed after lock | 64 ref cycles | 23 ref cycles | `make bench`, stops and lock runs |
| 100 stops and restarts per stoppable domain in 40,000 cycles | no runt, no packet lost or repeated, equal to the model | passes | `make bench`, stops run |
| Setup and hold at ss, tt and ff, both modes | no negative slack | setup +0.350 ns, hold +0.058 ns | full sign-off at 05de099 |
| smp insertion and skew at ss | 4.0 ns, 0.7 ns | 3.10 to 3.51 ns, 0.41 ns | `make tree-check` in `make signoff` at 05de099 |
| sys and ref insertion and skew at ss | 3.5 ns, 0.6 ns | sys 2.30 ns, 0.08 ns; ref 1.62 ns, 0.02 ns | `make tree-check` in `make signoff` at 05de099 |
| Static IR drop per rail at ss | 2.5% | 0.33% (5.4 mV) at 108.5 mW | full sign-off at 05de099 |
| DRC, LVS, antennas, routing | clean | clean | full sign-off at 05de099 |
| Placed cells (estimate) | about 38,000 | 40,508 (sign-off count, without taps and fill) | full sign-off at 05de099 |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 18 of 20 | full sign-off at 05de099, and CI |
| RTL coverage | 90% lines and branches | 97.0% lines, 96.1% branches | full sign-off at 05de099, and CI |

Bench figures are from the commit that last changed this table; flow figures
name their run in `runs/runs.rst`.

## Test command

    make ci

CI runs it from a clean clone (`.ci/run`). It regenerates the test cases and
compares them, runs the sign-off command's lock, design, bench, coverage and
mutant checks, synthesizes and places the block with its flow checks and the
floorplan check (which is also shown failing on a flipped macro), and runs the
sign-off command's early checks on the placed DEF, then proves the placed
netlist equal to the RTL, runs the four-state simulations and the scan shift
simulation, and shows each own check failing on a bad input. It takes about a
quarter of an hour on 15 cores.

Other targets:

| Target | Does |
|---|---|
| `make bench` | builds the testbench and runs its ten runs |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `gds` | the flow, stage by stage, each redone only when its inputs' content changes |
| `make units` | runs the unit testbenches of the FIFO, clock control, control path and channel estimator |
| `make eco` | repairs the routed database as a scripted stage, when any slack or electrical limit needs it |
| `make equiv` | proves the placed netlist, with its scan chains, equal to the RTL |
| `make fourstate`, `make fourstate-netlist` | four-state simulation in which no control output may be unknown after reset |
| `make tree-check` | insertion and skew of every clock at ss and ff on the routed layout |
| `make scan-check` | shifts a pattern through all 16 scan chains of the routed netlist |
| `make handoff` | GDS, LEF, ss and ff Liberty, netlist, SPEF and the SDC of each mode, in `build/handoff/` |
| `make signoff` | rebuilds every stage to GDS, runs the own checks and then the whole sign-off |

## Tools

The project needs:

- the sign-off command `signoff`, which alone decides sign-off (only SIGNOFF
  PASS is signed off),
- the open tools that it and the flow call: OpenROAD and OpenSTA, Yosys,
  Verilator, KLayout, Magic and Netgen,
- Python 3 for the reference model, Tcl, GNU make, `bc` and `time`,
- the sky130A PDK with `sky130_fd_sc_hd` and `sky130_sram_macros`.

Synthesis, place and route, simulation and equivalence checking use the tools
that `tools/README.rst` names, with their versions and the step each runs.
Everything that names them is in `tools/`.

## Layout of the repository

| Folder | Holds |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `tb/` | the self-checking testbench |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | generated stimulus and expected results |
| `constraints/` | the SDC of each mode |
| `flow/` | floorplan, power grid, placement, scan, clock tree, routing and ECO scripts |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | the specification, the interface notes, the design review table, verification and integration notes |
| `runs/` | the table of runs, run records, the layout picture |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## RTL freeze

The RTL is frozen at commit 998468d. The floorplan sizes the core from the
synthesized cell area and the seven SRAMs at 46% starting utilization in a 2:1
rectangle: the core is 2,714.46 by 1,357.28 um (3,684,282 um²), and the die is
2,734.70 by 1,379.04 um, 3,771,261 um². A later RTL change needs a reason from a
report, a review or a failing test.

## Status

Closed: the specification and interface notes, the reference model and cases,
the full RTL at L = 12, the testbench with every run passing, mutants and
coverage in CI, the flow through placement in CI with its checks, and the full
layout to GDS with its sign-off and hand-off views (`make handoff`).

Open: the placed cell count (40,508) lies above the estimate of 38,000, for the
reasons in runs/lag_count.rst. Three mutants survive that no test at the ports
reaches in the run time (doc/verification.rst). The ff skew of the smp tree is
measured, not designed, since the groups are balanced at ss.

Flat timing across a hierarchy does not apply, since `ptu` is one flat level.
The tests use seeded ternary test codes with the structure of the standard's
length-127 codes, not the codes of IEEE 802.15.4z itself; the block loads any
code.
