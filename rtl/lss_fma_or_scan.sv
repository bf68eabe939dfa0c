// Sklansky OR scan from the top bit down: above[i] = |value[W-1:i]
module lss_fma_or_scan #(
  parameter int W = 75
) (
  input  logic [W-1:0] value,
  output logic [W-1:0] above
);

  localparam int LEVELS = $clog2(W);

  // Bit-reversed so the scan runs upward like a carry tree
  logic [W-1:0] scan [LEVELS+1];

  for (genvar i = 0; i < W; i++) begin : g_reverse
    assign scan[0][i] = value[W-1-i];
    assign above[W-1-i] = scan[LEVELS][i];
  end

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar i = 0; i < W; i++) begin : g_bit
      if (((i >> level) & 1) == 1) begin : g_merge
        localparam int J = ((i >> level) << level) - 1;
        assign scan[level+1][i] = scan[level][i] | scan[level][J];
      end else begin : g_pass
        assign scan[level+1][i] = scan[level][i];
      end
    end
  end

endmodule
