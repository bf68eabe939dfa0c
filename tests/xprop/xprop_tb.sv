// Four-state reset check of the top level
`timescale 1ps/1ps

module xprop_tb;

  localparam int CORE_HALF_PS = 625;

  logic clk = 1'b0;
  logic core_rst_n;
  logic axi_rst_n;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = 16'd0;
  wire [15:0] scan_out;
  wire axi_clk_out;

  wire trv_prim_ready;
  wire trv_upd_valid;
  wire [7:0] trv_upd_slot;
  wire [31:0] trv_upd_t;
  wire sm_ray_ready;
  wire sm_hit_valid;
  wire [7:0] sm_hit_slot;
  wire [31:0] sm_hit_t;
  wire [23:0] sm_hit_id;
  wire [1:0] sm_hit_kind;
  wire sm_cand_valid;
  wire [7:0] sm_cand_slot;
  wire [31:0] sm_cand_t;
  wire [23:0] sm_cand_id;
  wire [1:0] sm_cand_kind;
  wire sm_verdict_ready;
  wire s_axi_awready;
  wire s_axi_wready;
  wire s_axi_bvalid;
  wire [1:0] s_axi_bresp;
  wire s_axi_arready;
  wire s_axi_rvalid;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;

  whistler_lss dut (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .axi_rst_n          (axi_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .axi_clk_out        (axi_clk_out),
    .trv_prim_valid     (1'b0),
    .trv_prim_ready     (trv_prim_ready),
    .trv_prim_slot      (8'd0),
    .trv_prim_id        (24'd0),
    .trv_prim_opaque    (1'b0),
    .trv_prim_last      (1'b0),
    .trv_prim_p0        (96'd0),
    .trv_prim_p1        (96'd0),
    .trv_prim_r0        (32'd0),
    .trv_prim_r1        (32'd0),
    .trv_upd_valid      (trv_upd_valid),
    .trv_upd_ready      (1'b1),
    .trv_upd_slot       (trv_upd_slot),
    .trv_upd_t          (trv_upd_t),
    .sm_ray_valid       (1'b0),
    .sm_ray_ready       (sm_ray_ready),
    .sm_ray_slot        (8'd0),
    .sm_ray_origin      (96'd0),
    .sm_ray_dir         (96'd0),
    .sm_ray_tmin        (32'd0),
    .sm_ray_tmax        (32'd0),
    .sm_hit_valid       (sm_hit_valid),
    .sm_hit_ready       (1'b1),
    .sm_hit_slot        (sm_hit_slot),
    .sm_hit_t           (sm_hit_t),
    .sm_hit_id          (sm_hit_id),
    .sm_hit_kind        (sm_hit_kind),
    .sm_cand_valid      (sm_cand_valid),
    .sm_cand_ready      (1'b1),
    .sm_cand_slot       (sm_cand_slot),
    .sm_cand_t          (sm_cand_t),
    .sm_cand_id         (sm_cand_id),
    .sm_cand_kind       (sm_cand_kind),
    .sm_verdict_valid   (1'b0),
    .sm_verdict_ready   (sm_verdict_ready),
    .sm_verdict_slot    (8'd0),
    .sm_verdict_t       (32'd0),
    .sm_verdict_id      (24'd0),
    .sm_verdict_kind    (2'd0),
    .sm_verdict_accept  (1'b0),
    .s_axi_awvalid      (1'b0),
    .s_axi_awready      (s_axi_awready),
    .s_axi_awaddr       (12'd0),
    .s_axi_awprot       (3'd0),
    .s_axi_wvalid       (1'b0),
    .s_axi_wready       (s_axi_wready),
    .s_axi_wdata        (32'd0),
    .s_axi_wstrb        (4'd0),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (1'b1),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_arvalid      (1'b0),
    .s_axi_arready      (s_axi_arready),
    .s_axi_araddr       (12'd0),
    .s_axi_arprot       (3'd0),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (1'b1),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp)
  );

  always #(CORE_HALF_PS) clk = ~clk;

  // Control outputs
  wire [12:0] control = {trv_prim_ready, trv_upd_valid, sm_ray_ready, sm_hit_valid, sm_cand_valid,
                         sm_verdict_ready, s_axi_awready, s_axi_wready, s_axi_bvalid,
                         s_axi_arready, s_axi_rvalid, axi_clk_out, |scan_out};

  integer failures = 0;
  integer checked = 0;
  integer axi_edges = 0;

  always @(posedge axi_clk_out) axi_edges = axi_edges + 1;

  task automatic expect_known(input integer cycles, input string phase);
    integer cycle;
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge clk);
      checked = checked + 1;
      if ((^control) === 1'bx) begin
        failures = failures + 1;
        if (failures <= 10) $display("XPROP FAIL %s cycle %0d: control outputs %b", phase, cycle, control);
      end
    end
  endtask

  task automatic expect_axi_clock(input string phase);
    integer edges_at_start;
    edges_at_start = axi_edges;
    repeat (20) @(posedge clk);
    if (axi_edges - edges_at_start < 9 || axi_edges - edges_at_start > 11) begin
      failures = failures + 1;
      $display("XPROP FAIL %s: %0d axi_clk_out edges in 20 core cycles", phase, axi_edges - edges_at_start);
    end
  endtask

  initial begin
    // power-up with both resets asserted, every register unknown
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (8) @(posedge clk);

    // release the core first, then the AXI domain
    #(100) core_rst_n = 1'b1;
    repeat (6) @(posedge clk);
    #(100) axi_rst_n = 1'b1;
    repeat (6) @(posedge clk);
    expect_known(200, "after power-up reset");
    expect_axi_clock("after power-up reset");

    // each domain alone
    #(100) core_rst_n = 1'b0;
    expect_known(20, "core reset held");
    expect_axi_clock("core reset held");
    #(100) core_rst_n = 1'b1;
    expect_known(100, "after core reset");

    #(100) axi_rst_n = 1'b0;
    expect_known(20, "AXI reset held");
    expect_axi_clock("AXI reset held");
    #(100) axi_rst_n = 1'b1;
    expect_known(100, "after AXI reset");

    // release in the other order
    #(100) axi_rst_n = 1'b0;
    core_rst_n = 1'b0;
    repeat (6) @(posedge clk);
    #(100) axi_rst_n = 1'b1;
    repeat (6) @(posedge clk);
    #(100) core_rst_n = 1'b1;
    expect_known(100, "after AXI-first release");

    if (failures == 0 && checked > 0) $display("XPROP PASS: %0d cycles checked", checked);
    else $display("XPROP FAIL: %0d failures in %0d cycles", failures, checked);
    $finish;
  end

endmodule
