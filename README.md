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

**Signed off, release 1.0.** `make signoff` at 2bf537f rebuilt the layout under
the frozen outline, passed the project's own tree, trunk, scan shift and
four-state checks, and gave `SIGNOFF PASS ptu: 31 passed` (runs/signoff_frozen.rst).
The release run, `make signoff` and the sign-off command's release bars from a
clean clone at the commit tagged `v1.0`, is recorded in runs/runs.rst. Nothing is pending.
Figures that rest on the SRAM's typical-only view (its timing, the power and
the IR drop) are estimates.

## Targets and measured results

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Lag accumulators L | 8 to 32, filling every batch | 12 | `make bench`, workload run |
| Result latency after the delimiter | 24,400/L + 200 = 2,233 cycles | 2,128 cycles | `make bench`, workload run |
| Loop update, last sample to corrected phase and bin pointer | 11 cycles | 9 cycles | `make bench`, every case run |
| Sampling resumed after lock | 64 ref cycles | 23 ref cycles | `make bench`, stops and lock runs |
| 100 stops and restarts per stoppable domain in 40,000 cycles | no runt, no packet lost or repeated, equal to the model | passes | `make bench`, stops run |
| Setup and hold at ss, tt and ff, both modes | no negative slack | setup +0.281 ns, hold +0.049 ns | full sign-off at 2bf537f |
| smp insertion and skew at ss | 4.0 ns, 0.7 ns | 3.18 to 3.52 ns, 0.35 ns | `make tree-check` in `make signoff` at 2bf537f |
| sys and ref insertion and skew at ss | 3.5 ns, 0.6 ns | sys 2.37 ns, 0.08 ns; ref 1.58 ns, 0.01 ns | `make tree-check` in `make signoff` at 2bf537f |
| smp trunk edge at ss | 0.50 ns | 0.47 ns | `make trunk-report` in `make signoff` at 2bf537f |
| Die area, frozen outline | 3,771,000 to 3,771,300 um² | 3,771,261 um² | full sign-off at 2bf537f |
| Static IR drop per rail at ss | 2.5% | 0.34% (5.4 mV) at 108.6 mW | full sign-off at 2bf537f |
| DRC, LVS, antennas, routing | clean | clean | full sign-off at 2bf537f |
| Placed cells (estimate) | about 38,000 | 40,459 (sign-off count, without taps and fill) | full sign-off at 2bf537f |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 18 of 20 | full sign-off at 2bf537f, and CI |
| RTL coverage | 90% lines and branches | 97.0% lines, 96.1% branches | full sign-off at 2bf537f, and CI |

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
simulation, and shows each own check failing on a bad input, the equivalence
job among them on a reference with an x. It took about six minutes on 15 cores.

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
| `make trunk-report` | length, layers, rule and edge of every smp trunk net at ss and ff, failing over 0.50 ns at ss |
| `make cell-causes` | counts the placed cells by the step of the flow that added them |
| `make test-checks`, `make test-equiv-x`, `make test-floorplan-check` | show the own checks failing on a bad input each |
| `make check-floorplan` | holds the placed design to the frozen outline and the SRAM positions |
| `make picture` | draws the routed layout into `build/flow/layout.png` |
| `make power-sources` | lists the supply feed points of the floorplan for the sign-off configuration |
| `make signoff-early`, `make signoff-function` | the sign-off command's early checks on the placed DEF, and its function checks |
| `make handoff` | GDS, LEF, ss and ff Liberty, both netlists, a SPEF for each RC corner and the SDC of each mode, in `build/handoff/` |
| `make signoff` | rebuilds every stage to GDS, builds the hand-off views, runs the own checks and then the whole sign-off |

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
| `tests/cases/` | generated stimulus and expected results, and the equivalence job's bad input |
| `tests/faults/` | the block's own faults, as patches that sign-off plants |
| `constraints/` | the SDC of each mode |
| `flow/` | floorplan, power grid, placement, scan, clock tree, routing and ECO scripts |
| `signoff/` | the sign-off configuration and the locked limits |
| `handoff/` | the committed LEF, ss and ff Liberty and SDC views that the top reads, checked against `make handoff` by sign-off |
| `doc/` | the specification, the interface notes, the design review table, verification and integration notes |
| `runs/` | the table of runs, run records, the layout picture |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## RTL freeze

The RTL was frozen at commit 998468d, together with the outline: a core of
2,714.46 by 1,357.28 um and a die of 2,734.70 by 1,379.04 um (3,771,261 um²),
sized from the cell area at the freeze and the seven SRAMs at 46% starting
utilization in a 2:1 rectangle. The floorplan script holds these numbers, and
the floorplan check fails any layout with another outline. The derivation is in
the specification (Floorplan). One change has been made under the freeze: the
window correlator reads its captures through a zero-padded copy, because at
L = 12 its write index could read past their end (design review, R4-2). The
FIFO and clock control also gained assertions of their Gray code and clear
order, which synthesis drops. A later RTL change needs a reason from a report,
a review or a failing test.

## Release 1.0

Release 1.0 is the block as the transceiver top takes it: the RTL at L = 12
under the frozen outline, the routed layout with the repeated smp trunk, and
the hand-off views of `make handoff` (doc/integration.rst). Its figures come
from the full sign-off at 2bf537f, whose layout the release commit rebuilds
unchanged, and it is tagged `v1.0`.

- Signed off: function, logic, layout, decks and timing in both modes at ss, tt
  and ff, the committed hand-off views against the rebuilt ones, the block's
  three faults, and the own tree, trunk, scan shift and four-state checks in
  `make signoff`. The equivalence proof of the placed netlist runs in CI.
- Estimates: power, IR drop and SRAM timing rest on the SRAM's typical-only
  view. The configuration charges the tap buffer 5 mW where the requirement
  gives 2 mW.
- Not checked: crosstalk, and density under the top's fill.
- Open: nothing is pending. The weaknesses below stay listed.

## Status

Closed: the specification and interface notes, the reference model and cases,
the full RTL at L = 12, the testbench with every run passing, mutants and
coverage in CI, the flow through placement in CI with its checks, the full
layout to GDS under the frozen outline with its sign-off, the hand-off views
and the integration notes.

Open weaknesses, none of them failing a check:

- The placed cell count (40,459) lies above the estimate of 38,000, for the
  reasons in runs/lag_count.rst.
- Three mutants survive that no test at the ports reaches in the run time
  (doc/verification.rst).
- The ff skew of the smp tree is measured, not designed, since the groups are
  balanced at ss.
- The four-state simulation of the synthesized netlist leaves four outputs
  unknown after reset (doc/verification.rst, Four-state reset); the RTL run and
  the gate-level runs of sign-off pass.
- The ss Liberty view gives `smp_clk` a minimum period of 11.91 ns, which we
  have not traced to a path (doc/integration.rst).

Flat timing across a hierarchy does not apply, since `ptu` is one flat level.
The tests use seeded ternary test codes with the structure of the standard's
length-127 codes, not the codes of IEEE 802.15.4z itself; the block loads any
code.
