{
  "top": "isolation_engine",
  "files": [
    "rtl/isolation_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_64x64.sv",
    "rtl/tower_ingest.sv",
    "rtl/event_buffer.sv",
    "rtl/replay_fanout.sv",
    "rtl/et_histogram.sv",
    "rtl/median_search.sv",
    "rtl/seed_finder.sv",
    "rtl/isolation_lane.sv",
    "rtl/candidate_sorter.sv",
    "rtl/candidate_output.sv",
    "rtl/register_ring.sv",
    "rtl/config_registers.sv",
    "rtl/isolation_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.25,
      "target_ns": 6.25
    },
    {
      "port": "ring_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "isolation_engine_tb",
    "files": [
      "model/isolation_model.sv",
      "tb/isolation_engine_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=late_seeds +seed=2",
      "+test=contents +seed=3",
      "+test=config +seed=4",
      "+test=apply_traffic +seed=5",
      "+test=apply_stall +seed=6",
      "+test=reset_core +seed=7",
      "+test=reset_ring +seed=8",
      "+test=reset_both +seed=9",
      "+test=random +seed=10",
      "+test=pileup_rounding +seed=11",
      "+test=saturated_seed +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/isolation_model.sv",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_event",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
