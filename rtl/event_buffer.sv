// Keeps two events in twelve single-port SRAMs, six for set A and six for set
// B, so one event is written while the previous one is replayed. Masked rows
// go into the fill set at address = row, and the fill set flips only on an
// event's last row, so a restarted event simply rewrites the same set. After
// the last row we read the set just filled, one row per cycle, capture the
// ET bits straight off the SRAM pins and let each pair pick the set read.
module event_buffer
  import isolation_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,
  input  logic                     row_valid,
  input  logic                     row_last,
  input  logic                     row_parity,
  input  logic [ROW_BITS-1:0]      row_index,
  input  logic [ROW_DATA_BITS-1:0] row_data,
  output logic                     replay_valid,
  output logic                     replay_first,
  output logic                     replay_parity,
  output logic [ROW_BITS-1:0]      replay_row,
  output logic [ROW_ET_BITS-1:0]   replay_et
);

  localparam int PAIRS = 6;
  localparam int SETS = 2;
  localparam int TOWERS_PER_WORD = COLS / PAIRS;
  localparam int WORD_BITS = TOWERS_PER_WORD * TOWER_BITS;
  localparam int SLICE_BITS = TOWERS_PER_WORD * ET_BITS;

  // Fill set and read counter
  // The set being read is always the one not being filled. Two last rows are
  // at least 48 cycles apart, so a replay ends (row 47 read in T+51) before
  // the set it reads can be written again (T+52 at the earliest).
  logic fill_set;
  logic reading;
  logic [ROW_BITS-1:0] read_row;
  logic read_parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_set <= 1'b0;
      reading <= 1'b0;
      read_row <= '0;
      read_parity <= 1'b0;
    end else if (row_valid & row_last) begin
      fill_set <= !fill_set;
      reading <= 1'b1;
      read_row <= '0;
      read_parity <= row_parity;
    end else if (reading) begin
      reading <= read_row != ROW_BITS'(ROWS - 1);
      read_row <= read_row + 1'b1;
    end
  end

  // Access of each set in the next cycle
  logic [SETS-1:0] write_set;
  logic [SETS-1:0] read_set;

  assign write_set[0] = row_valid & !fill_set;
  assign write_set[1] = row_valid & fill_set;
  assign read_set[0] = reading & fill_set;
  assign read_set[1] = reading & !fill_set;

  // Read tags, one stage per cycle from address to slice register
  logic [SETS-1:0] access_set;
  logic [ROW_BITS-1:0] access_row;
  logic access_parity;
  logic [SETS-1:0] due_set;
  logic [ROW_BITS-1:0] due_row;
  logic due_parity;
  logic captured_valid;
  logic captured_from_b;
  logic [ROW_BITS-1:0] captured_row;
  logic captured_parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_set <= '0;
      access_row <= '0;
      access_parity <= 1'b0;
      due_set <= '0;
      due_row <= '0;
      due_parity <= 1'b0;
      captured_valid <= 1'b0;
      captured_from_b <= 1'b0;
      captured_row <= '0;
      captured_parity <= 1'b0;
      replay_valid <= 1'b0;
      replay_first <= 1'b0;
      replay_parity <= 1'b0;
      replay_row <= '0;
    end else begin
      access_set <= read_set;
      access_row <= read_row;
      access_parity <= read_parity;

      due_set <= access_set;
      due_row <= access_row;
      due_parity <= access_parity;

      captured_valid <= |due_set;
      captured_from_b <= due_set[1];
      captured_row <= due_row;
      captured_parity <= due_parity;

      replay_valid <= captured_valid;
      replay_first <= captured_valid & (captured_row == '0);
      replay_parity <= captured_parity;
      replay_row <= captured_row;
    end
  end

  // SRAM pairs
  for (genvar k = 0; k < PAIRS; k++) begin : g_pair
    logic [WORD_BITS-1:0] write_word;
    logic [SETS-1:0] men;
    logic [SETS-1:0] wen;
    logic [SETS-1:0] ren;
    logic [SETS-1:0][ROW_BITS-1:0] addr;
    logic [SETS-1:0][WORD_BITS-1:0] din;
    logic [SETS-1:0][WORD_BITS-1:0] dout;
    logic capture_clk_a;
    logic capture_clk_b;
    logic [SLICE_BITS-1:0] capture_a;
    logic [SLICE_BITS-1:0] capture_b;
    logic [SLICE_BITS-1:0] slice;

    assign write_word = row_data[k*WORD_BITS +: WORD_BITS];

    // SRAM input registers
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        men <= '0;
        wen <= '0;
        ren <= '0;
        addr <= '0;
        din <= '0;
      end else begin
        for (int s = 0; s < SETS; s++) begin
          men[s] <= write_set[s] | read_set[s];
          wen[s] <= write_set[s];
          ren[s] <= read_set[s];
          addr[s] <= write_set[s] ? row_index : read_row;
          if (write_set[s]) begin
            din[s] <= write_word;
          end
        end
      end
    end

    sram_64x64 u_sram_a (
      .clk  (clk),
      .men  (men[0]),
      .wen  (wen[0]),
      .ren  (ren[0]),
      .addr (addr[0]),
      .din  (din[0]),
      .dout (dout[0])
    );

    sram_64x64 u_sram_b (
      .clk  (clk),
      .men  (men[1]),
      .wen  (wen[1]),
      .ren  (ren[1]),
      .addr (addr[1]),
      .din  (din[1]),
      .dout (dout[1])
    );

    // Read capture
    // The read access takes most of the cycle, so A_DOUT goes into these
    // flops with nothing in between. Only the ET bits are kept.
    clock_gate u_capture_gate_a (
      .clk       (clk),
      .enable    (due_set[0]),
      .test_mode (test_mode),
      .gclk      (capture_clk_a)
    );

    clock_gate u_capture_gate_b (
      .clk       (clk),
      .enable    (due_set[1]),
      .test_mode (test_mode),
      .gclk      (capture_clk_b)
    );

    always_ff @(posedge capture_clk_a or negedge rst_n) begin
      if (!rst_n) begin
        capture_a <= '0;
      end else begin
        for (int t = 0; t < TOWERS_PER_WORD; t++) begin
          capture_a[t*ET_BITS +: ET_BITS] <= dout[0][t*TOWER_BITS +: ET_BITS];
        end
      end
    end

    always_ff @(posedge capture_clk_b or negedge rst_n) begin
      if (!rst_n) begin
        capture_b <= '0;
      end else begin
        for (int t = 0; t < TOWERS_PER_WORD; t++) begin
          capture_b[t*ET_BITS +: ET_BITS] <= dout[1][t*TOWER_BITS +: ET_BITS];
        end
      end
    end

    // Pair select and slice register
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slice <= '0;
      end else begin
        slice <= captured_from_b ? capture_b : capture_a;
      end
    end

    assign replay_et[k*SLICE_BITS +: SLICE_BITS] = slice;
  end

endmodule
