// Any-hit queue store: two fakeregfile_128x64 macros side by side, 66 of 128 bits used
module lss_rf_anyhit (
  input  logic        clk,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [65:0] rdata,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [65:0] wdata
);

  // The second macro holds only the kind, and its other bits are written as zero.
  logic [63:0] low_rdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] high_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  // Word {kind, id, t, slot}: slot, t and id in the first macro, kind in the second
  fakeregfile_128x64 u_anyhit_rf0 (
    .rclk      (clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (low_rdata),
    .wclk      (clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata[63:0]),
    .wmask_in  ({64{1'b1}})
  );

  fakeregfile_128x64 u_anyhit_rf1 (
    .rclk      (clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (high_rdata),
    .wclk      (clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  ({62'd0, wdata[65:64]}),
    .wmask_in  ({64{1'b1}})
  );

  assign rdata = {high_rdata[1:0], low_rdata};

endmodule
