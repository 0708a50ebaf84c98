// No unknown control output after both resets, from an unknown start state
`timescale 1ns / 1ps

module xprop_bench;

  localparam real CLK_PERIOD = 6.25;
  localparam real RING_PERIOD = 25.0;
  localparam real RESET_NS = 8 * RING_PERIOD;
  localparam int EVENT_START = 10;
  localparam int ROWS = 48;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [383:0] tower_data = '0;
  logic tower_valid = 1'b0;
  logic tower_start = 1'b0;
  logic [127:0] cand_data;
  logic cand_valid;
  logic cand_first;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_in = 1'b0;
  logic ring_shift = 1'b0;
  logic ring_apply = 1'b0;
  logic ring_out;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [17:0] scan_in = '0;
  logic [17:0] scan_out;

  isolation_engine dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .tower_data  (tower_data),
    .tower_valid (tower_valid),
    .tower_start (tower_start),
    .cand_data   (cand_data),
    .cand_valid  (cand_valid),
    .cand_first  (cand_first),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_in     (ring_in),
    .ring_shift  (ring_shift),
    .ring_apply  (ring_apply),
    .ring_out    (ring_out),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  string label = "rtl";
  int cycles = 400;

  // Clocks
  // Both start low, so that no edge falls on the reset release at 200 ns.
  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;

  // Counts of sampled cycles with an unknown bit, by output
  string names [4] = '{"cand_valid", "cand_first", "cand_data", "ring_out"};
  int unknown [4] = '{0, 0, 0, 0};
  int first_unknown [4] = '{-1, -1, -1, -1};
  int sampled [4] = '{0, 0, 0, 0};
  bit checking = 1'b0;
  int cycle = 0;
  int ring_cycle = 0;
  int words = 0;
  int first_words = 0;
  int passed = 0;
  int failed = 0;

  function automatic void sample(int index, bit is_unknown, int at);
    sampled[index]++;
    if (is_unknown) begin
      if (unknown[index] == 0)
        first_unknown[index] = at;
      unknown[index]++;
    end
  endfunction

  // Outputs change after the rising edge, so they are sampled on the falling one
  always @(negedge clk) begin
    if (checking) begin
      cycle++;
      sample(0, $isunknown(cand_valid), cycle);
      sample(1, $isunknown(cand_first), cycle);
      sample(2, $isunknown(cand_data), cycle);
      if (cand_valid === 1'b1)
        words++;
      if (cand_first === 1'b1)
        first_words++;
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      ring_cycle++;
      sample(3, $isunknown(ring_out), ring_cycle);
    end
  end

  // One event with a single seed, towers of row 20 around column 10
  function automatic logic [383:0] row_of(int row);
    logic [383:0] data = '0;
    if (row >= 19 && row <= 21) begin
      for (int column = 9; column <= 11; column++)
        data[16 * column +: 16] = 16'd40;
    end
    if (row == 20)
      data[16 * 10 +: 16] = 16'd200;
    return data;
  endfunction

  initial begin
    void'($value$plusargs("label=%s", label));
    void'($value$plusargs("cycles=%d", cycles));

    // Both resets for the minimum length, with both clocks running
    #(RESET_NS);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    checking = 1'b1;

    repeat (EVENT_START)
      @(negedge clk);
    for (int row = 0; row < ROWS; row++) begin
      tower_valid = 1'b1;
      tower_start = (row == 0);
      tower_data = row_of(row);
      @(negedge clk);
    end
    tower_valid = 1'b0;
    tower_start = 1'b0;
    tower_data = '0;

    wait (cycle >= cycles);
    checking = 1'b0;

    // Results
    foreach (names[index]) begin
      if (sampled[index] == 0) begin
        $display("FAIL %s %s: never sampled", label, names[index]);
        failed++;
      end else if (unknown[index] == 0) begin
        $display("PASS %s %s: known in all %0d sampled cycles after the resets", label, names[index], sampled[index]);
        passed++;
      end else begin
        $display("FAIL %s %s: unknown in %0d of %0d cycles, first in cycle %0d after the resets",
                 label, names[index], unknown[index], sampled[index], first_unknown[index]);
        failed++;
      end
    end

    // The event must come out, or the run proves little
    if (words == 2 && first_words == 1) begin
      $display("PASS %s event: two output words, the first with cand_first", label);
      passed++;
    end else begin
      $display("FAIL %s event: %0d words with cand_valid and %0d with cand_first, expected 2 and 1", label, words, first_words);
      failed++;
    end

    $display("%s xprop: %0d passed, %0d failed", label, passed, failed);
    if (failed > 0)
      $error("unknown control outputs after reset");
    $finish;
  end

endmodule
