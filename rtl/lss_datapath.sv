// Datapath from issue token to result token: coefficient engine, discriminant, reciprocal unit
// and root selection
//
// Each unit runs on its own gated clock and asks for it through its clock request. Every value
// that a unit produces is visible to all units as taps (direct and one copy per test in flight),
// and the schedule package decides which taps each operand select uses. A result token leaves
// exactly DATAPATH_LATENCY cycles after its issue token, in order.
module lss_datapath
  import lss_pkg::*;
  import lss_schedule_pkg::*;
(
  input  logic                 coef_clk,
  input  logic                 disc_clk,
  input  logic                 recip_clk,
  input  logic                 root_clk,
  input  logic                 rst,

  // Issue token, in slot 0
  input  logic                 issue_valid,
  input  logic [SLOT_BITS-1:0] issue_slot,
  input  logic [ID_BITS-1:0]   issue_id,
  input  logic                 issue_opaque,
  input  logic [95:0]          issue_a,
  input  logic [95:0]          issue_b,
  input  logic [31:0]          issue_ra,
  input  logic [31:0]          issue_rb,
  input  logic [95:0]          issue_o,
  input  logic [95:0]          issue_d,
  input  logic [31:0]          issue_tmin,
  input  logic [31:0]          issue_tmax,

  // Result token
  output logic                 res_valid,
  output logic [SLOT_BITS-1:0] res_slot,
  output logic [ID_BITS-1:0]   res_id,
  output logic                 res_opaque,
  output logic                 res_hit,
  output logic [31:0]          res_t,
  output logic [1:0]           res_kind,

  // Clock requests of the unit gates
  output logic                 coef_clock_request,
  output logic                 disc_clock_request,
  output logic                 recip_clock_request,
  output logic                 root_clock_request
);

  // Phase and clock requests, on the root-selection clock
  logic [INTERVAL_BITS-1:0] interval_slot;
  logic [INTERVAL_BITS-1:0] interval_next_slot;
  logic [AGES-1:0] test_live;

  lss_datapath_control u_control (
    .clk                 (root_clk),
    .rst                 (rst),
    .issue_valid         (issue_valid),
    .interval_slot       (interval_slot),
    .interval_next_slot  (interval_next_slot),
    .test_live           (test_live),
    .coef_clock_request  (coef_clock_request),
    .disc_clock_request  (disc_clock_request),
    .recip_clock_request (recip_clock_request),
    .root_clock_request  (root_clock_request)
  );

  // Taps of every unit, merged
  logic [TAPS-1:0][31:0] taps;
  logic [TAPS-1:0][31:0] constant_taps;
  logic [TAPS-1:0][31:0] engine_taps;
  logic [TAPS-1:0][31:0] discriminant_taps;
  logic [TAPS-1:0][31:0] recip_taps;
  logic [TAPS-1:0][31:0] root_taps;

  for (genvar index = 0; index < TAPS; index++) begin : g_constant
    if (index == V_ONE * TAPS_PER_VALUE) begin : g_one
      assign constant_taps[index] = FP_ONE;
    end else if (index == V_MINUS_TWO * TAPS_PER_VALUE) begin : g_minus_two
      assign constant_taps[index] = FP_MINUS_TWO;
    end else begin : g_zero
      assign constant_taps[index] = '0;
    end
  end

  assign taps = constant_taps | engine_taps | discriminant_taps | recip_taps | root_taps;

  // Units
  lss_coef_engine u_coef_engine (
    .clk                (coef_clk),
    .interval_slot      (interval_slot),
    .interval_next_slot (interval_next_slot),
    .issue_a            (issue_a),
    .issue_b            (issue_b),
    .issue_ra           (issue_ra),
    .issue_rb           (issue_rb),
    .issue_o            (issue_o),
    .issue_d            (issue_d),
    .taps               (taps),
    .engine_taps        (engine_taps)
  );

  lss_discriminant u_discriminant (
    .clk                (disc_clk),
    .interval_slot      (interval_slot),
    .interval_next_slot (interval_next_slot),
    .taps               (taps),
    .discriminant_taps  (discriminant_taps)
  );

  lss_recip_stage u_recip_stage (
    .clk                (recip_clk),
    .rst                (rst),
    .interval_slot      (interval_slot),
    .interval_next_slot (interval_next_slot),
    .test_live          (test_live),
    .taps               (taps),
    .recip_taps         (recip_taps)
  );

  lss_root_select u_root_select (
    .clk                (root_clk),
    .rst                (rst),
    .interval_slot      (interval_slot),
    .interval_next_slot (interval_next_slot),
    .issue_valid        (issue_valid),
    .issue_slot         (issue_slot),
    .issue_id           (issue_id),
    .issue_opaque       (issue_opaque),
    .issue_a            (issue_a),
    .issue_b            (issue_b),
    .issue_ra           (issue_ra),
    .issue_rb           (issue_rb),
    .issue_o            (issue_o),
    .issue_d            (issue_d),
    .issue_tmin         (issue_tmin),
    .issue_tmax         (issue_tmax),
    .taps               (taps),
    .root_taps          (root_taps),
    .res_valid          (res_valid),
    .res_slot           (res_slot),
    .res_id             (res_id),
    .res_opaque         (res_opaque),
    .res_hit            (res_hit),
    .res_t              (res_t),
    .res_kind           (res_kind)
  );

endmodule
