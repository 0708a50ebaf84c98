Isolation engine integration notes
==================================

The block is delivered in two revisions with the same RTL, netlist logic,
clock tree, SRAM placement and scan order. The base revision has the
candidate pins on the east edge. The ECO revision moves them to the east
half of the north edge, where the chip's revised floorplan puts the output
serializer, and is timed against the revised port budgets. That floorplan
revision still awaits the link team's approval, so both revisions are
delivered and the chip takes the one that matches its floorplan.

Views
-----

``make handoff`` writes both revisions of release 1.4 under
``build/r14/handoff/base`` and ``build/r14/handoff/eco`` (section Release
1.4), and ``make handoff-1.3`` to ``make handoff-1.0`` those of the
earlier releases under ``build/r13/handoff``, ``build/r12/handoff``,
``build/r11/handoff`` and ``build/handoff``. A release's views are written
after a whole sign-off run of that release (``make signoff-1.4`` and so
on), whose constraints as sign-off held them give the clock references of
the SDC files (below). Each folder holds:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``isolation_engine.gds``
     - Layout with the cells' and SRAMs' own layouts merged in
   * - ``isolation_engine.lef``
     - Abstract with pins on the edges, supply pins on TopMetal1 and
       obstructions grown from the block's shapes. The keep-out is left
       free. Every input pin carries its antenna gate area and every
       output its diffusion area, so the chip's router can check antennas
       across the edge.
   * - ``isolation_engine.v``, ``isolation_engine_power.v``
     - Routed netlist, without and with supply connections, fill cells left
       out
   * - ``isolation_engine_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - Timing models at 1.08 V 125 C, 1.20 V 25 C and 1.32 V -40 C, each
       written in a session of its own from the functional constraints
       without their driving cells
   * - ``isolation_engine_shift_slow.lib``, ``_shift_typ.lib``,
       ``_shift_fast.lib``
     - From release 1.3, timing models of the scan shift mode at the same
       corners (section Release 1.3)
   * - ``isolation_engine_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - Extracted parasitics, with capacitance scaled by 1.12, 1.0 and 0.88.
       From release 1.2 they are extracted as sign-off extracts them, and
       before it by the router
   * - ``isolation_engine_func_slow.sdc``, ``_func_typ.sdc``,
       ``_func_fast.sdc``, ``isolation_engine_shift_slow.sdc``,
       ``_shift_typ.sdc``, ``_shift_fast.sdc``
     - Constraints of the two modes at each corner, with the revision's
       budgets written in
   * - ``isolation_engine.pins``
     - The pin order: edge, position along the edge, pin, layer and centre
   * - ``timing_model_slow.sdc``, ``_typ.sdc``, ``_fast.sdc``
     - The functional constraints of the corner without their driving
       cells, from which the timing models are written
   * - ``timing_model_shift_slow.sdc``, ``_typ.sdc``, ``_fast.sdc``
     - From release 1.3, the shift constraints of the corner without their
       driving cells and with ``scan_en`` left free, from which the shift
       models are written
   * - ``isolation_engine_spares.csv``
     - From release 1.3, the spare cell map: each spare with its group, the
       group's centre, the cell, its origin and orientation, and the tie
       cell that holds each input (section Spare cells)

Each SDC file loads in a timing session that holds the views' netlist and
the kit's Liberty alone, and needs no Tcl variable and no other file. The
ECO revision's functional files carry its budgets of 3.4 ns. The port
budgets count from the mean clock arrival at the registers, which differs
by corner. Each corner's files give it as the clock pin of the register
that the revision's sign-off run took as nearest to the mean at that
corner (``-reference_pin``), so the files of the three corners differ in
those two pins and their title line alone. A chip session with several
corners loads each corner's file into the scene of that corner. The files
name the block's own register pins and hold Tcl (``set``, ``for``), so
they go with the netlist and the SPEF, not with the timing models.

``make check-handoff-1.4`` loads each file so, in a session of its own,
and compares what the session holds with the constraints of the
revision's sign-off run at that corner, every port delay with its clock
and reference pin and every other statement, and the budgets with the
table below. The files were loaded and compared in an OpenSTA-based timer
only.

Timing at the boundary
----------------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Base
     - ECO
   * - ``tower_*`` input delay
     - 2.5 ns
     - 3.4 ns
   * - ``cand_*`` output delay
     - 2.8 ns
     - 3.4 ns
   * - Ring ports
     - 10 ns
     - 10 ns
   * - Scan ports in shift (25 MHz)
     - 10 ns
     - 10 ns
   * - ``rst_n`` release, input delay against ``clk``
     - 0 to 4.25 ns
     - 0 to 4.25 ns
   * - ``ring_rst_n`` release, input delay against ``ring_clk`` at 40 MHz
     - 0 to 10 ns
     - 0 to 10 ns

Every input is captured by a flop behind its port buffer, and every output
leaves a flop through one or more buffers, so the timing models have no
combinational arc from input to output. Port delays count from the mean
clock arrival at the block's registers, not from the clock pin. The
chip's clock tree must therefore reach the block's ``clk`` and
``ring_clk`` pins early by that mean latency, which the table gives for
the base layout (whole sign-off run R4). The ECO revision keeps the same
tree. The reference pins of the SDC files have these arrivals to within 1
ps on both delivered layouts (runs R14 and E13).

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk``, mean at the registers
     - ``clk``, all registers
     - ``ring_clk``, mean at the registers
   * - slow (1.08 V, 125 C)
     - 1.899 ns
     - 1.797 to 2.148 ns
     - 1.123 ns
   * - typ (1.20 V, 25 C)
     - 1.226 ns
     - 1.145 to 1.444 ns
     - 0.737 ns
   * - fast (1.32 V, -40 C)
     - 0.840 ns
     - 0.776 to 1.034 ns
     - 0.514 ns

The twelve SRAM clock pins are reached earlier than their capture
registers on purpose, to meet the SRAMs' input hold. On both delivered
layouts they lead by 0.85 to 1.29 ns at slow and 0.33 to 0.63 ns at fast
(own check, runs R14 and E13). The chip sees no SRAM pin, so this needs nothing at the top.

From release 1.2 the models carry the block's 5% on-chip variation on every
input and output arc: setup and hold at the inputs, and the late and early
clock-to-output groups, which the chip reads for its late and early
analysis. The chip must therefore not derate the block's cell again. Where
its SDC derates cells globally, it sets ``set_timing_derate -cell_delay 1.0``
on the block's instance, or the clock-to-output arcs are derated twice
(2.767 ns in place of 2.635 ns for ``cand_data[0]`` at slow). The views of
releases 1.0 and 1.1 still hold their clock-to-output arcs without the
derates, up to 0.13 ns early at slow, and need the chip's own derate.

Supply
------

The supply pins are the vertical TopMetal1 straps of ``VDD`` (27 straps)
and ``VSS`` (25 straps), each 6 um wide at a pitch of 100 um per net. They
are joined at every crossing to the Metal1 rails and to the horizontal
Metal5 straps (2 um wide), and each SRAM has Metal5 straps of its own over
its supply bands. The chip feeds the TopMetal1 straps from its TopMetal2
grid, with vias wherever its straps cross them.

The static drop inside the block, with ideal supplies at every TopMetal1
strap and the power of the testbench's sustained workload (135.1 mW at the
typical corner), is 0.079% on ``VDD`` (0.95 mV) and 0.087% on ``VSS``
(1.05 mV) in run R4, against the block's share of 2% per rail (24 mV).
The chip's own drop down to the straps adds to these figures. The DC
current density of the straps and vias is within the
technology's limits (our own check, ``make check-em``).

Physical
--------

The block uses no TopMetal2, which is free for the chip. The keep-out
(x 1,340 to 1,490 um, y 936 to 1,086 um) holds no shape of the block on
any layer, and the chip may run the monitor's supply straps through it.
The block has filler cells but no metal fill, so the chip's fill must
cover it to meet the density rules. Signals use
Metal1 to Metal5, and pins are on Metal3 (west and east edges) and Metal4
(south and north edges).

ECO revision
------------

The ECO is ``flow/eco.tcl``, run on the routed base database. It moves the
130 candidate pins, in their order around the north-east corner, to the
north edge from x 2,037 to 2,470 um: the southmost pin of the east edge
(``cand_first``) becomes the westmost of the north edge, and
``cand_data[127]`` ends nearest the corner. Each keeps its base port buffer,
which now drives a new buffer beside the new pin, and repair buffers the net
between them. Every base cell stays where it was, and the clock tree keeps
its cells, sizes and nets.

Release 1.1
-----------

Release 1.1 changes one rule inside the block: the isolation test subtracts
the pileup rounded to nearest instead of truncated (specification, section
Isolation), so the isolated bit (bit 25 of a candidate) can differ from
release 1.0 where bit 4 of ``m * area[h]`` is set. Nothing changes at the
pins. Both revisions take the change by the same functional ECO on their
1.0 layouts, and both are delivered as before, because the moved bus still
awaits the link team's approval. ``make handoff`` writes the 1.1 views
under ``build/r11/handoff/base`` and ``build/r11/handoff/eco``, and
``make handoff-1.0`` the 1.0 views as released.

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.1 against 1.0
   * - Pin order, LEF pins
     - Byte for byte the same in both revisions
   * - LEF obstructions
     - Some obstruction rectangles in the lanes change shape, from the
       patch's wiring (13,485 against 13,489 in the base)
   * - Clock tree and latencies
     - Unchanged: no clock cell was added, moved or resized, and the
       latency table above holds
   * - Timing models
     - Of 1,872 tables in each model, the base's differ only in the
       minimum period of ``clk``; the ECO revision's also in the
       clock-to-output of six ``cand_data`` bits, by at most 2.6 ps at slow
   * - GDS, netlists, SPEF
     - The patch's cells and wires in the six lanes
   * - SDC
     - Unchanged

The minimum period of ``clk`` in the models rose from 6.166 to 6.286 ns at
slow (base) and from 6.167 to 6.272 ns (ECO revision), and at fast from
2.509 to 2.620 and 2.629 ns. It comes from the worst register path inside
the block, now a pileup path, timed with the views' parasitics, whose
capacitance is the flow's extraction scaled by 1.12. That timing is the
most pessimistic of the three that we have of these paths: sign-off gives
them +0.078 ns (base) and +0.070 ns (ECO) of setup slack at 6.25 ns. A chip
timing run that checks the models' minimum period will therefore flag
``clk`` at slow, and should take the block's sign-off for its inside paths.

Resets
------

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk``
domain. Each is asserted asynchronously and released through a two-stage
synchronizer of its own clock. Each must be held low for at least 8
``ring_clk`` periods (200 ns at 40 MHz) with both clocks running, alone or
together. The chip releases each reset inside the window of the
interface specification, section Resets, which gives it as an input delay
(table above). What each reset clears, and the first access after it, is
given there too.

Scan and test
-------------

Every flop is a scan flop, in 18 chains split by clock domain. The SRAMs
are not in the chains.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Ports
     - Length
   * - 0 to 15
     - ``clk``
     - ``scan_in[0]`` to ``scan_in[15]``, ``scan_out[0]`` to ``scan_out[15]``
     - 1,278 or 1,279 flops
   * - 16 and 17
     - ``ring_clk``
     - ``scan_in[16]``, ``scan_in[17]``, ``scan_out[16]``, ``scan_out[17]``
     - 1,215 flops each

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - Functional (``func``)
     - 0
     - 0
     - ``clk`` 160 MHz, ``ring_clk`` 40 MHz
   * - Scan shift (``shift``)
     - 1
     - 1
     - both at 25 MHz

With ``test_mode`` at 1 the reset synchronizers pass ``rst_n`` and
``ring_rst_n`` straight through, and every clock gate is open. Both test
inputs must be tied to 0 in the chip's functional mode. ``test_mode`` is
static: it selects between the reset pins and the synchronized resets, so
a change while the two differ glitches every asynchronous reset. The
tester changes it only with both clocks stopped and both resets asserted,
and the chip's timing holds it by case analysis in every mode, as the
timing models do. The chain order,
flop by flop, is written by the layout flow as ``scan_chains.txt`` beside
the routed database, and both revisions have the same order.

Release 1.2
-----------

Release 1.2 is a timing ECO on both 1.1 layouts, with the function of
release 1.1. It resizes cells in place and adds buffers on the pileup paths
inside the lanes: no cell moves, none is removed, the clock tree, pins and
outline are those of 1.1, and the pin order and LEF pins stay byte for byte
those of 1.0. ``make handoff`` writes its views under
``build/r12/handoff``.

The views are written from parasitics extracted as sign-off extracts them,
by the same engine with the same rules and cut resistances, one SPEF a
corner with capacitance scaled by 1.12 (slow), 1.0 (typ) and 0.88 (fast).
The router's own extraction, from which the 1.0 and 1.1 views were written,
gives 3% more capacitance and read the block's worst paths 0.06 to 0.13 ns
slower than sign-off (run record "R8 and E7: release 1.2").

.. list-table::
   :header-rows: 1

   * - View, slow corner
     - Release 1.1
     - Release 1.2
   * - Minimum period of ``clk``, base / ECO revision
     - 6.286 / 6.272 ns
     - 6.079 / 6.080 ns
   * - Setup at ``tower_data[0]``, rise
     - -0.805 ns
     - -0.763 ns
   * - Late clock-to-output of the candidate outputs, base / ECO revision
     - underated
     - with the late derate, 0.085 to 0.090 / 0.105 to 0.123 ns later
       than in 1.1
   * - Early clock-to-output of the candidate outputs
     - underated
     - with the early derate, 0.12 to 0.13 ns earlier than in 1.1
   * - Parasitics
     - router's extraction, scaled
     - sign-off's extraction, scaled

At the fast corner the minimum period is 2.579 and 2.580 ns, and the
clock-to-output arcs are 0.070 to 0.086 ns later than in 1.1.
The insertion of ``clk`` in the models' clock tree groups carries the
derates as well: 2.195 ns late and 0.683 ns early at slow, against 2.091 and
0.719 ns without them. ``make check-handoff-1.2`` compares setup, hold,
the late and early clock-to-output arcs of sampled ports and the insertion
of ``clk`` with the block's derated timing at each corner, within 10 ps,
and passes all 65 items of each revision. The chip needs no derate of its
own on the block's arcs (section Timing at the boundary), and the minimum
period no longer flags ``clk``.

The models are those of the functional mode. They hold ``scan_en`` and
``test_mode`` at 0 and have no arcs on the scan ports, so the chip's timing
of scan shift has no view of the block: the block's own shift timing is
signed off with the shift constraints (10 ns budgets at 25 MHz).

Release 1.3
-----------

Release 1.3 keeps the function of release 1.2 and adds spare cells to
both layouts (section Spare cells below). Their tie routes moved 527 nets
of the base layout and 528 of the ECO layout, 12 of them clock leaves, so
the arcs moved a little: by at most 34 ps (setup of ``tower_data[349]`` at
slow) and the insertion of ``clk`` by at most 5 ps, with the minimum
periods within 1 ps of 1.2's. Its views add timing models of the scan
shift mode. ``make handoff-1.3`` writes them
under ``build/r13/handoff/base`` and ``build/r13/handoff/eco``, beside the
functional models, which keep their names. The chip loads the model that
matches its own mode:

.. list-table::
   :header-rows: 1

   * - Chip mode
     - Model
     - Clocks
     - Held constant
   * - Functional
     - ``isolation_engine_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - ``clk`` 160 MHz, ``ring_clk`` 40 MHz
     - ``scan_en`` and ``test_mode`` at 0
   * - Scan shift and the switch to capture
     - ``isolation_engine_shift_slow.lib``, ``_shift_typ.lib``,
       ``_shift_fast.lib``
     - ``clk`` and ``ring_clk`` both 25 MHz (40 ns) from the tester
     - ``test_mode`` at 1

The shift models are written from ``timing_model_shift_slow.sdc`` and
its typ and fast twins, which are the shift constraints of the corner
with one change besides the driving cells: the case
analysis holds ``test_mode`` alone. With ``test_mode`` at 1 every clock
gate is open and the resets bypass their synchronizers, so ``rst_n`` and
``ring_rst_n`` have setup and hold arcs like the other inputs. ``scan_en``
is left free, so that the model carries its setup and hold at the scan
flops of both clocks, against which the chip times the switch between
shift and capture. Every other input but ``test_mode`` has setup and hold
arcs, and every output has its clock-to-output arcs. Because ``scan_en``
is free, the capture paths are in the shift models too, timed at the
shift clock, and the minimum period equals that of the functional models:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk``, base / ECO revision
     - ``ring_clk``, base / ECO revision
   * - slow
     - 6.080 / 6.081 ns
     - 3.683 / 3.682 ns
   * - typ
     - 3.886 / 3.874 ns
     - 2.347 / 2.347 ns
   * - fast
     - 2.579 / 2.580 ns
     - 1.602 / 1.602 ns

Both periods lie far below the 40 ns of the shift clock. The shift models
carry the 5% on-chip variation as the functional ones do (section Release
1.2), so the chip applies no derate of its own in either mode. No view
times capture at 160 MHz with ``test_mode`` at 1.

``make check-handoff-1.3`` compares every arc of every model, functional
and shift, with the block's derated timing at the same corner, on the
handed-off parasitics and the model's own SDC, at three points:

.. list-table::
   :header-rows: 1

   * - Point
     - Input slews
     - Output loads
   * - Ideal
     - 0
     - 0.020 pF (the SDC's) plus each net
   * - Slow driver
     - 0.300 ns
     - 0.100 pF plus each net
   * - The SDC's drivers
     - what ``sg13g2_buf_4`` gives each input, 0.030 to 0.086 ns at slow
     - 0.020 pF plus each net

Setup, hold, late and early clock-to-output and the insertion of both
clocks must agree within 10 ps. Every arc of a model must match a check or
an arrival of the block and the reverse, so a model that loses the arcs of
``scan_en`` fails. ``test_mode`` has no arcs in either mode, and
``scan_en`` and ``scan_in`` none in the functional one, since the block
times no path from them there. The minimum period and pulse width are not
compared. On the 1.3 views of the working build every line passed, as it
had on the 1.2 layouts, where the largest difference was 3 ps:

.. list-table::
   :header-rows: 1

   * - Revision
     - Lines passed
     - Failed
   * - Base
     - 665
     - 0
   * - ECO
     - 665
     - 0

Release 1.4
-----------

Release 1.4 changes one rule at the boundary: the isolated bit of a
candidate (bit 25) is 0 whenever the seed tower's flag bit 15 (bit 31)
is 1 (interface, section Output). Ports, pins, latency and every other
field are as in 1.3. The change is made in metal alone on both 1.3
layouts, by spare gates at the four output registers of bit 25, so the
LEF, the pin order and the base layers of the GDS are those of 1.3.
``make handoff-1.4`` writes the views under ``build/r14/handoff/base`` and
``build/r14/handoff/eco``, with the same files and models as 1.3. The
spare map gains a ``use`` column, which is ``free`` for a spare that is
still tied and open, and names the slot and the function for each spare
in use:

.. list-table::
   :header-rows: 1

   * - Revision
     - Spares in use
   * - Base
     - ``spare_g161`` (``mux2_2``, slot 0), ``spare_g034`` (``mux2_2``,
       slot 1) and ``spare_g061`` (``inv_2`` and ``nor2_2`` for slot 2,
       ``mux2_2`` for slot 3)
   * - ECO revision
     - ``spare_g158`` (``mux2_2`` for slot 0, ``inv_2`` and ``nor2_2``
       for slot 1), ``spare_g061`` (``mux2_2``, slot 2) and
       ``spare_g195`` (``mux2_2``, slot 3)

These groups are no longer whole, so a later change should count on the
other 211 groups of each layout.

Spare cells
~~~~~~~~~~~

Both 1.3 layouts hold 214 spare groups in their base layers, placed into
free sites of the routed 1.2 layouts (the specification, section Spare
cells). Every instance of a group is named ``spare_gNNN_`` followed by its
kind and number, such as ``spare_g017_nand2_2_0`` or ``spare_g017_tie_1``,
and the tie nets ``spare_gNNN_low_K``, so that a script finds them by the
prefix ``spare_``. Each group has one each of ``inv_2``, ``inv_4``,
``buf_4``, ``nand2_2``, ``nor2_2``, ``a21oi_2``, ``o21ai_1``, ``xnor2_1``,
``mux2_2`` and ``sdfrbpq_2``, and three ``tielo`` cells that hold its 23
inputs low. Outputs are open. The cells and tie nets are marked
dont_touch in the database, so that no repair, resizing or removal takes
them. ``isolation_engine_spares.csv`` in the views lists them, and
``make check-spares`` checks the groups on the layouts.

A change that uses spares is made in metal alone:

* It may redraw signal wires and vias on Metal1 to Metal5 (Via1 to Via4)
  and nothing else. Cells, fill cells, contacts and the wiring inside
  cells are base layers and stay as they are, as do the supply straps and
  TopMetal1 and TopMetal2. An antenna must therefore be mended by a jump
  to a higher layer near the gate, since a new diode is a base-layer
  change.
* The spares and tie nets are dont_touch, and the database refuses to
  disconnect a pin of such a cell. Clear the mark on the cells and nets
  that the change uses, make the change, and set it again on the spares
  left unused.
* An input is freed by taking it off its tie net: disconnect the pin from
  ``spare_gNNN_low_K``, connect it to the new net and route both nets
  again. The tie cell stays, with its other inputs or none.
* An output is used by connecting it to the new net. Use ``inv_4`` or
  ``buf_4`` for a wire longer than a few hundred micrometres, and keep to
  the library's fanout limit of eight.
* Route only the nets whose pins changed, and hold the rest. Left to
  itself the router moves nearby nets to make room, as it did when the
  ties of release 1.3 were routed (run record "R10 and E9: release 1.3").
  ``flow/metal_eco.tcl`` (release 1.4) disconnects and connects the pins,
  destroys the wires of each net whose pins changed, and then turns every
  other routed net into a special net for the route, with its shapes as
  special wires and its own wire set aside. Global and detailed routing
  then see only the changed nets, and every other net gets its own wire
  back afterwards, unchanged. Where the router can't close beside held
  wiring, the held nets that its report names get their wire back as
  ordinary nets that it may move, and it routes again. Antennas are cured
  by metal bridges alone. Compare every net's wiring with the 1.3 DEF
  afterwards (``scripts/compare_routes.py``), clock nets first, and
  extract and time every mode at every corner again.
* Sign-off's ``[frozen]`` table of that change keeps ``base_layers``
  against the 1.3 layout (``start`` its DEF). It passes only if every
  cell, fill included, is the same cell in the same place.

``tests/cases/metal_eco_rehearsal.tcl`` makes such a change on a copy of
the base layout, among spares alone: it joins the output of
``spare_g000_inv_2_0`` to input A of ``spare_g000_nand2_2_0``, taken off
its tie. The router rerouted only those two nets, and the frozen check of
``tests/cases/metal_eco_rehearsal.toml`` with ``base_layers`` passed.

The spare flip-flop needs more care, because its clock and reset are
tied low:

* Its ``CLK`` joins a leaf net of the ``clk`` tree near it, one whose
  buffer drives fewer than eight sinks, since the tree's leaves are
  clustered at eight at most. The leaf must carry the right clock: many
  leaves near a spare are behind a clock gate (such as
  ``clknet_leaf_5__000793_``), and a flop that must run every cycle needs
  an ungated ``clknet_leaf_*_clk`` net. Some spares have no ungated leaf
  with room within 100 um, and then a spare ``buf_4`` can drive a new
  leaf from the nearest one. Its skew against the registers it talks to,
  and hold at the fast corner on every path into and out of it, must then
  be checked, as the tree was balanced without it. Sign-off's frozen
  ``clock_tree`` check counts the spare flip-flops as added registers
  already (the 1.3 configurations list them under ``except``), and the
  change's configuration names the new sink in its reason.
* Its ``RESET_B`` joins the reset net of its clock domain, the output of
  the domain's reset synchronizer or a buffer of that net, or it stays in
  reset.
* Its ``SCE`` and ``SCD`` stay tied low unless the flop is stitched into a
  chain, which changes that chain's length and order. The scan shift
  simulation (``make check-scan`` with the new chain file) must then be
  run again, and a flop left out of the chains is a loss of test coverage
  that the change must state.

