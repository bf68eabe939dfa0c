// Unit testbench of lss_hit_record
`timescale 1ps / 1ps
module hit_record_tb;
  import lss_pkg::*;

  // Clock and reset
  logic clk = 1'b0;
  logic rst = 1'b1;
  always #625 clk = ~clk;

  localparam int END_QUEUE_DEPTH = 4;
  localparam int END_TAG_BITS = $clog2(RESULT_QUEUE_DEPTH + 2) + 1;

  // Result tokens
  logic res_valid = 1'b0;
  logic [7:0] res_slot = '0;
  logic [23:0] res_id = '0;
  logic res_opaque = 1'b0;
  logic res_hit = 1'b0;
  logic [31:0] res_t = '0;
  logic [1:0] res_kind = '0;
  logic res_credit;

  // End markers
  logic end_valid = 1'b0;
  logic [7:0] end_slot = '0;
  logic [END_TAG_BITS-1:0] end_tag = '0;
  logic end_credit;

  // Ray initialisation
  logic init_valid = 1'b0;
  logic [7:0] init_slot = '0;
  logic [31:0] init_tmax = '0;
  logic init_ready;

  // Verdicts
  logic sm_verdict_valid = 1'b0;
  logic sm_verdict_ready;
  logic [7:0] sm_verdict_slot = '0;
  logic [31:0] sm_verdict_t = '0;
  logic [23:0] sm_verdict_id = '0;
  logic [1:0] sm_verdict_kind = '0;
  logic sm_verdict_accept = 1'b0;

  // Outputs
  logic trv_upd_valid;
  logic trv_upd_ready = 1'b0;
  logic [7:0] trv_upd_slot;
  logic [31:0] trv_upd_t;
  logic sm_cand_valid;
  logic sm_cand_ready = 1'b0;
  logic [7:0] sm_cand_slot;
  logic [31:0] sm_cand_t;
  logic [23:0] sm_cand_id;
  logic [1:0] sm_cand_kind;
  logic sm_hit_valid;
  logic sm_hit_ready = 1'b0;
  logic [7:0] sm_hit_slot;
  logic [31:0] sm_hit_t;
  logic [23:0] sm_hit_id;
  logic [1:0] sm_hit_kind;
  logic event_update;
  logic event_candidate;
  logic event_verdict;
  logic event_verdict_error;
  logic event_ray;
  logic event_hold;
  logic [7:0] anyhit_entries;
  logic idle;
  logic clock_request;

  // The unit runs on a gated clock as in the block, so a missing term in clock_request shows up
  // as a frozen pulse or a lost transfer. The enable is latched while clk is low, as in an ICG.
  logic gate_enable;
  logic gated_clk;

  always_latch begin
    if (!clk) begin
      gate_enable = clock_request | rst;
    end
  end

  assign gated_clk = clk & gate_enable;

  lss_hit_record #(
    .END_QUEUE_DEPTH (END_QUEUE_DEPTH),
    .END_TAG_BITS    (END_TAG_BITS)
  ) dut (.clk(gated_clk), .*);

  // Random numbers (xorshift32, seeded from +seed=N)
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int n);
    return int'(random32() % n);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // FP32 helpers, decoded through double precision so that the order is the real one
  function automatic logic [31:0] fp32_bits(real v);
    logic [63:0] d;
    d = $realtobits(v);
    if (d[62:0] == '0) begin
      return {d[63], 31'd0};
    end
    return {d[63], 8'(int'(d[62:52]) - 1023 + 127), d[51:29]};
  endfunction

  function automatic bit fp32_nan(logic [31:0] x);
    return (x[30:23] == 8'hFF) && (x[22:0] != '0);
  endfunction

  function automatic real fp32_value(logic [31:0] x);
    if (x[30:23] == 8'hFF) begin
      return $bitstoreal({x[31], 11'h7FF, 52'd0});
    end
    if (x[30:23] == 8'h00) begin
      return (x[31] ? -1.0 : 1.0) * real'(x[22:0]) * (2.0 ** -149);
    end
    return $bitstoreal({x[31], 11'(int'(x[30:23]) - 127 + 1023), x[22:0], 29'd0});
  endfunction

  // Hit-record compare rule
  function automatic bit wins(logic [31:0] t, logic [23:0] id, logic [31:0] entry_t,
                              logic [23:0] entry_id, logic [1:0] entry_kind);
    real a;
    real b;
    if (fp32_nan(t) || fp32_nan(entry_t)) begin
      return 1'b0;
    end
    a = fp32_value(t);
    b = fp32_value(entry_t);
    if (entry_kind == 2'd0) begin
      return a < b;
    end
    return (a < b) || (a == b && id < entry_id);
  endfunction

  function automatic bit accepts(logic [23:0] id);
    logic [31:0] h;
    h = 32'(id) * 32'h9E37_79B1;
    return h[17:15] < 3'd5;
  endfunction

  // Rays and primitives. A primitive ID is {ray index, primitive index}, so that IDs are unique
  // and every candidate can be traced back to its ray.
  localparam int MAX_RAYS = 8192;
  localparam int PRIM_BITS = 10;

  int ray_count = 1;
  int ray_slot [MAX_RAYS];
  logic [31:0] ray_tmax [MAX_RAYS];
  int ray_prims [MAX_RAYS];
  int ray_issued [MAX_RAYS];
  int ray_tokens_done [MAX_RAYS];
  int ray_last_token_cycle [MAX_RAYS];
  int ray_end_cycle [MAX_RAYS];
  bit ray_loaded [MAX_RAYS];
  bit ray_end_issued [MAX_RAYS];
  bit ray_returned [MAX_RAYS];
  int ray_candidates [MAX_RAYS];
  int ray_verdicts [MAX_RAYS];
  bit ray_updated [MAX_RAYS];
  logic [31:0] ray_last_update [MAX_RAYS];
  int ray_order [MAX_RAYS][$];

  logic [31:0] prim_t [int];
  bit prim_opaque [int];
  bit prim_hit [int];
  logic [1:0] prim_kind [int];
  bit prim_sent [int];

  int slot_ray [256];
  int slot_loads [256];
  bit slot_opaque_only [256];

  int init_queue [$];
  int active_rays [$];
  int ending_rays [$];

  function automatic int make_id(int ray, int prim);
    return (ray << PRIM_BITS) | prim;
  endfunction

  function automatic int id_ray(logic [23:0] id);
    return int'(id) >> PRIM_BITS;
  endfunction

  // Each load of a slot draws t from the other of two disjoint pools, so a stale update of the
  // previous ray cannot pass for one of the new ray. Pool 0 holds -3..12 and -0, pool 1 -2.5..12.5.
  function automatic logic [31:0] pool_t(int parity);
    int k;
    if (parity == 0) begin
      k = random_below(17);
      return (k == 16) ? 32'h8000_0000 : fp32_bits(real'(k) - 3.0);
    end
    k = random_below(16);
    return fp32_bits(real'(k) - 2.5);
  endfunction

  function automatic logic [31:0] pick_tmax(int parity, int mode);
    if (mode == 0 || (mode == 3 && chance(35))) begin
      return 32'h7F80_0000;
    end
    if (mode == 1 || (mode == 3 && chance(40))) begin
      return fp32_bits(100.0);
    end
    return fp32_bits(real'(random_below(8)) + 4.0 + 0.5 * real'(parity));
  endfunction

  // Create a ray. tmax mode: 0 infinity, 1 100.0, 2 a pool value, 3 any of them
  function automatic int new_ray(int slot, int prims, int opaque_percent, int hit_percent,
                                 int tmax_mode);
    int r;
    int parity;
    int id;
    int j;
    int swap;
    r = ray_count;
    ray_count++;
    parity = slot_loads[slot] % 2;
    slot_loads[slot]++;
    ray_slot[r] = slot;
    ray_tmax[r] = pick_tmax(parity, tmax_mode);
    ray_prims[r] = prims;
    ray_issued[r] = 0;
    ray_tokens_done[r] = 0;
    ray_last_token_cycle[r] = 0;
    ray_end_cycle[r] = 0;
    ray_loaded[r] = 1'b0;
    ray_end_issued[r] = 1'b0;
    ray_returned[r] = 1'b0;
    ray_candidates[r] = 0;
    ray_verdicts[r] = 0;
    ray_updated[r] = 1'b0;
    ray_order[r].delete();
    for (int k = 0; k < prims; k++) begin
      id = make_id(r, k);
      prim_opaque[id] = slot_opaque_only[slot] || chance(opaque_percent);
      prim_hit[id] = chance(hit_percent);
      prim_t[id] = pool_t(parity);
      prim_kind[id] = prim_hit[id] ? 2'(1 + random_below(3)) : 2'd0;
      prim_sent[id] = 1'b0;
      ray_order[r].push_back(k);
    end
    for (int k = prims - 1; k > 0; k--) begin
      j = random_below(k + 1);
      swap = ray_order[r][k];
      ray_order[r][k] = ray_order[r][j];
      ray_order[r][j] = swap;
    end
    slot_ray[slot] = r;
    init_queue.push_back(r);
    return r;
  endfunction

  // Final record of a ray: the nearest of its opaque hits and accepted candidates
  function automatic void expected_hit(int r, output logic [31:0] t, output logic [23:0] id,
                              output logic [1:0] kind, output bit opaque_winner);
    int p;
    t = ray_tmax[r];
    id = '0;
    kind = '0;
    opaque_winner = 1'b0;
    for (int k = 0; k < ray_prims[r]; k++) begin
      p = make_id(r, k);
      if (prim_hit[p] && (prim_opaque[p] || accepts(24'(p)))
          && wins(prim_t[p], 24'(p), t, id, kind)) begin
        t = prim_t[p];
        id = 24'(p);
        kind = prim_kind[p];
        opaque_winner = prim_opaque[p];
      end
    end
  endfunction

  // Errors
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR at %0t: %s", $time, message);
    end
  endfunction

  // Test controls, changed by the sequence below on falling edges. A token reaches res_valid
  // token_delay_min to token_delay_max cycles after it is built, in order, as if it went through
  // the datapath, while end markers go out without that delay.
  int token_percent = 60;
  int token_delay_min = 0;
  int token_delay_max = 12;
  int end_percent = 50;
  int candidate_ready_percent = 100;
  int update_ready_percent = 100;
  int hit_ready_percent = 100;
  int verdict_percent = 40;
  int error_verdict_percent = 0;
  int error_verdict_slot = -1;
  int blocked_ray = -1;
  int reload_budget = 0;
  int reload_prims_max = 12;
  int reload_opaque_percent = 50;
  bit tokens_paused = 1'b0;

  // Bench state
  typedef struct packed {
    int due;
    int ray;
    logic [7:0] slot;
    logic [23:0] id;
    logic opaque;
    logic hit;
    logic [31:0] t;
    logic [1:0] kind;
  } token_t;

  token_t token_line [$];
  int token_rays [$];
  int last_due = 0;
  int credits = RESULT_QUEUE_DEPTH;
  int tokens_built = 0;
  int tokens_pushed = 0;
  int credits_returned = 0;
  int end_credits = END_QUEUE_DEPTH;
  int ends_sent = 0;
  int end_credits_returned = 0;
  int end_run = 0;
  int longest_end_run = 0;
  int end_starved_cycles = 0;
  int sm_pending [$];
  int updates_seen = 0;
  int candidates_seen = 0;
  int verdicts_sent = 0;
  int error_verdicts_sent = 0;
  int hits_seen = 0;
  int update_events = 0;
  int candidate_events = 0;
  int verdict_events = 0;
  int error_events = 0;
  int ray_events = 0;
  int hold_cycles = 0;
  int verdicts_during_hold = 0;
  int cycle = 0;
  int gated_cycles = 0;
  bit verdict_is_error = 1'b0;

  // Previous-cycle outputs for the hold-until-transfer checks
  logic last_upd_valid = 1'b0;
  logic last_upd_ready = 1'b0;
  logic [39:0] last_upd_payload;
  logic last_cand_valid = 1'b0;
  logic last_cand_ready = 1'b0;
  logic [65:0] last_cand_payload;
  logic last_hit_valid = 1'b0;
  logic last_hit_ready = 1'b0;
  logic [65:0] last_hit_payload;

  function automatic void reset_bench();
    credits = RESULT_QUEUE_DEPTH;
    token_line.delete();
    token_rays.delete();
    last_due = 0;
    tokens_built = 0;
    end_credits = END_QUEUE_DEPTH;
    ends_sent = 0;
    end_credits_returned = 0;
    end_run = 0;
    sm_pending.delete();
    init_queue.delete();
    active_rays.delete();
    ending_rays.delete();
    for (int s = 0; s < 256; s++) begin
      slot_ray[s] = 0;
    end
    last_upd_valid = 1'b0;
    last_cand_valid = 1'b0;
    last_hit_valid = 1'b0;
    tokens_pushed = 0;
    credits_returned = 0;
    updates_seen = 0;
    candidates_seen = 0;
    verdicts_sent = 0;
    error_verdicts_sent = 0;
    hits_seen = 0;
    update_events = 0;
    candidate_events = 0;
    verdict_events = 0;
    error_events = 0;
    ray_events = 0;
    verdict_is_error = 1'b0;
  endfunction

  // Checks on one update, candidate and hit
  function automatic void check_update(logic [7:0] slot, logic [31:0] t);
    int r;
    bit found;
    r = slot_ray[slot];
    if (r == 0 || !ray_loaded[r] || ray_returned[r]) begin
      fail($sformatf("update for slot %0d with no ray in flight", slot));
      return;
    end
    found = 1'b0;
    for (int k = 0; k < ray_prims[r]; k++) begin
      if (prim_hit[make_id(r, k)] && prim_t[make_id(r, k)] == t
          && (prim_opaque[make_id(r, k)] || accepts(24'(make_id(r, k))))) begin
        found = 1'b1;
      end
    end
    if (!found) begin
      fail($sformatf("update slot %0d t %h is no hit of ray %0d (stale or corrupt)", slot, t, r));
    end
    if (!wins(t, 24'd0, ray_tmax[r], 24'd0, 2'd0)) begin
      fail($sformatf("update slot %0d t %h not below tmax %h", slot, t, ray_tmax[r]));
    end
    if (ray_updated[r] && fp32_value(t) > fp32_value(ray_last_update[r])) begin
      fail($sformatf("update slot %0d t %h after %h", slot, t, ray_last_update[r]));
    end
    ray_updated[r] = 1'b1;
    ray_last_update[r] = t;
  endfunction

  function automatic void check_candidate(logic [7:0] slot, logic [31:0] t, logic [23:0] id,
                                          logic [1:0] kind);
    int r;
    int p;
    r = id_ray(id);
    p = int'(id);
    if (!prim_t.exists(p) || r >= ray_count) begin
      fail($sformatf("candidate with unknown ID %h", id));
      return;
    end
    if (ray_slot[r] != int'(slot) || slot_ray[slot] != r || ray_returned[r] || !ray_loaded[r]) begin
      fail($sformatf("candidate ID %h of ray %0d on slot %0d after its ray ended", id, r, slot));
    end
    if (prim_opaque[p] || !prim_hit[p] || prim_t[p] != t || prim_kind[p] != kind) begin
      fail($sformatf("candidate ID %h does not match its primitive", id));
    end
    if (prim_sent[p]) begin
      fail($sformatf("candidate ID %h sent twice", id));
    end
    if (!wins(t, id, ray_tmax[r], 24'd0, 2'd0)) begin
      fail($sformatf("candidate ID %h t %h not below tmax", id, t));
    end
    prim_sent[p] = 1'b1;
    ray_candidates[r]++;
    if (ray_candidates[r] - ray_verdicts[r] > PENDING_LIMIT) begin
      fail($sformatf("ray %0d has %0d candidates outstanding", r,
                     ray_candidates[r] - ray_verdicts[r]));
    end
  endfunction

  function automatic void check_hit(logic [7:0] slot, logic [31:0] t, logic [23:0] id,
                                    logic [1:0] kind);
    int r;
    logic [31:0] want_t;
    logic [23:0] want_id;
    logic [1:0] want_kind;
    bit opaque_winner;
    r = slot_ray[slot];
    if (r == 0 || !ray_loaded[r] || ray_returned[r] || !ray_end_issued[r]) begin
      fail($sformatf("hit for slot %0d with no ended ray", slot));
      return;
    end
    expected_hit(r, want_t, want_id, want_kind, opaque_winner);
    if (t != want_t || id != want_id || kind != want_kind) begin
      fail($sformatf("ray %0d slot %0d hit t %h id %h kind %0d, expected t %h id %h kind %0d",
                     r, slot, t, id, kind, want_t, want_id, want_kind));
    end
    if (ray_candidates[r] != ray_verdicts[r]) begin
      fail($sformatf("ray %0d returned with %0d candidates outstanding", r,
                     ray_candidates[r] - ray_verdicts[r]));
    end
    if (ray_tokens_done[r] != ray_prims[r]) begin
      fail($sformatf("ray %0d returned after %0d of its %0d result tokens left the queue", r,
                     ray_tokens_done[r], ray_prims[r]));
    end
    if (opaque_winner && !(ray_updated[r] && ray_last_update[r] == want_t)) begin
      fail($sformatf("ray %0d returned before the update of its opaque winner", r));
    end
    ray_returned[r] = 1'b1;
  endfunction

  // Token builder: the next test of a random active ray, with the outcome of its primitive.
  // The ray ends once its last test is built, and its marker can go from then on.
  task automatic build_token();
    int i;
    int r;
    int p;
    int delay;
    token_t token;
    i = random_below(active_rays.size());
    r = active_rays[i];
    p = make_id(r, ray_order[r][ray_issued[r]]);
    ray_issued[r]++;
    if (ray_issued[r] == ray_prims[r]) begin
      active_rays.delete(i);
      ending_rays.push_back(r);
    end
    delay = token_delay_min + random_below(token_delay_max - token_delay_min + 1);
    token.due = (cycle + delay > last_due) ? cycle + delay : last_due + 1;
    last_due = token.due;
    token.ray = r;
    token.slot = 8'(ray_slot[r]);
    token.id = 24'(p);
    token.opaque = prim_opaque[p];
    token.hit = prim_hit[p];
    token.t = prim_hit[p] ? prim_t[p] : random32();
    token.kind = prim_hit[p] ? prim_kind[p] : 2'(random32());
    token_line.push_back(token);
    tokens_built++;
  endtask

  // End marker of a random ended ray, tagged with the tokens built so far
  task automatic send_end();
    int i;
    int r;
    i = random_below(ending_rays.size());
    r = ending_rays[i];
    ending_rays.delete(i);
    ray_end_issued[r] = 1'b1;
    ray_end_cycle[r] = cycle;
    end_valid <= 1'b1;
    end_slot <= 8'(ray_slot[r]);
    end_tag <= END_TAG_BITS'(tokens_built);
  endtask

  function automatic int choose_ready(int percent);
    if (percent >= 100) begin
      return 1;
    end
    if (percent <= 0) begin
      return 0;
    end
    return int'(chance(percent));
  endfunction

  // Cycle loop: observe the transfers of this edge, then drive the next cycle
  always @(posedge clk) begin
    int r;
    int i;
    int s;
    cycle++;
    if (rst) begin
      if (init_ready || sm_verdict_ready) begin
        fail("a ready output is high in reset");
      end
      if (trv_upd_valid || sm_cand_valid || sm_hit_valid) begin
        fail("a valid output is high in reset");
      end
      res_valid <= 1'b0;
      end_valid <= 1'b0;
      init_valid <= 1'b0;
      sm_verdict_valid <= 1'b0;
    end else begin
      // Event pulses
      update_events += int'(event_update);
      candidate_events += int'(event_candidate);
      verdict_events += int'(event_verdict);
      error_events += int'(event_verdict_error);
      ray_events += int'(event_ray);
      hold_cycles += int'(event_hold);
      gated_cycles += int'(!gate_enable);

      // Hold-until-transfer rules
      if (last_upd_valid && !last_upd_ready
          && !(trv_upd_valid && {trv_upd_slot, trv_upd_t} == last_upd_payload)) begin
        fail("trv_upd dropped or changed before its transfer");
      end
      if (last_cand_valid && !last_cand_ready && !(sm_cand_valid
          && {sm_cand_slot, sm_cand_t, sm_cand_id, sm_cand_kind} == last_cand_payload)) begin
        fail("sm_cand dropped or changed before its transfer");
      end
      if (last_hit_valid && !last_hit_ready && !(sm_hit_valid
          && {sm_hit_slot, sm_hit_t, sm_hit_id, sm_hit_kind} == last_hit_payload)) begin
        fail("sm_hit dropped or changed before its transfer");
      end
      last_upd_valid = trv_upd_valid;
      last_upd_ready = trv_upd_ready;
      last_upd_payload = {trv_upd_slot, trv_upd_t};
      last_cand_valid = sm_cand_valid;
      last_cand_ready = sm_cand_ready;
      last_cand_payload = {sm_cand_slot, sm_cand_t, sm_cand_id, sm_cand_kind};
      last_hit_valid = sm_hit_valid;
      last_hit_ready = sm_hit_ready;
      last_hit_payload = {sm_hit_slot, sm_hit_t, sm_hit_id, sm_hit_kind};

      // A hit never goes out beside an update of its own slot
      if (sm_hit_valid && trv_upd_valid && sm_hit_slot == trv_upd_slot) begin
        fail($sformatf("hit and update of slot %0d offered together", sm_hit_slot));
      end

      // Credits. Tokens leave the queue in order, so each credit belongs to the oldest token
      // presented and not yet returned.
      if (res_credit) begin
        credits++;
        credits_returned++;
        if (token_rays.size() == 0) begin
          fail("credit with no token in the queue");
        end else begin
          ray_tokens_done[token_rays.pop_front()]++;
        end
      end
      if (credits > RESULT_QUEUE_DEPTH) begin
        fail("more credits than queue entries");
      end
      if (end_credit) begin
        end_credits++;
        end_credits_returned++;
      end
      if (end_credits > END_QUEUE_DEPTH) begin
        fail("more end-marker credits than queue entries");
      end

      // Ray initialisation
      if (init_valid && init_ready) begin
        r = slot_ray[init_slot];
        ray_loaded[r] = 1'b1;
        if (ray_prims[r] > 0) begin
          active_rays.push_back(r);
        end else begin
          ending_rays.push_back(r);
        end
        init_valid <= 1'b0;
      end
      if ((!init_valid || init_ready) && init_queue.size() > 0 && chance(70)) begin
        r = init_queue.pop_front();
        init_valid <= 1'b1;
        init_slot <= 8'(ray_slot[r]);
        init_tmax <= ray_tmax[r];
      end

      // Outputs
      if (trv_upd_valid && trv_upd_ready) begin
        updates_seen++;
        check_update(trv_upd_slot, trv_upd_t);
      end
      if (sm_cand_valid && sm_cand_ready) begin
        candidates_seen++;
        check_candidate(sm_cand_slot, sm_cand_t, sm_cand_id, sm_cand_kind);
        sm_pending.push_back(int'(sm_cand_id));
      end
      if (sm_hit_valid && sm_hit_ready) begin
        hits_seen++;
        check_hit(sm_hit_slot, sm_hit_t, sm_hit_id, sm_hit_kind);
        if (reload_budget > 0) begin
          reload_budget--;
          r = new_ray(int'(sm_hit_slot), random_below(reload_prims_max + 1),
                      reload_opaque_percent, 70, 3);
        end
      end
      trv_upd_ready <= 1'(choose_ready(update_ready_percent));
      sm_cand_ready <= 1'(choose_ready(candidate_ready_percent));
      sm_hit_ready <= 1'(choose_ready(hit_ready_percent));

      // Verdicts, answered in random order
      if (sm_verdict_valid && sm_verdict_ready) begin
        if (verdict_is_error) begin
          error_verdicts_sent++;
        end else begin
          ray_verdicts[id_ray(sm_verdict_id)]++;
        end
        verdicts_sent++;
        if (event_hold) begin
          verdicts_during_hold++;
        end
        sm_verdict_valid <= 1'b0;
      end
      if (!sm_verdict_valid || sm_verdict_ready) begin
        s = (error_verdict_slot >= 0) ? error_verdict_slot : 16 + random_below(4);
        if (chance(error_verdict_percent) && slot_opaque_only[s]) begin
          // Opaque-only slots never have a pending candidate, so this verdict must be dropped
          sm_verdict_valid <= 1'b1;
          sm_verdict_slot <= 8'(s);
          sm_verdict_t <= fp32_bits(-1000.0);
          sm_verdict_id <= 24'd1;
          sm_verdict_kind <= 2'd1;
          sm_verdict_accept <= 1'b1;
          verdict_is_error = 1'b1;
        end else if (sm_pending.size() > 0 && chance(verdict_percent)) begin
          i = random_below(sm_pending.size());
          r = sm_pending[i];
          if (id_ray(24'(r)) != blocked_ray) begin
            sm_pending.delete(i);
            sm_verdict_valid <= 1'b1;
            sm_verdict_slot <= 8'(ray_slot[id_ray(24'(r))]);
            sm_verdict_t <= prim_t[r];
            sm_verdict_id <= 24'(r);
            sm_verdict_kind <= prim_kind[r];
            sm_verdict_accept <= accepts(24'(r));
            verdict_is_error = 1'b0;
          end
        end
      end

      // Tokens, within the credits, and their way through the stand-in datapath. The payload
      // is scrambled between tokens.
      if (credits > 0 && !tokens_paused && active_rays.size() > 0 && chance(token_percent)) begin
        credits--;
        build_token();
      end
      res_valid <= 1'b0;
      res_slot <= 8'(random32());
      res_id <= 24'(random32());
      res_opaque <= 1'(random32());
      res_hit <= 1'(random32());
      res_t <= random32();
      res_kind <= 2'(random32());
      if (token_line.size() > 0 && token_line[0].due <= cycle) begin
        token_t token;
        token = token_line.pop_front();
        tokens_pushed++;
        token_rays.push_back(token.ray);
        ray_last_token_cycle[token.ray] = cycle;
        res_valid <= 1'b1;
        res_slot <= token.slot;
        res_id <= token.id;
        res_opaque <= token.opaque;
        res_hit <= token.hit;
        res_t <= token.t;
        res_kind <= token.kind;
      end

      // End markers, within their credits, one cycle each
      end_valid <= 1'b0;
      end_slot <= 8'(random32());
      end_tag <= END_TAG_BITS'(random32());
      if (ending_rays.size() > 0 && !tokens_paused) begin
        if (end_credits == 0) begin
          end_starved_cycles++;
        end else if (chance(end_percent)) begin
          end_credits--;
          ends_sent++;
          send_end();
        end
      end
      end_run = end_valid ? end_run + 1 : 0;
      if (end_run > longest_end_run) begin
        longest_end_run = end_run;
      end
    end
  end

  // Sequence helpers
  function automatic bit all_returned();
    for (int r = 1; r < ray_count; r++) begin
      if (ray_loaded[r] && !ray_returned[r]) begin
        return 1'b0;
      end
    end
    return (init_queue.size() == 0) && !init_valid;
  endfunction

  task automatic wait_cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic wait_drained(string phase, int limit);
    int waited;
    waited = 0;
    while (!(all_returned() && reload_budget == 0 && sm_pending.size() == 0 && idle
             && !sm_verdict_valid && credits == RESULT_QUEUE_DEPTH
             && end_credits == END_QUEUE_DEPTH)) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s did not drain within %0d cycles (deadlock?)", phase, limit));
        return;
      end
    end
    tokens_paused = 1'b1;
  endtask

  task automatic wait_returned(int r, int limit, string phase);
    int waited;
    waited = 0;
    while (!ray_returned[r]) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: ray %0d not returned within %0d cycles", phase, r, limit));
        return;
      end
    end
  endtask

  task automatic start_rays(int first_slot, int slots, int rays, int prims_max,
                            int opaque_percent);
    int r;
    reload_prims_max = prims_max;
    reload_opaque_percent = opaque_percent;
    reload_budget = rays - slots;
    for (int s = first_slot; s < first_slot + slots; s++) begin
      r = new_ray(s, random_below(prims_max + 1), opaque_percent, 70, 3);
    end
  endtask

  task automatic check_counts(string phase);
    wait_cycles(4);
    if (update_events != updates_seen || candidate_events != candidates_seen
        || verdict_events != verdicts_sent || ray_events != hits_seen
        || error_events != error_verdicts_sent) begin
      fail($sformatf("%s: event pulses %0d/%0d/%0d/%0d/%0d, transfers %0d/%0d/%0d/%0d/%0d", phase,
                     update_events, candidate_events, verdict_events, ray_events, error_events,
                     updates_seen, candidates_seen, verdicts_sent, hits_seen,
                     error_verdicts_sent));
    end
    if (credits_returned != tokens_pushed) begin
      fail($sformatf("%s: %0d tokens, %0d credits", phase, tokens_pushed, credits_returned));
    end
    if (end_credits_returned != ends_sent) begin
      fail($sformatf("%s: %0d end markers, %0d credits", phase, ends_sent, end_credits_returned));
    end
    if (anyhit_entries != 8'd0) begin
      fail($sformatf("%s: any-hit queue holds %0d entries when drained", phase, anyhit_entries));
    end
    // Quiet cycles, in which the unit's clock must stop
    wait_cycles(40);
    tokens_paused = 1'b0;
    $display("%s: %0d rays, %0d tokens, %0d end markers, %0d updates, %0d candidates, %0d verdicts (%0d errors), %0d hold cycles, %0d bench errors so far",
             phase, hits_seen, tokens_pushed, ends_sent, updates_seen, candidates_seen,
             verdicts_sent, error_verdicts_sent, hold_cycles, errors);
  endtask

  function automatic void set_readies(int update_percent, int candidate_percent,
                                      int hit_percent);
    update_ready_percent = update_percent;
    candidate_ready_percent = candidate_percent;
    hit_ready_percent = hit_percent;
  endfunction

  // Sequence
  initial begin
    int seed;
    int r;
    int x;
    int y;
    int z;
    int hold_before;
    int verdicts_before;
    int credits_before;
    int errors_before;
    int starved_before;
    int ahead_rays [$];
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = 32'(seed) * 32'h9E37_79B9 + 32'h2545_F491;
    end
    for (int s = 0; s < 256; s++) begin
      slot_ray[s] = 0;
      slot_loads[s] = 0;
      slot_opaque_only[s] = (s >= 16 && s < 20);
    end
    wait_cycles(6);
    rst = 1'b0;
    wait_cycles(4);

    // Random traffic with back-pressure everywhere and dropped verdicts on opaque-only slots
    set_readies(70, 60, 50);
    token_percent = 60;
    verdict_percent = 30;
    error_verdict_percent = 1;
    start_rays(0, 24, 400, 14, 50);
    wait_drained("random", 200000);
    error_verdict_percent = 0;
    check_counts("random");

    // 40 winning non-opaque hits on one ray with sm_cand_ready low. Ray x on slot 40 first puts
    // 10 candidates at the SM whose verdicts are held back, then ray y on slot 41 reaches the
    // pending limit. While y waits, x's verdicts must still be taken and x must return.
    set_readies(100, 100, 100);
    blocked_ray = -1;
    x = new_ray(40, 10, 0, 100, 0);
    blocked_ray = x;
    for (int k = 0; k < 5000 && ray_candidates[x] < 10; k++) begin
      @(negedge clk);
    end
    if (ray_candidates[x] != 10) begin
      fail($sformatf("pending limit: ray %0d sent %0d of 10 candidates", x, ray_candidates[x]));
    end
    wait_cycles(50);
    candidate_ready_percent = 0;
    y = new_ray(41, 40, 0, 100, 0);
    hold_before = hold_cycles;
    for (int k = 0; k < 5000 && hold_cycles == hold_before; k++) begin
      @(negedge clk);
    end
    if (hold_cycles == hold_before) begin
      fail("pending limit: the 32nd candidate never waited");
    end
    verdicts_before = verdicts_during_hold;
    credits_before = credits_returned;
    blocked_ray = -1;
    wait_cycles(2000);
    if (!event_hold) begin
      fail("pending limit: the hold ended while sm_cand_ready was low");
    end
    if (!ray_returned[x] || verdicts_during_hold - verdicts_before < 10) begin
      fail($sformatf("pending limit: %0d verdicts taken and ray returned %0d during the hold",
                     verdicts_during_hold - verdicts_before, ray_returned[x]));
    end
    if (credits_returned != credits_before || credits != 0) begin
      fail($sformatf("pending limit: %0d credits came back and %0d are left during the hold",
                     credits_returned - credits_before, credits));
    end
    candidate_ready_percent = 60;
    wait_returned(y, 50000, "pending limit");
    // The waiting hit can lose to a verdict accepted after the release, so 31 is the floor.
    if (ray_candidates[y] < PENDING_LIMIT) begin
      fail($sformatf("pending limit: ray %0d sent only %0d candidates", y, ray_candidates[y]));
    end
    z = new_ray(41, 12, 40, 80, 3);
    wait_drained("pending limit", 50000);
    check_counts("pending limit");

    // trv_upd_ready held low across the end of a ray, then the slot reloaded. The ray has one
    // opaque hit, so its update is held while the end marker is processed.
    set_readies(0, 100, 100);
    r = new_ray(50, 5, 100, 0, 0);
    prim_hit[make_id(r, 2)] = 1'b1;
    prim_kind[make_id(r, 2)] = 2'd1;
    for (int k = 0; k < 5000 && !ray_end_issued[r]; k++) begin
      @(negedge clk);
    end
    wait_cycles(1500);
    if (ray_returned[r]) begin
      fail("update held: the hit came back while its update was still held");
    end
    if (!(trv_upd_valid && trv_upd_slot == 8'd50)) begin
      fail("update held: no update of slot 50 waiting");
    end
    update_ready_percent = 30;
    wait_returned(r, 20000, "update held");
    z = new_ray(50, 10, 100, 80, 3);
    wait_drained("update held", 50000);
    check_counts("update held");

    // Each output held low for a long time with candidates outstanding
    set_readies(80, 80, 80);
    verdict_percent = 20;
    start_rays(60, 32, 300, 20, 30);
    wait_cycles(1500);
    hit_ready_percent = 0;
    wait_cycles(4000);
    hit_ready_percent = 80;
    wait_cycles(500);
    update_ready_percent = 0;
    wait_cycles(4000);
    update_ready_percent = 80;
    wait_cycles(500);
    candidate_ready_percent = 0;
    wait_cycles(4000);
    candidate_ready_percent = 80;
    wait_cycles(500);
    set_readies(0, 0, 0);
    wait_cycles(3000);
    set_readies(50, 50, 50);
    wait_drained("outputs held", 300000);
    check_counts("outputs held");

    // Verdicts for slots with nothing pending: a free slot and an active opaque-only ray
    set_readies(100, 100, 100);
    verdict_percent = 100;
    token_percent = 20;
    r = new_ray(16, 30, 100, 60, 0);
    for (int k = 0; k < 1000 && !ray_loaded[r]; k++) begin
      @(negedge clk);
    end
    errors_before = error_verdicts_sent;
    error_verdict_slot = 16;
    error_verdict_percent = 100;
    wait_cycles(4);
    error_verdict_slot = 17;
    wait_cycles(4);
    error_verdict_percent = 0;
    error_verdict_slot = -1;
    if (ray_end_issued[r] || error_verdicts_sent - errors_before < 3) begin
      fail("zero-count verdict: the verdicts did not meet an active ray");
    end
    token_percent = 60;
    wait_drained("zero-count verdict", 20000);
    check_counts("zero-count verdict");

    // End markers ahead of their results. Tokens take 40 to 45 cycles, as through the datapath,
    // and each ray's nearest hit is its last test, so a marker processed before its tag would
    // return the ray without that hit.
    set_readies(100, 100, 100);
    token_delay_min = 40;
    token_delay_max = 45;
    end_percent = 100;
    for (int k = 0; k < 6; k++) begin
      r = new_ray(70 + k, 1 + k, 100, 100, 0);
      prim_t[make_id(r, ray_order[r][ray_prims[r] - 1])] = fp32_bits(-5.0);
      ahead_rays.push_back(r);
    end
    wait_drained("marker ahead", 20000);
    foreach (ahead_rays[k]) begin
      r = ahead_rays[k];
      if (ray_end_cycle[r] >= ray_last_token_cycle[r]) begin
        fail($sformatf("marker ahead: the marker of ray %0d was sent after its last token", r));
      end
    end
    check_counts("marker ahead");

    // Back-to-back end markers and a full end-marker queue. Eight rays end before their markers
    // may go, and sm_hit_ready is low, so the queue fills and the other markers wait for credits.
    // A long ray keeps its tokens going meanwhile, far past the tags of the waiting markers.
    token_delay_min = 0;
    token_delay_max = 12;
    end_percent = 0;
    set_readies(100, 100, 0);
    longest_end_run = 0;
    for (int k = 0; k < 8; k++) begin
      r = new_ray(80 + k, 1 + random_below(3), 50, 70, 3);
    end
    for (int k = 0; k < 5000 && ending_rays.size() < 8; k++) begin
      @(negedge clk);
    end
    y = new_ray(90, 60, 100, 60, 3);
    starved_before = end_starved_cycles;
    end_percent = 100;
    for (int k = 0; k < 1000 && end_credits > 0; k++) begin
      @(negedge clk);
    end
    credits_before = credits_returned;
    wait_cycles(20);
    if (end_credits != 0 || end_starved_cycles == starved_before) begin
      fail($sformatf("end queue full: %0d credits left, %0d cycles with a marker waiting",
                     end_credits, end_starved_cycles - starved_before));
    end
    for (int k = 0; k < 5000 && ray_tokens_done[y] < ray_prims[y]; k++) begin
      @(negedge clk);
    end
    if (end_credits != 0 || credits_returned - credits_before < (1 << END_TAG_BITS)) begin
      fail($sformatf("end queue full: %0d tokens passed the waiting markers, %0d credits back",
                     credits_returned - credits_before, end_credits));
    end
    if (longest_end_run < END_QUEUE_DEPTH) begin
      fail($sformatf("end queue full: at most %0d markers back to back", longest_end_run));
    end
    hit_ready_percent = 100;
    wait_drained("end queue full", 20000);
    check_counts("end queue full");
    end_percent = 50;

    // Core reset in the middle of traffic, then a clean run
    set_readies(70, 70, 70);
    verdict_percent = 30;
    start_rays(100, 24, 200, 14, 50);
    wait_cycles(2500);
    rst = 1'b1;
    wait_cycles(4);
    reset_bench();
    reload_budget = 0;
    for (int rr = 1; rr < ray_count; rr++) begin
      ray_loaded[rr] = 1'b0;
    end
    @(negedge clk);
    rst = 1'b0;
    start_rays(100, 24, 150, 14, 50);
    wait_drained("after reset", 200000);
    check_counts("after reset");

    if (errors == 0) begin
      $display("PASS hit_record_tb (%0d rays, %0d cycles, %0d with the clock gated)",
               ray_count - 1, cycle, gated_cycles);
      $finish;
    end else begin
      $fatal(1, "FAIL hit_record_tb: %0d errors", errors);
    end
  end

endmodule
