// AXI4-Lite register slave with the event counters.
// One write and one read are taken at a time: the write address and data are held until both have
// arrived, the register is written in the next cycle and the response stays up until bready. A
// read is answered from the address on the edge that accepts it. Status and counters are core-domain
// registers read directly, which is safe because axi_clk is a gated copy of core_clk.
module lss_axi_regs
  import lss_pkg::*;
(
  input  logic        axi_clk,
  input  logic        axi_rst,
  input  logic        core_clk,
  input  logic        core_rst,

  // AXI4-Lite slave
  // Byte offsets, protection and the bytes above CONTROL's byte 0 are not used.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // Events, one-cycle pulses from core-domain registers (event_hold is a level)
  input  logic        event_test,
  input  logic        event_update,
  input  logic        event_candidate,
  input  logic        event_verdict,
  input  logic        event_verdict_error,
  input  logic        event_ray,
  input  logic        event_hold,

  // Status from the core domain
  input  logic        core_in_reset,
  input  logic        fifo_empty,
  input  logic [6:0]  fifo_entries,
  input  logic        pipeline_idle,
  input  logic [7:0]  anyhit_entries,

  // Clock gate requests
  output logic        axi_clock_request,
  output logic        counter_clock_request
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Word index of each register (byte address / 4)
  localparam logic [9:0] REG_ID = 10'd0;
  localparam logic [9:0] REG_CONFIG = 10'd1;
  localparam logic [9:0] REG_CONTROL = 10'd2;
  localparam logic [9:0] REG_STATUS = 10'd3;
  localparam logic [9:0] REG_FIRST_COUNTER = 10'd4;
  localparam int COUNTERS = 7;
  localparam logic [9:0] REG_LAST = REG_FIRST_COUNTER + 10'(COUNTERS - 1);

  localparam logic [31:0] ID_VALUE = 32'h4C53_5301;
  localparam logic [31:0] CONFIG_VALUE = {4'd0, 8'((1 << SLOT_BITS) - 1), 8'(FIFO_DEPTH),
                                          8'(INTERVAL), 4'(LANES)};

  // Control register
  logic count_enable;
  logic clear_counters;

  // Write channel
  logic address_held;
  logic [9:0] write_index;
  logic data_held;
  logic [1:0] write_data;
  logic write_strobe;
  logic write_now;
  logic write_control;
  logic response_valid;
  logic [1:0] response;

  assign s_axi_awready = !axi_rst & !address_held & !response_valid;
  assign s_axi_wready = !axi_rst & !data_held & !response_valid;
  assign write_now = address_held & data_held;
  assign write_control = (write_index == REG_CONTROL);

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      if (write_now) begin
        address_held <= 1'b0;
      end else if (s_axi_awvalid & s_axi_awready) begin
        address_held <= 1'b1;
      end

      if (write_now) begin
        data_held <= 1'b0;
      end else if (s_axi_wvalid & s_axi_wready) begin
        data_held <= 1'b1;
      end

      if (write_now) begin
        response_valid <= 1'b1;
      end else if (s_axi_bready) begin
        response_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (s_axi_awvalid & s_axi_awready) begin
      write_index <= s_axi_awaddr[11:2];
    end
    if (s_axi_wvalid & s_axi_wready) begin
      write_data <= s_axi_wdata[1:0];
      write_strobe <= s_axi_wstrb[0];
    end
    if (write_now) begin
      response <= write_control ? RESP_OKAY : RESP_SLVERR;
    end
  end

  assign s_axi_bvalid = response_valid & !axi_rst;
  assign s_axi_bresp = response;

  // CONTROL, byte 0 only
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      count_enable <= 1'b1;
      clear_counters <= 1'b0;
    end else begin
      if (write_now & write_control & write_strobe) begin
        count_enable <= write_data[0];
      end
      clear_counters <= write_now & write_control & write_strobe & write_data[1];
    end
  end

  // Counters
  logic [COUNTERS-1:0] events;
  logic [COUNTERS-1:0][31:0] counts;

  assign events = {event_hold, event_ray, event_verdict_error, event_verdict, event_candidate,
                   event_update, event_test};

  lss_event_counters #(
    .COUNTERS (COUNTERS)
  ) u_event_counters (
    .clk          (core_clk),
    .rst          (core_rst),
    .count_enable (count_enable),
    .clear        (clear_counters),
    .events       (events),
    .counts       (counts)
  );

  // Read channel
  logic [9:0] read_index;
  logic read_mapped;
  logic [31:0] read_value;
  logic read_valid;

  assign read_index = s_axi_araddr[11:2];
  assign read_mapped = (read_index <= REG_LAST);
  assign s_axi_arready = !axi_rst & !read_valid;

  always_comb begin
    read_value = '0;
    if (read_index >= REG_FIRST_COUNTER && read_index <= REG_LAST) begin
      read_value = counts[3'(read_index - REG_FIRST_COUNTER)];
    end else begin
      case (read_index)
        REG_ID: read_value = ID_VALUE;
        REG_CONFIG: read_value = CONFIG_VALUE;
        REG_CONTROL: read_value = {31'd0, count_enable};
        REG_STATUS: read_value = {9'd0, fifo_entries, anyhit_entries, 5'd0, pipeline_idle,
                                  fifo_empty, core_in_reset};
        default: read_value = '0;
      endcase
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      read_valid <= 1'b0;
    end else if (s_axi_arvalid & s_axi_arready) begin
      read_valid <= 1'b1;
    end else if (s_axi_rready) begin
      read_valid <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (s_axi_arvalid & s_axi_arready) begin
      s_axi_rdata <= read_value;
      s_axi_rresp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
    end
  end

  assign s_axi_rvalid = read_valid & !axi_rst;

  // Clock requests. The AXI side runs while a channel is busy or a valid is offered, and the
  // counters while an event is up or a clear is pending.
  assign axi_clock_request = s_axi_awvalid | s_axi_wvalid | s_axi_arvalid | address_held
                             | data_held | response_valid | read_valid | clear_counters;
  assign counter_clock_request = (|events) | clear_counters;

endmodule
