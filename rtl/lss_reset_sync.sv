// Reset synchroniser: asynchronous assertion, release after two edges, bypassed in test mode
module lss_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic [1:0] release_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_q <= 2'b00;
    end else begin
      release_q <= {release_q[0], 1'b1};
    end
  end

  assign rst = test_mode ? !rst_n : !release_q[1];

endmodule
