// Behavioural model of the fakeram_256x128 macro, for simulation only
module fakeram_256x128 (
  output reg [127:0] rd_out,
  input [7:0] addr_in,
  input we_in,
  input [127:0] wd_in,
  input clk,
  input ce_in
);

  reg [127:0] mem [0:255];

  // An unknown enable or write enable makes the read word unknown, and an unknown write enable
  // also spoils the addressed word, so four-state runs see a bad control at the macro.
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if (we_in === 1'b1)
        mem[addr_in] <= wd_in;
      else if (we_in !== 1'b0)
        mem[addr_in] <= {128{1'bx}};
      rd_out <= mem[addr_in];
    end
    else if (ce_in !== 1'b0) begin
      rd_out <= {128{1'bx}};
    end
  end

endmodule
