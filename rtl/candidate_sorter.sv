// Candidate sorter
//
// We take the event's 2 x LANES lane results at the end of T+63 and order them
// in three more cycles: every pair of candidates is compared, each candidate
// counts how many others go before it, and that rank picks its output place.
// Each parity has its own collection timer, since the next event's event_done
// comes while the current one is still being counted.
module candidate_sorter
  import isolation_pkg::*;
#(
  parameter int LANES = 6
) (
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      test_mode,
  input  logic                                      event_done,
  input  logic                                      event_parity,
  input  logic [2*LANES-1:0][1:0][CAND_BITS-1:0]    results,
  output logic                                      sorted_valid,
  output logic [OUTPUT_CANDS-1:0][CAND_BITS-1:0]    sorted
);

  localparam int SEEDS = 2 * LANES;
  localparam int PAIRS = SEEDS * (SEEDS - 1) / 2;
  localparam int RANK_BITS = $clog2(SEEDS);
  localparam int KEY_BITS = CORE_BITS + ROW_BITS + COL_BITS;
  localparam int COLLECT_DELAY = COLLECT_AT - DONE_AT;
  localparam int TIMER_BITS = $clog2(COLLECT_DELAY + 1);

  // Bit of the pair (first, second) in the comparison vector, first < second
  function automatic int pair_index(input int first, input int second);
    return first * SEEDS - first * (first + 1) / 2 + second - first - 1;
  endfunction

  // Higher core ET first, then lower row, then lower column
  function automatic logic [KEY_BITS-1:0] sort_key(input logic [CAND_BITS-1:0] candidate);
    return {candidate[CAND_ET_LSB +: CORE_BITS],
            ~candidate[CAND_ROW_LSB +: ROW_BITS],
            ~candidate[CAND_COL_LSB +: COL_BITS]};
  endfunction

  // Collection timers
  logic [1:0][TIMER_BITS-1:0] collect_timer;
  logic [1:0] collect_now;
  logic collect;
  logic collect_parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collect_timer <= '0;
    end else begin
      for (int parity = 0; parity < 2; parity++) begin
        if (event_done && event_parity == parity[0])
          collect_timer[parity] <= TIMER_BITS'(COLLECT_DELAY);
        else if (collect_timer[parity] != '0)
          collect_timer[parity] <= collect_timer[parity] - 1'b1;
      end
    end
  end

  always_comb begin
    for (int parity = 0; parity < 2; parity++)
      collect_now[parity] = collect_timer[parity] == TIMER_BITS'(1);
  end

  assign collect = |collect_now;
  assign collect_parity = collect_now[1];

  // Stage strobes
  logic compare_load;
  logic rank_load;
  logic select_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_load <= 1'b0;
      rank_load <= 1'b0;
      select_load <= 1'b0;
      sorted_valid <= 1'b0;
    end else begin
      compare_load <= collect;
      rank_load <= compare_load;
      select_load <= rank_load;
      sorted_valid <= select_load;
    end
  end

  // Clock gates
  logic capture_clk;
  logic compare_clk;
  logic rank_clk;
  logic select_clk;

  clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (collect),
    .test_mode (test_mode),
    .gclk      (capture_clk)
  );

  clock_gate u_compare_gate (
    .clk       (clk),
    .enable    (compare_load),
    .test_mode (test_mode),
    .gclk      (compare_clk)
  );

  clock_gate u_rank_gate (
    .clk       (clk),
    .enable    (rank_load),
    .test_mode (test_mode),
    .gclk      (rank_clk)
  );

  clock_gate u_select_gate (
    .clk       (clk),
    .enable    (select_load),
    .test_mode (test_mode),
    .gclk      (select_clk)
  );

  // Capture at T+63
  logic [SEEDS-1:0][CAND_BITS-1:0] candidates;

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      candidates <= '0;
    end else begin
      for (int i = 0; i < SEEDS; i++)
        candidates[i] <= results[i][collect_parity];
    end
  end

  // Pairwise comparison at T+64
  logic [SEEDS-1:0][KEY_BITS-1:0] keys;
  logic [PAIRS-1:0] ahead;

  always_comb begin
    for (int i = 0; i < SEEDS; i++)
      keys[i] = sort_key(candidates[i]);
  end

  // Equal keys only come from two empty candidates, which then keep index order
  always_ff @(posedge compare_clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead <= '0;
    end else begin
      for (int i = 0; i < SEEDS; i++)
        for (int j = i + 1; j < SEEDS; j++)
          ahead[pair_index(i, j)] <= keys[i] >= keys[j];
    end
  end

  // Ranks at T+65
  logic [SEEDS-1:0][RANK_BITS-1:0] rank_next;
  logic [SEEDS-1:0][RANK_BITS-1:0] rank;

  always_comb begin
    for (int i = 0; i < SEEDS; i++) begin
      rank_next[i] = '0;
      for (int j = 0; j < i; j++)
        rank_next[i] = rank_next[i] + RANK_BITS'(ahead[pair_index(j, i)]);
      for (int j = i + 1; j < SEEDS; j++)
        rank_next[i] = rank_next[i] + RANK_BITS'(!ahead[pair_index(i, j)]);
    end
  end

  always_ff @(posedge rank_clk or negedge rst_n) begin
    if (!rst_n)
      rank <= '0;
    else
      rank <= rank_next;
  end

  // Selection at T+66
  logic [OUTPUT_CANDS-1:0][CAND_BITS-1:0] sorted_next;

  always_comb begin
    sorted_next = '0;
    for (int place = 0; place < OUTPUT_CANDS; place++)
      for (int i = 0; i < SEEDS; i++)
        if (int'(rank[i]) == place)
          sorted_next[place] = sorted_next[place] | candidates[i];
  end

  always_ff @(posedge select_clk or negedge rst_n) begin
    if (!rst_n)
      sorted <= '0;
    else
      sorted <= sorted_next;
  end

endmodule
