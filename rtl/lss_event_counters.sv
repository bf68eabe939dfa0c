// Event counters of the core domain
module lss_event_counters #(
  parameter int COUNTERS = 7
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     count_enable,
  input  logic                     clear,
  input  logic [COUNTERS-1:0]      events,
  output logic [COUNTERS-1:0][31:0] counts
);

  // count_enable and clear come from axi_clk registers. axi_clk is a gated copy of this clock, so
  // they are ordinary paths of one core period, and a clear held for one axi_clk cycle clears on
  // two core edges.
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    always_ff @(posedge clk) begin
      if (rst || clear) begin
        counts[i] <= '0;
      end else if (count_enable && events[i]) begin
        counts[i] <= counts[i] + 1'b1;
      end
    end
  end

endmodule
