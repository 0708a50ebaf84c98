R5 and E3: release 1.0
======================

Runs R5 and E3 are the release runs of commit ``7d4fdec``. We cloned the
repository into a new folder, linked its build folder to an empty one, and
ran four targets in turn, each with exit status 0:

.. list-table::
   :header-rows: 1

   * - Target
     - What it did
     - Time
   * - ``make``
     - Synthesis and every layout stage of both revisions, at 8 threads
     - 16 min
   * - ``make signoff SIGNOFF_FLAGS=--release``
     - Sign-off with the release bars on the base layout (R5), our own
       checks on it, then the same for the ECO layout (E3)
     - 1 h 43 min
   * - ``make handoff``
     - The views of both revisions
     - 1.5 min
   * - ``make check-handoff``
     - The views against the layouts and the block's own timing
     - 33 s

Commit ``7d4fdec`` changes nothing that the build or sign-off reads
compared with R4 and E2 (``9cc8d9e``), and the layouts came out the same.
Both DEFs are byte for byte those of R4 and E2 (``final.def`` sha256
``dc03c327...``, ``eco.def`` ``e6503ac4...``). The GDS files differ only
in the dates of 208 of their 22.1 million records, and every hand-off view
other than the GDS is byte for byte the one built for R4 and E2.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - Verdict
     - Checks
     - Sign-off time
   * - R5
     - ``signoff/isolation_engine.toml --release``
     - SIGNOFF PASS
     - 30 passed, not applicable: frozen, rebuilt, levels, faults
     - 48 min
   * - E3
     - ``signoff/isolation_engine_eco.toml --release``
     - SIGNOFF PASS
     - 31 passed, not applicable: rebuilt, levels, faults
     - 53 min

``signoff/pending`` was empty. Excerpts are in ``r5_signoff.txt`` and
``e3_signoff.txt``. With the release bars the DRC deck ran its main rules
(590 rules, no marker) and left out the extra rules, as it does for a
design of over 10,000 cells.

Figures against the release notes and the recorded rows
-------------------------------------------------------

Every figure of ``runs/signoff.csv`` (14 for each revision) came out
within 3 parts per million of its row, and sign-off's record check passed
on all 16 items of each run. The figures that the release notes quote
(section Release 1.0) are the same:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release notes (R4, E2)
     - R5
     - E3
   * - Setup slack, worst over modes and corners
     - +0.172 ns, +0.171 ns
     - +0.172 ns
     - +0.171 ns
   * - Hold slack, worst (fast, SRAM data input)
     - +0.044 ns
     - +0.044 ns
     - +0.044 ns
   * - Recovery at slow
     - +2.01 ns
     - +2.01 ns
     - +2.01 ns
   * - Die area
     - 4,609,660 um2
     - 4,609,660 um2
     - 4,609,660 um2
   * - Placed utilization
     - 75.2%
     - 75.2%
     - 75.3%
   * - Synthesized cells
     - 118,400
     - 118,400
     - 118,400
   * - Cells added by the ECO
     - 259
     -
     - 259 (143,241 placed against 142,982)
   * - Power on the workload
     - 135.1 mW
     - 135.1 mW
     - 135.1 mW
   * - Static IR drop
     - 0.087% (1.05 mV)
     - 0.087% (1.05 mV)
     - 0.087% (1.05 mV)
   * - clk insertion and skew at slow (own check)
     - 2.15 ns, 0.35 ns
     - 2.148 ns, 0.350 ns
     - 2.147 ns, 0.350 ns
   * - clk insertion and skew at fast (own check)
     - 1.03 ns, 0.26 ns
     - 1.034 ns, 0.257 ns
     - 1.034 ns, 0.257 ns
   * - SRAM clock lead at slow, at fast (own check)
     - 0.85 to 1.29 ns, 0.33 to 0.63 ns
     - 0.851 to 1.292 ns, 0.329 to 0.633 ns
     - 0.851 to 1.292 ns, 0.329 to 0.633 ns

Our own checks passed on both layouts: scan shift through all 18 chains
(1,278 or 1,279 flops on ``clk``, 1,215 on ``ring_clk``), four-state
outputs known after the resets in the RTL and the routed netlist, clock
insertion and skew at three corners, and DC current density (worst 18% of
the Metal1 limit, 2% of a via's).

Hand-off views
--------------

``make check-handoff`` passed all 58 items. For each revision:

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - ECO
   * - LEF pins on the pin file's edges, layers and order
     - 562 (46 south, 130 east, 386 west), largest offset 0.000 um
     - 562 (46 south, 130 north, 386 west), largest offset 0.000 um
   * - LEF shapes on TopMetal2
     - none of 614 pin shapes and 12,311 obstructions
     - none of 614 pin shapes and 12,367 obstructions
   * - LEF shapes in the keep-out
     - none
     - none
   * - Routes on TopMetal2 in the layout
     - none of 2,994,333 shapes
     - none of 3,000,175 shapes

The Liberty model of each corner was compared with a session of the block's
own timing at that corner alone, from the same constraints without driving
cells. Setup of ``tower_data[0]``, ``[192]``, ``[383]`` and
``tower_valid``, and clock-to-output of ``cand_valid``, ``cand_data[0]``,
``[64]`` and ``[127]`` at each candidate net's own load, agree within 2 ps
for both edges at all three corners. Some figures for ``cand_data[0]``
(rising):

.. list-table::
   :header-rows: 1

   * - Corner
     - Base, own timing
     - Base, model
     - ECO, own timing
     - ECO, model
   * - slow
     - 2.549 ns
     - 2.549 ns
     - 3.182 ns
     - 3.183 ns
   * - typ
     - 1.612 ns
     - 1.613 ns
     - 1.996 ns
     - 1.996 ns
   * - fast
     - 1.086 ns
     - 1.086 ns
     - 1.333 ns
     - 1.334 ns

The fast model carries the fast clock-to-output, so it does not hide hold
misses at the chip, because each corner is written in a session of its
own. The clock-to-output arcs carry no on-chip variation, while the
block's constraints derate by 5%. At slow the candidate outputs arrive at
2.649 to 2.777 ns with the derates and at 2.523 to 2.644 ns without them
(base), and at 2.994 to 3.458 ns against 2.851 to 3.293 ns (ECO). The
integration notes tell the chip to derate the models' cells.

Not compared: hold and the other early arcs, tower and candidate bits
other than the eight above, ring, scan, reset and test ports, transitions,
pin capacitances, area and power in the models; the SPEF files, which are
the flow's own extraction scaled by 1.12 and 0.88, not sign-off's; and the
hand-off GDS, netlists and SDC, which are copies of the files that
sign-off judged.

Two weaknesses traced
---------------------

R4 left two changes against R3 without a cause. Both were read again on
R5's reports and on the layout with the flow's extraction.

* Hold at fast fell from +0.070 to +0.044 ns. The worst path runs from
  ``u_buffer.g_pair[5].din[38]`` to ``A_DIN[38]`` of that pair's set A
  SRAM. The SRAM clock arrives at 0.534 ns and the register's at 0.778 ns,
  against a 0.390 ns SRAM hold. Pair 5 has the smallest SRAM clock lead of
  the rebuilt tree (0.33 ns at fast, 0.85 ns at slow), and the next four
  worst paths are on the same pair.
* clk skew at slow rose from 0.23 to 0.35 ns. The tree was rebuilt on R4's
  placement, whose reset and scan-enable trees moved cells. The latest
  register, ``u_ingest.row_index[2]``, hangs on a ``sg13g2_buf_2`` leaf
  buffer with 0.34 ns of delay at the end of a branch of 9 buffers. The
  earliest, ``u_seeds.next_col[18]``, ends a branch of 10 buffers whose
  leaf takes 0.15 ns. With the
  flow's extraction, 98% of the registers lie within 1.80 to 2.02 ns in
  R4 and 1.84 to 2.01 ns in R3, so the change is in a small tail.

Neither is a miss. We leave both as they are.

What was not run
----------------

* The DRC deck's extra rules were not part of R5 and E3. R4 passed them
  on the same base layout. For the ECO layout, run E4 is sign-off's DRC
  check alone (``--only drc``) on the kept build of E2, whose ``eco.def``
  is E3's byte for byte. The kernel ended its first two attempts for lack
  of memory while a release run went beside them (they had the higher
  out-of-memory score on purpose), and the third, started once the
  release runs had ended, passed in 2 h 41 min::

      PASS  drc          3 of 3 items passed, 9671 s
              note: black boxes, not checked inside: RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
              note: density was not checked

  Its deck item reads "ran 862 KLayout rules", against 590 with the main
  rules alone, with no marker.
* Sign-off's DRC notes that density was not checked, in every run. The
  block has no metal fill of its own, so density is left to the chip's
  fill and its DRC.
* CI ran once as a clean clone of ``4836c22`` on this machine, with an
  empty home folder, and passed in 1,655 s. It runs again when the work
  lands.
* Before R5 a base release run was started by mistake on the kept build
  of R4 and stopped after 30 minutes, with no verdict. It emptied R4's
  report folder in that build. R4's excerpt in ``r4_signoff.txt`` is
  unaffected.
