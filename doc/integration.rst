Isolation engine integration notes
==================================

The block is delivered in two revisions with the same RTL, netlist logic,
clock tree, SRAM placement and scan order. The base revision has the
candidate pins on the east edge. The ECO revision moves them to the east
half of the north edge, where the chip's revised floorplan puts the output
serializer, and is timed against the revised port budgets.

Views
-----

``make handoff`` writes both revisions under ``build/handoff/base`` and
``build/handoff/eco``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``isolation_engine.gds``
     - Layout with the cells' and SRAMs' own layouts merged in
   * - ``isolation_engine.lef``
     - Abstract with pins on the edges, supply pins on TopMetal1 and
       obstructions grown from the block's shapes. The keep-out is left
       free.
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
combinational arc from input to output. The chip's clock tree must meet the
block's ``clk`` and ``ring_clk`` pins with the latency that the models
give, and port delays count from the mean arrival at the port registers,
not from the clock pin.

Note that the models carry the 5% on-chip variation of the functional
constraints in their setup arcs but not in their clock-to-output arcs,
which match the block's own timing without derates to within 2 ps
(``make check-handoff``). The chip must derate the models' cells as it
derates its own. Without that, a candidate output at slow arrives up to
0.13 ns later than the model says (2.705 against 2.577 ns at
``cand_data[0]`` on R3's layout).

Physical
--------

The supply pins are the TopMetal1 straps, ``VDD`` and ``VSS``. TopMetal2 is
free for the chip, which feeds the straps from above. The keep-out (x 1,340
to 1,490 um, y 936 to 1,086 um) holds no shape of the block on any layer,
and the chip may run the monitor's supply straps through it. Signals use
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
