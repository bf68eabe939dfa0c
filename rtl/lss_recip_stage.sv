// Reciprocal unit of the datapath: operand select, lss_recip and copies of its results
//
// Each test uses it on a fixed schedule: rsqrt of h, h1 and h2, and one reciprocal, of den when
// k1 < 0 and of k2 otherwise. Two lanes add the reciprocal of cross2 for the cone's frame.
module lss_recip_stage
  import lss_pkg::*;
  import lss_schedule_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic [INTERVAL_BITS-1:0] interval_slot,
  input  logic [INTERVAL_BITS-1:0] interval_next_slot,
  input  logic [AGES-1:0]          test_live,
  input  logic [TAPS-1:0][31:0]    taps,
  output logic [TAPS-1:0][31:0]    recip_taps
);

  localparam int MASK_WIDTH = 1 << INTERVAL_BITS;
  localparam logic [MASK_WIDTH-1:0] RSQRT_MASK = MASK_WIDTH'(RECIP_RSQRT_MASK);
  localparam int RCP_START = op_start(V_RC);

  // Reciprocal operand
  logic k1_negative;
  logic [SPECIALS-1:0][31:0] specials;

  assign k1_negative = taps[tap_at(V_K1_NEGATIVE, RCP_START)][0];

  always_comb begin
    specials = '0;
    specials[S_RCP_OPERAND] = k1_negative ? taps[tap_at(V_W, RCP_START)]
                                          : taps[tap_at(V_K2, RCP_START)];
  end

  logic [31:0] operand;
  logic [31:0] unused_y;
  logic [31:0] unused_z;

  lss_operand_select #(
    .RESOURCE (RESOURCE_RECIP)
  ) u_select (
    .clk                (clk),
    .interval_next_slot (interval_next_slot),
    .taps               (taps),
    .specials           (specials),
    .x                  (operand),
    .y                  (unused_y),
    .z                  (unused_z)
  );

  // Function select, and valid for the evaluations of live tests
  logic rsqrt;
  logic valid;

  always_ff @(posedge clk) begin
    rsqrt <= RSQRT_MASK[interval_next_slot];
  end

  always_comb begin
    valid = 1'b0;
    for (int index = 0; index < RECIPS; index++) begin
      if (int'(interval_slot) == recip_start(index) % INTERVAL
          && test_live[recip_start(index) / INTERVAL]) begin
        valid = 1'b1;
      end
    end
  end

  logic [31:0] result;
  logic unused_valid;

  lss_recip u_recip (
    .clk       (clk),
    .rst       (rst),
    .valid_in  (valid),
    .rsqrt_in  (rsqrt),
    .x_in      (operand),
    .valid_out (unused_valid),
    .result    (result)
  );

  // Direct values
  logic [VALUES-1:0][31:0] direct;

  for (genvar value = 0; value < VALUES; value++) begin : g_direct
    if (value_unit(value) == UNIT_RECIP) begin : g_result
      assign direct[value] = result;
    end else begin : g_other
      assign direct[value] = '0;
    end
  end

  lss_value_store #(
    .UNIT (UNIT_RECIP)
  ) u_store (
    .clk           (clk),
    .interval_slot (interval_slot),
    .direct        (direct),
    .taps          (recip_taps)
  );

endmodule
