// Each slot takes its seed at the dispatch, picks the seed's 7 x 7 window out
// of the replay rows and keeps the core and annulus sums, then runs the
// isolation test and writes the candidate into its result of the event's
// parity. The seed is held three times: pending from the dispatch, the window
// position from the first replay row, and the settings of the evaluation five
// rows later, once the previous event's last evaluation has stopped reading them.
module isolation_lane
  import isolation_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic                                         test_mode,
  input  logic                                         dispatch_valid,
  input  logic                                         dispatch_parity,
  input  logic [1:0]                                   dispatch_seed_valid,
  input  logic [1:0][ROW_BITS-1:0]                     dispatch_row,
  input  logic [1:0][COL_BITS-1:0]                     dispatch_col,
  input  logic [1:0][2:0]                              dispatch_had,
  input  logic [1:0][2:0]                              dispatch_flags,
  input  logic [1:0][AREA_BITS-1:0]                    dispatch_area,
  input  logic [1:0][ET_BINS-1:0][THRESHOLD_BITS-1:0]  dispatch_thresholds,
  input  logic [EDGE_COUNT-1:0][EDGE_BITS-1:0]         dispatch_edges,
  input  logic [SHIFT_BITS-1:0]                        dispatch_shift,
  input  logic                                         median_valid,
  input  logic                                         median_parity,
  input  logic [MEDIAN_BITS-1:0]                       median_value,
  input  logic                                         replay_valid,
  input  logic                                         replay_first,
  input  logic                                         replay_parity,
  input  logic [ROW_BITS-1:0]                          replay_row,
  input  logic [ROW_ET_BITS-1:0]                       replay_et,
  output logic [1:0][1:0][CAND_BITS-1:0]               results
);

  localparam int SLOTS = 2;
  localparam int WINDOW = 7;
  localparam int HALF_WINDOW = 3;
  localparam int PADDED_BITS = (COLS + HALF_WINDOW) * ET_BITS;
  localparam int SETTINGS_DELAY = 5;
  localparam int ROW_CORE_BITS = ET_BITS + 2;
  localparam int ROW_ANNULUS_BITS = ET_BITS + 3;
  localparam int PRODUCT_BITS = CORE_BITS + THRESHOLD_BITS;
  localparam int SCALED_BITS = ANNULUS_BITS + (1 << SHIFT_BITS) - 1;
  localparam int PILEUP_BITS = MEDIAN_BITS + AREA_BITS - 5;

  typedef struct packed {
    logic [ROW_BITS-1:0]                    row;
    logic [COL_BITS-1:0]                    col;
    logic [2:0]                             had;
    logic [2:0]                             flags;
    logic [AREA_BITS-1:0]                   area;
    logic [ET_BINS-1:0][THRESHOLD_BITS-1:0] thresholds;
  } seed_t;

  // Pending seeds
  logic pending_clk;
  logic pending_loaded;
  logic pending_parity;
  logic [SLOTS-1:0] pending_valid;
  seed_t [SLOTS-1:0] pending_seed;
  logic [EDGE_COUNT-1:0][EDGE_BITS-1:0] pending_edges;
  logic [SHIFT_BITS-1:0] pending_shift;

  clock_gate u_pending_gate (
    .clk       (clk),
    .enable    (dispatch_valid),
    .test_mode (test_mode),
    .gclk      (pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_parity <= 1'b0;
      pending_valid <= '0;
      pending_seed <= '0;
      pending_edges <= '0;
      pending_shift <= '0;
    end else begin
      pending_parity <= dispatch_parity;
      pending_valid <= dispatch_seed_valid;
      for (int slot = 0; slot < SLOTS; slot++) begin
        pending_seed[slot].row <= dispatch_row[slot];
        pending_seed[slot].col <= dispatch_col[slot];
        pending_seed[slot].had <= dispatch_had[slot];
        pending_seed[slot].flags <= dispatch_flags[slot];
        pending_seed[slot].area <= dispatch_area[slot];
        pending_seed[slot].thresholds <= dispatch_thresholds[slot];
      end
      pending_edges <= dispatch_edges;
      pending_shift <= dispatch_shift;
    end
  end

  // Activation on the first replay row
  logic replay_start;
  logic activate;
  logic [SLOTS-1:0] activated_valid;

  assign replay_start = replay_valid & replay_first;
  assign activate = replay_start & pending_loaded & (replay_parity == pending_parity);
  assign activated_valid = {SLOTS{activate}} & pending_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_loaded <= 1'b0;
    end else if (dispatch_valid) begin
      pending_loaded <= 1'b1;
    end else if (activate) begin
      pending_loaded <= 1'b0;
    end
  end

  // Window positions
  logic position_clk;
  logic [SLOTS-1:0] position_valid;
  logic [SLOTS-1:0][ROW_BITS-1:0] position_row;
  logic [SLOTS-1:0][COL_BITS-1:0] position_col;

  // Every first row reloads the positions, so a replay that activates nothing
  // leaves no live window behind from the previous event.
  clock_gate u_position_gate (
    .clk       (clk),
    .enable    (replay_start),
    .test_mode (test_mode),
    .gclk      (position_clk)
  );

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      position_valid <= '0;
      position_row <= '0;
      position_col <= '0;
    end else begin
      position_valid <= activated_valid;
      for (int slot = 0; slot < SLOTS; slot++) begin
        position_row[slot] <= pending_seed[slot].row;
        position_col[slot] <= pending_seed[slot].col;
      end
    end
  end

  // Evaluation settings
  // The settings are copied from the pending seeds five cycles after the
  // activation. The last evaluation of the previous event reads them one cycle
  // before that, and the first of the new event two cycles after it.
  logic [SETTINGS_DELAY-1:0] activate_delay;
  logic settings_clk;
  logic settings_parity;
  seed_t [SLOTS-1:0] settings_seed;
  logic [EDGE_COUNT-1:0][EDGE_BITS-1:0] settings_edges;
  logic [SHIFT_BITS-1:0] settings_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      activate_delay <= '0;
    end else begin
      activate_delay <= {activate_delay[SETTINGS_DELAY-2:0], activate};
    end
  end

  clock_gate u_settings_gate (
    .clk       (clk),
    .enable    (activate_delay[SETTINGS_DELAY-1]),
    .test_mode (test_mode),
    .gclk      (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      settings_parity <= 1'b0;
      settings_seed <= '0;
      settings_edges <= '0;
      settings_shift <= '0;
    end else begin
      settings_parity <= pending_parity;
      settings_seed <= pending_seed;
      settings_edges <= pending_edges;
      settings_shift <= pending_shift;
    end
  end

  // Median of each parity
  logic [1:0][MEDIAN_BITS-1:0] median;

  for (genvar parity = 0; parity < 2; parity++) begin : g_median
    logic median_clk;
    logic [MEDIAN_BITS-1:0] stored;

    clock_gate u_median_gate (
      .clk       (clk),
      .enable    (median_valid & (median_parity == 1'(parity))),
      .test_mode (test_mode),
      .gclk      (median_clk)
    );

    always_ff @(posedge median_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= median_value;
      end
    end

    assign median[parity] = stored;
  end

  // Slots
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot

    // Position of this replay row in the window
    logic seed_live;
    logic [ROW_BITS-1:0] seed_row;
    logic [COL_BITS-1:0] seed_col;
    logic [ROW_BITS:0] offset;
    logic in_window;

    assign seed_live = replay_start ? activated_valid[slot] : position_valid[slot];
    assign seed_row = replay_start ? pending_seed[slot].row : position_row[slot];
    assign seed_col = replay_start ? pending_seed[slot].col : position_col[slot];
    assign offset = {1'b0, replay_row} + (ROW_BITS + 1)'(HALF_WINDOW) - {1'b0, seed_row};
    assign in_window = replay_valid & seed_live & (offset < (ROW_BITS + 1)'(WINDOW));

    // Column select
    // Three zero towers go below column 0, so a shift by the seed column puts
    // column c0-3 at the bottom without a subtraction on this path.
    logic [PADDED_BITS-1:0] columns;

    always_comb begin
      columns = {replay_et, (HALF_WINDOW * ET_BITS)'(0)};
      for (int level = COL_BITS - 1; level >= 0; level--) begin
        if (seed_col[level]) begin
          columns = columns >> (ET_BITS << level);
        end
      end
    end

    logic [WINDOW-1:0][ET_BITS-1:0] picked_towers;
    logic picked_window;
    logic picked_core;
    logic picked_top;
    logic picked_core_end;
    logic picked_window_end;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        picked_towers <= '0;
        picked_window <= 1'b0;
        picked_core <= 1'b0;
        picked_top <= 1'b0;
        picked_core_end <= 1'b0;
        picked_window_end <= 1'b0;
      end else begin
        picked_towers <= columns[WINDOW*ET_BITS-1:0];
        picked_window <= in_window;
        picked_core <= in_window & (offset >= 2) & (offset <= 4);
        picked_top <= in_window & (offset == 0);
        picked_core_end <= in_window & (offset == 4);
        picked_window_end <= in_window & (offset == 6);
      end
    end

    // Row sums
    logic [ROW_CORE_BITS-1:0] middle_et;
    logic [ROW_ANNULUS_BITS-1:0] annulus_et;

    always_comb begin
      middle_et = '0;
      annulus_et = '0;
      for (int col = 0; col < WINDOW; col++) begin
        if (col >= 2 && col <= 4) begin
          middle_et = middle_et + ROW_CORE_BITS'(picked_towers[col]);
          if (!picked_core) begin
            annulus_et = annulus_et + ROW_ANNULUS_BITS'(picked_towers[col]);
          end
        end else begin
          annulus_et = annulus_et + ROW_ANNULUS_BITS'(picked_towers[col]);
        end
      end
    end

    logic [ROW_CORE_BITS-1:0] row_core_et;
    logic [ROW_ANNULUS_BITS-1:0] row_annulus_et;
    logic row_window;
    logic row_top;
    logic row_core_end;
    logic row_window_end;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        row_core_et <= '0;
        row_annulus_et <= '0;
        row_window <= 1'b0;
        row_top <= 1'b0;
        row_core_end <= 1'b0;
        row_window_end <= 1'b0;
      end else begin
        row_core_et <= picked_core ? middle_et : '0;
        row_annulus_et <= annulus_et;
        row_window <= picked_window;
        row_top <= picked_top;
        row_core_end <= picked_core_end;
        row_window_end <= picked_window_end;
      end
    end

    // Window sums
    logic [CORE_BITS-1:0] core_sum;
    logic [ANNULUS_BITS-1:0] annulus_sum;
    logic core_ready;
    logic window_ready;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        core_sum <= '0;
        annulus_sum <= '0;
        core_ready <= 1'b0;
        window_ready <= 1'b0;
      end else begin
        if (row_window) begin
          core_sum <= (row_top ? '0 : core_sum) + CORE_BITS'(row_core_et);
          annulus_sum <= (row_top ? '0 : annulus_sum) + ANNULUS_BITS'(row_annulus_et);
        end
        core_ready <= row_core_end;
        window_ready <= row_window_end;
      end
    end

    // ET bin and threshold
    logic [CORE_BITS-1:0] core_et;
    logic [EDGE_COUNT-1:0] above_edge;
    logic [2:0] edge_count;
    logic [THRESHOLD_BITS-1:0] threshold;

    always_comb begin
      edge_count = '0;
      for (int k = 0; k < EDGE_COUNT; k++) begin
        edge_count = edge_count + 3'(above_edge[k]);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        core_et <= '0;
        above_edge <= '0;
        threshold <= '0;
      end else begin
        if (core_ready) begin
          core_et <= core_sum;
        end
        for (int k = 0; k < EDGE_COUNT; k++) begin
          above_edge[k] <= core_sum >= settings_edges[k];
        end
        threshold <= settings_seed[slot].thresholds[edge_count];
      end
    end

    // Isolation test
    logic [MEDIAN_BITS+AREA_BITS-1:0] pileup_full;
    logic [PILEUP_BITS-1:0] pileup;
    logic [ANNULUS_BITS:0] remainder;
    logic [PRODUCT_BITS-1:0] product;
    logic [SCALED_BITS-1:0] scaled;
    logic negative;
    logic scale_ready;
    logic result_ready;
    logic passed;

    assign pileup_full = median[settings_parity] * settings_seed[slot].area;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pileup <= '0;
        remainder <= '0;
        product <= '0;
        scaled <= '0;
        negative <= 1'b0;
        scale_ready <= 1'b0;
        result_ready <= 1'b0;
      end else begin
        pileup <= PILEUP_BITS'(pileup_full >> 5);
        remainder <= {1'b0, annulus_sum} - (ANNULUS_BITS + 1)'(pileup);
        product <= core_et * threshold;
        scaled <= SCALED_BITS'(remainder[ANNULUS_BITS-1:0]) << settings_shift;
        negative <= remainder[ANNULUS_BITS];
        scale_ready <= window_ready;
        result_ready <= scale_ready;
      end
    end

    assign passed = negative | (scaled < SCALED_BITS'(product));

    // Results by parity
    logic [1:0][CAND_BITS-1:0] stored;
    logic [CAND_BITS-1:0] candidate;

    assign candidate = {settings_seed[slot].flags, settings_seed[slot].had, passed,
                        settings_seed[slot].col, settings_seed[slot].row, core_et};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        for (int parity = 0; parity < 2; parity++) begin
          if (activate && pending_parity == 1'(parity)) begin
            stored[parity] <= '0;
          end else if (result_ready && settings_parity == 1'(parity)) begin
            stored[parity] <= candidate;
          end
        end
      end
    end

    assign results[slot] = stored;
  end

endmodule
