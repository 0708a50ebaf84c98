Design review
=============

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan, and again by a second reading of the plan and the
requirements. Each row gives the failing case that was shown, how serious it
is, the fix that is now in the specification, and the test or run that
covers it. A row stays open until its test or run exists and passes. The
status column names the run that closed it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 18 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R1
     - Events back to back: event N+1 is dispatched while event N still
       replays its last rows, so a single seed register per slot would sum
       N's last rows around N+1's seed.
     - serious
     - Pending and active seed per slot, switched on the first replay row of
       the seed's event. The replay bus carries the event parity, each lane
       keeps a median and a result for each parity, and an evaluation keeps
       its own copy of what it reads.
     - Bench run ``late_seeds``
     - passed, ``6f22d6d``
   * - R2
     - A one-cycle settings copy splits an event between two settings, for
       example shift 7 and threshold 26 against shift 8 and threshold 52.
     - serious
     - Two-step copy that follows the events, with a staging copy of the
       tables, so that the next event is the first to use any new setting.
     - Bench run ``apply_traffic``
     - passed, ``6f22d6d``
   * - R3
     - A toggle handshake breaks under separate resets: the core copies a
       half-shifted chain or a shift is lost.
     - serious
     - Four-phase level handshake whose idle state is the reset state on both
       sides, chain data flops without reset, staging copy so that step 2
       never reads the chain, and a minimum reset length of 8 ring cycles.
     - Bench runs ``reset_core``, ``reset_ring``, ``reset_both``
     - passed, ``6f22d6d``
   * - R4
     - An apply with no traffic never completes, and a second apply toggles
       the request back.
     - serious
     - The copy is made at once with nothing in flight. An apply or shift
       while frozen is ignored and counted in ``status``. The longest frozen
       window is 80 ring cycles.
     - Bench run ``config``
     - passed, ``6f22d6d``
   * - R5
     - No 3 x 3 rule gives exactly one seed per plateau.
     - serious
     - The local rule is stated exactly and plateaus may give several seeds.
     - Bench run ``contents``
     - passed, ``6f22d6d``
   * - R6
     - A uniform Metal5 strap pitch misses most SRAM supply bands.
     - serious
     - Each SRAM gets its own Metal5 straps over its bands, found by query.
     - Floorplan check, sign-off grid and lvs
     - closed: the floorplan check finds 84 Metal5 straps over the supply
       pins of all 12 SRAMs on the placed, routed and ECO layouts, and
       sign-off's grid, lvs and ir checks passed in runs R3 and E1
   * - R7
     - The ingest column is too narrow for its logic and the trunk.
     - serious
     - Column widened to 400 um, lanes moved east, output strip 120 um.
       Placement measured 0.65 mm2 for the column's units, so it is now
       620 um wide and holds the keep-out.
     - First placed run's density and congestion
     - closed: run R3 routed with no global-route overflow and no
       router violation, and met timing
   * - R8
     - SRAM input hold at the slow corner (1.05 ns on A_DIN).
     - moderate
     - Clock lead and delay cells in the channels.
     - Hold at both corners on the routed layout
     - closed: sign-off's hold check of run R3 met every endpoint,
       the SRAM inputs among them, at all three corners (worst +0.070 ns
       at fast), with the SRAM clock about 1 ns ahead
   * - R9
     - SRAM read path with an unshared clock tree loses 0.24 ns to OCV.
     - moderate
     - Each SRAM and its capture flops under one branch.
     - Slow-corner setup of the twelve read paths
     - closed: sign-off's setup check of run R3 met every endpoint at the
       slow corner (worst +0.114 ns, on the sorter, not a read path)
   * - R10
     - Clock insertion near its 3.0 ns limit.
     - moderate
     - Trunk on Metal4 and Metal5 with a non-default rule, gates near their
       leaves.
     - Insertion and skew script on the first tree
     - closed: the script gives 2.09 ns insertion and 0.23 ns skew at slow
       on run R3 (limits 3.0 and 0.6 ns)
   * - R11
     - The block's TopMetal1 straps crossed the keep-out.
     - minor
     - Nothing of the block inside the keep-out through TopMetal1, and the
       LEF leaves it free.
     - Floorplan check
     - closed: the floorplan check finds nothing of the block inside the
       keep-out and no shape on TopMetal2 on the placed, routed and ECO
       layouts
   * - R12
     - A restart that switched sets would write the set being replayed.
     - minor
     - Sets change only after a complete event.
     - Bench run ``contents`` (restart during replay)
     - passed, ``6f22d6d``
   * - R13
     - No median for an all-masked event, a 49th row and equal-ET candidates
       were undefined.
     - minor
     - Median zero, extra rows ignored, equal ETs in seed order.
     - Bench run ``contents``
     - passed, ``6f22d6d``
   * - R14
     - Eight lanes do not fit six lane regions.
     - minor
     - Regions follow ``LANES``, and the outline follows the measured area.
     - Trial synthesis record
     - closed, run P1
   * - R15
     - With a registered trunk, replay row 0 reaches the lanes later than
       planned.
     - minor
     - The specification fixes every cycle. Replay row 0 is at the lanes in
       T+9 and the dispatch in T+7.
     - Latency checks in every bench run
     - passed, ``6f22d6d``
   * - R16
     - The replay fan-out and dispatch lookup were under-estimated.
     - minor
     - Estimates raised.
     - Trial synthesis record
     - closed, run P1

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 18 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - S1
     - An event stops after row 20 and the apply waits for its last row, so
       the ring stays frozen without limit and the host's later shifts are
       partly lost.
     - serious
     - An apply that has waited 256 core cycles drops the open event and
       copies at once. This bounds the frozen window at 80 ring cycles.
     - Bench run ``apply_stall``
     - passed, ``6f22d6d``
   * - S2
     - A gap after row 45 lets the seed list be final before the last row,
       so a dispatch timed from the list would come before step 1 and the
       table copy would miss its event.
     - serious
     - Dispatch and step 2 are timed from the 48th row (T+7 and T+8), never
       from the list.
     - Bench run ``apply_stall`` (late rows 46 and 47 with an apply pending)
     - passed, ``6f22d6d``
   * - S3
     - Eighteen seed columns index sixteen eta bins with no stated mapping.
     - moderate
     - Eta bin ``min(max(c - 4, 0), 15)`` for area and thresholds alike.
     - Bench run ``contents`` (columns 3, 4, 5, 18, 19, 20)
     - passed, ``6f22d6d``

Release 1.1 review
------------------

The rounding change of release 1.1 (specification, section Isolation) and
its functional ECO were reviewed by a reader who had no part in them, for
faults at the limits of the arithmetic and at mode changes.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 18 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R1
     - The ECO stage looked up each incrementer's input after it had moved
       the pileup register's D pin to the new net, so the incrementer read
       its own output, a combinational loop, and the multiplier's output
       was left without a sink.
     - serious
     - The stage keeps each D pin's old net before it reconnects the pin.
     - Equivalence of both 1.1 netlists with the 1.1 RTL (``ci-1.1``)
     - passed
   * - R2
     - A rounding bit taken from the wrong median (``pending_parity`` or the
       median being written) passes every bench run, because the settings
       and medians seldom differ in the cycle that matters.
     - moderate
     - None in the design. The gate patch names its registers by query and
       the proof compares every register's next state.
     - Equivalence of both 1.1 netlists with the 1.1 RTL
     - passed
   * - R3
     - With the 1.1 RTL and the 1.0 rule in the model, eight of ten bench
       runs still pass, so the bench barely told the two rules apart.
     - moderate
     - Directed run ``pileup_rounding`` on rounding boundaries, in both
       parities, with a required share of verdicts that differ between
       the rules.
     - Bench run ``pileup_rounding`` and the pileup mutants
     - passed
   * - R4
     - The incrementer adds about 0.3 ns to the pileup paths, whose worst
       slack at 1.0 was 0.49 ns at slow.
     - moderate
     - Patch modules synthesized with the measured arrivals, placed by the
       multipliers' outputs and repaired on extracted routes.
     - Sign-off slack of both 1.1 revisions
     - see runs R6, E5
   * - R5
     - The identity ``(p + 16) >> 5 = (p >> 5) + p[4]``, with ``p[4]``
       from the low five bits of the factors, and the 11-bit range were
       checked for all 65,536 factor pairs, as was the selection of the
       median and area registers in every cycle that loads a used pileup.
     - none
     - None needed.
     - Equivalence of both 1.1 netlists with the 1.1 RTL
     - passed

Release 1.2 review
------------------

The correlation of the flow's, the views' and sign-off's timing, the timing
ECO and the views of release 1.2 were reviewed by a reader who had no part
in them, for faults at corners and modes.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 18 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - T1
     - The views carry the derates on their clock-to-output arcs, so a chip
       that derates the block's cell as the 1.0 notes asked derates them
       twice (``cand_data[0]`` at slow: 2.767 ns in place of 2.635 ns).
       The clock insertion arcs were still underated.
     - serious
     - The notes now tell the chip not to derate the block's instance, and
       the views scale the insertion arcs like the clock-to-output arcs.
       ``check-handoff`` compares the insertion of ``clk`` too.
     - ``make check-handoff-1.2``; test case
       ``handoff_outputs_without_derates.tcl``
     - passed
   * - T2
     - The flow's timer reads port paths differently from sign-off. Our
       sessions read the SDC before the parasitics, so the reference
       register of each port budget is chosen on unannotated timing
       (``u_ingest.in_data[268]`` hold 21 ps better than sign-off), and for
       output ports the timer's branch of the SDC helper picks another
       reference register than sign-off does (``cand_data[15]`` hold 54 ps
       worse). Internal paths agree within 2 ps.
     - moderate
     - None in the layout: sign-off judges the port budgets. The
       correlation script reads the parasitics first. The views are not
       affected, since their arcs do not depend on the budgets' reference.
     - Sign-off's slack and port budgets on both 1.2 layouts
     - passed
   * - T3
     - The ECO keeps a change on the timer's estimate for the new nets and
       never undoes a round whose routed result is worse, and it guards
       only the pileup registers below 0.19 ns and the block's worst setup
       and hold.
     - moderate
     - None: each round is routed and extracted before the next is judged,
       and the release is judged by sign-off. Listed as a weakness.
     - Sign-off of both 1.2 layouts with the release goals (setup +0.15 ns,
       hold no worse than 1.1)
     - passed
   * - T4
     - The first sign-off of the 1.2 layouts covered only slack, electrical
       and frozen.
     - moderate
     - The release runs are whole sign-off runs.
     - Runs R8 and E7
     - passed
   * - T5
     - The views have no scan-shift model: the functional constraints hold
       ``scan_en`` and ``test_mode`` and make the scan ports false paths.
     - moderate
     - None in this release; the integration notes say so. Release 1.3
       adds the shift models (section Release 1.3 review).
     - ``make check-handoff-1.3``
     - closed in 1.3
   * - T6
     - ``check-handoff`` times in the same setup as the view writer, reads
       the tables at the session's clock slew of 0 ns only, and skips the
       ring, scan and reset ports.
     - low
     - None in this release. Listed as a weakness. Release 1.3 compares
       every port at three slews and loads.
     - ``make check-handoff-1.3``
     - closed in 1.3
   * - T7
     - The ECO judges only the functional mode at slow and fast; shift
       mode and the typical corner are not judged in the stage.
     - low
     - None needed in the stage: sign-off times both modes at three
       corners.
     - Sign-off slack of both 1.2 layouts in both modes at three corners
     - passed
   * - T8
     - If no round routes, the stage and the router check would read a
       report left by an earlier build, and the stage prints its router
       violations without failing on them.
     - low
     - None in this release: the first round always routes on the 1.1
       layouts, and ``check_route.py`` fails on any violation in CI.
       Listed as a weakness.
     - ``make ci-1.2``
     - passed

Release 1.3 review
------------------

The spare plan, its stage and check, the shift views and the notes for a
metal-only change were reviewed by a reader who had no part in them, for
faults at corners and modes. The reader worked on the first 1.3 layouts,
whose tie routes had not yet been kept off routed Metal1 and clock wiring.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 18 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - S1
     - Sign-off's frozen ``clock_tree`` check counts the 214 spare
       flip-flops as added registers (``spare_g000_sdfrbpq_2_0 (added)``
       and 213 more), although their clocks are tied low.
     - serious
     - Both 1.3 configurations list ``spare_g*_sdfrbpq_2_0`` under
       ``except``, with that reason. ``check-spares`` fails on a spare
       clock pin that is not on its group's tie.
     - Runs R10 and E9 (frozen); test case ``spares_clock_joined.tcl``
     - see the runs
   * - S2
     - The tie routes moved 1,787 existing nets of the base layout, 77
       clock nets among them (the trunk ``clknet_4_0__f_clk`` now jogs to
       Metal3 under ``spare_g056``), 570 scan nets and 76 of the
       ``scan_en`` tree. Register clock arrivals moved by up to 17.8 ps.
     - serious
     - Spares take sites clear of routed Metal1 and of clock wiring up to
       Metal3 where they can, and the plan charges a flip-flop place
       under such wiring. Now 527 nets move, 12 of them clock leaves and
       no trunk, and the models' clock insertion moves by at most 5 ps.
     - ``scripts/compare_routes.py`` on the 1.2 and 1.3 DEFs, and
       ``scripts/compare_views.py`` on their models (run record "R10 and
       E9: release 1.3")
     - measured
   * - S3
     - ``check-spares`` passed a layout in which a spare clock pin was
       joined to a clock leaf, because it read the pin's use from its
       net. It does not test overlaps or site alignment, and it passes a
       spread miss up to the recorded count.
     - serious
     - The check reads the pin's own use and direction. Overlaps and
       site alignment are sign-off's placement check on every layout.
       The recorded count is a regression bound, and the miss is listed
       as open (release notes, section Release 1.3).
     - Test cases ``spares_clock_joined.tcl`` and
       ``spares_group_deleted.tcl``; sign-off's placement check in R10
       and E9
     - passed
   * - S4
     - The spread misses its target: 6,232 cells of the first base layout
       lie further than 150 um from a whole group, and 4,020 have no span
       for the flip-flop within 150 um at all, so no placement in free
       sites can meet it. ``signoff/pending`` does not list it.
     - serious
     - None possible without moving cells. The miss, its figure and its
       cause stand in the specification and the release notes (section
       Release 1.3). The release keeps ``signoff/pending`` empty, as its
       bars require, and ``check-spares`` holds each layout to its count.
     - ``make check-spares``
     - open
   * - S5
     - Timing moved against 1.2 on the first layouts: ``tower_data[124]``
       lost 0.23 ns of setup slack to a detour, its setup arc moved from
       -0.980 to -0.751 ns, and 6,585 hold endpoints lost over 0.5 ps.
     - moderate
     - The fix of S2. The arcs now move by at most 34 ps and the
       minimum periods by at most 1 ps.
     - ``scripts/compare_views.py`` on the 1.2 and 1.3 models; sign-off
       slack in R10 and E9
     - see the runs
   * - S6
     - The notes for a metal-only change would fail: the database refuses
       to disconnect a pin of a dont_touch cell, the incremental route
       moves neighbours without a word on it, no antenna rule is given,
       and the nearest leaf of a spare flip-flop is often behind a clock
       gate (``spare_g164`` beside ``clknet_leaf_5__000793_``), with no
       ungated leaf with room within 100 um for 18 of them.
     - moderate
     - The notes now say to clear and set the dont_touch mark, to compare
       the wiring and time every mode and corner again, to mend antennas
       by a layer jump, and to choose an ungated leaf or drive a new one
       from a spare buffer.
     - ``tests/cases/metal_eco_rehearsal.tcl`` on a copy of the 1.3 base
       layout (a spare inverter joined to a spare NAND input), then
       sign-off's frozen check with ``base_layers``
       (``tests/cases/metal_eco_rehearsal.toml``): 5 of 5 items passed, 2
       nets rerouted
     - passed
   * - S7
     - The notes gave 1.2's minimum periods and check results for the 1.3
       views, said that 1.3 keeps 1.2's timing, and the stage said that
       spares go into the soft blockages, which hold no rows.
     - low
     - The tables come from the 1.3 views of the working build, the notes
       give the arc changes, and the comment is gone.
     - ``make check-handoff-1.3`` (1,330 of 1,330 lines)
     - passed
   * - S8
     - ``test_mode`` has no arcs in either model and nothing said that it
       must be static, though it selects between the reset pins and the
       synchronized resets, so a change glitches every asynchronous reset.
     - low
     - The notes make it static: changed only with both clocks stopped
       and both resets asserted, and held by case analysis at the chip.
     - none
     - closed


Release 1.4 review
------------------

The saturated-seed change of release 1.4 was reviewed by a reader who had no
part in it, for faults at corners and modes. The review covered the RTL
patch, the metal-only stage on both 1.3 layouts, the spare check and the two
proofs. The figures come from timing sessions on the 1.3 and 1.4 databases
with their extracted parasitics at slow, typ and fast in both modes, from
comparisons of their DEF and SPEF files, from the spare check with the patch
named, and from testbench runs on both 1.4 netlists in the four-state
simulator.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 18 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - W1
     - The stage releases every held net that the router names in a
       violation, clock nets included, and only marks them "(clock)" in the
       log. No 1.4 target fails on a rerouted clock net, and sign-off's
       frozen check only counts rerouted nets (19 on the 1.4 ECO revision).
       Rerouted clock nets moved register clocks by up to 17.8 ps in 1.3
       (S2). In this build the ECO revision released ``_002526_`` and
       ``_002588_`` (the D nets of ``cand_data[60]`` and
       ``cand_data[91]``) and no clock net.
     - medium
     - Clock nets, the ``scan_en`` tree and the reset trees stay held, and
       the stage stops when the router names one of them. After the stage,
       ``scripts/compare_routes.py`` runs against the 1.3 DEF and fails on
       a rerouted clock net or on a rerouted net that was neither changed
       nor released.
     - ``scripts/compare_routes.py`` on the 1.3 and 1.4 DEFs: 12 nets
       rerouted on the base layout, 14 on the ECO revision, no clock net.
       Fixed in the stage: clock nets and dont_touch nets never give way,
       and the stage runs ``compare_routes.py --expect`` with the nets that
       it changed and released, which fails on a rerouted clock net and on
       any other rerouted net (test case in the test case table). On the
       rebuilt layouts it passed with 13 nets (base) and 14 (ECO revision)
     - closed in 1.4
   * - W2
     - The stage never checks that the held nets got their own wiring back
       and that no net stayed special. Its checks cover only the instance
       count, antennas and router violations. The current layouts are
       sound, but an error in the hold and release code would pass.
     - low
     - After the release, the stage checks that only the two supply nets
       are special and that each held net has the shape count and bounding
       box that it had before, or the route comparison of W1 covers this.
     - DEF comparison of 1.3 and 1.4: components, pins and special nets are
       identical, and so are 145,603 of 145,615 nets (base) and 145,996 of
       146,010 (ECO revision). Only VDD and VSS are special, and no regular
       net has special wiring. Covered since by the route comparison of W1,
       which the stage runs on every build
     - closed in 1.4
   * - W3
     - The router leaves a Metal1 loop on ``saturated_slot1_inverted`` at
       (2453.76, 1495.20) on the base layout, where the inverter output
       joins A1 and A2 of ``spare_g061_a21oi_2_0``. The router's wiring
       check finds 3 faults against the 2 tie-net loops of 1.3. The route
       log notes the loop without counting it as a violation, so nothing
       fails on it.
     - low
     - The stage runs the wiring check and fails on faults beyond those of
       the start layout, or the loop is recorded with its reason. DRC and
       LVS must still pass on the layout (W5).
     - Wiring check on all four databases: 2 faults on both 1.3
       layouts and on the 1.4 ECO revision, 3 on the 1.4 base layout.
       Fixed in the stage: the AOI21 form, whose two AND inputs on one net
       closed the loop, is no longer used, rings on the routed nets are
       opened while the rest is held, and the stage fails on any wiring
       fault beyond the start layout's. The rebuilt layouts have the two
       faults of 1.3
     - closed in 1.4
   * - W4
     - The stage treats a spare input as free when its net name matches
       ``*_low_*``, without checking that a tie of the same group drives it.
       The spare check accepts as the old isolated bit any design net with
       one load, not only the net that fed the register's D input in 1.3.
       No other net matches the name today, and the proofs cover the
       function.
     - low
     - ``is_free`` tests the driver's cell and group, as ``on_tie`` in the
       spare check does. The spare check compares the old bit's net with
       the register's D net in the 1.3 database.
     - Net names of both 1.4 DEFs (only spare ties match), proofs
       ``equiv_final_1_4_scan`` and ``equiv_eco_1_4_scan``. The stage's
       ``is_free`` now asks for a tie cell of the spare's own group. The
       spare check still takes any design net with one load as the old
       bit, since it reads the 1.4 database alone. Listed as a weakness,
       which the proofs cover
     - stage fixed, check listed
   * - W5
     - Only sign-off's slack and electrical checks, and the frozen check on
       the ECO revision, have run on the 1.4 layouts. DRC, LVS, antennas,
       routing, the netlist bench and equivalence are in the not-run list
       of both reports, although the change redraws Metal1 to Metal4 and
       Via1 to Via3 on both layouts.
     - medium
     - Run the whole sign-off of both 1.4 configurations before the
       release and record it.
     - ``signoff run --release`` of ``isolation_engine_1_4.toml`` and
       ``isolation_engine_eco_1_4.toml`` (runs R12 and E11), and the DRC
       deck's extra rules on both layouts (runs R13 and E12)
     - see the runs
   * - W6
     - The spread miss of the spare plan grows, because used groups no
       longer count as whole: 10,284 cells of the base layout and 10,378 of
       the ECO revision now lie further than 150 um from a whole group,
       against 9,550 and 9,573 in 1.3. The base layout takes three of its
       four slots from ``spare_g061``, which leaves that group without an
       inverter, NOR2, AOI21 or mux2 beside the output registers.
     - low
     - None for this release. The new counts become the regression bound,
       and the release notes give them with the groups in use.
     - ``scripts/check_spares.tcl`` with ``SPARE_PATCH=saturated_seed`` on
       both 1.4 databases: every item passes, and the spread is a miss at
       the counts above. On the rebuilt layouts, which use three groups on
       each revision, the counts are 11,165 and 10,378, the records of
       ``make check-spares-1.4``
     - listed miss
   * - W7
     - Setup and hold of the changed paths in both modes at three corners.
       The worst setup at slow is 0.503 ns at ``cand_data[121]`` of the
       base layout (1.339 ns in 1.3) and 0.573 ns on the ECO revision
       (1.353 ns). The flag reaches the mux select late through the
       ``sorted_valid`` select tree, and the select arc adds 0.378 ns. Hold
       of the eight D inputs at fast is at least 0.223 ns. In shift mode
       the D inputs keep at least 34.2 ns of setup, and the scan inputs of
       the output registers move by at most 15 ps (worst hold at fast
       0.097 ns at ``cand_data[1]``, as in 1.3). Sign-off gives 0.172 ns
       setup and 0.0442 ns hold (base) and 0.171 ns and 0.0442 ns (ECO
       revision).
     - low
     - None needed. The spare choice weighs wire only, so a later change
       near the output registers starts from these margins.
     - Timing sessions on the 1.3 and 1.4 databases of both revisions,
       ``func`` and ``shift``, slow, typ and fast
     - passed
   * - W8
     - New and rerouted nets. The worst slew is 0.23 ns at slow (limit
       2.51 ns), the worst load 0.04 pF (limit 0.30 pF), and no pin breaks
       a slew, load or fanout limit at any corner. The worst antenna use
       is 65 of the cumulative Metal2 ratio of 200, on
       ``saturated_slot3_isolated``. The wires use Metal1 to Metal4. The
       coupling of the new wires changes 109 nets that the stage did not
       touch (105 on the ECO revision) by over 0.05 fF, among them six
       clock nets of the base layout and three of the ECO revision, by at
       most 0.96 fF.
       ``cand_data[51]`` loses 15 ps of output slack to it, and its clock
       pin moves by 0.6 ps.
     - low
     - None needed.
     - Timing sessions as in W7, ``check_antennas -verbose`` on each net,
       the wiring of each net by layer, SPEF comparison of 1.3 and 1.4
     - passed
   * - W9
     - Ties, marks and floating inputs. Every tie net drives 1 to 8 inputs
       of its own group, each mux2 in use keeps A1 on its group's tie, no
       input is unconnected or undriven, and every spare, used or free,
       every tie net and every new net is dont_touch.
     - low
     - None needed.
     - Database queries on both 1.4 layouts, and the spare check of W6
     - passed
   * - W10
     - Scan, reset and test mode. The scan input, scan enable, reset and
       clock nets of the output registers are those of 1.3, the new gates
       have no reset and read no flip-flop output, and ``test_mode`` reaches
       none of them. On both 1.4 netlists the four-state bench passes
       ``saturated_seed`` (flag 15 on 32 passing and 32 failing seeds),
       ``reset_core``, ``reset_both``, ``random`` and ``workload``, and
       ``saturated_seed`` fails on the 1.3 netlist. With flag 15 set on the
       seed, no candidate output of the base netlist is unknown after the
       resets.
     - low
     - None needed.
     - DEF comparison of 1.3 and 1.4, testbench runs on the routed
       netlists, the unknown-output bench with a flagged seed
     - passed
   * - W11
     - The ECO revision's north candidate bus. No output register's Q net
       changed. The worst output slack under the 3.4 ns budget is
       0.812 ns at ``cand_data[21]`` at slow, and no candidate port moves by
       more than 17 ps. The ports of the eight changed bits keep their 1.3
       slack within 1 ps.
     - low
     - None needed.
     - Timing sessions on the 1.3 and 1.4 ECO revisions, every
       ``cand_*`` port at three corners
     - passed
   * - W12
     - Register matching of the proofs. The proofs pair no registers. They
       compare the 131 outputs and 3,336 SRAM pins from a free start state,
       with ``scan_en`` and ``test_mode`` at 0. All 22,889 flip-flops of
       the synthesized 1.4 netlist stand by name in both layout netlists,
       whose 214 other flip-flops are spares. The 1.3 netlist against the
       1.4 RTL is not equivalent at ``cand_data[121]``, so the proofs see
       the new gates.
     - low
     - None needed. Reset values are outside the proofs, and the bench
       covers them (W10).
     - Register names of the three netlists, proof reports of both 1.4
       netlists and of the 1.3 netlist under the 1.4 RTL
     - passed

The fixes of W1 to W4 changed the stage, and both 1.4 layouts were built
again. Without the AOI21 form the base layout takes ``spare_g034``'s mux2
for slot 1 (about 413 um of new wire), and ``net12906`` of the base layout
and ``_002526_`` of the ECO revision gave way to the router. The worst
setup of a changed path at slow is then 0.501 ns at ``cand_data[121]`` on
the base layout and 0.574 ns on the ECO revision, and the hold of the eight
D inputs at fast is at least 0.223 ns (the stage's own report on
sign-off's extraction). The figures of W7 to W11 are from the first
layouts.

The review did not check DRC, LVS, IR drop or current density of the 1.4
layouts, endpoints away from the output registers beyond sign-off's worst
slack, or crosstalk. It did not run the stage again, so repeatability rests
on reading its code. No report with router violations was at hand to check
how the stage reads net names from it. The hand-off views of release 1.4
were not checked.

Reset window and views review
-----------------------------

The reset window and the views' constraints of release 1.4 were reviewed by
a reader who had no part in them, as an integration engineer who must
accept the hand-off. The review read the RTL of the resets, the
constraints, the views' writer and check, the Makefile recipes and the
documents, and ran no timer.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 34 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Status
   * - V1
     - The frame of the budgets and the window was given as the port
       registers' mean in some places, while sign-off's SDC helper takes the
       mean of all registers.
     - high
     - One wording (the mean arrival at the block's registers) in the
       interface, the specification, the integration notes and the SDC
       comments, and the reference pins' arrivals beside the latency table.
     - fixed
   * - V2
     - "The outputs are zero as soon as the reset pin falls" leaves out the
       reset tree.
     - medium
     - The interface says the outputs clear once the reset has passed the
       tree. The delay itself is not timed.
     - open
   * - V3
     - The ring window as "0 to 10 ns after an edge" hides what a slower
       ``ring_clk`` allows, the bench releases ``ring_rst_n`` at 12.5 ns,
       and no run has a slower ring clock.
     - medium
     - Both windows are given as "no earlier than an edge and at least 2 ns
       (15 ns) before the next".
     - wording fixed, bench open
   * - V4
     - Nothing said whether ``ring_clk`` may be stopped during a reset.
     - low
     - Both clocks must run during either reset.
     - fixed
   * - V5
     - No bar held the ECO revision's 3.4 ns budgets.
     - high
     - ``[[timing.port]]`` bars in the ECO 1.4 configuration, and the view
       check compares each file's budgets with the specification's.
     - fixed
   * - V6
     - The writer and the check read the same effective SDC, so a stale or
       partial sign-off run passed both.
     - high
     - The writer needs the report of a whole run that read this source
       SDC and this DEF with their present contents.
     - fixed
   * - V7
     - A file that set other time units passed the check.
     - medium
     - The check writes in ns and fF, and the copies state their units.
     - fixed
   * - V8
     - The check's session held the flow's globals, and only ``source`` was
       guarded.
     - medium
     - Variables in a namespace, ``source`` and ``open`` guarded.
     - fixed
   * - V9
     - The files are known to load only in an OpenSTA-based timer, and name
       inner pins.
     - medium
     - The integration notes say so, and that they go with the netlist.
     - open
   * - V10
     - ``check_layout`` passed a check that printed no result, and a
       one-word ``HANDOFF_SIGNOFF`` compared the ECO views with the base run.
     - medium
     - Both fail now.
     - fixed
   * - V11
     - Releases 1.0 to 1.3 were judged and handed off with the new
       constraints.
     - medium
     - Their configurations and views read ``constraints/layout_func.sdc``.
     - fixed
   * - V12
     - Old file names and the old reset bound were still stated as current.
     - medium
     - Mended in the integration notes and release notes.
       ``constraints/flow.sdc`` keeps its comment, since an edit reruns
       synthesis and every layout stage, and
       ``scripts/correlate_timing.tcl`` keeps its old view mode.
     - partly open
   * - V13
     - The header of ``constraints/layout_func.sdc`` compares it with
       ``constraints/func.sdc`` and will go stale.
     - low
     - Kept, since an edit reruns every ECO stage.
     - open
   * - V14
     - Figures stood in the documents ahead of their runs.
     - medium
     - The documents were filled from runs R14 and E13.
     - fixed
   * - V15
     - The window was stated in three places.
     - low
     - The integration notes point to the interface.
     - fixed
   * - V16
     - Per-corner files need one scene a corner at the chip.
     - low
     - Said in the integration notes.
     - fixed
   * - V17
     - The test case overwrote the check's own logs.
     - low
     - Its command writes to its own folder.
     - fixed
   * - V18
     - The writer could leave an SDC without its model SDC.
     - low
     - Both are written after both are made.
     - fixed
