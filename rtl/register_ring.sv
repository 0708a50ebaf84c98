// Register ring
//
// The settings chain shifts one bit towards ring_out in every idle ring cycle
// with ring_shift. An apply raises ring_req and freezes the chain until the
// core has acknowledged and then dropped its acknowledge. Bits 7:0 count the
// shifts and applies that arrive while frozen, and shift out with the rest.
module register_ring
  import isolation_pkg::*;
(
  input  logic                  ring_clk,
  input  logic                  rst_n,
  input  logic                  ring_in,
  input  logic                  ring_shift,
  input  logic                  ring_apply,
  output logic                  ring_out,
  input  logic                  core_ack,
  output logic                  ring_req,
  output logic [CHAIN_BITS-1:0] chain
);

  logic ack_seen;
  logic releasing;
  logic frozen;
  logic take_apply;
  logic take_shift;
  logic count_status;
  logic [STATUS_BITS-1:0] status;
  logic [CHAIN_BITS-1:STATUS_BITS] settings;

  // Acknowledge from the core
  sync_cell u_ack_sync (
    .clk   (ring_clk),
    .rst_n (rst_n),
    .d     (core_ack),
    .q     (ack_seen)
  );

  // Commands
  assign frozen = ring_req || releasing;
  assign take_apply = !frozen && ring_apply;
  assign count_status = frozen ? (ring_shift || ring_apply) : (ring_shift && ring_apply);

  // The settings bits below keep their clock during a ring reset, so the
  // synchronized reset also blocks the shift to keep their data.
  assign take_shift = rst_n && !frozen && ring_shift && !ring_apply;

  // Handshake
  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_req <= 1'b0;
      releasing <= 1'b0;
    end else if (take_apply) begin
      ring_req <= 1'b1;
    end else if (ring_req && ack_seen) begin
      ring_req <= 1'b0;
      releasing <= 1'b1;
    end else if (releasing && !ack_seen) begin
      releasing <= 1'b0;
    end
  end

  // Status count
  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
    end else if (count_status) begin
      if (status != '1)
        status <= status + 1'b1;
    end else if (take_shift) begin
      status <= {settings[STATUS_BITS], status[STATUS_BITS-1:1]};
    end
  end

  // Settings bits have no reset: a ring reset must leave the stored
  // settings unchanged.
  always_ff @(posedge ring_clk) begin
    if (take_shift)
      settings <= {ring_in, settings[CHAIN_BITS-1:STATUS_BITS+1]};
  end

  assign chain = {settings, status};
  assign ring_out = status[0];

endmodule
