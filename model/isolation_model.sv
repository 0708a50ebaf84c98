// Reference model of the isolation engine's event function and chain layout
package isolation_model_pkg;

  localparam int ROWS = 48;
  localparam int COLS = 24;
  localparam int EDGES = 7;
  localparam int ETA_BINS = 16;
  localparam int ET_BINS = 8;
  localparam int HIST_BINS = 32;
  localparam int OUTPUT_CANDS = 8;

  // Chain layout
  localparam int CHAIN_BITS = 2424;
  localparam int MASK_LSB = 8;
  localparam int SEED_THRESHOLD_LSB = 1160;
  localparam int SHIFT_LSB = 1170;
  localparam int EDGE_LSB = 1174;
  localparam int AREA_LSB = 1272;
  localparam int THRESHOLD_LSB = 1400;

  typedef bit [CHAIN_BITS-1:0] chain_t;
  typedef bit [COLS*16-1:0] row_t;
  typedef row_t event_t [ROWS];
  typedef bit [31:0] cands_t [OUTPUT_CANDS];

  // Pileup rule: release 1.1 rounds the pileup to nearest, half up, and
  // release 1.0 truncates it
`ifdef PILEUP_ROUNDING
  localparam bit PILEUP_ROUNDING_RULE = 1'b1;
`else
  localparam bit PILEUP_ROUNDING_RULE = 1'b0;
`endif

  function automatic string pileup_rule_name(bit rounding);
    return rounding ? "release 1.1, pileup (p + 16) >> 5" : "release 1.0, pileup p >> 5";
  endfunction

  // Isolated bit: release 1.4 clears it on a seed whose tower has flag bit
  // 15 (full-scale ET), and earlier releases report the test alone
`ifdef SATURATED_SEED
  localparam bit SATURATED_SEED_RULE = 1'b1;
`else
  localparam bit SATURATED_SEED_RULE = 1'b0;
`endif

  function automatic string isolated_rule_name(bit saturation);
    return saturation ? "release 1.4, pass and not flag 15 of the seed" : "releases 1.0 to 1.3, pass";
  endfunction

  // p = m * area[h] has 5 fraction bits
  function automatic int pileup_of(int p, bit rounding);
    return rounding ? (p + 16) >> 5 : p >> 5;
  endfunction

  // Terms of one candidate's isolation test
  typedef struct {
    int median;
    int area;
    int threshold;
    int shift;
    int core;
    int annulus;
    int p;
    int pileup;
    longint remainder;
    bit pass;
    bit saturated;
  } isolation_terms_t;

  class isolation_settings;
    bit [ROWS*COLS-1:0] mask;
    bit [9:0] seed_threshold;
    bit [3:0] shift;
    bit [13:0] edges [EDGES];
    bit [7:0] area [ETA_BINS];
    bit [7:0] threshold [ETA_BINS][ET_BINS];

    function chain_t to_chain(bit [7:0] status = 8'd0);
      chain_t image;
      image = '0;
      image[7:0] = status;
      image[MASK_LSB +: ROWS * COLS] = mask;
      image[SEED_THRESHOLD_LSB +: 10] = seed_threshold;
      image[SHIFT_LSB +: 4] = shift;
      for (int k = 0; k < EDGES; k++)
        image[EDGE_LSB + 14 * k +: 14] = edges[k];
      for (int h = 0; h < ETA_BINS; h++) begin
        image[AREA_LSB + 8 * h +: 8] = area[h];
        for (int b = 0; b < ET_BINS; b++)
          image[THRESHOLD_LSB + 64 * h + 8 * b +: 8] = threshold[h][b];
      end
      return image;
    endfunction

    function void from_chain(chain_t image);
      mask = image[MASK_LSB +: ROWS * COLS];
      seed_threshold = image[SEED_THRESHOLD_LSB +: 10];
      shift = image[SHIFT_LSB +: 4];
      for (int k = 0; k < EDGES; k++)
        edges[k] = image[EDGE_LSB + 14 * k +: 14];
      for (int h = 0; h < ETA_BINS; h++) begin
        area[h] = image[AREA_LSB + 8 * h +: 8];
        for (int b = 0; b < ET_BINS; b++)
          threshold[h][b] = image[THRESHOLD_LSB + 64 * h + 8 * b +: 8];
      end
    endfunction

    function isolation_settings copy();
      copy = new();
      copy.from_chain(to_chain());
    endfunction
  endclass

  class isolation_model;
    int lanes;
    bit rounding = PILEUP_ROUNDING_RULE;
    bit saturation = SATURATED_SEED_RULE;

    // Last event and its results, kept for tests and debugging
    event_t towers;
    isolation_settings s;
    bit [7:0] median;
    int median_override = -1;
    int seed_count;
    int seed_row [$];
    int seed_col [$];
    cands_t cands;
    isolation_terms_t terms [OUTPUT_CANDS];
    isolation_terms_t last_terms;

    function new(int lane_count = 6);
      lanes = lane_count;
    endfunction

    function int tower_et(int r, int c);
      if (s.mask[COLS * r + c])
        return 0;
      return int'(towers[r][16 * c +: 10]);
    endfunction

    function bit [7:0] median_of();
      int counts [HIST_BINS];
      int total;
      int below;
      int k;
      foreach (counts[i])
        counts[i] = 0;
      total = 0;
      for (int r = 0; r < ROWS; r++)
        for (int c = 0; c < COLS; c++)
          if (!s.mask[COLS * r + c]) begin
            int et;
            et = int'(towers[r][16 * c +: 10]);
            counts[et > 31 ? 31 : et]++;
            total++;
          end
      if (total == 0)
        return 8'd0;

      // smallest k with 2 C(k) > N, below = C(k-1)
      below = 0;
      k = 0;
      while (2 * (below + counts[k]) <= total) begin
        below += counts[k];
        k++;
      end
      return 8'(8 * k + (8 * (total - 2 * below)) / (2 * counts[k]));
    endfunction

    function bit is_seed(int r, int c);
      int et;
      et = tower_et(r, c);
      if (et <= s.seed_threshold)
        return 0;
      if (et <= tower_et(r - 1, c - 1) || et <= tower_et(r - 1, c) ||
          et <= tower_et(r - 1, c + 1) || et <= tower_et(r, c - 1))
        return 0;
      if (et < tower_et(r, c + 1) || et < tower_et(r + 1, c - 1) ||
          et < tower_et(r + 1, c) || et < tower_et(r + 1, c + 1))
        return 0;
      return 1;
    endfunction

    function bit [31:0] candidate(int r0, int c0);
      int core;
      int annulus;
      int h;
      int b;
      int p;
      longint remainder;
      longint left;
      longint right;
      bit pass;
      core = 0;
      annulus = 0;
      for (int r = r0 - 3; r <= r0 + 3; r++)
        for (int c = c0 - 3; c <= c0 + 3; c++)
          if (r >= r0 - 1 && r <= r0 + 1 && c >= c0 - 1 && c <= c0 + 1)
            core += tower_et(r, c);
          else
            annulus += tower_et(r, c);

      h = c0 - 4;
      if (h < 0)
        h = 0;
      if (h > ETA_BINS - 1)
        h = ETA_BINS - 1;
      b = 0;
      for (int k = 0; k < EDGES; k++)
        if (core >= s.edges[k])
          b++;

      p = median * s.area[h];
      remainder = longint'(annulus) - longint'(pileup_of(p, rounding));
      left = remainder << s.shift;
      right = longint'(core) * s.threshold[h][b];
      pass = remainder < 0 || left < right;

      last_terms.median = int'(median);
      last_terms.area = int'(s.area[h]);
      last_terms.threshold = int'(s.threshold[h][b]);
      last_terms.shift = int'(s.shift);
      last_terms.core = core;
      last_terms.annulus = annulus;
      last_terms.p = p;
      last_terms.pileup = pileup_of(p, rounding);
      last_terms.remainder = remainder;
      last_terms.pass = pass;
      last_terms.saturated = towers[r0][16 * c0 + 15];

      candidate = '0;
      candidate[13:0] = 14'(core);
      candidate[19:14] = 6'(r0);
      candidate[24:20] = 5'(c0);
      candidate[25] = pass && !(saturation && last_terms.saturated);
      candidate[31:26] = towers[r0][16 * c0 + 10 +: 6];
    endfunction

    // Ranking key: larger first, then lower row and column
    static function bit ranks_before(int et_a, int pos_a, int et_b, int pos_b);
      return et_a > et_b || (et_a == et_b && pos_a < pos_b);
    endfunction

    function cands_t evaluate(event_t event_towers, isolation_settings settings);
      int seed_et [$];
      bit [31:0] found [$];
      isolation_terms_t found_terms [$];
      bit [31:0] swap;
      isolation_terms_t swap_terms;

      towers = event_towers;
      s = settings;
      median = median_override < 0 ? median_of() : 8'(median_override);

      // seeds in row order, then a stable sort by seed ET
      seed_row.delete();
      seed_col.delete();
      for (int r = 3; r <= 44; r++)
        for (int c = 3; c <= 20; c++)
          if (is_seed(r, c)) begin
            seed_row.push_back(r);
            seed_col.push_back(c);
            seed_et.push_back(tower_et(r, c));
          end
      seed_count = seed_row.size();
      for (int i = 1; i < seed_count; i++)
        for (int j = i; j > 0 && seed_et[j] > seed_et[j - 1]; j--) begin
          int t;
          t = seed_et[j];
          seed_et[j] = seed_et[j - 1];
          seed_et[j - 1] = t;
          t = seed_row[j];
          seed_row[j] = seed_row[j - 1];
          seed_row[j - 1] = t;
          t = seed_col[j];
          seed_col[j] = seed_col[j - 1];
          seed_col[j - 1] = t;
        end
      while (seed_row.size() > 2 * lanes) begin
        void'(seed_row.pop_back());
        void'(seed_col.pop_back());
      end

      // candidates by core ET, then row and column
      foreach (seed_row[i]) begin
        found.push_back(candidate(seed_row[i], seed_col[i]));
        found_terms.push_back(last_terms);
      end
      for (int i = 1; i < found.size(); i++)
        for (int j = i; j > 0; j--) begin
          if (!ranks_before(int'(found[j][13:0]), int'({found[j][19:14], found[j][24:20]}),
                            int'(found[j - 1][13:0]), int'({found[j - 1][19:14], found[j - 1][24:20]})))
            break;
          swap = found[j];
          found[j] = found[j - 1];
          found[j - 1] = swap;
          swap_terms = found_terms[j];
          found_terms[j] = found_terms[j - 1];
          found_terms[j - 1] = swap_terms;
        end

      foreach (cands[i]) begin
        cands[i] = i < found.size() ? found[i] : 32'd0;
        terms[i] = i < found.size() ? found_terms[i] : '{default: 0};
      end
      return cands;
    endfunction
  endclass

  function automatic bit [127:0] output_word(cands_t cands, int word);
    bit [127:0] data;
    for (int i = 0; i < 4; i++)
      data[32 * i +: 32] = cands[4 * word + i];
    return data;
  endfunction

  // Worked examples of the specification, returns the number of misses
  function automatic int check_examples();
    isolation_model model;
    isolation_settings s;
    event_t towers;
    cands_t cands;
    int misses;
    int background;
    int shifts [3] = '{7, 8, 8};
    int thresholds [3] = '{26, 52, 26};
    bit passes [3] = '{1, 1, 0};
    bit [2:0] seed_flags [4] = '{3'b100, 3'b111, 3'b011, 3'b000};
    bit flagged_passes [4];

    model = new();
    misses = 0;

    // one unmasked tower of ET 5
    s = new();
    s.mask = '1;
    s.mask[COLS * 20 + 10] = 0;
    foreach (towers[r])
      towers[r] = '0;
    towers[20][16 * 10 +: 10] = 10'd5;
    void'(model.evaluate(towers, s));
    if (model.median != 8'd44) begin
      $display("model example: median %0d, expected 44", model.median);
      misses++;
    end

    // E = 200, A = 30 and no pileup (area 0) against shift and threshold
    s = new();
    s.seed_threshold = 10'd100;
    foreach (towers[r])
      towers[r] = '0;
    towers[10][16 * 10 +: 10] = 10'd200;
    towers[10][16 * 13 +: 10] = 10'd30;
    for (int i = 0; i < 3; i++) begin
      s.shift = 4'(shifts[i]);
      foreach (s.threshold[6][b])
        s.threshold[6][b] = 8'(thresholds[i]);
      cands = model.evaluate(towers, s);
      if (model.seed_count != 1 || cands[0][13:0] != 200 || cands[0][25] != passes[i]) begin
        $display("model example: shift %0d threshold %0d gives %h", shifts[i], thresholds[i], cands[0]);
        misses++;
      end
    end

    // seed flags under both isolated bit rules
    for (int rule = 0; rule < 2; rule++) begin
      model.saturation = 1'(rule);
      flagged_passes = '{rule == 0, rule == 0, 1'b1, 1'b1};
      s.shift = 4'd7;
      foreach (s.threshold[6][b])
        s.threshold[6][b] = 8'd26;
      towers[11][16 * 10 + 15] = 1'b1;
      towers[10][16 * 13 + 15] = 1'b1;
      foreach (seed_flags[i]) begin
        towers[10][16 * 10 + 13 +: 3] = seed_flags[i];
        cands = model.evaluate(towers, s);
        if (model.seed_count != 1 || cands[0][25] != flagged_passes[i] || cands[0][31:29] != seed_flags[i]) begin
          $display("model example: %s, seed flags %b gives %h", isolated_rule_name(1'(rule)), seed_flags[i],
                   cands[0]);
          misses++;
        end
      end

      // a failing seed stays failing with the flag
      s.shift = 4'd8;
      towers[10][16 * 10 + 13 +: 3] = 3'b100;
      cands = model.evaluate(towers, s);
      if (cands[0][25] != 1'b0 || model.terms[0].pass || !model.terms[0].saturated) begin
        $display("model example: %s, failing flagged seed gives %h", isolated_rule_name(1'(rule)), cands[0]);
        misses++;
      end
    end
    model.saturation = SATURATED_SEED_RULE;

    // m = 20, area 51, E = 45, A = 40, shift 4 and threshold 3, on the
    // rounding boundary: p = 1020, pileup 31 and rem 9 fail when truncated,
    // pileup 32 and rem 8 pass when rounded
    s = new();
    s.seed_threshold = 10'd40;
    s.shift = 4'd4;
    s.area[6] = 8'd51;
    foreach (s.threshold[6][b])
      s.threshold[6][b] = 8'd3;
    foreach (towers[r])
      towers[r] = '0;
    background = 0;
    for (int r = 0; r < ROWS; r++)
      for (int c = 0; c < COLS; c++)
        if (r < 7 || r > 13 || c < 7 || c > 13) begin
          towers[r][16 * c +: 10] = background < 478 ? 10'd0 : background < 578 ? 10'd2 : 10'd3;
          background++;
        end else if (r < 9 || r > 11 || c < 9 || c > 11)
          towers[r][16 * c +: 10] = 10'd1;
    towers[10][16 * 10 +: 10] = 10'd45;
    for (int rule = 0; rule < 2; rule++) begin
      model.rounding = 1'(rule);
      cands = model.evaluate(towers, s);
      if (model.median != 8'd20 || model.seed_count != 1 || model.terms[0].core != 45 ||
          model.terms[0].annulus != 40 || model.terms[0].pileup != 31 + rule ||
          model.terms[0].remainder != 9 - rule || cands[0][25] != 1'(rule)) begin
        $display("model example: %s, m %0d, E %0d, A %0d, pileup %0d, isolated %0d", pileup_rule_name(1'(rule)),
                 model.median, model.terms[0].core, model.terms[0].annulus, model.terms[0].pileup, cands[0][25]);
        misses++;
      end
    end
    model.rounding = PILEUP_ROUNDING_RULE;

    // the largest pileup fits 11 bits, and rounding carries into bit 10
    if (pileup_of(255 * 255, 1'b1) != 2032 || pileup_of(180 * 182, 1'b0) != 1023 ||
        pileup_of(180 * 182, 1'b1) != 1024) begin
      $display("model example: pileup of 255 x 255 is %0d", pileup_of(255 * 255, 1'b1));
      misses++;
    end

    // U of seven towers at 40
    s = new();
    foreach (towers[r])
      towers[r] = '0;
    for (int r = 20; r <= 22; r++) begin
      towers[r][16 * 8 +: 10] = 10'd40;
      towers[r][16 * 10 +: 10] = 10'd40;
    end
    towers[22][16 * 9 +: 10] = 10'd40;
    void'(model.evaluate(towers, s));
    if (model.seed_count != 2 || model.seed_row[0] != 20 || model.seed_col[0] != 8 ||
        model.seed_col[1] != 10) begin
      $display("model example: U shape gives %0d seeds", model.seed_count);
      misses++;
    end

    // every tower at 1023
    foreach (towers[r])
      for (int c = 0; c < COLS; c++)
        towers[r][16 * c +: 10] = 10'd1023;
    cands = model.evaluate(towers, s);
    if (model.seed_count != 0 || cands[0] != 0 || model.median != 8'd252) begin
      $display("model example: flat 1023 gives %0d seeds, median %0d", model.seed_count, model.median);
      misses++;
    end

    return misses;
  endfunction

endpackage
