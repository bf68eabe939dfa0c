// Leading-zero count of the indicator from its one-hot leading one
module lss_fma_lead_count (
  input  logic [74:0] indicator,
  input  logic [74:0] above,
  output logic [6:0]  count
);

  // Position -1 stands for an all-zero indicator and gives a count of 75
  logic [75:0] leading;

  assign leading[75:1] = indicator & ~{1'b0, above[74:1]};
  assign leading[0] = ~above[0];

  for (genvar b = 0; b < 7; b++) begin : g_bit
    logic [75:0] weight;

    for (genvar i = 0; i < 76; i++) begin : g_position
      localparam int COUNT = 75 - i;
      assign weight[i] = ((COUNT >> b) & 1) == 1;
    end

    assign count[b] = |(leading & weight);
  end

endmodule
