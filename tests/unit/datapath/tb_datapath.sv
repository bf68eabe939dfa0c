// Datapath bench: issue tokens from a vector file, result tokens compared bit for bit
`timescale 1ns / 1ps

module tb_datapath;
  import lss_pkg::*;
  import lss_schedule_pkg::*;

  localparam int FIELDS = 22;
  localparam int MAX_TOKENS = 20000;

  // Clock, reset and unit clock gates
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.625 clk = ~clk;

  logic coef_clock_request;
  logic disc_clock_request;
  logic recip_clock_request;
  logic root_clock_request;
  logic coef_open;
  logic disc_open;
  logic recip_open;
  logic root_open;

  always @(clk or coef_clock_request or disc_clock_request or recip_clock_request
           or root_clock_request or rst) begin
    if (!clk) begin
      coef_open = coef_clock_request | rst;
      disc_open = disc_clock_request | rst;
      recip_open = recip_clock_request | rst;
      root_open = root_clock_request | rst;
    end
  end

  wire coef_clk = clk & coef_open;
  wire disc_clk = clk & disc_open;
  wire recip_clk = clk & recip_open;
  wire root_clk = clk & root_open;

  // Issue side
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

  // Result side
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
    .rst                 (rst),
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

  // Vectors: slot, id, opaque, a, b, ra, rb, o, d, tmin, tmax, hit, t, kind
  logic [31:0] vector [MAX_TOKENS][FIELDS];
  longint issued [MAX_TOKENS];
  int token_count = 0;
  int issue_count = 0;
  int check_count = 0;

  task automatic read_vectors(input reg [8*256-1:0] path, input int limit);
    int file;
    int count;
    logic [31:0] word;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %0s", path);
    end
    while (token_count < limit && $fscanf(file, "%h", word) == 1) begin
      vector[token_count][0] = word;
      count = 1;
      for (int index = 1; index < FIELDS; index++) begin
        count += $fscanf(file, "%h", word);
        vector[token_count][index] = word;
      end
      if (count != FIELDS) begin
        $fatal(1, "short vector line after %0d tokens", token_count);
      end
      token_count++;
    end
    $fclose(file);
  endtask

  // Result check. The compares use !==, so an X in a result token fails in a four-state run.
  longint cycle = 0;
  int passed = 0;
  int failed = 0;
  int hits [4];
  longint gated [4];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst) begin
      gated[0] += !coef_open;
      gated[1] += !disc_open;
      gated[2] += !recip_open;
      gated[3] += !root_open;
    end
  end

  always @(posedge clk) begin
    if (!rst && res_valid !== 1'b0) begin
      if (res_valid !== 1'b1 || check_count >= issue_count) begin
        failed++;
        $display("ERROR cycle %0d: result valid %b with %0d of %0d tokens checked", cycle,
                 res_valid, check_count, issue_count);
      end else begin
        logic [31:0] want_hit;
        logic [31:0] want_t;
        logic [31:0] want_kind;
        int index;
        index = check_count;
        check_count++;
        want_hit = vector[index][19];
        want_t = vector[index][20];
        want_kind = vector[index][21];
        if (cycle - issued[index] != longint'(DATAPATH_LATENCY)
            || res_slot !== vector[index][0][7:0] || res_id !== vector[index][1][23:0]
            || res_opaque !== vector[index][2][0]
            || 32'(res_hit) !== want_hit || res_t !== want_t || 32'(res_kind) !== want_kind) begin
          failed++;
          if (failed <= 20) begin
            $display("ERROR token %0d, cycle %0d, issued %0d: got slot %02x id %06x op %b hit %b t %08x kind %0d",
                     index, cycle, issued[index], res_slot, res_id, res_opaque, res_hit, res_t,
                     res_kind);
            $display("      expected slot %02x id %06x op %0d hit %0d t %08x kind %0d",
                     vector[index][0][7:0], vector[index][1][23:0], vector[index][2][0], want_hit,
                     want_t, want_kind);
          end
        end else begin
          passed++;
          if (want_hit[0]) begin
            hits[want_kind[1:0]]++;
          end
        end
      end
    end
  end

  // Issue: at most one token per interval, in slot 0, and the operands scrambled elsewhere.
  // +idle sets the percentage of intervals left empty (0 for back-to-back issue), +tokens
  // keeps only the first tokens of the file.
  int seed = 1;
  int idle_percent = 0;
  int limit = MAX_TOKENS;

  task automatic scramble();
    issue_valid = 1'b0;
    issue_slot = 8'($urandom);
    issue_id = 24'($urandom);
    issue_opaque = 1'($urandom);
    issue_a = {$urandom, $urandom, $urandom};
    issue_b = {$urandom, $urandom, $urandom};
    issue_ra = $urandom;
    issue_rb = $urandom;
    issue_o = {$urandom, $urandom, $urandom};
    issue_d = {$urandom, $urandom, $urandom};
    issue_tmin = $urandom;
    issue_tmax = $urandom;
  endtask

  task automatic present(input int index);
    issue_valid = 1'b1;
    issue_slot = vector[index][0][7:0];
    issue_id = vector[index][1][23:0];
    issue_opaque = vector[index][2][0];
    issue_a = {vector[index][5], vector[index][4], vector[index][3]};
    issue_b = {vector[index][8], vector[index][7], vector[index][6]};
    issue_ra = vector[index][9];
    issue_rb = vector[index][10];
    issue_o = {vector[index][13], vector[index][12], vector[index][11]};
    issue_d = {vector[index][16], vector[index][15], vector[index][14]};
    issue_tmin = vector[index][17];
    issue_tmax = vector[index][18];
  endtask

  initial begin
    reg [8*256-1:0] path;
    int slot;
    int idle_run;
    int discard;

    for (int kind = 0; kind < 4; kind++) begin
      hits[kind] = 0;
      gated[kind] = 0;
    end
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors file");
    end
    if ($value$plusargs("idle=%d", idle_percent)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("tokens=%d", limit)) begin
    end
    discard = $urandom(seed);
    read_vectors(path, limit < MAX_TOKENS ? limit : MAX_TOKENS);
    if (token_count == 0) begin
      $fatal(1, "no tokens in %0s", path);
    end
    $display("LANES %0d, interval %0d, datapath latency %0d, %0d tokens, %0d%% idle intervals",
             LANES, INTERVAL, DATAPATH_LATENCY, token_count, idle_percent);

    scramble();
    repeat (5) @(negedge clk);
    rst = 1'b0;

    // Reset releases into slot 0, and the interval counter runs free from there
    slot = 0;
    idle_run = 0;
    while (issue_count < token_count || check_count < issue_count) begin
      if (slot == 0 && issue_count < token_count && idle_run == 0
          && ($urandom_range(99, 0) >= idle_percent)) begin
        present(issue_count);
        issued[issue_count] = cycle;
        issue_count++;
      end else begin
        scramble();
        if (slot == 0 && idle_run == 0 && idle_percent != 0 && $urandom_range(99, 0) < 5) begin
          // Now and then a pause long enough to empty the datapath
          idle_run = $urandom_range(3 * AGES * INTERVAL, 8 * INTERVAL);
        end
      end
      @(negedge clk);
      if (idle_run > 0) begin
        idle_run--;
      end
      slot = (slot == INTERVAL - 1) ? 0 : slot + 1;
    end
    repeat (3 * INTERVAL) @(negedge clk);

    $display("hits by kind: cone %0d, cap a %0d, cap b %0d", hits[1], hits[2], hits[3]);
    $display("cycles with the clock stopped: engine %0d, discriminant %0d, recip %0d, root %0d of %0d",
             gated[0], gated[1], gated[2], gated[3], cycle);
    if (idle_percent != 0 && (gated[0] == 0 || gated[3] == 0)) begin
      failed++;
      $display("ERROR: idle intervals but the unit clocks never stopped");
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "datapath bench failed");
    end
    $finish;
  end

  initial begin
    #10000000;
    $fatal(1, "timeout");
  end

endmodule
