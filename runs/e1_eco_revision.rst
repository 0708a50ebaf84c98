E1: the ECO revision
====================

Run E1 is ``flow/eco.tcl`` of commit ``77299c0`` on the routed base layout
of R3. It moves the 130 candidate pins from the east edge to the north edge
(x 2,037 to 2,470 um) in their order round the north-east corner, and the
revision's budgets (3.4 ns in, 3.4 ns out) apply.

Each base port buffer stays where it was and now drives a new
``sg13g2_buf_4`` beside its pin. Repair on global routes then buffered the
nets between them, with every base cell locked and the clock nets and their
drivers ``dont_touch``. The whole stage, routing included, takes about
three minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (R3)
     - ECO (E1)
   * - Cells added, removed, resized, moved
     - n/a
     - 267, 0, 0, 0
   * - Nets rerouted
     - n/a
     - 707
   * - Setup, func, slow (ns, sign-off)
     - +0.114
     - +0.113
   * - Hold, func, fast (ns, sign-off)
     - +0.070
     - +0.070
   * - Worst candidate output (ns, flow, slow)
     - met at 2.8 ns
     - +0.97 at 3.4 ns
   * - Router violations
     - 0
     - 0

The worst candidate path runs from ``u_output.cand_data[10]`` at 2.45 ns
through its base port buffer and the new repeaters to the pin at 3.66 ns,
against a required time of 4.62 ns. Sign-off's frozen check found no change
to the ports, logic, clock tree, placement, other pins or outline. The
first configuration also named the fill cells as exceptions, which matched
no change, so that entry went.

Whole sign-off
--------------

The whole sign-off run of the ECO configuration, at commit ``b441eaf`` on
the layout that ``make`` rebuilt from committed files, gave SIGNOFF PASS
with 30 checks passed (``e1_signoff.txt``), DRC and LVS among them, and
wrote the figures of ``isolation_engine_eco`` into ``signoff.csv``. The
rebuilt base DEF and synthesized netlist have the same SHA-256 as in R3's
report, so E1 starts from R3's layout. The run took 3.1 hours, 2.6 of them
in the DRC deck's first extra rule set.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Base (R3)
     - ECO (E1)
   * - Setup, worst over modes and corners (ns)
     - +0.114
     - +0.113
   * - Hold, worst over modes and corners (ns)
     - +0.070
     - +0.070
   * - Cell area (mm2)
     - 2.588
     - 2.591
   * - Wire length (m)
     - 9.91
     - 9.98
   * - Power on the bench workload (mW)
     - 134.75
     - 134.78

Our own checks on the ECO layout (``make checks`` with the netlist,
database, parasitics and supply currents of this run) pass: scan shift
through all 18 chains, no unknown control output after reset in the RTL and
the routed netlist, clock insertion and skew of 2.09 and 0.23 ns at slow,
1.38 and 0.18 ns at typ and 0.97 and 0.16 ns at fast, and DC current density
at most 22% of the technology's limit (Metal1).
