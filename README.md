# Isolation engine

The isolation engine is the processing core of a Level-1 calorimeter trigger
chip. Every 48 cycles of its 160 MHz clock it takes an event of 48 x 24
calorimeter towers, finds up to twelve electron or photon seeds, measures how
isolated each one is after subtracting the event's median pileup density, and
sends the eight highest-ET candidates to the output serializer. It is one flat
hard block, `isolation_engine`, in IHP SG13G2 with twelve 64 x 64 SRAMs and
about 118,000 cells, and it has a second revision by ECO that moves the
candidate pins to the north edge. Release 1.1 rounds the pileup correction
to nearest, by a functional ECO on both routed revisions.

![Routed layout](runs/final.png)

The picture is the routed base layout of run R4 (commit `9cc8d9e`): the SRAM
pairs on the west, the ingest column with the keep-out, the six lanes and the
output strip on the east edge.

## Release 1.1

Release 1.1 rounds the pileup to nearest in the isolation test
(specification, section Isolation) and delivers both revisions again,
**signed off**. The change reached the routed 1.0 layouts by a functional
ECO, `flow/functional_eco.tcl`: a rounding bit and an incrementer in front
of each of the twelve pileup registers, built around the existing
multipliers. Its figures are those of runs R6 (base) and E5 (ECO revision)
at commit `94d3ce2`: a clean clone with an empty build folder, built by
`make` (15 min) and judged by `make signoff SIGNOFF_FLAGS=--release`
(51 min), which gave SIGNOFF PASS under the release bars on both 1.1
layouts (31 checks each, the frozen check against the 1.0 layout among
them), with `signoff/pending` empty. The same target first checked that the
1.0 layouts came out byte for byte as released, and our own checks passed
on both 1.1 layouts. `make handoff` and `make check-handoff BUILD=build/r11`
(58 items) followed (run record "R6 and E5: release 1.1"). Later commits
add the target `check-handoff-1.1` and change only documents and records;
CI passed on a clean clone of `d8eb09b`.

| Target | Specification | Base (R6) | ECO revision (E5) |
| --- | --- | --- | --- |
| Setup at slow, both modes | 6.25 ns, 190 ps uncertainty, 5% OCV | +0.078 ns (func), +3.61 ns (shift) | +0.070 ns (func), +3.61 ns (shift) |
| Pileup paths, setup at slow | as above | +0.078 ns (1.0: +0.547 ns) | +0.070 ns (1.0: +0.547 ns) |
| Hold at every corner | 50 ps uncertainty | +0.044 ns at fast | +0.044 ns at fast |
| Functional ECO size | at most 3% of instances added, removed or resized | 803 added (0.56%), none removed, resized or moved | 943 added (0.66%), none removed, resized or moved |
| Clock tree | no clock cell touched | unchanged (frozen check); insertion 2.15 ns, skew 0.35 ns at slow | the same |
| Exceptions | no new multicycle or false path | 18, as in 1.0 | 18, as in 1.0 |
| Static IR drop | 2% per rail | 0.087% (1.05 mV) | 0.087% (1.05 mV) |
| Power on the workload | | 135.08 mW (1.0: 135.07) | 135.13 mW (1.0: 135.11) |
| Wire length | | 10.18 m (1.0: 10.15) | 10.27 m (1.0: 10.23) |

Closed in this release:

- The rule in the specification, with a worked example where the two
  releases differ, and in the interface document's candidate format.
- The model gives both rules. The new bench run `pileup_rounding` hits
  `p mod 32` of 15, 16 and 31 at the pass edge and near zero, a remainder
  that only the rounding makes negative, the carry into the top pileup bit,
  the largest median with the largest area, and both parities. All eleven
  runs pass on the 1.1 RTL and on both 1.1 netlists (sign-off's gate-level
  runs), and the six mutants of the rounding, truncation among them, are
  caught (`scripts/check_pileup_mutants.sh`).
- Equivalence of both 1.1 netlists with the 1.1 RTL, by our proof in CI and
  by sign-off's equivalence and RTL checks.
- Release 1.0 still rebuilds from `rtl/` byte for byte: the RTL change is
  the patch `eco/pileup_rounding.patch`, applied to a copy in
  `build/r11/rtl`, and `make check-release-1.0` compares both 1.0 DEFs with
  the release record's hashes. `make signoff-1.0` and `make handoff-1.0`
  judge and deliver 1.0 again.
- A review of the change by a fresh reader (design review, section Release
  1.1 review).
- The DRC deck's extra rules, which a release leaves out, on both 1.1
  layouts (runs R7 and E6, 862 rules, no marker).

Open, or measured only in part:

- The pileup paths are now the block's worst setup paths. Their margin is
  +0.078 and +0.070 ns in sign-off, and 0.002 and 0.015 ns in the flow's
  own timing, which reads them about 0.07 ns worse.
- The timing models' minimum period of `clk` rose to 6.286 ns at slow (base)
  and 6.272 ns (ECO revision), above the 6.25 ns period, because the views
  are timed with the most pessimistic of our extractions (integration
  notes, section Release 1.1). A chip timing run that checks it will flag
  `clk`.
- Events reach a median of 252 at most, so the largest pileup that the bench
  can drive is 2,008, not the register's 2,032.
- Everything listed as open under Release 1.0 below holds for 1.1 too.

## Release 1.0

Release 1.0 delivers both revisions, **signed off**. Its figures are those
of runs R5 and E3 at commit `7d4fdec`: a clean clone with an empty build
folder, built by `make` and judged by `make signoff SIGNOFF_FLAGS=--release`,
which gave SIGNOFF PASS under the release bars on the base layout (30
checks passed, R5) and on the ECO layout (31 checks passed, E3, the frozen
check among them), with `signoff/pending` empty. Our own checks passed on
both, and `make handoff` and `make check-handoff` (58 items) followed.
The layouts are byte for byte those of the whole sign-off runs R4 and E2
at `9cc8d9e`, and every figure agrees with the recorded rows of
`runs/signoff.csv` (run record "R5 and E3: release 1.0"). Later commits
change only documents, records and the excerpt script of the records.

Release 1.0 still builds from this checkout: `make final eco` rebuilds its
two layouts from `rtl/` byte for byte (`make check-release-1.0` compares
their DEFs with the hashes of R5 and E3), `make signoff-1.0` judges them
again and `make handoff-1.0` writes their views.

The RTL is frozen at commit `9f4260b`, the last change to `rtl/`, as the
specification's section RTL freeze records with the outline that 62%
starting utilization gives (a die of 2,530 x 1,822 um).

Closed in this release:

- Every check of sign-off, with the release bars, on both revisions:
  function, equivalence, crossings, timing in both modes at three corners,
  electrical, power, IR drop, antennas, DRC (main rules), LVS, the goals
  and the recorded figures. The DRC deck's extra rules, which a release
  leaves out, passed on the same layouts too: the base in the whole run R4,
  the ECO in a DRC run of its own (E4, 862 rules, no marker).
- Our own checks on both layouts: scan shift through all 18 chains,
  four-state outputs after reset in the RTL and the netlist, clock
  insertion, skew and SRAM clock lead at three corners, DC current density.
- The hand-off views of both revisions, compared with their layouts and
  with the block's own timing at each corner, and the integration notes.

Open, or measured only in part:

- Sign-off's DRC does not check density. The block has no metal fill, so
  density is left to the chip's fill and its DRC.
- The timing models' clock-to-output arcs carry no on-chip variation, up to
  0.13 ns at slow, so the chip must derate them (integration notes, section
  Timing at the boundary).
- Seven mutants survive in sign-off's draw, each argued unobservable at the
  ports in the verification document. The draw passes its bar (27 of 30 and
  16 of 20 caught).
- Some data nets over 64 sinks keep the deep buffer trees that timing
  repair builds for them (`u_ingest.row_valid` 22 levels, `u_seeds.finish[3]`
  17), with every sink meeting timing, because placed trees on all of them
  overflowed global routing in a trial.
- Power (135.1 mW) is at the typical corner on the testbench's workload,
  with activity from a simulation without cell delays, so glitch power is
  left out. The IR drop is the block's own, from ideal supplies at its
  TopMetal1 straps.
- Hold at fast has 44 ps to spare, on the SRAM data inputs of pair 5, whose
  SRAM clock lead is the smallest of the tree.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, setup at slow (1.08 V, 125 C) | 6.25 ns, 190 ps uncertainty, 5% OCV | +0.172 ns (func), +3.61 ns (shift) | R5, `7d4fdec` |
| Hold at every corner | 50 ps uncertainty | +0.044 ns at fast (1.32 V, -40 C) | R5, `7d4fdec` |
| Ring clock | 40 MHz, asynchronous | setup +11.56 ns in the ring_clk group at slow, crossings passed | R5, `7d4fdec` |
| Clock tree insertion and skew (clk) | at most 3.0 ns, 0.6 ns | 2.15 ns, 0.35 ns at slow; 1.03 ns, 0.26 ns at fast, skew over the registers. The SRAM clock pins lead their capture registers on purpose, to meet the SRAMs' input hold: by 0.85 to 1.29 ns at slow and 0.33 to 0.63 ns at fast | R5, `7d4fdec` (own check) |
| Port delays, base | 2.5 ns in, 2.8 ns out, ring 10 ns | met in both modes at all corners | R5, `7d4fdec` |
| Port delays, ECO | 3.4 ns in, 3.4 ns out | met in both modes at all corners (setup +0.171 ns, hold +0.044 ns over the block); candidate outputs with 0.96 ns to spare at slow | E3, `7d4fdec` |
| ECO changes | at most 3% of instances, clock tree frozen | 259 cells added (0.2%), none moved or resized, clock tree unchanged (frozen check) | E3, `7d4fdec` |
| Starting utilization | 62% | 62.0% (75.2% placed) | R5, `7d4fdec` |
| Cells | about 105,000 | 118,400 synthesized (LANES = 6) | R5, `7d4fdec` |
| Die area | at most 4,610,000 um2 (outline at RTL freeze) | 4,609,660 um2 (2,530 x 1,822 um) | R5, `7d4fdec` |
| Core reset distribution | balanced tree, at most 8 loads a buffer | 2,926 buffers in 7 levels, sink arrivals 4.46 to 5.52 ns, recovery +2.01 ns at slow | R4, `9cc8d9e` |
| Static IR drop | 2% per rail | 0.087% (1.05 mV) at 135.1 mW on the bench workload, both revisions | R5, E3, `7d4fdec` |
| Throughput | one event per 48 cycles | 48 cycles per event | bench `workload` |
| Median valid | 10 cycles after the last tower | 9 cycles, by the specification's timeline | bench, every run |

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `model/`, `tb/` | Reference model and self-checking testbench |
| `constraints/` | SDC for the `func` and `shift` modes and for the flow |
| `flow/` | One Tcl script per layout stage, with `settings.tcl`, the ECO, the functional ECO of release 1.1 and the hand-off views |
| `eco/` | Release 1.1: the RTL change as a patch, and the gate modules of the functional ECO with their constraints |
| `scripts/` | Our own checks: floorplan, flow, slack, scan, clock tree, current density, hand-off views, and the fanout tree report |
| `signoff/` | Sign-off configurations of both revisions, the locked limits and the open items |
| `doc/` | Specification, interface, integration notes, design review, verification |
| `runs/` | Table of runs and a record of each that decided something |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |

## Tools

The project needs the tools of [tools/README.rst](tools/README.rst), the IHP
SG13G2 kit under `$PDK_ROOT`, OpenROAD's platform files under `$FLOW_HOME`,
Verilator, KLayout, and the sign-off command `signoff`, which judges the
design. Only its verdict SIGNOFF PASS counts as signed off.

## Commands

| Command | What it does |
| --- | --- |
| `make` | Synthesis, every layout stage of the base revision and the ECO, and the functional ECO of release 1.1 on both, each redone when the content of its inputs changes |
| `make sim`, `make sim-1.1` | The testbench's runs in Verilator on the 1.0 and the 1.1 RTL |
| `make ci` | The test command: what CI runs on every landing (27 minutes from a clean clone of `d8eb09b` with an empty home folder on this machine, beside a DRC run) |
| `make signoff` | Release 1.1: the 1.0 layouts against their release hashes, then the whole sign-off run of each 1.1 revision and our own checks on it. `SIGNOFF_FLAGS=--release` applies the release bars. `make signoff-1.0` judges the 1.0 layouts |
| `make handoff`, `make handoff-1.0` | GDS, LEF, timing models, SPEF, netlists, SDC and pin order of both revisions of release 1.1 (`build/r11/handoff`) or 1.0 (`build/handoff`) |
| `make check-handoff` | The 1.0 views against the layouts and the block's own timing at each corner; `make check-handoff-1.1` the 1.1 views |
| `make report-trees` | Every net over 64 sinks with its buffers, depth and sink arrivals (`runs/r4_fanout_trees.csv`) |

Open items stand in `signoff/pending`, each with its figure and reason.
Known weaknesses are listed under Release 1.0.
