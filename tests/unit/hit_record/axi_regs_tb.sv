// Unit testbench of lss_axi_regs and lss_event_counters
`timescale 1ps / 1ps
module axi_regs_tb;
  import lss_pkg::*;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [31:0] ID_VALUE = 32'h4C53_5301;
  localparam logic [31:0] CONFIG_VALUE = {4'd0, 8'd255, 8'(FIFO_DEPTH), 8'(INTERVAL), 4'(LANES)};

  // Clocks: axi_clk is core_clk through a gate whose enable toggles, and each unit has its own
  // gate on its request output, latched while its clock is low.
  logic core_clk = 1'b0;
  always #625 core_clk = ~core_clk;

  logic divide_toggle = 1'b0;
  logic divide_enable;
  logic axi_clk;
  always @(posedge core_clk) divide_toggle <= ~divide_toggle;
  always_latch begin
    if (!core_clk) begin
      divide_enable = divide_toggle;
    end
  end
  assign axi_clk = core_clk & divide_enable;

  logic axi_rst = 1'b1;
  logic core_rst = 1'b1;
  logic axi_clock_request;
  logic counter_clock_request;
  logic axi_gate_enable;
  logic counter_gate_enable;
  logic axi_unit_clk;
  logic counter_clk;

  always_latch begin
    if (!axi_clk) begin
      axi_gate_enable = axi_clock_request | axi_rst;
    end
  end
  always_latch begin
    if (!core_clk) begin
      counter_gate_enable = counter_clock_request | core_rst;
    end
  end
  assign axi_unit_clk = axi_clk & axi_gate_enable;
  assign counter_clk = core_clk & counter_gate_enable;

  // AXI4-Lite
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic [2:0] s_axi_awprot = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic [2:0] s_axi_arprot = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  // Events and status
  logic [6:0] events = '0;
  logic core_in_reset;
  logic fifo_empty = 1'b1;
  logic [6:0] fifo_entries = '0;
  logic pipeline_idle = 1'b1;
  logic [7:0] anyhit_entries = '0;

  assign core_in_reset = core_rst;

  lss_axi_regs dut (
    .axi_clk             (axi_unit_clk),
    .axi_rst             (axi_rst),
    .core_clk            (counter_clk),
    .core_rst            (core_rst),
    .s_axi_awvalid       (s_axi_awvalid),
    .s_axi_awready       (s_axi_awready),
    .s_axi_awaddr        (s_axi_awaddr),
    .s_axi_awprot        (s_axi_awprot),
    .s_axi_wvalid        (s_axi_wvalid),
    .s_axi_wready        (s_axi_wready),
    .s_axi_wdata         (s_axi_wdata),
    .s_axi_wstrb         (s_axi_wstrb),
    .s_axi_bvalid        (s_axi_bvalid),
    .s_axi_bready        (s_axi_bready),
    .s_axi_bresp         (s_axi_bresp),
    .s_axi_arvalid       (s_axi_arvalid),
    .s_axi_arready       (s_axi_arready),
    .s_axi_araddr        (s_axi_araddr),
    .s_axi_arprot        (s_axi_arprot),
    .s_axi_rvalid        (s_axi_rvalid),
    .s_axi_rready        (s_axi_rready),
    .s_axi_rdata         (s_axi_rdata),
    .s_axi_rresp         (s_axi_rresp),
    .event_test          (events[0]),
    .event_update        (events[1]),
    .event_candidate     (events[2]),
    .event_verdict       (events[3]),
    .event_verdict_error (events[4]),
    .event_ray           (events[5]),
    .event_hold          (events[6]),
    .core_in_reset       (core_in_reset),
    .fifo_empty          (fifo_empty),
    .fifo_entries        (fifo_entries),
    .pipeline_idle       (pipeline_idle),
    .anyhit_entries      (anyhit_entries),
    .axi_clock_request   (axi_clock_request),
    .counter_clock_request (counter_clock_request)
  );

  // Random numbers
  int unsigned random_state = 32'h1357_9BDF;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int n);
    return int'(random32() % n);
  endfunction

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR at %0t: %s", $time, message);
    end
  endfunction

  // Event model. An event on the line at a core edge is counted at that edge, so the count that
  // a read must return is the one seen on the falling edge before the edge that takes its address.
  int counted [7];
  int snapshot [7];
  bit events_on = 1'b0;
  bit count_enable_model = 1'b1;
  int core_cycles = 0;
  logic [31:0] status_at_read;
  int counter_gated = 0;
  int axi_gated = 0;

  always @(posedge core_clk) begin
    core_cycles++;
    counter_gated += int'(!counter_gate_enable);
    if (core_rst) begin
      for (int i = 0; i < 7; i++) begin
        counted[i] = 0;
      end
      events <= '0;
    end else begin
      if (count_enable_model) begin
        for (int i = 0; i < 7; i++) begin
          counted[i] += int'(events[i]);
        end
      end
      if (events_on) begin
        for (int i = 0; i < 6; i++) begin
          events[i] <= (random_below(100) < 10 * (i + 1));
        end
        // The hold event is a level that lasts a while
        events[6] <= (random_below(100) < 10) ? !events[6] : events[6];
      end else begin
        events <= '0;
      end
    end
  end

  always @(negedge core_clk) begin
    for (int i = 0; i < 7; i++) begin
      snapshot[i] = counted[i];
    end
  end

  // Protocol checks on axi_clk
  logic last_bvalid = 1'b0;
  logic last_bready = 1'b0;
  logic [1:0] last_bresp;
  logic last_rvalid = 1'b0;
  logic last_rready = 1'b0;
  logic [33:0] last_r;

  always @(posedge axi_clk) begin
    axi_gated += int'(!axi_gate_enable);
    if (axi_rst) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid) begin
        fail("a ready or valid output is high in AXI reset");
      end
      last_bvalid <= 1'b0;
      last_rvalid <= 1'b0;
    end else begin
      if (last_bvalid && !last_bready && !(s_axi_bvalid && s_axi_bresp == last_bresp)) begin
        fail("write response dropped or changed before bready");
      end
      if (last_rvalid && !last_rready && !(s_axi_rvalid && {s_axi_rresp, s_axi_rdata} == last_r)) begin
        fail("read data dropped or changed before rready");
      end
      if (s_axi_bvalid && (s_axi_awready || s_axi_wready)) begin
        fail("a second write taken while a response is outstanding");
      end
      if (s_axi_rvalid && s_axi_arready) begin
        fail("a second read taken while read data is outstanding");
      end
      last_bvalid <= s_axi_bvalid;
      last_bready <= s_axi_bready;
      last_bresp <= s_axi_bresp;
      last_rvalid <= s_axi_rvalid;
      last_rready <= s_axi_rready;
      last_r <= {s_axi_rresp, s_axi_rdata};
    end
  end

  function automatic logic [31:0] status_value();
    return {9'd0, fifo_entries, anyhit_entries, 5'd0, pipeline_idle, fifo_empty, core_in_reset};
  endfunction

  // The master samples on the rising edge of axi_clk and drives 200 ps later. Verilator runs a
  // non-blocking assignment in an initial block as a blocking one, so the delay keeps it clear of
  // the edge.
  localparam int DRIVE_DELAY = 200;

  // Write: order 0 address and data together, 1 address first, 2 data first
  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                           int order, int response_delay, output logic [1:0] response);
    bit address_done;
    bit data_done;
    bit address_fire;
    bit data_fire;
    bit response_fire;
    bit response_seen;
    logic [1:0] response_value;
    int k;
    int waited;
    address_done = 1'b0;
    data_done = 1'b0;
    response = 2'bxx;
    k = 0;
    @(posedge axi_clk);
    #DRIVE_DELAY;
    s_axi_awaddr = address;
    s_axi_awprot = 3'(random32());
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_awvalid = (order != 2);
    s_axi_wvalid = (order != 1);
    s_axi_bready = (response_delay == 0);
    while (!(address_done && data_done)) begin
      @(posedge axi_clk);
      address_fire = s_axi_awvalid && s_axi_awready;
      data_fire = s_axi_wvalid && s_axi_wready;
      #DRIVE_DELAY;
      k++;
      if (k > 200) begin
        fail("write address or data never taken");
        return;
      end
      if (address_fire) begin
        address_done = 1'b1;
        s_axi_awvalid = 1'b0;
      end else if (!address_done && k >= 2) begin
        s_axi_awvalid = 1'b1;
      end
      if (data_fire) begin
        data_done = 1'b1;
        s_axi_wvalid = 1'b0;
      end else if (!data_done && k >= 2) begin
        s_axi_wvalid = 1'b1;
      end
    end
    waited = 0;
    forever begin
      @(posedge axi_clk);
      response_fire = s_axi_bvalid && s_axi_bready;
      response_seen = s_axi_bvalid;
      response_value = s_axi_bresp;
      #DRIVE_DELAY;
      k++;
      if (response_fire) begin
        response = response_value;
        s_axi_bready = 1'b0;
        return;
      end
      if (k > 400) begin
        fail("write response never came");
        return;
      end
      if (response_seen) begin
        waited++;
      end
      if (waited >= response_delay) begin
        s_axi_bready = 1'b1;
      end
    end
  endtask

  // Read, with the counters' expected values taken on the edge that accepts the address
  task automatic axi_read(logic [11:0] address, int data_delay, output logic [31:0] data,
                          output logic [1:0] response, output int expected_count);
    int k;
    int waited;
    int index;
    bit read_fire;
    bit data_fire;
    bit data_seen;
    logic [33:0] read_value;
    k = 0;
    index = int'(address[11:2]) - 4;
    expected_count = -1;
    data = 'x;
    response = 2'bxx;
    @(posedge axi_clk);
    #DRIVE_DELAY;
    s_axi_araddr = address;
    s_axi_arprot = 3'(random32());
    s_axi_arvalid = 1'b1;
    s_axi_rready = (data_delay == 0);
    forever begin
      @(posedge axi_clk);
      read_fire = s_axi_arvalid && s_axi_arready;
      if (read_fire) begin
        if (index >= 0 && index < 7) begin
          expected_count = snapshot[index];
        end
        status_at_read = status_value();
      end
      #DRIVE_DELAY;
      k++;
      if (read_fire) begin
        s_axi_arvalid = 1'b0;
        break;
      end
      if (k > 200) begin
        fail("read address never taken");
        return;
      end
    end
    waited = 0;
    forever begin
      @(posedge axi_clk);
      data_fire = s_axi_rvalid && s_axi_rready;
      data_seen = s_axi_rvalid;
      read_value = {s_axi_rresp, s_axi_rdata};
      #DRIVE_DELAY;
      k++;
      if (data_fire) begin
        {response, data} = read_value;
        s_axi_rready = 1'b0;
        return;
      end
      if (k > 400) begin
        fail("read data never came");
        return;
      end
      if (data_seen) begin
        waited++;
      end
      if (waited >= data_delay) begin
        s_axi_rready = 1'b1;
      end
    end
  endtask

  // Read one register and compare it with its expected value
  task automatic check_read(logic [11:0] address, int data_delay);
    logic [31:0] data;
    logic [1:0] response;
    logic [31:0] want;
    logic [1:0] want_response;
    int expected_count;
    int index;
    index = int'(address[11:2]);
    want_response = OKAY;
    want = '0;
    if (index > 10) begin
      want_response = SLVERR;
    end else if (index == 0) begin
      want = ID_VALUE;
    end else if (index == 1) begin
      want = CONFIG_VALUE;
    end else if (index == 2) begin
      want = {31'd0, count_enable_model};
    end
    axi_read(address, data_delay, data, response, expected_count);
    if (index == 3) begin
      want = status_at_read;
    end else if (index >= 4 && index <= 10) begin
      want = 32'(expected_count);
    end
    if (response != want_response || data != want) begin
      fail($sformatf("read %h: data %h resp %0d, expected %h resp %0d", address, data, response,
                     want, want_response));
    end
  endtask

  task automatic check_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                             int order, int response_delay);
    logic [1:0] response;
    logic [1:0] want;
    want = (address[11:2] == 10'd2) ? OKAY : SLVERR;
    axi_write(address, data, strobe, order, response_delay, response);
    if (response != want) begin
      fail($sformatf("write %h: resp %0d, expected %0d", address, response, want));
    end
    if (address[11:2] == 10'd2 && strobe[0]) begin
      count_enable_model = data[0];
      if (data[1]) begin
        for (int i = 0; i < 7; i++) begin
          counted[i] = 0;
        end
      end
    end
  endtask

  task automatic check_all_registers(int data_delay);
    for (int a = 0; a <= 10; a++) begin
      check_read(12'(4 * a), data_delay);
    end
  endtask

  task automatic pause_events();
    events_on = 1'b0;
    repeat (4) @(posedge core_clk);
  endtask

  initial begin
    int seed;
    logic [31:0] data;
    logic [1:0] response;
    int expected_count;
    int wait_cycles;
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = 32'(seed) * 32'h9E37_79B9 + 32'h1357_9BDF;
    end

    // Both domains in reset, with a read already offered for the first cycle after release
    repeat (8) @(negedge core_clk);
    s_axi_araddr = 12'h000;
    s_axi_arvalid = 1'b1;
    @(negedge core_clk);
    core_rst = 1'b0;
    @(negedge axi_clk);
    axi_rst = 1'b0;
    @(posedge axi_clk);
    if (!s_axi_arready) begin
      fail("read not taken in the first cycle after reset");
    end
    #DRIVE_DELAY;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    @(posedge axi_clk);
    if (!(s_axi_rvalid && s_axi_rdata == ID_VALUE && s_axi_rresp == OKAY)) begin
      fail("first read after reset returned the wrong ID");
    end
    #DRIVE_DELAY;
    s_axi_rready = 1'b0;

    // Every register after reset, with and without rready delay
    check_all_registers(0);
    check_all_registers(3);

    // Status fields
    fifo_empty = 1'b0;
    fifo_entries = 7'd93;
    pipeline_idle = 1'b0;
    anyhit_entries = 8'd128;
    check_read(12'h00C, 0);
    fifo_entries = 7'd64;
    anyhit_entries = 8'd255;
    pipeline_idle = 1'b1;
    check_read(12'h00C, 1);

    // Unmapped addresses and byte offsets
    check_read(12'h02C, 0);
    check_read(12'h030, 2);
    check_read(12'h100, 0);
    check_read(12'hFFC, 0);
    check_read(12'h001, 0);
    check_read(12'h00B, 0);

    // Writes to read-only and unmapped addresses, then the values read back unchanged
    for (int a = 0; a <= 10; a++) begin
      if (a != 2) begin
        check_write(12'(4 * a), 32'hFFFF_FFFF, 4'hF, a % 3, 0);
      end
    end
    check_write(12'h02C, 32'h0000_0000, 4'hF, 0, 0);
    check_write(12'h800, 32'h0000_0003, 4'hF, 1, 2);
    check_all_registers(0);

    // Counting with reads in flight, each counter exact at its read
    events_on = 1'b1;
    for (int n = 0; n < 60; n++) begin
      check_read(12'(16 + 4 * random_below(7)), random_below(3));
    end
    pause_events();
    check_all_registers(0);

    // Count enable off and on, strobes, clear
    check_write(12'h008, 32'h0000_0000, 4'h1, 0, 0);
    events_on = 1'b1;
    repeat (300) @(posedge core_clk);
    pause_events();
    check_all_registers(1);
    check_write(12'h008, 32'h0000_0003, 4'h0, 1, 0);
    check_read(12'h008, 0);
    check_write(12'h008, 32'h0000_0001, 4'h1, 2, 0);
    events_on = 1'b1;
    repeat (300) @(posedge core_clk);
    pause_events();
    check_all_registers(0);
    check_write(12'h008, 32'h0000_0003, 4'h1, 0, 1);
    check_all_registers(0);
    events_on = 1'b1;
    for (int n = 0; n < 20; n++) begin
      check_read(12'(16 + 4 * random_below(7)), 0);
    end
    pause_events();

    // Back-to-back accesses, with writes and reads of constant registers overlapping
    fork
      begin
        for (int n = 0; n < 30; n++) begin
          check_write(12'(4 * random_below(12)), random32() & 32'hFFFF_FFFD, 4'(random32()),
                      random_below(3), 0);
        end
      end
      begin
        for (int n = 0; n < 40; n++) begin
          check_read(12'(4 * random_below(2)), 0);
        end
      end
    join
    check_write(12'h008, 32'h0000_0001, 4'h1, 0, 0);
    check_all_registers(0);

    // bready and rready held low for a long time
    check_write(12'h008, 32'h0000_0001, 4'hF, 0, 60);
    check_write(12'h010, 32'h0000_0001, 4'hF, 1, 45);
    check_read(12'h000, 70);
    check_read(12'h02C, 50);

    // Core reset alone, in the middle of counting and reads
    events_on = 1'b1;
    repeat (100) @(posedge core_clk);
    fork
      begin
        for (int n = 0; n < 30; n++) begin
          check_read(12'(16 + 4 * random_below(7)), random_below(2));
          check_read(12'h00C, 0);
        end
      end
      begin
        repeat (40) @(posedge core_clk);
        @(negedge core_clk);
        core_rst = 1'b1;
        repeat (30) @(negedge core_clk);
        core_rst = 1'b0;
      end
    join
    pause_events();
    check_all_registers(0);

    // AXI reset alone with a read waiting on rready, then an access in the first cycle after it.
    // Events pause across the reset, because CONTROL returns to counting on an edge inside it.
    check_write(12'h008, 32'h0000_0000, 4'h1, 0, 0);
    events_on = 1'b1;
    repeat (50) @(posedge core_clk);
    pause_events();
    @(posedge axi_clk);
    #DRIVE_DELAY;
    s_axi_araddr = 12'h010;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b0;
    @(posedge axi_clk);
    if (!s_axi_arready) begin
      fail("read before the AXI reset not taken");
    end
    #DRIVE_DELAY;
    s_axi_arvalid = 1'b0;
    repeat (3) @(posedge axi_clk);
    if (!s_axi_rvalid) begin
      fail("no read data waiting when the AXI reset comes");
    end
    @(negedge axi_clk);
    axi_rst = 1'b1;
    s_axi_araddr = 12'h008;
    s_axi_arvalid = 1'b1;
    repeat (4) @(negedge axi_clk);
    axi_rst = 1'b0;
    count_enable_model = 1'b1;
    @(posedge axi_clk);
    if (!s_axi_arready) begin
      fail("read not taken in the first cycle after the AXI reset");
    end
    #DRIVE_DELAY;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    @(posedge axi_clk);
    if (!(s_axi_rvalid && s_axi_rdata == 32'd1 && s_axi_rresp == OKAY)) begin
      fail("CONTROL not back at its reset value after the AXI reset");
    end
    #DRIVE_DELAY;
    s_axi_rready = 1'b0;
    check_all_registers(0);
    events_on = 1'b1;
    for (int n = 0; n < 20; n++) begin
      check_read(12'(16 + 4 * random_below(7)), 0);
    end
    pause_events();
    check_all_registers(0);

    repeat (20) @(posedge axi_clk);
    if (errors == 0) begin
      $display("counts: tests %0d updates %0d candidates %0d verdicts %0d dropped %0d rays %0d hold %0d",
               counted[0], counted[1], counted[2], counted[3], counted[4], counted[5], counted[6]);
      $display("PASS axi_regs_tb (%0d core cycles, counter clock gated %0d, AXI clock gated %0d)",
               core_cycles, counter_gated, axi_gated);
      $finish;
    end else begin
      $fatal(1, "FAIL axi_regs_tb: %0d errors", errors);
    end
  end

endmodule
