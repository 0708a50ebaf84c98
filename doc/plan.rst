Isolation engine specification
==============================

The isolation engine is the processing core of a Level-1 calorimeter trigger
chip. Every 48 cycles of the 160 MHz core clock it receives an event of 48 x 24
towers, finds up to twelve electron or photon seeds, measures how isolated each
one is after subtracting the event's own pileup density, and sends the eight
highest-ET candidates to the output serializer. It is one flat hard block,
``isolation_engine``, in IHP SG13G2 with twelve single-port 64 x 64 SRAMs.
The ports, the settings and the host's view are in the interface
specification. This document gives the function exactly, the timing of every
unit, and the floorplan, clocking and power plans.

Function
--------

Event and region
~~~~~~~~~~~~~~~~

An event is 48 rows (phi) of 24 towers (local eta). The region has a 3-tower
overlap border on every side, so seeds are searched only in rows 3 to 44 and
columns 3 to 20. Every seed then has its whole 7 x 7 window inside the region.
Below, ``et(r, c)`` is the ET of the tower in row ``r`` and column ``c`` after
masking, so a masked tower reads 0.

Seeds
~~~~~

A tower at ``(r, c)`` with ``3 <= r <= 44`` and ``3 <= c <= 20`` is a seed when
``et(r, c) > seed_threshold`` and it is a local maximum:

* greater than its four neighbours that come earlier in row order,
  ``(r-1, c-1)``, ``(r-1, c)``, ``(r-1, c+1)`` and ``(r, c-1)``,
* and at least equal to the four that come later, ``(r, c+1)``,
  ``(r+1, c-1)``, ``(r+1, c)`` and ``(r+1, c+1)``.

A plateau can therefore give more than one seed. For example, seven towers of
ET 40 in a U shape give two seeds, and a region where every tower has ET 1023
gives a seed only where no earlier neighbour is 1023, which is nowhere. Two
seeds are never next to each other in one row.

The seeds are ranked by seed ET, higher first, then by row and then by column,
lower first. The first ``2 x LANES`` of them (12 with six lanes) are evaluated
and the rest are dropped. The seed of rank ``i`` goes to lane ``i mod LANES``,
slot ``i div LANES``. A slot with no seed gives an empty candidate.

Isolation
~~~~~~~~~

For a seed at ``(r0, c0)`` the core ET ``E`` is the sum of ``et`` over the
3 x 3 towers centred on the seed (14 bits), and the annulus ``A`` is the sum
over the 7 x 7 window less the core (40 towers, 16 bits).

The eta bin is ``h = min(max(c0 - 4, 0), 15)`` and the ET bin ``b`` (0 to 7) is
the number of the seven edges with ``E >= edge[k]``. The edges need not be in
order. With the event's median density ``m`` (unsigned, 5 integer and 3
fraction bits) and ``area[h]`` (unsigned, 6 integer and 2 fraction bits):

.. code-block:: text

   p      = m * area[h]                  (16 bits, 5 fraction bits)
   rem    = A - ((p + 16) >> 5)          (signed, 17 bits)
   pass   = rem < 0  or  (rem << shift) < E * threshold[h][b]

The pileup ``(p + 16) >> 5`` is ``p`` rounded to the nearest whole ET, with
halves rounded up. It is at most ``(255 * 255 + 16) >> 5 = 2032`` and fits
11 bits. The largest median that an event can give is 252, so events reach
a pileup of 2,008 at most. Both sides of the last comparison are exact unsigned integers (up
to 31 bits on the left and 22 on the right). Up to release 1.3 the
isolated bit of the candidate is ``pass``. From release 1.4 it is

.. code-block:: text

   isolated = pass  and not  flags[15] of the seed tower

The front end sets flag bit 15 (the highest of bits 15:13) on a tower whose
ET reached full scale. The sums around such a seed can't be trusted, so it is
never reported as isolated, whatever ``pass`` is. Its other fields, its
rank and its slot are as before. Flags 13 and 14, and flag 15 of any other
tower of the window, play no part. For example, with no pileup
(``area[h] = 0``), ``E = 200`` and ``A = 30``, shift 7 and threshold 26 give ``3840 < 5200`` and pass, as do
shift 8 and threshold 52 (``7680 < 10400``), while shift 8 with threshold 26
fails.

Release 1.0 truncated the pileup to ``p >> 5``, which subtracts 0.48 ET too
little on average, so remainders were biased high and isolation was tighter
than the threshold table intends. Release 1.1 rounds. The two differ only
where bit 4 of ``p`` is set (``p mod 32`` of 16 to 31), by one ET of pileup.
For example, with ``m = 20`` (2.5 ET a tower) and ``area[h] = 51`` (12.75
towers), ``p = 1020`` and ``p mod 32 = 28``. With ``A = 40``, ``E = 45``,
shift 4 and threshold 3:

.. list-table::
   :header-rows: 1

   * - Release
     - Pileup
     - ``rem``
     - ``rem << 4`` against ``E * 3 = 135``
     - Isolated
   * - 1.0
     - 31
     - 9
     - 144, not below
     - 0
   * - 1.1
     - 32
     - 8
     - 128, below
     - 1

The releases differ in these two rules only:

.. list-table::
   :header-rows: 1

   * - Release
     - Pileup
     - Isolated bit
   * - 1.0
     - ``p >> 5``, truncated
     - ``pass``
   * - 1.1 to 1.3
     - ``(p + 16) >> 5``, rounded
     - ``pass``
   * - 1.4
     - ``(p + 16) >> 5``, rounded
     - ``pass`` and not flag bit 15 of the seed tower

Median density
~~~~~~~~~~~~~~

The histogram has 32 bins. Each unmasked tower of the event adds one to bin
``min(et, 31)``. Masked towers are not counted. With ``N`` the number of
unmasked towers (0 to 1,152) and ``C(k)`` the sum of bins 0 to ``k``
(``C(-1) = 0``):

* if ``N = 0``, ``m = 0``;
* otherwise ``k`` is the smallest bin with ``2 C(k) > N``, and
  ``m = 8k + floor(8 (N - 2 C(k-1)) / (2 bin[k]))``, in units of 1/8 ET.

The fraction lies in 0 to 7, since ``2 C(k-1) <= N < 2 C(k)``. For one tower of
ET 5 the median is 5.5 (``m = 44``), the middle of the bin.

Sorting and output
~~~~~~~~~~~~~~~~~~

Every evaluated seed becomes a candidate, isolated or not. The ``2 x LANES``
candidates are ordered by core ET, higher first, then by row and column,
lower first, and the first eight are sent. Empty candidates are all zero and
come last, since a real candidate has a core ET of at least 1.

Event timeline
--------------

T is the cycle in which an event's 48th row is at the pins. A row that is at
the pins in cycle ``t`` is in the input register in cycle ``t+1`` and in the
masked-row register in cycle ``t+2``. The rest is fixed from T:

.. list-table::
   :header-rows: 1

   * - Cycle
     - What happens
   * - T+1
     - Row 47 is in the input register. The settings' step 1 happens at the
       end of this cycle.
   * - T+2
     - Row 47 leaves ingest masked, with ``event_done``.
   * - T+3
     - Row 47 is in the SRAM input registers and is written at the end of
       the cycle.
   * - T+4+k
     - Replay read of row ``k`` (``k`` = 0 to 47) from the set just filled.
   * - T+6+k
     - Row ``k`` in the read capture flops.
   * - T+7
     - Seeds and their table entries dispatched to the lanes.
   * - T+8
     - The settings' step 2 (tables, edges, shift) at the end of this cycle.
   * - T+9
     - Median density valid, with its event parity.
   * - T+9+k
     - Replay row ``k`` at the lanes' inputs.
   * - T+12+r0
     - The window of a seed in row ``r0`` is complete (row ``r0+3`` at the
       lanes' inputs), from T+15 to T+56.
   * - T+63
     - Every candidate of the event is in its lane's result register. The
       sorter takes them at the end of this cycle.
   * - T+67
     - The eight sorted candidates are in the sorter's output register.
   * - T+68, T+69
     - Words 0 and 1 at the pins.

The median is valid 9 cycles after the last tower, within the specification's
10, and the first window completes 6 cycles later, so no lane waits for it.

With events back to back the next event's T is 48 cycles later, and the
units see two events at once. The lanes receive event N+1's seeds in cycle
T+55 while event N's last window completes at T+56, so each slot has a
pending seed register beside its active one and switches on the first replay
row of the next event (T+57). The replay bus carries a first-row marker and
the event's parity, each lane keeps one median for each parity, and each slot
keeps one result for each parity. An evaluation keeps its own copy of what it
reads.

Both SRAM sets see at most one access per cycle. The set filled with event N
is read in cycles T+4 to T+51 and is next written by event N+2, whose row 0
is written in cycle T+52 at the earliest.

Units
-----

Every unit is a module of its own file. The RTL is pipelined for 6.25 ns at
the slow corner, and every input of an SRAM and every output port comes from
a flop. The parameter ``LANES`` (2 to 8, default 6) sets the lanes.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Module
     - Function and timing
   * - ``tower_ingest``
     - Input register at the pins, row count, masking, and the masked-row
       register (rows in cycle ``t+2``). Gives ``row_valid``, ``row_index``,
       ``row_first``, ``row_last``, ``row_parity``, the masked row and its
       24 mask bits, and ``event_done`` (with row 47, cycle T+2). Tells the
       settings copy when masks may change (``mask_boundary``) and closes an
       open event on ``abort``. The event parity toggles with each complete
       event.
   * - ``event_buffer``
     - Twelve ``sram_64x64`` in six facing pairs. SRAM ``k`` of a set holds
       towers ``4k`` to ``4k+3`` of each row at address = row. The SRAM
       inputs come from registers of its own, written with masked rows and
       read for replay from T+4. Read capture flops take ``A_DOUT`` with no
       logic between. The 2:1 select of each pair and the pair's slice
       register give the replay row's 240 ET bits in cycle T+7+k. The fill
       set changes only after a complete event.
   * - ``replay_fanout``
     - A trunk register (T+8+k) and one branch register for each lane
       (T+9+k) on the replay bus: ``valid``, ``first``, ``parity``, 6-bit
       row and 240 bits of ET.
   * - ``et_histogram``
     - Two banks of 32 bins of 11 bits. Counts each masked row into the bank
       of the open event, loads instead of adding on row 0 so that a dropped
       event leaves nothing, and swaps banks at ``event_done``.
   * - ``median_search``
     - Cumulative sum, bin search and 3-bit fraction of the median as
       above, with ``median_valid`` and the event's parity in cycle T+9.
   * - ``seed_finder``
     - Streaming 3 x 3 maxima test on the masked rows with the seed
       threshold taken at row 0, a running top-``2 x LANES`` list, and the
       dispatch in cycle T+7 of each slot's seed: valid, row, column,
       hadronic code, flags, area and the eight thresholds of its eta bin,
       with the common edges and shift and the event's parity. The tables
       are read in cycles T+3 to T+7.
   * - ``isolation_lane``
     - Two slots. Each loads its pending seed at the dispatch, moves it to
       active on the first replay row of its parity, sums the core and the
       annulus from the replay rows, evaluates the test and writes the
       candidate into its result register of that parity by T+63. Each
       lane keeps the median of each parity.
   * - ``candidate_sorter``
     - Takes the ``2 x LANES`` results of the event's parity at the end of
       T+63 and sorts them into the top eight by T+67.
   * - ``candidate_output``
     - The output flops: word 0 in T+68, word 1 in T+69, zero otherwise.
   * - ``register_ring``
     - The ``ring_clk`` domain: the 2,424-bit chain, shift and apply, the
       request, the synchronized acknowledge, and the status count.
   * - ``config_registers``
     - The core copy of every setting, its staging copy, the synchronized
       request, the two copy steps, the 256-cycle wait limit and the
       acknowledge.
   * - ``sram_64x64``
     - Wrapper of ``RM_IHPSG13_1P_64x64_c2_bm_bist`` with ``A_BM`` all ones,
       ``A_DLY`` at 1 and the BIST inputs inactive.
   * - ``clock_gate``
     - Wrapper of ``sg13g2_slgcp_1``, whose test enable is ``test_mode``.
   * - ``sync_cell``
     - Two-flop synchronizer.
   * - ``reset_sync``
     - Reset synchronizer, asserted asynchronously and released after two
       edges, bypassed in test mode.

Clocks, resets and crossings
----------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
     - Contents
   * - ``clk``
     - 6.25 ns
     - 40 ns
     - Every register except the ring's
   * - ``ring_clk``
     - 25 ns, asynchronous to ``clk``
     - 40 ns
     - The chain, the request and the status

Clock gates sit on the lanes, the histogram banks, the settings copy, the read
capture and the sorter. Each domain has its own reset and synchronizer.

The crossings are the request (ring to core), the acknowledge (core to ring),
both through ``sync_cell``, and the chain's settings bits, which the core reads
only while the request is high, so they are held for at least three core
cycles before the core samples them. That path is bounded by one core period
with ``set_max_delay``.

Modes and test
--------------

The block has two modes. In ``func`` the port ``scan_en`` and ``test_mode``
are held at 0. In ``shift`` both are held at 1 and both clocks run at 40 ns.
Every flop is a scan flop. The chains are split by clock domain, 16 on
``clk`` and 2 on ``ring_clk``, balanced in length within each domain, and
stitched by location after the first global placement. No chain ends on the
first stage of a synchronizer. The SRAMs are not in the chains. In test mode
the reset synchronizers pass the reset pins straight through and every clock
gate is open.

Floorplan
---------

The floorplan follows the data flow from west to east: towers enter on the
west edge beside the SRAMs that store them, the replay rows leave the SRAM
channels eastward into the ingest column, fan out to the lanes, and the
candidates leave on the east edge.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Item
     - Plan
   * - Outline
     - 2,530 x 1,822 um (1.39:1), core inset 40 um. The core holds the
       cells and the twelve SRAMs at 62% utilization, plus the keep-out.
       The figure is recomputed from the measured cell area at RTL freeze.
   * - SRAM spine
     - Six pairs stacked along the west side (x 110 to 895 um, y 285 to
       1,495 um), pair ``k`` holding towers ``4k`` to ``4k+3``. In each pair
       the set B SRAM (MX, pins up) and the set A SRAM (R0, pins down) face a
       60 um channel that holds the SRAM input registers, the read capture
       flops, the pair select and the slice register. Pairs stand 15 um
       apart.
   * - Ingest column
     - East of the SRAM column, 620 um wide: histogram, median, seed finder,
       the settings and the replay trunk. Its units measured 0.65 mm2 before
       scan, which would have filled a 400 um column to 96%.
   * - Lanes
     - East of the ingest column up to the output strip, two columns of
       ``LANES/2`` lane regions, each fed by one replay branch.
   * - Keep-out
     - 150 x 150 um, centred 150 um east and 100 um north of the die
       centre. Nothing of the block is drawn inside on any layer through
       TopMetal1, and the block's LEF leaves it free for the monitor's own
       supply straps. The block's straps stop at its edges and are joined
       around it.
   * - Output
     - Sorter and output flops in the east strip, 140 um wide, the
       output flops in its north part, near both the base pins and the
       revised pins on the north edge.
   * - Pins
     - ``tower_data`` on the west edge beside the pair that stores it,
       ``cand_*`` on the east edge in the north half in bit order, and the
       clocks, resets, ring and scan ports on the south edge (``clk`` and
       ``rst_n`` near the middle, the ring towards the west).
   * - Layers
     - Signals on Metal1 to Metal5. Power on Metal1 rails, Metal5
       horizontal straps and TopMetal1 vertical straps, which are the
       block's supply pins. Nothing on TopMetal2, which belongs to the chip.

Sizes
~~~~~

The SRAM column is one macro wide (784.48 um) plus a 110 um margin to the
west edge for the input flops and the pins. Each pair is 64.36 + 60 + 64.36
= 188.7 um tall, so six pairs with five gaps of 15 um take 1,207 um, which
is centred in the core's height. The synthesized cells take 2.022 mm2 and
the SRAMs 12 x 50,489 um2 = 0.606 mm2, so at 62% the core needs
2.628 / 0.62 = 4.238 mm2, plus 0.0225 mm2 for the keep-out. A core of
2,450 x 1,742 um gives 4.268 mm2, and the die is 2,530 x 1,822 um. The
keep-out is centred 150 um east and 100 um north of the die centre, at
x 1,340 to 1,490 and y 936 to 1,086 um, which falls in the ingest column.
Scan, repair and buffers bring the placed utilization to 73%.

Power grid
----------

The supply enters the block on its TopMetal1 straps, which the chip's grid
feeds from above. TopMetal1 is connected down to the Metal1 rails at every
crossing, and the Metal5 straps carry the current across the SRAMs, whose
supply pins are Metal4 bands: ``VDDARRAY!`` reaches only macro y 45.5 to
64.4 um and part of ``VDD!`` only y 0 to 38.8 um, so each SRAM gets its own
Metal5 straps over its bands, placed by a query of the macro's pins. The
strap widths and pitches follow from the power figure of the workload and
the static drop budget of 2% per rail (24 mV at 1.2 V), and the straps are
held to the technology LEF's DC current density limits by a check of our
own.

Clock tree
----------

``clk`` enters near the middle of the south edge. The farthest register is
about 2.9 mm away along the routes, so the trunk is routed on Metal4 and
Metal5 with double width and spacing and the clock gates sit near their
leaves. The target is an insertion delay of at most 3.0 ns and a skew of at
most 0.6 ns at every corner. Port delays count from the mean clock arrival
at the block's registers, so the tower input flops and the output flops
must sit within 300 ps of that mean. Each SRAM and its capture flops hang under
one branch, with the SRAM clock pin ahead of the capture flops, because the
read access of 5.2 ns at the slow corner leaves little of the 6.25 ns cycle.
The lead is about 1 ns (0.86 to 1.12 ns in run R1) rather than the 0.3 ns
first planned. The SRAM asks 0.82 ns of input hold at the slow corner, far
above a flop's clock-to-output, so a balanced tree would need a delay cell
on each of its 74 inputs in crowded channels. The tree stage therefore feeds
each SRAM pair's leaf buffer from an earlier net of the tree, which meets the
SRAM's hold and gives the read path the same time. The write path has
several nanoseconds to spare. ``ring_clk`` has a tree of its own with no
tight target, and ``scan_en`` gets a buffer tree.

Spare cells
-----------

From release 1.3 both layouts carry groups of spare cells in their base
layers, so that a late change of function can be made in metal alone. They
are added to the routed 1.2 layouts in free sites, so no cell of 1.2 moves
and the clock tree keeps its sinks. Each group holds one cell of each kind
below and three tie-low cells, and every input is tied low. The flip-flop
is then held in reset with its clock at 0, and no output drives anything.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Cell
     - In the 1.2 netlist
     - Use in a fix
   * - ``sg13g2_inv_2``, ``sg13g2_inv_4``
     - 21,615 inverters
     - Polarity, and the stronger one drives a long wire
   * - ``sg13g2_buf_4``
     - 24,954 buffers
     - A new or split load far away
   * - ``sg13g2_nand2_2``, ``sg13g2_nor2_2``
     - 8,589 and 8,380 (with the ``b`` forms)
     - Gating and qualifying terms
   * - ``sg13g2_a21oi_2``
     - 3,814 (and 23,570 ``a22oi``)
     - AND-OR-invert, the select and carry terms of the sums
   * - ``sg13g2_o21ai_1``
     - 7,916
     - OR-AND-invert, the dual form
   * - ``sg13g2_xnor2_1``
     - 3,154 (and 2,034 ``xor2``)
     - A compare or sum bit
   * - ``sg13g2_mux2_2``
     - 4
     - A 2:1 select of a data bit or a setting
   * - ``sg13g2_sdfrbpq_2``
     - 22,889 ``sdfrbpq``
     - A register with scan and the asynchronous reset of the design's
       own flip-flops

The library has ``o21ai`` and ``xnor2`` at drive 1 only. An XOR is an XNOR
and one inverter, and an ``a22oi`` an ``a21oi`` and a NAND, so neither is
in the group. Every cell left out of a group buys groups elsewhere, as
explained below. The ten cells have 23 inputs, and a tie drives at most
eight of them (the library's default fanout limit), so a group has 13
instances.

A cell is served by a group when every cell of the group lies within
150 um of it, Manhattan, centre to centre. Spares must make up 1 to 2% of
the block's instances (fillers left out), which allows about 220 groups.
At 150 um a group can serve a diamond of 0.045 mm2 at best, and the core
is 4.27 mm2, so even a perfect tiling needs about 95 groups. The
flip-flop sets where a group can go, since it is 36 sites wide, and the
routed 1.2 layouts have only 2,121 free spans that wide. The stage
therefore offers a place for a group every 10 sites along each such span,
and takes, one at a time, the place whose group would serve the most cells
not yet served, up to 1.9% of the instances. The other cells of the group
then go into the free sites nearest to its flip-flop, and each tie amid the
inputs it holds.

Free sites are not always free of wires. The routed layouts carry 125 mm
of Metal1, and a spare placed under a Metal1 wire or a Via1 shorts it, so
the router moves that net, and the nets around it, to mend the short. In a
first trial the tie routes moved 1,787 nets of the base layout, 77 of them
clock nets. So the small cells and ties take sites clear of routed Metal1,
and of clock wiring up to Metal3 with 1 um to spare, where they can, and a
flip-flop place under such wiring counts as serving 200 cells fewer. That
left 527 moved nets, 12 of them clock leaves and none of the trunk.

This does not serve every cell. The ingest column, the strip west of the
spine and the spine's channels were placed at 85 to 95% local utilization,
and 3,999 cells of the base layout have no span for the flip-flop within
150 um at all (run record "R10 and E9: release 1.3"). The plan serves all
but 9,550 cells of the base layout and 9,573 of the ECO layout, the
furthest 330 um from a whole group.

RTL freeze
----------

The RTL is frozen at commit ``9f4260b``, the last change to ``rtl/``. The
first full pass from synthesis to GDS met timing at both corners without an
RTL change, so that pass called for none. A later RTL change needs a reason
from a report, a review or a failing test, and is recorded in the runs.

Release 1.1 makes one functional change after release 1.0 was signed off:
the pileup is rounded to nearest instead of truncated (section Isolation),
because truncation left the remainders 0.48 ET high on average. It changes
one statement of ``isolation_lane`` and no register. To keep release 1.0
buildable byte for byte, ``rtl/`` stays as released and the change is the
patch ``eco/pileup_rounding.patch``, which the build applies to a copy of
the RTL. The routed 1.0 layouts take it by a functional ECO: a rounding bit
and an incrementer in front of each pileup register, around the existing
multipliers.

Release 1.4 makes a second functional change: a seed whose tower reached
full scale (flag bit 15) is never reported as isolated (section
Isolation). The patch ``eco/saturated_seed.patch`` applies to the copy of
the 1.1 RTL and changes ``candidate_output`` alone. It clears the isolated
bit at the D input of the output register where the flag's D input is
set, so the four output registers of bit 25 keep their names and no
register is added. That register stage was chosen from the 1.3 layouts.
The table gives the worst slack at the D inputs of the isolated bit's
registers at each stage that holds it, and how far the nearest spare
group lies from the output registers (``scripts/report_change_site.tcl``,
base layout):

.. list-table::
   :header-rows: 1

   * - Stage
     - Registers
     - Setup at slow
     - Hold at fast
   * - Lane results
     - 24
     - 0.906 ns
     - 0.252 ns
   * - Sorter
     - 8
     - 0.795 ns
     - 0.299 ns
   * - Output register, isolated bit
     - 4
     - 1.339 ns
     - 0.203 ns
   * - Output register, flag bit
     - 4
     - 1.047 ns
     - 0.196 ns

The output stage has the fewest registers and the most setup margin, its
flag is already one register input away, and whole spare groups lie 18 to
96 um from its registers on the base layout and 32 to 110 um on the ECO
layout. A gate after the output register would instead spend the port
budget of ``cand_data``, which is 2.3 ns on the base and 1.1 ns on the
ECO revision with its northern pins. The routed 1.3 layouts take the
change in metal alone (section Spare cells).

At freeze the synthesized netlist has 118,431 cells and 2.022 mm2 of cells
beside the SRAMs' 0.606 mm2. With the keep-out's 0.0225 mm2, 62% starting
utilization gives a core of 4.26 mm2, the 2,450 x 1,742 um core of the
floorplan, and a die of 2,530 x 1,822 um (4.61 mm2), which is the outline
for the specification's limits.
