// Normalisation shift of the stage 2 magnitude, top 27 bits only
//
// The all-ones checks of the two rounding windows are taken one shift step
// early, on the three windows the last step can choose from, because they
// decide the exponent after rounding and sit on the longest path.
module lss_fma_normalize (
  input  logic [73:0]  magnitude,
  input  logic [6:0]   count,
  output logic [75:49] shifted,
  output logic         all_ones_mid,
  output logic         all_ones_low
);

  // Left shift, largest step first because the count's upper bits settle first
  logic [75:0] step [8];

  assign step[7] = {2'b00, magnitude};

  for (genvar level = 6; level >= 0; level--) begin : g_shift
    assign step[level] = count[level] ? (step[level+1] << (1 << level)) : step[level+1];
  end

  assign shifted = step[0][75:49];

  // Windows 74:51 and 73:50 of the result
  logic ones_high;
  logic ones_middle;
  logic ones_low;

  assign ones_high = &step[1][74:51];
  assign ones_middle = &step[1][73:50];
  assign ones_low = &step[1][72:49];
  assign all_ones_mid = count[0] ? ones_middle : ones_high;
  assign all_ones_low = count[0] ? ones_low : ones_middle;

endmodule
