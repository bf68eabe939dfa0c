// Primitive FIFO tag store on one fakeregfile_64x64 macro (34 of 64 bits used)
module lss_rf_tag (
  input  logic        clk,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [33:0] rdata,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [33:0] wdata
);

  // Bits above the tag are written as zero and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] macro_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  // Both clock pins on one clock
  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (macro_rdata),
    .wclk      (clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  ({30'd0, wdata}),
    .wmask_in  ({64{1'b1}})
  );

  assign rdata = macro_rdata[33:0];

endmodule
