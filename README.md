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

**Signed off, release 1.1.** Release 1.1 is release 1.0 with ECO 1, which ends
every scan chain on a register with a reset so that the routed netlist leaves
reset with every output known in four-state simulation. `make signoff` at
3cf75e7 rebuilt release 1.0 unchanged, ran ECO 1 on its routed database, passed
the project's own checks on both and gave `SIGNOFF PASS ptu: 30 passed` and
`SIGNOFF PASS ptu_eco1: 32 passed` (runs/eco1.rst). The release run from a
clean clone at the commit tagged `v1.1` is recorded in runs/runs.rst. Nothing
is pending. Figures that rest on the SRAM's typical-only view (its timing, the
power and the IR drop) are estimates.

**Testbench after release 1.1.** The testbench has three new runs, which catch
two of the three mutants that release 1.1 left alive and cover the review
cases E1-1 and E1-2. The RTL, constraints and layouts are those of release 1.1.
`make signoff` from a clean clone at 8f5c0cb gave `SIGNOFF PASS ptu: 31
passed` and `SIGNOFF PASS ptu_eco1: 33 passed`, with 30 of 30 mutants caught
over all modules and 19 of 20 in control logic on both, against 29 and 18
before (runs/bench_runs_after_1_1.rst). The same run from a clean clone at
e18ff40 gave the same verdicts and figures. The mutant that survives, the lost
reset of `lock_fail`, has a proof that it changes no output.

## Targets and measured results

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Lag accumulators L | 8 to 32, filling every batch | 12 | `make bench`, workload run |
| Result latency after the delimiter | 24,400/L + 200 = 2,233 cycles | 2,128 cycles | `make bench`, workload run |
| Loop update, last sample to corrected phase and bin pointer | 11 cycles | 9 cycles | `make bench`, every case run |
| Sampling resumed after lock | 64 ref cycles | 23 ref cycles | `make bench`, stops, lock and lockpor runs |
| 100 stops and restarts per stoppable domain in 40,000 cycles | no runt, no packet lost or repeated, equal to the model | passes | `make bench`, stops run |
| Setup and hold at ss, tt and ff, both modes | no negative slack | setup +0.282 ns, hold +0.049 ns | full sign-off of ECO 1 at 3cf75e7 |
| smp insertion and skew at ss | 4.0 ns, 0.7 ns | 3.18 to 3.52 ns, 0.35 ns | `make eco1-tree-check` in `make signoff` at 3cf75e7 |
| sys and ref insertion and skew at ss | 3.5 ns, 0.6 ns | sys 2.37 ns, 0.08 ns; ref 1.58 ns, 0.01 ns | `make eco1-tree-check` in `make signoff` at 3cf75e7 |
| smp trunk edge at ss | 0.50 ns | 0.47 ns | `make eco1-trunk-report` in `make signoff` at 3cf75e7 |
| Die area, frozen outline | 3,771,000 to 3,771,300 um² | 3,771,261 um² | full sign-off of ECO 1 at 3cf75e7 |
| Static IR drop per rail at ss | 2.5% | 0.34% (5.4 mV) at 108.6 mW | full sign-off of ECO 1 at 3cf75e7 |
| DRC, LVS, antennas, routing | clean | clean | full sign-off of ECO 1 at 3cf75e7 |
| No unknown output after reset, four states, routed netlist | none | none (release 1.0: 14 `scan_out` bits) | `make fourstate-eco1`, `make test-fourstate-release` at 3cf75e7 |
| ECO 1 size (the specification's plan) | at most 16 cells added, 0 removed or moved, 300 nets rerouted | 5 added, 0 removed or moved, 19 resized, 102 rerouted | full sign-off of ECO 1 at 3cf75e7 |
| Placed cells (estimate) | about 38,000 | 40,464 (sign-off count, without taps and fill) | full sign-off of ECO 1 at 3cf75e7 |
| Mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 | `make signoff` from a clean clone at 8f5c0cb, both configurations, and CI |
| RTL coverage | 90% lines and branches | 97.3% lines, 96.3% branches | `make signoff` from a clean clone at 8f5c0cb, and CI |

Bench figures without a run named are from the commit that last changed this
table; flow figures name their run in `runs/runs.rst`. Release 1.0's own figures are in its
run notes (runs/signoff_frozen.rst).

## Test command

    make ci

CI runs it from a clean clone (`.ci/run`). It regenerates the test cases and
compares them, runs the sign-off command's lock, design, bench, coverage and
mutant checks and the lock, design and bench checks of the ECO 1
configuration, synthesizes and places the block with its flow checks and the
floorplan check (which is also shown failing on a flipped macro), and runs the
sign-off command's early checks on the placed DEF, then proves the placed
netlist equal to the RTL, runs the four-state simulations (with the ECO's
testbench on the synthesized netlist too) and the scan shift simulation, and
shows each own check failing on a bad input, the equivalence job among them on
a reference with an x and the power-up runs on a broken copy. It also proves
that the lost reset of `lock_fail` changes no output and shows that proof
failing on a mutant that does. It took about seven minutes on 15 cores.

Other targets:

| Target | Does |
|---|---|
| `make bench` | builds the testbench and runs its twelve runs |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `gds` | the flow, stage by stage, each redone only when its inputs' content changes |
| `make units` | runs the unit testbenches of the FIFO, clock control, control path and channel estimator |
| `make eco` | repairs the routed database as a scripted stage, when any slack or electrical limit needs it |
| `make equiv` | proves the placed netlist, with its scan chains, equal to the RTL |
| `make fourstate`, `make fourstate-netlist` | four-state simulation in which no control output may be unknown after reset |
| `make eco1` | ECO 1 on the routed database of release 1.0, into `build/eco1/` |
| `make eco1-checks` | the tree, trunk and scan checks on ECO 1's layout, its four-state runs, release 1.0's failing routed run, and the power-up runs |
| `make powerup`, `make test-powerup` | power-up in two states from chosen start values of the registers without reset, and its failing copy |
| `make proof-lock-fail`, `make test-proof-lock-fail` | proves that the lost reset of `lock_fail` changes no output of the clock and reset control, and shows the proof failing on a mutant that does |
| `make tree-check` | insertion and skew of every clock at ss and ff on the routed layout |
| `make scan-check` | shifts a pattern through all 16 scan chains of the routed netlist |
| `make trunk-report` | length, layers, rule and edge of every smp trunk net at ss and ff, failing over 0.50 ns at ss |
| `make cell-causes` | counts the placed cells by the step of the flow that added them |
| `make test-checks`, `make test-equiv-x`, `make test-floorplan-check` | show the own checks failing on a bad input each |
| `make check-floorplan` | holds the placed design to the frozen outline and the SRAM positions |
| `make picture` | draws ECO 1's routed layout into `build/eco1/layout.png` |
| `make power-sources` | lists the supply feed points of the floorplan for the sign-off configuration |
| `make signoff-early`, `make signoff-function` | the sign-off command's early checks on the placed DEF, and its function checks |
| `make handoff` | GDS, LEF, ss and ff Liberty, both netlists, a SPEF for each RC corner and the SDC of each mode, from ECO 1's layout, in `build/handoff/` |
| `make signoff` | rebuilds release 1.0 to GDS, runs ECO 1 on it, builds the hand-off views, runs the own checks of both and then the whole sign-off of both configurations |

## Tools

The project needs:

- the sign-off command `signoff`, which alone decides sign-off (only SIGNOFF
  PASS is signed off),
- the open tools that it and the flow call: OpenROAD and OpenSTA, Yosys,
  Verilator, KLayout, Magic and Netgen, and SymbiYosys for the `lock_fail`
  proof,
- Python 3 for the reference model, Tcl, GNU make, `bc` and `time`,
- the sky130A PDK with `sky130_fd_sc_hd` and `sky130_sram_macros`,
- GNU `patch`, which applies the ECO's testbench patch.

Synthesis, place and route, simulation and equivalence checking use the tools
that `tools/README.rst` names, with their versions and the step each runs.
Everything that names them is in `tools/`.

## Layout of the repository

| Folder | Holds |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `tb/` | the self-checking testbench |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | generated stimulus and expected results, the equivalence job's bad input and the power-up start values |
| `tests/faults/` | the block's own faults, as patches that sign-off plants |
| `tests/proofs/` | the proof that the lost reset of `lock_fail` changes no output, and its failing mutant |
| `constraints/` | the SDC of each mode |
| `flow/` | floorplan, power grid, placement, scan, clock tree, routing and ECO scripts |
| `eco/` | ECO 1: its layout script, its make files and its testbench patch |
| `signoff/` | the sign-off configurations of release 1.0 and of ECO 1, and the locked limits |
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

## Release 1.1

Release 1.1 is release 1.0 with ECO 1, as the transceiver top takes it now:
the same RTL, constraints and layout scripts, so that make rebuilds release
1.0, and ECO 1 as a script on its routed database (doc/spec.rst, ECO 1). Its
figures come from `make signoff` at 3cf75e7 (runs/eco1.rst), which the
release commit rebuilds unchanged, and it is tagged `v1.1`.

- What changed: 14 scan chains end on a register with a reset, 5 buffers were
  added and 19 registers resized in place, and 102 nets were routed again.
  Scan patterns must be generated for the new chain order. The hand-off views
  come from ECO 1's layout. The four-state notes were corrected: the
  synthesized netlist has passed since the RTL freeze, and release 1.0 failed
  only at the routed netlist, on `scan_out` (runs/eco1_cause.rst).
- Signed off: both configurations, each with every check of release 1.0, and
  for ECO 1 the frozen pins, pin order, outline, clock trees and placement of
  release 1.0, the ECO's size goals, the committed views against the rebuilt
  ones and the block's three faults; the own tree, trunk, scan shift,
  four-state and power-up checks on both layouts.
- Estimates: power, IR drop and SRAM timing rest on the SRAM's typical-only
  view. The configuration charges the tap buffer 5 mW where the requirement
  gives 2 mW.
- Not checked: crosstalk, density under the top's fill, and scan patterns
  (the project has no pattern generator; the shift simulation covers the
  chains).
- Open: nothing is pending. The weaknesses below stay listed.

Release 1.0 stays buildable at its tag: `git checkout v1.0` and `make signoff`
rebuild it with its own configuration.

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
and the integration notes, ECO 1 with its own sign-off, and the runs that
catch the mutants left by release 1.1 and cover review cases E1-1 and E1-2.

Open weaknesses, none of them failing a check:

- The placed cell count (40,464) lies above the estimate of 38,000, for the
  reasons in runs/lag_count.rst.
- One mutant survives, the lost reset of `lock_fail`, which a proof shows to
  change no output of the clock and reset control in functional mode
  (doc/verification.rst, Mutants). That nothing else reads the flag was read
  from the RTL, not proved, and shift mode is outside the proof.
- The ff skew of the smp tree is measured, not designed, since the groups are
  balanced at ss.
- The ss Liberty view gives `smp_clk` a minimum period of 11.90 ns, set by a
  window correlator path on the hand-off SPEF, which is heavier than sign-off's
  extraction; sign-off's parasitics give 11.62 ns (doc/integration.rst).
- After an `smp` reset, `cfg_ready` may take words for up to 3 `sys` edges.
  They are counted as lost and never executed, which the smpreset run checks
  at 24 phases (design review, E1-1).

Flat timing across a hierarchy does not apply, since `ptu` is one flat level.
The tests use seeded ternary test codes with the structure of the standard's
length-127 codes, not the codes of IEEE 802.15.4z itself; the block loads any
code.
