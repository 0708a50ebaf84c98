// Rounded pileup of release 1.1 in front of one slot's pileup register
module pileup_increment (
  input  logic [10:0] truncated,
  input  logic        half,
  output logic [10:0] rounded
);

  assign rounded = truncated + 11'(half);

endmodule
