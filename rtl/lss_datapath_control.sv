// Interval phase, tokens in flight and clock requests of the datapath units
//
// Tokens are issued only in slot 0, so the phase restarts at every issue and counts while the
// root-selection clock runs, which is whenever any token is in flight. Each unit's request
// covers the cycles of the schedule window in which it has work for some token. Once on, a
// request stays on to the end of the interval, so a unit stops holding the selects of slot 0.
module lss_datapath_control
  import lss_pkg::*;
  import lss_schedule_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     issue_valid,

  output logic [INTERVAL_BITS-1:0] interval_slot,
  output logic [INTERVAL_BITS-1:0] interval_next_slot,
  output logic [AGES-1:0]          test_live,

  output logic                     coef_clock_request,
  output logic                     disc_clock_request,
  output logic                     recip_clock_request,
  output logic                     root_clock_request
);

  localparam logic [INTERVAL_BITS-1:0] LAST_SLOT = INTERVAL_BITS'(INTERVAL - 1);

  // Phase
  logic [INTERVAL_BITS-1:0] slot_q;
  logic slot_zero;
  logic slot_last;
  logic [INTERVAL_BITS-1:0] next_slot;

  assign slot_zero = slot_q == '0;
  assign slot_last = slot_q == LAST_SLOT;
  assign next_slot = slot_last ? '0 : slot_q + 1'b1;

  // Selects are loaded for the slot of the next cycle, which is slot 0 after a reset
  always_comb begin
    if (rst) begin
      interval_next_slot = '0;
    end else if (issue_valid) begin
      interval_next_slot = INTERVAL_BITS'(1);
    end else begin
      interval_next_slot = next_slot;
    end
  end

  always_ff @(posedge clk) begin
    slot_q <= interval_next_slot;
  end

  assign interval_slot = slot_q;

  // Tests by age, bit k issued k intervals before the current one (k - 1 in slot 0)
  logic [AGES-1:0] test_age_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      test_age_q <= '0;
    end else if (slot_zero) begin
      test_age_q <= {test_age_q[AGES-2:0], issue_valid};
    end
  end

  assign test_live = slot_zero ? {test_age_q[AGES-2:0], issue_valid} : test_age_q;

  // Tests in flight in the next cycle. A test issued next cycle is not known yet, so the issue
  // itself opens the units that work in slot 0.
  logic [AGES-1:0] test_next;

  always_comb begin
    if (slot_last) begin
      test_next = {test_age_q[AGES-2:0], 1'b0};
    end else if (slot_zero) begin
      test_next = {test_age_q[AGES-2:0], issue_valid};
    end else begin
      test_next = test_age_q;
    end
  end

  // Work of each unit in the next cycle
  function automatic logic in_window(logic [AGES-1:0] live, logic [INTERVAL_BITS-1:0] slot,
                                     int first, int last);
    logic found;
    int cycle;
    found = 1'b0;
    for (int age = 0; age < AGES; age++) begin
      cycle = int'(slot) + age * INTERVAL;
      if (live[age] && cycle >= first && cycle <= last) begin
        found = 1'b1;
      end
    end
    return found;
  endfunction

  logic [3:0] need;
  logic [3:0] enable_q;
  logic [3:0] request;

  assign need[UNIT_ENGINE] = in_window(test_next, next_slot, window_first(UNIT_ENGINE),
                                       window_last(UNIT_ENGINE));
  assign need[UNIT_DISCRIMINANT] = in_window(test_next, next_slot, window_first(UNIT_DISCRIMINANT),
                                             window_last(UNIT_DISCRIMINANT));
  assign need[UNIT_RECIP] = in_window(test_next, next_slot, window_first(UNIT_RECIP),
                                      window_last(UNIT_RECIP));
  assign need[UNIT_ROOT] = in_window(test_next, next_slot, window_first(UNIT_ROOT),
                                     window_last(UNIT_ROOT));

  always_ff @(posedge clk) begin
    for (int unit = 0; unit < 4; unit++) begin
      enable_q[unit] <= rst | need[unit] | (request[unit] & !slot_last);
    end
  end

  assign request[UNIT_ENGINE] = enable_q[UNIT_ENGINE] | issue_valid;
  assign request[UNIT_DISCRIMINANT] = enable_q[UNIT_DISCRIMINANT];
  assign request[UNIT_RECIP] = enable_q[UNIT_RECIP];
  assign request[UNIT_ROOT] = enable_q[UNIT_ROOT] | issue_valid;

  assign coef_clock_request = request[UNIT_ENGINE];
  assign disc_clock_request = request[UNIT_DISCRIMINANT];
  assign recip_clock_request = request[UNIT_RECIP];
  assign root_clock_request = request[UNIT_ROOT];

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst && issue_valid && !slot_zero) begin
      $error("lss_datapath_control: issue outside slot 0");
    end
  end
`endif

endmodule
