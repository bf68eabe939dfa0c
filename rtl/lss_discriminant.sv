// Discriminant unit: the multiply-adds of a test after the engine, on two time-shared FMAs
//
// The operations start as soon as their inputs exist rather than on an interval boundary, so
// several tests overlap in the unit. Which FMA runs which operation in which slot comes from
// the schedule package. With two lanes the unit solves the cone around the axis point nearest the
// ray and the cap at b around b (29 operations, 12 otherwise), and limits the frame parameter to
// [0, 1] where it is stored, from flags of m1 and cross2 formed a cycle or more before.
module lss_discriminant
  import lss_pkg::*;
  import lss_schedule_pkg::*;
(
  input  logic                     clk,
  input  logic [INTERVAL_BITS-1:0] interval_slot,
  input  logic [INTERVAL_BITS-1:0] interval_next_slot,
  input  logic [TAPS-1:0][31:0]    taps,
  output logic [TAPS-1:0][31:0]    discriminant_taps
);

  logic [1:0][31:0] result;

  for (genvar unit = 0; unit < 2; unit++) begin : g_fma
    logic [31:0] x;
    logic [31:0] y;
    logic [31:0] z;

    lss_operand_select #(
      .RESOURCE (RESOURCE_DISCRIMINANT + unit)
    ) u_select (
      .clk                (clk),
      .interval_next_slot (interval_next_slot),
      .taps               (taps),
      .specials           ('0),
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

  // Frame limit
  // frame = m1 / cross2 reads 0 when m1 is not above 0 or is NaN, and 1 when m1 > cross2. The
  // flags are formed from the stored m1 and cross2 and registered, so the stored frame only adds a
  // select behind the FMA.
  localparam int LIMIT_TIME = (value_time(V_M1) > value_time(V_CROSS2)) ? value_time(V_M1)
                                                                        : value_time(V_CROSS2);
  localparam logic [INTERVAL_BITS-1:0] LIMIT_SLOT = INTERVAL_BITS'(LIMIT_TIME % INTERVAL);

  logic frame_low;
  logic frame_high;

  if (value_resource(V_FRAME) >= 0) begin : g_frame_limit
    logic [31:0] m1;
    logic [31:0] cross2;
    logic m1_low;
    logic cross2_negative;
    logic [30:0] m1_magnitude;
    logic [30:0] cross2_magnitude;
    logic cross2_below;

    assign m1 = taps[tap_at(V_M1, LIMIT_TIME)];
    assign cross2 = taps[tap_at(V_CROSS2, LIMIT_TIME)];

    // m1 is an FMA result, so it is never denormal
    assign m1_low = m1[31] || m1[30:23] == 8'h00 || (m1[30:23] == 8'hFF && m1[22:0] != '0);

    // cross2 < m1 on positive m1, false when cross2 is NaN, a denormal reading as zero
    assign m1_magnitude = m1[30:0];
    assign cross2_magnitude = (cross2[30:23] == 8'h00) ? '0 : cross2[30:0];
    assign cross2_negative = cross2[31] && cross2[30:23] != 8'h00;
    assign cross2_below = !(cross2[30:23] == 8'hFF && cross2[22:0] != '0)
                          && (cross2_negative || (cross2_magnitude < m1_magnitude));

    always_ff @(posedge clk) begin
      if (interval_slot == LIMIT_SLOT) begin
        frame_low <= m1_low;
        frame_high <= !m1_low && cross2_below;
      end
    end
  end else begin : g_no_frame_limit
    assign frame_low = 1'b0;
    assign frame_high = 1'b0;
  end

  // Direct values. A value of the other form has no resource here.
  logic [VALUES-1:0][31:0] direct;

  for (genvar value = 0; value < VALUES; value++) begin : g_direct
    localparam int RESOURCE = value_resource(value);

    if (value == V_FRAME && RESOURCE >= 0) begin : g_frame
      assign direct[value] = frame_low ? 32'h0000_0000
                           : frame_high ? 32'h3F80_0000
                           : result[RESOURCE - RESOURCE_DISCRIMINANT];
    end else if (value_unit(value) == UNIT_DISCRIMINANT && RESOURCE >= 0) begin : g_result
      assign direct[value] = result[RESOURCE - RESOURCE_DISCRIMINANT];
    end else begin : g_other
      assign direct[value] = '0;
    end
  end

  lss_value_store #(
    .UNIT (UNIT_DISCRIMINANT)
  ) u_store (
    .clk           (clk),
    .interval_slot (interval_slot),
    .direct        (direct),
    .taps          (discriminant_taps)
  );

endmodule
