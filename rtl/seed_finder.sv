// Seed finder and seed dispatch
//
// We test every tower of the seed area for a 3 x 3 local maximum while the
// masked rows stream in, using the previous row and the earlier-neighbour
// results kept from it. Each row gives at most one maximum per column pair.
// These are sorted in a three-stage pipeline and merged, one row per cycle,
// into the running top-SEEDS list, which stays sorted by ET, row and column.
// Five cycles after the last row the list goes out with its table entries.
module seed_finder
  import isolation_pkg::*;
#(
  parameter int LANES = 6
) (
  input  logic                                                   clk,
  input  logic                                                   rst_n,
  input  logic                                                   row_valid,
  input  logic                                                   row_first,
  input  logic                                                   row_last,
  input  logic                                                   row_parity,
  input  logic [ROW_BITS-1:0]                                    row_index,
  input  logic [ROW_DATA_BITS-1:0]                               row_data,
  input  logic [ET_BITS-1:0]                                     seed_threshold,
  input  logic [ETA_BINS-1:0][AREA_BITS-1:0]                     area_table,
  input  logic [ETA_BINS-1:0][ET_BINS-1:0][THRESHOLD_BITS-1:0]   threshold_table,
  input  logic [EDGE_COUNT-1:0][EDGE_BITS-1:0]                   edge_table,
  input  logic [SHIFT_BITS-1:0]                                  shift,
  output logic                                                   dispatch_valid,
  output logic                                                   dispatch_parity,
  output logic [2*LANES-1:0]                                     dispatch_seed_valid,
  output logic [2*LANES-1:0][ROW_BITS-1:0]                       dispatch_row,
  output logic [2*LANES-1:0][COL_BITS-1:0]                       dispatch_col,
  output logic [2*LANES-1:0][2:0]                                dispatch_had,
  output logic [2*LANES-1:0][2:0]                                dispatch_flags,
  output logic [2*LANES-1:0][AREA_BITS-1:0]                      dispatch_area,
  output logic [2*LANES-1:0][ET_BINS-1:0][THRESHOLD_BITS-1:0]    dispatch_thresholds,
  output logic [EDGE_COUNT-1:0][EDGE_BITS-1:0]                   dispatch_edges,
  output logic [SHIFT_BITS-1:0]                                  dispatch_shift
);

  localparam int SEEDS = 2 * LANES;
  localparam int PAIRS = (LAST_SEED_COL - FIRST_SEED_COL + 1) / 2;
  localparam int SLOTS = (SEEDS < PAIRS) ? SEEDS : PAIRS;
  localparam int RANK_BITS = $clog2(PAIRS);
  localparam int ORDER_BITS = PAIRS * (PAIRS - 1) / 2;
  localparam int LEFT = FIRST_SEED_COL - 1;
  localparam int RIGHT = LAST_SEED_COL + 1;
  localparam int ETA_OFFSET = 4;
  localparam int FINISH_DELAY = DISPATCH_AT - DONE_AT - 1;

  // Place of the order bit of candidates first < second, which is set when
  // the first ranks ahead
  function automatic int order_bit(input int first, input int second);
    return second * (second - 1) / 2 + first;
  endfunction

  function automatic logic [3:0] eta_bin(input logic [COL_BITS-1:0] col);
    if (col <= COL_BITS'(ETA_OFFSET)) begin
      return 4'd0;
    end
    if (col >= COL_BITS'(ETA_OFFSET + ETA_BINS - 1)) begin
      return 4'(ETA_BINS - 1);
    end
    return 4'(col - COL_BITS'(ETA_OFFSET));
  endfunction

  // Incoming row
  logic row_start;
  logic row_end;
  logic center_in_area;
  logic [RIGHT:LEFT][ET_BITS-1:0] in_et;
  logic [LAST_SEED_COL:FIRST_SEED_COL][2:0] in_had;
  logic [LAST_SEED_COL:FIRST_SEED_COL][2:0] in_flags;

  assign row_start = row_valid & row_first;
  assign row_end = row_valid & row_last;
  assign center_in_area = row_valid
                        & (row_index >= ROW_BITS'(FIRST_SEED_ROW + 1))
                        & (row_index <= ROW_BITS'(LAST_SEED_ROW + 1));

  for (genvar c = LEFT; c <= RIGHT; c++) begin : g_unpack_et
    assign in_et[c] = row_data[TOWER_BITS*c +: ET_BITS];
  end

  for (genvar c = FIRST_SEED_COL; c <= LAST_SEED_COL; c++) begin : g_unpack_code
    assign in_had[c] = row_data[TOWER_BITS*c + HAD_LSB +: 3];
    assign in_flags[c] = row_data[TOWER_BITS*c + FLAGS_LSB +: 3];
  end

  // Event threshold
  logic [ET_BITS-1:0] event_threshold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_threshold <= '0;
    end else if (row_start) begin
      event_threshold <= seed_threshold;
    end
  end

  // Previous row
  logic [RIGHT:LEFT][ET_BITS-1:0] prev_et;
  logic [LAST_SEED_COL:FIRST_SEED_COL][2:0] prev_had;
  logic [LAST_SEED_COL:FIRST_SEED_COL][2:0] prev_flags;
  logic [LAST_SEED_COL:FIRST_SEED_COL] prev_earlier_ok;

  // Comparisons between neighbours
  // prev_ge_*[c]: previous-row tower c against incoming tower c-1, c, c+1
  // in_ge_right[c]: incoming tower c against incoming tower c+1
  logic [RIGHT:FIRST_SEED_COL] prev_ge_left;
  logic [LAST_SEED_COL:FIRST_SEED_COL] prev_ge;
  logic [LAST_SEED_COL:LEFT] prev_ge_right;
  logic [LAST_SEED_COL:LEFT] in_ge_right;

  for (genvar c = FIRST_SEED_COL; c <= RIGHT; c++) begin : g_ge_left
    assign prev_ge_left[c] = prev_et[c] >= in_et[c-1];
  end

  for (genvar c = FIRST_SEED_COL; c <= LAST_SEED_COL; c++) begin : g_ge
    assign prev_ge[c] = prev_et[c] >= in_et[c];
  end

  for (genvar c = LEFT; c <= LAST_SEED_COL; c++) begin : g_ge_right
    assign prev_ge_right[c] = prev_et[c] >= in_et[c+1];
    assign in_ge_right[c] = in_et[c] >= in_et[c+1];
  end

  // Maxima of the previous row and earlier-neighbour test of the incoming one
  logic [LAST_SEED_COL:FIRST_SEED_COL] is_max;
  logic [LAST_SEED_COL:FIRST_SEED_COL] in_earlier_ok;

  for (genvar c = FIRST_SEED_COL; c <= LAST_SEED_COL; c++) begin : g_max
    assign is_max[c] = center_in_area
                     & prev_earlier_ok[c]
                     & prev_ge_left[c]
                     & prev_ge[c]
                     & prev_ge_right[c];
    assign in_earlier_ok[c] = (in_et[c] > event_threshold)
                            & ~prev_ge_right[c-1]
                            & ~prev_ge[c]
                            & ~prev_ge_left[c+1]
                            & ~in_ge_right[c-1]
                            & in_ge_right[c];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prev_et <= '0;
      prev_had <= '0;
      prev_flags <= '0;
      prev_earlier_ok <= '0;
    end else if (row_valid) begin
      prev_et <= in_et;
      prev_had <= in_had;
      prev_flags <= in_flags;
      prev_earlier_ok <= in_earlier_ok;
    end
  end

  // Column pair select
  // Two maxima are never side by side in a row, so each pair of columns
  // holds at most one and an AND-OR picks it. A pair without one is zero.
  logic [PAIRS-1:0][ET_BITS-1:0] pair_et;
  logic [PAIRS-1:0][2:0] pair_had;
  logic [PAIRS-1:0][2:0] pair_flags;
  logic [PAIRS-1:0] pair_right;

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    localparam int PAIR_LEFT = FIRST_SEED_COL + 2 * p;
    localparam int PAIR_RIGHT = PAIR_LEFT + 1;

    assign pair_et[p] = ({ET_BITS{is_max[PAIR_LEFT]}} & prev_et[PAIR_LEFT])
                      | ({ET_BITS{is_max[PAIR_RIGHT]}} & prev_et[PAIR_RIGHT]);
    assign pair_had[p] = ({3{is_max[PAIR_LEFT]}} & prev_had[PAIR_LEFT])
                       | ({3{is_max[PAIR_RIGHT]}} & prev_had[PAIR_RIGHT]);
    assign pair_flags[p] = ({3{is_max[PAIR_LEFT]}} & prev_flags[PAIR_LEFT])
                         | ({3{is_max[PAIR_RIGHT]}} & prev_flags[PAIR_RIGHT]);
    assign pair_right[p] = is_max[PAIR_RIGHT];
  end

  // Candidate stage
  logic found_clear;
  logic [ROW_BITS-1:0] found_row;
  logic [PAIRS-1:0][ET_BITS-1:0] found_et;
  logic [PAIRS-1:0][2:0] found_had;
  logic [PAIRS-1:0][2:0] found_flags;
  logic [PAIRS-1:0] found_right;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found_clear <= 1'b0;
      found_row <= '0;
      found_et <= '0;
      found_had <= '0;
      found_flags <= '0;
      found_right <= '0;
    end else begin
      found_clear <= row_start;
      found_row <= row_index - 1'b1;
      found_et <= pair_et;
      found_had <= pair_had;
      found_flags <= pair_flags;
      found_right <= pair_right;
    end
  end

  // Pairwise order of the candidates
  // Equal ETs keep the lower column first.
  logic [ORDER_BITS-1:0] pair_order;

  for (genvar second = 1; second < PAIRS; second++) begin : g_order_second
    for (genvar first = 0; first < second; first++) begin : g_order_first
      assign pair_order[order_bit(first, second)] = found_et[first] >= found_et[second];
    end
  end

  logic order_clear;
  logic [ROW_BITS-1:0] order_row;
  logic [ORDER_BITS-1:0] order_ahead;
  logic [PAIRS-1:0][ET_BITS-1:0] order_et;
  logic [PAIRS-1:0][2:0] order_had;
  logic [PAIRS-1:0][2:0] order_flags;
  logic [PAIRS-1:0] order_right;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_clear <= 1'b0;
      order_row <= '0;
      order_ahead <= '0;
      order_et <= '0;
      order_had <= '0;
      order_flags <= '0;
      order_right <= '0;
    end else begin
      order_clear <= found_clear;
      order_row <= found_row;
      order_ahead <= pair_order;
      order_et <= found_et;
      order_had <= found_had;
      order_flags <= found_flags;
      order_right <= found_right;
    end
  end

  // Rank of each candidate within its row
  logic [PAIRS-1:0][RANK_BITS-1:0] pair_rank;
  logic [PAIRS-1:0][COL_BITS-1:0] pair_col;

  always_comb begin
    for (int j = 0; j < PAIRS; j++) begin
      pair_rank[j] = '0;
      for (int k = 0; k < PAIRS; k++) begin
        if (k < j) begin
          pair_rank[j] = pair_rank[j] + RANK_BITS'(order_ahead[order_bit(k, j)]);
        end
        if (k > j) begin
          pair_rank[j] = pair_rank[j] + RANK_BITS'(!order_ahead[order_bit(j, k)]);
        end
      end
    end
  end

  logic rank_clear;
  logic [ROW_BITS-1:0] rank_row;
  logic [PAIRS-1:0][RANK_BITS-1:0] rank_place;
  logic [PAIRS-1:0][ET_BITS-1:0] rank_et;
  logic [PAIRS-1:0][2:0] rank_had;
  logic [PAIRS-1:0][2:0] rank_flags;
  logic [PAIRS-1:0] rank_right;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rank_clear <= 1'b0;
      rank_row <= '0;
      rank_place <= '0;
      rank_et <= '0;
      rank_had <= '0;
      rank_flags <= '0;
      rank_right <= '0;
    end else begin
      rank_clear <= order_clear;
      rank_row <= order_row;
      rank_place <= pair_rank;
      rank_et <= order_et;
      rank_had <= order_had;
      rank_flags <= order_flags;
      rank_right <= order_right;
    end
  end

  for (genvar p = 0; p < PAIRS; p++) begin : g_col
    localparam logic [COL_BITS-1:0] PAIR_LEFT = COL_BITS'(FIRST_SEED_COL + 2 * p);

    assign pair_col[p] = (rank_et[p] != '0) ? (PAIR_LEFT + COL_BITS'(rank_right[p])) : '0;
  end

  // Sorted candidates
  logic [SLOTS-1:0][ET_BITS-1:0] sorted_et;
  logic [SLOTS-1:0][COL_BITS-1:0] sorted_col;
  logic [SLOTS-1:0][2:0] sorted_had;
  logic [SLOTS-1:0][2:0] sorted_flags;

  always_comb begin
    sorted_et = '0;
    sorted_col = '0;
    sorted_had = '0;
    sorted_flags = '0;
    for (int m = 0; m < SLOTS; m++) begin
      for (int j = 0; j < PAIRS; j++) begin
        if (rank_place[j] == RANK_BITS'(m)) begin
          sorted_et[m] = sorted_et[m] | rank_et[j];
          sorted_col[m] = sorted_col[m] | pair_col[j];
          sorted_had[m] = sorted_had[m] | rank_had[j];
          sorted_flags[m] = sorted_flags[m] | rank_flags[j];
        end
      end
    end
  end

  // Next row for the merge
  logic next_clear;
  logic [ROW_BITS-1:0] next_row;
  logic [SLOTS-1:0][ET_BITS-1:0] next_et;
  logic [SLOTS-1:0][COL_BITS-1:0] next_col;
  logic [SLOTS-1:0][2:0] next_had;
  logic [SLOTS-1:0][2:0] next_flags;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_clear <= 1'b0;
      next_row <= '0;
      next_et <= '0;
      next_col <= '0;
      next_had <= '0;
      next_flags <= '0;
    end else begin
      next_clear <= rank_clear;
      next_row <= rank_row;
      next_et <= sorted_et;
      next_col <= sorted_col;
      next_had <= sorted_had;
      next_flags <= sorted_flags;
    end
  end

  // Row being merged
  logic new_clear;
  logic [ROW_BITS-1:0] new_row;
  logic [SLOTS-1:0][ET_BITS-1:0] new_et;
  logic [SLOTS-1:0][COL_BITS-1:0] new_col;
  logic [SLOTS-1:0][2:0] new_had;
  logic [SLOTS-1:0][2:0] new_flags;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      new_clear <= 1'b0;
      new_row <= '0;
      new_et <= '0;
      new_col <= '0;
      new_had <= '0;
      new_flags <= '0;
    end else begin
      new_clear <= next_clear;
      new_row <= next_row;
      new_et <= next_et;
      new_col <= next_col;
      new_had <= next_had;
      new_flags <= next_flags;
    end
  end

  // A new entry carries its row only when it holds a seed, so that empty
  // entries stay all zero after the merge.
  logic [SLOTS-1:0][ROW_BITS-1:0] new_entry_row;

  for (genvar j = 0; j < SLOTS; j++) begin : g_new_row
    assign new_entry_row[j] = (new_et[j] != '0) ? new_row : '0;
  end

  // Seed list
  logic [SEEDS-1:0][ET_BITS-1:0] list_et;
  logic [SEEDS-1:0][ROW_BITS-1:0] list_row;
  logic [SEEDS-1:0][COL_BITS-1:0] list_col;
  logic [SEEDS-1:0][2:0] list_had;
  logic [SEEDS-1:0][2:0] list_flags;

  // new_ahead[i][j] is set when new entry j ranks ahead of list entry i,
  // that is when its ET is higher, since the list holds earlier rows. The
  // bits are worked out a cycle early from the next row, to keep the
  // comparators out of the merge loop. Only pairs with i + j < SEEDS are
  // ever read.
  logic [SEEDS-1:0][SLOTS-1:0] new_ahead;

  // Merge of two sorted lists
  // Place k takes list entry i when exactly k-i new entries go ahead of it,
  // and new entry j when exactly k-j list entries go ahead of it.
  logic [SEEDS-1:0][SEEDS-1:0] take_list;
  logic [SEEDS-1:0][SLOTS-1:0] take_new;

  for (genvar k = 0; k < SEEDS; k++) begin : g_take
    for (genvar i = 0; i < SEEDS; i++) begin : g_list
      localparam int AHEAD = k - i;

      if (i > k || AHEAD > SLOTS) begin : g_none
        assign take_list[k][i] = 1'b0;
      end else if (AHEAD == 0) begin : g_first
        assign take_list[k][i] = ~new_ahead[i][0];
      end else if (AHEAD == SLOTS) begin : g_last
        assign take_list[k][i] = new_ahead[i][AHEAD-1];
      end else begin : g_middle
        assign take_list[k][i] = new_ahead[i][AHEAD-1] & ~new_ahead[i][AHEAD];
      end
    end

    for (genvar j = 0; j < SLOTS; j++) begin : g_new
      localparam int AHEAD = k - j;

      if (j > k) begin : g_none
        assign take_new[k][j] = 1'b0;
      end else if (AHEAD == 0) begin : g_first
        assign take_new[k][j] = new_ahead[0][j];
      end else begin : g_middle
        assign take_new[k][j] = ~new_ahead[AHEAD-1][j] & new_ahead[AHEAD][j];
      end
    end
  end

  logic [SEEDS-1:0][ET_BITS-1:0] merged_et;
  logic [SEEDS-1:0][ROW_BITS-1:0] merged_row;
  logic [SEEDS-1:0][COL_BITS-1:0] merged_col;
  logic [SEEDS-1:0][2:0] merged_had;
  logic [SEEDS-1:0][2:0] merged_flags;

  always_comb begin
    merged_et = '0;
    merged_row = '0;
    merged_col = '0;
    merged_had = '0;
    merged_flags = '0;
    for (int k = 0; k < SEEDS; k++) begin
      for (int i = 0; i < SEEDS; i++) begin
        if (take_list[k][i]) begin
          merged_et[k] = merged_et[k] | list_et[i];
          merged_row[k] = merged_row[k] | list_row[i];
          merged_col[k] = merged_col[k] | list_col[i];
          merged_had[k] = merged_had[k] | list_had[i];
          merged_flags[k] = merged_flags[k] | list_flags[i];
        end
      end
      for (int j = 0; j < SLOTS; j++) begin
        if (take_new[k][j]) begin
          merged_et[k] = merged_et[k] | new_et[j];
          merged_row[k] = merged_row[k] | new_entry_row[j];
          merged_col[k] = merged_col[k] | new_col[j];
          merged_had[k] = merged_had[k] | new_had[j];
          merged_flags[k] = merged_flags[k] | new_flags[j];
        end
      end
    end
  end

  // Order of the next row against both sources of the merge
  logic [SEEDS-1:0][SLOTS-1:0] next_over_list;
  logic [SLOTS-1:0][SLOTS-1:0] next_over_new;

  for (genvar j = 0; j < SLOTS; j++) begin : g_next
    for (genvar i = 0; i < SEEDS; i++) begin : g_over_list
      if (i + j < SEEDS) begin : g_used
        assign next_over_list[i][j] = next_et[j] > list_et[i];
      end else begin : g_unused
        assign next_over_list[i][j] = 1'b0;
      end
    end

    for (genvar m = 0; m < SLOTS; m++) begin : g_over_new
      if (m + j < SEEDS) begin : g_used
        assign next_over_new[m][j] = next_et[j] > new_et[m];
      end else begin : g_unused
        assign next_over_new[m][j] = 1'b0;
      end
    end
  end

  // Each place of the merged list takes the order bits of its source
  logic [SEEDS-1:0][SLOTS-1:0] merged_ahead;

  always_comb begin
    merged_ahead = '0;
    for (int k = 0; k < SEEDS; k++) begin
      for (int j = 0; j < SLOTS; j++) begin
        if (k + j < SEEDS) begin
          for (int i = 0; i < SEEDS; i++) begin
            if (take_list[k][i]) begin
              merged_ahead[k][j] = merged_ahead[k][j] | next_over_list[i][j];
            end
          end
          for (int m = 0; m < SLOTS; m++) begin
            if (take_new[k][m]) begin
              merged_ahead[k][j] = merged_ahead[k][j] | next_over_new[m][j];
            end
          end
        end
      end
    end
  end

  // Row 0 of an event empties the list. It is at the merge in T+8 at the
  // earliest, after the dispatch registers have taken the list in T+6.
  // Row 44 has been merged by then at the latest, because row 45 comes
  // no later than T.
  logic [SLOTS-1:0] next_valid;

  for (genvar j = 0; j < SLOTS; j++) begin : g_next_valid
    assign next_valid[j] = next_et[j] != '0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_et <= '0;
      list_row <= '0;
      list_col <= '0;
      list_had <= '0;
      list_flags <= '0;
      new_ahead <= '0;
    end else if (new_clear) begin
      list_et <= '0;
      list_row <= '0;
      list_col <= '0;
      list_had <= '0;
      list_flags <= '0;
      for (int k = 0; k < SEEDS; k++) begin
        for (int j = 0; j < SLOTS; j++) begin
          new_ahead[k][j] <= (k + j < SEEDS) & next_valid[j];
        end
      end
    end else begin
      list_et <= merged_et;
      list_row <= merged_row;
      list_col <= merged_col;
      list_had <= merged_had;
      list_flags <= merged_flags;
      new_ahead <= merged_ahead;
    end
  end

  // Dispatch timing
  logic [FINISH_DELAY-1:0] finish;
  logic event_parity_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish <= '0;
      event_parity_held <= 1'b0;
    end else begin
      finish <= {finish[FINISH_DELAY-2:0], row_end};
      if (row_end) begin
        event_parity_held <= row_parity;
      end
    end
  end

  // Table entries of each list entry
  // The eta bin is decoded straight from the column. An empty entry has
  // column 0, which selects no bin, so its table fields come out zero.
  logic [SEEDS-1:0] list_valid;
  logic [SEEDS-1:0][ETA_BINS-1:0] list_bin;
  logic [SEEDS-1:0][AREA_BITS-1:0] list_area;
  logic [SEEDS-1:0][ET_BINS-1:0][THRESHOLD_BITS-1:0] list_thresholds;

  for (genvar i = 0; i < SEEDS; i++) begin : g_list_valid
    assign list_valid[i] = list_et[i] != '0;
  end

  always_comb begin
    list_bin = '0;
    for (int i = 0; i < SEEDS; i++) begin
      for (int c = FIRST_SEED_COL; c <= LAST_SEED_COL; c++) begin
        if (list_col[i] == COL_BITS'(c)) begin
          list_bin[i][eta_bin(COL_BITS'(c))] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    list_area = '0;
    list_thresholds = '0;
    for (int i = 0; i < SEEDS; i++) begin
      for (int h = 0; h < ETA_BINS; h++) begin
        if (list_bin[i][h]) begin
          list_area[i] = list_area[i] | area_table[h];
          list_thresholds[i] = list_thresholds[i] | threshold_table[h];
        end
      end
    end
  end

  // Dispatch registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dispatch_valid <= 1'b0;
      dispatch_parity <= 1'b0;
      dispatch_seed_valid <= '0;
      dispatch_row <= '0;
      dispatch_col <= '0;
      dispatch_had <= '0;
      dispatch_flags <= '0;
      dispatch_area <= '0;
      dispatch_thresholds <= '0;
      dispatch_edges <= '0;
      dispatch_shift <= '0;
    end else begin
      dispatch_valid <= finish[FINISH_DELAY-1];
      if (finish[FINISH_DELAY-1]) begin
        dispatch_parity <= event_parity_held;
        dispatch_seed_valid <= list_valid;
        dispatch_row <= list_row;
        dispatch_col <= list_col;
        dispatch_had <= list_had;
        dispatch_flags <= list_flags;
        dispatch_area <= list_area;
        dispatch_thresholds <= list_thresholds;
        dispatch_edges <= edge_table;
        dispatch_shift <= shift;
      end
    end
  end

endmodule
