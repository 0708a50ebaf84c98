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

``make handoff-1.0`` writes both revisions of release 1.0 under
``build/handoff/base`` and ``build/handoff/eco``, and ``make handoff`` those
of release 1.1 under ``build/r11/handoff`` (section Release 1.1). Each
holds:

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
   * - ``isolation_engine_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - Extracted parasitics, with capacitance scaled by 1.12, 1.0 and 0.88
   * - ``isolation_engine_func.sdc``, ``isolation_engine_shift.sdc``
     - Constraints of the two modes
   * - ``isolation_engine.pins``
     - The pin order: edge, position along the edge, pin, layer and centre
   * - ``timing_model.sdc``
     - The functional constraints without their driving cells, from which
       the timing models are written

The SDC files source ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, which
counts the port budgets from the mean clock arrival at the registers. The
functional SDC takes its revision from the Tcl variable ``revision``
(``base`` unless set), which selects the tower and candidate budgets.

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

Every input is captured by a flop behind its port buffer, and every output
leaves a flop through one or more buffers, so the timing models have no
combinational arc from input to output. Port delays count from the mean
clock arrival at the port registers, not from the clock pin. The chip's
clock tree must therefore reach the block's ``clk`` and ``ring_clk`` pins
early by that mean latency, which the table gives for the base layout
(whole sign-off run R4). The ECO revision keeps the same tree.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk``, mean at port registers
     - ``clk``, all registers
     - ``ring_clk``, mean at port registers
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
registers on purpose (0.78 to 1.07 ns at slow), to meet the SRAMs' input
hold. The chip sees no SRAM pin, so this needs nothing at the top.

Note that the models carry the 5% on-chip variation of the functional
constraints in their setup arcs but not in their clock-to-output arcs,
which match the block's own timing without derates to within 2 ps
(``make check-handoff``). The chip must derate the models' cells as it
derates its own. Without that, a candidate output at slow arrives up to
0.13 ns later than the model says (2.649 to 2.777 ns with the derates
against 2.523 to 2.644 ns without, on R4's layout).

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
``ring_clk`` periods (200 ns) with both clocks running, alone or together.
What each one clears is given in the interface specification, section
Resets.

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
inputs must be tied to 0 in the chip's functional mode. The chain order,
flop by flop, is written by the layout flow as ``scan_chains.txt`` beside
the routed database, and both revisions have the same order.

