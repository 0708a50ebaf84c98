Isolation engine interface
==========================

The isolation engine takes one calorimeter event of 48 rows by 24 towers on a
384-bit stream, and 68 cycles after the event's last row it sends the event's
eight highest-ET electron and photon candidates as two 128-bit words. Its
settings are held in a serial register ring on a separate, slower clock. This
page gives everything that is seen at the ports and in the ring, with the
outcome of every case where two requests meet. The cycle numbers below are
fixed by the RTL and the testbench checks them exactly.

Ports
-----

Port delays count from the mean clock arrival at the block's registers
(every register of the clock, SRAMs and clock gates aside). Every input is
driven by ``sg13g2_buf_4`` and every output drives 20 fF.

.. list-table::
   :header-rows: 1
   :widths: 18 7 6 8 61

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 160 MHz (6.25 ns). 25 MHz in scan shift.
   * - ``rst_n``
     - in
     - 1
     -
     - Core reset, active low, asserted asynchronously, released through
       a two-stage synchronizer. The release is timed against ``clk``
       (section Resets).
   * - ``tower_data``
     - in
     - 384
     - clk
     - One row of 24 towers. Tower ``c`` is bits ``16c+15:16c``.
   * - ``tower_valid``
     - in
     - 1
     - clk
     - ``tower_data`` holds a row in this cycle.
   * - ``tower_start``
     - in
     - 1
     - clk
     - The row is row 0 of a new event. Read only with ``tower_valid``.
   * - ``cand_data``
     - out
     - 128
     - clk
     - Four candidates. Candidate ``i`` of the word is bits ``32i+31:32i``.
       Zero when ``cand_valid`` is low.
   * - ``cand_valid``
     - out
     - 1
     - clk
     - ``cand_data`` holds an output word.
   * - ``cand_first``
     - out
     - 1
     - clk
     - ``cand_data`` holds word 0 (candidates 0 to 3).
   * - ``ring_clk``
     - in
     - 1
     -
     - Ring clock, asynchronous to ``clk``. At most 40 MHz (25 ns). It
       may run slower, and may stop while the ring is idle.
   * - ``ring_rst_n``
     - in
     - 1
     -
     - Ring reset, active low, asserted asynchronously, released through
       a two-stage synchronizer. The release is timed against ``ring_clk``
       (section Resets).
   * - ``ring_in``
     - in
     - 1
     - ring_clk
     - Serial data into the chain.
   * - ``ring_shift``
     - in
     - 1
     - ring_clk
     - Shift the chain by one bit in this ring cycle.
   * - ``ring_apply``
     - in
     - 1
     - ring_clk
     - Freeze the chain and have the core copy it.
   * - ``ring_out``
     - out
     - 1
     - ring_clk
     - Chain bit 0, from a flop.
   * - ``scan_en``
     - in
     - 1
     - clk, ring_clk
     - Scan shift enable. Held at 0 in functional mode.
   * - ``test_mode``
     - in
     - 1
     -
     - Test mode. Bypasses the reset synchronizers and opens every clock
       gate. Held at 0 in functional mode.
   * - ``scan_in``
     - in
     - 18
     - clk, ring_clk
     - Scan chain inputs. Chains 0 to 15 are on ``clk``, 16 and 17 on
       ``ring_clk``.
   * - ``scan_out``
     - out
     - 18
     - clk, ring_clk
     - Scan chain outputs, in the same order.

Towers and events
-----------------

A tower word has the transverse energy (ET) in bits 9:0, the hadronic fraction
code in bits 12:10 and three flags in bits 15:13. Row ``r`` (phi) of an event
is sent in one cycle, and an event is rows 0 to 47 in order. ``tower_start``
marks row 0, and each following cycle with ``tower_valid`` high carries the
next row. Gaps with ``tower_valid`` low are allowed anywhere, of any length.

We call T the cycle in which the 48th row is at the pins. Every output of the
event is timed from T, so gaps shift the output but never change it.

.. list-table::
   :header-rows: 1

   * - Case at the tower port
     - Outcome
   * - ``tower_start`` with ``tower_valid`` before 48 rows have arrived
     - The partial event is dropped and produces no output. The row is row
       0 of a new event.
   * - ``tower_valid`` without ``tower_start`` and no event open (after the
       48th row, after a drop, after reset)
     - The row is ignored.
   * - ``tower_start`` without ``tower_valid``
     - Ignored.
   * - Events back to back (row 0 in cycle T+1)
     - Accepted. The engine takes one event every 48 cycles without a gap.
   * - A settings apply waits 256 cycles for an open event to end
     - The event is dropped (see the ring protocol below).

Output
------

For each complete event, word 0 is at the pins in cycle T+68 with
``cand_valid`` and ``cand_first`` high, and word 1 in cycle T+69 with
``cand_valid`` high and ``cand_first`` low. For an event whose rows come
without gaps and whose row 0 is at the pins in cycle 0, word 0 is in cycle
115. The latency never changes. In all other cycles the three outputs are
zero.

Word 0 holds candidates 0 to 3 and word 1 candidates 4 to 7, in order of
falling core ET. Candidates of equal core ET are ordered by row and then by
column, lower first. An empty slot is all zero.

.. list-table:: Candidate format
   :header-rows: 1

   * - Bits
     - Field
   * - 13:0
     - Core ET, the sum of the 3 x 3 towers around the seed
   * - 19:14
     - Seed row (0 to 47)
   * - 24:20
     - Seed column (0 to 23)
   * - 25
     - Isolated (1 when the seed passes the isolation test of the
       specification, section Isolation, whose pileup release 1.1 rounds
       to nearest and release 1.0 truncated). From release 1.4 it is 0
       whenever bit 31 (flag bit 15 of the seed tower, full-scale ET) is 1.
       Releases 1.0 to 1.3 report the test alone.
   * - 28:26
     - Hadronic fraction code of the seed tower
   * - 31:29
     - Flags of the seed tower

Register ring
-------------

The ring is a shift register of 2,424 bits on ``ring_clk``. In each ring
cycle in which ``ring_shift`` is high and the ring is idle, every bit moves
one place towards bit 0, ``ring_in`` enters bit 2423 and the old bit 0 is
lost. ``ring_out`` shows bit 0. A host writes the settings by shifting in
2,424 bits, the bit for position 0 first, and then pulses ``ring_apply`` for
one ring cycle. The ring then freezes and the core copies the settings. The
host reads the settings back by shifting them out, which also reads the
status field first.

.. list-table:: Chain fields
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - ``status``
     - Count of ring cycles in which ``ring_shift`` or ``ring_apply`` was
       high while the ring was frozen, saturating at 255. Cleared by the
       ring reset. It shifts with the chain and counts on from the value
       shifted into it, so the host writes zeros there. Not copied by the
       core.
   * - 1159:8
     - ``mask``
     - Tower masks. Bit ``8 + 24r + c`` masks the tower in row ``r`` and
       column ``c``.
   * - 1169:1160
     - ``seed_threshold``
     - A tower can be a seed only if its ET is greater than this.
   * - 1173:1170
     - ``shift``
     - Isolation shift, 0 to 15.
   * - 1271:1174
     - ``edge[k]``
     - Seven ET bin edges of 14 bits, edge ``k`` at bit ``1174 + 14k``.
   * - 1399:1272
     - ``area[h]``
     - Effective area of eta bin ``h``, 16 entries of 8 bits at bit
       ``1272 + 8h``, in units of 1/4 tower.
   * - 2423:1400
     - ``threshold[h][b]``
     - Isolation threshold of eta bin ``h`` and ET bin ``b``, 128 entries of
       8 bits at bit ``1400 + 64h + 8b``.

A masked tower is replaced by zero in every use: it has no ET in any sum, it
cannot be a seed, and it is left out of the median.

Apply protocol
~~~~~~~~~~~~~~

The ring and the core use a four-phase handshake of level signals. The ring
takes an apply in the first ring cycle in which ``ring_apply`` is high while
it is idle. It raises its request and freezes. The core sees the request
at the third ``clk`` edge after the ``ring_clk`` edge that raises it, or
the fourth where the two edges nearly meet. It copies the settings in two
steps that follow the events, raises its
acknowledge, and drops it again once the request has fallen. The ring drops
the request when it sees the acknowledge, and becomes idle when it sees the
acknowledge fall.

The two copy steps make every event use one complete set of settings:

1. The masks and ``seed_threshold`` are copied at the edge that takes the
   48th row of an event into the core, or at once when no event is open.
   Every other field is copied at the same edge into a staging copy.
2. The staging copy of the other fields becomes active six cycles after the
   48th row, once the event's seeds have been dispatched with their table
   entries, or one cycle after step 1 when no dispatch is pending.

The first event whose row 0 follows step 1 is the first to use the new
settings, for every field. An event earlier than that uses only the old
ones. If the request has waited 256 core cycles and an event is still open,
that event is dropped and step 1 is taken at once. This bounds the frozen
window.

.. list-table:: Cases at the ring
   :header-rows: 1

   * - Case
     - Outcome
   * - ``ring_apply`` or ``ring_shift`` high while frozen
     - Ignored. ``status`` counts each such ring cycle.
   * - ``ring_apply`` and ``ring_shift`` high together while idle
     - The apply is taken. The shift is ignored and counted.
   * - Apply with no event open and none in flight
     - Both steps are taken within 4 core cycles of the request being seen.
   * - Longest frozen window, from the ring edge that takes the apply to
       the first ring edge at which a shift is taken again, at the nominal
       clocks
     - 80 ring cycles. The host must wait this long before it shifts
       again, or read ``status`` to see whether shifts were ignored.
   * - Shortest frozen window, at the nominal clocks
     - A shift or apply at any of the first six ring edges after the edge
       that takes an apply is ignored and counted, since the request and
       the acknowledge each cross two synchronizer stages.

Resets
------

Each reset is asserted asynchronously and released through a two-stage
synchronizer of its own clock. When the reset pin falls, the outputs of
its domain are cleared without a clock edge, once the reset has passed
the domain's reset tree. Each must be held low for at least 8
``ring_clk`` periods (200 ns at 40 MHz) with both clocks running. This is
long enough for the other side of the handshake to see the change and
settle.

The release is an input of the reset's own clock. ``rst_n`` must rise no
earlier than a ``clk`` edge and at least 2 ns before the next one (0 to
4.25 ns after the edge). ``ring_rst_n`` must rise no earlier than a
``ring_clk`` edge and at least 15 ns before the next one (0 to 10 ns
after the edge at 40 MHz). Like the port delays, these times count from
the edge's mean arrival at the block's registers. The functional
constraints hold this window at every corner, with recovery and removal
at both synchronizer stages, and the first access after each reset in the
table follows from it. Both clocks must run during either reset, so a
stopped ``ring_clk`` is started before the reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Outcome
   * - ``rst_n`` alone
     - Every event in flight is dropped, no output follows from it, the
       outputs are zero, and the core's settings become zero (no tower
       masked, every threshold, edge, area and shift zero). The ring chain
       and its status keep their values. A request that is still high when
       the reset ends is served again from the frozen chain.
   * - ``ring_rst_n`` alone
     - The ring becomes idle, ``status`` is cleared and the chain keeps its
       data. A request that the core has not yet taken in step 1 is
       withdrawn and nothing is copied. Once step 1 has been taken the core
       completes step 2 from its staging copy, so the settings stay whole.
       Events and outputs are not affected. A ring reset that falls on a
       ring edge while shifting can leave chain bits wrong, so the host
       shifts the whole chain again after a ring reset. Shifts and applies
       while the ring is in reset, and at the two edges after it, are not
       counted in ``status``.
   * - Both
     - As for ``rst_n``, and the ring becomes idle.
   * - First access after ``rst_n``
     - With ``rst_n`` rising inside the window after a ``clk`` edge E0, rows
       at the next edges E1 and E2 are ignored, and a row with
       ``tower_start`` at E3 is accepted.
   * - First access after ``ring_rst_n``
     - With ``ring_rst_n`` rising inside the window after a ``ring_clk``
       edge E0, ``ring_shift`` and ``ring_apply`` at the next edges E1 and
       E2 are ignored, and from E3 they are taken.

Eta bins
--------

Seeds lie in columns 3 to 20. The eta bin ``h`` of a seed in column ``c`` is
``c - 4``, limited to 0 to 15, so that columns 3 and 4 share bin 0 and
columns 19 and 20 share bin 15. The area and the thresholds of a seed are
both taken from this bin.

.. list-table::
   :header-rows: 1

   * - Column
     - 3
     - 4
     - 5
     - 6 to 17
     - 18
     - 19
     - 20
   * - Eta bin
     - 0
     - 0
     - 1
     - 2 to 13
     - 14
     - 15
     - 15
