// Stage 2 adder, giving the magnitude of the carry-save sum
//
// A Kogge-Stone tree over the p and g bits of the pair gives every carry, for
// the plain sum and for the sum plus one, with a fanout of two per node. The
// magnitude is the complement of a negative sum, otherwise the sum plus the
// carry-in of an effective subtraction.
module lss_fma_adder #(
  parameter int W = 76
) (
  input  logic [W-1:0] p,
  input  logic [W-1:0] g,
  input  logic         carry_in,
  output logic         negative,
  output logic [W-3:0] magnitude
);

  localparam int LEVELS = $clog2(W);

  logic [W-1:0] group_g [LEVELS+1];
  logic [W-1:0] group_p [LEVELS+1];

  assign group_g[0] = g;
  assign group_p[0] = p;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar i = 0; i < W; i++) begin : g_bit
      if (i >= (1 << level)) begin : g_merge
        assign group_g[level+1][i] = group_g[level][i] | (group_p[level][i] & group_g[level][i-(1<<level)]);
        assign group_p[level+1][i] = group_p[level][i] & group_p[level][i-(1<<level)];
      end else begin : g_pass
        assign group_g[level+1][i] = group_g[level][i];
        assign group_p[level+1][i] = group_p[level][i];
      end
    end
  end

  logic [W-1:0] carry;
  logic [W-1:0] carry_with_in;
  logic [W-1:0] sum;
  logic [W-1:0] sum_with_in;

  assign carry = {group_g[LEVELS][W-2:0], 1'b0};
  assign carry_with_in = {group_g[LEVELS][W-2:0] | (group_p[LEVELS][W-2:0] & {(W-1){carry_in}}), carry_in};
  assign sum = p ^ carry;
  assign sum_with_in = p ^ carry_with_in;

  // Bits W-1 and W-2 of the sum both hold its sign
  assign negative = sum[W-2];
  assign magnitude = negative ? ~sum[W-3:0] : sum_with_in[W-3:0];

endmodule
