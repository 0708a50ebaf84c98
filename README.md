# Isolation engine

The isolation engine is the processing core of a Level-1 calorimeter trigger
chip. Every 48 cycles of its 160 MHz clock it takes an event of 48 x 24
calorimeter towers, finds up to twelve electron or photon seeds, measures how
isolated each one is after subtracting the event's median pileup density, and
sends the eight highest-ET candidates to the output serializer. It is one flat
hard block, `isolation_engine`, in IHP SG13G2 with twelve 64 x 64 SRAMs and
about 118,000 cells, and it has a second revision by ECO that moves the
candidate pins to the north edge.

The current release is 1.4, which never reports a seed whose tower reached
full scale as isolated, a change made in metal alone by spare gates of
both routed 1.3 layouts. Both of its revisions are **signed off**.
Sign-off gave SIGNOFF PASS under the release bars in runs R14 (base) and
E13 (ECO revision) at commit `8cacb28`, with `signoff/pending` empty, on
the layouts of runs R12 and E11. R14 and E13 time each reset's release
against its clock, and the hand-off constraints of each revision load on
their own with that revision's budgets.
What each release changed, how it was judged and what it left open is
described in the release notes in [doc/](doc/).

![Routed layout](runs/final.png)

The picture is the routed base layout of run R4 (commit `9cc8d9e`), with the
SRAM pairs on the west, the ingest column with the keep-out, the six lanes
and the output strip on the east edge.

## Targets and results of release 1.4

The bars are the specification's, with the release's own bars where they
add to them. Runs R14 and E13 ran at commit `8cacb28` on the 1.4 layouts,
which runs R12 and E11 (`73d4600`) judged first, and R10 and E9
(`d1e4986`) judged the 1.3 layouts that they start from. Runs R4
(`9cc8d9e`), R5 and E3 (`7d4fdec`) measured the 1.0 layouts, and every
later release passed sign-off in full with a frozen check against the
layout before it.

| Target | Bar | Measured | Run |
| --- | --- | --- | --- |
| Function | isolated bit 0 for a seed with flag bit 15, proven against the RTL | both netlists EQUIVALENT to the 1.4 RTL, bench passes at gate level | R12, E11 |
| Core clock, setup at slow (1.08 V, 125 C) | 6.25 ns, 190 ps uncertainty, 5% OCV, and +0.15 ns on every path in `func` | +0.172 ns base, +0.171 ns ECO revision (func), +3.61 ns (shift); changed paths +0.501 and +0.574 ns (R12, E11) | R14, E13 |
| Hold at every corner | 50 ps uncertainty, and at least +0.0436 ns | +0.0442 ns at fast (1.32 V, -40 C), both revisions | R14, E13 |
| Reset release | `rst_n` 0 to 4.25 ns after a `clk` edge, `ring_rst_n` 0 to 10 ns after a `ring_clk` edge, recovery and removal at both synchronizer stages at every corner | worst recovery at slow +0.251 ns base and +0.250 ns ECO revision (`rst_n`, second stage), worst removal at fast +0.110 ns (`ring_rst_n`); at the first stage of `rst_n` recovery +0.748 / +0.747 ns and removal +0.187 ns | R14, E13 |
| Ring clock | 40 MHz, asynchronous | setup +11.56 ns in the ring_clk group at slow, crossings passed | R5 |
| Clock tree insertion and skew (clk) | at most 3.0 ns, 0.6 ns, and within 5 ps of 1.3 | 2.153 ns, 0.355 ns base and 2.149 ns, 0.351 ns ECO revision at slow, each as 1.3 at all three corners (own check) | R14, E13 |
| Port delays, base | 2.5 ns in, 2.8 ns out, ring 10 ns | met in both modes at all corners | R5 |
| Port delays, ECO revision | 3.4 ns in, 3.4 ns out | met in both modes at all corners, candidate outputs with 0.96 ns to spare at slow | E3 |
| ECO changes | at most 3% of instances, clock tree frozen | 259 cells added (0.2%), none moved or resized, clock tree unchanged (frozen check) | E3 |
| Starting utilization | 62% | 62.0% (75.2% placed) | R5 |
| Cells | about 105,000 | 118,400 synthesized (LANES = 6) | R5 |
| Die area | at most 4,610,000 um2 (outline at RTL freeze) | 4,609,660 um2 (2,530 x 1,822 um) | R5 |
| Core reset distribution | balanced tree, at most 8 loads a buffer | 2,926 buffers in 7 levels, sink arrivals 4.46 to 5.52 ns, recovery +2.01 ns at slow | R4 |
| Static IR drop | 2% per rail, and within 1% of 1.3 | 0.087% (1.04 mV base, 1.05 mV ECO revision), as 1.3 | R14, E13 |
| Power on the workload | within 1% of 1.3 | 135.09 mW base, 135.14 mW ECO revision, as 1.3 | R14, E13 |
| Throughput | one event per 48 cycles | 48 cycles per event | bench `workload` |
| Median valid | 10 cycles after the last tower | 9 cycles, by the specification's timeline | bench, every run |
| Frozen against 1.3 | ports, clock tree, placement, pins, pin order, outline, base layers | passed, no cell added, removed, moved or resized; 13 and 14 existing nets rerouted, no clock net | R12, E11 |
| Exceptions | no new multicycle or false path | 16, the 18 of 1.3 less the reset bound and its removed hold check | R14, E13 |
| Hand-off constraints | each revision's SDC loads with the views alone and holds its budgets and what its sign-off run held | one SDC a mode and corner, `make check-handoff-1.4` 1,414 of 1,414 lines | R14, E13 |
| Spare cells | inverters, buffer, NAND2, NOR2, AOI, OAI, XNOR2, mux, scan flop with reset, middle drives, 1 to 2% of instances | 214 groups of 10 cells and 3 ties, 1.90% base, 1.89% ECO revision; 5 spares of 3 groups in use on each | R10, E9; R12, E11 |
| Spare spread | every cell within 150 um of a whole group | **missed**, 11,165 (base) and 10,378 (ECO revision) cells further, worst 330 um | R12, E11 |

## Open items

Misses of sign-off stand in `signoff/pending`, each with its figure and
reason. Each item below is explained in its section of the release
notes.

- The spare spread target is missed on both layouts, by more cells since
  three groups of each are in use (Release 1.3, Release 1.4).
- The spare check takes any design net with one load as the old isolated
  bit of a slot (Release 1.4).
- The layout stages of the ECO revision and of releases 1.1 to 1.4 repair
  against the functional constraints as those layouts were made, which
  bound each reset by one period without a hold check. A new layout
  should repair against the reset window (Release 1.4).
- The views' SDC files take their clock references from the release's
  sign-off run, so the views follow a whole sign-off run. They were read
  by an OpenSTA-based timer only (Release 1.4).
- The bench releases `ring_rst_n` 12.5 ns after a ring edge, outside the
  window, and never runs `ring_clk` slower than 40 MHz (Release 1.4).
- The delay from a reset pin's fall to the cleared outputs, through the
  reset tree, is neither timed nor stated (Release 1.4).
- Sign-off's frozen `clock_tree` check counts the spare flip-flops as added
  registers, so both configurations list them under `except` (Release 1.3).
- At the candidate outputs the flow's timer reads 0.13 to 0.15 ns less
  setup and 0.05 ns less hold than sign-off (Release 1.2).
- The timing ECO keeps changes made on the timer's estimate of unrouted
  nets (Release 1.2).
- The chip must not apply its own cell derate to the block (Release 1.2).
- The bench drives a pileup of at most 2,008, not the register's 2,032
  (Release 1.1).
- Sign-off's DRC does not check density, and the block has no metal fill
  (Release 1.0).
- Seven mutants survive in sign-off's draw, on the 1.4 RTL as on the 1.0
  RTL, each argued unobservable at the ports (Release 1.0, Release 1.4).
- Some nets over 64 sinks keep deep buffer trees (Release 1.0).
- Power is at the typical corner without glitch power, and the IR drop is
  the block's own (Release 1.0).
- Hold at fast has 44 ps to spare on the SRAM data inputs of pair 5
  (Release 1.0).

## Building and judging a release

`make` runs synthesis, every layout stage of the base revision and the ECO,
and the functional ECO of release 1.1, the timing ECO of release 1.2, the
spare stage of release 1.3 and the metal-only change of release 1.4 on
both. Each step is redone when the
content of its inputs changes (`make -j2` runs the two revisions' ECOs side
by side). Every earlier release still rebuilds byte for byte, and its DEFs
can be compared with the hashes of its release runs.

| Release | Build | Compare with release | Judge | Views | Check views |
| --- | --- | --- | --- | --- | --- |
| 1.4 | `make release-1.4` | `make check-release-1.4` (R12, E11) | `make signoff-1.4` | `make handoff-1.4` (`build/r14/handoff`), after `make signoff-1.4` | `make check-handoff-1.4`, `make check-spares-1.4`, `make check-gates-1.4` |
| 1.3 | `make release-1.3` | `make check-release-1.3` (R10, E9) | `make signoff-1.3` | `make handoff-1.3` (`build/r13/handoff`) | `make check-handoff-1.3`, `make check-spares` |
| 1.2 | `make release-1.2` | `make check-release-1.2` (R8, E7) | `make signoff-1.2` | `make handoff-1.2` (`build/r12/handoff`) | `make check-handoff-1.2` |
| 1.1 | `make release-1.1` | `make check-release-1.1` (R6, E5) | `make signoff-1.1` | `make handoff-1.1` (`build/r11/handoff`) | `make check-handoff-1.1` |
| 1.0 | `make final eco` | `make check-release-1.0` (R5, E3) | `make signoff-1.0` | `make handoff-1.0` (`build/handoff`) | `make check-handoff` |

`make signoff` and `make handoff` judge and deliver the current release.
`make signoff-1.4` first compares the 1.0 to 1.4 layouts with their
release hashes, then runs the whole sign-off of each 1.4 revision, our own
checks on it, the spare check and the directed run of the 1.4 rule on
both netlists. `SIGNOFF_FLAGS=--release` applies the
release bars. The views are the GDS, LEF, timing models, SPEF, netlists,
SDC and pin order of both revisions, and from 1.3 the shift models and the
spare map. Each revision's SDC files, one a mode and corner, carry its
budgets and the clock references of its sign-off run, so `make handoff`
follows a whole sign-off run of the release.

| Command | What it does |
| --- | --- |
| `make ci` | The test command, what CI runs on every landing (27.8 minutes from a clean clone of `bfa2a18` with an empty home folder on this machine, alone) |
| `make sim`, `make sim-1.1`, `make sim-1.4` | The testbench's runs in Verilator on the 1.0, the 1.1 and the 1.4 RTL |
| `make report-trees` | Every net over 64 sinks with its buffers, depth and sink arrivals (`runs/r4_fanout_trees.csv`) |

## Tools

The project needs the tools listed in [tools/](tools/), whose README names
each one with its version and the steps it runs. It also needs the IHP
SG13G2 kit under `$PDK_ROOT`, OpenROAD's platform files under `$FLOW_HOME`,
Verilator, KLayout, and the machine's sign-off command `signoff`, which
judges the design. Only its verdict SIGNOFF PASS counts as signed off.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `model/`, `tb/` | Reference model and self-checking testbench |
| `constraints/` | SDC for the `func` and `shift` modes and for the flow |
| `flow/` | One Tcl script per layout stage with `settings.tcl`, the ECO, the stages of each later release, and the hand-off views |
| `eco/` | The RTL changes of releases 1.1 and 1.4 as patches, and the gate modules of the 1.1 functional ECO with their constraints |
| `scripts/` | Our own checks (floorplan, flow, slack, scan, clock tree, current density, hand-off views, spare groups), reports, and comparisons between releases |
| `signoff/` | Sign-off configurations of both revisions, the locked limits and the open items |
| `doc/` | Specification, interface, integration notes, design review, verification, release notes |
| `runs/` | Table of runs and a record of each that decided something |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
