// Incrementer with a prefix AND tree
module lss_fma_increment #(
  parameter int W = 24
) (
  input  logic [W-1:0] value,
  output logic [W-1:0] incremented
);

  localparam int LEVELS = $clog2(W);

  logic [W-1:0] ones [LEVELS+1];

  assign ones[0] = value;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar i = 0; i < W; i++) begin : g_bit
      if (((i >> level) & 1) == 1) begin : g_merge
        localparam int J = ((i >> level) << level) - 1;
        assign ones[level+1][i] = ones[level][i] & ones[level][J];
      end else begin : g_pass
        assign ones[level+1][i] = ones[level][i];
      end
    end
  end

  assign incremented = value ^ {ones[LEVELS][W-2:0], 1'b1};

endmodule
