// Leading-zero count over a power-of-two width, built as a binary tree
//
// The count of an all-zero value is not defined, so callers pad a one below it.
module lss_fma_lzc #(
  parameter int N = 128,
  parameter int B = $clog2(N)
) (
  input  logic [N-1:0] value,
  output logic [B-1:0] count
);

  // Group m of level l covers bits [(m+1)*2^(l+1)-1 : m*2^(l+1)], and its
  // count sits in bits [m*B+B-1 : m*B] of that level's count vector
  logic [N/2-1:0]   group_found [B];
  logic [N/2*B-1:0] group_count [B];

  for (genvar m = 0; m < N / 2; m++) begin : g_pair
    assign group_found[0][m] = value[2*m+1] | value[2*m];
    assign group_count[0][m*B +: B] = {{(B-1){1'b0}}, ~value[2*m+1]};
  end

  for (genvar level = 1; level < B; level++) begin : g_level
    for (genvar m = 0; m < (N >> (level + 1)); m++) begin : g_group
      logic upper;

      assign upper = group_found[level-1][2*m+1];
      assign group_found[level][m] = upper | group_found[level-1][2*m];
      assign group_count[level][m*B +: B] = upper ? group_count[level-1][(2*m+1)*B +: B] : (group_count[level-1][2*m*B +: B] | B'(1 << level));
    end

    // Unused groups of the level
    if ((N >> (level + 1)) < N / 2) begin : g_unused
      assign group_found[level][N/2-1:(N >> (level + 1))] = '0;
      assign group_count[level][N/2*B-1:(N >> (level + 1))*B] = '0;
    end
  end

  assign count = group_count[B-1][B-1:0];

endmodule
