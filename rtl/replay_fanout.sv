// Replay bus trunk and one registered branch for each lane
module replay_fanout
  import isolation_pkg::*;
#(
  parameter int LANES = 6
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                replay_valid,
  input  logic                                replay_first,
  input  logic                                replay_parity,
  input  logic [ROW_BITS-1:0]                 replay_row,
  input  logic [ROW_ET_BITS-1:0]              replay_et,
  output logic [LANES-1:0]                    branch_valid,
  output logic [LANES-1:0]                    branch_first,
  output logic [LANES-1:0]                    branch_parity,
  output logic [LANES-1:0][ROW_BITS-1:0]      branch_row,
  output logic [LANES-1:0][ROW_ET_BITS-1:0]   branch_et
);

  // Trunk
  logic trunk_valid;
  logic trunk_first;
  logic trunk_parity;
  logic [ROW_BITS-1:0] trunk_row;
  logic [ROW_ET_BITS-1:0] trunk_et;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trunk_valid <= 1'b0;
      trunk_first <= 1'b0;
      trunk_parity <= 1'b0;
      trunk_row <= '0;
      trunk_et <= '0;
    end else begin
      trunk_valid <= replay_valid;
      trunk_first <= replay_first;
      trunk_parity <= replay_parity;
      trunk_row <= replay_row;
      trunk_et <= replay_et;
    end
  end

  // Branches
  // The branch registers hold equal values on purpose. Each is placed in its
  // own lane region, so synthesis must keep them apart.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      branch_valid <= '0;
      branch_first <= '0;
      branch_parity <= '0;
      branch_row <= '0;
      branch_et <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        branch_valid[lane] <= trunk_valid;
        branch_first[lane] <= trunk_first;
        branch_parity[lane] <= trunk_parity;
        branch_row[lane] <= trunk_row;
        branch_et[lane] <= trunk_et;
      end
    end
  end

endmodule
