R4 and E2: the reset tree
=========================

Run R4 is the base flow of commit ``9cc8d9e`` and run E2 the ECO stage of
the same commit on R4's layout, both rebuilt by ``make`` into an empty build
folder at 8 threads. They replace the core reset's buffer chain of R3 by a
tree built from the placement.

Cause
-----

The core reset leaves its synchronizer (``u_core_reset.synced``) through
the test-mode bypass mux and reaches 20,457 flops. In R3 it went through
3,929 buffers in up to 29 levels, with sink arrivals from 3.34 to 7.06 ns
at slow, and recovery passed with 0.70 ns to spare. (The R3 record gave 38
levels and 0.34 ns, read on an earlier extraction. The figures here are
measured again on R3's layout with sign-off's parasitics by the report
below.) The chain had two sources. Timing-driven global placement kept the
buffers of its own trial repair on the reset, after the flow had taken out
synthesis's tree, and repair then added to them for slew and wire length
without balancing anything. scan_en was alike, 4,178 buffers and inverters
in 23 levels.

Fix
---

``flow/fanout_trees.tcl`` now takes out the buffers and inverters of every
net over 64 sinks before global placement and again before the port
buffers, keeping each sink's polarity with one inverter at the root. Every
net whose sinks are nearly all reset or scan-enable pins then gets a tree
built from the placement: the sinks are grouped by location into clusters
of at most 8, a buffer goes to the centre of each cluster, the buffers are
grouped the same way level by level, and a trunk buffer at the centre of
the top level takes the driver. A buffer is sized by the span it drives
(``sg13g2_buf_2`` up to 100 um, ``_4``, ``_8``, ``_16`` over 800 um). The
tree's buffers and nets are ``dont_touch`` from then on: with only the
buffers held, repair rebuffered the reset to 25 levels in a trial, and
with neither held, to 20. Repair still buffers the long net from the mux to
the trunk, which adds two buffers.

The two trees are the core reset (2,924 buffers in 5 levels, trunk
included) and scan_en (3,272 in 5). The ring reset, ``test_mode`` (52
sinks) and the clock-gate enables have 64 sinks or fewer and are left to
repair.

A trial with placed trees on all 212 data nets over 64 sinks as well,
``dont_touch`` too, raised global-route overflow from 3,164 to 32,675
tracks, with 5% of the die above capacity in the ingest column, and
detailed routing still had 111,593 violations after four passes, so it
was stopped. The parallel trees of the settings and dispatch buses stacked
their buffers in the same places, and repair could no longer shape them
for slack. Data nets therefore keep the trees that repair builds for them.

Reset and scan_en, before and after
-----------------------------------

``make report-trees`` (``scripts/report_fanout_trees.tcl``) walks each
net over 64 sinks through buffers and inverters, on the routed layout with
sign-off's parasitics of that corner and the mode's constraints. Arrivals
are the late arrival of the later edge at each sink. In shift the core
reset comes from ``rst_n`` with the port's 10 ns input delay. scan_en is
held constant in both modes, so its arrivals are under the flow's
constraints, which leave it free with the same 10 ns input delay.

.. list-table::
   :header-rows: 1

   * - Core reset
     - R3
     - R4
   * - Buffers, depth
     - 3,929, 29
     - 2,926, 7
   * - Sink arrival, func, slow (ns)
     - 3.339 to 7.063
     - 4.462 to 5.516
   * - Recovery and removal slack, func, slow (ns)
     - +0.699, +1.096
     - +2.013, +2.009
   * - Sink arrival, func, fast (ns)
     - 1.436 to 2.985
     - 1.895 to 2.599
   * - Recovery and removal slack, func, fast (ns)
     - +3.884, +0.390
     - +4.143, +0.709
   * - Sink arrival, shift, slow (ns)
     - 13.998 to 17.722
     - 15.231 to 16.286
   * - Recovery and removal slack, shift, slow (ns)
     - +23.710, +1.636
     - +24.953, +2.666
   * - Sink arrival, shift, fast (ns)
     - 11.701 to 13.251
     - 12.244 to 12.948
   * - Recovery and removal slack, shift, fast (ns)
     - +27.348, +0.604
     - +27.526, +1.008
   * - scan_en buffers, depth
     - 4,178, 23
     - 3,273, 6
   * - scan_en sink arrival, flow constraints, slow (ns)
     - 12.470 to 17.270
     - 13.874 to 15.731
   * - scan_en sink arrival, flow constraints, fast (ns)
     - 11.095 to 12.968
     - 11.773 to 12.816

The spread of the reset's arrivals fell from 3.72 to 1.05 ns at slow, and
its latest arrival by 1.55 ns. Removal got better too, since the earliest
sink now sees the reset 1.12 ns later at slow and 0.46 ns later at fast.

The design's worst slacks in both modes, from sign-off's slack check:

.. list-table::
   :header-rows: 1

   * - Worst slack (ns)
     - R3
     - R4
   * - Setup, func, slow
     - +0.114
     - +0.172
   * - Setup, func, fast
     - +2.905
     - +2.910
   * - Setup, shift, slow
     - +4.002
     - +3.612
   * - Setup, shift, fast
     - +5.401
     - +5.303
   * - Hold, func and shift, slow
     - +0.207
     - +0.171
   * - Hold, func and shift, fast
     - +0.070
     - +0.044

Hold at fast is 26 ps lower, on the same kind of path as in R3: a
``u_buffer`` data register into an SRAM's ``A_DIN`` (``g_pair[5]``). The
SRAM clock leads its capture registers by 0.85 to 1.29 ns at slow on purpose,
and hold into the SRAM inputs is repaired to the flow's margin, so the
figure follows the placement around that pair rather than the tree.

Whole sign-off of R4
--------------------

``make`` rebuilt the layout of ``9cc8d9e`` into an empty build folder in
16 minutes, and its DEF has the same SHA-256 (``dc03c3275067c3dd``) as the
trial's. The whole run gave SIGNOFF PASS with 29 checks passed
(``r4_signoff.txt``), DRC with the deck's 862 rules, extra ones included,
in 3.3 hours, and LVS among them, and wrote the base rows of
``signoff.csv``. The lines that decided it:

.. code-block:: text

   slack  recovery/func/slow_1p08V_125C: 2.0125 ns (at least 0), u_core_reset.synced$_DFF_PN0_/Q to u_ingest.row_data[228]$_DFF_PP0_/RESET_B
   goals  die_area_um2: 4.6097e+06 (at most 4.61e+06)
   SIGNOFF PASS isolation_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

R3's run had read ``recovery/func/slow_1p08V_125C: 0.70092 ns`` on the
same endpoint kind. IR drop is 0.087% at 135.1 mW (R3: 0.10% at 134.7
mW), and cell area 2.597 mm2 (R3: 2.588). Our own checks pass on R4: scan
shift through all 18 chains, four-state outputs, current density, and the
clock tree at three corners.

.. list-table::
   :header-rows: 1

   * - clk tree (own check)
     - R3
     - R4
   * - Insertion, skew at slow (ns)
     - 2.086, 0.228
     - 2.148, 0.350
   * - Insertion, skew at fast (ns)
     - 0.969, 0.161
     - 1.034, 0.257
   * - SRAM clock lead at slow (ns)
     - 0.93 to 1.20
     - 0.85 to 1.29
   * - SRAM clock lead at fast (ns)
     - 0.38 to 0.54
     - 0.33 to 0.63

Skew over the registers rose by 0.12 ns at slow and stays within the
0.6 ns target. Its cause was not traced.

Other nets over 64 sinks
------------------------

``r4_fanout_trees.csv`` lists all 264 nets over 64 sinks on R4's layout,
each with its driver, sinks, buffers, depth and latest sink arrival at slow
and fast in both modes and under the flow's constraints, and
``r3_fanout_trees.csv`` the same for R3. Both are generated by
``scripts/tree_table.py`` from the logs of ``make report-trees``. Apart
from the two trees above they are data nets, such as the lanes' settings
shift registers, ``u_seeds.finish[3]``, ``u_ingest.row_valid`` and three
wide enables whose arrivals near 12 ns put them in the ring clock's 25 ns
period (the nets of ``_169119_``, ``_169728_`` and ``_169621_``). R3 also
had a tie-high net of 2,418 sinks (the reset pins of the 2,416 ring
settings flops, which have no reset, and the synchronizers' D inputs),
buffered in 20 levels. R4 serves those pins with tie cells beside them.

Some data trees are still deep: ``u_ingest.row_valid`` (842 sinks) has 22
levels, ``u_seeds.finish[3]`` (1,519 sinks) 17 and ``_039482_`` (680
sinks) 16, against 4 for a balanced tree. Repair builds them for slack,
and every sink meets setup and hold. They were not rebuilt, for the reason
above, and stand as a known weakness.

E2
--

The ECO stage of ``9cc8d9e`` ran on R4's layout unchanged: it adds 259
cells (the 130 new port buffers and 129 repair buffers, against 267 in E1)
and moves, resizes or removes none, and sign-off's frozen check passed.

Two whole runs side by side did not fit in the sign-off machine's 47 GB.
The kernel ended the ECO run twice, within 20 minutes each time, while
both runs' timing sessions were running: each run's own process holds 9
to 13 GB, and the base run's five extra rule sets of the DRC deck then held
another 17 GB for three hours. E2 therefore ran with four jobs and
``signoff/isolation_engine_eco_main_rules.toml``, which includes the ECO
configuration and takes the DRC deck's main rules only, as a release run
does. The extra rules were not run on E2's layout. They passed on R4's,
which E2 changes only in the 259 cells and their nets near the north-east
corner.

The run gave SIGNOFF PASS with 30 checks passed (``e2_signoff.txt``),
LVS, the frozen check and DRC on the main rules among them, and printed
``note: the kit's extra rules were not run: decks.extra_rules is false in
a design of over 10,000 cells``. It wrote the ``isolation_engine_eco``
rows of ``signoff.csv``: setup +0.171 ns, hold +0.044 ns, recovery
+2.015 ns at slow, and the worst candidate output 0.962 ns inside its
3.4 ns budget at slow. Our own checks pass on E2 as on R4, with the same
clock figures.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - E1
     - E2
   * - Setup, func, slow (ns)
     - +0.113
     - +0.171
   * - Hold, func, fast (ns)
     - +0.070
     - +0.044
   * - Cells added by the ECO
     - 267
     - 259
   * - Cell area (mm2)
     - 2.591
     - 2.600

What was not run: the DRC deck's extra rules on E2, for the memory reason
above, and a release run of either revision.
