// Random traffic with resets, and a digest of every output in every cycle, for lockstep comparison
`timescale 1ns / 1ps

module lockstep_tb;

  localparam realtime HALF_PERIOD = 0.625;
  localparam realtime SETTLE = 0.1;
  localparam int SLOTS = 256;
  localparam int DIGEST_SPACING = 10000;

  // Run settings
  longint unsigned seed = 1;
  int cycles = 300000;
  int core_reset_gap = 2000;
  int axi_reset_gap = 20000;

  // Ports
  logic clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic axi_clk_out;

  logic trv_prim_valid = 1'b0;
  logic trv_prim_ready;
  logic [7:0] trv_prim_slot = '0;
  logic [23:0] trv_prim_id = '0;
  logic trv_prim_opaque = 1'b0;
  logic trv_prim_last = 1'b0;
  logic [95:0] trv_prim_p0 = '0;
  logic [95:0] trv_prim_p1 = '0;
  logic [31:0] trv_prim_r0 = '0;
  logic [31:0] trv_prim_r1 = '0;
  logic trv_upd_valid;
  logic trv_upd_ready = 1'b0;
  logic [7:0] trv_upd_slot;
  logic [31:0] trv_upd_t;

  logic sm_ray_valid = 1'b0;
  logic sm_ray_ready;
  logic [7:0] sm_ray_slot = '0;
  logic [95:0] sm_ray_origin = '0;
  logic [95:0] sm_ray_dir = '0;
  logic [31:0] sm_ray_tmin = '0;
  logic [31:0] sm_ray_tmax = '0;
  logic sm_hit_valid;
  logic sm_hit_ready = 1'b0;
  logic [7:0] sm_hit_slot;
  logic [31:0] sm_hit_t;
  logic [23:0] sm_hit_id;
  logic [1:0] sm_hit_kind;
  logic sm_cand_valid;
  logic sm_cand_ready = 1'b0;
  logic [7:0] sm_cand_slot;
  logic [31:0] sm_cand_t;
  logic [23:0] sm_cand_id;
  logic [1:0] sm_cand_kind;
  logic sm_verdict_valid = 1'b0;
  logic sm_verdict_ready;
  logic [7:0] sm_verdict_slot = '0;
  logic [31:0] sm_verdict_t = '0;
  logic [23:0] sm_verdict_id = '0;
  logic [1:0] sm_verdict_kind = '0;
  logic sm_verdict_accept = 1'b0;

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

  whistler_lss dut (.*);

  // Random numbers
  // A generator of its own, so that every simulator and build draws the same sequence.
  longint unsigned state;

  function automatic longint unsigned draw();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  function automatic int unsigned below(int unsigned limit);
    return int'(draw() % limit);
  endfunction

  function automatic bit chance(int unsigned per_mille);
    return below(1000) < per_mille;
  endfunction

  function automatic real uniform(real low, real high);
    return low + (high - low) * real'(draw() % 64'd1000000) / 1000000.0;
  endfunction

  // FP32 from a real, rounded to nearest even. Verilator keeps shortreal as real, so
  // $shortrealtobits cannot be used.
  function automatic logic [31:0] float_bits(real value);
    logic [63:0] bits;
    int exponent;
    logic [24:0] mantissa;
    bits = $realtobits(value);
    exponent = int'(bits[62:52]) - 1023 + 127;
    if (bits[62:52] == 11'd0 || exponent <= 0) begin
      return {bits[63], 31'd0};
    end
    mantissa = {2'b01, bits[51:29]};
    if (bits[28] && ((|bits[27:0]) || bits[29])) begin
      mantissa = mantissa + 25'd1;
    end
    if (mantissa[24]) begin
      exponent = exponent + 1;
      mantissa = mantissa >> 1;
    end
    if (exponent >= 255) begin
      return {bits[63], 8'hFF, 23'd0};
    end
    return {bits[63], 8'(exponent), mantissa[22:0]};
  endfunction

  // Corner values for a few inputs
  function automatic logic [31:0] odd_float();
    case (below(6))
      0: return 32'h7FC0_0000;
      1: return 32'h7F80_0000;
      2: return 32'hFF80_0000;
      3: return 32'h0000_0001;
      4: return 32'h0000_0000;
      default: return 32'h8000_0000;
    endcase
  endfunction

  // Traffic model
  typedef enum logic [1:0] {FREE, LOADED, ENDED} slot_state_t;
  slot_state_t slot_state [SLOTS];
  real ray_origin [SLOTS][3];
  real ray_dir [SLOTS][3];
  int prims_sent [SLOTS];

  typedef struct packed {
    logic [7:0] slot;
    logic [31:0] t;
    logic [23:0] id;
    logic [1:0] kind;
  } candidate_t;
  candidate_t candidates [$];
  int verdict_index;
  logic [23:0] next_id = 24'd1;

  // Ready phases: long stretches held low let the pending limit and the output holds fill
  int ready_hold_cycles = 0;
  int unsigned upd_ready_rate = 900;
  int unsigned hit_ready_rate = 900;
  int unsigned cand_ready_rate = 900;

  // Counts
  int core_resets = 0;
  int axi_resets = 0;
  int ray_loads = 0;
  int prim_requests = 0;
  int last_requests = 0;
  int updates = 0;
  int hits = 0;
  int candidates_taken = 0;
  int verdicts = 0;
  int stray_verdicts = 0;
  int axi_reads = 0;
  int axi_writes = 0;

  // Output digest
  longint unsigned digest = 64'hCBF2_9CE4_8422_2325;

  function automatic void fold(logic [127:0] word);
    for (int half = 0; half < 2; half++) begin
      digest ^= word[64*half +: 64];
      digest *= 64'h0000_0100_0000_01B3;
      digest ^= digest >> 29;
    end
  endfunction

  // 235 bits; axi_clk_out is folded after the edge, since it is low before every rising edge
  task automatic fold_outputs();
    fold({scan_out, trv_prim_ready, trv_upd_valid, trv_upd_slot, trv_upd_t, sm_ray_ready, sm_verdict_ready});
    fold({sm_hit_valid, sm_hit_slot, sm_hit_t, sm_hit_id, sm_hit_kind});
    fold({sm_cand_valid, sm_cand_slot, sm_cand_t, sm_cand_id, sm_cand_kind});
    fold({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rresp, s_axi_rdata});
  endtask

  // Stimulus
  task automatic new_ray();
    int slot;
    real length;
    slot = below(SLOTS);
    for (int step = 0; step < SLOTS && slot_state[slot] != FREE; step++) begin
      slot = (slot + 1) % SLOTS;
    end
    if (slot_state[slot] != FREE) begin
      return;
    end
    for (int axis = 0; axis < 3; axis++) begin
      ray_origin[slot][axis] = uniform(-8.0, 8.0);
      ray_dir[slot][axis] = uniform(-1.0, 1.0);
    end
    length = $sqrt(ray_dir[slot][0] ** 2 + ray_dir[slot][1] ** 2 + ray_dir[slot][2] ** 2);
    if (length < 0.05) begin
      ray_dir[slot][0] = 1.0;
      ray_dir[slot][1] = 0.0;
      ray_dir[slot][2] = 0.0;
      length = 1.0;
    end
    for (int axis = 0; axis < 3; axis++) begin
      ray_dir[slot][axis] = ray_dir[slot][axis] / length;
      sm_ray_origin[32*axis +: 32] = float_bits(ray_origin[slot][axis]);
      sm_ray_dir[32*axis +: 32] = float_bits(ray_dir[slot][axis]);
    end
    sm_ray_slot = 8'(slot);
    sm_ray_tmin = chance(100) ? float_bits(uniform(0.0, 3.0)) : 32'h0000_0000;
    sm_ray_tmax = chance(100) ? float_bits(uniform(2.0, 12.0)) : 32'h7F80_0000;
    sm_ray_valid = 1'b1;
  endtask

  task automatic new_request();
    int slot;
    real along;
    real centre [3];
    real axis_vector [3];
    slot = below(SLOTS);
    for (int step = 0; step < SLOTS && slot_state[slot] != LOADED; step++) begin
      slot = (slot + 1) % SLOTS;
    end
    if (slot_state[slot] != LOADED) begin
      return;
    end
    trv_prim_slot = 8'(slot);
    trv_prim_id = next_id;
    next_id = next_id + 24'd1;
    trv_prim_opaque = chance(500);
    trv_prim_last = prims_sent[slot] >= 1 && chance(250);

    // Primitives near the ray, so that most tests hit something
    along = uniform(0.5, 10.0);
    for (int axis = 0; axis < 3; axis++) begin
      centre[axis] = ray_origin[slot][axis] + along * ray_dir[slot][axis] + uniform(-0.6, 0.6);
      axis_vector[axis] = chance(30) ? 0.0 : uniform(-3.0, 3.0);
      trv_prim_p0[32*axis +: 32] = float_bits(centre[axis]);
      trv_prim_p1[32*axis +: 32] = float_bits(centre[axis] + axis_vector[axis]);
    end
    trv_prim_r0 = float_bits(uniform(0.05, 1.0));
    trv_prim_r1 = chance(50) ? trv_prim_r0 : float_bits(uniform(0.05, 1.0));
    if (chance(15)) begin
      case (below(4))
        0: trv_prim_r0 = odd_float();
        1: trv_prim_r1 = odd_float();
        2: trv_prim_p0[32*below(3) +: 32] = odd_float();
        default: trv_prim_p1[32*below(3) +: 32] = odd_float();
      endcase
    end
    trv_prim_valid = 1'b1;
  endtask

  task automatic new_verdict();
    candidate_t candidate;
    if (candidates.size() > 0 && !chance(10)) begin
      verdict_index = below(candidates.size());
      candidate = candidates[verdict_index];
      sm_verdict_slot = candidate.slot;
      sm_verdict_t = candidate.t;
      sm_verdict_id = candidate.id;
      sm_verdict_kind = candidate.kind;
      sm_verdict_accept = chance(500);
      sm_verdict_valid = 1'b1;
      return;
    end

    // Now and then a verdict for a slot with no ray, which the block drops and counts
    verdict_index = -1;
    if (!chance(50)) begin
      return;
    end
    for (int slot = below(SLOTS), step = 0; step < 8; step++, slot = (slot + 1) % SLOTS) begin
      if (slot_state[slot] == FREE) begin
        sm_verdict_slot = 8'(slot);
        sm_verdict_t = float_bits(uniform(0.0, 12.0));
        sm_verdict_id = 24'(draw());
        sm_verdict_kind = 2'(draw());
        sm_verdict_accept = chance(500);
        sm_verdict_valid = 1'b1;
        return;
      end
    end
  endtask

  task automatic clear_traffic();
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_state[slot] = FREE;
      prims_sent[slot] = 0;
    end
    candidates.delete();
    trv_prim_valid = 1'b0;
    sm_ray_valid = 1'b0;
    sm_verdict_valid = 1'b0;
  endtask

  task automatic clear_axi();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
  endtask

  // AXI master, one write and one read at a time
  logic write_busy = 1'b0;
  logic read_busy = 1'b0;

  task automatic new_axi();
    if (!write_busy && chance(30)) begin
      s_axi_awaddr = chance(700) ? 12'h008 : 12'(below(64) * 4);
      s_axi_awprot = 3'(draw());
      s_axi_wdata = chance(500) ? 32'h0000_0001 : 32'(draw());
      s_axi_wstrb = chance(800) ? 4'hF : 4'(draw());
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
      write_busy = 1'b1;
    end
    if (!read_busy && chance(200)) begin
      s_axi_araddr = chance(900) ? 12'(below(12) * 4) : 12'(draw());
      s_axi_arprot = 3'(draw());
      s_axi_arvalid = 1'b1;
      read_busy = 1'b1;
    end
    s_axi_bready = chance(700);
    s_axi_rready = chance(700);
  endtask

  // Handshakes seen before a rising edge, taken by that edge
  logic take_ray, take_prim, take_upd, take_hit, take_cand, take_verdict;
  logic take_aw, take_w, take_b, take_ar, take_r;
  int core_reset_left = 0;
  int axi_reset_left = 0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("core_reset_gap=%d", core_reset_gap));
    void'($value$plusargs("axi_reset_gap=%d", axi_reset_gap));
    state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'd1;
    clear_traffic();

    // Both resets held for the first cycles
    core_reset_left = 4;
    axi_reset_left = 4;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      // Low phase ends: sample, then the rising edge
      #(HALF_PERIOD);
      fold_outputs();
      take_ray = sm_ray_valid & sm_ray_ready;
      take_prim = trv_prim_valid & trv_prim_ready;
      take_upd = trv_upd_valid & trv_upd_ready;
      take_hit = sm_hit_valid & sm_hit_ready;
      take_cand = sm_cand_valid & sm_cand_ready;
      take_verdict = sm_verdict_valid & sm_verdict_ready;
      take_aw = s_axi_awvalid & s_axi_awready;
      take_w = s_axi_wvalid & s_axi_wready;
      take_b = s_axi_bvalid & s_axi_bready;
      take_ar = s_axi_arvalid & s_axi_arready;
      take_r = s_axi_rvalid & s_axi_rready;
      clk = 1'b1;
      #(SETTLE);
      fold({127'd0, axi_clk_out});

      // Core-domain transfers
      if (take_ray) begin
        slot_state[sm_ray_slot] = LOADED;
        prims_sent[sm_ray_slot] = 0;
        sm_ray_valid = 1'b0;
        ray_loads++;
      end
      if (take_prim) begin
        if (trv_prim_last) begin
          slot_state[trv_prim_slot] = ENDED;
          last_requests++;
        end else begin
          prims_sent[trv_prim_slot]++;
          prim_requests++;
        end
        trv_prim_valid = 1'b0;
      end
      if (take_upd) begin
        updates++;
      end
      if (take_hit) begin
        slot_state[sm_hit_slot] = FREE;
        hits++;
      end
      if (take_cand) begin
        candidates.push_back({sm_cand_slot, sm_cand_t, sm_cand_id, sm_cand_kind});
        candidates_taken++;
      end
      if (take_verdict) begin
        if (verdict_index >= 0) begin
          candidates.delete(verdict_index);
          verdicts++;
        end else begin
          stray_verdicts++;
        end
        sm_verdict_valid = 1'b0;
      end

      // AXI transfers happen only on edges of axi_clk_out
      if (axi_clk_out) begin
        if (take_aw) s_axi_awvalid = 1'b0;
        if (take_w) s_axi_wvalid = 1'b0;
        if (take_b) begin
          write_busy = 1'b0;
          axi_writes++;
        end
        if (take_ar) s_axi_arvalid = 1'b0;
        if (take_r) begin
          read_busy = 1'b0;
          axi_reads++;
        end
      end

      // Resets start and end between edges
      if (core_reset_left > 0) begin
        core_reset_left--;
        if (core_reset_left == 0) core_rst_n = 1'b1;
      end else if (below(core_reset_gap) == 0) begin
        core_rst_n = 1'b0;
        core_reset_left = 2 + below(6);
        core_resets++;
        clear_traffic();
      end
      if (axi_reset_left > 0) begin
        axi_reset_left--;
        if (axi_reset_left == 0) axi_rst_n = 1'b1;
      end else if (below(axi_reset_gap) == 0) begin
        axi_rst_n = 1'b0;
        axi_reset_left = 2 + below(10);
        axi_resets++;
        clear_axi();
        write_busy = 1'b0;
        read_busy = 1'b0;
      end

      // Ready phases
      if (ready_hold_cycles > 0) begin
        ready_hold_cycles--;
      end else begin
        ready_hold_cycles = 50 + below(2000);
        upd_ready_rate = chance(150) ? 0 : 300 + below(700);
        hit_ready_rate = chance(150) ? 0 : 300 + below(700);
        cand_ready_rate = chance(200) ? 0 : 300 + below(700);
      end
      trv_upd_ready = chance(upd_ready_rate);
      sm_hit_ready = chance(hit_ready_rate);
      sm_cand_ready = chance(cand_ready_rate);

      // New items while the core domain runs
      if (core_rst_n) begin
        if (!sm_ray_valid && chance(60)) new_ray();
        if (!trv_prim_valid && chance(400)) new_request();
        if (!sm_verdict_valid && chance(300)) new_verdict();
      end
      if (axi_rst_n) begin
        new_axi();
      end
      scan_in = 16'(draw());

      #(HALF_PERIOD - SETTLE);
      clk = 1'b0;

      if ((cycle + 1) % DIGEST_SPACING == 0) begin
        $display("DIGEST %0d %016h", cycle + 1, digest);
      end
    end

    $display("LOCKSTEP seed %0d, %0d cycles, %0d core resets, %0d AXI resets", seed, cycles, core_resets, axi_resets);
    $display("LOCKSTEP transfers: %0d ray loads, %0d primitives, %0d ends, %0d updates, %0d hits, %0d candidates, %0d verdicts, %0d stray verdicts, %0d AXI writes, %0d AXI reads",
             ray_loads, prim_requests, last_requests, updates, hits, candidates_taken, verdicts, stray_verdicts, axi_writes, axi_reads);
    $display("DIGEST %0d %016h", cycles, digest);
    $finish;
  end

endmodule
