R14 and E13: release 1.4 again, the reset release timed and the views' constraints
==================================================================================

Runs R14 (base) and E13 (ECO revision) judge the 1.4 layouts of runs R12
and E11 again, unchanged, after two faults in the constraints and the
hand-off views were mended.

- The functional constraints bounded the path from each reset pin to its
  synchronizer only by ``set_max_delay 6.25 -ignore_clock_latency``, with
  the hold check removed, and the interface did not say whether the edge
  of the first access was at the pin or at the registers. A release just
  after an edge could be taken at that edge where the flops see the clock
  late, and a release just before the next edge could be taken one edge
  late, so that the first row of an event was lost.
- The hand-off copied ``constraints/func.sdc`` unchanged into both
  revisions' folders. That file takes its budgets from the Tcl variable
  ``revision``, base unless set, so the ECO folder's SDC gave the tower
  inputs 2.5 ns and the candidate outputs 2.8 ns in a fresh session, for
  3.4 ns. Every SDC of the views also sourced sign-off's SDC helper for
  ``at_mean_arrival``, which the views do not hold, so none of them loaded
  on its own.

The reset window
----------------

The functional constraints now give ``rst_n`` an input delay of 0 to 4.25
ns against ``clk`` and ``ring_rst_n`` 0 to 10 ns against ``ring_clk``,
both from the mean clock arrival at the registers like the port budgets
(interface, section Resets). Recovery and removal are then checked at both
stages of each synchronizer. The 4.25 ns came from the slow corner, where
``rst_n`` reaches the second stage through six buffers in about 1.2 ns and
the synchronizer flops take ``clk`` a little before the mean. Recovery
slack falls one for one with the input delay, so at 5.25 ns, one ns before
the next edge as the interface used to say, the second stage would miss
by 0.75 ns and the first by 0.25 ns. At 4.25 ns the worst is the second
stage with +0.25 ns. The lower bound of 0 is met at fast with +0.19 ns at
the first stage, and the ring's 10 ns, the budget of its other ports,
leaves 14 ns.

A layout stage that reads the new constraints ends otherwise: with them,
the ECO revision's repair took ``u_core_reset.synced`` as its worst
endpoint, resized other cells and gave another 1.0 ECO DEF. The ECO
revision stage and the stages of releases 1.1 to 1.4 therefore read
``constraints/layout_func.sdc``, the functional constraints as the layouts
were made, and with it all ten DEFs of 1.0 to 1.4 rebuilt byte for byte on
the working build and in the release clone (``make check-release-1.0`` to
``check-release-1.4``, the last new with the hashes of a clean build of
``363925f``).

Recovery and removal at the synchronizers, from sign-off's timing of R14
and E13 (``timing/func/CORNER/sta.tsv``, the slack rows of the four
flops):

.. list-table::
   :header-rows: 1

   * - Stage
     - Recovery at slow, base / ECO
     - Recovery at fast
     - Removal at slow
     - Removal at fast, base / ECO
   * - ``u_core_reset.meta`` (first)
     - +0.748 / +0.747 ns
     - +1.363 / +1.363 ns
     - +0.528 / +0.529 ns
     - +0.187 / +0.187 ns
   * - ``u_core_reset.synced``
     - +0.251 / +0.250 ns
     - +1.175 / +1.174 ns
     - +0.983 / +0.983 ns
     - +0.362 / +0.362 ns
   * - ``u_ring_reset.meta`` (first)
     - +14.109 / +14.110 ns
     - +14.520 / +14.520 ns
     - +0.358 / +0.358 ns
     - +0.110 / +0.110 ns
   * - ``u_ring_reset.synced``
     - +14.110 / +14.110 ns
     - +14.520 / +14.520 ns
     - +0.358 / +0.358 ns
     - +0.110 / +0.110 ns

At typ every figure lies between these. These are now the block's worst
recovery and removal checks, above the core reset tree's. The 1.4
configurations give the two windows as ``[[timing.port]]`` bars, which
sign-off's sdc check asks of every input delay, and the ECO configuration
now also bars its tower and candidate budgets at 3.4 ns. The constraints
hold 16 exceptions, the 18 of 1.3 less the reset's bound and its removed
hold check, and the record of both 1.4 configurations was written again
for that count (``--only exceptions --record`` on the working build,
commit ``fd2629b``), since a release run compares the record and cannot
write it. Releases 1.0 to 1.3 keep the constraints they were signed off
with (``constraints/layout_func.sdc``) in their configurations and views.

The views' constraints
----------------------

``make handoff-1.4`` now follows a whole sign-off run of each revision.
``flow/handoff_sdc.py`` writes each revision's SDC of each mode and
corner, ``isolation_engine_func_slow.sdc`` and so on, with the revision's
budgets and units written in and each ``at_mean_arrival`` replaced by the
register clock pin that the revision's sign-off run took as the mean
arrival at that corner, read from that run's ``effective.sdc``. It stops
unless the run's report is that of a whole run that passed or is open and
that read the same source SDC and the same DEF. Sign-off took a
different register at each corner, so each corner has its own files:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk``, base
     - ``ring_clk``, base
   * - slow
     - ``g_lane[2].u_lane.g_slot[0].scaled[29]``
     - ``u_ring.settings[517]``
   * - typ
     - ``g_lane[5].u_lane.settings_seed[107]``
     - ``u_ring.settings[418]``
   * - fast
     - ``g_lane[3].u_lane.pending_seed[123]``
     - ``u_ring.settings[1130]``

The flow's timer, with the same SDC helper, took other registers still
(``u_median.prefix[107]`` at slow, for one), each within picoseconds of
the mean, so the pins come from sign-off's run and not from a session of
the flow. The model SDCs are
the hand-off SDCs without their driving cells, ``timing_model_CORNER.sdc``
and ``timing_model_shift_CORNER.sdc``. Against the models that the old
step writes on the same layouts (``363925f``'s ``flow/handoff.tcl``), every
arc of all twelve models is within 0.5 ps (``scripts/compare_views.py``),
and the six functional models gain two arcs, the removal (``hold_rising``)
of ``rst_n`` to ``clk`` and of ``ring_rst_n`` to ``ring_clk``, which the
removed hold check had kept out. The shift models are unchanged.

``scripts/check_handoff_sdc.tcl`` loads each SDC in a fresh session with
only the views' netlist and the kit's Liberty, refuses any file that it
sources or opens from outside the views, and compares what the session
holds (``write_sdc`` in ns and fF) with sign-off's ``effective.sdc`` of
the same revision, mode and corner. It compares every port delay with its
value, edge, clock and reference pin, and every other statement, and then
the budgets with the specification's table. On the views as they were
written before, it fails. The old SDC does not load, since it sources
sign-off's SDC helper. An ECO copy with the base budgets differs at 516 ports
and in its budgets, and a copy with 1 ps time units at every port (test
case ``handoff_sdc_faults.tcl``, and a copy made by hand for the units).

Release runs
------------

Runs R14 and E13 are the release runs of commit ``8cacb28``. A clean
clone of ``2f0239c`` with an empty build folder was built by ``make -j2``
in 22 minutes, and every DEF of 1.0 to 1.4 came out as released. The
clone was then brought to ``8cacb28``, whose later commits change no
layout input, and ``make signoff SIGNOFF_FLAGS=--release`` took 48 minutes
and gave SIGNOFF PASS on both revisions, 31 checks each, with
``signoff/pending`` empty. Its first step compared the ten DEFs with their
release hashes, and our own checks, the spare check and the directed run
on both netlists passed. Excerpts are in ``r14_signoff.txt`` and
``e13_signoff.txt``.

.. code-block:: text

   PASS release 1.4 build/r14/pnr/final.def
   PASS release 1.4 build/r14/pnr/eco.def
   SIGNOFF PASS isolation_engine_1_4: 31 passed; not applicable: rebuilt, levels, faults
   slack  pass  recovery/func/slow_1p08V_125C: 0.25098 ns (at least 0), rst_n to u_core_reset.synced$_DFF_PN0_/RESET_B
   SIGNOFF PASS isolation_engine_eco_1_4: 31 passed; not applicable: rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - R12 (base, earlier constraints)
     - R14 (base)
     - E11 (ECO, earlier constraints)
     - E13 (ECO)
   * - Setup at slow, ``func``
     - +0.172 ns
     - +0.172 ns
     - +0.171 ns
     - +0.171 ns
   * - Hold at fast
     - +0.044218 ns
     - +0.044218 ns
     - +0.044161 ns
     - +0.044161 ns
   * - Worst recovery
     - core reset tree
     - +0.251 ns, ``rst_n`` to ``u_core_reset.synced``
     - core reset tree
     - +0.250 ns, the same
   * - Exceptions
     - 18
     - 16
     - 18
     - 16
   * - Power on the workload
     - 135.09 mW
     - 135.09 mW
     - 135.14 mW
     - 135.14 mW
   * - Mutants caught (all, control)
     - 26 of 30, 16 of 20
     - 28 of 30, 16 of 20
     - 26 of 30, 16 of 20
     - 27 of 30, 16 of 20
   * - ``clk`` insertion and skew at slow (own check)
     - 2.153 / 0.355 ns
     - 2.153 / 0.355 ns
     - 2.149 / 0.351 ns
     - 2.149 / 0.351 ns
   * - SRAM clock lead at slow, at fast (own check)
     -
     - 0.851 to 1.292 ns, 0.329 to 0.633 ns
     -
     - 0.850 to 1.292 ns, 0.329 to 0.633 ns

The bench is that of commit ``06d30a9``, with the extended ``contents``
run, where R12 and E11 had the bench before it, and the draw of mutants
catches two more on the base and one more on the ECO revision. Power, IR
drop and wire length are those of R12 and E11.

In the same clone ``make handoff`` wrote the views in 90 seconds and
``make check-handoff-1.4`` passed 1,414 of 1,414 lines, 707 a revision:
the 1,330 of the models as before, 36 for the new removal arcs and 48 for
the SDC files (four a file). The test case ``handoff_sdc_faults.tcl`` on
these views failed on the seven lines that it lists and passed the other
697. Against the models that the step of ``363925f`` writes on the same
layouts, the functional models gain the two removal arcs and no arc of
the twelve models moved by more than 0.1 ps (``scripts/compare_views.py
--moved 0.1``).

Review
------

A fresh reader reviewed the change before the release runs (design review,
section Reset window and views review). Its findings led to the ECO
budget bars, the writer's check of the sign-off run, the view check's
units, namespace and file guard and budget table, the failing
``check_layout`` without result, the earlier releases' own constraints,
and one frame for the port budgets in the documents. Left open are the
untimed delay from a reset's fall to the cleared outputs, the bench's
release of ``ring_rst_n`` at 12.5 ns and the missing run at a slower ring
clock, timers other than an OpenSTA-based one, and the stale comment of
``constraints/flow.sdc``.

Not run
-------

The DRC deck's extra rules did not run again, since the GDS files are
those of R13 and E12 (the same DEFs). The earlier releases were not
signed off again with their pinned constraints, and their views were not
written again. CI passed afterwards on a clean clone of ``bfa2a18`` with
an empty home folder in 27.8 minutes, alone on the machine.
