// Scan shift through every chain of the netlist, all chains at once
`timescale 1ns / 1ps

module scan_shift_bench;

  localparam real PERIOD = 40.0;
  localparam int CHAINS = 18;
  localparam int CORE_CHAINS = 16;
  localparam int EXTRA = 200;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [17:0] scan_in = '0;
  logic [17:0] scan_out;
  logic [127:0] cand_data;
  logic cand_valid;
  logic cand_first;
  logic ring_out;

  // Shift mode: test controls high, resets released, functional inputs idle
  isolation_engine dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .tower_data  (384'b0),
    .tower_valid (1'b0),
    .tower_start (1'b0),
    .cand_data   (cand_data),
    .cand_valid  (cand_valid),
    .cand_first  (cand_first),
    .ring_clk    (ring_clk),
    .ring_rst_n  (1'b1),
    .ring_in     (1'b0),
    .ring_shift  (1'b0),
    .ring_apply  (1'b0),
    .ring_out    (ring_out),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  string chain_file = "build/pnr/scan_chains.txt";
  int seed = 1;
  int length [CHAINS];
  string domain [CHAINS];
  bit listed [CHAINS];
  logic pattern [CHAINS][];
  logic observed [CHAINS][];
  int shifts = 0;
  int passed = 0;
  int failed = 0;

  function automatic void result(bit ok, string text);
    if (ok) begin
      $display("PASS %s", text);
      passed++;
    end else begin
      $display("FAIL %s", text);
      failed++;
    end
  endfunction

  // Chain headers: chain INDEX DOMAIN LENGTH scan_in[INDEX] scan_out[INDEX]
  function automatic bit read_chains();
    int file;
    string line;
    int index;
    int count;
    string name;
    file = $fopen(chain_file, "r");
    if (file == 0)
      return 1'b0;
    while ($fgets(line, file)) begin
      if (line.len() > 6 && line.substr(0, 5) == "chain ") begin
        if ($sscanf(line, "chain %d %s %d", index, name, count) == 3 && index >= 0 && index < CHAINS) begin
          listed[index] = 1'b1;
          domain[index] = name;
          length[index] = count;
        end
      end
    end
    $fclose(file);
    return 1'b1;
  endfunction

  // Shifts after which the observed stream is the pattern, or -1
  function automatic int delay_of(int chain, bit inverted);
    for (int delay = 1; delay + EXTRA <= shifts; delay++) begin
      bit fits = 1'b1;
      for (int k = delay; k < shifts && fits; k++)
        if (observed[chain][k] !== (pattern[chain][k - delay] ^ inverted))
          fits = 1'b0;
      if (fits)
        return delay;
    end
    return -1;
  endfunction

  // Chain list
  function automatic void check_list();
    int core_chains = 0;
    int ring_chains = 0;
    int listed_chains = 0;
    foreach (listed[chain]) begin
      if (!listed[chain])
        continue;
      listed_chains++;
      if (domain[chain] == "clk" && chain < CORE_CHAINS)
        core_chains++;
      if (domain[chain] == "ring_clk" && chain >= CORE_CHAINS)
        ring_chains++;
      if (length[chain] + EXTRA > shifts)
        shifts = length[chain] + EXTRA;
    end
    result(listed_chains == CHAINS && core_chains == CORE_CHAINS && ring_chains == CHAINS - CORE_CHAINS,
           $sformatf("chain list: %0d chains, %0d on clk (0 to 15), %0d on ring_clk (16, 17)",
                     listed_chains, core_chains, ring_chains));
  endfunction

  // Each chain must give back its pattern after exactly its length
  function automatic void check_chain(int chain);
    int wrong = 0;
    int unknown = 0;
    int first_wrong = -1;
    int delay;
    string name = $sformatf("chain %0d (%s, %0d flops)", chain, domain[chain], length[chain]);
    for (int k = length[chain]; k < shifts; k++) begin
      if (observed[chain][k] !== pattern[chain][k - length[chain]]) begin
        if (wrong == 0)
          first_wrong = k;
        wrong++;
        if ($isunknown(observed[chain][k]))
          unknown++;
      end
    end
    if (wrong == 0) begin
      result(1'b1, $sformatf("%s: %0d bits out after exactly %0d shifts", name, shifts - length[chain], length[chain]));
      return;
    end
    delay = delay_of(chain, 1'b0);
    if (delay > 0)
      result(1'b0, $sformatf("%s: pattern out after %0d shifts", name, delay));
    else if (delay_of(chain, 1'b1) == length[chain])
      result(1'b0, $sformatf("%s: pattern out inverted", name));
    else
      result(1'b0, $sformatf("%s: %0d of %0d bits wrong (%0d unknown), first at shift %0d (%b for %b)",
                             name, wrong, shifts - length[chain], unknown, first_wrong,
                             observed[chain][first_wrong], pattern[chain][first_wrong - length[chain]]));
  endfunction

  initial begin
    void'($value$plusargs("chains=%s", chain_file));
    void'($value$plusargs("seed=%d", seed));
    if (!read_chains()) begin
      result(1'b0, $sformatf("chain list: %s cannot be read", chain_file));
      $display("scan shift: %0d passed, %0d failed", passed, failed);
      $error("no chain list");
      $finish;
    end

    check_list();

    // Random patterns, one a chain
    void'($urandom(seed));
    foreach (pattern[chain]) begin
      pattern[chain] = new[shifts];
      observed[chain] = new[shifts];
      for (int k = 0; k < shifts; k++)
        pattern[chain][k] = $urandom_range(1, 0);
    end

    // Shift, with inputs set and outputs read while both clocks are low
    for (int k = 0; k < shifts; k++) begin
      foreach (pattern[chain]) begin
        observed[chain][k] = scan_out[chain];
        scan_in[chain] = pattern[chain][k];
      end
      #(PERIOD / 2.0);
      clk = 1'b1;
      ring_clk = 1'b1;
      #(PERIOD / 2.0);
      clk = 1'b0;
      ring_clk = 1'b0;
    end

    foreach (listed[chain])
      if (listed[chain])
        check_chain(chain);

    $display("scan shift: %0d passed, %0d failed", passed, failed);
    if (failed > 0)
      $error("scan shift failed");
    $finish;
  end

endmodule
