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

The picture is the routed base layout of run R3 (commit `12f7dac`): the SRAM
pairs on the west, the ingest column with the keep-out, the six lanes and the
output strip on the east edge.

## Targets and results

The base revision is **signed off**: the whole sign-off run R3 on the
layout of commit `12f7dac` (run at `9ad3ed2`) gave SIGNOFF PASS, with 29
checks passed, DRC and LVS among them, and its figures are recorded in
`runs/signoff.csv`. Our own checks (scan shift through all 18 chains,
four-state outputs after reset, clock insertion and skew at three corners,
DC current density) pass on it too. The functional SDC and the sign-off
configuration were then rearranged for the ECO revision, and the checks
that read them (slack, sdc, exceptions, constrained, crossings) passed
again on the same layout.

The RTL is frozen at commit `9f4260b`, the last change to `rtl/`, as the
specification's section RTL freeze records with the outline that 62%
starting utilization gives (a die of 2,530 x 1,822 um). A later RTL change
needs a reason from a report, a review or a failing test.

The ECO revision is **signed off** too: its whole sign-off run E1 (ECO
stage of commit `77299c0` on R3's layout, run at `b441eaf`) gave SIGNOFF
PASS with 30 checks passed, DRC, LVS and the frozen check among them, and
its figures are the `isolation_engine_eco` rows of `runs/signoff.csv`. Our
own checks pass on it as well. The KLayout DRC deck with its extra rules
takes about 2.6 to 2.8 hours on either layout.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, setup at slow (1.08 V, 125 C) | 6.25 ns, 190 ps uncertainty, 5% OCV | +0.114 ns (func), +4.00 ns (shift) | R3, `12f7dac` |
| Hold at every corner | 50 ps uncertainty | +0.070 ns at fast (1.32 V, -40 C) | R3, `12f7dac` |
| Ring clock | 40 MHz, asynchronous | setup +11.0 ns in the flow's timing, crossings by sign-off's check | R3, `12f7dac` |
| Clock tree insertion and skew (clk) | at most 3.0 ns, 0.6 ns | 2.09 ns, 0.23 ns at slow; 0.97 ns, 0.16 ns at fast | R3, `12f7dac` |
| Port delays, base | 2.5 ns in, 2.8 ns out, ring 10 ns | met in both modes at all corners | R3, `12f7dac` |
| Port delays, ECO | 3.4 ns in, 3.4 ns out | met in both modes at all corners (setup +0.113 ns, hold +0.070 ns over the block); candidate outputs with 0.97 ns to spare in the flow | E1, `77299c0` |
| ECO changes | at most 3% of instances, clock tree frozen | 267 cells added (0.2%), none moved or resized, clock tree unchanged | E1, `77299c0` |
| Starting utilization | 62% | 62.0% (75.0% placed) | R3, `12f7dac` |
| Cells | about 105,000 | 118,400 synthesized (LANES = 6) | R3, `12f7dac` |
| Static IR drop | 2% per rail | 0.10% (1.24 mV) at 134.7 mW on the bench workload | R3, `12f7dac` |
| Throughput | one event per 48 cycles | 48 cycles per event | bench `workload` |
| Median valid | 10 cycles after the last tower | 9 cycles, by the specification's timeline | bench, every run |

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `model/`, `tb/` | Reference model and self-checking testbench |
| `constraints/` | SDC for the `func` and `shift` modes and for the flow |
| `flow/` | One Tcl script per layout stage, with `settings.tcl`, the ECO and the hand-off views |
| `scripts/` | Our own checks: floorplan, flow, slack, scan, clock tree, current density |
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

Open items stand in `signoff/pending`, each with its figure and reason.
