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
   * - R1
     - ``6aea07b``
     - GDS, whole sign-off
     - -0.025
     - -0.03
     - -0.112 (removal, shift)
     - 0
     - 0
     - 2.62
   * - R2
     - ``92721c1``
     - GDS, sign-off slack and electrical
     - +0.365
     - 0.00
     - +0.053
     - 0
     - 0
     - 2.60
   * - R3
     - ``12f7dac``
     - GDS, whole sign-off
     - +0.114
     - 0.00
     - +0.070
     - 0
     - 0
     - 2.59
   * - E1
     - ``77299c0``
     - ECO revision, GDS, whole sign-off
     - +0.113
     - 0.00
     - +0.070
     - 0
     - 0
     - 2.59
   * - R4
     - ``9cc8d9e``
     - GDS, whole sign-off
     - +0.172
     - 0.00
     - +0.044
     - 0
     - 0
     - 2.60
   * - E2
     - ``9cc8d9e``
     - ECO revision, GDS, whole sign-off (DRC main rules)
     - +0.171
     - 0.00
     - +0.044
     - 0
     - 0
     - 2.60
   * - R5
     - ``7d4fdec``
     - GDS, release sign-off (DRC main rules), clean clone
     - +0.172
     - 0.00
     - +0.044
     - 0
     - 0
     - 2.60
   * - E3
     - ``7d4fdec``
     - ECO revision, GDS, release sign-off (DRC main rules), clean clone
     - +0.171
     - 0.00
     - +0.044
     - 0
     - 0
     - 2.60
   * - E4
     - ``9cc8d9e`` (E2's layout, equal to E3's)
     - ECO revision, DRC with the extra rules only
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a

   * - R6
     - ``94d3ce2``
     - Release 1.1 base, functional ECO on R5's layout, release sign-off
       (DRC main rules), clean clone
     - +0.078
     - 0.00
     - +0.044
     - 0
     - 0
     - 2.61
   * - E5
     - ``94d3ce2``
     - Release 1.1 ECO revision, functional ECO on E3's layout, release
       sign-off (DRC main rules), clean clone
     - +0.070
     - 0.00
     - +0.044
     - 0
     - 0
     - 2.61

   * - R7
     - ``94d3ce2`` (R6's layout)
     - Release 1.1 base, DRC with the extra rules only
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
   * - E6
     - ``642f655`` (E5's layout)
     - Release 1.1 ECO revision, DRC with the extra rules only
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
   * - R8
     - ``81edf3c`` (built at ``ab9506b``)
     - Release 1.2 base, timing ECO on R6's layout, release sign-off (DRC
       main rules), clean clone
     - +0.172
     - 0.00
     - +0.044
     - 0
     - 0
     - 2.61
   * - E7
     - ``81edf3c`` (built at ``ab9506b``)
     - Release 1.2 ECO revision, timing ECO on E5's layout, release
       sign-off (DRC main rules), clean clone
     - +0.171
     - 0.00
     - +0.044
     - 0
     - 0
     - 2.61
   * - R9
     - ``3a49eef`` (R8's layout)
     - Release 1.2 base, DRC with the extra rules only
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
   * - E8
     - ``b14e409`` (E7's layout)
     - Release 1.2 ECO revision, DRC with the extra rules only
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
   * - R10
     - ``d1e4986``
     - Release 1.3 base, spare groups on R8's layout, release sign-off (DRC
       main rules), clean clone
     - +0.172
     - 0.00
     - +0.044
     - 0
     - 0
     - 2.65
   * - E9
     - ``d1e4986``
     - Release 1.3 ECO revision, spare groups on E7's layout, release
       sign-off (DRC main rules), clean clone
     - +0.171
     - 0.00
     - +0.044
     - 0
     - 0
     - 2.65
   * - R11
     - ``4c5306a`` (R10's layout)
     - Release 1.3 base, DRC with the extra rules only
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
   * - E10
     - ``d821264`` (E9's layout)
     - Release 1.3 ECO revision, DRC with the extra rules only
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
   * - R12
     - ``73d4600``
     - Release 1.4 base, saturated-seed rule in spare gates on R10's
       layout, metal only, release sign-off (DRC main rules), clean clone
     - +0.172
     - 0.00
     - +0.044
     - 0
     - 0
     - 2.65
   * - E11
     - ``73d4600``
     - Release 1.4 ECO revision, the same stage on E9's layout, release
       sign-off (DRC main rules), clean clone
     - +0.171
     - 0.00
     - +0.044
     - 0
     - 0
     - 2.65
   * - R13
     - ``5591f62`` (R12's layout)
     - Release 1.4 base, DRC with the extra rules only
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
   * - E12
     - ``5591f62`` (E11's layout)
     - Release 1.4 ECO revision, DRC with the extra rules only
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
   * - R14
     - ``8cacb28`` (R12's layout)
     - Release 1.4 base with the reset release timed against its clock,
       release sign-off (DRC main rules), clean clone, then the views
     - +0.172
     - 0.00
     - +0.044
     - 0
     - 0
     - 2.65
   * - E13
     - ``8cacb28`` (E11's layout)
     - Release 1.4 ECO revision, the same
     - +0.171
     - 0.00
     - +0.044
     - 0
     - 0
     - 2.65

From R1 on, the figures are sign-off's: timing over both modes and three
corners, the overflow of global routing over the tracks, and the router's
DRC count. The picture ``final.png`` is the base layout of R4, and
``eco.png`` that of E2, each the flow's ``build/pnr`` picture scaled to
800 pixels (``convert -resize 800x -colors 64``). ``spares.png`` shows the
spare groups of R10's layout, drawn by ``flow/draw_spares.tcl`` and
scaled the same way. ``change_1_4.png`` shows the output strip of R12's
layout (x 2,360 to 2,530 um, y 1,180 to 1,620 um) with the output
registers in purple, the spares in use in green and the new nets in cyan,
drawn by ``make pictures-1.4`` (``flow/draw_change.tcl``) and scaled to
400 pixels.

Records
-------

* :doc:`p1_trial_synthesis`
* :doc:`p2_first_placement`
* :doc:`r1_first_signoff`
* :doc:`r2_r3_closure`
* :doc:`e1_eco_revision`
* :doc:`r4_e2_reset_tree`
* :doc:`r5_e3_release`
* :doc:`r6_e5_release_1_1`
* :doc:`r8_e7_release_1_2`
* :doc:`r10_e9_release_1_3`
* :doc:`r12_e11_release_1_4`
* :doc:`r14_e13_reset_and_views`
