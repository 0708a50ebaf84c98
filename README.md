# Isolation engine

The isolation engine is the processing core of a Level-1 calorimeter trigger
chip. Every 48 cycles of its 160 MHz clock it takes an event of 48 x 24
calorimeter towers, finds up to twelve electron or photon seeds, measures how
isolated each one is after subtracting the event's median pileup density, and
sends the eight highest-ET candidates to the output serializer. It is one flat
hard block, `isolation_engine`, in IHP SG13G2 with twelve 64 x 64 SRAMs and
about 118,000 cells, and it has a second revision by ECO that moves the
candidate pins to the north edge.

![Placed layout](runs/placement.png)

The picture is run P4 (commit `2d66ab9`): the SRAM pairs on the west, the
ingest column with the keep-out, the six lanes and the output strip.

## Targets and results

The design is **not signed off**. The first whole sign-off run (R1, commit
`6aea07b` flow) passed 27 checks, DRC, LVS, IR drop and equivalence among
them, and failed slack by up to 0.11 ns, port buffers on 8 ports and the
record; each miss stands in `signoff/pending`. The ECO revision is not
started.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, setup at the slow corner | 6.25 ns, 190 ps uncertainty, 5% OCV | WNS 0.000 ns at placement, ideal clocks | P4, `2d66ab9` |
| Throughput | one event per 48 cycles | 48 cycles per event | bench `workload`, `6f22d6d` |
| Starting utilization | 62% | 62.0% | P4, `2d66ab9` |
| Cells | about 105,000 | 118,431 | P4, `2d66ab9` |
| Ring clock | 40 MHz, asynchronous | not yet timed on a routed layout | |
| Hold at fast and slow corners | 50 ps uncertainty | -0.065 ns at fast, 42 input flops | R1 |
| Clock tree insertion and skew | 3.0 ns, 0.6 ns | 1.99 ns, 0.49 ns (slow) | R1 |
| Port delays | 2.5 ns in, 2.8 ns out, ring 10 ns | constraints pass sign-off's early checks | P4, `2d66ab9` |
| Static IR drop | 2% per rail | 0.13% (134 mW) | R1 |
| Median valid | 10 cycles after the last tower | 9 cycles, by the specification's timeline | bench, every run |

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `model/`, `tb/` | Reference model and self-checking testbench |
| `constraints/` | SDC for the `func` and `shift` modes and for the flow |
| `flow/` | One Tcl script per layout stage, with `settings.tcl` |
| `scripts/` | Our own checks: floorplan, flow, slack, scan and others |
| `signoff/` | Sign-off configuration, the locked limits and the open items |
| `doc/` | Specification, interface, design review, verification |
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
| `make` | Synthesis and every layout stage, each redone when the content of its inputs changes |
| `make sim` | The testbench's runs in Verilator |
| `make ci` | The test command: what CI runs on every landing |
| `signoff run signoff/isolation_engine.toml` | The whole sign-off run |

Open items stand in `signoff/pending`, each with its figure and reason.
