Runs
====

Each row is one run of the flow at full size, named by the commit it ran
on. Timing is at the slow corner (1.08 V, 125 C) with 190 ps of setup
uncertainty and 5% derates. Before the clock tree the clocks are ideal, so
hold is not judged there. A record of each run that decided something
follows the table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
   * - P1
     - ``f675a04`` (sorter, ring and settings RTL of the same day)
     - Synthesis
     - -1.05 (estimate)
     - -167.7 (estimate)
     - n/a
     - n/a
     - n/a
     - 1.97
   * - P2
     - ``a4cb87b``
     - Detailed placement
     - -1.272
     - -6.75
     - n/a
     - n/a
     - n/a
     - 2.46
   * - P3
     - P2 with slew and fanout limits
     - Detailed placement
     - -0.442
     - -12.54
     - n/a
     - n/a
     - n/a
     - 2.52
   * - P4
     - ``2d66ab9``
     - Detailed placement
     - 0.000
     - 0.00
     - n/a
     - n/a
     - n/a
     - 2.50

Records
-------

* :doc:`p1_trial_synthesis`
* :doc:`p2_first_placement`
* :doc:`r1_first_signoff`
