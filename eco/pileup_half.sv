// Rounding bit of release 1.1 for one slot of a routed 1.0 lane. The rounded
// pileup (p + 16) >> 5 equals the truncated one plus bit 4 of p, and bit 4
// of a product depends only on the low five bits of its factors, so the
// lane's multiplier stays as it is.
module pileup_half (
  input  logic            parity,
  input  logic [1:0][4:0] median_low,
  input  logic [4:0]      area_low,
  output logic            half
);

  logic [4:0] median;
  logic [4:0] low_product;

  assign median = median_low[parity];
  assign low_product = 5'(median * area_low);
  assign half = low_product[4];

endmodule
