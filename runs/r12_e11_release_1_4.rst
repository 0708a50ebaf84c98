R12 and E11: release 1.4, the saturated-seed rule in metal alone
================================================================

Release 1.4 changes one rule: a seed whose tower reached full scale (flag
bit 15) is never reported as isolated (specification, section Isolation).
The change is made in metal alone on both routed 1.3 layouts, by spare
gates that release 1.3 left in their base layers. Runs R12 (base) and E11
(ECO revision) are its release runs, and R13 and E12 ran the DRC deck's
extra rules on their layouts.

Where the change goes
---------------------

``scripts/report_change_site.tcl`` read the isolated bit's slack at each
register stage of both 1.3 layouts, on their extracted parasitics, and the
distance from the output registers to the nearest spare groups:

.. code-block:: text

   site lane_result      24 registers: setup 0.906 ns at slow, hold 0.252 ns at fast
   site sorter_isolated  8 registers: setup 0.795 ns at slow, hold 0.299 ns at fast
   site output_isolated  4 registers: setup 1.339 ns at slow, hold 0.203 ns at fast
   site output_flag      4 registers: setup 1.047 ns at slow, hold 0.196 ns at fast
   site port cand_data[25]: setup 2.314 ns at slow, hold 0.185 ns at fast
   site register cand_data[25] at (2471.3, 1279.5) um: nearest groups spare_g161 18 um, spare_g052 107 um, spare_g172 137 um

That is the base layout. On the ECO revision the stages read within 15 ps
of it, but the candidate ports keep only 1.1 to 1.4 ns of their 3.4 ns
budget. The output register is the place: it has the fewest registers,
the most setup margin, its flag is the D input of the register beside it,
and whole groups lie 18 to 110 um away. A gate after the register would
spend the port budget of the ECO revision instead. The RTL patch clears
the isolated bit at the same D input, so the registers keep their names.

The stage
---------

``flow/metal_eco.tcl`` starts from each routed 1.3 database and changes
nothing but connections and wires. For each of the four slots it takes a
free ``mux2_2`` (flag on S, the old bit on A0, A1 left on its tie) or a
free ``inv_2`` and ``nor2_2``, and the four slots together take the spares
that add the least estimated wire. The router then sees only the nets
whose pins changed: every other routed net is a special net for the route,
with its shapes copied as special wires and its own wire set aside, and
gets that wire back afterwards. Where the router can't close beside held
wiring, the held nets that it names give way, except clock nets and the
dont_touch reset and scan-enable trees. The stage then checks that no
cell was added, that no antenna or router violation and no wiring fault
beyond the 1.3 layout's two is left, and that only the nets it names were
rerouted (``scripts/compare_routes.py --expect`` against the 1.3 DEF).

.. code-block:: text

   spares chosen: about 1033 um of new wire in all
   slot 0: mux of spare_g161, about 213 um of new wire
   slot 1: mux of spare_g034, about 413 um of new wire
   slot 2: nor of spare_g061, about 129 um of new wire
   slot 3: mux of spare_g061, about 278 um of new wire
   held nets: 145315
   route round 1: 3 violations
   held nets that give way: 1
   route round 2: 0 violations
   wiring faults: 2, 2 in the 1.3 layout
   PASS routes: only the 13 nets that the change names were rerouted, no clock net

The stage takes about 4 minutes a revision at 4 threads, most of it in
extraction, the GDS and the picture. The route itself takes under a
minute.

Spares in use, and their distance from the changed register:

.. list-table::
   :header-rows: 1

   * - Slot (register)
     - Base
     - ECO revision
   * - 0 (``cand_data[25]``)
     - ``spare_g161_mux2_2_0``, 16 um
     - ``spare_g158_mux2_2_0``, 127 um
   * - 1 (``cand_data[57]``)
     - ``spare_g034_mux2_2_0``, 90 um
     - ``spare_g158_inv_2_0`` and ``nor2_2_0``, 47 and 28 um
   * - 2 (``cand_data[89]``)
     - ``spare_g061_inv_2_0`` and ``nor2_2_0``, 37 and 23 um
     - ``spare_g061_mux2_2_0``, 24 um
   * - 3 (``cand_data[121]``)
     - ``spare_g061_mux2_2_0``, 81 um
     - ``spare_g195_mux2_2_0``, 98 um

Nets rerouted, against the 1.3 DEF:

.. list-table::
   :header-rows: 1

   * - Nets
     - Base
     - ECO revision
   * - New
     - 5 (``saturated_slot0_isolated`` to ``saturated_slot3_isolated``,
       ``saturated_slot2_inverted``)
     - 5 (the four outputs and ``saturated_slot1_inverted``)
   * - Existing, with changed pins
     - 12: the D nets of the eight output registers of bits 25 and 31 of
       each slot (``_002456_``, ``_002468_``, ``_002520_``, ``_002532_``,
       ``_002584_``, ``_002596_``, ``_002648_``, ``_002660_``) and four tie
       nets (``spare_g034_low_1``, ``spare_g061_low_0``,
       ``spare_g161_low_1``, ``spare_g161_low_2``)
     - 13: the same eight D nets and five tie nets (``spare_g061_low_0``,
       ``spare_g158_low_0``, ``spare_g158_low_1``, ``spare_g158_low_2``,
       ``spare_g195_low_2``)
   * - Existing, gave way
     - 1: ``net12906`` (a repair buffer's net near the output strip)
     - 1: ``_002526_`` (the D net of ``cand_data[60]``)
   * - Clock nets
     - none
     - none

Slack at the changed registers
------------------------------

The stage's own report, on parasitics extracted as sign-off extracts them,
before (1.3 layout) and after. The flag registers' D nets gained the spare
input as a load, and the isolated bit's D input now waits for the flag.

.. list-table::
   :header-rows: 1

   * - Register
     - Base setup at slow, 1.3 / 1.4
     - ECO setup at slow, 1.3 / 1.4
     - Base hold at fast, 1.3 / 1.4
     - ECO hold at fast, 1.3 / 1.4
   * - ``cand_data[25]``
     - 2.151 / 1.300 ns
     - 2.137 / 1.349 ns
     - 0.244 / 0.331 ns
     - 0.250 / 0.325 ns
   * - ``cand_data[57]``
     - 1.736 / 1.076 ns
     - 1.732 / 1.581 ns
     - 0.226 / 0.355 ns
     - 0.229 / 0.269 ns
   * - ``cand_data[89]``
     - 1.538 / 1.148 ns
     - 1.542 / 0.922 ns
     - 0.207 / 0.247 ns
     - 0.208 / 0.272 ns
   * - ``cand_data[121]``
     - 1.339 / 0.501 ns
     - 1.353 / 0.574 ns
     - 0.203 / 0.307 ns
     - 0.200 / 0.305 ns
   * - ``cand_data[31]``, ``[63]``, ``[95]``, ``[127]`` (flags), worst
     - 1.047 / 0.867 ns
     - 1.057 / 0.940 ns
     - 0.196 / 0.230 ns
     - 0.194 / 0.223 ns

The worst changed path, into ``cand_data[121]``, keeps 0.50 ns: its flag
arrives late through the ``sorted_valid`` select and then passes the mux's
select arc. The block's worst paths lie elsewhere and did not move.

Release runs
------------

Runs R12 and E11 are the release runs of commit ``73d4600``: a clean
clone with an empty build folder, built by ``make -j2`` in 22 minutes, in
which every DEF of 1.0 to 1.3 came out as released and both 1.4 DEFs
byte for byte as in the working build. ``make signoff
SIGNOFF_FLAGS=--release`` then took 51 minutes and gave SIGNOFF PASS on
both, 31 checks each, with ``signoff/pending`` empty. Excerpts are in
``r12_signoff.txt`` and ``e11_signoff.txt``.

.. code-block:: text

   SIGNOFF PASS isolation_engine_1_4: 31 passed; not applicable: rebuilt, levels, faults
   frozen: ports, clock_tree, placement, pins, pin_order, outline, base_layers: 0 changes
   drc deck: ran 590 KLayout rules (the kit's extra rules were not run: this is a release of over 10,000 cells)
   SIGNOFF PASS isolation_engine_eco_1_4: 31 passed; not applicable: rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - R10 (1.3 base)
     - R12 (1.4 base)
     - E9 (1.3 ECO)
     - E11 (1.4 ECO)
   * - Setup at slow, ``func``
     - +0.172 ns
     - +0.172 ns
     - +0.171 ns
     - +0.171 ns
   * - Setup at slow, ``shift``
     - +3.61 ns
     - +3.61 ns
     - +3.61 ns
     - +3.61 ns
   * - Hold at fast
     - +0.044218 ns
     - +0.044218 ns
     - +0.044161 ns
     - +0.044161 ns
   * - Power on the workload
     - 135.09 mW
     - 135.09 mW
     - 135.14 mW
     - 135.14 mW
   * - Static IR drop (VSS)
     - 0.0869%, 1.04 mV
     - 0.0868%, 1.04 mV
     - 0.087%, 1.05 mV
     - 0.0873%, 1.05 mV
   * - Wire length
     - 10.2087 m
     - 10.2095 m
     - 10.2925 m
     - 10.2931 m
   * - ``clk`` insertion and skew, slow / typ / fast (own check)
     - 2.153 / 0.355, 1.448 / 0.303, 1.036 / 0.260 ns
     - the same
     - 2.149 / 0.351, 1.445 / 0.300, 1.034 / 0.258 ns
     - the same
   * - Mutants caught (all, control)
     - 27 of 30, 16 of 20
     - 26 of 30, 16 of 20
     - 27 of 30, 16 of 20
     - 26 of 30, 16 of 20
   * - Coverage, lines and branches
     - 100%, 99.2%
     - 100%, 99.2%
     - 100%, 99.2%
     - 100%, 99.2%

The clock figures of E9 at typ and fast were measured again for this
table on the working build's 1.3 ECO layout with its extracted
parasitics, since the 1.3 release clone is gone. The wire added by the
change is under 1 mm on each layout. Power and IR drop move by less than
0.1%.

The draw of mutants on the 1.4 RTL differs from 1.3's, because the text
of ``candidate_output`` changed. It catches one fewer: the survivors are
4, 25, 98, 104 and 106, which the verification document explains for the first
bench, and 13 (``u_output.second_word`` without its reset), 31 (one term of
the seed finder's merge stuck at 0) and 110 (``replay_valid`` stuck at 1 in
one slot's window of lane 3), which are new. After the release runs the
run ``contents`` gained events that catch 31, and 13 and 110 were shown
not to reach the ports (verification document, and
``scripts/check_bench_mutants.sh``). Sign-off's lock, design, bench,
coverage and mutant checks of the 1.4 base configuration, run again on the
working build with that bench, caught 27 of 30 and 16 of 20. No
survivor lies in the changed statement, whose every line and branch the
bench covers (the only uncovered points are ``register_ring.sv:67`` and
``reset_sync.sv:22``). The changed statement has its own mutants, all
caught (``scripts/check_saturation_mutants.sh``).

In the same clone ``make handoff`` and ``make check-handoff-1.4`` passed
1,330 of 1,330 lines, and ``make check-gates-1.4`` (commit ``5591f62``)
passed on both netlists. Against 1.3's views only clock-to-output arcs of
``cand_data`` moved by more than 1 ps (``scripts/compare_views.py --moved
1``), and the minimum periods did not move:

.. list-table::
   :header-rows: 1

   * - Model
     - Arcs moved over 1 ps (late and early apart)
     - Largest
   * - Base slow, functional and shift
     - 16 of 1,086 and of 1,128
     - 4.7 ps, ``cand_data[113]``
   * - Base typ, fast
     - 15, 2
     - 2.8 ps, 1.5 ps
   * - ECO slow, functional and shift
     - 43 of 1,086 and of 1,128
     - 17.0 ps, ``cand_data[51]``
   * - ECO typ, fast
     - 30, 18
     - 9.9 ps, 5.2 ps

The moved outputs run beside the new wires near the output strip, whose
coupling the extraction now sees, and no net of theirs was rerouted.

DRC with the extra rules
------------------------

The deck's extra rules, which a release leaves out, ran afterwards in
sign-off's DRC check alone, one layout at a time, on the release clone's
GDS files, since two such runs, or one beside a whole sign-off run, run the
machine out of memory. Run E10 first closed release 1.3's open item on
its ECO layout (working build, GDS equal to E9's but for its stream
dates).

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Rules
     - Markers
     - Time
   * - E10
     - 1.3 ECO revision (E9's)
     - 862
     - 0
     - 76 min
   * - R13
     - 1.4 base (R12's)
     - 862
     - 0
     - 73 min
   * - E12
     - 1.4 ECO revision (E11's)
     - 862
     - 0
     - 69 min

What was not done
-----------------

- The spread target stays missed, by more cells than in 1.3 since three
  groups of each layout are in use.
- The spare check takes the old isolated bit's net by its structure, not by
  comparison with the 1.3 database.
- The spare choice weighs wire only, so the changed paths keep about
  0.5 ns where 1.3 had 1.3 ns.

First layouts and review
------------------------

The first build of the stage also used an AOI21 with both AND inputs on
the inverter, and let every net that the router named give way. A reader
who had no part in the change found that a clock net could have given way
unchecked, that nothing checked the held nets' wiring afterwards, and that
the AOI21's two inputs closed a Metal1 loop on the base layout (design
review, section Release 1.4 review, W1 to W4). The stage was changed as
described above, and both layouts were built again. Without the AOI21 the
base layout takes ``spare_g034``'s mux2 for slot 1, with about 413 um of
new wire where the AOI21 of ``spare_g061`` needed 247.
