// Median density of an event from its 32-bin ET histogram. A Sklansky prefix
// adder over the bins runs two levels per cycle in one register that is refined
// in place, every cumulative sum is then compared with half the total to find
// the median bin, and the position inside that bin is found to an eighth by
// seven comparisons in parallel. The result is out five cycles after bank_valid.
module median_search
  import isolation_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      bank_valid,
  input  logic                                      bank_parity,
  input  logic [HIST_BINS-1:0][HIST_COUNT_BITS-1:0] bank_counts,
  output logic                                      median_valid,
  output logic                                      median_parity,
  output logic [MEDIAN_BITS-1:0]                    median_value
);

  localparam int BIN_INDEX_BITS = $clog2(HIST_BINS);
  localparam int FRACTION_BITS = MEDIAN_BITS - BIN_INDEX_BITS;
  localparam int REMAINDER_BITS = HIST_COUNT_BITS + 1;
  localparam int SCALED_BITS = REMAINDER_BITS + 2;

  typedef logic [HIST_BINS-1:0][HIST_COUNT_BITS-1:0] bin_sums_t;

  // Sums keep 11 bits because an event holds at most 1,152 towers, so no
  // prefix of a histogram can overflow.
  function automatic bin_sums_t prefix_level(bin_sums_t sums, int level);
    bin_sums_t result;
    for (int k = 0; k < HIST_BINS; k++) begin
      if (((k >> level) & 1) != 0)
        result[k] = sums[k] + sums[((k >> level) << level) - 1];
      else
        result[k] = sums[k];
    end
    return result;
  endfunction

  // Stage strobes
  logic quads_ready;
  logic sixteens_ready;
  logic totals_ready;
  logic fraction_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quads_ready <= 1'b0;
      sixteens_ready <= 1'b0;
      totals_ready <= 1'b0;
      fraction_ready <= 1'b0;
    end else begin
      quads_ready <= bank_valid;
      sixteens_ready <= quads_ready;
      totals_ready <= sixteens_ready;
      fraction_ready <= totals_ready;
    end
  end

  // Prefix sums
  bin_sums_t prefix;
  bin_sums_t cumulative;
  logic [HIST_COUNT_BITS-1:0] total;
  logic [HIST_BINS-1:0] above_half;

  assign cumulative = prefix_level(prefix, 4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefix <= '0;
      total <= '0;
      above_half <= '0;
    end else begin
      if (bank_valid)
        prefix <= prefix_level(prefix_level(bank_counts, 0), 1);
      else if (quads_ready)
        prefix <= prefix_level(prefix_level(prefix, 2), 3);
      else if (sixteens_ready)
        prefix <= cumulative;

      if (sixteens_ready) begin
        total <= cumulative[HIST_BINS-1];
        for (int k = 0; k < HIST_BINS; k++)
          above_half[k] <= {cumulative[k], 1'b0} > {1'b0, cumulative[HIST_BINS-1]};
      end
    end
  end

  // Median bin
  logic [HIST_BINS-1:0] first_above;
  bin_sums_t below;
  logic [HIST_COUNT_BITS-1:0] below_sum;
  logic [HIST_COUNT_BITS-1:0] chosen_count;
  logic [BIN_INDEX_BITS-1:0] chosen_bin;

  assign first_above = above_half & ~(above_half << 1);
  assign below = {prefix[HIST_BINS-2:0], HIST_COUNT_BITS'(0)};

  // The count of the median bin is read from the bank three cycles after
  // bank_valid, which is safe because the histogram holds a completed bank
  // until the following event completes.
  always_comb begin
    below_sum = '0;
    chosen_count = '0;
    chosen_bin = '0;
    for (int k = 0; k < HIST_BINS; k++) begin
      if (first_above[k]) begin
        below_sum = below_sum | below[k];
        chosen_count = chosen_count | bank_counts[k];
        chosen_bin = chosen_bin | BIN_INDEX_BITS'(k);
      end
    end
  end

  // Remainder and multiples of the median bin
  logic [REMAINDER_BITS-1:0] remainder;
  logic [HIST_COUNT_BITS-1:0] split_count;
  logic [SCALED_BITS-1:0] split_times3;
  logic [SCALED_BITS-1:0] split_times5;
  logic [SCALED_BITS-1:0] split_times7;
  logic [BIN_INDEX_BITS-1:0] split_bin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
      split_count <= '0;
      split_times3 <= '0;
      split_times5 <= '0;
      split_times7 <= '0;
      split_bin <= '0;
    end else if (totals_ready) begin
      remainder <= {1'b0, total} - {below_sum, 1'b0};
      split_count <= chosen_count;
      split_times3 <= SCALED_BITS'(chosen_count) * SCALED_BITS'(3);
      split_times5 <= SCALED_BITS'(chosen_count) * SCALED_BITS'(5);
      split_times7 <= SCALED_BITS'(chosen_count) * SCALED_BITS'(7);
      split_bin <= chosen_bin;
    end
  end

  // Fraction in eighths
  logic [SCALED_BITS-1:0] scaled;
  logic [SCALED_BITS-1:0] split_wide;
  logic [7:1] reached;
  logic [FRACTION_BITS-1:0] fraction;
  logic event_empty;

  assign scaled = {remainder, 2'b00};
  assign split_wide = SCALED_BITS'(split_count);

  assign reached[1] = scaled >= split_wide;
  assign reached[2] = scaled >= (split_wide << 1);
  assign reached[3] = scaled >= split_times3;
  assign reached[4] = scaled >= (split_wide << 2);
  assign reached[5] = scaled >= split_times5;
  assign reached[6] = scaled >= (split_times3 << 1);
  assign reached[7] = scaled >= split_times7;

  // reached is a thermometer code
  assign fraction[2] = reached[4];
  assign fraction[1] = reached[6] | (reached[2] & !reached[4]);
  assign fraction[0] = reached[7] | (reached[5] & !reached[6]) | (reached[3] & !reached[4]) | (reached[1] & !reached[2]);

  // An empty event selects no bin, and its fraction would read 7.
  assign event_empty = !above_half[HIST_BINS-1];

  // Result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      median_valid <= 1'b0;
      median_parity <= 1'b0;
      median_value <= '0;
    end else begin
      median_valid <= fraction_ready;
      if (fraction_ready) begin
        median_parity <= bank_parity;
        median_value <= event_empty ? '0 : {split_bin, fraction};
      end
    end
  end

endmodule
