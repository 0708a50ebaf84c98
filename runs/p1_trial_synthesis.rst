P1: trial synthesis
===================

The whole RTL was synthesized at the slow corner with six lanes, registers
kept under their RTL names, and the technology LEF for wire estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells
     - 115,918 (8,930 of them buffers)
   * - Registers
     - 22,407
   * - Area, cells and SRAMs
     - 2,578,313 um2, of which the SRAMs are 605,870 um2
   * - Estimated worst slack at 6.25 ns
     - -1.05 ns before the layout's repair

The largest units were the six lanes (about 7,300 cells each, 44,000 in
all) and the seed finder (about 32,000 cells, half of them the table lookup
and the dispatch registers). The estimate's worst paths were the lanes'
window sums and the threshold product, which met after the synthesis's own
sizing with 0.15 ns to spare.

LANES stays at 6. The cell count is about 13% over the planned 105,000, and
four lanes would come nearer to it (about 104,000), but the specification's
throughput is twelve seeds evaluated per event, which takes six lanes of two
slots. The locked ceiling of 210,000 cells leaves room. The later runs of
the same RTL give 118,431 cells, the extra ones from the fanout limit of 8.
