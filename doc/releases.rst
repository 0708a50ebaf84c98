Isolation engine release notes
==============================

Every release of the isolation engine delivers both revisions of the block,
the base revision and the ECO revision with the candidate pins on the north
edge, and every one was signed off under its release bars. Release 1.0 is
the block built from the frozen RTL. Each later release changes the routed
layouts of the one before, and the earlier layouts still rebuild byte for
byte from the same checkout. Release 1.1 rounds the pileup correction to
nearest by a functional ECO on both routed revisions, release 1.2 puts setup
margin back on its paths by a timing ECO, with timing views that carry the
block's on-chip variation, release 1.3 puts spare cells into the base
layers of both layouts and adds timing views of the scan shift mode, and
release 1.4 changes the isolated bit of a saturated seed by spare gates, in
metal alone.

Release 1.4
-----------

Release 1.4 makes a late change of function: a seed whose tower reached
full scale (flag bit 15) is never reported as isolated (specification,
section Isolation). The RTL change is ``eco/saturated_seed.patch`` on the
1.1 RTL, which clears the isolated bit at the D input of the output
register of each candidate slot where the flag's D input is set, so no
register is added. ``flow/metal_eco.tcl`` makes the same change on both
routed 1.3 layouts by spare gates of their groups, a mux2 or an inverter
with a NOR2 a slot, and routes only the nets whose pins change while every
other net is held (integration notes, section Spare cells). Every base
layer, fill and tie cells included, is as in 1.3.

The functional constraints of release 1.4 time each reset's release
against its clock: ``rst_n`` rises 0 to 4.25 ns after a ``clk`` edge and
``ring_rst_n`` 0 to 10 ns after a ``ring_clk`` edge, from the mean clock
arrival at the registers, with recovery and removal at both stages of each
synchronizer (interface, section Resets). The layout stages keep the
functional constraints as the layouts were made
(``constraints/layout_func.sdc``), so the layouts are those of runs R12 and
E11. Each revision's views hold an SDC file for each mode and corner, with
the revision's budgets and the clock references of its sign-off run
written in, which loads with the views alone (integration notes, section
Views), and the functional models carry the removal arcs of both resets.

Release 1.4 delivers both revisions, **signed off**. Its figures are those
of runs R14 (base) and E13 (ECO revision) at commit ``8cacb28``: a clean
clone of ``2f0239c`` with an empty build folder, built by ``make -j2`` (22
min, every 1.0 to 1.4 DEF byte for byte as released), brought to
``8cacb28``, whose later commits change no layout input, and judged by
``make signoff SIGNOFF_FLAGS=--release`` (48 min), which gave SIGNOFF PASS
under the release bars on both 1.4 layouts (31 checks each, among them the
frozen check against the 1.3 layout with ``base_layers`` and release 1.3's
goals), with ``signoff/pending`` empty (run record "R14 and E13: release
1.4 again, the reset release timed and the views' constraints"). Runs R12
and E11 at ``73d4600`` judged the same layouts first, with the earlier
constraints (run record "R12 and E11: release 1.4"). The same target first
checked the 1.0 to 1.4 layouts against their release hashes, and our own
checks, the spare check and the directed run at gate level (``make
check-gates-1.4``) passed on both 1.4 layouts. ``make handoff`` and ``make
check-handoff-1.4`` followed in the same clone (1,414 of 1,414 lines). CI
passed on a clean clone of ``5591f62`` with an empty home folder in 35.7
minutes, beside a DRC run, which is over the 34 minutes of release 1.2.
With the 1.1 function checks and mutants moved beside the 1.1 proofs it
passed on a clean clone of ``62238dc`` in 34.3 minutes, again beside a DRC
run, on a clean clone of ``0e017de`` in 31.9 minutes alone on the machine,
and on a clean clone of ``bfa2a18``, with the early checks of both 1.4
configurations, in 27.8 minutes alone. Its 1.4 part runs both 1.4 stages
beside the 1.3 proofs, proves both 1.4 netlists EQUIVALENT to the 1.4 RTL,
and runs the spare check and the directed run at gate level.

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.4 bar
     - Base (R14)
     - ECO revision (E13)
   * - Function
     - proven equal to the patched 1.1 RTL, bench passes at gate level
     - EQUIVALENT (our proof), sign-off's equivalence, RTL and gate-level
       checks passed
     - the same
   * - Setup at slow
     - +0.15 ns on every path in ``func``, shift as before
     - +0.172 ns (1.3: +0.172), shift +3.61 ns
     - +0.171 ns (1.3: +0.171), shift +3.61 ns
   * - Changed paths, setup at slow
     -
     - worst +0.501 ns at ``cand_data[121]`` (1.3: +1.339 ns)
     - worst +0.574 ns at ``cand_data[121]`` (1.3: +1.353 ns)
   * - Hold at fast
     - at least +0.0436 ns
     - +0.0442 ns (1.3: +0.0442)
     - +0.0442 ns (1.3: +0.0442)
   * - Frozen against 1.3
     - ports, clock tree, placement, pins, pin order, outline, base layers
     - passed: no cell added, removed, moved or resized
     - passed
   * - Nets rerouted
     - only the change's, no clock net
     - 13 existing (8 register D nets, 4 tie nets, 1 that gave way) and 5
       new
     - 14 existing (8 D nets, 5 tie nets, 1 that gave way) and 5 new
   * - Spares in use
     - spare gates only, every unused spare tied, open and dont_touch
     - 5 in 3 groups (``spare_g161``, ``spare_g034``, ``spare_g061``)
     - 5 in 3 groups (``spare_g158``, ``spare_g061``, ``spare_g195``)
   * - Reset release, recovery and removal at both synchronizer stages
     - not negative at any corner, with ``rst_n`` 0 to 4.25 ns and
       ``ring_rst_n`` 0 to 10 ns after an edge
     - worst recovery +0.251 ns (``u_core_reset.synced``, slow), worst
       removal +0.110 ns (``u_ring_reset``, fast); first stage of ``rst_n``
       +0.748 and +0.187 ns
     - +0.250 ns, +0.110 ns; first stage +0.747 and +0.187 ns
   * - Exceptions
     - no new multicycle or false path
     - 16, the 18 of 1.3 less the reset's bound and its removed hold check
     - 16, as the base
   * - Clock insertion and skew of ``clk``
     - within 5 ps of 1.3 (own check, three corners)
     - 2.153 / 0.355 ns at slow, 1.448 / 0.303 ns at typ, 1.036 / 0.260 ns
       at fast, each as 1.3
     - 2.149 / 0.351, 1.445 / 0.300, 1.034 / 0.258 ns, each as 1.3
   * - Power on the workload
     - within 1% of 1.3
     - 135.09 mW (1.3: 135.09)
     - 135.14 mW (1.3: 135.14)
   * - Static IR drop
     - within 1% of 1.3
     - 0.0868% (1.04 mV; 1.3: 0.0869%)
     - 0.0873% (1.05 mV; 1.3: 0.087%)
   * - Wire length
     -
     - 10.210 m (1.3: 10.209)
     - 10.293 m (1.3: 10.293)
   * - Spread
     - every cell within 150 um of a whole group
     - **missed**: 11,165 of 143,794 cells further (1.3: 9,550), 211 whole
       groups
     - **missed**: 10,378 of 144,189 (1.3: 9,573), 211 whole groups

Closed in this release:

- The saturated-seed rule in the specification, the interface and the
  reference model (``SATURATED_SEED``, beside ``PILEUP_ROUNDING``), with
  the RTL patch at the output register and the change in metal alone on
  both layouts.
- The bench's directed run ``saturated_seed``, written from the
  specification, covers flagged and unflagged seeds that pass and fail in
  every slot of both words and both SRAM sets, flag bit 15 on other towers
  of the window, flags 13 and 14 alone, and events back to back. It fails
  on the 1.1 RTL under the 1.4 rule, and on the 1.3 base netlist at gate
  level (``make check-gates-1.4`` with that netlist, a test case), and
  passes on both 1.4 netlists there. The random runs count the flagged seeds that pass
  and fail the test and fail if either count is zero under the 1.4 rule.
  Ten hand-written mutants of the changed statement are caught
  (``scripts/check_saturation_mutants.sh``). Sign-off's draw on the 1.4
  RTL caught 26 of 30 and 16 of 20 mutants, and none of its survivors lies
  in the changed statement, whose every line and branch is covered. Of
  its three new survivors one is caught since by new events of
  ``contents``, and two were shown not to reach the ports. Sign-off's
  function checks on the working build with that bench then caught 27 of
  30 and 16 of 20, and the release runs R14 and E13 caught 28 and 27 of
  30 and 16 of 20. See the verification document, section Release 1.4.
- Both 1.4 netlists proven EQUIVALENT to the patched 1.1 RTL by our proof,
  in CI, and the 1.3 netlist shown NOT-EQUIVALENT to it at
  ``cand_data[121]``.
- ``make check-spares-1.4`` checks every spare in use against the patch
  and every unused spare as in 1.3, and fails on a used gate whose input
  was left on its tie (test case ``spares_input_on_tie.tcl``). The spare
  map marks each spare in use with its slot and function.
- The stage holds the wiring of every net that the change does not touch,
  and fails on a rerouted clock net or any rerouted net that it does not
  name.
- The views of both revisions, with ``make check-handoff-1.4`` and the arcs
  compared with 1.3's (``scripts/compare_views.py --moved 1``). Only
  clock-to-output arcs of ``cand_data`` moved by more than 1 ps, 16 arcs
  (late and early apart) of the base slow model by at most 4.7 ps
  (``cand_data[113]``) and 43 of the ECO slow model by at most 17.0 ps
  (``cand_data[51]``), from the coupling of the new wires. Output slews
  moved by no more than 1 ps and the minimum periods are those of 1.3.
- The DRC deck's extra rules on the 1.3 ECO layout (run E10, 862 rules, no
  marker) and on both 1.4 layouts (R13 and E12: 862 rules, no marker, in
  73 and 69 minutes).
- The release window of both resets in the interface, with the first
  access after each reset counted from the edge before the release, and
  in the functional constraints, whose recovery and removal at both
  synchronizer stages sign-off passed at every corner of both revisions.
- Each revision's SDC files of the views, one a mode and corner, load in a
  session with the views' netlist and the kit's Liberty alone and hold
  what the revision's sign-off run held, its budgets and reference pins
  among them (``scripts/check_handoff_sdc.tcl`` in ``make
  check-handoff-1.4``, which fails on the SDC files as they were written
  before, test case ``handoff_sdc_faults.tcl``). Against the models of
  the earlier constraints only the removal arcs of ``rst_n`` and
  ``ring_rst_n`` were added to the functional models; every other arc of
  the twelve models is within 0.5 ps.
- A review by a fresh reader (design review, section Release 1.4 review).

Open, or measured only in part:

- The spread target is missed, now by 11,165 and 10,378 cells, since the
  groups in use no longer count as whole (Release 1.3 gives the cause).
  ``make check-spares-1.4`` holds each layout to these counts.
- The spare check takes any design net with one load as the old isolated
  bit, since it reads the 1.4 database alone (design review, W4). The
  proofs cover the function.
- The spare choice weighs wire only, not slack, so the changed paths keep
  0.50 ns and 0.57 ns where 1.3 had 1.34 ns.
- The layout stages of the ECO revision and of releases 1.1 to 1.4 repair
  against ``constraints/layout_func.sdc``, which bounds each reset by one
  core period without a hold check as when those layouts were made.
  Synthesis and the base layout read ``constraints/flow.sdc``, which
  bounds the resets by one core period with removal from the clock edge,
  and whose comment still calls the functional mode's reset paths
  untimed. The layouts meet the window without change, but a new layout
  should repair against it.
- Releases 1.0 to 1.3 are judged and handed off with the constraints as
  they were signed off (``constraints/layout_func.sdc``), so their views
  hold the old reset bound in SDC files of the new form.
- The views' SDC files take their clock references from the effective
  constraints of the release's sign-off run, so ``make handoff-1.4``
  follows a whole ``make signoff-1.4`` and stops without it. They were
  read by an OpenSTA-based timer only.
- The bench releases ``ring_rst_n`` at the falling ring edge, 12.5 ns after
  the rising one and so outside the window, which gives the same edges in
  simulation without delays. No run has ``ring_clk`` slower than 40 MHz.
- The delay from a reset pin's fall to the cleared outputs, through the
  reset tree, is neither timed nor stated.
- Everything listed as open under Release 1.3 and earlier still holds,
  except the rehearsal of a metal-only change among spares alone, which
  this release replaces with a change of the design's own logic, and the
  ECO layout's DRC with the extra rules (E10).

Release 1.3
-----------

Release 1.3 keeps the function of release 1.2 and makes both layouts ready
for a late change in metal alone: ``flow/spare_cells.tcl`` puts 214 groups
of spare cells into free sites of each routed 1.2 layout, with every input
tied low, the outputs open and every spare kept from later repair
(specification, section Spare cells). Its views add timing models of the
scan shift mode, a fuller hand-off check and a spare cell map (integration
notes, section Release 1.3). No cell of 1.2 moved, changed size or went, and
the clock tree keeps its cells, places and sinks.

Release 1.3 delivers both revisions, **signed off**. Its figures are those
of runs R10 (base) and E9 (ECO revision) at commit ``d1e4986``: a clean
clone with an empty build folder, built by ``make -j2`` (17 min, every 1.0,
1.1 and 1.2 DEF byte for byte as released, and both 1.3 DEFs byte for byte
as in the working build), and judged by
``make signoff SIGNOFF_FLAGS=--release`` (54 min), which gave SIGNOFF PASS
under the release bars on both 1.3 layouts (31 checks each, among them the
frozen check against the 1.2 layout and release 1.2's goals), with
``signoff/pending`` empty (run record "R10 and E9: release 1.3"). The same
target first checked that the 1.0, 1.1 and 1.2 layouts came out byte for
byte as released, and our own checks passed on both 1.3 layouts.
``make handoff`` and ``make check-handoff-1.3`` followed in the same clone
(1,330 of 1,330 lines, and views equal to the working build's). CI passed on
a clean clone of ``4c5306a`` with an empty home folder in 30 minutes, beside
a DRC run; its 1.3 part runs both spare stages beside the 1.2 proofs, proves
both 1.3 netlists EQUIVALENT to the 1.1 RTL and runs the spare check. The
commits after ``d1e4986`` add documents, records, test cases, and the
picture and comparison scripts, none of them an input of a build stage. The
spare groups of the base layout are drawn in ``runs/spares.png``.

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.3 bar
     - Base (R10)
     - ECO revision (E9)
   * - Setup at slow
     - +0.15 ns on every path in ``func``, shift as before
     - +0.172 ns (1.2: +0.172), shift +3.61 ns
     - +0.171 ns (1.2: +0.171), shift +3.61 ns
   * - Hold at fast
     - no worse than 1.2 (+0.0437 ns)
     - +0.0442 ns
     - +0.0442 ns
   * - Spare mix
     - inverters, buffer, NAND2, NOR2, AOI, OAI, XNOR2, mux, scan flop with
       reset, middle drives
     - 10 cells and 3 ties a group, 214 groups
     - the same
   * - Spare share
     - 1 to 2% of instances
     - 2,782 of 146,588, 1.90%
     - 2,782 of 146,983, 1.89%
   * - Spread
     - every cell within 150 um of a whole group
     - **missed**: 9,550 of 143,794 cells further, worst 330 um
     - **missed**: 9,573 of 144,189, worst 330 um
   * - Frozen against 1.2
     - ports, clock tree, placement, pins, pin order, outline
     - passed: 2,782 cells added (2,140 spares, 642 ties), none removed,
       resized or moved; 1,168 nets rerouted, 642 of them the new tie nets
     - passed: 2,782 added, none removed, resized or moved; 1,169 nets rerouted
   * - Exceptions
     - no new multicycle or false path
     - 18, as in 1.2
     - 18, as in 1.2
   * - Power on the workload
     - within 1% of 1.2
     - 135.09 mW (1.2: 135.08), spares' leakage 0.55 uW
     - 135.14 mW (1.2: 135.13)
   * - Static IR drop
     - within 1% of 1.2
     - 0.087% (1.04 mV; 1.2: 0.087%)
     - 0.087% (1.05 mV), as 1.2
   * - Wire length
     -
     - 10.209 m (1.2: 10.183)
     - 10.293 m (1.2: 10.266)
   * - Minimum period of ``clk`` in the views, slow
     -
     - 6.080 ns (1.2: 6.079), shift models the same
     - 6.081 ns (1.2: 6.080)

Closed in this release:

- Spare cells in the base layers of both layouts, each group with its own
  ties, named ``spare_gNNN_``, dont_touch, clear of the SRAM halos and the
  keep-out. ``make check-spares`` checks mix, ties, open outputs,
  dont_touch, placement and share, and fails on a spare clock joined to the
  tree and on a group taken out (test cases ``spares_clock_joined.tcl``,
  ``spares_group_deleted.tcl``).
- The tie routes keep off routed Metal1 and clock wiring where they can: 527
  and 528 existing nets were rerouted, 12 clock leaves each and no trunk,
  and the models' arcs moved by at most 34 ps, the insertion of ``clk`` by
  at most 5 ps.
- Timing models of the shift mode at every corner (``scan_en`` free,
  ``test_mode`` held, both clocks at 25 MHz), and
  ``make check-handoff-1.3``, which compares every arc of every model, ring,
  scan and reset ports included, with the block's derated timing at three
  slews and loads within 10 ps (1,330 of 1,330 lines in the release clone),
  and fails on a bad shift model (test case
  ``handoff_bad_shift_model.tcl``).
- A spare cell map in the views, and integration notes on how a metal-only
  change uses the spares and joins a spare flip-flop to the tree.
- Equivalence of both 1.3 netlists with the 1.1 RTL by our proof in CI and
  by sign-off's equivalence and RTL checks, and the bench at gate level.
- Our own checks on both 1.3 layouts: scan shift through all 18 chains,
  four-state outputs, clock insertion, skew and SRAM clock lead at three
  corners, DC current density.
- A review by a fresh reader (design review, section Release 1.3 review).

Open, or measured only in part:

- The spread target is missed. The routed 1.2 layouts leave no span wide
  enough for the spare flip-flop within 150 um of 3,999 cells of the ingest
  column, the strip west of the spine and the spine's channels, and keeping
  the tie routes off the clock wiring costs another 3,318 cells (run record
  "R10 and E9: release 1.3", four trials). ``make check-spares`` reports it
  as a miss and fails if a layout has more cells out of reach than the
  counts that the Makefile records for it (9,550 and 9,573).
- Sign-off's frozen ``clock_tree`` check counts the spare flip-flops as
  added registers although their clocks are tied low, so both configurations
  list ``spare_g*_sdfrbpq_2_0`` under ``except``, with that reason.
- The notes' procedure for a metal-only change was rehearsed once, on a copy
  of the base layout with a change among spares alone (a spare inverter into
  a spare NAND input), which passed sign-off's frozen ``base_layers`` check
  against 1.3 and rerouted only the two nets it touched. No change that
  reaches the design's own logic was tried.
- The DRC deck's extra rules, which a release leaves out, ran afterwards on
  the base layout only (run R11, on the working build's GDS, which equals
  the release clone's but for its stream dates): 862 rules, no marker, in 68
  minutes. The same run on the ECO layout was started afterwards and stopped
  unfinished after 65 minutes, at the end of the session's time, since the
  first release runs had been lost to the machine's memory and run again.
  It was made afterwards as run E10, on the working build's ECO layout,
  whose GDS equals E9's but for its stream dates: 862 rules, no marker, in
  76 minutes.
- Everything listed as open under Release 1.2 and earlier still holds,
  except the shift views and the hand-off check's slews and ports, which
  this release closes.

Release 1.3 still builds from this checkout with the earlier releases:
``make release-1.3`` rebuilds both 1.3 layouts, and
``make check-release-1.2`` compares the 1.2 DEFs with the hashes of R8 and
E7.

Release 1.2
-----------

Release 1.2 keeps the function of release 1.1 and closes what its hand-off
left open: setup margin on the pileup paths, and timing models that meet the
clock and carry the block's on-chip variation. It is a timing ECO,
``flow/timing_eco.tcl``, on each routed 1.1 layout. We first correlated the
flow's, the views' and sign-off's timing on the worst paths: the flow's
timer agrees with sign-off within 2 ps on the block's own paths when it
reads sign-off's parasitics, and the difference came from the router's
extraction, which reads 3% more capacitance. So the ECO and the views now
use parasitics extracted as sign-off extracts them (``flow/extract.tcl``).
On those, the ECO sizes cells of the pileup paths in place and hangs the
other loads of critical drivers that cannot grow on new buffers (run record
"R8 and E7: release 1.2").

Release 1.2 delivers both revisions, **signed off**. Its figures are those
of runs R8 (base) and E7 (ECO revision) at commit ``81edf3c``: a clean clone
of ``ab9506b`` with an empty build folder, built by ``make -j2`` (18 min,
every 1.0, 1.1 and 1.2 DEF byte for byte as in the working build), brought
to ``81edf3c``, whose changes were to the views' scripts only, so that
``make`` then rebuilt nothing, and judged by
``make signoff SIGNOFF_FLAGS=--release`` (74 min), which gave SIGNOFF PASS
under the release bars on both 1.2 layouts (31 checks each, among them the
frozen check against the 1.1 layout and the release targets as goals), with
``signoff/pending`` empty. The same target first checked that the 1.0 and
1.1 layouts came out byte for byte as released, and our own checks passed on
both 1.2 layouts. ``make handoff`` and ``make check-handoff-1.2`` followed
in the same clone (130 of 130 items, and models byte for byte those of the
working build). CI passed on clean clones with an empty home folder of
``81edf3c`` (64 minutes, beside the release sign-off) and of ``319b4e2`` (34
minutes, beside a DRC run on one core). Later commits change only documents
and records.

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.2 bar
     - Base (R8)
     - ECO revision (E7)
   * - Setup at slow, both modes
     - +0.15 ns on every path in ``func``
     - +0.172 ns (func), +3.61 ns (shift)
     - +0.171 ns (func), +3.61 ns (shift)
   * - Pileup paths, setup at slow
     - +0.15 ns in sign-off and in the views' timing
     - +0.184 ns (1.1: +0.078 ns)
     - +0.191 ns (1.1: +0.070 ns)
   * - Hold at every corner
     - no worse than 1.1 (+0.0437 ns at fast)
     - +0.0437 ns at fast
     - +0.0437 ns at fast
   * - Timing ECO size
     - at most 1% of instances added, removed or resized
     - 9 added, 24 resized (0.02%), none removed or moved
     - 5 added, 19 resized (0.02%), none removed or moved
   * - Clock tree
     - no clock-tree cell touched
     - unchanged (frozen check)
     - unchanged (frozen check)
   * - Exceptions
     - no new multicycle or false path
     - 18, as in 1.1
     - 18, as in 1.1
   * - Minimum period of ``clk`` in the views, slow
     - at most 6.20 ns
     - 6.079 ns (1.1: 6.286 ns)
     - 6.080 ns (1.1: 6.272 ns)
   * - Views' arcs
     - carry the block's on-chip variation
     - 65 of 65 items of ``check-handoff-1.2``
     - 65 of 65 items
   * - Power on the workload
     - within 1% of 1.1
     - 135.08 mW (1.1: 135.08)
     - 135.13 mW (1.1: 135.13)
   * - Static IR drop
     - within 1% of 1.1
     - 0.087% (1.05 mV), as 1.1
     - 0.087% (1.05 mV), as 1.1
   * - Wire length
     -
     - 10.183 m (1.1: 10.182)
     - 10.266 m (1.1: 10.266)

Closed in this release:

- The setup margin of the pileup paths, now +0.184 and +0.191 ns in
  sign-off, from +0.078 and +0.070 ns; the block's worst paths are again the
  seed and sorter paths of 1.0.
- The timing models: the minimum period of ``clk`` at slow is 6.079 ns
  (base) and 6.080 ns (ECO revision), from 6.286 and 6.272 ns, and every
  input and output arc carries the 5% on-chip variation, so the chip no
  longer derates the block (integration notes, section Release 1.2).
  ``make check-handoff-1.2`` compares each sampled arc with the block's
  derated timing at every corner within 10 ps, and fails on views without
  the derates (test case ``handoff_outputs_without_derates.tcl``).
- The flow's reports now time the 1.2 layouts on sign-off's extraction, so
  their slack on the block's own paths is sign-off's within 2 ps.
- The DRC deck's extra rules, which a release leaves out, passed on both 1.2
  layouts afterwards (runs R9 and E8, 862 rules, no marker).
- Release 1.1 and 1.0 still rebuild from this checkout byte for byte
  (``make check-release-1.1``, ``make check-release-1.0``), and
  ``make signoff-1.1``, ``make handoff-1.1``, ``make signoff-1.0`` and
  ``make handoff-1.0`` judge and deliver them again.

Open, or measured only in part:

- At the candidate outputs the flow's timer reads 0.13 to 0.15 ns less setup
  and 0.05 ns less hold than sign-off, even on sign-off's parasitics,
  because the SDC helper that counts port budgets from the mean clock
  arrival chooses another reference register under it. That errs on the safe
  side, and the views' arcs do not depend on it.
- The ECO keeps a change on the timer's estimate of a net that is not yet
  routed, and undoes no round whose routed result is worse; sign-off judged
  the result.
- The views are those of the functional mode: the scan ports have no arcs.
  ``make check-handoff-1.2`` read the tables at the session's clock slew
  only, and did not compare the ring, scan and reset ports (closed in
  release 1.3, whose check now serves 1.2's views too).
- The chip must not apply its own cell derate to the block's instance, which
  would derate the clock-to-output arcs twice.
- CI takes 34 minutes with the 1.2 stage, above the aim of 30 (30 minutes
  with the 1.3 stage, since release 1.3 runs the function checks beside the
  flow).
- Everything listed as open under Release 1.1 and 1.0 below still holds,
  except the pileup margin and the two timing-model items that this release
  closes.

Release 1.1
-----------

Release 1.1 rounds the pileup to nearest in the isolation test
(specification, section Isolation) and delivers both revisions again,
**signed off**. The change reached the routed 1.0 layouts by a functional
ECO, ``flow/functional_eco.tcl``: a rounding bit and an incrementer in front
of each of the twelve pileup registers, built around the existing
multipliers. Its figures are those of runs R6 (base) and E5 (ECO revision)
at commit ``94d3ce2``: a clean clone with an empty build folder, built by
``make`` (15 min) and judged by ``make signoff SIGNOFF_FLAGS=--release`` (51
min), which gave SIGNOFF PASS under the release bars on both 1.1 layouts (31
checks each, the frozen check against the 1.0 layout among them), with
``signoff/pending`` empty. The same target first checked that the 1.0
layouts came out byte for byte as released, and our own checks passed on
both 1.1 layouts. ``make handoff`` and
``make check-handoff BUILD=build/r11`` (58 items) followed (run record "R6
and E5: release 1.1"). Later commits add the target ``check-handoff-1.1``
and change only documents and records; CI passed on a clean clone of
``d8eb09b``.

Release 1.1 still builds from this checkout: ``make release-1.1`` rebuilds
both 1.1 layouts byte for byte (``make check-release-1.1`` compares their
DEFs with the hashes of R6 and E5), ``make signoff-1.1`` judges them again
and ``make handoff-1.1`` writes their views as released.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Base (R6)
     - ECO revision (E5)
   * - Setup at slow, both modes
     - 6.25 ns, 190 ps uncertainty, 5% OCV
     - +0.078 ns (func), +3.61 ns (shift)
     - +0.070 ns (func), +3.61 ns (shift)
   * - Pileup paths, setup at slow
     - as above
     - +0.078 ns (1.0: +0.547 ns)
     - +0.070 ns (1.0: +0.547 ns)
   * - Hold at every corner
     - 50 ps uncertainty
     - +0.044 ns at fast
     - +0.044 ns at fast
   * - Functional ECO size
     - at most 3% of instances added, removed or resized
     - 803 added (0.56%), none removed, resized or moved
     - 943 added (0.66%), none removed, resized or moved
   * - Clock tree
     - no clock cell touched
     - unchanged (frozen check); insertion 2.15 ns, skew 0.35 ns at slow
     - the same
   * - Exceptions
     - no new multicycle or false path
     - 18, as in 1.0
     - 18, as in 1.0
   * - Static IR drop
     - 2% per rail
     - 0.087% (1.05 mV)
     - 0.087% (1.05 mV)
   * - Power on the workload
     -
     - 135.08 mW (1.0: 135.07)
     - 135.13 mW (1.0: 135.11)
   * - Wire length
     -
     - 10.18 m (1.0: 10.15)
     - 10.27 m (1.0: 10.23)

Closed in this release:

- The rule in the specification, with a worked example where the two
  releases differ, and in the interface document's candidate format.
- The model gives both rules. The new bench run ``pileup_rounding`` hits
  ``p mod 32`` of 15, 16 and 31 at the pass edge and near zero, a remainder
  that only the rounding makes negative, the carry into the top pileup bit,
  the largest median with the largest area, and both parities. All eleven
  runs pass on the 1.1 RTL and on both 1.1 netlists (sign-off's gate-level
  runs), and the six mutants of the rounding, truncation among them, are
  caught (``scripts/check_pileup_mutants.sh``).
- Equivalence of both 1.1 netlists with the 1.1 RTL, by our proof in CI and
  by sign-off's equivalence and RTL checks.
- Release 1.0 still rebuilds from ``rtl/`` byte for byte: the RTL change is
  the patch ``eco/pileup_rounding.patch``, applied to a copy in
  ``build/r11/rtl``, and ``make check-release-1.0`` compares both 1.0 DEFs
  with the release record's hashes. ``make signoff-1.0`` and
  ``make handoff-1.0`` judge and deliver 1.0 again.
- A review of the change by a fresh reader (design review, section Release
  1.1 review).
- The DRC deck's extra rules, which a release leaves out, on both 1.1
  layouts (runs R7 and E6, 862 rules, no marker).

Open, or measured only in part:

- The pileup paths are now the block's worst setup paths. Their margin is
  +0.078 and +0.070 ns in sign-off, and 0.002 and 0.015 ns in the flow's own
  timing, which reads them about 0.07 ns worse. Closed in release 1.2.
- The timing models' minimum period of ``clk`` rose to 6.286 ns at slow
  (base) and 6.272 ns (ECO revision), above the 6.25 ns period, because the
  views are timed with the most pessimistic of our extractions (integration
  notes, section Release 1.1). A chip timing run that checks it will flag
  ``clk``. Closed in release 1.2.
- Events reach a median of 252 at most, so the largest pileup that the bench
  can drive is 2,008, not the register's 2,032.
- Everything listed as open under Release 1.0 below holds for 1.1 too.

Release 1.0
-----------

Release 1.0 delivers both revisions, **signed off**. Its figures are those
of runs R5 and E3 at commit ``7d4fdec``: a clean clone with an empty build
folder, built by ``make`` and judged by
``make signoff SIGNOFF_FLAGS=--release``, which gave SIGNOFF PASS under the
release bars on the base layout (30 checks passed, R5) and on the ECO layout
(31 checks passed, E3, the frozen check among them), with
``signoff/pending`` empty. Our own checks passed on both, and
``make handoff`` and ``make check-handoff`` (58 items) followed. The layouts
are byte for byte those of the whole sign-off runs R4 and E2 at ``9cc8d9e``,
and every figure agrees with the recorded rows of ``runs/signoff.csv`` (run
record "R5 and E3: release 1.0"). Later commits change only documents,
records and the excerpt script of the records.

Release 1.0 still builds from this checkout: ``make final eco`` rebuilds its
two layouts from ``rtl/`` byte for byte (``make check-release-1.0`` compares
their DEFs with the hashes of R5 and E3), ``make signoff-1.0`` judges them
again and ``make handoff-1.0`` writes their views.

The RTL is frozen at commit ``9f4260b``, the last change to ``rtl/``, as the
specification's section RTL freeze records with the outline that 62%
starting utilization gives (a die of 2,530 x 1,822 um).

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Run
   * - Core clock, setup at slow (1.08 V, 125 C)
     - 6.25 ns, 190 ps uncertainty, 5% OCV
     - +0.172 ns (func), +3.61 ns (shift)
     - R5, ``7d4fdec``
   * - Hold at every corner
     - 50 ps uncertainty
     - +0.044 ns at fast (1.32 V, -40 C)
     - R5, ``7d4fdec``
   * - Ring clock
     - 40 MHz, asynchronous
     - setup +11.56 ns in the ring_clk group at slow, crossings passed
     - R5, ``7d4fdec``
   * - Clock tree insertion and skew (clk)
     - at most 3.0 ns, 0.6 ns
     - 2.15 ns, 0.35 ns at slow; 1.03 ns, 0.26 ns at fast, skew over the
       registers. The SRAM clock pins lead their capture registers on purpose,
       to meet the SRAMs' input hold: by 0.85 to 1.29 ns at slow and 0.33 to
       0.63 ns at fast
     - R5, ``7d4fdec`` (own check)
   * - Port delays, base
     - 2.5 ns in, 2.8 ns out, ring 10 ns
     - met in both modes at all corners
     - R5, ``7d4fdec``
   * - Port delays, ECO
     - 3.4 ns in, 3.4 ns out
     - met in both modes at all corners (setup +0.171 ns, hold +0.044 ns over
       the block); candidate outputs with 0.96 ns to spare at slow
     - E3, ``7d4fdec``
   * - ECO changes
     - at most 3% of instances, clock tree frozen
     - 259 cells added (0.2%), none moved or resized, clock tree unchanged
       (frozen check)
     - E3, ``7d4fdec``
   * - Starting utilization
     - 62%
     - 62.0% (75.2% placed)
     - R5, ``7d4fdec``
   * - Cells
     - about 105,000
     - 118,400 synthesized (LANES = 6)
     - R5, ``7d4fdec``
   * - Die area
     - at most 4,610,000 um2 (outline at RTL freeze)
     - 4,609,660 um2 (2,530 x 1,822 um)
     - R5, ``7d4fdec``
   * - Core reset distribution
     - balanced tree, at most 8 loads a buffer
     - 2,926 buffers in 7 levels, sink arrivals 4.46 to 5.52 ns, recovery +2.01
       ns at slow
     - R4, ``9cc8d9e``
   * - Static IR drop
     - 2% per rail
     - 0.087% (1.05 mV) at 135.1 mW on the bench workload, both revisions
     - R5, E3, ``7d4fdec``
   * - Throughput
     - one event per 48 cycles
     - 48 cycles per event
     - bench ``workload``
   * - Median valid
     - 10 cycles after the last tower
     - 9 cycles, by the specification's timeline
     - bench, every run

Closed in this release:

- Every check of sign-off, with the release bars, on both revisions:
  function, equivalence, crossings, timing in both modes at three corners,
  electrical, power, IR drop, antennas, DRC (main rules), LVS, the goals and
  the recorded figures. The DRC deck's extra rules, which a release leaves
  out, passed on the same layouts too: the base in the whole run R4, the ECO
  in a DRC run of its own (E4, 862 rules, no marker).
- Our own checks on both layouts: scan shift through all 18 chains,
  four-state outputs after reset in the RTL and the netlist, clock
  insertion, skew and SRAM clock lead at three corners, DC current density.
- The hand-off views of both revisions, compared with their layouts and with
  the block's own timing at each corner, and the integration notes.

Open, or measured only in part:

- Sign-off's DRC does not check density. The block has no metal fill, so
  density is left to the chip's fill and its DRC.
- The timing models' clock-to-output arcs carry no on-chip variation, up to
  0.13 ns at slow, so the chip must derate the 1.0 and 1.1 views (closed in
  release 1.2, whose views carry it).
- Seven mutants survive in sign-off's draw, each argued unobservable at the
  ports in the verification document. The draw passes its bar (27 of 30 and
  16 of 20 caught).
- Some data nets over 64 sinks keep the deep buffer trees that timing repair
  builds for them (``u_ingest.row_valid`` 22 levels, ``u_seeds.finish[3]``
  17), with every sink meeting timing, because placed trees on all of them
  overflowed global routing in a trial.
- Power (135.1 mW) is at the typical corner on the testbench's workload,
  with activity from a simulation without cell delays, so glitch power is
  left out. The IR drop is the block's own, from ideal supplies at its
  TopMetal1 straps.
- Hold at fast has 44 ps to spare, on the SRAM data inputs of pair 5, whose
  SRAM clock lead is the smallest of the tree.
