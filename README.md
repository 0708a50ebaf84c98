# Isolation engine

The isolation engine is the processing core of a Level-1 calorimeter trigger
chip. Every 48 cycles of its 160 MHz clock it takes an event of 48 x 24
calorimeter towers, finds up to twelve electron or photon seeds, measures how
isolated each one is after subtracting the event's median pileup density, and
sends the eight highest-ET candidates to the output serializer. It is one flat
hard block, `isolation_engine`, in IHP SG13G2 with twelve 64 x 64 SRAMs and
about 118,000 cells, and it has a second revision by ECO that moves the
candidate pins to the north edge.

![Routed layout](runs/final.png)

The picture is the routed base layout of run R4 (commit `9cc8d9e`): the SRAM
pairs on the west, the ingest column with the keep-out, the six lanes and the
output strip on the east edge.

## Targets and results

The base revision is **signed off**: the whole sign-off run R4 on the
layout of commit `9cc8d9e`, rebuilt by `make` into an empty build folder,
gave SIGNOFF PASS with 29 checks passed, DRC with the deck's extra
rules and LVS among them, and the die-area goal judged (4,609,660 um2
against at most 4,610,000). Its figures are the `isolation_engine` rows of
`runs/signoff.csv`. Our own checks (scan shift through all 18 chains,
four-state outputs after reset, clock insertion, skew and SRAM clock lead
at three corners, DC current density) pass on it too. R4 builds the core
reset and scan_en as placed trees (run record "R4 and E2: the reset tree"):
the reset reaches its 20,457 flops through 7 levels instead of 29, and
recovery has 2.01 ns to spare at slow instead of 0.70 ns.

The RTL is frozen at commit `9f4260b`, the last change to `rtl/`, as the
specification's section RTL freeze records with the outline that 62%
starting utilization gives (a die of 2,530 x 1,822 um). A later RTL change
needs a reason from a report, a review or a failing test.

The ECO revision is **signed off** too: its whole sign-off run E2 (ECO
stage of the same commit on R4's layout) gave SIGNOFF PASS with 30
checks passed, LVS and the frozen check among them, and its figures are the
`isolation_engine_eco` rows of `runs/signoff.csv`. Its DRC ran the deck's
main rules only (`signoff/isolation_engine_eco_main_rules.toml`), as a
release run does: two whole runs with the extra rules do not fit side by
side in the sign-off machine's 47 GB, and the ECO's earlier run E1 passed
them on R3's layout. Our own checks pass on it as well. The extra rules
take about 3 hours on either layout.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, setup at slow (1.08 V, 125 C) | 6.25 ns, 190 ps uncertainty, 5% OCV | +0.172 ns (func), +3.61 ns (shift) | R4, `9cc8d9e` |
| Hold at every corner | 50 ps uncertainty | +0.044 ns at fast (1.32 V, -40 C) | R4, `9cc8d9e` |
| Ring clock | 40 MHz, asynchronous | setup +11.0 ns in the flow's timing, crossings by sign-off's check | R3, `12f7dac` |
| Clock tree insertion and skew (clk) | at most 3.0 ns, 0.6 ns | 2.15 ns, 0.35 ns at slow; 1.03 ns, 0.26 ns at fast, skew over the registers. The SRAM clock pins lead their capture registers on purpose, to meet the SRAMs' input hold: by 0.85 to 1.29 ns at slow and 0.33 to 0.63 ns at fast | R4, `9cc8d9e` (own check) |
| Port delays, base | 2.5 ns in, 2.8 ns out, ring 10 ns | met in both modes at all corners | R4, `9cc8d9e` |
| Port delays, ECO | 3.4 ns in, 3.4 ns out | met in both modes at all corners (setup +0.171 ns, hold +0.044 ns over the block); candidate outputs with 0.96 ns to spare at slow | E2, `9cc8d9e` |
| ECO changes | at most 3% of instances, clock tree frozen | 259 cells added (0.2%), none moved or resized, clock tree unchanged (frozen check) | E2, `9cc8d9e` |
| Starting utilization | 62% | 62.0% (75.2% placed) | R4, `9cc8d9e` |
| Cells | about 105,000 | 118,400 synthesized (LANES = 6) | R4, `9cc8d9e` |
| Die area | at most 4,610,000 um2 (outline at RTL freeze) | 4,609,660 um2 (2,530 x 1,822 um) | R4, `9cc8d9e` |
| Core reset distribution | balanced tree, at most 8 loads a buffer | 2,926 buffers in 7 levels, sink arrivals 4.46 to 5.52 ns, recovery +2.01 ns at slow | R4, `9cc8d9e` |
| Static IR drop | 2% per rail | 0.087% (1.05 mV) at 135.1 mW on the bench workload | R4, `9cc8d9e` |
| Throughput | one event per 48 cycles | 48 cycles per event | bench `workload` |
| Median valid | 10 cycles after the last tower | 9 cycles, by the specification's timeline | bench, every run |

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `model/`, `tb/` | Reference model and self-checking testbench |
| `constraints/` | SDC for the `func` and `shift` modes and for the flow |
| `flow/` | One Tcl script per layout stage, with `settings.tcl`, the ECO and the hand-off views |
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
| `make` | Synthesis, every layout stage of the base revision and the ECO, each redone when the content of its inputs changes |
| `make sim` | The testbench's runs in Verilator |
| `make ci` | The test command: what CI runs on every landing (28 minutes from a clean clone of `b441eaf` on 15 cores) |
| `make signoff` | The whole sign-off run of each revision, then our own checks on it |
| `make handoff` | GDS, LEF, timing models, SPEF, netlists, SDC and pin order of both revisions |
| `make check-handoff` | The hand-off views against the layouts and the block's own timing at each corner |
| `make report-trees` | Every net over 64 sinks with its buffers, depth and sink arrivals (`runs/r4_fanout_trees.csv`) |

Open items stand in `signoff/pending`, each with its figure and reason.

Known weaknesses: some data nets over 64 sinks keep the deep buffer trees
that timing repair builds for them (`u_ingest.row_valid` 22 levels,
`u_seeds.finish[3]` 17), with every sink meeting timing, because placed
trees on all of them overflowed global routing in a trial. The timing
models' clock-to-output arcs carry no on-chip variation, so the chip must
derate them (integration notes, section Timing at the boundary). Seven
mutants survive in sign-off's draw, each argued unobservable at the ports
in the verification document.
