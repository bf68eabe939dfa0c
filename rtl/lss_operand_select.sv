// Operand multiplexers of one scheduled resource (an FMA or the recip)
//
// Each operand is an AND-OR over the sources that the schedule gives this resource, one select
// register per source. The selects are loaded one cycle ahead from the next slot, so the path
// into the FMA starts at a register. A resource whose clock stops keeps the selects of slot 0.
module lss_operand_select
  import lss_pkg::*;
  import lss_schedule_pkg::*;
#(
  parameter int RESOURCE = 0
) (
  input  logic                      clk,
  input  logic [INTERVAL_BITS-1:0]  interval_next_slot,
  input  logic [TAPS-1:0][31:0]     taps,
  input  logic [SPECIALS-1:0][31:0] specials,
  output logic [31:0]               x,
  output logic [31:0]               y,
  output logic [31:0]               z
);

  localparam int MASK_WIDTH = 1 << INTERVAL_BITS;

  logic [31:0] operand [3];

  for (genvar port = 0; port < 3; port++) begin : g_port
    localparam int PORT = RESOURCE * 3 + port;
    localparam logic [MASK_WIDTH-1:0] NEGATE = MASK_WIDTH'(port_negate(PORT));

    logic [31:0] term [PORT_SOURCES];
    logic negate;

    // One select per source
    for (genvar index = 0; index < PORT_SOURCES; index++) begin : g_source
      localparam int SOURCE = port_source(PORT, index);
      localparam logic [MASK_WIDTH-1:0] MASK = MASK_WIDTH'(port_mask(PORT, index));

      if (SOURCE >= TAPS) begin : g_special
        logic select;

        always_ff @(posedge clk) begin
          select <= MASK[interval_next_slot];
        end

        assign term[index] = specials[SOURCE - TAPS] & {32{select}};
      end else if (SOURCE >= 0) begin : g_tap
        logic select;

        always_ff @(posedge clk) begin
          select <= MASK[interval_next_slot];
        end

        assign term[index] = taps[SOURCE] & {32{select}};
      end else begin : g_none
        assign term[index] = '0;
      end
    end

    always_ff @(posedge clk) begin
      negate <= NEGATE[interval_next_slot];
    end

    always_comb begin
      operand[port] = '0;
      for (int index = 0; index < PORT_SOURCES; index++) begin
        operand[port] = operand[port] | term[index];
      end
      operand[port][31] = operand[port][31] ^ negate;
    end
  end

  assign x = operand[0];
  assign y = operand[1];
  assign z = operand[2];

endmodule
