// Sklansky prefix adder for the exponent paths
module lss_fma_add #(
  parameter int W = 11
) (
  input  logic [W-1:0] a,
  input  logic [W-1:0] b,
  input  logic         carry_in,
  output logic [W-1:0] sum
);

  localparam int LEVELS = $clog2(W);

  logic [W-1:0] p;
  logic [W-1:0] g;
  logic [W-1:0] group_g [LEVELS+1];
  logic [W-1:0] group_p [LEVELS+1];
  logic [W-1:0] carry;

  // Carry-in folds into bit 0
  assign p = a ^ b;
  assign g = (a & b) | ({{(W-1){1'b0}}, carry_in} & p);
  assign group_g[0] = g;
  assign group_p[0] = p;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar i = 0; i < W; i++) begin : g_bit
      if (((i >> level) & 1) == 1) begin : g_merge
        localparam int J = ((i >> level) << level) - 1;
        assign group_g[level+1][i] = group_g[level][i] | (group_p[level][i] & group_g[level][J]);
        assign group_p[level+1][i] = group_p[level][i] & group_p[level][J];
      end else begin : g_pass
        assign group_g[level+1][i] = group_g[level][i];
        assign group_p[level+1][i] = group_p[level][i];
      end
    end
  end

  assign carry = {group_g[LEVELS][W-2:0], carry_in};
  assign sum = p ^ carry;

endmodule
