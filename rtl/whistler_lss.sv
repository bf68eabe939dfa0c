// Whistler-LSS linear swept-sphere intersector, top level
module whistler_lss
  import lss_pkg::*;
(
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         axi_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  // Scan chains are stitched after placement.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,
  output logic         axi_clk_out,

  // Traversal unit
  input  logic         trv_prim_valid,
  output logic         trv_prim_ready,
  input  logic [7:0]   trv_prim_slot,
  input  logic [23:0]  trv_prim_id,
  input  logic         trv_prim_opaque,
  input  logic         trv_prim_last,
  input  logic [95:0]  trv_prim_p0,
  input  logic [95:0]  trv_prim_p1,
  input  logic [31:0]  trv_prim_r0,
  input  logic [31:0]  trv_prim_r1,
  output logic         trv_upd_valid,
  input  logic         trv_upd_ready,
  output logic [7:0]   trv_upd_slot,
  output logic [31:0]  trv_upd_t,

  // SM
  input  logic         sm_ray_valid,
  output logic         sm_ray_ready,
  input  logic [7:0]   sm_ray_slot,
  input  logic [95:0]  sm_ray_origin,
  input  logic [95:0]  sm_ray_dir,
  input  logic [31:0]  sm_ray_tmin,
  input  logic [31:0]  sm_ray_tmax,
  output logic         sm_hit_valid,
  input  logic         sm_hit_ready,
  output logic [7:0]   sm_hit_slot,
  output logic [31:0]  sm_hit_t,
  output logic [23:0]  sm_hit_id,
  output logic [1:0]   sm_hit_kind,
  output logic         sm_cand_valid,
  input  logic         sm_cand_ready,
  output logic [7:0]   sm_cand_slot,
  output logic [31:0]  sm_cand_t,
  output logic [23:0]  sm_cand_id,
  output logic [1:0]   sm_cand_kind,
  input  logic         sm_verdict_valid,
  output logic         sm_verdict_ready,
  input  logic [7:0]   sm_verdict_slot,
  input  logic [31:0]  sm_verdict_t,
  input  logic [23:0]  sm_verdict_id,
  input  logic [1:0]   sm_verdict_kind,
  input  logic         sm_verdict_accept,

  // AXI4-Lite
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic [2:0]   s_axi_awprot,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  input  logic [2:0]   s_axi_arprot,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp
);

  // Clocks and resets
  logic core_clk;
  logic axi_clk;
  logic core_reset;
  logic core_reset_gates;
  logic core_reset_tree;
  logic axi_reset;

  assign core_clk = clk;

  lss_clock_divider u_clock_divider (
    .clk        (core_clk),
    .core_rst_n (core_rst_n),
    .axi_rst_n  (axi_rst_n),
    .scan_en    (scan_en),
    .axi_clk    (axi_clk)
  );

  BUFx4_ASAP7_75t_L u_axi_clk_out_buffer (
    .A (axi_clk),
    .Y (axi_clk_out)
  );

  lss_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst       (core_reset)
  );

  // The core reset forks into two kit buffers. core_reset_gates goes only to the prim stage, the
  // ray stage and the hit record, which drop their port handshakes with it at once and clear their
  // own registers from a local copy. Everything else hangs on core_reset_tree. Synthesis cannot
  // merge the two, so the port gates never sit at the far end of the wide reset tree.
  BUFx4_ASAP7_75t_L u_core_reset_gate_buffer (
    .A (core_reset),
    .Y (core_reset_gates)
  );

  BUFx4_ASAP7_75t_L u_core_reset_tree_buffer (
    .A (core_reset),
    .Y (core_reset_tree)
  );

  lss_reset_sync u_axi_reset_sync (
    .clk       (axi_clk),
    .rst_n     (axi_rst_n),
    .test_mode (test_mode),
    .rst       (axi_reset)
  );

  assign scan_out = '0;

  // Unit clock gates, each held open while its domain is in reset
  logic prim_clock_request;
  logic ray_clock_request;
  logic coef_clock_request;
  logic disc_clock_request;
  logic recip_clock_request;
  logic root_clock_request;
  logic hit_clock_request;
  logic axi_clock_request;
  logic counter_clock_request;
  logic prim_clk;
  logic ray_clk;
  logic coef_clk;
  logic disc_clk;
  logic recip_clk;
  logic root_clk;
  logic hit_clk;
  logic axi_regs_clk;
  logic counter_clk;

  lss_clock_gate u_prim_clock_gate (
    .clk       (core_clk),
    .enable    (prim_clock_request | core_reset_tree),
    .scan_en   (scan_en),
    .gated_clk (prim_clk)
  );

  lss_clock_gate u_ray_clock_gate (
    .clk       (core_clk),
    .enable    (ray_clock_request | core_reset_tree),
    .scan_en   (scan_en),
    .gated_clk (ray_clk)
  );

  lss_clock_gate u_coef_clock_gate (
    .clk       (core_clk),
    .enable    (coef_clock_request | core_reset_tree),
    .scan_en   (scan_en),
    .gated_clk (coef_clk)
  );

  lss_clock_gate u_disc_clock_gate (
    .clk       (core_clk),
    .enable    (disc_clock_request | core_reset_tree),
    .scan_en   (scan_en),
    .gated_clk (disc_clk)
  );

  lss_clock_gate u_recip_clock_gate (
    .clk       (core_clk),
    .enable    (recip_clock_request | core_reset_tree),
    .scan_en   (scan_en),
    .gated_clk (recip_clk)
  );

  lss_clock_gate u_root_clock_gate (
    .clk       (core_clk),
    .enable    (root_clock_request | core_reset_tree),
    .scan_en   (scan_en),
    .gated_clk (root_clk)
  );

  lss_clock_gate u_hit_clock_gate (
    .clk       (core_clk),
    .enable    (hit_clock_request | core_reset_tree),
    .scan_en   (scan_en),
    .gated_clk (hit_clk)
  );

  lss_clock_gate u_counter_clock_gate (
    .clk       (core_clk),
    .enable    (counter_clock_request | core_reset_tree),
    .scan_en   (scan_en),
    .gated_clk (counter_clk)
  );

  lss_clock_gate u_axi_clock_gate (
    .clk       (axi_clk),
    .enable    (axi_clock_request | axi_reset),
    .scan_en   (scan_en),
    .gated_clk (axi_regs_clk)
  );

  // Front end
  // A marker waits in the hit record until every test ahead of it has left the datapath: the test
  // issues one interval after the marker leaves the FIFO head and returns the credit up to
  // DATAPATH_LATENCY + 8 cycles after its issue. The end-marker queue holds two markers for every
  // test issued in that time, so two markers after each test never hold up the FIFO.
  localparam int END_MARKER_WAIT = lss_schedule_pkg::DATAPATH_LATENCY + 8;
  localparam int END_QUEUE_DEPTH = 2 * ((END_MARKER_WAIT + INTERVAL - 1) / INTERVAL + 1);
  localparam int END_TAG_BITS = $clog2(RESULT_QUEUE_DEPTH + 2) + 1;

  logic ray_read_next;
  logic ray_read_valid;
  logic [SLOT_BITS-1:0] ray_read_slot;
  logic [127:0] ray_word0;
  logic [127:0] ray_word1;
  logic init_valid;
  logic [SLOT_BITS-1:0] init_slot;
  logic [31:0] init_tmax;
  logic init_ready;
  logic issue_valid;
  logic [SLOT_BITS-1:0] issue_slot;
  logic [ID_BITS-1:0] issue_id;
  logic issue_opaque;
  logic [95:0] issue_a;
  logic [95:0] issue_b;
  logic [31:0] issue_ra;
  logic [31:0] issue_rb;
  logic [95:0] issue_o;
  logic [95:0] issue_d;
  logic [31:0] issue_tmin;
  logic [31:0] issue_tmax;
  logic res_credit;
  logic end_valid;
  logic [SLOT_BITS-1:0] end_slot;
  logic [END_TAG_BITS-1:0] end_tag;
  logic end_credit;
  logic event_test;
  logic fifo_empty;
  logic [6:0] fifo_entries;
  logic prim_idle;

  lss_prim_stage #(
    .END_QUEUE_DEPTH (END_QUEUE_DEPTH),
    .END_TAG_BITS    (END_TAG_BITS)
  ) u_prim_stage (
    .clk             (prim_clk),
    .core_clk        (core_clk),
    .rst             (core_reset_gates),
    .trv_prim_valid  (trv_prim_valid),
    .trv_prim_ready  (trv_prim_ready),
    .trv_prim_slot   (trv_prim_slot),
    .trv_prim_id     (trv_prim_id),
    .trv_prim_opaque (trv_prim_opaque),
    .trv_prim_last   (trv_prim_last),
    .trv_prim_p0     (trv_prim_p0),
    .trv_prim_p1     (trv_prim_p1),
    .trv_prim_r0     (trv_prim_r0),
    .trv_prim_r1     (trv_prim_r1),
    .ray_read_next   (ray_read_next),
    .ray_read_valid  (ray_read_valid),
    .ray_read_slot   (ray_read_slot),
    .ray_word0       (ray_word0),
    .ray_word1       (ray_word1),
    .issue_valid     (issue_valid),
    .issue_slot      (issue_slot),
    .issue_id        (issue_id),
    .issue_opaque    (issue_opaque),
    .issue_a         (issue_a),
    .issue_b         (issue_b),
    .issue_ra        (issue_ra),
    .issue_rb        (issue_rb),
    .issue_o         (issue_o),
    .issue_d         (issue_d),
    .issue_tmin      (issue_tmin),
    .issue_tmax      (issue_tmax),
    .res_credit      (res_credit),
    .end_valid       (end_valid),
    .end_slot        (end_slot),
    .end_tag         (end_tag),
    .end_credit      (end_credit),
    .event_test      (event_test),
    .fifo_empty      (fifo_empty),
    .fifo_entries    (fifo_entries),
    .idle            (prim_idle),
    .clock_request   (prim_clock_request)
  );

  lss_ray_stage u_ray_stage (
    .clk            (ray_clk),
    .rst            (core_reset_gates),
    .sm_ray_valid   (sm_ray_valid),
    .sm_ray_ready   (sm_ray_ready),
    .sm_ray_slot    (sm_ray_slot),
    .sm_ray_origin  (sm_ray_origin),
    .sm_ray_dir     (sm_ray_dir),
    .sm_ray_tmin    (sm_ray_tmin),
    .sm_ray_tmax    (sm_ray_tmax),
    .ray_read_next  (ray_read_next),
    .ray_read_valid (ray_read_valid),
    .ray_read_slot  (ray_read_slot),
    .ray_word0      (ray_word0),
    .ray_word1      (ray_word1),
    .init_valid     (init_valid),
    .init_slot      (init_slot),
    .init_tmax      (init_tmax),
    .init_ready     (init_ready),
    .clock_request  (ray_clock_request)
  );

  // Datapath
  logic res_valid;
  logic [SLOT_BITS-1:0] res_slot;
  logic [ID_BITS-1:0] res_id;
  logic res_opaque;
  logic res_hit;
  logic [31:0] res_t;
  logic [1:0] res_kind;

  lss_datapath u_datapath (
    .coef_clk            (coef_clk),
    .disc_clk            (disc_clk),
    .recip_clk           (recip_clk),
    .root_clk            (root_clk),
    .rst                 (core_reset_tree),
    .issue_valid         (issue_valid),
    .issue_slot          (issue_slot),
    .issue_id            (issue_id),
    .issue_opaque        (issue_opaque),
    .issue_a             (issue_a),
    .issue_b             (issue_b),
    .issue_ra            (issue_ra),
    .issue_rb            (issue_rb),
    .issue_o             (issue_o),
    .issue_d             (issue_d),
    .issue_tmin          (issue_tmin),
    .issue_tmax          (issue_tmax),
    .res_valid           (res_valid),
    .res_slot            (res_slot),
    .res_id              (res_id),
    .res_opaque          (res_opaque),
    .res_hit             (res_hit),
    .res_t               (res_t),
    .res_kind            (res_kind),
    .coef_clock_request  (coef_clock_request),
    .disc_clock_request  (disc_clock_request),
    .recip_clock_request (recip_clock_request),
    .root_clock_request  (root_clock_request)
  );

  // Hit record
  logic event_update;
  logic event_candidate;
  logic event_verdict;
  logic event_verdict_error;
  logic event_ray;
  logic event_hold;
  logic [7:0] anyhit_entries;
  logic hit_idle;

  lss_hit_record #(
    .END_QUEUE_DEPTH (END_QUEUE_DEPTH),
    .END_TAG_BITS    (END_TAG_BITS)
  ) u_hit_record (
    .clk                 (hit_clk),
    .rst                 (core_reset_gates),
    .res_valid           (res_valid),
    .res_slot            (res_slot),
    .res_id              (res_id),
    .res_opaque          (res_opaque),
    .res_hit             (res_hit),
    .res_t               (res_t),
    .res_kind            (res_kind),
    .res_credit          (res_credit),
    .end_valid           (end_valid),
    .end_slot            (end_slot),
    .end_tag             (end_tag),
    .end_credit          (end_credit),
    .init_valid          (init_valid),
    .init_slot           (init_slot),
    .init_tmax           (init_tmax),
    .init_ready          (init_ready),
    .sm_verdict_valid    (sm_verdict_valid),
    .sm_verdict_ready    (sm_verdict_ready),
    .sm_verdict_slot     (sm_verdict_slot),
    .sm_verdict_t        (sm_verdict_t),
    .sm_verdict_id       (sm_verdict_id),
    .sm_verdict_kind     (sm_verdict_kind),
    .sm_verdict_accept   (sm_verdict_accept),
    .trv_upd_valid       (trv_upd_valid),
    .trv_upd_ready       (trv_upd_ready),
    .trv_upd_slot        (trv_upd_slot),
    .trv_upd_t           (trv_upd_t),
    .sm_cand_valid       (sm_cand_valid),
    .sm_cand_ready       (sm_cand_ready),
    .sm_cand_slot        (sm_cand_slot),
    .sm_cand_t           (sm_cand_t),
    .sm_cand_id          (sm_cand_id),
    .sm_cand_kind        (sm_cand_kind),
    .sm_hit_valid        (sm_hit_valid),
    .sm_hit_ready        (sm_hit_ready),
    .sm_hit_slot         (sm_hit_slot),
    .sm_hit_t            (sm_hit_t),
    .sm_hit_id           (sm_hit_id),
    .sm_hit_kind         (sm_hit_kind),
    .event_update        (event_update),
    .event_candidate     (event_candidate),
    .event_verdict       (event_verdict),
    .event_verdict_error (event_verdict_error),
    .event_ray           (event_ray),
    .event_hold          (event_hold),
    .anyhit_entries      (anyhit_entries),
    .idle                (hit_idle),
    .clock_request       (hit_clock_request)
  );

  // Registers and counters
  lss_axi_regs u_axi_regs (
    .axi_clk               (axi_regs_clk),
    .axi_rst               (axi_reset),
    .core_clk              (counter_clk),
    .core_rst              (core_reset_tree),
    .s_axi_awvalid         (s_axi_awvalid),
    .s_axi_awready         (s_axi_awready),
    .s_axi_awaddr          (s_axi_awaddr),
    .s_axi_awprot          (s_axi_awprot),
    .s_axi_wvalid          (s_axi_wvalid),
    .s_axi_wready          (s_axi_wready),
    .s_axi_wdata           (s_axi_wdata),
    .s_axi_wstrb           (s_axi_wstrb),
    .s_axi_bvalid          (s_axi_bvalid),
    .s_axi_bready          (s_axi_bready),
    .s_axi_bresp           (s_axi_bresp),
    .s_axi_arvalid         (s_axi_arvalid),
    .s_axi_arready         (s_axi_arready),
    .s_axi_araddr          (s_axi_araddr),
    .s_axi_arprot          (s_axi_arprot),
    .s_axi_rvalid          (s_axi_rvalid),
    .s_axi_rready          (s_axi_rready),
    .s_axi_rdata           (s_axi_rdata),
    .s_axi_rresp           (s_axi_rresp),
    .event_test            (event_test),
    .event_update          (event_update),
    .event_candidate       (event_candidate),
    .event_verdict         (event_verdict),
    .event_verdict_error   (event_verdict_error),
    .event_ray             (event_ray),
    .event_hold            (event_hold),
    .core_in_reset         (core_reset_tree),
    .fifo_empty            (fifo_empty),
    .fifo_entries          (fifo_entries),
    .pipeline_idle         (prim_idle & hit_idle),
    .anyhit_entries        (anyhit_entries),
    .axi_clock_request     (axi_clock_request),
    .counter_clock_request (counter_clock_request)
  );

endmodule
