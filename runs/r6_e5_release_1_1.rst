R6 and E5: release 1.1, the pileup rounding by functional ECO
==============================================================

Release 1.1 rounds the pileup to nearest (specification, section Isolation)
and reaches the routed 1.0 layouts by a functional ECO, without a new
implementation. Runs R6 (base) and E5 (ECO revision) are the release runs
of commit ``94d3ce2``: a clean clone with an empty build folder, built by
``make`` and judged by ``make signoff SIGNOFF_FLAGS=--release``.

The patch
---------

The rounded pileup ``(p + 16) >> 5`` equals the truncated one plus bit 4 of
``p``, and bit 4 of a product depends only on the low five bits of its
factors. Copying the changed fan-in cones of the pileup registers from the
1.1 synthesis would have replaced all twelve 8 x 8 multipliers, so the ECO
keeps them and builds the smaller patch around their outputs. In front of
each slot's pileup register it adds a rounding bit, computed from the low
five bits of both stored medians, the settings parity and the slot's area,
and an 11-bit incrementer between the multiplier's outputs and the
register's D pins. Both modules are synthesized on their own
(``eco/pileup_half.sv``, ``eco/pileup_increment.sv``) with the arrivals of
the routed lanes, and the stage ``flow/functional_eco.tcl`` ties their ports
to the existing nets by name, places only the new cells with every 1.0 cell
locked, lets only the patch and the nets it joins be sized or buffered,
repairs on extracted routes, and routes incrementally with antenna checks,
fill and GDS. No cell is removed, so the frozen check needs no exception.

The equivalence proof of each 1.1 netlist with the patched RTL (scan held
off) passed, as did sign-off's equivalence of the final netlist with the
1.1 synthesis.

How the patch was closed
------------------------

Each trial was one run of the ECO stage on the base layout, about a minute,
judged on the stage's own report (scaled extraction at slow).

.. list-table::
   :header-rows: 1

   * - Trial
     - Patch and repair
     - Worst pileup slack
     - Cause and what followed
   * - 1
     - One module a lane, timing repair on global-route estimates
     - -4.36 ns
     - The stage read each incrementer's input after moving the D pin to
       the new net, so the incrementer fed itself (design review R1). The
       stage now keeps the old net first.
   * - 2
     - As 1, loop mended
     - -0.448 ns
     - The estimates read the routed multiplier paths about 0.5 ns worse
       than extraction, and the repair added 855 buffers. Timing is now
       repaired on extracted routes only, electrical limits on estimates.
   * - 3
     - As 2, repair on extracted routes
     - -0.327 ns
     - The rounding bit, given an early arrival, was put at the head of a
       ripple chain. The bit and the incrementer are now two modules, and
       the incrementer is given the bit late, so it joins each carry last.
   * - 4 and 5
     - Two modules
     - -0.081, -0.033 ns
     - The multipliers' weak output drivers slowed by about 0.3 ns under
       the patch's load and wires. The incrementer's arrivals were raised
       by 0.3 ns and the repair's setup margin to 0.15 ns.
   * - 6
     - As 5
     - 0.000 ns (sign-off +0.078 ns)
     - Kept for the base. The ECO revision read -0.022 ns (sign-off
       +0.043 ns).
   * - 7 to 11
     - One rounding module a lane, incrementers kept by the multipliers,
       balanced carry trees, more repair rounds
     - -0.099 to -0.041 ns
     - None beat trial 6, so the stage went back to it.
   * - 12
     - Trial 6, and a last sizing round on the report's own extraction
       where a miss is left
     - base 0.002 ns, ECO 0.017 ns
     - The release patch. The base had no miss left, so its layout is
       trial 6's byte for byte.

The repair's own extraction read these paths up to 0.1 ns better than the
report's scaled one, and sign-off read them 0.07 to 0.08 ns better again,
so the report is the conservative figure of the three.

Results
-------

The clean clone built both 1.0 layouts byte for byte as released (the
hashes of the release record, checked by ``make check-release-1.0``) and
both 1.1 layouts byte for byte as in the working build. ``make`` took 15
minutes, and ``make signoff SIGNOFF_FLAGS=--release`` 51 minutes for both
whole sign-off runs and our own checks. Excerpts are in ``r6_signoff.txt``
and ``e5_signoff.txt``.

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - Verdict
     - Checks
   * - R6
     - ``signoff/isolation_engine_1_1.toml --release``
     - SIGNOFF PASS
     - 31 passed, not applicable: rebuilt, levels, faults
   * - E5
     - ``signoff/isolation_engine_eco_1_1.toml --release``
     - SIGNOFF PASS
     - 31 passed, not applicable: rebuilt, levels, faults

``signoff/pending`` was empty. The figures against the 1.0 release runs:

.. list-table::
   :header-rows: 1

   * - Figure
     - R5 (1.0 base)
     - R6 (1.1 base)
     - E3 (1.0 ECO)
     - E5 (1.1 ECO)
   * - Cells added, removed, resized, moved against 1.0
     -
     - 803, 0, 0, 0
     -
     - 943, 0, 0, 0
   * - Nets rerouted
     -
     - 1,523
     -
     - 1,690
   * - Setup slack at slow, func
     - +0.172 ns
     - +0.078 ns
     - +0.171 ns
     - +0.070 ns
   * - Worst pileup path, setup at slow
     - +0.547 ns
     - +0.078 ns
     - +0.547 ns
     - +0.070 ns
   * - Hold slack at fast
     - +0.044 ns
     - +0.044 ns
     - +0.044 ns
     - +0.044 ns
   * - Power on the workload
     - 135.07 mW
     - 135.08 mW
     - 135.11 mW
     - 135.13 mW
   * - Wire length
     - 10.152 m
     - 10.182 m
     - 10.232 m
     - 10.266 m
   * - Static IR drop
     - 0.087% (1.05 mV)
     - 0.087% (1.05 mV)
     - 0.087% (1.05 mV)
     - 0.087% (1.05 mV)
   * - Placed utilization
     - 75.2%
     - 75.4%
     - 75.3%
     - 75.5%
   * - clk insertion and skew at slow (own check)
     - 2.148 ns, 0.350 ns
     - 2.148 ns, 0.350 ns
     - 2.147 ns, 0.350 ns
     - 2.148 ns, 0.350 ns

The 1.0 pileup slacks come from sign-off's slack check alone on the R5 and
E3 layouts in the same clone (the whole runs R5 and E3 kept no report on
this machine). Worst slack of the pileup registers by bit, in sign-off,
base:

.. list-table::
   :header-rows: 1

   * - Pileup bit
     - 0
     - 4
     - 8
     - 9
     - 10
   * - 1.0 (R5's layout)
     - +2.129 ns
     - +1.297 ns
     - +0.812 ns
     - +0.694 ns
     - +0.547 ns
   * - 1.1 (R6)
     - +0.954 ns
     - +0.093 ns
     - +0.206 ns
     - +0.102 ns
     - +0.078 ns

The worst path of R6 runs from ``g_lane[5].u_lane.settings_parity`` through
the multiplier and the incrementer to ``g_lane[5].u_lane.g_slot[0].pileup[10]``,
and is now the block's worst setup path. Bit 4 is close behind because the
rounding bit joins its carry late.

Sign-off's frozen check passed on both: ports, clock tree (no clock cell
added, moved or resized), placement (no 1.0 cell moved or removed), pins,
pin order and outline. Its mutant draw on the 1.1 RTL caught 27 of 30 and 16
of 20 in control logic, as on 1.0. Coverage reached 100% of lines and 99.2%
of branches; the two branches left uncovered are in ``register_ring`` (the
saturated status count) and ``reset_sync`` (the test-mode bypass), and the
changed statement of ``isolation_lane`` is covered. The 1.0 netlists are
still judged by the 1.0 rule: sign-off's gate-level check alone, on the R5
and E3 layouts with the eleven runs and the model's 1.0 rule, passed 22 of
22 items on each. Our own checks passed on both 1.1
layouts: scan shift through all 18 chains (1,278 or 1,279 flops on
``clk``, 1,215 on ``ring_clk``), four-state outputs known after the resets
in the 1.1 RTL and netlist, clock insertion, skew and SRAM clock lead at
three corners, and DC current density (worst 18% of the Metal1 limit).

Hand-off views
--------------

``make handoff-1.0`` and ``make handoff-1.1`` built the views of both
releases in the clone, and ``make check-handoff`` on each build folder
passed all 58 items for 1.1 as for 1.0. The pin files and the LEF pins of
1.1 are byte for byte those of 1.0. The timing models' tables differ only
in the minimum period of ``clk`` (base, slow: 6.166 to 6.286 ns), and in
the ECO revision also in the clock-to-output of six ``cand_data`` bits, by
2.6 ps at most. The minimum period is above 6.25 ns because the views are
timed with the flow's extraction scaled by 1.12, the most pessimistic of
our timings, and it stays open (integration notes, section Release 1.1).

DRC extra rules
---------------

The release runs leave out the DRC deck's extra rules, as for 1.0. They ran
afterwards in sign-off's DRC check alone on the same layouts in the clone:
run R7 on R6's layout, 862 rules with no marker in 75 minutes, and run E6
on E5's layout, 862 rules with no marker in 61 minutes. Two such runs side
by side do not fit the machine's memory, so a first E6 beside R7 was
stopped after 12 minutes. Density was not checked, as for 1.0.

Not done
--------

- The views' parasitics were not brought in line with sign-off's, so the
  models' minimum period of ``clk`` stays above the period.
- No layout picture of 1.1 was committed: at the scale of ``final.png`` the
  patch's 803 cells cannot be told from the 1.0 layout.
