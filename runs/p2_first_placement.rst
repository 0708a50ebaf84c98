P2 to P4: first placements
==========================

The first placement of the whole netlist (P2) missed the clock by 1.27 ns
with ideal clocks. The worst paths ran from the masked-row register to the
SRAM address registers in the channels:

.. code-block:: text

   u_ingest.row_valid/Q ... _138626_/Y (sg13g2_a22oi_1)  load 0.170 pF  slew 2.205  +1.605
   rebuffer12606/X (sg13g2_buf_4)                        load 0.171 pF          +2.054
   u_buffer.g_pair[0].addr[3]/D                                  slack -1.272

A one-cell-wide gate drove a net across the SRAM column. The kit's slew
limit is 2.5 ns, so repair had nothing to fix. The flow constraints now
limit slew to 0.75 ns and fanout to 8, the bound that sign-off holds every
net to on this kit (P3). That fixed the channels, and the worst paths moved
to the histogram's bin counts (-0.44 ns), again with a long net of 1.07 ns
slew between the bin decoders and the counters.

P4 adds setup repair with ideal clocks after legalization, and placement
met the clock with 0.05 ns of margin. The starting utilization was 65.2%
against the specification's 62%, so the die grew to 2,530 x 1,822 um, which
gives 62.0% at the start and 73.2% after scan, repair and buffering.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ns)
     - TNS (ns)
     - Starting utilization
   * - P2
     - first placement
     - -1.272
     - -6.75
     - 65.2%
   * - P3
     - slew 0.75 ns, fanout 8
     - -0.442
     - -12.54
     - 65.2%
   * - P4
     - setup repair at placement, die 2,530 x 1,822 um
     - 0.000
     - 0.00
     - 62.0%

The same placement showed a hole in the supply: the grid left out the
Metal1 rail that runs along the keep-out's lower edge, because it ended
within Metal1 spacing of the keep-out's obstruction, and the cells on that
rail had no VDD (PSM-0038, then PSM-0069 on VDD). The rows now stop 1 um
short of the keep-out on every side, and our flow check finds both supply
nets whole.

Checks on P4: the floorplan check passed all eight items, the flow check
all five, sign-off's early checks passed (sdc 23 of 23, constrained 19 of
19, exceptions 3 of 3), and equivalence proved the placed, scan-stitched
netlist equal to the RTL with scan_en and test_mode held at 0. The ingest
column is 620 um wide rather than the plan's 400 um: the histogram, median
and seed finder measured 0.65 mm2 before scan, 96% of a 400 um column, so
the keep-out now lies in the ingest column. The picture ``placement.png``
is this run's placement, drawn by ``flow/draw_layout.tcl`` and reduced to
800 pixels.
