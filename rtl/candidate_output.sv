// Output words of the sorted candidates
module candidate_output
  import isolation_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   sorted_valid,
  input  logic [OUTPUT_CANDS-1:0][CAND_BITS-1:0] sorted,
  output logic [127:0]                           cand_data,
  output logic                                   cand_valid,
  output logic                                   cand_first
);

  localparam int WORD_CANDS = OUTPUT_CANDS / 2;

  logic second_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_word <= 1'b0;
      cand_valid <= 1'b0;
      cand_first <= 1'b0;
      cand_data <= '0;
    end else begin
      second_word <= sorted_valid;
      cand_valid <= sorted_valid || second_word;
      cand_first <= sorted_valid;
      if (sorted_valid)
        cand_data <= sorted[WORD_CANDS-1:0];
      else if (second_word)
        cand_data <= sorted[OUTPUT_CANDS-1:WORD_CANDS];
      else
        cand_data <= '0;
    end
  end

endmodule
