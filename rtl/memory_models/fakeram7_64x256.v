// Behavioural model of the fakeram7_64x256 macro, for simulation only
module fakeram7_64x256 (
  output reg [255:0] rd_out,
  input [5:0] addr_in,
  input we_in,
  input [255:0] wd_in,
  input clk,
  input ce_in
);

  reg [255:0] mem [0:63];

  // An unknown enable or write enable makes the read word unknown, and an unknown write enable
  // also spoils the addressed word, so four-state runs see a bad control at the macro.
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if (we_in === 1'b1)
        mem[addr_in] <= wd_in;
      else if (we_in !== 1'b0)
        mem[addr_in] <= {256{1'bx}};
      rd_out <= mem[addr_in];
    end
    else if (ce_in !== 1'b0) begin
      rd_out <= {256{1'bx}};
    end
  end

endmodule
