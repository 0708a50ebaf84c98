// Electron and photon isolation engine
module isolation_engine
  import isolation_pkg::*;
#(
  parameter int LANES = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [383:0] tower_data,
  input  logic         tower_valid,
  input  logic         tower_start,
  output logic [127:0] cand_data,
  output logic         cand_valid,
  output logic         cand_first,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in,
  input  logic         ring_shift,
  input  logic         ring_apply,
  output logic         ring_out,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [17:0]  scan_in,
  output logic [17:0]  scan_out
);

  localparam int SEEDS = 2 * LANES;

  // Resets
  logic core_rst_n;
  logic ring_side_rst_n;

  reset_sync u_core_reset (
    .clk        (clk),
    .rst_in_n   (rst_n),
    .test_mode  (test_mode),
    .rst_out_n  (core_rst_n)
  );

  reset_sync u_ring_reset (
    .clk        (ring_clk),
    .rst_in_n   (ring_rst_n),
    .test_mode  (test_mode),
    .rst_out_n  (ring_side_rst_n)
  );

  // Register ring and settings
  logic [CHAIN_BITS-1:0] chain;
  logic ring_req;
  logic core_ack;
  logic mask_boundary;
  logic last_row_in;
  logic abort;
  logic [MASK_BITS-1:0] mask;
  logic [ET_BITS-1:0] seed_threshold;
  logic [ETA_BINS-1:0][AREA_BITS-1:0] area_table;
  logic [ETA_BINS-1:0][ET_BINS-1:0][THRESHOLD_BITS-1:0] threshold_table;
  logic [EDGE_COUNT-1:0][EDGE_BITS-1:0] edge_table;
  logic [SHIFT_BITS-1:0] shift;

  register_ring u_ring (
    .ring_clk   (ring_clk),
    .rst_n      (ring_side_rst_n),
    .ring_in    (ring_in),
    .ring_shift (ring_shift),
    .ring_apply (ring_apply),
    .ring_out   (ring_out),
    .core_ack   (core_ack),
    .ring_req   (ring_req),
    .chain      (chain)
  );

  config_registers u_config (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .ring_req        (ring_req),
    .chain           (chain),
    .core_ack        (core_ack),
    .mask_boundary   (mask_boundary),
    .last_row_in     (last_row_in),
    .abort           (abort),
    .mask            (mask),
    .seed_threshold  (seed_threshold),
    .area_table      (area_table),
    .threshold_table (threshold_table),
    .edge_table      (edge_table),
    .shift           (shift)
  );

  // Ingest
  logic row_valid;
  logic row_first;
  logic row_last;
  logic row_parity;
  logic [ROW_BITS-1:0] row_index;
  logic [ROW_DATA_BITS-1:0] row_data;
  logic [COLS-1:0] row_mask;
  logic event_done;
  logic event_parity;

  tower_ingest u_ingest (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .tower_data    (tower_data),
    .tower_valid   (tower_valid),
    .tower_start   (tower_start),
    .mask          (mask),
    .abort         (abort),
    .mask_boundary (mask_boundary),
    .last_row_in   (last_row_in),
    .row_valid     (row_valid),
    .row_first     (row_first),
    .row_last      (row_last),
    .row_parity    (row_parity),
    .row_index     (row_index),
    .row_data      (row_data),
    .row_mask      (row_mask),
    .event_done    (event_done),
    .event_parity  (event_parity)
  );

  // Event buffer and replay
  logic replay_valid;
  logic replay_first;
  logic replay_parity;
  logic [ROW_BITS-1:0] replay_row;
  logic [ROW_ET_BITS-1:0] replay_et;

  event_buffer u_buffer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .row_valid     (row_valid),
    .row_last      (row_last),
    .row_parity    (row_parity),
    .row_index     (row_index),
    .row_data      (row_data),
    .replay_valid  (replay_valid),
    .replay_first  (replay_first),
    .replay_parity (replay_parity),
    .replay_row    (replay_row),
    .replay_et     (replay_et)
  );

  logic [LANES-1:0] branch_valid;
  logic [LANES-1:0] branch_first;
  logic [LANES-1:0] branch_parity;
  logic [LANES-1:0][ROW_BITS-1:0] branch_row;
  logic [LANES-1:0][ROW_ET_BITS-1:0] branch_et;

  replay_fanout #(
    .LANES (LANES)
  ) u_fanout (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .replay_valid  (replay_valid),
    .replay_first  (replay_first),
    .replay_parity (replay_parity),
    .replay_row    (replay_row),
    .replay_et     (replay_et),
    .branch_valid  (branch_valid),
    .branch_first  (branch_first),
    .branch_parity (branch_parity),
    .branch_row    (branch_row),
    .branch_et     (branch_et)
  );

  // Histogram and median
  logic bank_valid;
  logic bank_parity;
  logic [HIST_BINS-1:0][HIST_COUNT_BITS-1:0] bank_counts;
  logic median_valid;
  logic median_parity;
  logic [MEDIAN_BITS-1:0] median_value;

  et_histogram u_histogram (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .row_valid   (row_valid),
    .row_first   (row_first),
    .row_last    (row_last),
    .row_parity  (row_parity),
    .row_data    (row_data),
    .row_mask    (row_mask),
    .bank_valid  (bank_valid),
    .bank_parity (bank_parity),
    .bank_counts (bank_counts)
  );

  median_search u_median (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .bank_valid    (bank_valid),
    .bank_parity   (bank_parity),
    .bank_counts   (bank_counts),
    .median_valid  (median_valid),
    .median_parity (median_parity),
    .median_value  (median_value)
  );

  // Seeds and dispatch
  logic dispatch_valid;
  logic dispatch_parity;
  logic [SEEDS-1:0] dispatch_seed_valid;
  logic [SEEDS-1:0][ROW_BITS-1:0] dispatch_row;
  logic [SEEDS-1:0][COL_BITS-1:0] dispatch_col;
  logic [SEEDS-1:0][2:0] dispatch_had;
  logic [SEEDS-1:0][2:0] dispatch_flags;
  logic [SEEDS-1:0][AREA_BITS-1:0] dispatch_area;
  logic [SEEDS-1:0][ET_BINS-1:0][THRESHOLD_BITS-1:0] dispatch_thresholds;
  logic [EDGE_COUNT-1:0][EDGE_BITS-1:0] dispatch_edges;
  logic [SHIFT_BITS-1:0] dispatch_shift;

  seed_finder #(
    .LANES (LANES)
  ) u_seeds (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .row_valid           (row_valid),
    .row_first           (row_first),
    .row_last            (row_last),
    .row_parity          (row_parity),
    .row_index           (row_index),
    .row_data            (row_data),
    .seed_threshold      (seed_threshold),
    .area_table          (area_table),
    .threshold_table     (threshold_table),
    .edge_table          (edge_table),
    .shift               (shift),
    .dispatch_valid      (dispatch_valid),
    .dispatch_parity     (dispatch_parity),
    .dispatch_seed_valid (dispatch_seed_valid),
    .dispatch_row        (dispatch_row),
    .dispatch_col        (dispatch_col),
    .dispatch_had        (dispatch_had),
    .dispatch_flags      (dispatch_flags),
    .dispatch_area       (dispatch_area),
    .dispatch_thresholds (dispatch_thresholds),
    .dispatch_edges      (dispatch_edges),
    .dispatch_shift      (dispatch_shift)
  );

  // Isolation lanes, seed rank i in lane i mod LANES, slot i div LANES
  logic [SEEDS-1:0][1:0][CAND_BITS-1:0] results;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [1:0][1:0][CAND_BITS-1:0] lane_results;

    isolation_lane u_lane (
      .clk                 (clk),
      .rst_n               (core_rst_n),
      .test_mode           (test_mode),
      .dispatch_valid      (dispatch_valid),
      .dispatch_parity     (dispatch_parity),
      .dispatch_seed_valid ({dispatch_seed_valid[lane + LANES], dispatch_seed_valid[lane]}),
      .dispatch_row        ({dispatch_row[lane + LANES], dispatch_row[lane]}),
      .dispatch_col        ({dispatch_col[lane + LANES], dispatch_col[lane]}),
      .dispatch_had        ({dispatch_had[lane + LANES], dispatch_had[lane]}),
      .dispatch_flags      ({dispatch_flags[lane + LANES], dispatch_flags[lane]}),
      .dispatch_area       ({dispatch_area[lane + LANES], dispatch_area[lane]}),
      .dispatch_thresholds ({dispatch_thresholds[lane + LANES], dispatch_thresholds[lane]}),
      .dispatch_edges      (dispatch_edges),
      .dispatch_shift      (dispatch_shift),
      .median_valid        (median_valid),
      .median_parity       (median_parity),
      .median_value        (median_value),
      .replay_valid        (branch_valid[lane]),
      .replay_first        (branch_first[lane]),
      .replay_parity       (branch_parity[lane]),
      .replay_row          (branch_row[lane]),
      .replay_et           (branch_et[lane]),
      .results             (lane_results)
    );

    assign results[lane] = lane_results[0];
    assign results[lane + LANES] = lane_results[1];
  end

  // Sorting and output
  logic sorted_valid;
  logic [OUTPUT_CANDS-1:0][CAND_BITS-1:0] sorted;

  candidate_sorter #(
    .LANES (LANES)
  ) u_sorter (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .event_done   (event_done),
    .event_parity (event_parity),
    .results      (results),
    .sorted_valid (sorted_valid),
    .sorted       (sorted)
  );

  candidate_output u_output (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .sorted_valid (sorted_valid),
    .sorted       (sorted),
    .cand_data    (cand_data),
    .cand_valid   (cand_valid),
    .cand_first   (cand_first)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
