// axi_clk: core_clk passed by a clock gate on every second edge
module lss_clock_divider (
  input  logic clk,
  input  logic core_rst_n,
  input  logic axi_rst_n,
  input  logic scan_en,
  output logic axi_clk
);

  logic clear_n;
  logic toggle_q;

  // The toggle is cleared only while both raw resets are asserted, so a reset of one domain alone
  // never stops or shifts axi_clk. Its clear releases asynchronously, which is harmless because
  // both synchronisers still hold their domains in reset at that moment.
  assign clear_n = core_rst_n | axi_rst_n;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      toggle_q <= 1'b0;
    end else begin
      toggle_q <= !toggle_q;
    end
  end

  lss_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (toggle_q),
    .scan_en   (scan_en),
    .gated_clk (axi_clk)
  );

endmodule
