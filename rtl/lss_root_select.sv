// Root selection: cone and cap roots, their validity, the choice of root and the result token
//
// Two FMAs run R1 to R6 on the schedule. R6 (subtracting the origin shift) is done twice, early on
// the chosen cap root and beside R3 on the cone root, so the choice waits only for y. The flags
// that later cycles need are formed once and kept like any other value, and the token's tag
// rides in its own chain, so the result token leaves DATAPATH_LATENCY cycles after its issue.
module lss_root_select
  import lss_pkg::*;
  import lss_schedule_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic [INTERVAL_BITS-1:0] interval_slot,
  input  logic [INTERVAL_BITS-1:0] interval_next_slot,

  // Issue token, valid in slot 0
  input  logic                     issue_valid,
  input  logic [SLOT_BITS-1:0]     issue_slot,
  input  logic [ID_BITS-1:0]       issue_id,
  input  logic                     issue_opaque,
  input  logic [95:0]              issue_a,
  input  logic [95:0]              issue_b,
  input  logic [31:0]              issue_ra,
  input  logic [31:0]              issue_rb,
  input  logic [95:0]              issue_o,
  input  logic [95:0]              issue_d,
  input  logic [31:0]              issue_tmin,
  input  logic [31:0]              issue_tmax,

  // Values
  input  logic [TAPS-1:0][31:0]    taps,
  output logic [TAPS-1:0][31:0]    root_taps,

  // Result token
  output logic                     res_valid,
  output logic [SLOT_BITS-1:0]     res_slot,
  output logic [ID_BITS-1:0]       res_id,
  output logic                     res_opaque,
  output logic                     res_hit,
  output logic [31:0]              res_t,
  output logic [1:0]               res_kind
);

  // FP32 classes and compares. A denormal reads as zero, and a compare with NaN is false.
  function automatic logic is_nan(logic [31:0] value);
    return value[30:23] == 8'hFF && value[22:0] != '0;
  endfunction

  function automatic logic is_zero(logic [31:0] value);
    return value[30:23] == 8'h00;
  endfunction

  function automatic logic less(logic [31:0] left, logic [31:0] right, logic or_equal);
    logic [30:0] left_magnitude;
    logic [30:0] right_magnitude;
    logic left_negative;
    logic right_negative;
    logic below;
    logic equal;
    left_magnitude = is_zero(left) ? '0 : left[30:0];
    right_magnitude = is_zero(right) ? '0 : right[30:0];
    left_negative = left[31] & !is_zero(left);
    right_negative = right[31] & !is_zero(right);
    equal = (left_magnitude == right_magnitude) && (left_negative == right_negative);
    if (left_negative != right_negative) begin
      below = left_negative;
    end else if (left_negative) begin
      below = left_magnitude > right_magnitude;
    end else begin
      below = left_magnitude < right_magnitude;
    end
    return !is_nan(left) && !is_nan(right) && (below || (or_equal && equal));
  endfunction

  function automatic logic not_negative(logic [31:0] value);
    return !is_nan(value) && (!value[31] || is_zero(value));
  endfunction

  // FMAs
  logic [SPECIALS-1:0][31:0] specials;
  logic [1:0][31:0] result;

  for (genvar unit = 0; unit < 2; unit++) begin : g_fma
    logic [31:0] x;
    logic [31:0] y;
    logic [31:0] z;

    lss_operand_select #(
      .RESOURCE (RESOURCE_ROOT + unit)
    ) u_select (
      .clk                (clk),
      .interval_next_slot (interval_next_slot),
      .taps               (taps),
      .specials           (specials),
      .x                  (x),
      .y                  (y),
      .z                  (z)
    );

    lss_fma u_fma (
      .clk    (clk),
      .x      (x),
      .y      (y),
      .z      (z),
      .result (result[unit])
    );
  end

  // Operand modifiers, each formed in the cycle of its operation
  localparam int R1_START = op_start(V_W);
  localparam int R2_START = op_start(V_T);
  localparam int R4_START = op_start(V_T1);
  localparam int R5_START = op_start(V_T2);
  localparam int CAP_START = op_start(V_TF_CAP);

  logic [31:0] r1_h;
  logic r1_k1_negative;
  logic r1_h_zero;
  logic r2_k1_negative;
  logic r4_h1_zero;
  logic r5_h2_zero;
  logic [1:0] cap_choice;

  assign r1_h = taps[tap_at(V_H, R1_START)];
  assign r1_k1_negative = taps[tap_at(V_K1_NEGATIVE, R1_START)][0];
  assign r1_h_zero = taps[tap_at(V_H_FLAGS, R1_START)][0];
  assign r2_k1_negative = taps[tap_at(V_K1_NEGATIVE, R2_START)][0];
  assign r4_h1_zero = taps[tap_at(V_C5_ZERO, R4_START)][0];
  assign r5_h2_zero = taps[tap_at(V_H2_ZERO, R5_START)][0];
  assign cap_choice = taps[tap_at(V_CAP_KIND, CAP_START)][1:0];

  always_comb begin
    specials = '0;

    // R1: den = fma(h, zh, -k1) when k1 < 0, else num = fma(-h, zh, -k1)
    specials[S_H_SIGNED] = {r1_h[31] ^ !r1_k1_negative, r1_h[30:0]};
    specials[S_H_ROOT] = r1_h_zero ? '0 : taps[tap_at(V_RH, R1_START)];

    // R2: t = k0 * rcp(den) or num * rcp(k2)
    specials[S_T_NUMERATOR] = r2_k1_negative ? taps[tap_at(V_K0, R2_START)]
                                             : taps[tap_at(V_W, R2_START)];

    // Square roots of 0 are forced to 0
    specials[S_H1_ROOT] = r4_h1_zero ? '0 : taps[tap_at(V_RH1, R4_START)];
    specials[S_H2_ROOT] = r5_h2_zero ? '0 : taps[tap_at(V_RH2, R5_START)];

    // Chosen cap root
    specials[S_T_CAP] = (cap_choice == KIND_CAP_B) ? taps[tap_at(V_T2, CAP_START)]
                                                   : taps[tap_at(V_T1, CAP_START)];
  end

  // Flags, each formed in its value's cycle
  localparam int K1_TIME = value_time(V_K1_NEGATIVE);
  localparam int H_TIME = value_time(V_H_FLAGS);
  localparam int C5_TIME = value_time(V_C5_ZERO);
  localparam int H2_TIME = value_time(V_H2_ZERO);
  localparam int CAP_TIME = value_time(V_CAP_KIND);
  localparam int T_TIME = value_time(V_T_NAN);

  logic bad;

  // Rays commonly carry tmax = +inf, so the bounds need only be numbers
  always_comb begin
    bad = is_nan(issue_tmin) || is_nan(issue_tmax);
    for (int index = 0; index < 3; index++) begin
      bad = bad || issue_a[32 * index + 30 -: 8] == 8'hFF || issue_b[32 * index + 30 -: 8] == 8'hFF
                || issue_o[32 * index + 30 -: 8] == 8'hFF || issue_d[32 * index + 30 -: 8] == 8'hFF;
    end
    bad = bad || issue_ra[30:23] == 8'hFF || issue_rb[30:23] == 8'hFF;
  end

  logic [31:0] k1;
  logic [31:0] h;
  logic [31:0] c5;
  logic [31:0] h2;
  logic [31:0] t1;
  logic [31:0] t2;
  logic cap_a_valid;
  logic cap_b_valid;
  logic [1:0] cap_kind;

  assign k1 = taps[tap_at(V_K1, K1_TIME)];
  assign h = taps[tap_at(V_H, H_TIME)];
  assign c5 = taps[tap_at(V_C5, CAP_TIME)];
  assign h2 = taps[tap_at(V_H2, CAP_TIME)];
  assign t1 = taps[tap_at(V_T1, CAP_TIME)];
  assign t2 = taps[tap_at(V_T2, CAP_TIME)];

  // Cap roots: h1 = -c5 >= 0 at a, h2 >= 0 at b, the nearer wins and a tie goes to a
  assign cap_a_valid = !is_nan(c5) && (c5[31] || is_zero(c5)) && !is_nan(t1);
  assign cap_b_valid = not_negative(h2) && !is_nan(t2);

  always_comb begin
    if (cap_a_valid && (!cap_b_valid || less(t1, t2, 1'b1))) begin
      cap_kind = KIND_CAP_A;
    end else if (cap_b_valid) begin
      cap_kind = KIND_CAP_B;
    end else begin
      cap_kind = KIND_NONE;
    end
  end

  // Direct values
  logic [31:0] flag_k1_negative;
  logic [31:0] flag_h;
  logic [31:0] flag_c5_zero;
  logic [31:0] flag_h2_zero;
  logic [31:0] flag_t_nan;
  logic [VALUES-1:0][31:0] direct;

  assign flag_k1_negative = 32'(k1[31] && !is_zero(k1) && !is_nan(k1));
  assign flag_h = {30'd0, not_negative(h), is_zero(h)};
  assign flag_c5_zero = 32'(is_zero(taps[tap_at(V_C5, C5_TIME)]));
  assign flag_h2_zero = 32'(is_zero(taps[tap_at(V_H2, H2_TIME)]));
  assign flag_t_nan = 32'(is_nan(taps[tap_at(V_T, T_TIME)]));

  for (genvar value = 0; value < VALUES; value++) begin : g_direct
    localparam int RESOURCE = value_resource(value);

    if (value_unit(value) == UNIT_ROOT && RESOURCE >= 0) begin : g_result
      assign direct[value] = result[RESOURCE - RESOURCE_ROOT];
    end else if (value == V_TMIN) begin : g_tmin
      assign direct[value] = issue_tmin;
    end else if (value == V_BAD) begin : g_bad
      assign direct[value] = 32'(bad);
    end else if (value == V_K1_NEGATIVE) begin : g_k1_negative
      assign direct[value] = flag_k1_negative;
    end else if (value == V_H_FLAGS) begin : g_h_flags
      assign direct[value] = flag_h;
    end else if (value == V_C5_ZERO) begin : g_c5_zero
      assign direct[value] = flag_c5_zero;
    end else if (value == V_H2_ZERO) begin : g_h2_zero
      assign direct[value] = flag_h2_zero;
    end else if (value == V_CAP_KIND) begin : g_cap_kind
      assign direct[value] = 32'(cap_kind);
    end else if (value == V_T_NAN) begin : g_t_nan
      assign direct[value] = flag_t_nan;
    end else begin : g_other
      assign direct[value] = '0;
    end
  end

  lss_value_store #(
    .UNIT (UNIT_ROOT)
  ) u_store (
    .clk           (clk),
    .interval_slot (interval_slot),
    .direct        (direct),
    .taps          (root_taps)
  );

  // Token tag, one copy per interval in flight
  localparam int TAG_COPY = (FINAL_TIME - 1) / INTERVAL;

  logic [TAG_WIDTH-1:0] tag [TAG_COPIES];
  logic [TAG_COPIES-1:0] tag_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= '0;
    end else if (interval_slot == '0) begin
      tag_valid <= {tag_valid[TAG_COPIES-2:0], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (interval_slot == '0) begin
      tag[0] <= {issue_slot, issue_id, issue_opaque};
      for (int index = 1; index < TAG_COPIES; index++) begin
        tag[index] <= tag[index - 1];
      end
    end
  end

  // Choice of root
  logic [31:0] y;
  logic [31:0] d2;
  logic [31:0] tf;
  logic [1:0] final_h_flags;
  logic final_t_nan;
  logic final_bad;
  logic [1:0] final_cap_kind;
  logic cone_valid;
  logic [1:0] kind;
  logic inputs_valid;
  logic hit;

  assign y = taps[tap_at(V_Y, FINAL_TIME)];
  assign d2 = taps[tap_at(V_D2, FINAL_TIME)];
  assign final_h_flags = taps[tap_at(V_H_FLAGS, FINAL_TIME)][1:0];
  assign final_t_nan = taps[tap_at(V_T_NAN, FINAL_TIME)][0];
  assign final_bad = taps[tap_at(V_BAD, FINAL_TIME)][0];
  assign final_cap_kind = taps[tap_at(V_CAP_KIND, FINAL_TIME)][1:0];

  assign inputs_valid = !final_bad;
  assign cone_valid = less('0, d2, 1'b0) && final_h_flags[1] && less('0, y, 1'b0)
                      && less(y, d2, 1'b0) && !final_t_nan;
  assign kind = cone_valid ? KIND_CONE : final_cap_kind;
  assign tf = cone_valid ? taps[tap_at(V_TF_CONE, FINAL_TIME)] : taps[tap_at(V_TF_CAP, FINAL_TIME)];
  assign hit = inputs_valid && kind != KIND_NONE && !is_nan(tf)
               && less(taps[tap_at(V_TMIN, FINAL_TIME)], tf, 1'b1);

  // Result token
  localparam logic [INTERVAL_BITS-1:0] FINAL_SLOT = INTERVAL_BITS'(FINAL_TIME % INTERVAL);

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= (interval_slot == FINAL_SLOT) && tag_valid[TAG_COPY];
    end
  end

  always_ff @(posedge clk) begin
    if (interval_slot == FINAL_SLOT) begin
      {res_slot, res_id, res_opaque} <= tag[TAG_COPY];
      res_hit <= hit;
      res_t <= (inputs_valid && kind != KIND_NONE) ? tf : '0;
      res_kind <= inputs_valid ? kind : KIND_NONE;
    end
  end

endmodule
