// Streaming ET histogram of an event in 32 bins, kept in two banks so that one
// event can count while the median of the previous one is searched. In the
// first cycle every tower of a row is decoded to its bin and the hits of each
// bin are counted, and in the second the counts are added into the open bank.
// Row 0 loads its bank instead of adding, so a dropped event leaves nothing.
module et_histogram
  import isolation_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      test_mode,
  input  logic                                      row_valid,
  input  logic                                      row_first,
  input  logic                                      row_last,
  input  logic                                      row_parity,
  input  logic [ROW_DATA_BITS-1:0]                  row_data,
  input  logic [COLS-1:0]                           row_mask,
  output logic                                      bank_valid,
  output logic                                      bank_parity,
  output logic [HIST_BINS-1:0][HIST_COUNT_BITS-1:0] bank_counts
);

  localparam int BIN_INDEX_BITS = $clog2(HIST_BINS);
  localparam int ROW_COUNT_BITS = $clog2(COLS + 1);

  // Bin of every tower
  logic [COLS-1:0][BIN_INDEX_BITS-1:0] tower_bin;
  logic [COLS-1:0] tower_counted;

  always_comb begin
    for (int c = 0; c < COLS; c++) begin
      logic [ET_BITS-1:0] et;
      et = row_data[c*TOWER_BITS +: ET_BITS];
      if (et >= ET_BITS'(HIST_BINS - 1))
        tower_bin[c] = BIN_INDEX_BITS'(HIST_BINS - 1);
      else
        tower_bin[c] = et[BIN_INDEX_BITS-1:0];
      tower_counted[c] = row_valid && !row_mask[c];
    end
  end

  // Hits of every bin in the row
  logic [HIST_BINS-1:0][ROW_COUNT_BITS-1:0] row_hits;

  always_comb begin
    for (int b = 0; b < HIST_BINS; b++) begin
      row_hits[b] = '0;
      for (int c = 0; c < COLS; c++)
        row_hits[b] = row_hits[b] + ROW_COUNT_BITS'(tower_counted[c] && tower_bin[c] == BIN_INDEX_BITS'(b));
    end
  end

  // Count stage
  logic [HIST_BINS-1:0][ROW_COUNT_BITS-1:0] row_counts;
  logic count_valid;
  logic count_first;
  logic count_last;
  logic count_parity;
  logic count_bank;
  logic fill_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_counts <= '0;
      count_valid <= 1'b0;
      count_first <= 1'b0;
      count_last <= 1'b0;
      count_parity <= 1'b0;
      count_bank <= 1'b0;
      fill_bank <= 1'b0;
    end else begin
      row_counts <= row_hits;
      count_valid <= row_valid;
      count_first <= row_valid && row_first;
      count_last <= row_valid && row_last;
      count_parity <= row_parity;
      count_bank <= fill_bank;
      if (row_valid && row_last)
        fill_bank <= !fill_bank;
    end
  end

  // Next value of every bin in the open bank
  logic [HIST_BINS-1:0][HIST_COUNT_BITS-1:0] bank_bins [2];
  logic [HIST_BINS-1:0][HIST_COUNT_BITS-1:0] bin_sums;

  always_comb begin
    for (int b = 0; b < HIST_BINS; b++) begin
      logic [HIST_COUNT_BITS-1:0] base;
      base = count_first ? '0 : bank_bins[count_bank][b];
      bin_sums[b] = base + HIST_COUNT_BITS'(row_counts[b]);
    end
  end

  // Banks, each on its own gated clock
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic bank_enable;
    logic bank_clk;
    logic [HIST_BINS-1:0][HIST_COUNT_BITS-1:0] counts;

    assign bank_enable = count_valid && (count_bank == 1'(bank));

    clock_gate u_gate (
      .clk       (clk),
      .enable    (bank_enable),
      .test_mode (test_mode),
      .gclk      (bank_clk)
    );

    always_ff @(posedge bank_clk or negedge rst_n) begin
      if (!rst_n)
        counts <= '0;
      else
        counts <= bin_sums;
    end

    assign bank_bins[bank] = counts;
  end

  // Completed bank
  logic read_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_valid <= 1'b0;
      bank_parity <= 1'b0;
      read_bank <= 1'b0;
    end else begin
      bank_valid <= count_last;
      if (count_last) begin
        bank_parity <= count_parity;
        read_bank <= count_bank;
      end
    end
  end

  assign bank_counts = bank_bins[read_bank];

endmodule
