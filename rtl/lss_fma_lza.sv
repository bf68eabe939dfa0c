// Leading-one indicator for the sum of the stage 1 carry-save pair
//
// The indicator marks where the digit string of p, g and z (no carry) stops
// repeating the sign, taken from the operands rather than the sum. The sum
// fits in 75 bits of the 76-bit field, so its top two bits are both sign
// bits, and the anticipation then holds for any carry-save pair with that sum
// even if the pair itself wraps at the top, as long as the indicator at bit
// 75 is ignored. With count the leading zeros of the indicator, the leading
// one of the stage 2 magnitude (the complement of a negative sum, or a
// positive sum plus the carry-in) lands at 74 - count, one above or one below.
module lss_fma_lza (
  input  logic [75:0] a,
  input  logic [75:0] b,
  output logic [74:0] indicator
);

  logic [75:0] p;
  logic [75:0] g;
  logic [75:0] z;
  logic [74:0] t_above;
  logic [74:0] g_below;
  logic [74:0] z_below;

  // Bit -1 is a zero digit
  assign p = a ^ b;
  assign g = a & b;
  assign z = ~a & ~b;
  assign t_above = p[75:1];
  assign g_below = {g[73:0], 1'b0};
  assign z_below = {z[73:0], 1'b1};

  assign indicator = (t_above & ((g[74:0] & ~z_below) | (z[74:0] & ~g_below))) | (~t_above & ((z[74:0] & ~z_below) | (g[74:0] & ~g_below)));

endmodule
