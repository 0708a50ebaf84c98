R8 and E7: release 1.2, the timing ECO on both 1.1 layouts
==========================================================

Release 1.2 keeps the function of release 1.1 and puts setup margin back
on the pileup paths of both routed 1.1 layouts, with timing views that
meet the clock and carry the block's on-chip variation. Runs R8 (base) and
E7 (ECO revision) are its release runs.

Correlation of the four timings
-------------------------------

Before any repair we timed, on each 1.1 layout, the 20 worst setup
endpoints at slow in ``func`` with a few sorter and seed endpoints, the 20
worst hold endpoints at fast, and the worst candidate outputs and tower
inputs, five ways (``scripts/correlate_timing.tcl``,
the tables by ``scripts/correlation_table.py``):

- Sign-off, from its own timing facts of runs R6 and E5.
- Repair: the router's own extraction, unscaled, with both corners loaded,
  as the 1.1 repair saw it.
- Report: the same extraction with capacitance scaled by 1.12 x 0.97 at
  slow and 0.88 x 0.97 at fast, as the flow's reports read it.
- Views: the same extraction scaled by 1.12 or 0.88, one corner in each
  session and the constraints without their driving cells, as the timing
  models were written.
- The router's timer reading sign-off's own SPEF of the same corner.

The columns after sign-off give each timing's difference to it, in ns
(negative is more pessimistic). Base (R6's layout):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Sign-off (ns)
     - Repair
     - Report
     - Views
     - Timer, sign-off parasitics
   * - ``g_lane[5].u_lane.g_slot[0].pileup[10]/D`` (setup)
     - +0.078
     - +0.015
     - -0.078
     - -0.114
     - -0.001
   * - ``g_lane[1].u_lane.g_slot[0].pileup[4]/D`` (setup)
     - +0.093
     - +0.152
     - -0.048
     - -0.125
     - +0.001
   * - ``g_lane[0].u_lane.g_slot[0].pileup[10]/D`` (setup)
     - +0.099
     - +0.022
     - -0.064
     - -0.097
     - -0.001
   * - ``g_lane[1].u_lane.g_slot[1].pileup[9]/D`` (setup)
     - +0.102
     - +0.064
     - -0.038
     - -0.077
     - +0.001
   * - ``g_lane[1].u_lane.g_slot[0].pileup[10]/D`` (setup)
     - +0.104
     - +0.070
     - -0.026
     - -0.092
     - +0.000
   * - ``g_lane[4].u_lane.g_slot[0].pileup[10]/D`` (setup)
     - +0.117
     - +0.033
     - -0.062
     - -0.100
     - -0.000
   * - ``g_lane[1].u_lane.g_slot[1].pileup[10]/D`` (setup)
     - +0.129
     - +0.036
     - -0.056
     - -0.091
     - +0.001
   * - ``g_lane[2].u_lane.g_slot[1].pileup[10]/D`` (setup)
     - +0.143
     - +0.024
     - -0.059
     - -0.092
     - -0.000
   * - ``g_lane[3].u_lane.g_slot[1].pileup[10]/D`` (setup)
     - +0.144
     - +0.008
     - -0.076
     - -0.109
     - -0.000
   * - ``g_lane[1].u_lane.g_slot[0].pileup[9]/D`` (setup)
     - +0.154
     - +0.092
     - -0.024
     - -0.091
     - +0.000
   * - ``g_lane[1].u_lane.g_slot[0].pileup[3]/D`` (setup)
     - +0.159
     - +0.156
     - -0.040
     - -0.116
     - +0.001
   * - ``u_seeds.new_ahead[67]/D`` (setup)
     - +0.172
     - +0.134
     - -0.025
     - -0.088
     - -0.001
   * - ``g_lane[1].u_lane.g_slot[0].pileup[8]/D`` (setup)
     - +0.206
     - +0.111
     - -0.027
     - -0.094
     - +0.000
   * - ``g_lane[2].u_lane.g_slot[0].pileup[10]/D`` (setup)
     - +0.215
     - +0.008
     - -0.068
     - -0.098
     - -0.000
   * - ``g_lane[4].u_lane.g_slot[1].pileup[10]/D`` (setup)
     - +0.221
     - +0.047
     - -0.045
     - -0.082
     - -0.000
   * - ``g_lane[3].u_lane.g_slot[0].pileup[10]/D`` (setup)
     - +0.225
     - +0.014
     - -0.067
     - -0.099
     - -0.000
   * - ``g_lane[0].u_lane.g_slot[0].pileup[9]/D`` (setup)
     - +0.239
     - +0.024
     - -0.064
     - -0.097
     - -0.001
   * - ``g_lane[2].u_lane.g_slot[1].pileup[9]/D`` (setup)
     - +0.239
     - +0.028
     - -0.055
     - -0.088
     - -0.000
   * - ``g_lane[4].u_lane.g_slot[1].pileup[4]/D`` (setup)
     - +0.241
     - +0.163
     - -0.013
     - -0.084
     - -0.000
   * - ``g_lane[5].u_lane.g_slot[1].pileup[10]/D`` (setup)
     - +0.241
     - +0.016
     - -0.070
     - -0.103
     - -0.000
   * - ``u_sorter.ahead[61]/D`` (setup)
     - +0.309
     - +0.089
     - -0.043
     - -0.094
     - -0.001
   * - ``u_sorter.ahead[51]/D`` (setup)
     - +0.328
     - +0.056
     - -0.076
     - -0.127
     - -0.002
   * - ``u_sorter.ahead[46]/D`` (setup)
     - +0.354
     - +0.080
     - -0.053
     - -0.105
     - -0.001
   * - ``u_seeds.dispatch_thresholds[554]/D`` (setup)
     - +0.367
     - +0.157
     - +0.003
     - -0.057
     - -0.002
   * - ``cand_data[31]`` (setup)
     - +2.325
     - -0.062
     - -0.134
     - -0.121
     - -0.128
   * - ``cand_data[118]`` (setup)
     - +2.390
     - -0.070
     - -0.138
     - -0.124
     - -0.127
   * - ``cand_data[119]`` (setup)
     - +2.415
     - -0.072
     - -0.139
     - -0.124
     - -0.127
   * - ``g_pair[5].u_sram_a.A_DIN[38]`` (hold)
     - +0.044
     - +0.041
     - +0.020
     - +0.024
     - +0.000
   * - ``g_pair[5].u_sram_b.A_DIN[43]`` (hold)
     - +0.048
     - +0.037
     - +0.020
     - +0.023
     - +0.000
   * - ``g_pair[5].u_sram_b.A_DIN[31]`` (hold)
     - +0.050
     - +0.033
     - +0.017
     - +0.020
     - +0.000
   * - ``g_pair[5].u_sram_b.A_DIN[37]`` (hold)
     - +0.051
     - +0.035
     - +0.016
     - +0.019
     - +0.000
   * - ``g_pair[5].u_sram_a.A_DIN[57]`` (hold)
     - +0.055
     - +0.033
     - +0.012
     - +0.016
     - +0.000
   * - ``g_pair[5].u_sram_a.A_DIN[63]`` (hold)
     - +0.055
     - +0.033
     - +0.011
     - +0.015
     - +0.000
   * - ``g_pair[5].u_sram_a.A_DIN[55]`` (hold)
     - +0.056
     - +0.037
     - +0.017
     - +0.021
     - +0.000
   * - ``u_ingest.in_data[268]/D`` (hold)
     - +0.056
     - +0.021
     - +0.021
     - +0.015
     - -0.000
   * - ``g_pair[5].u_sram_b.A_DIN[29]`` (hold)
     - +0.058
     - +0.036
     - +0.018
     - +0.021
     - +0.000
   * - ``g_pair[5].u_sram_a.A_DIN[48]`` (hold)
     - +0.059
     - +0.034
     - +0.017
     - +0.020
     - +0.000
   * - ``g_pair[5].u_sram_b.A_ADDR[1]`` (hold)
     - +0.061
     - +0.032
     - +0.018
     - +0.020
     - +0.000
   * - ``g_pair[5].u_sram_a.A_ADDR[2]`` (hold)
     - +0.062
     - +0.035
     - +0.018
     - +0.021
     - +0.000
   * - ``g_pair[5].u_sram_b.A_DIN[58]`` (hold)
     - +0.063
     - +0.030
     - +0.014
     - +0.017
     - +0.000
   * - ``g_pair[5].u_sram_b.A_DIN[54]`` (hold)
     - +0.063
     - +0.036
     - +0.015
     - +0.018
     - +0.000
   * - ``g_pair[5].u_sram_b.A_DIN[59]`` (hold)
     - +0.063
     - +0.031
     - +0.015
     - +0.018
     - +0.000
   * - ``g_pair[5].u_sram_b.A_DIN[61]`` (hold)
     - +0.063
     - +0.036
     - +0.019
     - +0.022
     - +0.000
   * - ``g_pair[5].u_sram_b.A_DIN[63]`` (hold)
     - +0.063
     - +0.036
     - +0.020
     - +0.022
     - +0.000
   * - ``g_pair[5].u_sram_a.A_DIN[41]`` (hold)
     - +0.063
     - +0.041
     - +0.021
     - +0.025
     - +0.000
   * - ``g_pair[5].u_sram_b.A_ADDR[0]`` (hold)
     - +0.063
     - +0.034
     - +0.017
     - +0.020
     - +0.000
   * - ``g_pair[5].u_sram_b.A_DIN[38]`` (hold)
     - +0.064
     - +0.031
     - +0.016
     - +0.019
     - +0.000
   * - ``cand_data[15]`` (hold)
     - +0.202
     - -0.049
     - -0.071
     - -0.051
     - -0.054
   * - ``cand_data[68]`` (hold)
     - +0.205
     - -0.051
     - -0.074
     - -0.053
     - -0.054
   * - ``cand_data[36]`` (hold)
     - +0.207
     - -0.052
     - -0.075
     - -0.054
     - -0.054
   * - ``u_ingest.in_data[161]/D`` (hold)
     - +0.065
     - +0.022
     - +0.025
     - +0.018
     - -0.000
   * - ``u_ingest.in_data[267]/D`` (hold)
     - +0.065
     - +0.026
     - +0.024
     - +0.017
     - -0.000

ECO revision (E5's layout):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Sign-off (ns)
     - Repair
     - Report
     - Views
     - Timer, sign-off parasitics
   * - ``g_lane[1].u_lane.g_slot[0].pileup[10]/D`` (setup)
     - +0.070
     - +0.036
     - -0.047
     - -0.080
     - +0.000
   * - ``g_lane[5].u_lane.g_slot[0].pileup[10]/D`` (setup)
     - +0.096
     - +0.013
     - -0.082
     - -0.118
     - -0.001
   * - ``g_lane[0].u_lane.g_slot[0].pileup[10]/D`` (setup)
     - +0.099
     - +0.025
     - -0.061
     - -0.094
     - -0.001
   * - ``g_lane[4].u_lane.g_slot[0].pileup[10]/D`` (setup)
     - +0.115
     - +0.038
     - -0.056
     - -0.094
     - -0.000
   * - ``g_lane[3].u_lane.g_slot[1].pileup[10]/D`` (setup)
     - +0.131
     - +0.009
     - -0.077
     - -0.111
     - -0.001
   * - ``g_lane[1].u_lane.g_slot[1].pileup[10]/D`` (setup)
     - +0.134
     - +0.038
     - -0.052
     - -0.087
     - +0.001
   * - ``g_lane[1].u_lane.g_slot[0].pileup[9]/D`` (setup)
     - +0.158
     - +0.034
     - -0.048
     - -0.080
     - -0.000
   * - ``g_lane[1].u_lane.g_slot[1].pileup[9]/D`` (setup)
     - +0.170
     - +0.052
     - -0.036
     - -0.074
     - +0.001
   * - ``u_seeds.new_ahead[67]/D`` (setup)
     - +0.171
     - +0.135
     - -0.024
     - -0.088
     - -0.001
   * - ``g_lane[4].u_lane.g_slot[1].pileup[10]/D`` (setup)
     - +0.216
     - +0.050
     - -0.043
     - -0.079
     - -0.000
   * - ``g_lane[1].u_lane.g_slot[0].pileup[8]/D`` (setup)
     - +0.221
     - +0.042
     - -0.044
     - -0.077
     - -0.000
   * - ``g_lane[5].u_lane.g_slot[1].pileup[10]/D`` (setup)
     - +0.228
     - +0.014
     - -0.074
     - -0.108
     - -0.000
   * - ``g_lane[3].u_lane.g_slot[0].pileup[10]/D`` (setup)
     - +0.232
     - +0.012
     - -0.069
     - -0.101
     - -0.000
   * - ``g_lane[5].u_lane.g_slot[0].pileup[9]/D`` (setup)
     - +0.247
     - +0.017
     - -0.073
     - -0.108
     - -0.001
   * - ``g_lane[1].u_lane.g_slot[1].pileup[8]/D`` (setup)
     - +0.257
     - +0.050
     - -0.035
     - -0.072
     - +0.000
   * - ``g_lane[0].u_lane.g_slot[1].pileup[10]/D`` (setup)
     - +0.264
     - +0.022
     - -0.052
     - -0.080
     - -0.001
   * - ``g_lane[2].u_lane.g_slot[0].pileup[10]/D`` (setup)
     - +0.268
     - +0.002
     - -0.073
     - -0.102
     - -0.000
   * - ``g_lane[0].u_lane.g_slot[0].pileup[9]/D`` (setup)
     - +0.269
     - +0.031
     - -0.057
     - -0.092
     - -0.001
   * - ``g_lane[2].u_lane.g_slot[1].pileup[10]/D`` (setup)
     - +0.290
     - +0.031
     - -0.053
     - -0.086
     - -0.000
   * - ``g_lane[1].u_lane.g_slot[0].pileup[7]/D`` (setup)
     - +0.291
     - +0.049
     - -0.040
     - -0.074
     - -0.000
   * - ``u_sorter.ahead[61]/D`` (setup)
     - +0.306
     - +0.089
     - -0.043
     - -0.094
     - -0.001
   * - ``u_sorter.ahead[51]/D`` (setup)
     - +0.327
     - +0.056
     - -0.076
     - -0.127
     - -0.002
   * - ``u_sorter.ahead[46]/D`` (setup)
     - +0.353
     - +0.081
     - -0.053
     - -0.105
     - -0.001
   * - ``u_seeds.dispatch_thresholds[554]/D`` (setup)
     - +0.367
     - +0.157
     - +0.003
     - -0.057
     - -0.002
   * - ``cand_data[21]`` (setup)
     - +0.962
     - -0.009
     - -0.074
     - -0.121
     - -0.151
   * - ``cand_data[29]`` (setup)
     - +1.060
     - -0.012
     - -0.076
     - -0.122
     - -0.150
   * - ``cand_data[35]`` (setup)
     - +1.107
     - -0.037
     - -0.093
     - -0.136
     - -0.150
   * - ``g_pair[5].u_sram_a.A_DIN[38]`` (hold)
     - +0.044
     - +0.041
     - +0.020
     - +0.024
     - +0.000
   * - ``g_pair[5].u_sram_b.A_DIN[43]`` (hold)
     - +0.048
     - +0.037
     - +0.020
     - +0.023
     - +0.000
   * - ``g_pair[5].u_sram_b.A_DIN[31]`` (hold)
     - +0.050
     - +0.033
     - +0.017
     - +0.020
     - +0.000
   * - ``g_pair[5].u_sram_b.A_DIN[37]`` (hold)
     - +0.051
     - +0.035
     - +0.016
     - +0.019
     - +0.000
   * - ``g_pair[5].u_sram_a.A_DIN[57]`` (hold)
     - +0.055
     - +0.033
     - +0.012
     - +0.016
     - +0.000
   * - ``g_pair[5].u_sram_a.A_DIN[63]`` (hold)
     - +0.055
     - +0.033
     - +0.011
     - +0.015
     - +0.000
   * - ``g_pair[5].u_sram_a.A_DIN[55]`` (hold)
     - +0.056
     - +0.037
     - +0.017
     - +0.021
     - +0.000
   * - ``u_ingest.in_data[268]/D`` (hold)
     - +0.058
     - +0.020
     - +0.021
     - +0.015
     - -0.000
   * - ``g_pair[5].u_sram_b.A_DIN[29]`` (hold)
     - +0.058
     - +0.036
     - +0.018
     - +0.021
     - +0.000
   * - ``g_pair[5].u_sram_a.A_DIN[48]`` (hold)
     - +0.059
     - +0.034
     - +0.017
     - +0.020
     - +0.000
   * - ``g_pair[5].u_sram_b.A_ADDR[1]`` (hold)
     - +0.061
     - +0.032
     - +0.018
     - +0.020
     - +0.000
   * - ``g_pair[5].u_sram_a.A_ADDR[2]`` (hold)
     - +0.062
     - +0.035
     - +0.018
     - +0.021
     - +0.000
   * - ``g_pair[5].u_sram_b.A_DIN[58]`` (hold)
     - +0.063
     - +0.030
     - +0.014
     - +0.017
     - +0.000
   * - ``g_pair[5].u_sram_b.A_DIN[54]`` (hold)
     - +0.063
     - +0.036
     - +0.015
     - +0.018
     - +0.000
   * - ``g_pair[5].u_sram_b.A_DIN[59]`` (hold)
     - +0.063
     - +0.031
     - +0.015
     - +0.018
     - +0.000
   * - ``g_pair[5].u_sram_b.A_DIN[61]`` (hold)
     - +0.063
     - +0.036
     - +0.019
     - +0.022
     - +0.000
   * - ``g_pair[5].u_sram_b.A_DIN[63]`` (hold)
     - +0.063
     - +0.036
     - +0.020
     - +0.022
     - +0.000
   * - ``g_pair[5].u_sram_a.A_DIN[41]`` (hold)
     - +0.063
     - +0.041
     - +0.021
     - +0.025
     - +0.000
   * - ``g_pair[5].u_sram_b.A_ADDR[0]`` (hold)
     - +0.063
     - +0.034
     - +0.017
     - +0.020
     - +0.000
   * - ``g_pair[5].u_sram_b.A_DIN[38]`` (hold)
     - +0.064
     - +0.031
     - +0.016
     - +0.019
     - +0.000
   * - ``cand_data[125]`` (hold)
     - +0.293
     - -0.044
     - -0.053
     - -0.071
     - -0.054
   * - ``ring_out`` (hold)
     - +0.295
     - -0.010
     - -0.022
     - -0.020
     - -0.024
   * - ``cand_data[124]`` (hold)
     - +0.300
     - -0.044
     - -0.053
     - -0.072
     - -0.054
   * - ``u_ingest.in_data[161]/D`` (hold)
     - +0.065
     - +0.021
     - +0.025
     - +0.018
     - -0.000
   * - ``u_ingest.in_data[267]/D`` (hold)
     - +0.065
     - +0.025
     - +0.024
     - +0.017
     - -0.000

Three things make the difference, and the last column shows that the
timer itself is not one of them on the block's own paths: with sign-off's
parasitics it lands within 2 ps of sign-off on every register and SRAM
endpoint.

- Extraction. The router's extraction gives 3% more capacitance over all
  nets than sign-off's (1,825 against 1,771 pF, median 6% per net), nearly
  all of it coupling, which it keeps for 1.55 times as much of each net's
  capacitance (``scripts/compare_spef.py``). Resistance agrees within 1%.
  That alone makes the views 0.06 to 0.13 ns more pessimistic than
  sign-off on these paths, and the scale of 1.12 that both apply at slow
  is not the cause.
- Scaling. The reports' factor of 0.97 was set to take back part of that
  excess, and leaves them 0.01 to 0.08 ns pessimistic. The repair's
  unscaled extraction is 0.01 to 0.16 ns optimistic, because it leaves out
  the slow corner's factor of 1.12, which is why the 1.1 repair stopped
  short. At fast, all three router timings read hold 11 to 41 ps better
  than sign-off.
- Port budgets. They count from the mean clock arrival at the port
  registers, through sign-off's SDC helper. Read before the parasitics,
  the constraints choose that reference on unannotated timing, which made
  the tower inputs' hold 21 ps better than sign-off in an earlier version
  of this table; the script now reads the parasitics first, as sign-off
  does. At the candidate outputs the router's timer still reads 0.13 to
  0.15 ns less setup and 0.05 ns less hold than sign-off, even on
  sign-off's parasitics, because the helper chooses another reference
  register there (``u_seeds.dispatch_thresholds[473]`` where sign-off
  takes ``u_config.mask[20]``). That errs on the safe side, and the views'
  arcs do not depend on the budgets.

Derates, clock uncertainty and clock latency (with its reconvergence
pessimism) are the same in all five timings, since they all read
``constraints/func.sdc`` with propagated clocks.

So release 1.2 repairs and writes the views on parasitics extracted as
sign-off extracts them: ``flow/extract.tcl``, run in OpenROAD with the same
rules file and the technology LEF's cut resistances, one SPEF a corner with
the capacitance unit scaled by 1.12, 1.0 and 0.88. On both 1.1 layouts its
files equal sign-off's byte for byte apart from the date line. The scale of
1.12 stays, because sign-off applies it as well.

Closing the pileup paths
------------------------

The R6/E5 record named two causes. Timing the 1.1 layouts on sign-off's
parasitics (``scripts/patch_arrivals.tcl``) refined them:

- The multipliers come out 0.07 to 0.14 ns later than in 1.0. The
  multiplier cells are those of 1.0, mostly single-drive and packed with
  no free site beside them; the extra load of the incrementer's inputs and
  the buffers that the 1.1 repair put in front of the multipliers' select
  inputs add the delay.
- The incrementer adds 0.45 to 1.4 ns. Its carry is a chain of AND gates
  of fanout four and five, so an early multiplier bit can pass five gates
  (``g_lane[1].u_lane.g_slot[1].pileup[9]``: 1.42 ns from the multiplier
  to the register).

Each trial was one run of ``flow/timing_eco.tcl`` on both layouts, four to
six minutes, judged on sign-off's extraction of its result.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Worst pileup path, base / ECO
     - What followed
   * - 1
     - Sizing in place only: a cell on the worst path of a pileup register
       takes a larger drive if it fits the free sites at its own origin
     - +0.133 / +0.150 ns
     - Most path cells have no free site beside them. Kept as the base of
       later trials.
   * - 2
     - A new incrementer of our own, each carry taking the rounding bit and
       the low bits in one gate
     - -0.163 ns (base)
     - Slower: its single-drive NAND4 and NOR2B gates drove four loads.
       Synthesis, given each slot's measured arrivals, did no better than
       the 1.1 incrementer in its own estimate either. Dropped.
   * - 3
     - Trial 1, with the multipliers' 1.0 inputs moved back from the 1.1
       buffers onto their 1.0 nets
     - +0.097 / +0.141 ns
     - The settings parity then drove seven loads and a buffer, 0.05 pF,
       and the rerouted select nets gave back what the buffers had cost.
       Dropped.
   * - 4
     - The router's own repair, free to size, move and rebuild only the
       patch's cells
     - +0.078 ns (base)
     - It added 372 buffers for 1 ps, since the paths are mostly 1.0 cells
       that it may not touch. Dropped.
   * - 5
     - Trial 1, and a clone of a driver that cannot grow for its critical
       load
     - +0.097 / +0.070 ns
     - The clones loaded the nets in front of them, and each round of
       routing undid the gain. Dropped.
   * - 6
     - Trial 1, and a new buffer that takes the other loads off a critical
       driver that cannot grow, from the first round on
     - +0.140 / +0.160 ns
     - The first round's estimate, +0.168 ns on the base, fell to +0.117 ns
       once routed and extracted: the new buffers' nets are not extracted
       before routing.
   * - 7
     - As 6, with the buffers only from the second round on, once the sizes
       are routed and extracted
     - +0.184 / +0.190 ns
     - The release ECO.

The buffers address the first cause where sizing cannot: a multiplier
output or carry gate that drives three loads or more keeps only the load on
the critical path, and the others wait one buffer longer on paths that have
the slack. Sizing addresses the second cause along the incrementer's carry
where a site is free. Every change is kept only when it lowers the total
shortfall of the pileup registers below 0.19 ns and leaves the block's
worst setup and hold slack no worse, and each round is routed and extracted
again before the next is judged. The first round sizes only, because the
timer's estimate for a new buffer's net, before it is routed, was 0.05 ns
optimistic in trial 6.

Views
-----

The timing models are written as before, one session a corner, but from
each corner's SPEF of ``flow/extract.tcl`` as it stands, and then the
model's late and early clock-to-output groups and its clock tree groups are
scaled by the ratio of the block's derated to its underated arrival at each
output and at the latest and earliest register clock pin. The model writer
keeps the SDC's derates in the setup, hold and period checks, but leaves
them out of those groups, which is why release 1.1 asked the chip to derate
its cell. That ratio came out as 1.05 and 0.95 on every group.

``make check-handoff-1.2`` passed 65 of 65 items on each revision. Lines of
the slow corner, base:

.. code-block:: text

   PASS base slow setup tower_data[0]: rise -0.763 ns (model -0.763), fall -0.721 ns (model -0.721)
   PASS base slow hold tower_data[0]: rise 1.099 ns (model 1.099), fall 1.091 ns (model 1.091)
   PASS base slow clock-to-output cand_valid: rise 2.734 ns (model 2.734), fall 2.710 ns (model 2.711) at 0.0256 pF
   PASS base slow early clock-to-output cand_valid: rise 2.474 ns (model 2.472), fall 2.452 ns (model 2.452) at 0.0256 pF
   PASS base slow clock insertion clk: rise 2.195 ns (model 2.195), fall 2.186 ns (model 2.186)
   PASS base slow derate effect: 0.115 to 0.157 ns on the 32 compared figures, against twice the tolerance of 0.010 ns

On views whose clock-to-output groups were taken back to the underated
delays of 1.1 (test case ``handoff_outputs_without_derates.tcl``) the same
check failed the 48 clock-to-output lines of both revisions and nothing
else.

.. list-table::
   :header-rows: 1

   * - Model figure
     - 1.1 base / ECO
     - 1.2 base / ECO
   * - Minimum period of ``clk`` at slow
     - 6.286 / 6.272 ns
     - 6.079 / 6.080 ns
   * - Minimum period of ``clk`` at fast
     - 2.620 / 2.629 ns
     - 2.579 / 2.580 ns
   * - Setup of ``tower_data[0]`` at slow, rise
     - -0.805 / -0.805 ns
     - -0.763 / -0.763 ns
   * - Late clock-to-output of the sampled candidate outputs at slow
     - underated
     - 0.085 to 0.090 / 0.105 to 0.123 ns later than 1.1
   * - Late clock-to-output at fast
     - underated
     - 0.070 to 0.072 / 0.076 to 0.086 ns later than 1.1
   * - Insertion of ``clk`` at slow, late and early
     - underated
     - 2.195 and 0.683 ns

Results
-------

Runs R8 and E7 are the release runs of commit ``81edf3c``: a clean clone
of ``ab9506b`` with an empty build folder, built by ``make -j2`` in 18
minutes, then brought to ``81edf3c``, which changed only the views'
scripts, so that ``make`` rebuilt nothing, and judged by ``make signoff
SIGNOFF_FLAGS=--release`` in 74 minutes. The clone built
both 1.0 layouts and both 1.1 layouts byte for byte as released (DEF
hashes ``dc03c327``, ``e6503ac4``, ``64d6bc0a``, ``34d6e1cf``, checked by
``make check-release-1.0`` and ``check-release-1.1``) and both 1.2 layouts
byte for byte as in the working build (``5fc23ab9``, ``8cd699e8``).
Excerpts are in ``r8_signoff.txt`` and ``e7_signoff.txt``.

.. code-block:: text

   SIGNOFF PASS isolation_engine_1_2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS isolation_engine_eco_1_2: 31 passed; not applicable: rebuilt, levels, faults

``signoff/pending`` was empty. The goals of both configurations, setup at
slow in ``func`` of at least 0.15 ns and hold of at least 0.0436 ns,
passed. The figures against release 1.1:

.. list-table::
   :header-rows: 1

   * - Figure
     - R6 (1.1 base)
     - R8 (1.2 base)
     - E5 (1.1 ECO)
     - E7 (1.2 ECO)
   * - Cells added, removed, resized, moved against 1.1
     -
     - 9, 0, 24, 0 (0.02% of 144,189)
     -
     - 5, 0, 19, 0 (0.02%)
   * - Nets rerouted
     -
     - 101
     -
     - 70
   * - Setup slack at slow, func
     - +0.078 ns
     - +0.172 ns
     - +0.070 ns
     - +0.171 ns
   * - Worst pileup path, setup at slow
     - +0.078 ns
     - +0.184 ns
     - +0.070 ns
     - +0.191 ns
   * - Setup slack at slow, shift
     - +3.61 ns
     - +3.61 ns
     - +3.61 ns
     - +3.61 ns
   * - Hold slack at fast
     - +0.043688 ns
     - +0.043687 ns
     - +0.043685 ns
     - +0.043685 ns
   * - Power on the workload
     - 135.08 mW
     - 135.08 mW
     - 135.13 mW
     - 135.13 mW
   * - Wire length
     - 10.182 m
     - 10.183 m
     - 10.266 m
     - 10.266 m
   * - Static IR drop
     - 0.087% (1.05 mV)
     - 0.087% (1.05 mV)
     - 0.087% (1.05 mV)
     - 0.087% (1.05 mV)
   * - Minimum period of ``clk`` in the slow model
     - 6.286 ns
     - 6.079 ns
     - 6.272 ns
     - 6.080 ns
   * - clk insertion and skew at slow (own check)
     - 2.148 ns, 0.350 ns
     - 2.148 ns, 0.350 ns
     - 2.148 ns, 0.350 ns
     - 2.148 ns, 0.350 ns

The block's worst setup paths are again those of 1.0, in the seed finder
(``u_seeds.new_ahead[67]``, +0.172 ns). The worst hold, on an SRAM data input of
pair 5 that the ECO does not touch, moved by 1 fs in the base and not at
all in the ECO revision. The models' minimum period is the block's
worst register path at the period less its slack with the clock's
uncertainty, 6.25 - 0.171 ns. Our own checks passed on both 1.2 layouts:
scan shift through all 18 chains, four-state outputs known after the
resets in the 1.1 RTL and the 1.2 netlists, clock insertion, skew and SRAM
clock lead at three corners, and DC current density (worst 18% of the
Metal1 limit). ``make handoff`` and ``make check-handoff-1.2`` in the same
clone passed 130 of 130 items, and its models equal those of the working
build byte for byte.

CI passed on a clean clone of ``81edf3c`` with an empty home folder in 64
minutes, while the release sign-off shared the machine; its 1.2 part, the
two ECO stages side by side, both equivalence proofs with the 1.1 RTL
(EQUIVALENT) and the slack and router checks, took 17 of them.

Review
------

A reader who had no part in the work reviewed the correlation, the ECO and
the views for faults at corners and modes (design review, section Release
1.2 review). It found that the notes still asked the chip to derate the
views, which now carry the derates, and that the clock insertion arcs were
still underated; both were mended before the release runs' views. It also
found the port-budget difference of the correlation above, and weaknesses
that stay listed: the ECO keeps a change on the timer's estimate of an
unrouted net and undoes no round, the views have no scan-shift model, and
the hand-off check reads the tables at one slew and skips the ring, scan
and reset ports.

Not done
--------

- The DRC deck's extra rules, which a release leaves out, ran afterwards
  in sign-off's DRC check alone on R8's layout in the same clone (run R9):
  862 rules, no marker, in 65 minutes, and then on E7's layout (run E8),
  862 rules, no marker, in 66 minutes, one after the other, since two such
  runs do not fit the machine's memory side by side.
- No layout picture of 1.2 was committed: at the scale of ``final.png`` its
  14 buffers and 43 resized cells over both revisions cannot be told from
  1.1.
- CI was not brought back to 30 minutes: on a clean clone of ``319b4e2``
  it passed in 34, beside a DRC run on one core, against 27 for release
  1.1.
