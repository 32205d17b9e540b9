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

**Release 1.10, signed off (`SIGNOFF PASS`).** Release 1.10 fixes two faults of
release 1.9 at the ports, at their cause in the RTL: after a loss of lock, a
reception opened while `first_path` held the result of the one before it got no
failed result of its own, and failed results formed at two restarts left by
kind rather than in the order of their restarts. Each cut reception now ends
with its own failed result, and failed results leave in the order of their
restarts. It is a new layout inside the ports, pins, pin order and outline of
1.4 to 1.9, with 36,970 placed cells without spares, taps and fill and
466,303 um² of cell area (targets 37,229 and 473,318 um²), and draws 97.84 mW
at ss on the workload (goal 99.0 mW). The run record is runs/release_1_10.rst.
Figures that rest on the SRAM's typical-only view (its timing, the power and
the IR drop) are estimates.

Releases 1.0 to 1.9 stay buildable at their commits daa4e04, d64bfef, c988348,
4b6ffef, 1a1ed64, 22304d6, f395d3f, 20d6848, 78596cd and 2003180, tagged `v1.0`
to `v1.9`; all but 1.2, which missed its power goal, and 1.6, open on its area
goal and cell count, were signed off. The head signs off release 1.10 only
(`signoff/ptu_1_10.toml`). `make start` rebuilds the routed layout of 1.4 from
its commit, against which sign-off holds the frozen ports, pins, pin order and
outline of 1.10, as 1.5 to 1.9 kept them.

## Targets and measured results

Flow figures of release 1.10 are from `make signoff THREADS=8` at aaede96 in a
clean clone (runs/release_1_10.rst), and so are the bench figures, from the
sign-off's own runs.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Lag accumulators L | 8 to 32, filling every batch | 12, the channel estimator's `LAGS` | `make bench`, workload run; `make lag-count` holds the bench's figure to the RTL |
| Result latency after the delimiter | 24,400/L + 200 = 2,233 cycles | 2,131 cycles (1.8: 2,131) | `make bench`, workload run |
| Loop update, last sample to corrected phase and bin pointer | 11 cycles | 9 cycles | `make bench`, every case run |
| Sampling resumed after lock | 64 ref cycles | at most 23 ref cycles (22 in the figure that sign-off records) | `make bench`, stops, lock and lockpor runs |
| 100 stops and restarts per stoppable domain in 40,000 cycles | no runt, no packet lost or repeated, equal to the model | passes | `make bench`, stops run |
| Setup and hold at ss, tt and ff, both modes | no negative slack | setup +0.131 ns, hold +0.047 ns | sign-off in `make signoff` |
| smp insertion and skew at ss | 4.0 ns, 0.7 ns | 3.27 to 3.91 ns, 0.644 ns | `make tree-check` in `make signoff` |
| sys and ref insertion and skew at ss (1.4: skew 0.15 ns) | 3.5 ns, 0.6 ns | sys 1.98 ns, 0.127 ns; ref 1.93 ns, 0.038 ns | `make tree-check` in `make signoff` |
| smp trunk edge at ss | 0.50 ns | 0.46 ns | `make trunk-report` in `make signoff` |
| `run_mark` clear margins at ss and ff (1.6) | 38 ns | release 49.8 ns, assertion 63.0 ns at ss | `make run-mark-margin` in `make signoff` |
| Die area, frozen outline, pins and pin order | as releases 1.4 to 1.9 | unchanged | sign-off `frozen` against 1.4 rebuilt |
| Time order across the wrap and time valid across a stop (1.5) | F1 and F2 fixed | `wrap`, `stoptime` and `wrapnear` pass; each fails on 1.4 | `make bench`, `make units`, `make bench-netlists` |
| A transmit result that waits for room, and a writer's reset on the FIFOs (1.8) | F3 and F4 fixed | the transmit, cut and `last_word_reset` unit cases pass; each fails on 1.7 | `make units`, sign-off `faults` |
| Failed results after a restart ahead of every result formed after it (1.9) | fixed, numbered from 0 | `lock_loss_order` passes its 14 variants; 10 of them fail on 1.8 | `make units`, sign-off `faults` |
| A failed result for each cut reception, and failed results in the order of their restarts (1.10) | fixed | `lock_loss_receptions` passes its 8 variants and `lock_loss_restarts` its 6; all but one control fail on 1.9 | `make units`, sign-off `faults` |
| Clock gates on registers with a reset (1.6) | every set whose enable the gating step finds on its own clock and whose copies pay | 1,277 registers with an enable and a reset held, 330 of them with their hold logic rebuilt | `make gated` |
| Static IR drop per rail at ss | 2.5% | 0.32% (5.2 mV) at 97.84 mW | sign-off in `make signoff` |
| DRC, LVS, antennas, routing | clean | clean | sign-off in `make signoff` |
| No unknown output after reset, four states, routed netlist | none | none (release 1.0: `scan_out`) | `make fourstate-routed`, `make test-fourstate-routed` |
| Placed cells without spares, taps and fill (1.6) | at most 37,229 | 36,970 (1.9: 36,239) | `make cell-causes-check` |
| Hold repair cells (1.4) | at most 437 | 351 (1.9: 333) | `make cell-causes-check` |
| Cell area (1.6 goal) | at most 473,318 um² | 466,303 um² (1.9: 469,399) | sign-off `goals` |
| Power at ss on the workload (1.6 goal) | at most 99.0 mW | 97.84 mW (1.9: 98.74) | sign-off `goals` |
| Worst setup slack at ss (1.7 goal) | at least 0.10 ns | 0.131 ns (1.9: 0.294) | sign-off `goals` |
| Global-route edges over their reserve before detailed routing (1.7) | none | none in the route stage and the ECO (1.6: 81) | `make route-overflow-check` |
| Scan chains (1.4) | 16, the scan flops shared out to within one, a lockup latch at every change of domain | 14 of 493 and 2 of 494 (7,890 flops), 2 latches (1.3: longest 920) | `make scan-check`, `make lockup-timing` |
| Clock gates | on every set of at least 4 registers whose enable starts on its own clock and whose copies pay at their duty, test enables on `scan_en` | 84 gates, 135 placed, 3,316 registers | `make gated`, `make scan-check` |
| Spare cells | about 1% of the placed cells, a cluster within the stated distance of every register | 418 in 38 clusters, all free, every register within 302 um of a cluster (bound 320) | `make spare-report` |
| Mutants caught | 85% of 30, 70% of 20 in control | 100% of all, 85% in control | sign-off in `make signoff`, and CI |
| RTL coverage | 90% lines and branches | 97.3% lines, 96.0% branches by the bench's own runs | sign-off in `make signoff`, and CI |

Bench figures without a run named are from the commit that last changed this
table; flow figures name their run in `runs/runs.rst`. Release 1.0 to 1.5
figures are in their run notes (runs/signoff_frozen.rst, runs/eco1.rst,
runs/release_1_2.rst, runs/release_1_3.rst, runs/release_1_4.rst,
runs/release_1_5.rst).

## Test command

    make ci

CI runs it from a clean clone (`.ci/run`). It checks that `rtl/` is the RTL of
release 1.10 (and sees that check fail on a changed copy), regenerates the test
cases and compares them, runs the unit testbenches (the run that presets
system time near the wrap among them), runs the sign-off command's lock,
design, bench, coverage and mutant checks on the release 1.10 configuration,
holds the lag count that the bench prints to the RTL's (and sees that check
fail on a copy with another count), synthesizes the block, gates
its clocks and places it with its flow checks and the floorplan and scan check
(which is also shown failing on a flipped macro, a changed outline and a
bypassed lockup latch), and runs the sign-off command's early
checks on the placed DEF, then proves the synthesized netlist equal to the RTL
and the gated and placed netlists equal to it in a chain (and sees the proof of
the gated netlist fail where covered registers lose their hold logic), runs the
four-state simulations (with the routed-netlist testbench on the synthesized
netlist too) and the scan shift simulation, and shows each own check failing
on a bad input, the equivalence job among them on a reference with an x and
the power-up runs on a broken copy. It also proves that the lost reset of
`lock_fail` changes no output and shows that proof failing on a mutant that
does. It took about 11 minutes on 15 cores at c6d2bdd.

Other targets:

| Target | Does |
|---|---|
| `make bench`, `make bench-NAME` | builds the testbench and runs its fourteen runs, or the run `+test=NAME` alone |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make synth`, `gated`, `floorplan`, `place`, `cts`, `route`, `gds` | the flow, stage by stage, each redone only when its inputs' content changes; `gated` adds the clock gates and lists them with their enables |
| `make units`, `make unit-NAME` | runs the unit testbenches of the FIFO, clock control, control path and channel estimator and the `wrapnear` run with system time preset near the wrap, or `tests/units/run_NAME.sh` alone |
| `make eco` | repairs the routed database as a scripted stage, when any slack or electrical limit needs it |
| `make start` | rebuilds the routed layout and netlist of release 1.4 from its commit into `build/release_1_4/` |
| `make layout` | the layout to GDS in `build/flow/`, as `make gds` |
| `make bench-netlists`, `make test-bench-netlists` | the `wrap` and `stoptime` runs on the gated and the routed netlist, and on the routed netlist of 1.4, where both must fail |
| `make run-mark-margin`, `make test-run-mark-margin` | the recovery and removal margins of `run_mark`'s clear at ss and ff on the hand-off views, failing under 38 ns, and a delayed clear as its failing case |
| `make rtl-unchanged`, `make test-rtl-unchanged`, `make rtl-hashes` | checks `rtl/` against the hashes of release 1.10 in `tests/cases/rtl_1_10.sha256`, shows the check failing on a changed copy, and writes the hashes from the commit of that RTL |
| `make lag-count`, `make test-lag-count` | elaborates `rtl/` and fails unless the channel estimator's `LAGS` equals the `lag_accumulators` figure of the bench's workload run (the function sign-off's by default), and shows the check failing on a copy with `LAGS` 24 and on a missing log |
| `make pin-table` | remakes `flow/pins.tsv`, the pins of releases 1.2 and 1.3 that the floorplan places, from the layout of 1.3 |
| `make ungated-sets` | writes `synth/ungated_sets.tsv`, the sets whose gate copies would cost more than they save, from the duty of a netlist that gates every allowed set |
| `make equiv`, `make equiv-netlist` | prove the synthesized netlist equal to the RTL and the gated one equal to it, and the placed netlist, with its scan chains and gate copies, equal to the gated one |
| `make enable-duty` | runs the workload on the gated netlist and gives each gate's enable duty and each SRAM port's accesses |
| `make power-classes` | splits sign-off's power of each instance by class of cell |
| `make fourstate`, `make fourstate-netlist` | four-state simulation in which no control output may be unknown after reset |
| `make fourstate-routed`, `make fourstate-routed-synth`, `make test-fourstate-routed` | the same with the power-up order of the routed-netlist testbench, on the routed and synthesized netlists, and release 1.0's routed netlist as the failing case |
| `make powerup`, `make powerup-routed`, `make test-powerup` | power-up in two states from chosen start values of the registers without reset, and its failing copy |
| `make proof-lock-fail`, `make test-proof-lock-fail` | proves that the lost reset of `lock_fail` changes no output of the clock and reset control, and shows the proof failing on a mutant that does |
| `make tree-check` | insertion and skew of every clock at ss and ff on the routed layout |
| `make scan-check` | traces all 16 scan chains of the routed netlist, with their domains, latches and synchronizer stages, holds each to the scan flops over 16 rounded down or up, writes the chain table and shifts a pattern through every chain |
| `make scan-length` | each chain's wire length and links across clock gates on the placed database |
| `make lockup-timing` | shift-mode setup and hold into and out of each lockup latch at ss and ff |
| `make hold-classes`, `make clock-arrivals` | the hold cells by path class, and each domain's clock arrivals per mode and corner |
| `make scan-tree-report` | levels, polarity, slew, load and arrival of the `scan_en` and `test_mode` trees |
| `make spare-report` | the spare cells by kind and region, their ties and loads, and each register's distance to a cluster |
| `make trunk-report` | length, layers, rule and edge of every smp trunk net at ss and ff, failing over 0.50 ns at ss |
| `make cell-causes`, `make cell-causes-check` | counts the placed cells and their area by the step of the flow that added them, with the kinds of the cells kept from synthesis, and holds the count to 37,229 and the hold cells to 437 |
| `make route-overflow-check`, `make test-route-overflow-check` | fails on any global route of the route stage or the ECO that ends over its reserve, and shows the check failing on a route log with one such edge |
| `make test-hold-cofactors` | rebuilds the covered registers' hold logic on their hold gate's data and needs the equivalence of the gated netlist with the synthesized one to fail |
| `make test-checks`, `make test-equiv-x`, `make test-floorplan-check` | show the own checks failing on a bad input each |
| `make check-floorplan` | holds the placed design to the frozen outline and the SRAM positions |
| `make picture` | draws the released layout into `build/flow/layout.png` |
| `make power-sources` | lists the supply feed points of the floorplan for the sign-off configuration |
| `make signoff-early`, `make signoff-function` | the sign-off command's early checks on the placed DEF, and its function checks |
| `make handoff` | GDS, LEF, ss and ff Liberty, both netlists, a SPEF for each RC corner, the SDC of each mode and the scan chain table, from the released layout, in `build/handoff/` |
| `make signoff` | rebuilds release 1.4 as the start and releases 1.3 and 1.1 for failing cases, builds release 1.10 to GDS and its hand-off views, runs the own checks, the whole sign-off of the release 1.10 configuration and then the lag count check on its bench run |

## Tools

The project needs:

- the sign-off command `signoff`, which alone decides sign-off (only SIGNOFF
  PASS is signed off),
- the open tools that it and the flow call: OpenROAD and OpenSTA, Yosys
  (whose clock-gating pass gates the synthesized netlist, since synthesis makes
  no gate behind the test clock multiplexers), Verilator, KLayout, Magic and
  Netgen, and SymbiYosys for the `lock_fail` proof,
- Python 3 for the reference model, Tcl, GNU make, `bc` and `time`,
- the sky130A PDK with `sky130_fd_sc_hd` and `sky130_sram_macros`,
- GNU `patch`, which applies the routed-netlist testbench patch, git, which
  extracts release 1.4 for `make start` and releases 1.3 and 1.1 for failing
  cases, and `sha256sum` for the check of `rtl/`.

Synthesis, place and route, simulation and equivalence checking use the tools
that `tools/README.rst` names, with their versions and the step each runs.
Everything that names them is in `tools/`.

## Layout of the repository

| Folder | Holds |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `tb/` | the self-checking testbench |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | generated stimulus and expected results, the equivalence job's bad input, the power-up start values and the hashes of release 1.10's RTL |
| `tests/faults/` | the block's own faults, as patches that sign-off plants |
| `tests/proofs/` | the proof that the lost reset of `lock_fail` changes no output, and its failing mutant |
| `constraints/` | the SDC of each mode |
| `synth/` | the clock-gating step that follows synthesis, with its cell maps, the list of sets it leaves ungated and the mapping of rebuilt hold logic (the enable search, the gates ahead of enable flip-flops and the rebuild are `scripts/enable_cones.py`, `scripts/cover_gates.py` and `scripts/hold_cofactors.py`) |
| `flow/` | floorplan, pin table, power grid, placement, scan, clock gate copies, `scan_en` trees, spare cells, clock tree, routing and ECO scripts |
| `signoff/` | the sign-off configurations of releases 1.4 to 1.10, the locked limits and the pending list, which is empty |
| `handoff/` | the committed LEF, ss and ff Liberty, SDC views and scan chain table that the top reads, checked against `make handoff` by sign-off |
| `doc/` | the specification, the interface notes, the design review table, verification and integration notes |
| `runs/` | the table of runs, run records, the layout picture |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `eco/release_1_5/` | the spare-cell ECO of release 1.5, which later layouts do not need; no target or CI step reads it, and it runs at 22304d6 |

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
a review or a failing test. Release 1.5 changed `timestamp` for two faults at
the ports (F1, F2), and release 1.8 changed `timestamp`, `config_regs`,
`async_fifo` and `fifo_handshake` for two faults of the result path reported
against 1.7 (F3, F4; specification, Release 1.8), each with a unit test that
fails on 1.7. Release 1.9 changed `timestamp` so that the failed results of a
restart leave ahead of every result formed after it (specification, Release
1.9), with a unit test that fails on 1.8. Release 1.10 changed `config_regs`
and `timestamp` so that each reception cut by a loss of lock gets a failed
result and failed results leave in the order of their restarts
(specification, Release 1.10), with two unit tests that fail on 1.9.

## Release 1.10

Release 1.10 fixes two faults of the result path reported against release 1.9
(specification, Release 1.10). Its figures come from `make signoff` at aaede96
in a clean clone (runs/release_1_10.rst). It is tagged `v1.10`.

- What changed: `config_regs` counts the receptions between word 0 and their
  written result and the failed receive results, records for each waiting
  failed transmit result the failed receive results formed before it, and
  offers the writer only the oldest failed result; `timestamp` takes the one
  offered, whatever its kind. An ARM waits while four failed receive results
  wait. The ECO gives the setup slack beyond 0.3 ns back for area and power in
  its first round, holds the shift-mode delay cells on `test_clk` while it
  does, and repairs antennas on the detailed routes as well as on the global
  routes. Scan patterns and the chain table must come from the 1.10 netlist;
  the LEF keeps every pin and the outline (doc/integration.rst).
- Measured: 97.84 mW at ss on the workload (1.9: 98.74); 36,970 placed
  cells (36,239) and 466,303 um² (469,399), 351 hold cells (333); 84
  gates of synthesis, placed as 135, hold 3,316 registers; setup 0.131 ns at
  ss, hold 0.047 ns; `smp` skew 0.644 ns, `sys` 0.127 ns, `ref`
  0.038 ns at ss; no global-route edge over its reserve; result latency
  2,131 cycles (bound 2,233), loop update 9 cycles (11).
- Checked: every check of the configuration, with the goals of 99.0 mW,
  473,318 um² and 0.10 ns of setup slack, the frozen ports, pins, pin order
  and outline of release 1.4 rebuilt from its commit, equivalence of the
  routed netlist with the gated one and the RTL, the views and the block's 14
  faults, the two of 1.10 among them; the own checks on the new layout and the
  lag count check. From a clean clone at aaede96, with the locked limits
  beside it, `make signoff` gave `SIGNOFF PASS ptu_1_10: 32 passed; not
  applicable: levels, record` in 46 minutes and wrote the record.
  `signoff run signoff/ptu_1_10.toml --release` on that clone at c6d2bdd,
  after which only documents changed, gave `SIGNOFF PASS ptu_1_10: 33 passed;
  not applicable: levels` in 25 minutes, with the lock compared, nothing
  pending and the record check holding all 20 of its items. CI passed at
  c6d2bdd in 11 minutes.
- Not checked: the unit bench cannot stop `smp` itself, so each loss of lock
  is the core reset alone with `smp` running, and two variants run `sys` for
  the cycles in which they send commands during that reset; a `sys` reset held
  across the restart, which also keeps the result FIFO closed, is not run; the
  testbench of the block holds none of these cases; the runt of R16-1,
  crosstalk, scan patterns and a scan shift simulation with delays.

## Release 1.9

Release 1.9 fixes one fault of the result path reported against release 1.8
(specification, Release 1.9). Its figures come from `make signoff` at f73895a in
a clean clone (runs/release_1_9.rst). It is tagged `v1.9`.

- What changed: the writer of `timestamp` takes every failed result that waits
  ahead of a held transmit result, and each result takes its sequence number
  as the writer takes it, so after a loss of lock the failed results leave
  first, numbered from 0; a formed transmit result still moves to its register
  at once, so a TX behind it is taken 4 `smp` cycles after its strobe. The
  8-bit transmit sequence register goes. Placement aims at a density of 0.48
  and holds logic away from the south-west corner of `u_bank_3`, and the ECO
  keeps a clock cell's new size only where the whole domain's spread narrows.
  Scan patterns and the chain table must come from the 1.9 netlist; the LEF
  keeps every pin and the outline (doc/integration.rst).
- Measured: 98.74 mW at ss on the workload (1.8: 98.05); 36,239 placed cells
  (36,635) and 469,399 um² (470,649), 333 hold cells (362); 83 gates of
  synthesis, placed as 131, hold 3,288 registers; setup 0.294 ns at ss, hold
  0.058 ns; `smp` skew 0.558 ns, `sys` 0.141 ns, `ref` 0.038 ns at ss; no
  global-route edge over its reserve; result latency 2,131 cycles (bound
  2,233), loop update 9 cycles (11).
- Checked: every check of the configuration, with the goals of 99.0 mW,
  473,318 um² and 0.10 ns of setup slack, the frozen ports, pins, pin order
  and outline of release 1.4 rebuilt from its commit, equivalence of the
  routed netlist with the gated one and the RTL, the views and the block's
  twelve faults, the two of 1.9 among them; the own checks on the new layout
  and the lag count check. From a clean clone at f73895a, with the locked
  limits beside it, `make signoff` gave `SIGNOFF PASS ptu_1_9: 32 passed; not
  applicable: levels, record` in 45 minutes and wrote the record.
  `signoff run signoff/ptu_1_9.toml --release` on that clone at 4fb5447,
  after which only documents changed, gave `SIGNOFF PASS ptu_1_9: 33 passed;
  not applicable: levels` in 25 minutes, with the lock compared, nothing
  pending and the record check holding all 20 of its items. CI passed at
  4fb5447 in 10 minutes.
- Not checked: the unit bench cannot stop `smp` itself, so the loss of lock
  in `lock_loss_order` is the core reset alone with `smp` running; a `sys`
  reset held across the restart, which also keeps the result FIFO closed, is
  not run; the testbench of the block holds no such case; the runt of R16-1,
  crosstalk, scan patterns and a scan shift simulation with delays.

## Release 1.8

Release 1.8 fixes two faults of the result path reported against release 1.7,
planned in the specification (Release 1.8). Its figures come from `make
signoff` at 46a265c in a clean clone (runs/release_1_8.rst). It is tagged `v1.8`.

- What changed: `timestamp` keeps a formed transmit result in a register of its
  own and frees the compare as it moves there, and `config_regs` takes the next
  TX on that move; two transmit results may wait for room, and a loss of lock
  ends every TX taken and not yet written with a failed result (F3). Each
  packet FIFO reads a word only after its synchronized write pointer has
  passed two more reader registers with the writer's closing flag low, so a
  word that the writer's reset meets, or follows within a writer cycle, is
  dropped and counted with its packet and never read (F4). The scan chains
  share the 7,889 flops out to within one, and placement holds a band along
  each SRAM's pin edge free of logic until legalization. Scan patterns and the
  chain table must come from the 1.8 netlist; the LEF keeps every pin and the
  outline (doc/integration.rst).
- Measured: 98.05 mW at ss on the workload (1.7: 98.36); 36,635 placed cells
  (35,858) and 470,649 um² (469,354), 362 hold cells (400); 81 gates of
  synthesis, placed as 125, hold 3,310 registers; setup 0.143 ns at ss (the
  `fr_chip[1]` output), hold 0.069 ns at ff; `smp` skew 0.631 ns, `sys` 0.143
  ns, `ref` 0.063 ns at ss; no global-route edge over its reserve; result
  latency 2,131 cycles (bound 2,233), loop update 9 cycles (11).
- Checked: every check of the configuration, with the goals of 99.0 mW,
  473,318 um² and 0.10 ns of setup slack, the frozen ports, pins, pin order
  and outline of release 1.4 rebuilt from its commit, equivalence of the
  routed netlist with the gated one and the RTL, the views and the block's
  ten faults, the two of 1.8 among them; the own checks on the new layout and
  the lag count check. From a clean clone at 46a265c `make signoff` gave
  `SIGNOFF PASS ptu_1_8: 31 passed; not applicable: lock, levels, record` in
  51 minutes and wrote the record; that clone had no locked limits beside it
  to compare. `signoff run signoff/ptu_1_8.toml --release` on that
  clone at 361ab68 gave `SIGNOFF PASS ptu_1_8: 33 passed; not applicable:
  levels` in 26 minutes, with the lock compared, nothing pending and the
  record check holding all 20 of its items. CI passed at 46a265c and
  361ab68.
- Not checked: a word stored in part, which zero-delay simulation cannot make
  (the unit cases reset the writer after the write edge), and the arrival of
  the writer's closing flag within a reader cycle of the pointer, which the
  guard assumes and no check times; the runt of R16-1, crosstalk, scan patterns
  and a scan shift simulation with delays.

## Release 1.7

Release 1.7 recovers the area and cells of the gated design, planned in the
specification (Release 1.7) and reviewed on that plan (design review, R17-1 to
R17-13, with R16-A to R16-D on 1.6 as released). Its figures come from `make
signoff` at 3bedeb1 in a clean clone (runs/release_1_7.rst). It is tagged `v1.7`.

- What changed: synthesis at high effort (1,650 fewer cells from the same
  RTL); the gating step rebuilds the hold logic of 413 registers whose gate
  opens exactly on their enable, and keeps it, with D on its logic, where the
  enable sees another reset (R17-1); cells with slack beyond 0.3 ns after the
  tree are sized down; the `sys` root buffers stand beside their multiplexer
  inside the `sys` fence, which takes about 0.4 ns off every `sys` clock and
  gives `cfg_ready` its margin back (R16-C); the ECO sizes the clock cells on
  the paths of each domain's earliest and latest registers on its own
  extraction, repairs setup only on failing paths with 0.12 ns in hand, and
  routes every net again; global routing keeps a smaller reserve and the tree
  builder's clock nets no double spacing, and stays within its reserve
  (R16-B). The RTL is that of 1.5, which CI checks. Scan patterns and the
  chain table must come from the 1.7 netlist; the LEF keeps every pin and the
  outline (doc/integration.rst).
- Measured: 98.36 mW at ss on the workload (1.6: 98.37); 35,858 placed cells
  (37,453) and 469,354 um² (476,230), 400 hold cells (375); 82 gates of
  synthesis, placed as 130, hold 3,234 registers; setup 0.172 ns at ss (the `fr_chip[2]` output; `cfg_ready` 0.283 ns), hold 0.065 ns at ff; `smp` skew
  0.525 ns, `sys` 0.121 ns, `ref` 0.041 ns at ss; no global-route edge over
  its reserve.
- Checked: every check of the configuration, with the goals of 99.0 mW,
  473,318 um² and 0.10 ns of setup slack, the frozen ports, pins, pin order
  and outline of release 1.4 rebuilt from its commit, equivalence of the
  routed netlist with the gated one and the RTL, the views and the block's
  nine faults; the own checks on the new layout, the overflow check and the
  failing case of rebuilt hold logic among them. From a clean clone at
  3bedeb1 `make signoff` gave `SIGNOFF PASS ptu_1_7: 32 passed; not
  applicable: levels, record` in 40 minutes and wrote the record. `signoff run signoff/ptu_1_7.toml --release` on that
  clone at 1b4dbcd gave `SIGNOFF PASS ptu_1_7: 33 passed; not applicable:
  levels` in 24 minutes, with nothing pending and the record check holding
  all 20 of its items. CI passed at a700f45 and 1b4dbcd.
- Not checked: a runt that an asynchronous reset assertion could put on a
  gated register while `smp` runs (design review, R16-1; the registers whose
  enable sees another reset keep their hold logic, R17-1), crosstalk, scan
  patterns and a scan shift simulation with delays.

## Release 1.6

Release 1.6 gates the registers with an enable and a reset, planned in the
specification (Release 1.6) and reviewed on that plan (design review, R16-1 to
R16-17, with R15-A to R15-C). Its figures come from `make signoff` at
af3678a in a clean clone (runs/release_1_6.rst). It is tagged `v1.6`.

- What changed: the gating step reads the enable of a register with a reset
  on `smp` from the truth table of its hold logic, gates a set whose enable
  reads the configuration FIFO's `sys` word flag by an `smp` net that the
  enable implies (keeping the logic on D), gates the 224 staging words ahead
  of their enable flip-flops in the same way, and accepts another reset in an
  enable's cone where that reset holds the enable low. The RTL is that of 1.5,
  which CI checks. The layout is new, from the scripts of 1.4, with
  `run_mark` on a scan chain and without `tx_distance[40]`. Scan patterns and
  the chain table must come from the 1.6 netlist; the LEF keeps every pin and
  the outline (doc/integration.rst).
- Measured: 98.37 mW at ss on the workload, 4.95 mW under 1.5, against 99.15
  mW derived in the plan; flip-flops 15.66 mW (1.5: 19.24), clock trees 11.24
  mW (12.23), clock gates 0.28 mW (0.16), repeaters 9.37 mW (9.81). 87 gates
  of synthesis, placed as 131, hold 3,323 registers, 1,353 of them with a
  reset. Cell area 476,230 um² (1.5: 473,318) and 37,453 placed cells (1.5:
  37,229), with 375 hold cells (1.5: 382).
- Checked: every check of the configuration but the area goal, with the
  power goal of 99.0 mW, the frozen ports, pins, pin order and outline of
  release 1.5 rebuilt from its commit, equivalence of the routed netlist with
  the gated one and the RTL, the views, and the block's nine faults; the own
  checks of 1.4 on the new layout, the `run_mark` clear margin, the new runs
  on both netlists and the equivalence chain, each with its failing case. From
  a clean clone at af3678a `make signoff` gave `SIGNOFF OPEN ptu_1_6 (not
  signed off): 31 passed; open: goals; not applicable: levels, record` in 54
  minutes, with the cell area the one open goal item, and wrote the record.
  `signoff run signoff/ptu_1_6.toml --release` on that clone gave `SIGNOFF
  FAIL ptu_1_6 (not signed off): 32 passed; failed: goals; not applicable:
  levels` in 34 minutes, the release bars counting the pending area goal as
  failed, with the record check holding all 20 of its items. CI passed at
  dbc11fc and d7c0081.
- Open: the cell area goal and the placed-cell target, each 0.6% over after
  three attempts, limited by the 54 more gate copies, the trees behind them and
  the hold logic that stays on D where no net equals D while the gate is open
  (`signoff/pending`). `--release` therefore fails on that goal alone.
- Not checked: a runt that an asynchronous reset assertion could put on a
  gated register while `smp` runs, as on D in 1.5 (design review, R16-1),
  crosstalk, scan patterns and a scan shift simulation with delays.

## Release 1.5

Release 1.5 fixes two faults that the top sees at the ports, by a metal-only
ECO on the spare cells of release 1.4, planned in the specification (Release
1.5) after a review (design review, F1 to R15-15). Its figures come from
`make signoff` at aef6942 in a clean clone (runs/release_1_5.rst). It is
tagged `v1.5`.

- What changed: the transmit and start compares order times modulo 2^40 by the
  half-range rule, so a time up to 8.6 s ahead is in the future across the
  wrap of system time every 17.2 s (F1), and time valid reads low from the first
  `smp` edge after every restart until the reload, so an ARM or TX sent during
  a stop runs on the reloaded time (F2). The RTL was resynthesized with the
  gating step of 1.4. The layout is 1.4's routed database with 14 spare cells
  (seven buf_2, two nand2_1, two inv_2, an xor2_1, a mux2_1 and a dfrtp_1) and
  the free output of one tie wired in, and 31 nets routed again on met1 to
  met3; no cell was added, removed, resized or moved, and `u_timestamp.tx_distance[40]`
  stays in place and on its chain with no function. The views were written
  anew; the LEF, both SDC files and the chain table are those of 1.4, and scan
  patterns must be made from this netlist (doc/integration.rst).
- Signed off: every check of the configuration, with the goals of 103.5 mW and
  473,318 um², the frozen ports, pins, pin order, outline, placement, base
  layers and clock tree of release 1.4 rebuilt from its commit and its via3,
  met4, via4 and met5, equivalence of the routed netlist with the new netlist
  and the RTL, the new runs under coverage and mutants, and the block's nine
  faults, four of them mutants of the changed logic; the own checks of 1.4 and
  the patch check, the new runs on both netlists and the wire comparison, each
  with its failing case. From a clean clone at aef6942 `make signoff` gave
  `SIGNOFF PASS ptu_1_5: 32 passed; not applicable: levels, record` in 45
  minutes, writing the record. `signoff run signoff/ptu_1_5.toml --release` on
  that clone at 32c5ae0, after which only documents changed, gave `SIGNOFF
  PASS ptu_1_5: 33 passed; not applicable: levels` with nothing open and the
  record check holding all 20 of its items, in 32 minutes. `make mask-diff` on
  that build passed with only mcon to met3 changed. CI passed at 20bc58b.
- Estimates: power, IR drop and SRAM timing rest on the SRAM's typical-only
  view. The configuration charges the tap buffer 5 mW where the requirement
  gives 2 mW.
- Not checked: crosstalk (the clear of `run_mark` runs about 1.8 mm through seven
  repeaters), scan patterns, a scan shift simulation with delays and density
  under the top's fill. An ARM or TX that already waits when `smp` stops can
  still act on the held time in the cycles before the reload; the interface
  notes forbid such a stop.
- Open: nothing is pending. The weaknesses below stay listed.

## Release 1.4

Release 1.4 is the gated netlist of release 1.3, less three sets, with
balanced scan chains and balanced `sys` and `ref` trees, laid out inside its
ports, pins, pin order and outline, planned in the specification (Release 1.4)
after a review (design review, R13-A to R14-21). Its figures come from
`make signoff` at 3e7f4f8 in a clean clone (runs/release_1_4.rst). It is
tagged `v1.4`.

- What changed: 16 chains of 491 or 492 flops (1.3: longest 920), ordered by
  placement with the registers of one gate copy together and every
  synchronizer's first stage followed by its second; one chain runs from `ref`
  into `smp` and one from `sys` into `smp`, each through a lockup latch
  (`dlxtn`) clocked from its launching flop's own leaf. The `sys` gates hang on
  one branch beside the multiplexer, the gates of a branch are brought to its
  latest, and every gate branch is fitted to its group at ss and ff. Hold
  repair no longer pads endpoints that meet hold, and setup repair on global
  routes changes only the cells of failing paths. The
  three `u_timestamp.hold_*` sets, which load on 0.998 of the edges, stay on
  their enables. The hand-off views and the chain table come from this layout;
  the LEF keeps the pins and outline of 1.3, and scan patterns must be made
  from this netlist (doc/integration.rst).
- Signed off: every check of the configuration, with the goals of 103.5 mW and
  475,238 um², the frozen ports, pins, pin order and outline of release 1.3
  rebuilt from its commit, the committed views and chain table against the
  rebuilt ones, the two named lockup latches and the block's five faults; the
  own tree, trunk, scan trace and shift, lockup timing, `scan_en` tree, spare
  cell, cell and hold cell target, four-state, power-up and proof checks. From
  a clean clone at 3e7f4f8 `make signoff` gave `SIGNOFF PASS ptu_1_4: 32
  passed; not applicable: levels, record` in 27 minutes, writing the record.
  `signoff run signoff/ptu_1_4.toml --release` on that clone at 11a9307,
  after which only documents changed, gave `SIGNOFF PASS ptu_1_4: 33 passed;
  not applicable: levels` with nothing open and the record check holding all
  20 of its items. CI passed at 3e7f4f8 and 11a9307.
- Estimates: power, IR drop and SRAM timing rest on the SRAM's typical-only
  view. The configuration charges the tap buffer 5 mW where the requirement
  gives 2 mW.
- Not checked: a scan shift simulation with delays (the latches' phase rests
  on `make lockup-timing` and sign-off's shift timing), scan patterns,
  crosstalk and density under the top's fill.
- Open: nothing is pending. The weaknesses below stay listed.

## Release 1.3

Release 1.3 is the RTL of release 1.2 with clock gates, laid out inside its
ports, pins, pin order and outline, planned in the specification (Release 1.3)
after a review (design review, R12-1 to R13-12). Its figures come from
`make signoff` at b16852a in a clean clone (runs/release_1_3.rst), whose
layout the release commit rebuilds unchanged, as the run at d0d2113 showed. It
is tagged `v1.3`, and release 1.4 starts from its routed layout.

- What changed: Yosys's clock-gating pass on the synthesized netlist, since
  synthesis makes no gate behind the test clock multiplexers. Each set of at
  least 4 registers on one clock and one enable, held on an enable flip-flop
  or, with a reset, in an a22o, gets a latch-based gate with a test enable, if
  its enable starts on its own clock and sees no reset but its own: 55 gates
  for 2,102 registers. Layout copies them to 82 gates of at most 40 registers,
  puts the test enables on `scan_en`, hangs the gates of each `smp` group on a
  branch beside its hub and balances it, and places the pins from the table of
  release 1.2. The hand-off views come from this layout; the LEF keeps the pins
  and outline of 1.2, and scan patterns must be made from this netlist
  (doc/integration.rst).
- Signed off: every check of the configuration, with the goals of 104.5 mW and
  486,837 um², the frozen ports, pins, pin order and outline of release 1.2
  rebuilt from its commit, the committed views against the rebuilt ones and the
  block's five faults; the own tree, trunk, scan shift, `scan_en` tree, spare
  cell, cell target, four-state, power-up and proof checks. From a clean clone
  at d0d2113 `make signoff` gave `SIGNOFF PASS ptu_1_3: 33 passed; not
  applicable: levels` in 27 minutes, and `signoff run signoff/ptu_1_3.toml
  --release` on that clone at 4e1e723, after which only documents changed,
  gave the same verdict with nothing open. The equivalence chain of the gated
  netlists runs in CI.
- Estimates: power, IR drop and SRAM timing rest on the SRAM's typical-only
  view. The configuration charges the tap buffer 5 mW where the requirement
  gives 2 mW.
- Not checked: crosstalk, density under the top's fill, scan patterns, and
  runts at the gates in simulation (the netlist runs have no delays; the gates'
  timing rests on sign-off's clock-gating checks and pulse widths).
- Open: nothing is pending. The weaknesses below stay listed.

## Release 1.2

Release 1.2 is a new layout of the RTL of release 1.1 inside its ports, pins,
pin order and outline, planned in the specification (Release 1.2). Its figures
come from `make signoff` at 3e1c582 (runs/release_1_2.rst); the commits after
it change documents only. It is tagged `v1.2` and is not signed off: its power
goal stayed open, and release 1.3 meets it.

- What changed: placement by wire length with the SRAM channels held until the
  cells are legal, one repair on the legal placement, setup repair that sizes
  after the tree and gives slack beyond its target back, a hold margin of
  0.02 ns from the measured gap, planned `scan_en` and `test_mode` trees (138
  cells for 719), 418 spare cells in 38 clusters, chains stitched anew and each
  ending on a register that stays known from reset, and the last repair timed
  with sign-off's extraction rules. The hand-off views come from this layout;
  the LEF keeps the pins and outline of 1.1, and scan patterns must be made
  from this netlist (doc/integration.rst).
- Checked: every sign-off check of the configuration but the power goal, with
  the frozen ports, pins, pin order and outline of release 1.1 rebuilt from its
  commit, the committed views against the rebuilt ones and the block's five
  faults; the own tree, trunk, scan shift, `scan_en` tree, spare cell, cell
  target, four-state, power-up and proof checks.
- Open: the power goal, 109.43 mW against 105.0 mW, listed as pending at its
  commit. Six tries gave 109.07 to 110.18 mW. The pending row said that the
  cut needed a change of the RTL; release 1.3 found that it did not
  (design review, R12-1).
- Estimates: power, IR drop and SRAM timing rest on the SRAM's typical-only
  view. The configuration charges the tap buffer 5 mW where the requirement
  gives 2 mW.
- Not checked: crosstalk (the layout tool warns of noise on one `test_mode`
  leaf net, static in functional mode), density under the top's fill, and
  scan patterns.

## Release 1.1

Release 1.1 is release 1.0 with ECO 1, as the transceiver top took it:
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

Releases 1.0, 1.1 and 1.2 stay buildable at their tags: `git checkout v1.2`
(or `v1.1`, `v1.0`) and `make signoff` rebuild them with their own
configurations.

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
coverage in CI, the flow through placement in CI with its checks, releases 1.0
and 1.1 signed off, release 1.2 with every check but its power goal,
release 1.3 with clock gates, which meets that goal, release 1.4 with
balanced scan chains, lockup latches and balanced `sys` and `ref` trees,
release 1.5, the metal-only ECO that fixes the wrap of system time and time
valid across a stop, release 1.6, which gates the registers with a reset and
meets its power goal, release 1.7, which brings its cell area and placed
cells under those of 1.5, release 1.8, which fixes a transmit result that
held the next TX and FIFO words met by their writer's reset, and release 1.9,
which writes the failed results of a restart ahead of every later result,
and release 1.10, which gives each cut reception a failed result and writes
failed results in the order of their restarts.

Open: nothing of release 1.10; `signoff/pending` is empty. The weaknesses
below are listed, and none of them fails a check.

Open weaknesses, none of them failing a check:

- The read guard of the FIFOs rests on the writer's closing flag, which the
  writer's reset sets, reaching the reader's synchronizer within a reader
  cycle of the pointer; the reset net's skew is far under that, but no check
  times it. A word stored in part is shown by reasoning only, since the unit
  cases reset the writer after the write edge, and `result_cut` passes on 1.7
  too at the block's clocks; the FIFO bench shows the fault.
- A packet whose first word the writer's reset meets is dropped without a
  count, as one that the reset came before. A third TX behind two transmit
  results that wait for room waits for the first to be written, so it can be
  reported late (interface notes, Where requests meet).
- The planted fault `oldest_first_early` of releases 1.4 to 1.7 changes
  nothing since the read guard, so sign-off since 1.8 leaves it out; that rests on
  reasoning and on the benches passing with it, not on a proof.
- Mutants of the transmit order checked by hand: the transmit guard of the
  STATUS take is caught by `status_meets_transmit`, and the same guard on the
  failed takes by `lock_loss_order` (planted by sign-off as
  `failed_result_deadlock`); on the receive take it was not tried.
- The loss of lock in `lock_loss_order`, `lock_loss_receptions` and
  `lock_loss_restarts` is the `smp` core reset alone with `smp` running, since
  the unit bench cannot stop `smp`, and `sys` stops only
  at a held level 1 ns after an edge, not swept against the FIFO handshake. A
  `sys` reset held across the restart, which also keeps the result FIFO
  closed, is not run. Its two variants with two failed transmit results pass
  on 1.8 too, because the take rule already held the third TX back.
- The placement density of 0.48 was taken in 1.9 from the four values tried
  (0.44, 0.46, 0.48, 0.50) as the one that met every target on that netlist.
  On the netlist of 1.10 the flow of 1.9 left one edge over the reserve in its
  first ECO round, at the south-west corner of `u_bank_3`, where a met4 strap
  leaves 11 tracks; the same flow with the ECO's recovery leaves none, but
  single edges move with each change, so a later netlist can bring one back
  (runs/release_1_9.rst, runs/release_1_10.rst).
- The ECO's rounds after the first run because its setup margin of 0.12 ns is
  not met at the `fr_chip[2]` output on its own extraction (about 0.11 ns
  against about 0.13 ns at sign-off), and each routes every net again, which
  can leave new slew or antenna faults that the next round or sign-off finds.
  The margin was not changed. The ECO's recovery sizes cells by functional
  timing; the delay cells on `test_clk` are held from it, and the other cells
  that only shift mode times (the `scan_en` and `test_mode` trees) are judged
  by sign-off's shift-mode checks alone.
- Synthesis of the 1.10 RTL keeps 436 more cells than that of 1.9 for 9 more
  flip-flops, and the tree builder 2,481 um² more; neither was traced to a
  cause, and the ECO's recovery brings the area back under the goal.
- The lag count check reads the `LAGS` parameter of the elaborated RTL, not
  the hardware that it builds.
- An ARM or TX that already waits for its time when `smp` stops can start or
  strobe on the held time in the cycles before the reload, about 15 `smp`
  cycles; the interface notes forbid such a stop, and a reload forms a waiting
  TX again (design review, R15-3).
- A reset of another domain that asserts while `smp` runs, as the core reset
  does on a loss of lock, can move a gate's enable inside its setup window and
  put a runt on the registers behind it. Since release 1.7 every such
  register keeps the logic that holds it on D, so the bits at risk are those
  being written in that cycle, as in 1.5 (design review, R16-1 and R17-1).
  Sign-off does not time an asynchronous assertion, and no run aims a write at
  the first cycle after the core reset alone (R16-16).
- The `sys` skew of 0.127 ns, against 0.15, comes from the ECO's sizing of
  clock cells on the routed layout; the tree stage left 0.13 to 0.21 ns in the
  trials of 1.9, as the gates of the configuration FIFO's words sit where the
  placer puts them (runs/release_1_7.rst, runs/release_1_9.rst).
- `u_config_regs.reg_code` is gated by opcode decodes, since the rest of its
  enable reads a `sys` word flag; in 1.7 its 230 gated bits had a duty of 0.56,
  and a gate on the AND of every `smp` term saved 1.4 mW more in a trial whose
  `sys` tree missed its skew. In 1.8, 250 of its 263 bits were behind gates;
  their duty was not measured again, and the count was not taken on 1.9.
- In 1.9 the gating step finds 1,547 registers held in logic beside a reset
  within its sets and gates 1,277 of them (1.8: 1,565 and 1,299); in 1.8, 20
  registers of the duty list fell in no set. The reasons for the rest were counted on 1.7 only (872 of
  2,136 ungated there: the duty list, enables from `sys`, small sets, and holds
  that the step cannot read within its cut). The words of `u_packet_tx` (0.6
  mW) stay ungated, as their enable decodes words from `smp`.
- 96 of the 7,903 register next states, the derotator's `derotated_i` and
  `derotated_q`, rest on 64 random runs in sign-off's RTL check and not on its
  proof; no setting of the sign-off command decides them, and the project's
  equivalence job proves them (doc/verification.rst, design review R16-D).
- The new runs `wrap` and `stoptime` count for coverage and mutants as a
  second set of the bench, since design.json holds the twelve runs that
  sign-off allows; `wrapnear` presets system time inside the block, so it runs
  on the RTL alone.

- The `smp` gate branches stay a few hundredths of a nanosecond early at ff,
  since the gate slows by 3.3 times from ff to ss and the trunk's inverters by
  2.0. The tree stage still sizes every cell together for its few failing
  endpoints (+1.2% of area), and then sizes down the cells with more than
  0.3 ns of slack (runs/release_1_4.rst, runs/release_1_7.rst).
- Six chains end on a borrowed register up to 1.8 mm from their last flop,
  as their strips hold none that stays known from reset.
- Sign-off's mutant 107 of the control group, bit 2 of the count of failed
  receive results ahead of a failed transmit result stuck at 1 when a restart
  sets it, survives the testbench of the block, which has no TX cut by a loss
  of lock. The control-path unit bench kills it (`transmit_lock_loss`,
  `lock_loss_order`, `lock_loss_receptions` and `lock_loss_restarts` fail,
  with assertions and without), which was run by hand in a scratch copy; sign-off
  counts only the block's own testbench, which is locked.
- An ARM waits while four failed receive results wait (interface notes, Where
  requests meet). The bound is reached only by a MAC that holds `res_ready`
  low or stops `sys_clk` across several losses of lock, and only the unit
  bench reaches it.
- Two other mutants of the control group survive. One is the lost reset of
  `lock_fail`, which a proof shows to change no output of the clock and reset
  control in functional mode (doc/verification.rst, Mutants). That nothing
  else reads the flag was read from the RTL, not proved, and shift mode is
  outside the proof. The other inverts a constant in
  the `SETTLE` step of the result FIFO's read handshake, in the logic of
  `oldest_first` (109 in 1.9, 110 in 1.10); it has survived since the read
  guard of 1.8, like the planted fault `oldest_first_early`, and it was neither
  proved harmless nor given a test that kills it.
- The ff skew of the smp tree is measured, not designed, since the groups are
  balanced at ss.
- The ss Liberty view gives `smp_clk` a minimum period of 11.760 ns, 0.259 ns
  under the period (doc/integration.rst).
- After an `smp` reset, `cfg_ready` may take words for up to 3 `sys` edges.
  They are counted as lost and never executed, which the smpreset run checks
  at 24 phases (design review, E1-1).

Flat timing across a hierarchy does not apply, since `ptu` is one flat level.
The tests use seeded ternary test codes with the structure of the standard's
length-127 codes, not the codes of IEEE 802.15.4z itself; the block loads any
code.
