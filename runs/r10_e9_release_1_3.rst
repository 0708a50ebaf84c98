R10 and E9: release 1.3, spare cells in both 1.2 layouts
========================================================

Release 1.3 keeps the function of release 1.2, puts groups of spare cells
into the base layers of both routed 1.2 layouts, and adds timing models of
the scan shift mode to the hand-off. Runs R10 (base) and E9 (ECO revision)
are its release runs.

The spare stage
---------------

``flow/spare_cells.tcl`` starts from each routed 1.2 database. It takes
the fillers out, locks every cell, cuts the rows into free spans, places
the groups, ties their inputs, routes the tie nets incrementally, puts the
fillers back and extracts the result as sign-off extracts it. The plan
(``flow/spare_plan.py``) offers a place for a group's flip-flop every 10
sites along each span wide enough for it, and takes the place whose group
would serve the most cells not yet served, until 1.9% of the instances are
spares. A group is ten cells and three tie-low cells (specification,
section Spare cells).

.. code-block:: text

   spare plan: 214 groups (54 under routed Metal1), 131616 of 143794 cells within the estimated reach
   spread: 9550 of 143794 cells further than 150 um from a whole group, worst 329.6 um
   spares: 214 groups, 2782 cells with 642 ties, 1.90% of 146588 instances, largest group extent 90.0 um
   [INFO GRT-0752] Incremental routing of 642 nets left an overflow of 38. Rerouting them with the nets around the congestion, in up to 3 passes.
   router violations: 0

The stage takes 4 minutes a revision at 4 threads, and both run side by
side.

Spread and disturbance
~~~~~~~~~~~~~~~~~~~~~~

Four placements were tried on the base layout, the last three routed and
compared with the 1.2 DEF (``scripts/compare_routes.py``):

.. list-table::
   :header-rows: 1

   * - Trial
     - Groups, share
     - Cells beyond 150 um
     - Nets rerouted (clock)
     - Setup at slow (flow)
   * - 1. Checkerboard lattice of 125 um, flip-flop nearest each point,
       then a group for each cell still out of reach
     - 276, 2.43%
     - not finished: above the 2% bound
     - not routed
     - not routed
   * - 2. Greedy cover of the cells by the flip-flop spans
     - 214, 1.90%
     - 6,232
     - 1,787 (77)
     - +0.166 ns
   * - 3. As 2, with sites under routed Metal1 kept for last
     - 214, 1.90%
     - 8,386
     - 523 (25)
     - +0.170 ns
   * - 4. As 3, with clock wiring up to Metal3 kept clear too
     - 214, 1.90%
     - 9,550
     - 527 (12)
     - +0.171 ns

In trial 2 the spares sat under routed Metal1 wires and vias, which they
short, so the router moved those nets and their neighbours: 77 clock nets,
the trunk ``clknet_4_0__f_clk`` among them, 570 scan nets and the tower
input net of ``tower_data[124]``, whose load grew from 0.090 to 0.159 pF
and whose setup arc in the slow model moved from -0.980 to -0.751 ns.
Trial 4 is the release: the small cells and ties take sites clear of
routed Metal1 and of clock wiring up to Metal3 first, and the plan counts
a flip-flop place under such wiring as serving 200 cells fewer. The
rerouted clock nets are all leaves (``clknet_leaf_1079_clk`` and 11 more
in the base layout), and the trunk is untouched. Trial 3 still moved a
level-8 branch of the ``clk`` tree and a branch below a clock gate. The
counts of trial 2 for scan nets come from the review below.

No placement into free sites meets the spread. The ingest column, the
strip west of the spine and the spine's channels stand at 85 to 95% local
utilization, and 3,999 cells of the base layout have no span of 36 free
sites, the flip-flop's width, within 150 um. Trial 2 is the best spread at
the budget, and trial 4 gives up 3,318 cells of it to keep the clock
wiring.

Release runs
------------

Runs R10 and E9 are the release runs of commit ``d1e4986``: a clean clone
with an empty build folder, built by ``make -j2`` in 17 minutes, which
gave every 1.0, 1.1 and 1.2 DEF byte for byte as released and both 1.3
DEFs byte for byte as in the working build (``26c3cf1c``, ``ed9d1463``),
then judged by ``make signoff SIGNOFF_FLAGS=--release`` in 54 minutes.
Excerpts are in ``r10_signoff.txt`` and ``e9_signoff.txt``.

.. code-block:: text

   SIGNOFF PASS isolation_engine_1_3: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS isolation_engine_eco_1_3: 31 passed; not applicable: rebuilt, levels, faults

``signoff/pending`` was empty. The goals of both configurations, setup at
slow in ``func`` of at least 0.15 ns and hold of at least 0.0436 ns (1.2's
goals), passed. The frozen check kept ports, clock tree, placement, pins,
pin order and outline against each 1.2 layout, with the 214 spare
flip-flops excepted from the clock tree's count (``frozen.except allows
214 changes``). A first pair of release runs, at the same commit, was
stopped by the machine's memory while a DRC run of the working build
shared it, and was run again alone. The figures against release 1.2:

.. list-table::
   :header-rows: 1

   * - Figure
     - R8 (1.2 base)
     - R10 (1.3 base)
     - E7 (1.2 ECO)
     - E9 (1.3 ECO)
   * - Cells added, removed, resized, moved against 1.2
     -
     - 2,782 (2,140 spares, 642 ties), 0, 0, 0
     -
     - 2,782, 0, 0, 0
   * - Nets rerouted (sign-off), of them existing nets and clock nets
     -
     - 1,168, 527, 12 (leaves)
     -
     - 1,169, 528, 12 (leaves)
   * - Setup slack at slow, func
     - +0.172 ns
     - +0.172 ns
     - +0.171 ns
     - +0.171 ns
   * - Setup slack at slow, shift
     - +3.61 ns
     - +3.61 ns
     - +3.61 ns
     - +3.61 ns
   * - Hold slack at fast
     - +0.043687 ns
     - +0.044218 ns
     - +0.043685 ns
     - +0.044161 ns
   * - Power on the workload
     - 135.083 mW
     - 135.092 mW
     - 135.128 mW
     - 135.136 mW
   * - Leakage at typ
     - 32.79 uW
     - 33.34 uW
     - 32.88 uW
     - 33.43 uW
   * - Wire length
     - 10.183 m
     - 10.209 m
     - 10.266 m
     - 10.293 m
   * - Static IR drop
     - 0.087% (1.05 mV)
     - 0.087% (1.04 mV)
     - 0.087% (1.05 mV)
     - 0.087% (1.05 mV)
   * - Spare share, spread (cells beyond 150 um, worst)
     -
     - 1.90%, 9,550 of 143,794, 329.6 um
     -
     - 1.89%, 9,573 of 144,189, 329.6 um
   * - clk insertion and skew at slow (own check)
     - 2.148 ns, 0.350 ns
     - 2.153 ns, 0.355 ns
     - 2.148 ns, 0.350 ns
     - 2.149 ns, 0.351 ns
   * - Minimum period of ``clk`` in the slow model, functional and shift
     - 6.079 ns
     - 6.080 ns, 6.080 ns
     - 6.080 ns
     - 6.081 ns, 6.081 ns

Power rose by 9 and 8 uW, within 0.01% of 1.2, of which the spares' own
leakage is 0.55 uW (2.6 nW a group at typ, all inputs low). Sign-off's
rerouted nets include the 642 new tie nets. The worst hold endpoint is
still ``u_buffer.g_pair[5].u_sram_a.u_macro/A_DIN[38]``, 0.5 ps better
than in 1.2, a change that we did not trace further.

The models' arcs, compared by ``scripts/compare_views.py`` with those of
1.2, moved by at most 34 ps (setup and hold of ``tower_data[349]`` at slow)
in both revisions, the clock-to-output arcs by at most 6 ps in the base
and 17 ps in the ECO revision (``cand_data[78]`` at slow), and the
insertion of ``clk`` by at most 5 ps. ``make check-handoff-1.3`` passed
1,330 of 1,330 lines on the working build's views.

Our own checks passed on both 1.3 layouts in the same target: scan shift
through all 18 chains, four-state outputs known after the resets in the
1.1 RTL and the 1.3 netlists, clock insertion, skew and SRAM clock lead at
three corners, and DC current density (worst 18% of the Metal1 limit).
``make check-spares`` reported every group whole and the spread as the
recorded miss.

CI passed on a clean clone of ``4c5306a`` with an empty home folder in 30
minutes, beside the DRC run R11. CI now starts sign-off's function checks
beside the flow, which they do not read, and the 1.3 stages beside the 1.2
proofs; its 1.3 part proves both 1.3 netlists EQUIVALENT to the 1.1 RTL and
runs the slack, router and spare checks.

Hand-off
--------

``make handoff`` and ``make check-handoff-1.3`` in the same clone took 4
minutes and passed 1,330 of 1,330 lines, 665 a revision: the LEF and pin
order, and every arc of the functional and shift models at three corners,
compared with the block's derated timing at three slews and loads within
10 ps. Every view equals the working build's byte for byte, except the
SPEF files, which differ only in their date line, and the GDS, which
differs only in its stream dates (``scripts/compare_gds.py``). The spare
map lists 214 groups in each revision.

The spare groups of the base layout are drawn in ``spares.png``
(``flow/draw_spares.tcl`` on the 1.3 DEF, scaled to 800 pixels): the
groups stand evenly in the lanes, and crowd the edges of the spine and the
free rows of the ingest column, where spans for the flip-flop are few.

Review
------

A reader who had no part in the work reviewed the spare plan, the stage,
the check, the shift views and the notes (design review, section Release
1.3 review). It worked on the layouts of trial 2 above and found that the
tie routes moved clock and scan nets, that the spare check passed a spare
clock joined to the tree, that sign-off's frozen check counts the spare
flip-flops, and that the notes for a metal-only change would not work as
written. Trial 4 and the fixes of the check and the notes followed before
the release runs.

Not done
--------

- The DRC deck's extra rules, which a release leaves out, ran afterwards
  in sign-off's DRC check alone on the working build's base layout (run
  R11): 862 rules, no marker, in 68 minutes. That GDS equals R10's but for
  its stream dates (``scripts/compare_gds.py``). The run on the ECO layout
  was started afterwards and stopped unfinished after 65 minutes, at the
  end of the session's time, since the release runs had to be repeated.
  It was run again later as E10, alone on the machine, on the working
  build's ECO layout, whose GDS equals E9's but for its stream dates
  (``scripts/compare_gds.py``): 862 rules, no marker, in 76 minutes
  (4,531 s in the check, 8.3 GB in sign-off's own process).
- The metal-only change of the integration notes was rehearsed only among
  spares (``tests/cases/metal_eco_rehearsal.tcl``: a spare inverter into
  input A of the group's NAND, on a copy of R10's layout). The router
  rerouted the two nets that it touched and no other, in 8 seconds, and
  sign-off's frozen check with ``base_layers`` against the 1.3 DEF passed
  5 of 5 items (``tests/cases/metal_eco_rehearsal.toml``). No change that
  reaches the design's own logic was tried.
- The spread target of 150 um is missed on both layouts (above).
