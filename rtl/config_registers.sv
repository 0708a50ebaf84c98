// Core settings copy
//
// We serve the ring's request in two steps that follow the events. Step 1
// copies the masks and the seed threshold into the active settings, and the
// tables, edges and shift into a staging copy, at an event boundary, or after
// 256 cycles with an abort of the open event. Step 2 moves the staging copy to
// the active tables once no dispatch is pending, and then we acknowledge.
module config_registers
  import isolation_pkg::*;
(
  input  logic                                                 clk,
  input  logic                                                 rst_n,
  input  logic                                                 test_mode,
  input  logic                                                 ring_req,
  input  logic [CHAIN_BITS-1:0]                                chain,
  output logic                                                 core_ack,
  input  logic                                                 mask_boundary,
  input  logic                                                 last_row_in,
  output logic                                                 abort,
  output logic [MASK_BITS-1:0]                                 mask,
  output logic [ET_BITS-1:0]                                   seed_threshold,
  output logic [ETA_BINS-1:0][AREA_BITS-1:0]                   area_table,
  output logic [ETA_BINS-1:0][ET_BINS-1:0][THRESHOLD_BITS-1:0] threshold_table,
  output logic [EDGE_COUNT-1:0][EDGE_BITS-1:0]                 edge_table,
  output logic [SHIFT_BITS-1:0]                                shift
);

  localparam int WAIT_BITS = $clog2(APPLY_WAIT_LIMIT);
  localparam int PENDING_CYCLES = DISPATCH_AT - 1;
  localparam int PENDING_BITS = $clog2(PENDING_CYCLES + 1);
  localparam int TABLE_LSB = SHIFT_LSB;
  localparam int TABLE_BITS = CHAIN_BITS - SHIFT_LSB;

  // Request from the ring
  logic request_seen;

  sync_cell u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_req),
    .q     (request_seen)
  );

  // Dispatch window, T+1 to T+7
  logic [PENDING_BITS-1:0] pending_count;
  logic dispatch_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pending_count <= '0;
    else if (last_row_in)
      pending_count <= PENDING_BITS'(PENDING_CYCLES);
    else if (pending_count != '0)
      pending_count <= pending_count - 1'b1;
  end

  assign dispatch_pending = last_row_in || pending_count != '0;

  // Copy steps
  logic waiting;
  logic staged;
  logic idle;
  logic [WAIT_BITS-1:0] wait_count;
  logic wait_over;
  logic take_step1;
  logic take_step2;

  assign idle = !waiting && !staged && !core_ack;
  assign wait_over = wait_count == '1;
  assign take_step1 = waiting && request_seen && (mask_boundary || wait_over);
  assign take_step2 = staged && !dispatch_pending;

  // The abort is left unregistered because it must stay low when the event
  // closes by itself in the same cycle.
  assign abort = waiting && request_seen && wait_over && !mask_boundary;

  // All ones in the 257th cycle with the request seen
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      wait_count <= '0;
    else if (waiting)
      wait_count <= wait_count + 1'b1;
    else
      wait_count <= '0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      staged <= 1'b0;
      core_ack <= 1'b0;
    end else begin
      if (idle && request_seen)
        waiting <= 1'b1;
      else if (waiting && (!request_seen || take_step1))
        waiting <= 1'b0;

      if (take_step1)
        staged <= 1'b1;
      else if (take_step2)
        staged <= 1'b0;

      if (take_step2)
        core_ack <= 1'b1;
      else if (core_ack && !request_seen)
        core_ack <= 1'b0;
    end
  end

  // Clock gates
  logic step1_clk;
  logic step2_clk;

  clock_gate u_step1_gate (
    .clk       (clk),
    .enable    (take_step1),
    .test_mode (test_mode),
    .gclk      (step1_clk)
  );

  clock_gate u_step2_gate (
    .clk       (clk),
    .enable    (take_step2),
    .test_mode (test_mode),
    .gclk      (step2_clk)
  );

  // Step 1, masks, seed threshold and staging copy
  //
  // The chain is sampled without a synchronizer. It has been frozen since the
  // ring raised its request, at least three core cycles before this edge, and
  // the constraints bound the path to one core period.
  logic [TABLE_BITS-1:0] staging;

  always_ff @(posedge step1_clk or negedge rst_n) begin
    if (!rst_n) begin
      mask <= '0;
      seed_threshold <= '0;
      staging <= '0;
    end else begin
      mask <= chain[MASK_LSB +: MASK_BITS];
      seed_threshold <= chain[SEED_THRESHOLD_LSB +: ET_BITS];
      staging <= chain[TABLE_LSB +: TABLE_BITS];
    end
  end

  // Step 2, active tables
  always_ff @(posedge step2_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift <= '0;
      edge_table <= '0;
      area_table <= '0;
      threshold_table <= '0;
    end else begin
      shift <= staging[SHIFT_LSB - TABLE_LSB +: SHIFT_BITS];
      edge_table <= staging[EDGE_LSB - TABLE_LSB +: EDGE_COUNT * EDGE_BITS];
      area_table <= staging[AREA_LSB - TABLE_LSB +: ETA_BINS * AREA_BITS];
      threshold_table <= staging[THRESHOLD_LSB - TABLE_LSB +: ETA_BINS * ET_BINS * THRESHOLD_BITS];
    end
  end

endmodule
