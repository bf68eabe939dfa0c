// Row of 4:2 compressors
module lss_fma_compress #(
  parameter int W = 76
) (
  input  logic [W-1:0] a,
  input  logic [W-1:0] b,
  input  logic [W-1:0] c,
  input  logic [W-1:0] d,
  output logic [W-1:0] sum,
  output logic [W-1:0] carry
);

  logic [W-1:0] pair_ab;
  logic [W-1:0] pair_cd;
  logic [W-1:0] parity;
  logic [W-1:0] lateral;
  logic [W-1:0] lateral_in;
  logic [W-1:0] carry_out;

  // Three XOR levels from any input to the sum; the sideways carry skips d
  assign pair_ab = a ^ b;
  assign pair_cd = c ^ d;
  assign parity = pair_ab ^ pair_cd;
  assign lateral = (a & b) | (a & c) | (b & c);
  assign lateral_in = {lateral[W-2:0], 1'b0};
  assign sum = parity ^ lateral_in;
  assign carry_out = (parity & lateral_in) | (~parity & d);
  assign carry = {carry_out[W-2:0], 1'b0};

endmodule
