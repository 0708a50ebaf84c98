# Isolation engine

The isolation engine is the processing core of a Level-1 calorimeter trigger
chip. Every 48 cycles of its 160 MHz clock it takes an event of 48 x 24
calorimeter towers, finds up to twelve electron or photon seeds, measures how
isolated each one is after subtracting the event's median pileup density, and
sends the eight highest-ET candidates to the output serializer. It is one flat
hard block, `isolation_engine`, in IHP SG13G2 with twelve 64 x 64 SRAMs and
about 118,000 cells, and it has a second revision by ECO that moves the
candidate pins to the north edge. Release 1.1 rounds the pileup correction
to nearest, by a functional ECO on both routed revisions, release 1.2
puts setup margin back on its paths by a timing ECO, with timing views that
carry the block's on-chip variation, and release 1.3 puts spare cells into
the base layers of both layouts and adds timing views of the scan shift
mode.

![Routed layout](runs/final.png)

The picture is the routed base layout of run R4 (commit `9cc8d9e`): the SRAM
pairs on the west, the ingest column with the keep-out, the six lanes and the
output strip on the east edge.

## Release 1.3

Release 1.3 keeps the function of release 1.2 and makes both layouts ready
for a late change in metal alone: `flow/spare_cells.tcl` puts 214 groups
of spare cells into free sites of each routed 1.2 layout, with every input
tied low, the outputs open and every spare kept from later repair
(specification, section Spare cells). Its views add timing models of the
scan shift mode, a fuller hand-off check and a spare cell map (integration
notes, section Release 1.3). No cell of 1.2 moved, changed size or went,
and the clock tree keeps its cells, places and sinks.

Release 1.3 delivers both revisions, **signed off**. Its figures are those
of runs R10 (base) and E9 (ECO revision) at commit `d1e4986`: a clean
clone with an empty build folder, built by `make -j2` (17 min, every 1.0,
1.1 and 1.2 DEF byte for byte as released, and both 1.3 DEFs byte for byte
as in the working build), and judged by `make signoff
SIGNOFF_FLAGS=--release` (54 min), which gave SIGNOFF PASS under the
release bars on both 1.3 layouts (31 checks each, among them the frozen
check against the 1.2 layout and release 1.2's goals), with
`signoff/pending` empty (run record "R10 and E9: release 1.3"). The same
target first checked that the 1.0, 1.1 and 1.2 layouts came out byte for
byte as released, and our own checks passed on both 1.3 layouts. `make
handoff` and `make check-handoff-1.3` followed in the same clone (1,330 of
1,330 lines, and views equal to the working build's). CI passed on a clean
clone of `4c5306a` with an empty home folder in 30 minutes, beside a DRC
run; its 1.3 part runs both spare stages beside the 1.2 proofs, proves both
1.3 netlists EQUIVALENT to the 1.1 RTL and runs the spare check. The
commits after `d1e4986` add documents, records, test cases, and the
picture and comparison scripts, none of them an input of a build stage.
The spare groups of the base layout are drawn in `runs/spares.png`.

| Target | Release 1.3 bar | Base (R10) | ECO revision (E9) |
| --- | --- | --- | --- |
| Setup at slow | +0.15 ns on every path in `func`, shift as before | +0.172 ns (1.2: +0.172), shift +3.61 ns | +0.171 ns (1.2: +0.171), shift +3.61 ns |
| Hold at fast | no worse than 1.2 (+0.0437 ns) | +0.0442 ns | +0.0442 ns |
| Spare mix | inverters, buffer, NAND2, NOR2, AOI, OAI, XNOR2, mux, scan flop with reset, middle drives | 10 cells and 3 ties a group, 214 groups | the same |
| Spare share | 1 to 2% of instances | 2,782 of 146,588, 1.90% | 2,782 of 146,983, 1.89% |
| Spread | every cell within 150 um of a whole group | **missed**: 9,550 of 143,794 cells further, worst 330 um | **missed**: 9,573 of 144,189, worst 330 um |
| Frozen against 1.2 | ports, clock tree, placement, pins, pin order, outline | passed: 2,782 cells added (2,140 spares, 642 ties), none removed, resized or moved; 1,168 nets rerouted, 642 of them the new tie nets | passed: 2,782 added, none removed, resized or moved; 1,169 nets rerouted |
| Exceptions | no new multicycle or false path | 18, as in 1.2 | 18, as in 1.2 |
| Power on the workload | within 1% of 1.2 | 135.09 mW (1.2: 135.08), spares' leakage 0.55 uW | 135.14 mW (1.2: 135.13) |
| Static IR drop | within 1% of 1.2 | 0.087% (1.04 mV; 1.2: 0.087%) | 0.087% (1.05 mV), as 1.2 |
| Wire length | | 10.209 m (1.2: 10.183) | 10.293 m (1.2: 10.266) |
| Minimum period of `clk` in the views, slow | | 6.080 ns (1.2: 6.079), shift models the same | 6.081 ns (1.2: 6.080) |

Closed in this release:

- Spare cells in the base layers of both layouts, each group with its own
  ties, named `spare_gNNN_`, dont_touch, clear of the SRAM halos and the
  keep-out. `make check-spares` checks mix, ties, open outputs, dont_touch,
  placement and share, and fails on a spare clock joined to the tree and
  on a group taken out (test cases `spares_clock_joined.tcl`,
  `spares_group_deleted.tcl`).
- The tie routes keep off routed Metal1 and clock wiring where they can:
  527 and 528 existing nets were rerouted, 12 clock leaves each and no
  trunk, and the models' arcs moved by at most 34 ps, the insertion of
  `clk` by at most 5 ps.
- Timing models of the shift mode at every corner (`scan_en` free,
  `test_mode` held, both clocks at 25 MHz), and `make check-handoff-1.3`,
  which compares every arc of every model, ring, scan and reset ports
  included, with the block's derated timing at three slews and loads
  within 10 ps (1,330 of 1,330 lines in the release clone), and fails on a bad
  shift model (test case `handoff_bad_shift_model.tcl`).
- A spare cell map in the views, and integration notes on how a
  metal-only change uses the spares and joins a spare flip-flop to the
  tree.
- Equivalence of both 1.3 netlists with the 1.1 RTL by our proof in CI and
  by sign-off's equivalence and RTL checks, and the bench at gate level.
- Our own checks on both 1.3 layouts: scan shift through all 18 chains,
  four-state outputs, clock insertion, skew and SRAM clock lead at three
  corners, DC current density.
- A review by a fresh reader (design review, section Release 1.3 review).

Open, or measured only in part:

- The spread target is missed. The routed 1.2 layouts leave no span wide
  enough for the spare flip-flop within 150 um of 3,999 cells of the
  ingest column, the strip west of the spine and the spine's channels,
  and keeping the tie routes off the clock wiring costs another 3,318
  cells (run record "R10 and E9: release 1.3", four trials). `make
  check-spares` reports it as a miss and fails if a layout has more cells
  out of reach than the counts that the Makefile records for it (9,550
  and 9,573).
- Sign-off's frozen `clock_tree` check counts the spare flip-flops as added
  registers although their clocks are tied low, so both configurations
  list `spare_g*_sdfrbpq_2_0` under `except`, with that reason.
- The notes' procedure for a metal-only change was rehearsed once, on a
  copy of the base layout with a change among spares alone (a spare
  inverter into a spare NAND input), which passed sign-off's frozen
  `base_layers` check against 1.3 and rerouted only the two nets it
  touched. No change that reaches the design's own logic was tried.
- The DRC deck's extra rules, which a release leaves out, ran afterwards
  on the base layout only (run R11, on the working build's GDS, which
  equals the release clone's but for its stream dates): 862 rules, no
  marker, in 68 minutes. The same run on the ECO layout was started
  afterwards and stopped unfinished after 65 minutes, at the end of the
  session's time, since the first release runs had been lost to the
  machine's memory and run again. It is still to be made.
- Everything listed as open under Release 1.2 and earlier still holds,
  except the shift views and the hand-off check's slews and ports, which
  this release closes.

Release 1.3 still builds from this checkout with the earlier releases:
`make release-1.3` rebuilds both 1.3 layouts, and `make check-release-1.2`
compares the 1.2 DEFs with the hashes of R8 and E7.

## Release 1.2

Release 1.2 keeps the function of release 1.1 and closes what its hand-off
left open: setup margin on the pileup paths, and timing models that meet
the clock and carry the block's on-chip variation. It is a timing ECO,
`flow/timing_eco.tcl`, on each routed 1.1 layout. We first correlated the
flow's, the views' and sign-off's timing on the worst paths: the flow's
timer agrees with sign-off within 2 ps on the block's own paths when it
reads sign-off's parasitics, and the difference came from the router's
extraction, which reads 3% more capacitance. So the ECO and the views now use parasitics extracted as
sign-off extracts them (`flow/extract.tcl`). On those, the ECO sizes cells
of the pileup paths in place and hangs the other loads of critical drivers
that cannot grow on new buffers (run record "R8 and E7: release 1.2").

Release 1.2 delivers both revisions, **signed off**. Its figures are those
of runs R8 (base) and E7 (ECO revision) at commit `81edf3c`: a clean clone
of `ab9506b` with an empty build folder, built by `make -j2` (18 min, every
1.0, 1.1 and 1.2 DEF byte for byte as in the working build), brought to
`81edf3c`, whose changes were to the views' scripts only, so that `make`
then rebuilt nothing, and judged by `make signoff SIGNOFF_FLAGS=--release`
(74 min), which gave SIGNOFF PASS under
the release bars on both 1.2 layouts (31 checks each, among them the frozen
check against the 1.1 layout and the release targets as goals), with
`signoff/pending` empty. The same target first checked that the 1.0 and
1.1 layouts came out byte for byte as released, and our own checks passed
on both 1.2 layouts. `make handoff` and `make check-handoff-1.2` followed
in the same clone (130 of 130 items, and models byte for byte those of
the working build). CI passed on clean clones with an empty home folder of
`81edf3c` (64 minutes, beside the release sign-off) and of `319b4e2` (34
minutes, beside a DRC run on one core). Later commits change only documents
and records.

| Target | Release 1.2 bar | Base (R8) | ECO revision (E7) |
| --- | --- | --- | --- |
| Setup at slow, both modes | +0.15 ns on every path in `func` | +0.172 ns (func), +3.61 ns (shift) | +0.171 ns (func), +3.61 ns (shift) |
| Pileup paths, setup at slow | +0.15 ns in sign-off and in the views' timing | +0.184 ns (1.1: +0.078 ns) | +0.191 ns (1.1: +0.070 ns) |
| Hold at every corner | no worse than 1.1 (+0.0437 ns at fast) | +0.0437 ns at fast | +0.0437 ns at fast |
| Timing ECO size | at most 1% of instances added, removed or resized | 9 added, 24 resized (0.02%), none removed or moved | 5 added, 19 resized (0.02%), none removed or moved |
| Clock tree | no clock-tree cell touched | unchanged (frozen check) | unchanged (frozen check) |
| Exceptions | no new multicycle or false path | 18, as in 1.1 | 18, as in 1.1 |
| Minimum period of `clk` in the views, slow | at most 6.20 ns | 6.079 ns (1.1: 6.286 ns) | 6.080 ns (1.1: 6.272 ns) |
| Views' arcs | carry the block's on-chip variation | 65 of 65 items of `check-handoff-1.2` | 65 of 65 items |
| Power on the workload | within 1% of 1.1 | 135.08 mW (1.1: 135.08) | 135.13 mW (1.1: 135.13) |
| Static IR drop | within 1% of 1.1 | 0.087% (1.05 mV), as 1.1 | 0.087% (1.05 mV), as 1.1 |
| Wire length | | 10.183 m (1.1: 10.182) | 10.266 m (1.1: 10.266) |

Closed in this release:

- The setup margin of the pileup paths, now +0.184 and +0.191 ns in
  sign-off, from +0.078 and +0.070 ns; the block's worst paths are again
  the seed and sorter paths of 1.0.
- The timing models: the minimum period of `clk` at slow is 6.079 ns (base)
  and 6.080 ns (ECO revision), from 6.286 and 6.272 ns, and every input and
  output arc carries the 5% on-chip variation, so the chip no longer
  derates the block (integration notes, section Release 1.2).
  `make check-handoff-1.2` compares each sampled arc with the block's
  derated timing at every corner within 10 ps, and fails on views without
  the derates (test case `handoff_outputs_without_derates.tcl`).
- The flow's reports now time the 1.2 layouts on sign-off's extraction, so
  their slack on the block's own paths is sign-off's within 2 ps.
- The DRC deck's extra rules, which a release leaves out, passed on both
  1.2 layouts afterwards (runs R9 and E8, 862 rules, no marker).
- Release 1.1 and 1.0 still rebuild from this checkout byte for byte
  (`make check-release-1.1`, `make check-release-1.0`), and `make
  signoff-1.1`, `make handoff-1.1`, `make signoff-1.0` and `make
  handoff-1.0` judge and deliver them again.

Open, or measured only in part:

- At the candidate outputs the flow's timer reads 0.13 to 0.15 ns less
  setup and 0.05 ns less hold than sign-off, even on sign-off's
  parasitics, because the SDC helper that counts port budgets from the
  mean clock arrival chooses another reference register under it. That
  errs on the safe side, and the views' arcs do not depend on it.
- The ECO keeps a change on the timer's estimate of a net that is not yet
  routed, and undoes no round whose routed result is worse; sign-off
  judged the result.
- The views are those of the functional mode: the scan ports have no arcs.
  `make check-handoff-1.2` read the tables at the session's clock slew
  only, and did not compare the ring, scan and reset ports (closed in
  release 1.3, whose check now serves 1.2's views too).
- The chip must not apply its own cell derate to the block's instance,
  which would derate the clock-to-output arcs twice.
- CI takes 34 minutes with the 1.2 stage, above the aim of 30 (30
  minutes with the 1.3 stage, since release 1.3 runs the function checks
  beside the flow).
- Everything listed as open under Release 1.1 and 1.0 below still holds,
  except the pileup margin and the two timing-model items that this
  release closes.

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

Release 1.1 still builds from this checkout: `make release-1.1` rebuilds
both 1.1 layouts byte for byte (`make check-release-1.1` compares their DEFs
with the hashes of R6 and E5), `make signoff-1.1` judges them again and
`make handoff-1.1` writes their views as released.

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
  own timing, which reads them about 0.07 ns worse. Closed in release 1.2.
- The timing models' minimum period of `clk` rose to 6.286 ns at slow (base)
  and 6.272 ns (ECO revision), above the 6.25 ns period, because the views
  are timed with the most pessimistic of our extractions (integration
  notes, section Release 1.1). A chip timing run that checks it will flag
  `clk`. Closed in release 1.2.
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
  0.13 ns at slow, so the chip must derate the 1.0 and 1.1 views (closed in
  release 1.2, whose views carry it).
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
| `flow/` | One Tcl script per layout stage, with `settings.tcl`, the ECO, the functional ECO of release 1.1, the timing ECO of release 1.2 with its extraction, the spare stage of release 1.3 with its plan, and the hand-off views with the spare map |
| `eco/` | Release 1.1: the RTL change as a patch, and the gate modules of the functional ECO with their constraints |
| `scripts/` | Our own checks: floorplan, flow, slack, scan, clock tree, current density, hand-off views, spare groups, the fanout tree report, the timing correlation of release 1.2, and the comparisons of routes and views between releases |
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
| `make` | Synthesis, every layout stage of the base revision and the ECO, the functional ECO of release 1.1, the timing ECO of release 1.2 and the spare stage of release 1.3 on both, each redone when the content of its inputs changes (`make -j2` runs the two revisions' ECOs side by side) |
| `make sim`, `make sim-1.1` | The testbench's runs in Verilator on the 1.0 and the 1.1 RTL |
| `make ci` | The test command: what CI runs on every landing (30 minutes from a clean clone of `4c5306a` with an empty home folder on this machine, beside a DRC run) |
| `make signoff` | Release 1.3: the 1.0, 1.1 and 1.2 layouts against their release hashes, then the whole sign-off run of each 1.3 revision, our own checks on it and the spare check. `SIGNOFF_FLAGS=--release` applies the release bars. `make signoff-1.2`, `make signoff-1.1` and `make signoff-1.0` judge the earlier layouts |
| `make handoff`, `make handoff-1.2`, `make handoff-1.1`, `make handoff-1.0` | GDS, LEF, timing models, SPEF, netlists, SDC and pin order of both revisions of release 1.3, with the shift models and the spare map (`build/r13/handoff`), 1.2 (`build/r12/handoff`), 1.1 (`build/r11/handoff`) or 1.0 (`build/handoff`) |
| `make check-handoff-1.3` | The 1.3 views, functional and shift, against the layouts and the block's own derated timing at each corner, at three slews and loads; `make check-handoff-1.2`, `make check-handoff-1.1` and `make check-handoff` the earlier views |
| `make check-spares` | The spare groups of both 1.3 layouts: mix, ties, open outputs, dont_touch, placement, share and spread |
| `make report-trees` | Every net over 64 sinks with its buffers, depth and sink arrivals (`runs/r4_fanout_trees.csv`) |

Open items stand in `signoff/pending`, each with its figure and reason.
Known weaknesses are listed under Release 1.0.
