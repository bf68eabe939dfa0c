// Copies of the values that one unit produces, one per test in flight while a value is read
//
// Tap 0 of a value is its direct source (FMA or recip output, issue operand), valid only in the
// value's own cycle. Tap k is copy k-1, loaded in the slot of that cycle and shifted on in the
// same slot of every later interval. Flags are read from the next cycle on, so their tap 0 is
// left empty, which also keeps the flag logic out of any loop through the taps.
module lss_value_store
  import lss_pkg::*;
  import lss_schedule_pkg::*;
#(
  parameter int UNIT = UNIT_ENGINE
) (
  input  logic                     clk,
  input  logic [INTERVAL_BITS-1:0] interval_slot,
  input  logic [VALUES-1:0][31:0]  direct,
  output logic [TAPS-1:0][31:0]    taps
);

  for (genvar value = 0; value < VALUES; value++) begin : g_value
    localparam int COPIES = value_copies(value);
    localparam int WIDTH = value_width(value);
    localparam logic [INTERVAL_BITS-1:0] SLOT = INTERVAL_BITS'(value_time(value) % INTERVAL);
    localparam int BASE = value * TAPS_PER_VALUE;

    if (value_unit(value) == UNIT) begin : g_own
      if (value_flag(value) != 0) begin : g_flag
        assign taps[BASE] = '0;
      end else begin : g_word
        assign taps[BASE] = direct[value];
      end

      if (COPIES > 0) begin : g_chain
        logic [WIDTH-1:0] copy [COPIES];

        always_ff @(posedge clk) begin
          if (interval_slot == SLOT) begin
            copy[0] <= direct[value][WIDTH-1:0];
            for (int index = 1; index < COPIES; index++) begin
              copy[index] <= copy[index - 1];
            end
          end
        end

        for (genvar index = 0; index < TAPS_PER_VALUE - 1; index++) begin : g_tap
          if (index < COPIES) begin : g_held
            assign taps[BASE + index + 1] = 32'(copy[index]);
          end else begin : g_empty
            assign taps[BASE + index + 1] = '0;
          end
        end
      end else begin : g_direct
        assign taps[BASE + TAPS_PER_VALUE - 1:BASE + 1] = '0;
      end
    end else begin : g_other
      assign taps[BASE + TAPS_PER_VALUE - 1:BASE] = '0;
    end
  end

endmodule
