// Timing fixture: lss_fma behind an 8:1 operand select from registers, as a caller drives it
module lss_fma_timing_wrap (
  input  logic        clk,
  input  logic [31:0] load,
  input  logic [2:0]  load_select,
  input  logic [8:0]  pick,
  output logic [31:0] result
);

  logic [31:0] source [8];
  logic [8:0] pick_q;
  logic [31:0] x;
  logic [31:0] y;
  logic [31:0] z;

  always_ff @(posedge clk) begin
    source[load_select] <= load;
    pick_q <= pick;
  end

  assign x = source[pick_q[2:0]];
  assign y = source[pick_q[5:3]];
  assign z = source[pick_q[8:6]];

  lss_fma u_fma (
    .clk(clk),
    .x(x),
    .y(y),
    .z(z),
    .result(result)
  );

endmodule
