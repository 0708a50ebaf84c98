// Top-level testbench of the isolation engine, checked against the reference model
`timescale 1ns / 1ps

module isolation_engine_tb;
  import isolation_model_pkg::*;

  localparam int WAIT_LIMIT = 256;
  localparam int FROZEN_LIMIT = 80;
  localparam int LATENCY = 68;
  localparam int MAX_REPORTS = 50;

  // Ports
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

  // Run control
  string test_name = "workload";
  int seed = 1;
  int errors = 0;
  bit checking = 1'b0;
  real clk_period = 6.25;
  real ring_period = 25.0;
  real watchdog_us = 2000.0;

  function automatic void fail(string message);
    errors++;
    if (errors == 1)
      $display("BENCH FAIL");
    if (errors <= MAX_REPORTS)
      $error("%s", message);
    else if (errors == MAX_REPORTS + 1)
      $display("further mismatches are counted but not printed");
  endfunction

  // Clocks
  int cycle = 0;
  int ring_cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  // The ring clock runs a few picoseconds slow so that its phase sweeps
  // through every position against clk during a run.
  initial begin
    int drift_ps;
    void'($value$plusargs("seed=%d", seed));
    drift_ps = 2 + 2 * (seed % 5);
    ring_period = 25.0 + drift_ps / 1000.0;
    #((1 + seed % 23) * 1.0);
    forever begin
      #(ring_period / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  initial begin
    #1;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: run %s still going after %0.0f us", test_name, watchdog_us));
    $display("BENCH FAIL");
    $finish;
  end

  // Settings versions as the core holds them, version 0 is the reset state
  isolation_model reference = new();
  isolation_settings versions [$];
  chain_t version_images [$];
  int current [$];
  int current_gen = 0;
  int last_applied = 0;

  // An apply that the core has not yet finished
  bit pending = 1'b0;
  int pending_version;
  int pending_from;
  bit pending_maybe;
  bit pending_resolved;
  int step_lo;
  int step_hi;
  int ring_reset_at = -1;
  int handshake_until = -1000;
  int reserve_kind = 0;
  int reserve_version = 0;

  // Events at the tower port
  bit event_open = 1'b0;
  int open_since = 0;
  int event_row0 = 0;
  int rows_seen = 0;
  event_t event_rows;
  bit core_in_reset = 1'b1;
  int core_ready_from = 1 << 30;

  class expected_event;
    int last_row;
    int allowed [$];
    cands_t alternatives [$];
    int generation;
    bit [15:0] matched;
    int flagged_passing [$];
    int flagged_failing [$];
  endclass

  expected_event outputs [$];
  int first_words [$];

  // Counters for the summary
  int events_done = 0;
  int words_checked = 0;
  int either_events = 0;
  int dropped_events = 0;
  int restarts = 0;
  int ignored_rows = 0;
  int applies = 0;
  int frozen_accesses = 0;
  int flagged_passing = 0;
  int flagged_failing = 0;

  // Ring model, bits 7:0 are the status count
  chain_t chain_image = '0;
  chain_t chain_known = '0;
  int ring_ready_from = 1 << 30;
  int idle_from = 0;
  int apply_at = -1000;
  int frozen_until = -1;
  int frozen_margin = 2;

  function automatic bit has(int list [$], int value);
    foreach (list[i])
      if (list[i] == value)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int version_of(chain_t image);
    isolation_settings settings;
    image[7:0] = '0;
    foreach (version_images[i])
      if (version_images[i] == image)
        return i;
    settings = new();
    settings.from_chain(image);
    versions.push_back(settings);
    version_images.push_back(image);
    return versions.size() - 1;
  endfunction

  // A ring reset withdraws the request unless step 1 may have been taken
  function automatic void ring_reset_rule();
    if (step_lo > ring_reset_at + 4)
      pending = 1'b0;
    else if (step_hi >= ring_reset_at - 1)
      pending_maybe = 1'b1;
  endfunction

  // Step 1 falls at the end of a cycle in [lo, hi]. An event whose row 0 is
  // at the pins in that cycle or later uses the new settings.
  function automatic void resolve(int lo, int hi);
    pending_resolved = 1'b1;
    step_lo = lo;
    step_hi = hi;
    if (ring_reset_at >= 0)
      ring_reset_rule();
  endfunction

  function automatic void finish_pending();
    if (!pending_maybe)
      current.delete();
    if (!has(current, pending_version))
      current.push_back(pending_version);
    current_gen++;
    handshake_until = step_hi + 64;
    pending = 1'b0;
  endfunction

  function automatic void settle_pending(int n);
    int a;
    if (!pending || core_in_reset)
      return;
    a = pending_from;

    // core waits for an event that opened before the request
    if (!pending_resolved && event_open && open_since <= a - 3) begin
      if (ring_reset_at >= 0 && n >= ring_reset_at + 5) begin
        pending = 1'b0;
        return;
      end
      if (n >= a + WAIT_LIMIT + 8) begin
        event_open = 1'b0;
        dropped_events++;
        resolve(a + WAIT_LIMIT + 1, a + WAIT_LIMIT + 10);
      end
    end

    // nothing open near the request, both steps at once
    if (pending && !pending_resolved && n >= a + 12 && !(event_open && open_since <= a + 11))
      resolve(a + 1, a + 10);

    if (pending && pending_resolved && n >= step_hi && (!event_open || event_row0 >= step_hi))
      finish_pending();
  endfunction

  function automatic void complete_event(int last);
    expected_event expected;
    int a;
    expected = new();
    expected.last_row = last;
    expected.generation = -1;
    expected.matched = '1;
    events_done++;

    if (pending) begin
      a = pending_from;
      if (!pending_resolved) begin
        if (open_since <= a - 3 && last >= a + 8) begin
          if (last >= a + WAIT_LIMIT - 8)
            fail($sformatf("bench: event ends in cycle %0d, too close to the wait limit of the apply in %0d", last, a));
          resolve(last + 1, last + 1);
        end else
          resolve(a + 1, last + 1 > a + 10 ? last + 1 : a + 10);
      end
    end

    if (!pending || last + 1 <= step_lo) begin
      expected.allowed = current;
      if (current.size() > 1)
        expected.generation = current_gen;
    end else if (event_row0 >= step_hi) begin
      if (pending_maybe)
        expected.allowed = current;
      if (!has(expected.allowed, pending_version))
        expected.allowed.push_back(pending_version);
    end else begin
      expected.allowed = current;
      if (!has(expected.allowed, pending_version))
        expected.allowed.push_back(pending_version);
      either_events++;
    end

    foreach (expected.allowed[i]) begin
      cands_t cands;
      int passing;
      int failing;
      cands = reference.evaluate(event_rows, versions[expected.allowed[i]]);
      passing = 0;
      failing = 0;
      foreach (cands[j])
        if (cands[j] != 0 && reference.terms[j].saturated) begin
          if (reference.terms[j].pass)
            passing++;
          else
            failing++;
        end
      expected.alternatives.push_back(cands);
      expected.flagged_passing.push_back(passing);
      expected.flagged_failing.push_back(failing);
    end
    outputs.push_back(expected);
  endfunction

  function automatic void check_start(int n);
    int a;
    if (!pending || pending_resolved || !event_open || open_since > pending_from - 3)
      return;
    a = pending_from;
    if (n >= a + WAIT_LIMIT - 8 && n <= a + WAIT_LIMIT + 16)
      fail($sformatf("bench: restart in cycle %0d, too close to the wait limit of the apply in %0d", n, a));
  endfunction

  function automatic void track_row(int n);
    if (core_in_reset || n < core_ready_from) begin
      event_open = 1'b0;
      return;
    end
    if (tower_valid !== 1'b1)
      return;
    if (tower_start === 1'b1) begin
      check_start(n);
      if (event_open)
        restarts++;
      else
        open_since = n;
      event_open = 1'b1;
      event_row0 = n;
      rows_seen = 0;
    end else if (!event_open) begin
      ignored_rows++;
      return;
    end
    event_rows[rows_seen] = tower_data;
    rows_seen++;
    if (rows_seen == ROWS) begin
      event_open = 1'b0;
      complete_event(n);
    end
  endfunction

  always @(posedge clk) begin
    track_row(cycle);
    settle_pending(cycle);
    cycle = cycle + 1;
  end

  // Outputs
  function automatic string show_word(bit [127:0] data);
    string text;
    text = "";
    for (int i = 0; i < 4; i++) begin
      bit [31:0] cand;
      cand = data[32 * i +: 32];
      text = {text, $sformatf(" [et %0d r %0d c %0d iso %0d hf %0d fl %0d]", cand[13:0], cand[19:14],
                              cand[24:20], cand[25], cand[28:26], cand[31:29])};
    end
    return text;
  endfunction

  function automatic void check_outputs(int n);
    expected_event expected;
    int word;
    bit [15:0] matched;
    expected = null;
    word = -1;
    while (outputs.size() > 0 && outputs[0].last_row + LATENCY + 1 < n)
      void'(outputs.pop_front());
    if (outputs.size() > 0) begin
      if (outputs[0].last_row + LATENCY == n)
        word = 0;
      else if (outputs[0].last_row + LATENCY + 1 == n)
        word = 1;
    end

    if (word < 0) begin
      if (cand_valid !== 1'b0 || cand_first !== 1'b0 || cand_data !== '0)
        fail($sformatf("cycle %0d: output valid %b first %b data %h where none is due", n, cand_valid,
                       cand_first, cand_data));
      return;
    end

    expected = outputs[0];
    words_checked++;
    if (cand_valid !== 1'b1 || cand_first !== (word == 0))
      fail($sformatf("cycle %0d: word %0d of the event ending in %0d has valid %b first %b", n, word,
                     expected.last_row, cand_valid, cand_first));
    matched = '0;
    foreach (expected.alternatives[i])
      if (expected.matched[i] && output_word(expected.alternatives[i], word) === cand_data)
        matched[i] = 1'b1;
    if (matched == '0) begin
      fail($sformatf("cycle %0d: word %0d of the event ending in %0d (settings %p)\n  got     %s\n  expected%s",
                     n, word, expected.last_row, expected.allowed, show_word(cand_data),
                     show_word(output_word(expected.alternatives[0], word))));
      matched = expected.matched;
    end
    expected.matched = matched;

    if (word == 0) begin
      first_words.push_back(n);
      return;
    end

    // one setting matched out of several: later events keep to it
    if (expected.generation == current_gen && $countones(matched) == 1)
      foreach (matched[i])
        if (matched[i]) begin
          current = '{expected.allowed[i]};
          current_gen++;
        end

    // flagged seeds of the first setting that matched
    for (int i = 0; i < expected.alternatives.size(); i++)
      if (matched[i]) begin
        flagged_passing += expected.flagged_passing[i];
        flagged_failing += expected.flagged_failing[i];
        break;
      end
    void'(outputs.pop_front());
  endfunction

  always @(negedge clk)
    if (checking)
      check_outputs(cycle);

  // Output words as they leave, for runs that check them on their own
  bit recording = 1'b0;
  bit [127:0] observed_words [$];

  always @(negedge clk)
    if (recording && cand_valid === 1'b1)
      observed_words.push_back(cand_data);

  // Ring model, stepped at each ring edge
  function automatic void count_frozen_access();
    if (chain_image[7:0] != 8'hff)
      chain_image[7:0] = chain_image[7:0] + 8'd1;
    frozen_accesses++;
  endfunction

  // Fewest ring edges after the apply edge at which the ring is still
  // frozen. The request and then its fall each cross two synchronizer stages
  // on clk and come back as the acknowledge through two on ring_clk. The
  // core answers no earlier than its third edge after a change, which is
  // inside one ring period while three core periods are shorter than one
  // ring period, so each round trip takes at least three ring edges.
  function automatic int release_edges();
    return 3.0 * clk_period < ring_period ? 6 : 2;
  endfunction

  function automatic void take_apply(int m);
    int version;
    if (~chain_known[CHAIN_BITS-1:8] != '0)
      fail("bench: apply of a chain that is not fully known");
    version = version_of(chain_image);
    apply_at = m;
    idle_from = m + FROZEN_LIMIT;
    frozen_until = m + frozen_margin;
    if (pending)
      fail($sformatf("bench: apply in cycle %0d while the previous one is open", cycle));
    pending = 1'b1;
    pending_version = version;
    pending_from = cycle;
    pending_maybe = 1'b0;
    pending_resolved = 1'b0;
    ring_reset_at = -1;
    last_applied = version;
    applies++;
  endfunction

  function automatic void ring_step(int m);
    if (ring_rst_n !== 1'b1 || m < ring_ready_from)
      return;
    if (ring_apply === 1'b1 && m >= idle_from) begin
      if (ring_shift === 1'b1)
        count_frozen_access();
      take_apply(m);
    end else if (ring_shift === 1'b1 || ring_apply === 1'b1) begin
      if (m >= idle_from) begin
        chain_image = {ring_in, chain_image[CHAIN_BITS-1:1]};
        chain_known = {1'b1, chain_known[CHAIN_BITS-1:1]};
      end else if (m > apply_at && m <= frozen_until)
        count_frozen_access();
      else
        fail($sformatf("bench: ring access in ring cycle %0d while the ring may or may not be frozen", m));
    end
  endfunction

  always @(posedge ring_clk) begin
    ring_step(ring_cycle);
    ring_cycle = ring_cycle + 1;
  end

  always @(negedge ring_clk)
    if (checking && chain_known[0] && ring_out !== chain_image[0])
      fail($sformatf("ring cycle %0d: ring_out %b, chain bit 0 is %b", ring_cycle, ring_out, chain_image[0]));

  // Reset bookkeeping
  function automatic void core_reset_asserted(bit with_ring);
    int q;
    bit waiting;
    q = cycle;
    core_in_reset = 1'b1;
    while (outputs.size() > 0 && outputs[outputs.size() - 1].last_row + LATENCY + 1 > q)
      void'(outputs.pop_back());

    // a request that is surely still high when the reset ends is served again
    waiting = pending && !pending_maybe && ring_reset_at < 0 &&
              (pending_resolved ? step_lo > q + 1 : ((event_open && open_since <= pending_from - 3) || q <= pending_from + 1));
    reserve_kind = 0;
    reserve_version = pending ? pending_version : last_applied;
    if (!with_ring) begin
      if (pending)
        reserve_kind = waiting ? 1 : 2;
      else if (q <= handshake_until)
        reserve_kind = 2;
    end
    event_open = 1'b0;
    pending = 1'b0;
    current = '{0};
    current_gen++;
  endfunction

  function automatic void core_reset_released();
    core_ready_from = cycle + 2;
    core_in_reset = 1'b0;
    if (reserve_kind != 0) begin
      pending = 1'b1;
      pending_version = reserve_version;
      pending_from = cycle;
      pending_maybe = reserve_kind == 2;
      pending_resolved = 1'b0;
      ring_reset_at = -1;
      if (idle_from < ring_cycle + FROZEN_LIMIT + 4)
        idle_from = ring_cycle + FROZEN_LIMIT + 4;
    end
  endfunction

  function automatic void ring_reset_asserted(bit with_core);
    chain_image[7:0] = '0;
    chain_known[7:0] = '1;
    ring_ready_from = 1 << 30;
    idle_from = 1 << 30;
    frozen_until = -1;
    if (!with_core && pending && ring_reset_at < 0) begin
      ring_reset_at = cycle;
      if (pending_resolved)
        ring_reset_rule();
    end
  endfunction

  function automatic void ring_reset_released();
    ring_ready_from = ring_cycle + 2;
    idle_from = ring_cycle + 2;
  endfunction

  // Drivers
  bit noisy_idle = 1'b0;
  int stream_row = -1;

  task automatic drive_row(bit valid, bit start, row_t data);
    @(negedge clk);
    tower_valid = valid;
    tower_start = start;
    tower_data = data;
  endtask

  // Random values are drawn one per statement, since the order in which a
  // simulator evaluates arguments is not defined.
  task automatic idle(int count);
    bit start;
    row_t data;
    repeat (count)
      if (noisy_idle) begin
        start = gen.range(0, 3) == 0;
        data = gen.random_row();
        drive_row(1'b0, start, data);
      end else
        drive_row(1'b0, 1'b0, '0);
  endtask

  task automatic ring_drive(bit shift, bit apply, bit data);
    @(negedge ring_clk);
    ring_shift = shift;
    ring_apply = apply;
    ring_in = data;
  endtask

  task automatic ring_idle(int count);
    repeat (count)
      ring_drive(1'b0, 1'b0, 1'b0);
  endtask

  task automatic ring_wait_idle();
    ring_drive(1'b0, 1'b0, 1'b0);
    while (ring_cycle + 1 < idle_from)
      ring_drive(1'b0, 1'b0, 1'b0);
  endtask

  task automatic shift_bits(chain_t image, int count);
    for (int i = 0; i < count; i++)
      ring_drive(1'b1, 1'b0, image[i]);
    ring_drive(1'b0, 1'b0, 1'b0);
  endtask

  task automatic apply();
    ring_wait_idle();
    ring_drive(1'b0, 1'b1, 1'b0);
    ring_drive(1'b0, 1'b0, 1'b0);
  endtask

  task automatic load(isolation_settings settings);
    ring_wait_idle();
    shift_bits(settings.to_chain(), CHAIN_BITS);
    apply();
  endtask

  task automatic wait_settled();
    ring_wait_idle();
    while (pending)
      @(negedge clk);
  endtask

  task automatic wait_outputs();
    while (outputs.size() > 0 || event_open)
      @(negedge clk);
  endtask

  // The resets act asynchronously, so the outputs must be clear a picosecond
  // after the reset pin falls, before any clock edge.
  function automatic void check_cleared(bit core, bit ring);
    if (core && (cand_valid !== 1'b0 || cand_first !== 1'b0 || cand_data !== '0))
      fail($sformatf("cycle %0d: output valid %b first %b data %h just after rst_n fell", cycle, cand_valid,
                     cand_first, cand_data));
    if (ring && ring_out !== 1'b0)
      fail($sformatf("ring cycle %0d: ring_out %b just after ring_rst_n fell", ring_cycle, ring_out));
  endfunction

  // Resets assert between clock edges and release at a falling edge of their own clock
  task automatic core_reset(bit with_ring);
    @(negedge clk);
    #(gen.range(100, int'(clk_period * 500.0) - 300) / 1000.0);
    rst_n = 1'b0;
    core_reset_asserted(with_ring);
    if (with_ring) begin
      ring_rst_n = 1'b0;
      ring_reset_asserted(1'b1);
    end
    #0.001;
    check_cleared(1'b1, with_ring);

    // the core is released last, so that callers can drive its first rows
    #(8.0 * ring_period);
    if (with_ring) begin
      @(negedge ring_clk);
      ring_rst_n = 1'b1;
      ring_reset_released();
    end
    @(negedge clk);
    rst_n = 1'b1;
    core_reset_released();
  endtask

  task automatic ring_reset();
    @(negedge ring_clk);
    #(gen.range(200, 12000) / 1000.0);
    ring_rst_n = 1'b0;
    ring_reset_asserted(1'b0);
    #0.001;
    check_cleared(1'b0, 1'b1);
    #(8.0 * ring_period);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_reset_released();
  endtask

  // Checks start once the reset has been held for its minimum length. From
  // a random start state a flop may see no reset edge at time 0 and clear
  // only at a later clock edge.
  task automatic start_up();
    core_reset_asserted(1'b1);
    ring_reset_asserted(1'b1);
    #(8.0 * ring_period);
    checking = 1'b1;
    fork
      begin
        @(negedge clk);
        rst_n = 1'b1;
        core_reset_released();
      end
      begin
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_reset_released();
      end
    join
  endtask

  // Events and settings live in classes. Verilator inlines module functions
  // at every call and unrolls their loops, and with them in the module a
  // compile took more than ten minutes and 6 GB.
  class tower_event;
    event_t rows;

    function void put(int r, int c, int et);
      rows[r][16 * c +: 10] = 10'(et);
    endfunction

    function int get(int r, int c);
      return int'(rows[r][16 * c +: 10]);
    endfunction

    function void fill(int first_row, int last_row, int first_col, int last_col, int et);
      for (int r = first_row; r <= last_row; r++)
        for (int c = first_col; c <= last_col; c++)
          put(r, c, et);
    endfunction
  endclass

  class stimulus;
    int unsigned state;
    isolation_model model;

    function new(int run_seed);
      state = 32'h9e37_79b9 ^ (32'(run_seed) * 32'h0101_0101);
      model = new();
    endfunction

    // xorshift, the same sequence in every simulator
    function int unsigned word();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(word() % 32'(high - low + 1));
    endfunction

    function row_t random_row();
      row_t row;
      for (int i = 0; i < 12; i++)
        row[32 * i +: 32] = word();
      return row;
    endfunction

    // Fisher-Yates with the bench's own generator
    function void shuffle(ref int items [$]);
      for (int i = items.size() - 1; i > 0; i--) begin
        int j;
        int swap;
        j = range(0, i);
        swap = items[i];
        items[i] = items[j];
        items[j] = swap;
      end
    endfunction

    function tower_event blank();
      tower_event ev;
      ev = new();
      for (int r = 0; r < ROWS; r++)
        for (int c = 0; c < COLS; c++)
          ev.rows[r][16 * c +: 16] = {6'(word()), 10'd0};
      return ev;
    endfunction

    // Pileup mostly below level, with a thin tail
    function tower_event pileup(int level);
      tower_event ev;
      ev = blank();
      for (int r = 0; r < ROWS; r++)
        for (int c = 0; c < COLS; c++)
          ev.put(r, c, range(0, 15) == 0 ? range(0, 3 * level + 3) : range(0, level));
      return ev;
    endfunction

    // A shower around (r, c) that keeps (r, c) as the local maximum
    function void cluster(tower_event ev, int r, int c, int et);
      for (int dr = -1; dr <= 1; dr++)
        for (int dc = -1; dc <= 1; dc++)
          ev.put(r + dr, c + dc, range(0, et / 3));
      ev.put(r, c, et);
    endfunction

    function void random_cluster(tower_event ev, int first_row, int last_row, int first_col, int last_col,
                                 int low, int high);
      int r;
      int c;
      int et;
      r = range(first_row, last_row);
      c = range(first_col, last_col);
      et = range(low, high);
      cluster(ev, r, c, et);
    endfunction

    function tower_event realistic();
      tower_event ev;
      ev = pileup(range(0, 6));
      for (int i = range(0, 7); i > 0; i--)
        random_cluster(ev, 3, 44, 3, 20, 15, 700);
      return ev;
    endfunction

    function isolation_settings realistic_settings();
      isolation_settings s;
      int base [EDGES] = '{12, 24, 40, 64, 100, 160, 260};
      s = new();
      for (int i = 0; i < ROWS * COLS; i++)
        s.mask[i] = range(0, 199) == 0;
      s.seed_threshold = 10'(range(8, 24));
      s.shift = 4'(range(6, 8));
      foreach (s.edges[k])
        s.edges[k] = 14'(base[k] + range(0, 10));
      foreach (s.area[h])
        s.area[h] = 8'(range(60, 200));
      foreach (s.threshold[h, b])
        s.threshold[h][b] = 8'(range(6, 30) << (s.shift - 6));
      return s;
    endfunction

    // Chain with every second bit set, offset by phase. One shift turns it
    // into the other phase, so a new setting costs one ring cycle.
    function chain_t stripe_chain(int phase);
      chain_t image;
      for (int i = 0; i < CHAIN_BITS; i++)
        image[i] = 1'((i + phase) % 2);
      return image;
    endfunction

    function isolation_settings stripe_settings(int phase);
      isolation_settings s;
      s = new();
      s.from_chain(stripe_chain(phase));
      return s;
    endfunction

    // Masks and seed threshold of one setting, tables of the other
    function isolation_settings mixed(isolation_settings masks, isolation_settings tables);
      isolation_settings s;
      s = tables.copy();
      s.mask = masks.mask;
      s.seed_threshold = masks.seed_threshold;
      return s;
    endfunction

    function bit separates(tower_event ev, isolation_settings a, isolation_settings b);
      cands_t out_a;
      cands_t out_b;
      cands_t mix_ab;
      cands_t mix_ba;
      out_a = model.evaluate(ev.rows, a);
      out_b = model.evaluate(ev.rows, b);
      mix_ab = model.evaluate(ev.rows, mixed(a, b));
      mix_ba = model.evaluate(ev.rows, mixed(b, a));
      return out_a != out_b && mix_ab != out_a && mix_ab != out_b && mix_ba != out_a && mix_ba != out_b;
    endfunction

    // Probe for the stripe settings: bright towers in even and odd columns,
    // with annulus energy so that the isolation test depends on the tables.
    // Returns null when no probe separates the phases.
    function tower_event stripe_probe();
      tower_event ev;
      isolation_settings even_phase;
      isolation_settings odd_phase;
      even_phase = stripe_settings(0);
      odd_phase = stripe_settings(1);
      for (int attempt = 0; attempt < 50; attempt++) begin
        ev = pileup(3);
        for (int i = 0; i < 6; i++) begin
          int r;
          int c;
          r = 4 + 7 * i + range(0, 2);
          c = range(3, 18);
          ev.put(r, c, range(700, 1000));
          ev.put(r, c + 2, range(700, 1000));
          r += range(-3, 3);
          c = range(c - 3, c + 3);
          ev.put(r, c, range(100, 600));
        end
        if (separates(ev, even_phase, odd_phase))
          return ev;
      end
      return null;
    endfunction

    // Settings pair around the shift 7 / 26 against shift 8 / 52 example
    function isolation_settings pair_settings(bit second);
      isolation_settings s;
      s = new();
      s.mask[0] = 1'b1;
      s.mask[ROWS * COLS - 1] = 1'b1;
      s.seed_threshold = second ? 10'd150 : 10'd100;
      s.shift = second ? 4'd8 : 4'd7;
      foreach (s.edges[k])
        s.edges[k] = 14'((second ? 90 : 100) + 150 * k);
      foreach (s.threshold[h, b])
        s.threshold[h][b] = second ? 8'd52 : 8'd26;
      if (second) begin
        s.mask[COLS * 30 + 6] = 1'b1;
        s.area[14] = 8'd255;
      end
      return s;
    endfunction

    // E = 200 seeds with annulus 30, 50 and 60, a seed of 300 that the
    // second setting masks and one of 120 under its seed threshold
    function tower_event pair_probe();
      tower_event ev;
      int offset;
      ev = blank();
      offset = range(0, 2);
      ev.put(10 + offset, 10, 200);
      ev.put(10 + offset, 13, 30);
      ev.put(20 + offset, 14, 200);
      ev.put(20 + offset, 17, 50);
      ev.put(30, 6, 300);
      ev.put(38, 18, 200);
      ev.put(38, 15, 60);
      ev.put(5, 20, 120);
      return ev;
    endfunction

    // Seven towers in a U, a diagonal pair and an anti-diagonal pair
    function tower_event plateaus();
      tower_event ev;
      ev = blank();
      ev.fill(10, 12, 8, 8, 40);
      ev.fill(10, 12, 10, 10, 40);
      ev.put(12, 9, 40);
      ev.put(20, 5, 40);
      ev.put(21, 6, 40);
      ev.put(30, 16, 40);
      ev.put(31, 15, 40);
      return ev;
    endfunction

    function tower_event flat(int et);
      tower_event ev;
      ev = blank();
      ev.fill(0, ROWS - 1, 0, COLS - 1, et);
      return ev;
    endfunction

    // Thirty maxima. Every third has a low seed but the largest core.
    function tower_event maxima();
      tower_event ev;
      ev = pileup(1);
      for (int i = 0; i < 30; i++) begin
        int r;
        int c;
        r = 4 + 4 * (i / 5);
        c = 4 + 4 * (i % 5);
        if (i % 3 == 0) begin
          ev.fill(r - 1, r + 1, c - 1, c + 1, 90 + i);
          ev.put(r, c, 91 + i);
        end else begin
          ev.fill(r - 1, r + 1, c - 1, c + 1, 0);
          ev.put(r, c, 200 + 7 * i);
        end
      end
      return ev;
    endfunction

    // Fourteen seeds of equal ET, or nine cores in three equal groups
    function tower_event equal_seeds();
      tower_event ev;
      ev = blank();
      for (int i = 0; i < 14; i++)
        ev.put(4 + 3 * (i / 4), 4 + 4 * (i % 4) + (i / 4) % 2, 80);
      return ev;
    endfunction

    function tower_event equal_cores();
      tower_event ev;
      ev = blank();
      for (int i = 0; i < 9; i++) begin
        ev.put(6 + 4 * i, 5 + 2 * (i % 7), 60 + 5 * (i % 3));
        ev.put(6 + 4 * i, 6 + 2 * (i % 7), 5 * (2 - i % 3));
      end
      return ev;
    endfunction

    // Seeds in columns 3, 4, 5, 18, 19 and 20, cores on and next to the ET edges
    function tower_event eta_bins(int turn);
      tower_event ev;
      int cols [6] = '{3, 4, 5, 18, 19, 20};
      int cores [7] = '{30, 59, 60, 89, 90, 150, 249};
      ev = pileup(1);
      for (int i = 0; i < 6; i++) begin
        int r;
        r = 5 + 7 * i;
        ev.put(r, cols[i], cores[(i + turn) % 7]);
        ev.put(r + 2, cols[i] + (i < 3 ? 3 : -3), range(5, 40));
      end
      return ev;
    endfunction

    // Seeds in rows 42, 43 and 44 over a pileup level, and a few earlier ones
    function tower_event late_seeds(int level);
      tower_event ev;
      ev = pileup(level);
      random_cluster(ev, 42, 42, 3, 8, 60, 400);
      random_cluster(ev, 43, 43, 10, 14, 60, 400);
      random_cluster(ev, 44, 44, 16, 20, 60, 400);
      for (int i = range(0, 9); i > 0; i--)
        random_cluster(ev, 3, 38, 3, 20, 60, 900);
      return ev;
    endfunction

    // Nine seeds across row r in columns 4 to 20, each core raised by the
    // tower below it, and the seed in column 20 raised further by column 21.
    // Three bare seeds elsewhere take ranks 9 to 11, or 0 to 2 with high set,
    // and always have the smallest cores.
    function tower_event row_of_seeds(int r, bit high);
      tower_event ev;
      int ets [$];
      ev = blank();
      for (int i = 0; i < 9; i++)
        ets.push_back(high ? 300 + 16 * i + range(0, 15) : 300 + 40 * i + range(0, 39));
      shuffle(ets);
      for (int i = 0; i < 9; i++) begin
        ev.put(r, 4 + 2 * i, ets[i]);
        ev.put(r + 1, 4 + 2 * i, ets[i]);
      end
      ev.put(r, 21, ets[8]);
      ev.put(r + 1, 21, ets[8]);
      for (int i = 0; i < 3; i++)
        ev.put(15 + 7 * i, 7 + 4 * i, high ? range(460, 560) : range(50, 99));
      return ev;
    endfunction

    // Seeds on even rows and columns, most pair slots filled, over a low
    // pileup. With rising set the seed ET grows with the row, so that every
    // row's seeds enter the top of the list.
    function tower_event dense(bit rising);
      tower_event ev;
      ev = pileup(1);
      for (int r = 4; r <= 44; r += 2)
        for (int c = 4; c <= 20; c += 2)
          if (range(0, 4) != 0)
            ev.put(r, c, rising ? range(60 + 18 * r, 230 + 18 * r) : range(100, 1023));
      return ev;
    endfunction

    // Edges with bit 11 set, three of them also with bit 12 or 13. The
    // threshold is 255 in even ET bins and 0 in odd ones, so a core that
    // lands one bin off flips its isolated bit.
    function isolation_settings high_edge_settings();
      isolation_settings s;
      int high [EDGES] = '{2048, 6144, 2048, 10240, 6144, 2048, 2048};
      s = new();
      s.seed_threshold = 10'd0;
      s.shift = 4'd0;
      foreach (s.edges[k])
        s.edges[k] = 14'(high[k] + range(0, 700));
      foreach (s.threshold[h, b])
        s.threshold[h][b] = b % 2 == 0 ? 8'd255 : 8'd0;
      return s;
    endfunction

    // Twelve seeds on a grid 4 apart, rank i at ET 1000 - 7i. Eight of them
    // get a core just below the edge (i + turn) mod 7, within 2048 of it,
    // and the other four a bare core, which keeps them out of the output.
    function tower_event edge_cores(isolation_settings s, int turn);
      tower_event ev;
      int spots [$];
      ev = blank();
      for (int i = 0; i < 50; i++)
        spots.push_back(i);
      shuffle(spots);
      for (int i = 0; i < 12; i++) begin
        int r;
        int c;
        int center;
        int core;
        int low;
        int high;
        r = 5 + 4 * (spots[i] / 5);
        c = 4 + 4 * (spots[i] % 5);
        center = 1000 - 7 * i;
        ev.put(r, c, center);
        if ((i - 4 * turn + 48) % 12 < 4)
          continue;
        low = int'(s.edges[(i + turn) % EDGES]) - 2048;
        high = int'(s.edges[(i + turn) % EDGES]) - 1;
        if (low < 1100)
          low = 1100;
        if (high > 9 * center - 8)
          high = 9 * center - 8;
        core = low <= high ? range(low, high) : range(1100, 9 * center - 8);
        core -= center;
        for (int dr = -1; dr <= 1; dr++)
          for (int dc = -1; dc <= 1; dc++)
            if (dr != 0 || dc != 0) begin
              int part;
              part = core < center - 1 ? core : center - 1;
              ev.put(r + dr, c + dc, part);
              core -= part;
            end
      end
      return ev;
    endfunction

    // Up to nine seeds across row r, bare, where the seed of in-row rank j
    // has ET 2^b and the others are spread above and below it. The lead
    // seeds in row 3 are already in the list when row r is merged.
    function tower_event power_row(int r, int j, int b, int lead);
      tower_event ev;
      int ets [$];
      int cols [$];
      ev = blank();
      for (int i = 0; i < lead; i++)
        ev.put(3, 4 + 8 * i, 1023 - i);
      for (int i = 0; i < j; i++)
        ets.push_back((1 << b) + 1 + i * ((1023 - (1 << b)) / j));
      ets.push_back(1 << b);
      for (int i = 1; j + i < 9 && i < (1 << b); i++)
        ets.push_back((1 << b) - i);
      for (int i = 0; i < 9; i++)
        cols.push_back(4 + 2 * i);
      shuffle(cols);
      foreach (ets[i])
        ev.put(r, cols[i], ets[i]);
      return ev;
    endfunction

    // Lead seeds in row 3, seeds in row 20 and, merged one cycle later,
    // seeds in row 21 that rank above all of row 20 and below the lead. The
    // tower above each seed of one of the two rows raises its core, to keep
    // that row in the output. count + next must be at most 9.
    function tower_event merge_rows(int lead, int count, int next, bit raise_next);
      tower_event ev;
      int ets [$];
      ev = blank();
      for (int i = 0; i < lead; i++)
        ev.put(3, 4 + 8 * i, 1023 - i);

      for (int i = 0; i < count; i++)
        ets.push_back(620 - 9 * i - range(0, 4));
      shuffle(ets);
      foreach (ets[i]) begin
        ev.put(20, 4 + 2 * i, ets[i]);
        if (!raise_next)
          ev.put(19, 4 + 2 * i, ets[i] - 1);
      end

      for (int i = 0; i < next; i++) begin
        int et;
        et = 900 - 25 * i - range(0, 20);
        ev.put(21, 20 - 2 * i, et);
        if (raise_next)
          ev.put(20, 20 - 2 * i, et - 1);
      end
      return ev;
    endfunction
  endclass

  stimulus gen;

  // Pileup rounding run
  // Events are built around planned seeds: each seed gets its own 7 x 7
  // window, every tower but the seeds stays at or below the seed threshold,
  // and the towers outside the windows are then chosen to give the median
  // that the plan asks for.
  localparam int EDGE_CASE = 0;
  localparam int NEAR_ZERO_CASE = 1;
  localparam int NEGATIVE_CASE = 2;
  localparam int FIXED_CASE = 3;

  class pileup_seed;
    int h;
    int kind;
    int core;
    int annulus;
    int row;
    int col;
  endclass

  class pileup_events;
    stimulus gen;
    isolation_settings s;
    int low;
    int high;
    pileup_seed seeds [$];
    int band_cols [6][3];
    int band_count [6];

    function new(stimulus generator);
      gen = generator;
    endfunction

    // Every edge above the largest core, so that each seed takes
    // threshold[h][0]. Phase 0 has the specification's example in bin 6
    // (area 51, threshold 3, shift 4). Phase 1 has the largest area in bin 0,
    // and in bins 1 to 3 the areas 217, 182 and 181, whose products with
    // medians 151, 180 and 181 (32767, 32760 and 32761) carry into pileup
    // bit 10 when rounded. Thresholds of 0 give the negative cases, and of
    // 1 and 2 with shift 8 the cases near zero.
    function isolation_settings settings(int phase);
      int areas [2][ETA_BINS] = '{
        '{27, 45, 63, 13, 99, 77, 51, 121, 5, 35, 143, 19, 87, 111, 69, 153},
        '{255, 217, 182, 181, 129, 101, 75, 201, 33, 163, 7, 251, 155, 93, 49, 233}};
      int thresholds [2][ETA_BINS] = '{
        '{5, 2, 7, 0, 9, 4, 3, 11, 6, 1, 8, 0, 12, 3, 10, 2},
        '{40, 100, 60, 2, 150, 0, 1, 25, 200, 80, 12, 120, 2, 0, 55, 30}};
      isolation_settings settings_out;
      settings_out = new();
      settings_out.seed_threshold = phase == 0 ? 10'd40 : 10'd120;
      settings_out.shift = phase == 0 ? 4'd4 : 4'd8;
      foreach (settings_out.edges[k])
        settings_out.edges[k] = 14'h3fff;
      foreach (settings_out.area[h]) begin
        settings_out.area[h] = 8'(areas[phase][h]);
        settings_out.threshold[h][0] = 8'(thresholds[phase][h]);
        for (int b = 1; b < ET_BINS; b++)
          settings_out.threshold[h][b] = 8'(gen.range(0, 255));
      end
      return settings_out;
    endfunction

    function void start(int lowest);
      low = lowest;
      high = int'(s.seed_threshold);
      seeds.delete();
      foreach (band_count[i])
        band_count[i] = 0;
    endfunction

    // Window in a random band with room, bands 7 rows apart
    function bit place(pileup_seed seed);
      int cols [$];
      int bands [$];
      if (seed.h == 0)
        cols = '{3, 4};
      else if (seed.h == ETA_BINS - 1)
        cols = '{19, 20};
      else
        cols = '{seed.h + 4};
      for (int i = 0; i < 6; i++)
        bands.push_back(i);
      gen.shuffle(bands);
      foreach (bands[i])
        foreach (cols[j]) begin
          bit free;
          free = band_count[bands[i]] < 3;
          for (int k = 0; k < band_count[bands[i]]; k++)
            if (cols[j] - band_cols[bands[i]][k] < 7 && band_cols[bands[i]][k] - cols[j] < 7)
              free = 1'b0;
          if (free) begin
            seed.row = 3 + 7 * bands[i];
            seed.col = cols[j];
            band_cols[bands[i]][band_count[bands[i]]] = cols[j];
            band_count[bands[i]]++;
            return 1'b1;
          end
        end
      return 1'b0;
    endfunction

    // Core and annulus for the case, or 0 when bin h cannot give it at median m.
    // An edge case has A = P + r with r = ceil(E * threshold / 2^shift), so
    // that the seed fails with pileup P and passes with P + 1. P is the
    // truncated pileup, or the rounded one in a quarter of the cases.
    function bit terms(pileup_seed seed, int m);
      int p;
      int truncated;
      int rounded;
      int threshold;
      int base;
      int core_low;
      int core_high;
      int rem_low;
      int rem_high;
      p = m * int'(s.area[seed.h]);
      truncated = p >> 5;
      rounded = (p + 16) >> 5;
      threshold = int'(s.threshold[seed.h][0]);
      core_low = high + 1 + 8 * low;
      core_high = 1023 + 8 * high;
      case (seed.kind)
        EDGE_CASE: begin
          if (threshold == 0)
            return 1'b0;
          base = rounded > truncated && gen.range(0, 3) == 0 ? rounded : truncated;
          rem_low = 40 * low - base > 1 ? 40 * low - base : 1;
          rem_high = 40 * high - base;
          if (rem_high < rem_low)
            return 1'b0;
          if (core_low < (((rem_low - 1) << s.shift) / threshold) + 1)
            core_low = (((rem_low - 1) << s.shift) / threshold) + 1;
          if (core_high > (rem_high << s.shift) / threshold)
            core_high = (rem_high << s.shift) / threshold;
          if (core_high < core_low)
            return 1'b0;
          seed.core = gen.range(core_low, core_high);
          seed.annulus = base + ((seed.core * threshold + (1 << s.shift) - 1) >> s.shift);
        end
        NEAR_ZERO_CASE: begin
          if (threshold == 0 || rounded == truncated || core_low * threshold > (1 << s.shift))
            return 1'b0;
          if (core_high > (1 << s.shift) / threshold)
            core_high = (1 << s.shift) / threshold;
          seed.core = gen.range(core_low, core_high);
          seed.annulus = truncated + 1;
        end
        NEGATIVE_CASE: begin
          if (threshold != 0 || rounded == truncated)
            return 1'b0;
          seed.core = gen.range(core_low, core_high);
          seed.annulus = truncated;
        end
        default: ;
      endcase
      return seed.annulus >= 40 * low && seed.annulus <= 40 * high;
    endfunction

    function bit add(int h, int kind, int m, int core = 0, int annulus = 0);
      pileup_seed seed;
      seed = new();
      seed.h = h;
      seed.kind = kind;
      seed.core = core;
      seed.annulus = annulus;
      if (kind != FIXED_CASE && !terms(seed, m))
        return 1'b0;
      if (!place(seed))
        return 1'b0;
      seeds.push_back(seed);
      return 1'b1;
    endfunction

    // Other seeds of the event, in random bins
    function void fill_seeds(int m, int total);
      for (int attempt = 0; attempt < 40 && seeds.size() < total; attempt++) begin
        int h;
        h = gen.range(0, ETA_BINS - 1);
        void'(add(h, s.threshold[h][0] == 0 ? NEGATIVE_CASE : EDGE_CASE, m));
      end
    endfunction

    // A median for which bin h lands in p mod 32 class c, with room for the annulus
    function int median_for(int h, int c);
      int options [$];
      for (int m = 8; m <= 247; m++)
        if ((m * int'(s.area[h])) % 32 == c && (m * int'(s.area[h])) / 32 + 100 < 40 * high)
          options.push_back(m);
      return options.size() == 0 ? -1 : options[gen.range(0, options.size() - 1)];
    endfunction

    // count towers in [lowest, highest] that add up to total
    function void spread(ref int values [$], input int total, int count, int lowest, int highest);
      int left;
      values.delete();
      for (int i = 0; i < count; i++)
        values.push_back(lowest);
      left = total - count * lowest;
      while (left > 0) begin
        int i;
        int step;
        i = gen.range(0, count - 1);
        if (values[i] < highest) begin
          step = gen.range(1, highest - values[i]);
          if (step > left)
            step = left;
          values[i] += step;
          left -= step;
        end
      end
    endfunction

    // Windows of the planned seeds, then the towers outside them for median m.
    // Returns null when no such event exists. The seeds never carry flag 15,
    // which from release 1.4 on would clear their isolated bit and hide the
    // pileup rule.
    function tower_event build(int m);
      tower_event ev;
      bit in_window [ROWS][COLS];
      int counts [HIST_BINS];
      int values [$];
      int annulus [$];
      int background [$];
      int positions [$];
      int k;
      int fraction;
      int total;
      int below;
      int above;
      int size;
      int first;
      int low_part;
      int high_part;
      bit found;
      ev = gen.blank();
      foreach (in_window[r, c])
        in_window[r][c] = 1'b0;
      foreach (seeds[i]) begin
        int seed_et;
        int seed_low;
        int seed_high;
        seed_low = seeds[i].core - 8 * high > high + 1 ? seeds[i].core - 8 * high : high + 1;
        seed_high = seeds[i].core - 8 * low < 1023 ? seeds[i].core - 8 * low : 1023;
        if (seed_high < seed_low)
          return null;
        seed_et = gen.range(seed_low, seed_high);
        spread(values, seeds[i].core - seed_et, 8, low, high);
        values.push_front(seed_et);
        spread(annulus, seeds[i].annulus, 40, low, high);
        for (int dr = -3; dr <= 3; dr++)
          for (int dc = -3; dc <= 3; dc++) begin
            in_window[seeds[i].row + dr][seeds[i].col + dc] = 1'b1;
            if (dr == 0 && dc == 0) begin
              ev.put(seeds[i].row, seeds[i].col, values.pop_front());
              ev.rows[seeds[i].row][16 * seeds[i].col + 15] = 1'b0;
            end else if (dr >= -1 && dr <= 1 && dc >= -1 && dc <= 1)
              ev.put(seeds[i].row + dr, seeds[i].col + dc, values.pop_back());
            else
              ev.put(seeds[i].row + dr, seeds[i].col + dc, annulus.pop_back());
          end
      end

      // window histogram
      foreach (counts[j])
        counts[j] = 0;
      total = ROWS * COLS;
      foreach (in_window[r, c])
        if (in_window[r][c])
          counts[ev.get(r, c) > 31 ? 31 : ev.get(r, c)]++;
        else
          positions.push_back(COLS * r + c);
      k = m / 8;
      fraction = m % 8;
      below = 0;
      above = 0;
      foreach (counts[j])
        if (j < k)
          below += counts[j];
        else if (j > k)
          above += counts[j];

      // bin k holds size towers and bins 0 to k-1 hold low_part, with
      // 2 low_part <= N < 2 (low_part + size) and the fraction
      // floor(4 (N - 2 low_part) / size)
      found = 1'b0;
      first = (counts[k] > 1 ? counts[k] : 1) + gen.range(0, 40);
      for (int attempt = 0; attempt < 2 && !found; attempt++) begin
        for (size = first; size <= total && !found; size++)
          for (int d = (fraction * size + 3) / 4; 4 * d < (fraction + 1) * size && !found; d++) begin
            low_part = (total - d) / 2;
            high_part = total - low_part - size;
            if ((total - d) % 2 == 0 && low_part >= below && high_part >= above && size >= counts[k] &&
                (k < 31 || high_part == 0) && (low_part == below || k > 0) &&
                (high_part == above || k < high))
              found = 1'b1;
          end
        first = counts[k] > 1 ? counts[k] : 1;
      end
      if (!found)
        return null;
      size--;

      for (int i = below; i < low_part; i++)
        background.push_back(gen.range(0, k - 1));
      for (int i = counts[k]; i < size; i++)
        background.push_back(k < 31 ? k : gen.range(31, high));
      for (int i = above; i < high_part; i++)
        background.push_back(gen.range(k + 1, high));
      gen.shuffle(background);
      foreach (positions[i])
        ev.put(positions[i] / COLS, positions[i] % COLS, background[i]);
      return ev;
    endfunction

    // Plans: phase 0 has seed threshold 40 and shift 4, phase 1 seed
    // threshold 120 and shift 8
    function int plan_count(int phase);
      return phase == 0 ? 10 : 14;
    endfunction

    function bit plan(int phase, int number, ref int m);
      int classes [3] = '{15, 16, 31};
      int options [$];
      int chosen;
      int kind;
      int c;
      bit placed;
      start(phase == 1 && number == 0 ? 31 : 0);
      placed = 1'b1;
      m = -1;
      kind = EDGE_CASE;
      c = -1;
      chosen = -1;
      if (phase == 0)
        case (number)
          0: begin
            m = 20;
            placed = add(6, FIXED_CASE, m, 45, 40);
          end
          1, 2, 3:
            c = classes[number - 1];
          4: begin
            options = '{3, 11};
            kind = NEGATIVE_CASE;
            c = gen.range(16, 31);
          end
          default:
            m = gen.range(8, 150);
        endcase
      else
        case (number)
          0: begin
            m = 252;
            placed = add(0, EDGE_CASE, m) && add(11, EDGE_CASE, m);
          end
          1: begin
            m = 151;
            placed = add(1, EDGE_CASE, m);
          end
          2: begin
            m = 180;
            placed = add(2, EDGE_CASE, m);
          end
          3: begin
            m = 181;
            placed = add(3, NEAR_ZERO_CASE, m);
          end
          4: begin
            options = '{6, 12};
            kind = NEAR_ZERO_CASE;
            c = gen.range(16, 31);
          end
          5, 6, 7:
            c = classes[number - 5];
          8: begin
            options = '{5, 13};
            kind = NEGATIVE_CASE;
            c = gen.range(16, 31);
          end
          default:
            m = gen.range(8, 247);
        endcase

      // a median that puts one bin of the plan in class c
      if (c >= 0) begin
        if (options.size() == 0)
          for (int h = 0; h < ETA_BINS; h++)
            if (s.threshold[h][0] != 0 && s.area[h] % 2 == 1)
              options.push_back(h);
        gen.shuffle(options);
        foreach (options[i])
          if (chosen < 0) begin
            m = median_for(options[i], c);
            if (m >= 0 && add(options[i], kind, m))
              chosen = options[i];
          end
        if (chosen < 0)
          return 1'b0;
      end
      if (!placed)
        return 1'b0;
      fill_seeds(m, 8);
      return 1'b1;
    endfunction

    // Coverage, counted on the candidates that leave the engine
    int event_index = 0;
    int candidates = 0;
    int differing = 0;
    int class_edges [32][2];
    int case_hits [5][2];

    function bit verdict(isolation_terms_t t, int pileup);
      longint remainder;
      remainder = longint'(t.annulus) - longint'(pileup);
      return remainder < 0 || (remainder << t.shift) < longint'(t.core) * t.threshold;
    endfunction

    function bit compare_flips(isolation_terms_t t, longint remainder);
      return remainder >= 1 && ((remainder << t.shift) < longint'(t.core) * t.threshold) !=
                               (((remainder - 1) << t.shift) < longint'(t.core) * t.threshold);
    endfunction

    function void tally(event_t rows, isolation_model other);
      cands_t own;
      cands_t alternative;
      int parity;
      own = gen.model.evaluate(rows, s);
      alternative = other.evaluate(rows, s);
      parity = event_index % 2;
      event_index++;
      foreach (own[i])
        if (own[i] != 0) begin
          isolation_terms_t t;
          bit sensitive;
          int remainder;
          int truncated;
          int rounded;
          t = gen.model.terms[i];
          remainder = int'(t.remainder);
          truncated = t.annulus - pileup_of(t.p, 1'b0);
          rounded = t.annulus - pileup_of(t.p, 1'b1);
          sensitive = verdict(t, t.pileup) != verdict(t, t.pileup + 1) ||
                      (t.pileup > 0 && verdict(t, t.pileup) != verdict(t, t.pileup - 1));
          candidates++;
          if (own[i][25] != alternative[i][25])
            differing++;
          if (sensitive)
            class_edges[t.p % 32][parity]++;
          if (compare_flips(t, remainder) || compare_flips(t, remainder + 1))
            case_hits[0][parity]++;
          if (sensitive && remainder >= -1 && remainder <= 1)
            case_hits[1][parity]++;
          if (rounded < 0 && truncated >= 0 && own[i][25] != alternative[i][25])
            case_hits[2][parity]++;
          if (sensitive && t.p >= 32752 && t.p <= 32767 && t.p % 32 >= 16)
            case_hits[3][parity]++;
          if (sensitive && t.median == 252 && t.area == 255)
            case_hits[4][parity]++;
        end
    endfunction
  endclass

  // Saturated seed run
  // Twelve seeds an event, each in a 7 x 7 window of its own on a grid 7
  // apart. Areas are 0, so no pileup is subtracted, and with shift 4 and
  // threshold 16 a seed passes exactly when its annulus is below its core.
  // Cores lie in 900 to 1100 and seed ETs in 305 to 400, so the core order,
  // which gives the output slot, and the seed order, which gives the lane,
  // are chosen apart.
  localparam int SATURATION_SEEDS = 12;

  class saturation_seed;
    int rank;
    int row;
    int col;
    int core;
    int annulus;
    bit pass;
    bit [2:0] flags;
    bit [2:0] hadronic;
    int window_flags;

    function bit [31:0] candidate(bit saturation);
      candidate = {flags, hadronic, pass && !(saturation && flags[2]), 5'(col), 6'(row), 14'(core)};
    endfunction
  endclass

  class saturation_events;
    stimulus gen;
    isolation_settings s;
    saturation_seed seeds [$];
    int outcome_hits [OUTPUT_CANDS][4][2];
    int rank_hits [SATURATION_SEEDS][4];
    int flag_hits [4][2];

    function new(stimulus generator);
      gen = generator;
      s = new();
      s.seed_threshold = 10'd100;
      s.shift = 4'd4;
      foreach (s.edges[k])
        s.edges[k] = 14'h3fff;
      foreach (s.threshold[h, b])
        s.threshold[h][b] = 8'd16;
    endfunction

    // total spread over the listed towers, none above 100
    function void spread(tower_event ev, int rows [$], int cols [$], int total);
      int values [$];
      foreach (rows[i])
        values.push_back(0);
      while (total > 0) begin
        int i;
        int step;
        i = gen.range(0, rows.size() - 1);
        if (values[i] < 100) begin
          step = gen.range(1, 100 - values[i]);
          if (step > total)
            step = total;
          values[i] += step;
          total -= step;
        end
      end
      foreach (rows[i])
        ev.put(rows[i], cols[i], values[i]);
    endfunction

    // Output slot j of event k gets outcome (j + k / 2) mod 4, where bit 0
    // is the test's verdict and bit 1 flag 15 of the seed, and seed rank
    // (j + 5k) mod 12. Eight events put every outcome in every slot in
    // events of both parities, and sixteen put every outcome on every rank,
    // so on every lane in both of its slots.
    function tower_event build(int number);
      tower_event ev;
      int spots [$];
      int cores [$];
      int ranks [$];
      int spare_ranks [$];
      int row_offset;
      int col_offset;
      ev = gen.blank();
      seeds.delete();
      for (int i = 0; i < 18; i++)
        spots.push_back(i);
      gen.shuffle(spots);
      row_offset = gen.range(0, 6);
      col_offset = gen.range(0, 3);

      // distinct cores, largest first
      while (cores.size() < SATURATION_SEEDS) begin
        int core;
        bit taken;
        core = gen.range(900, 1100);
        taken = 1'b0;
        foreach (cores[i])
          if (cores[i] == core)
            taken = 1'b1;
        if (!taken)
          cores.push_back(core);
      end
      cores.rsort();

      for (int j = 0; j < OUTPUT_CANDS; j++)
        ranks.push_back((j + 5 * number) % SATURATION_SEEDS);
      for (int r = 0; r < SATURATION_SEEDS; r++)
        if ((r - 5 * number % SATURATION_SEEDS + SATURATION_SEEDS) % SATURATION_SEEDS >= OUTPUT_CANDS)
          spare_ranks.push_back(r);
      gen.shuffle(spare_ranks);
      ranks = {ranks, spare_ranks};

      for (int i = 0; i < SATURATION_SEEDS; i++) begin
        saturation_seed seed;
        int outcome;
        int seed_et;
        int near_rows [$];
        int near_cols [$];
        int ring_rows [$];
        int ring_cols [$];
        seed = new();
        seed.rank = ranks[i];
        seed.row = 3 + row_offset + 7 * (spots[i] / 3);
        seed.col = 3 + col_offset + 7 * (spots[i] % 3);
        seed.core = cores[i];
        seed_et = 400 - 8 * seed.rank - gen.range(0, 7);
        outcome = i < OUTPUT_CANDS ? (i + number / 2) % 4 : gen.range(0, 3);
        seed.pass = outcome[0];
        if (seed.pass)
          seed.annulus = gen.range(0, 3) == 0 ? seed.core - 1 : gen.range(0, seed.core - 1);
        else
          seed.annulus = gen.range(0, 3) == 0 ? seed.core : gen.range(seed.core, seed.core + 400);
        seed.flags = {outcome[1], 2'(gen.range(0, 3))};
        seed.hadronic = 3'(gen.range(0, 7));

        for (int dr = -3; dr <= 3; dr++)
          for (int dc = -3; dc <= 3; dc++)
            if (dr >= -1 && dr <= 1 && dc >= -1 && dc <= 1) begin
              if (dr != 0 || dc != 0) begin
                near_rows.push_back(seed.row + dr);
                near_cols.push_back(seed.col + dc);
              end
            end else begin
              ring_rows.push_back(seed.row + dr);
              ring_cols.push_back(seed.col + dc);
            end
        ev.put(seed.row, seed.col, seed_et);
        spread(ev, near_rows, near_cols, seed.core - seed_et);
        spread(ev, ring_rows, ring_cols, seed.annulus);
        ev.rows[seed.row][16 * seed.col + 10 +: 6] = {seed.flags, seed.hadronic};

        // flag 15 on every other tower of the window, on none, or left as drawn
        case (i < OUTPUT_CANDS ? (i + number) % 3 : gen.range(0, 2))
          0:
            for (int dr = -3; dr <= 3; dr++)
              for (int dc = -3; dc <= 3; dc++)
                if (dr != 0 || dc != 0)
                  ev.rows[seed.row + dr][16 * (seed.col + dc) + 15] = 1'b1;
          1:
            for (int dr = -3; dr <= 3; dr++)
              for (int dc = -3; dc <= 3; dc++)
                if (dr != 0 || dc != 0)
                  ev.rows[seed.row + dr][16 * (seed.col + dc) + 15] = 1'b0;
          default: ;
        endcase
        seed.window_flags = 0;
        for (int dr = -3; dr <= 3; dr++)
          for (int dc = -3; dc <= 3; dc++)
            if (dr != 0 || dc != 0)
              seed.window_flags += ev.rows[seed.row + dr][16 * (seed.col + dc) + 15];
        seeds.push_back(seed);
      end
      return ev;
    endfunction

    function cands_t planned_cands(bit saturation);
      cands_t cands;
      foreach (cands[j])
        cands[j] = seeds[j].candidate(saturation);
      return cands;
    endfunction

    // Outcomes and flag cases met by a candidate that left the engine as planned
    function void tally(saturation_seed seed, int slot, int parity);
      int outcome;
      outcome = 2 * seed.flags[2] + seed.pass;
      outcome_hits[slot][outcome][parity]++;
      rank_hits[seed.rank][outcome]++;
      if (seed.flags == 3'b001)
        flag_hits[0][parity]++;
      if (seed.flags == 3'b010)
        flag_hits[1][parity]++;
      if (!seed.flags[2] && seed.pass && seed.window_flags == 48)
        flag_hits[2][parity]++;
      if (seed.flags[2] && seed.pass && seed.window_flags == 0)
        flag_hits[3][parity]++;
    endfunction
  endclass

  task automatic send_event(tower_event ev);
    for (int r = 0; r < ROWS; r++) begin
      stream_row = r;
      drive_row(1'b1, r == 0, ev.rows[r]);
    end
    stream_row = -1;
  endtask

  task automatic send_rows(tower_event ev, int first, int last);
    for (int r = first; r <= last; r++) begin
      stream_row = r;
      drive_row(1'b1, r == first, ev.rows[r]);
    end
    stream_row = -1;
  endtask

  function automatic tower_event stripe_probe();
    tower_event ev;
    ev = gen.stripe_probe();
    if (ev == null) begin
      fail("bench: no stripe probe separates the two phases");
      ev = gen.blank();
    end
    return ev;
  endfunction

  // Summary and verdict
  bit flag_outcomes_required = 1'b0;

  task automatic finish_run();
    idle(2);
    wait_outputs();
    repeat (4)
      @(negedge clk);
    $display("run %s seed %0d: %0d events, %0d words checked, %0d with either setting, %0d dropped, %0d restarts, %0d applies, %0d frozen accesses, flag 15 on %0d seeds passing the test and %0d failing it",
             test_name, seed, events_done, words_checked, either_events, dropped_events, restarts, applies, frozen_accesses,
             flagged_passing, flagged_failing);
    if (SATURATED_SEED_RULE && flag_outcomes_required && (flagged_passing == 0 || flagged_failing == 0))
      fail($sformatf("%s: the isolated bit rule of release 1.4 met %0d flagged seeds passing the test and %0d failing it",
                     test_name, flagged_passing, flagged_failing));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Runs
  task automatic run_workload();
    isolation_settings settings;
    int gap;
    int worst;
    int passed;
    int candidates;
    settings = gen.realistic_settings();
    start_up();
    load(settings);
    wait_settled();
    passed = 0;
    candidates = 0;
    for (int k = 0; k < 120; k++) begin
      tower_event ev;
      cands_t cands;
      ev = gen.realistic();
      cands = gen.model.evaluate(ev.rows, settings);
      foreach (cands[i])
        if (cands[i] != 0) begin
          candidates++;
          passed += cands[i][25];
        end
      send_event(ev);
    end
    idle(1);
    wait_outputs();
    worst = 0;
    for (int i = 1; i < first_words.size(); i++) begin
      gap = first_words[i] - first_words[i - 1];
      if (gap > worst)
        worst = gap;
    end
    if (first_words.size() != 120)
      fail($sformatf("workload: %0d first words for 120 events", first_words.size()));
    $display("workload: %0d of %0d candidates isolated", passed, candidates);
    $display("FIGURE cycles_per_event %0d", worst);
  endtask

  // Seeds in rows 42 to 44 of every event, median high and low in turn
  task automatic run_late_seeds();
    isolation_settings settings;
    int previous_median;
    int sensitive;
    settings = gen.realistic_settings();
    settings.seed_threshold = 10'd20;
    settings.shift = 4'd7;
    foreach (settings.area[h])
      settings.area[h] = 8'(gen.range(150, 200));
    foreach (settings.threshold[h, b])
      settings.threshold[h][b] = 8'(gen.range(15, 40));
    start_up();
    load(settings);
    wait_settled();
    previous_median = -1;
    sensitive = 0;
    for (int k = 0; k < 40; k++) begin
      tower_event ev;
      cands_t own;
      cands_t other;
      bit late;
      int attempt;
      int median;
      attempt = 0;
      do begin
        ev = gen.late_seeds(k % 2 == 0 ? gen.range(8, 14) : gen.range(0, 3));
        own = gen.model.evaluate(ev.rows, settings);
        median = int'(gen.model.median);
        late = 1'b0;
        foreach (gen.model.seed_row[i])
          if (gen.model.seed_row[i] >= 42)
            late = 1'b1;
        attempt++;
      end while ((!late || median == previous_median) && attempt < 20);
      if (!late || median == previous_median)
        fail("bench: no event with late seeds and a new median");

      // does the previous event's median change this one's candidates
      if (previous_median >= 0) begin
        gen.model.median_override = previous_median;
        other = gen.model.evaluate(ev.rows, settings);
        gen.model.median_override = -1;
        if (other != own)
          sensitive++;
      end
      previous_median = median;
      send_event(ev);
    end
    $display("late_seeds: %0d of 39 events change with the previous event's median", sensitive);
  endtask

  // Plateaus, ties, extreme data, eta bins, restarts and extra rows
  task automatic run_contents();
    isolation_settings settings;
    isolation_settings masked;
    tower_event ev;
    tower_event other;
    isolation_settings edge_settings;
    int edges [EDGES] = '{150, 30, 700, 60, 400, 90, 250};
    int power_bits [8] = '{9, 8, 7, 5, 4, 6, 3, 2};
    settings = new();
    settings.seed_threshold = 10'd10;
    settings.shift = 4'd6;
    foreach (settings.edges[k])
      settings.edges[k] = 14'(edges[k]);
    foreach (settings.area[h])
      settings.area[h] = 8'(8 * h + 4);
    foreach (settings.threshold[h, b])
      settings.threshold[h][b] = (h + b) % 2 == 0 ? 8'd255 : 8'd0;
    settings.mask[COLS * 46 + 1] = 1'b1;
    start_up();
    load(settings);
    wait_settled();

    // U, diagonal and anti-diagonal pairs
    send_event(gen.plateaus());
    idle(3);

    // flat 1023, a 1023 block, all zero
    send_event(gen.flat(1023));
    ev = gen.pileup(2);
    ev.fill(10, 20, 5, 15, 1023);
    send_event(ev);
    send_event(gen.flat(0));

    // more maxima than seeds, low seeds with the largest cores
    send_event(gen.maxima());

    // three seeds, five empty slots
    ev = gen.pileup(2);
    gen.cluster(ev, 7, 7, 300);
    gen.cluster(ev, 25, 12, 80);
    gen.cluster(ev, 40, 19, 500);
    send_event(ev);

    // equal seed ET beyond twelve, equal core ET
    send_event(gen.equal_seeds());
    send_event(gen.equal_cores());

    // eta bins at the clamped columns
    for (int turn = 0; turn < 3; turn++)
      send_event(gen.eta_bins(turn));

    // windows ending in T+56 followed by windows starting in T+57 in the same slots
    for (int turn = 0; turn < 4; turn++) begin
      send_event(gen.row_of_seeds(44, turn % 2 == 1));
      send_event(gen.row_of_seeds(3, turn % 2 == 1));
    end

    // up to nine seeds a row
    for (int turn = 0; turn < 6; turn++)
      send_event(gen.dense(turn % 2 == 0));

    // two rows of seeds merged back to back, the later row ranking higher
    for (int lead = 0; lead < 4; lead++)
      for (int next = 1; next < 9; next++)
        for (int raise = 0; raise < 2; raise++) begin
          ev = gen.merge_rows(lead, 9 - next, next, raise == 1);
          void'(gen.model.evaluate(ev.rows, settings));
          if (gen.model.seed_count != lead + 9)
            fail($sformatf("bench: merge event with %0d lead seeds has %0d seeds", lead, gen.model.seed_count));
          send_event(ev);
        end

    // restart during replay of the previous event, at row 20 and at row 47
    ev = gen.realistic();
    send_event(ev);
    other = gen.realistic();
    send_rows(other, 0, 20);
    send_event(gen.realistic());
    other = gen.realistic();
    send_rows(other, 0, 46);
    send_event(gen.realistic());

    // extra rows after row 47, a start without valid, rows with no event open
    ev = gen.realistic();
    send_event(ev);
    for (int i = 0; i < 5; i++)
      drive_row(1'b1, 1'b0, gen.random_row());
    drive_row(1'b0, 1'b1, gen.random_row());
    idle(10);
    ev = gen.realistic();
    send_rows(ev, 0, 10);
    drive_row(1'b0, 1'b1, gen.random_row());
    for (int r = 11; r < ROWS; r++)
      drive_row(1'b1, 1'b0, ev.rows[r]);
    send_event(gen.realistic());

    // cores near edges with high bits, and seed ETs of one bit at each in-row rank
    wait_outputs();
    edge_settings = gen.high_edge_settings();
    load(edge_settings);
    wait_settled();
    for (int turn = 0; turn < EDGES; turn++)
      send_event(gen.edge_cores(edge_settings, turn));
    foreach (power_bits[j])
      send_event(gen.power_row(5 + 5 * j, j, power_bits[j], j < 6 ? j % 3 : 0));

    // every tower masked
    wait_outputs();
    masked = settings.copy();
    masked.mask = '1;
    load(masked);
    wait_settled();
    send_event(gen.realistic());
    send_event(gen.flat(1023));
  endtask

  // Applies in a back-to-back stream
  bit streaming = 1'b0;
  int probe_kind = 0;

  task automatic stream();
    while (streaming)
      send_event(probe_kind == 0 ? gen.pair_probe() : stripe_probe());
  endtask

  task automatic apply_at_row(int row);
    ring_wait_idle();
    while (stream_row != row)
      @(negedge clk);
    ring_drive(1'b0, 1'b1, 1'b0);
    ring_drive(1'b0, 1'b0, 1'b0);
  endtask

  task automatic run_apply_traffic();
    isolation_settings first;
    isolation_settings second;
    int rows [4] = '{20, 46, 1, 33};
    first = gen.pair_settings(1'b0);
    second = gen.pair_settings(1'b1);
    if (!gen.separates(gen.pair_probe(), first, second))
      fail("bench: the pair probe does not separate the two settings");
    start_up();
    load(first);
    wait_settled();
    streaming = 1'b1;
    probe_kind = 0;
    fork
      stream();
    join_none

    // full reloads while the stream runs
    foreach (rows[i]) begin
      ring_wait_idle();
      shift_bits(i % 2 == 0 ? second.to_chain() : first.to_chain(), CHAIN_BITS);
      apply_at_row(rows[i]);
      ring_idle(100);
    end

    // stripe settings, one shift each, applied at every third row
    ring_wait_idle();
    shift_bits(gen.stripe_chain(0), CHAIN_BITS);
    apply_at_row(5);
    probe_kind = 1;
    for (int row = 0; row < ROWS; row += 3) begin
      ring_wait_idle();
      shift_bits(gen.stripe_chain((row / 3) % 2 == 0 ? 1 : 0) >> (CHAIN_BITS - 1), 1);
      apply_at_row(row);
    end
    ring_wait_idle();
    streaming = 1'b0;
    wait_outputs();
    shift_bits(first.to_chain(), CHAIN_BITS);
  endtask

  // Stalls, late rows and restarts while an apply waits
  task automatic run_apply_stall();
    isolation_settings first;
    isolation_settings second;
    tower_event ev;
    int frozen_at;
    int applies_before;
    first = gen.pair_settings(1'b0);
    second = gen.pair_settings(1'b1);
    start_up();
    load(first);
    wait_settled();
    send_event(gen.pair_probe());
    ring_wait_idle();
    shift_bits(second.to_chain(), CHAIN_BITS);

    // stall after row 20: dropped at the wait limit, shifts taken 80 ring cycles after the apply
    ev = gen.pair_probe();
    fork
      begin
        send_rows(ev, 0, 20);
        idle(320);
        for (int r = 21; r < ROWS; r++)
          drive_row(1'b1, 1'b0, ev.rows[r]);
        send_event(gen.pair_probe());
        send_event(gen.pair_probe());
      end
      begin
        while (stream_row != 20)
          @(negedge clk);
        repeat (12)
          @(negedge clk);
        frozen_margin = 50;
        apply();
        frozen_margin = 2;
        frozen_at = apply_at;
        ring_idle(3);
        ring_drive(1'b1, 1'b0, 1'b1);
        ring_idle(5);
        ring_drive(1'b0, 1'b1, 1'b0);
        ring_idle(10);
        ring_drive(1'b1, 1'b1, 1'b0);
        ring_drive(1'b0, 1'b0, 1'b0);
        while (ring_cycle + 1 < frozen_at + FROZEN_LIMIT)
          ring_drive(1'b0, 1'b0, 1'b0);
        shift_bits(first.to_chain(), CHAIN_BITS);
      end
    join
    if (dropped_events != 1)
      fail($sformatf("bench: %0d events dropped by the wait limit, expected 1", dropped_events));

    // rows 46 and 47 come 20 cycles late while the apply waits
    wait_outputs();
    ev = gen.pair_probe();
    fork
      begin
        send_rows(ev, 0, 45);
        idle(20);
        for (int r = 46; r < ROWS; r++)
          drive_row(1'b1, 1'b0, ev.rows[r]);
        send_event(gen.pair_probe());
        send_event(gen.pair_probe());
      end
      begin
        while (stream_row != 10)
          @(negedge clk);
        apply();
      end
    join
    ring_wait_idle();
    shift_bits(second.to_chain(), CHAIN_BITS);

    // repeated early starts, the last event completes before the wait limit
    wait_outputs();
    fork
      begin
        repeat (8) begin
          ev = gen.pair_probe();
          send_rows(ev, 0, gen.range(12, 25));
        end
        send_event(gen.pair_probe());
        send_event(gen.pair_probe());
      end
      begin
        while (stream_row != 10)
          @(negedge clk);
        apply();
      end
    join
    ring_wait_idle();
    shift_bits(first.to_chain(), CHAIN_BITS);

    // repeated early starts past the wait limit, none near it
    wait_outputs();
    fork
      begin
        while (!(pending && cycle > pending_from + 200)) begin
          ev = gen.pair_probe();
          send_rows(ev, 0, gen.range(3, 20));
        end
        while (cycle < pending_from + WAIT_LIMIT - 30)
          send_rows(gen.pair_probe(), 0, 10);
        send_rows(gen.pair_probe(), 0, 38);
        idle(pending_from + WAIT_LIMIT + 24 - cycle);
        send_event(gen.pair_probe());
        send_event(gen.pair_probe());
      end
      begin
        repeat (30)
          @(negedge clk);
        frozen_margin = 50;
        apply();
        frozen_margin = 2;
        frozen_at = apply_at;
        while (ring_cycle + 1 < frozen_at + FROZEN_LIMIT)
          ring_drive(1'b0, 1'b0, 1'b0);
        shift_bits(second.to_chain(), CHAIN_BITS);
      end
    join
    if (dropped_events != 2)
      fail($sformatf("bench: %0d events dropped by the wait limit, expected 2", dropped_events));

    // rows arrive in every cycle across the wait limit, so one is in the
    // input register when the event is dropped, and it is ignored with the rest
    wait_outputs();
    ev = gen.pair_probe();
    applies_before = applies;
    fork
      begin
        send_rows(ev, 0, 20);
        while (applies == applies_before || cycle < pending_from + WAIT_LIMIT - 12)
          idle(1);
        for (int r = 21; r < ROWS; r++)
          drive_row(1'b1, 1'b0, ev.rows[r]);
        send_event(gen.pair_probe());
        send_event(gen.pair_probe());
      end
      begin
        while (stream_row != 20)
          @(negedge clk);
        repeat (12)
          @(negedge clk);
        apply();
      end
    join
    if (dropped_events != 3)
      fail($sformatf("bench: %0d events dropped by the wait limit, expected 3", dropped_events));
  endtask

  // Configure and read back with no traffic, second apply while pending
  task automatic run_config();
    isolation_settings settings [3];
    foreach (settings[i])
      settings[i] = gen.realistic_settings();
    start_up();
    load(settings[0]);
    wait_settled();
    repeat (3)
      send_event(gen.realistic());
    wait_outputs();

    // read back while loading the next one, then apply twice
    shift_bits(settings[1].to_chain(), CHAIN_BITS);
    ring_wait_idle();
    ring_drive(1'b0, 1'b1, 1'b0);
    ring_drive(1'b0, 1'b1, 1'b0);
    ring_drive(1'b1, 1'b0, 1'b1);
    ring_drive(1'b0, 1'b0, 1'b0);

    // first event 12 cycles after the apply edge uses the new settings
    while (cycle < pending_from + 11)
      @(negedge clk);
    repeat (4)
      send_event(gen.realistic());

    // shifts at each ring edge right after an apply, all counted
    repeat (4) begin
      ring_wait_idle();
      frozen_margin = release_edges();
      ring_drive(1'b0, 1'b1, 1'b0);
      repeat (frozen_margin)
        ring_drive(1'b1, 1'b0, 1'(gen.word()));
      ring_drive(1'b0, 1'b0, 1'b0);
      frozen_margin = 2;
      wait_settled();
    end

    // status reads 2 and 24 more, then apply and shift together
    ring_wait_idle();
    shift_bits(settings[2].to_chain(), CHAIN_BITS);
    ring_wait_idle();
    ring_drive(1'b1, 1'b1, 1'b0);
    ring_drive(1'b0, 1'b0, 1'b0);
    repeat (4)
      send_event(gen.realistic());
    ring_wait_idle();
    shift_bits(settings[0].to_chain(), CHAIN_BITS);
    apply();
    wait_settled();
    repeat (2)
      send_event(gen.realistic());
  endtask

  // Settings flip between the stripe phases with one shift
  int phase = 0;

  task automatic flip_phase();
    ring_wait_idle();
    phase = 1 - phase;
    shift_bits(gen.stripe_chain(phase) >> (CHAIN_BITS - 1), 1);
  endtask

  task automatic probe_and_wait();
    send_event(stripe_probe());
    wait_outputs();
  endtask

  // kind 0: core reset, 1: ring reset, 2: both
  task automatic reset_of(int kind);
    case (kind)
      0: core_reset(1'b0);
      1: ring_reset();
      default: core_reset(1'b1);
    endcase
  endtask

  task automatic run_resets(int kind);
    tower_event ev;
    start_up();
    ring_wait_idle();
    shift_bits(gen.stripe_chain(0), CHAIN_BITS);
    apply();
    wait_settled();
    probe_and_wait();

    // handshake with no traffic, reset d core cycles after the apply edge
    for (int d = 0; d <= 44; d += 2) begin
      int applies_before;
      flip_phase();
      applies_before = applies;
      fork
        apply();
      join_none
      while (applies == applies_before)
        @(negedge clk);
      while (cycle < pending_from + d)
        @(negedge clk);
      reset_of(kind);
      idle(gen.range(2, 12));
      wait_settled();
      probe_and_wait();
    end

    // apply at row 10 of a stream, reset around the end of that event
    probe_kind = 1;
    for (int d = -6; d <= 40; d += 4) begin
      int last;
      flip_phase();
      streaming = 1'b1;
      fork
        stream();
      join_none
      ring_wait_idle();
      while (stream_row != 10)
        @(negedge clk);
      last = cycle + 37;
      ring_drive(1'b0, 1'b1, 1'b0);
      ring_drive(1'b0, 1'b0, 1'b0);
      while (cycle < last + d)
        @(negedge clk);
      reset_of(kind);
      repeat (100)
        @(negedge clk);
      streaming = 1'b0;
      wait_settled();
      wait_outputs();
      probe_and_wait();
    end

    // core reset while word 0 or word 1 is at the outputs, with the stream going on
    if (kind != 1)
      for (int i = 0; i < 4; i++) begin
        streaming = 1'b1;
        fork
          stream();
        join_none
        while (!(outputs.size() > 0 && cycle + 1 == outputs[0].last_row + LATENCY + i % 2))
          @(negedge clk);
        reset_of(kind);
        repeat (100)
          @(negedge clk);
        streaming = 1'b0;
        wait_outputs();
      end

    // first accesses after the reset, one cycle early and on time
    if (kind != 1) begin
      ev = stripe_probe();
      reset_of(kind);
      send_event(ev);
      idle(LATENCY + 4);
      reset_of(kind);
      idle(1);
      send_event(ev);
      wait_outputs();
    end
    if (kind != 0) begin
      flip_phase();
      ring_reset();
      ring_drive(1'b0, 1'b1, 1'b0);
      ring_drive(1'b0, 1'b1, 1'b0);
      ring_drive(1'b0, 1'b0, 1'b0);
      wait_settled();
      probe_and_wait();
    end

    // reset in the middle of a shift, which goes on through it
    ring_wait_idle();
    fork
      shift_bits(gen.stripe_chain(phase) ^ {CHAIN_BITS / 8{8'h0f}}, CHAIN_BITS);
      begin
        repeat (1000)
          @(negedge ring_clk);
        reset_of(kind);
      end
    join
    wait_settled();
    probe_and_wait();

    // reset while the core waits for a stalled event
    ring_wait_idle();
    phase = 1 - phase;
    shift_bits(gen.stripe_chain(phase), CHAIN_BITS);
    ev = stripe_probe();
    fork
      begin
        send_rows(ev, 0, 20);
        idle(150);
        for (int r = 21; r < ROWS; r++)
          drive_row(1'b1, 1'b0, ev.rows[r]);
        send_event(stripe_probe());
      end
      begin
        while (stream_row != 20)
          @(negedge clk);
        repeat (6)
          @(negedge clk);
        apply();
        repeat (60)
          @(negedge clk);
        reset_of(kind);
      end
    join
    wait_settled();
    wait_outputs();
    probe_and_wait();

    // reads back status and chain
    ring_wait_idle();
    shift_bits(gen.stripe_chain(1 - phase), CHAIN_BITS);
  endtask

  // Random traffic with reloads and applies at random times
  task automatic run_random();
    isolation_settings settings;
    settings = gen.realistic_settings();
    start_up();
    load(settings);
    wait_settled();
    noisy_idle = 1'b1;
    fork
      begin
        for (int k = 0; k < 400; k++) begin
          tower_event ev;
          int choice;
          ev = gen.realistic();
          choice = gen.range(0, 99);
          if (choice < 6) begin
            tower_event partial;
            partial = gen.realistic();
            send_rows(partial, 0, gen.range(1, 46));
          end
          send_event(ev);
          if (choice >= 90)
            for (int i = gen.range(1, 4); i > 0; i--)
              drive_row(1'b1, 1'b0, gen.random_row());
          if (choice % 4 == 0)
            idle(gen.range(1, 30));
        end
      end
      begin
        repeat (3) begin
          ring_wait_idle();
          shift_bits(gen.realistic_settings().to_chain(), CHAIN_BITS);
          ring_idle(gen.range(0, 300));
          apply();
        end
      end
    join
  endtask

  // Pileup rule at the classes p mod 32 of 15, 16 and 31, on the pass edge,
  // near zero, past the annulus, across the carry into pileup bit 10 and at
  // the largest median and area, each in events of both parities. Every plan
  // is sent twice, in the order a b b a, so that it falls on both parities.
  task automatic run_pileup_rounding();
    pileup_events plans;
    isolation_model other;
    string case_names [5] = '{"on the edge", "near zero", "negative only when rounded",
                              "carry into pileup bit 10", "m 252 and area 255"};
    int required [3] = '{15, 16, 31};
    string line;
    int edge_classes;
    plans = new(gen);
    other = new();
    other.rounding = !PILEUP_ROUNDING_RULE;
    start_up();
    for (int phase = 0; phase < 2; phase++) begin
      int order [$];
      wait_outputs();
      plans.s = plans.settings(phase);
      load(plans.s);
      wait_settled();
      for (int i = 0; i < plans.plan_count(phase); i += 2)
        if (i + 1 < plans.plan_count(phase))
          order = {order, i, i + 1, i + 1, i};
        else
          order = {order, i, i};
      foreach (order[i]) begin
        tower_event ev;
        int m;
        ev = null;
        for (int attempt = 0; attempt < 20 && ev == null; attempt++)
          if (plans.plan(phase, order[i], m))
            ev = plans.build(m);
        if (ev == null) begin
          fail($sformatf("bench: plan %0d of phase %0d cannot be built", order[i], phase));
          continue;
        end

        // the towers must give what was planned
        void'(gen.model.evaluate(ev.rows, plans.s));
        if (int'(gen.model.median) != m || gen.model.seed_count != plans.seeds.size())
          fail($sformatf("bench: plan %0d of phase %0d gives median %0d and %0d seeds, planned %0d and %0d",
                         order[i], phase, gen.model.median, gen.model.seed_count, m, plans.seeds.size()));
        foreach (plans.seeds[j]) begin
          bit seen;
          seen = 1'b0;
          foreach (gen.model.cands[n])
            if (gen.model.cands[n] != 0 && int'(gen.model.cands[n][19:14]) == plans.seeds[j].row &&
                int'(gen.model.cands[n][24:20]) == plans.seeds[j].col &&
                gen.model.terms[n].core == plans.seeds[j].core &&
                gen.model.terms[n].annulus == plans.seeds[j].annulus)
              seen = 1'b1;
          if (!seen)
            fail($sformatf("bench: plan %0d of phase %0d misses its seed at row %0d column %0d", order[i], phase,
                           plans.seeds[j].row, plans.seeds[j].col));
        end
        plans.tally(ev.rows, other);
        send_event(ev);
      end
    end

    // coverage, then every case must have been hit in both parities
    edge_classes = 0;
    foreach (plans.class_edges[c])
      if (plans.class_edges[c][0] + plans.class_edges[c][1] > 0)
        edge_classes++;
    line = "";
    foreach (required[i]) begin
      if (i > 0)
        line = {line, ", "};
      line = {line, $sformatf("%0d+%0d", plans.class_edges[required[i]][0], plans.class_edges[required[i]][1])};
    end
    $display("pileup_rounding coverage (even+odd events): p mod 32 of 15, 16, 31 on the edge %s; %0d of 32 classes on the edge",
             line, edge_classes);
    line = "";
    foreach (case_names[k]) begin
      if (k > 0)
        line = {line, ", "};
      line = {line, $sformatf("%s %0d+%0d", case_names[k], plans.case_hits[k][0], plans.case_hits[k][1])};
    end
    $display("pileup_rounding coverage (even+odd events): %s; %0d of %0d verdicts differ between the rules", line,
             plans.differing, plans.candidates);
    for (int parity = 0; parity < 2; parity++) begin
      foreach (required[i])
        if (plans.class_edges[required[i]][parity] == 0)
          fail($sformatf("pileup_rounding: p mod 32 = %0d not hit on the edge in parity %0d", required[i], parity));
      foreach (case_names[k])
        if (plans.case_hits[k][parity] == 0)
          fail($sformatf("pileup_rounding: case %s not hit in parity %0d", case_names[k], parity));
    end
    if (plans.differing == 0)
      fail("pileup_rounding: no verdict differs between the rules");
  endtask

  // Flagged and unflagged seeds that pass and fail the test in every output
  // slot, in events of both parities sent back to back. The candidates are
  // compared with the plan as well as with the model, so that the run does
  // not rest on the model's rule alone.
  task automatic run_saturated_seed();
    saturation_events plans;
    saturation_seed planned [$];
    cands_t expected [$];
    string outcome_names [4] = '{"unflagged failing", "unflagged passing", "flagged failing", "flagged passing"};
    string flag_names [4] = '{"flag 13 alone", "flag 14 alone", "flag 15 on every other tower of a passing seed",
                              "flag 15 on a passing seed alone"};
    string line;
    int events;
    int ranks_met;
    plans = new(gen);
    events = 16;
    start_up();
    load(plans.s);
    wait_settled();
    observed_words.delete();
    recording = 1'b1;
    for (int k = 0; k < events; k++) begin
      tower_event ev;
      cands_t cands;
      ev = plans.build(k);
      expected.push_back(plans.planned_cands(SATURATED_SEED_RULE));
      for (int j = 0; j < OUTPUT_CANDS; j++)
        planned.push_back(plans.seeds[j]);
      cands = gen.model.evaluate(ev.rows, plans.s);
      if (cands != expected[k] || gen.model.seed_count != SATURATION_SEEDS)
        fail($sformatf("bench: event %0d of saturated_seed gives other candidates in the model than planned", k));
      foreach (plans.seeds[i])
        if (gen.model.seed_row[plans.seeds[i].rank] != plans.seeds[i].row ||
            gen.model.seed_col[plans.seeds[i].rank] != plans.seeds[i].col)
          fail($sformatf("bench: event %0d of saturated_seed ranks its seeds otherwise than planned", k));
      send_event(ev);
    end
    wait_outputs();
    recording = 1'b0;

    // the device against the plan, candidate by candidate
    if (observed_words.size() != 2 * events)
      fail($sformatf("saturated_seed: %0d output words for %0d events", observed_words.size(), events));
    for (int k = 0; k < events && 2 * k + 1 < observed_words.size(); k++)
      for (int j = 0; j < OUTPUT_CANDS; j++) begin
        bit [31:0] got;
        saturation_seed seed;
        got = observed_words[2 * k + j / 4][32 * (j % 4) +: 32];
        seed = planned[OUTPUT_CANDS * k + j];
        if (got == expected[k][j])
          plans.tally(seed, j, k % 2);
        else
          fail($sformatf("saturated_seed: event %0d slot %0d (row %0d column %0d, flags %b, test %s) has isolated %0d, expected %0d%s",
                         k, j, seed.row, seed.col, seed.flags, seed.pass ? "passed" : "failed", got[25],
                         expected[k][j][25], got[24:0] == expected[k][j][24:0] && got[31:26] == expected[k][j][31:26] ?
                         "" : $sformatf(", candidate %h instead of %h", got, expected[k][j])));
      end

    // coverage, every outcome in every slot and both parities
    foreach (outcome_names[m]) begin
      line = "";
      for (int j = 0; j < OUTPUT_CANDS; j++)
        line = {line, $sformatf(" %0d+%0d", plans.outcome_hits[j][m][0], plans.outcome_hits[j][m][1])};
      $display("saturated_seed coverage (even+odd events): %s in slots 0 to 7:%s", outcome_names[m], line);
      for (int j = 0; j < OUTPUT_CANDS; j++)
        for (int parity = 0; parity < 2; parity++)
          if (plans.outcome_hits[j][m][parity] == 0)
            fail($sformatf("saturated_seed: %s not met in slot %0d in parity %0d", outcome_names[m], j, parity));
    end
    ranks_met = 0;
    foreach (plans.rank_hits[r])
      if (plans.rank_hits[r][0] > 0 && plans.rank_hits[r][1] > 0 && plans.rank_hits[r][2] > 0 &&
          plans.rank_hits[r][3] > 0)
        ranks_met++;
    if (ranks_met != SATURATION_SEEDS)
      fail($sformatf("saturated_seed: only %0d of %0d seed ranks met every outcome", ranks_met, SATURATION_SEEDS));
    line = $sformatf("%0d of %0d seed ranks (every lane in both slots) with every outcome, ", ranks_met,
                     SATURATION_SEEDS);
    foreach (flag_names[m]) begin
      if (m > 0)
        line = {line, ", "};
      line = {line, $sformatf("%s %0d+%0d", flag_names[m], plans.flag_hits[m][0], plans.flag_hits[m][1])};
      if (plans.flag_hits[m][0] + plans.flag_hits[m][1] == 0)
        fail($sformatf("saturated_seed: case %s not met", flag_names[m]));
    end
    $display("saturated_seed coverage (even+odd events): %s", line);
  endtask

  // Main
  initial begin
    int misses;
    isolation_settings zero_settings;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    gen = new(seed);
    zero_settings = new();
    versions.push_back(zero_settings);
    version_images.push_back('0);
    current = '{0};
    $display("pileup rule: %s", pileup_rule_name(PILEUP_ROUNDING_RULE));
    $display("isolated bit rule: %s", isolated_rule_name(SATURATED_SEED_RULE));

    misses = check_examples();
    if (misses != 0)
      fail($sformatf("reference model misses %0d worked examples", misses));

    case (test_name)
      "workload": begin
        watchdog_us = 200.0;
        flag_outcomes_required = 1'b1;
        run_workload();
      end
      "late_seeds": begin
        watchdog_us = 200.0;
        flag_outcomes_required = 1'b1;
        run_late_seeds();
      end
      "contents": begin
        watchdog_us = 300.0;
        run_contents();
      end
      "apply_traffic": begin
        watchdog_us = 700.0;
        run_apply_traffic();
      end
      "apply_stall": begin
        watchdog_us = 700.0;
        run_apply_stall();
      end
      "config": begin
        watchdog_us = 700.0;
        run_config();
      end
      "reset_core": begin
        watchdog_us = 500.0;
        run_resets(0);
      end
      "reset_ring": begin
        watchdog_us = 500.0;
        run_resets(1);
      end
      "reset_both": begin
        watchdog_us = 500.0;
        run_resets(2);
      end
      "random": begin
        watchdog_us = 500.0;
        flag_outcomes_required = 1'b1;
        run_random();
      end
      "pileup_rounding": begin
        watchdog_us = 400.0;
        run_pileup_rounding();
      end
      "saturated_seed": begin
        watchdog_us = 200.0;
        flag_outcomes_required = 1'b1;
        run_saturated_seed();
      end
      default:
        fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
