module rsc_flush_scheduler
  import rsc_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             test_en,

  input  logic [AGE_W-1:0] age_limit,
  input  logic             flush_cmd_valid,
  input  logic             flush_cmd_all,
  input  logic [7:0]       flush_cmd_ctx,

  // lookup at issue
  input  logic [CTX_W-1:0] lookup_ctx,
  output logic             lookup_open,
  output logic             lookup_template_valid,
  output logic             lookup_suspect,
  input  logic [CTX_W-1:0] head_ctx,
  output logic             head_open,

  // decision in the b cycle
  input  logic             decide_valid,
  input  logic [CTX_W-1:0] decide_ctx,
  input  logic             decide_change,

  // commit
  input  logic             update_valid,
  input  logic [CTX_W-1:0] update_ctx,
  input  logic             update_open,
  input  logic             update_template_valid,
  input  logic             update_suspect,
  input  logic             update_opened,
  input  logic             update_closed,
  input  logic             resync_mark,

  // flush candidate
  input  logic             slot,
  input  logic             flush_take,
  output logic             flush_valid,
  output logic [CTX_W-1:0] flush_ctx,
  output logic             flush_urgent,

  output logic             flush_pending_any,
  output logic [7:0]       open_count
);

  localparam int LANES = 8;
  localparam int SCAN_STEPS = CONTEXTS / LANES;
  localparam int SCAN_W = $clog2(SCAN_STEPS);
  localparam int WAIT_SLOTS = 8;

  logic [CONTEXTS-1:0] open;
  logic [CONTEXTS-1:0] template_valid;
  logic [CONTEXTS-1:0] suspect;
  logic [CONTEXTS-1:0] expired;
  logic [CONTEXTS-1:0] pending;
  logic [AGE_W-1:0] stamp [CONTEXTS];

  assign lookup_open = open[lookup_ctx];
  assign lookup_template_valid = template_valid[lookup_ctx];
  assign lookup_suspect = suspect[lookup_ctx];
  assign head_open = open[head_ctx];

  // age clock
  logic [$clog2(AGE_TICK_CYCLES)-1:0] tick_count;
  logic [AGE_W-1:0] now;

  always_ff @(posedge clk) begin
    if (reset) begin
      tick_count <= '0;
      now <= '0;
    end else begin
      tick_count <= tick_count + 1'b1;
      if (&tick_count) now <= now + 1'b1;
    end
  end

  // register flush command, taken once on its rising edge
  logic flush_cmd_seen;
  logic flush_cmd_edge;

  always_ff @(posedge clk) begin
    if (reset) flush_cmd_seen <= 1'b0;
    else flush_cmd_seen <= flush_cmd_valid;
  end

  assign flush_cmd_edge = flush_cmd_valid & ~flush_cmd_seen;

  // expiry scan, eight contexts a cycle
  logic [SCAN_W-1:0] scan_step;
  logic [AGE_W-1:0] limit;
  logic [CONTEXTS-1:0] expire_hit;

  assign limit = (age_limit == '0) ? AGE_W'(1) : age_limit;

  always_ff @(posedge clk) begin
    if (reset) scan_step <= '0;
    else scan_step <= scan_step + 1'b1;
  end

  always_comb begin
    expire_hit = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      logic [AGE_W-1:0] age;
      age = now - stamp[lane * SCAN_STEPS + int'(scan_step)];
      expire_hit[lane * SCAN_STEPS + int'(scan_step)] = age >= limit;
    end
  end

  // per-context flags
  logic [CONTEXTS-1:0] update_hit;
  logic [CONTEXTS-1:0] change_hit;
  logic [CONTEXTS-1:0] command_hit;

  always_comb begin
    update_hit = '0;
    update_hit[update_ctx] = update_valid;
    change_hit = update_hit & {CONTEXTS{update_opened | update_closed}};
    command_hit = '0;
    if (flush_cmd_all) command_hit = '1;
    else if (flush_cmd_ctx < 8'(CONTEXTS)) command_hit[flush_cmd_ctx[CTX_W-1:0]] = 1'b1;
    command_hit = command_hit & {CONTEXTS{flush_cmd_edge}};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      open <= '0;
      template_valid <= '0;
      suspect <= '0;
      expired <= '0;
      pending <= '0;
    end else begin
      for (int c = 0; c < CONTEXTS; c++) begin
        if (update_hit[c]) begin
          open[c] <= update_open;
          template_valid[c] <= update_template_valid;
          suspect[c] <= update_suspect;
        end
        expired[c] <= (expired[c] | (expire_hit[c] & open[c])) & ~change_hit[c];
        pending[c] <= (pending[c] | (command_hit[c] & open[c])) & ~change_hit[c];
      end
      if (resync_mark) suspect <= '1;
    end
  end

  // one gate per context, instead of a hold mux on each of its stamp bits
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_stamp
    logic stamp_clk;
    logic [AGE_W-1:0] opened_at;

    rsc_clock_gate stamp_gate (
      .clk(clk),
      .enable(change_hit[c] & update_opened),
      .test_en(test_en),
      .gclk(stamp_clk)
    );

    always_ff @(posedge stamp_clk) begin
      opened_at <= now;
    end

    assign stamp[c] = opened_at;
  end

  // round robin over expired and pending contexts: the lowest due context above the last pick,
  // else the lowest due context. round_mask marks the contexts above the last pick and moves
  // only with a pick, so idle cycles keep the position; a core reset sets it to every context.
  logic [CONTEXTS-1:0] request;
  logic [CONTEXTS-1:0] request_above;
  logic [CONTEXTS-1:0] above_pick;
  logic [CONTEXTS-1:0] round_mask;
  logic [CTX_W-1:0] pick;
  logic pick_any;

  assign request = (expired | pending) & open & ~change_hit;
  assign request_above = request & round_mask;
  assign pick_any = |request;

  // lowest set bit of a vector, by a prefix over the contexts below each one
  function automatic logic [CONTEXTS-1:0] below_first(logic [CONTEXTS-1:0] bits);
    logic [CONTEXTS-1:0] below;
    below = bits << 1;
    for (int d = 1; d < CONTEXTS; d = d * 2) begin
      below = below | (below << d);
    end
    return below;
  endfunction

  function automatic logic [CTX_W-1:0] index_of(logic [CONTEXTS-1:0] first);
    logic [CTX_W-1:0] index;
    index = '0;
    for (int b = 0; b < CTX_W; b++) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        if (((c >> b) & 1) != 0) index[b] = index[b] | first[c];
      end
    end
    return index;
  endfunction

  always_comb begin
    logic [CONTEXTS-1:0] below_above;
    logic [CONTEXTS-1:0] below_all;
    below_above = below_first(request_above);
    below_all = below_first(request);
    if (|request_above) begin
      above_pick = below_above;
      pick = index_of(request_above & ~below_above);
    end else begin
      above_pick = below_all;
      pick = index_of(request & ~below_all);
    end
  end

  // candidate waits for an empty slot, then for at most eight slots
  logic candidate;
  logic candidate_stale;
  logic stale_next;
  logic [CTX_W-1:0] flush_ctx_next;
  logic [3:0] wait_slots;

  // A candidate is stale in the a cycle in which its context is opened or closed at commit.
  // The check is made on the decision in the b cycle before and registered, which keeps the
  // commit flops off the path to the flush injection and the pop.
  assign flush_ctx_next = candidate ? flush_ctx : pick;
  assign stale_next = decide_valid & decide_change & (decide_ctx == flush_ctx_next);

  always_ff @(posedge clk) begin
    if (reset) candidate_stale <= 1'b0;
    else candidate_stale <= stale_next;
  end

  assign flush_valid = candidate & ~candidate_stale;
  assign flush_urgent = wait_slots >= 4'(WAIT_SLOTS);

  always_ff @(posedge clk) begin
    if (reset) begin
      candidate <= 1'b0;
      wait_slots <= '0;
      round_mask <= '1;
    end else if (!candidate) begin
      candidate <= pick_any;
      wait_slots <= '0;
      if (pick_any) round_mask <= above_pick;
    end else begin
      if (flush_take | candidate_stale) candidate <= 1'b0;
      if (slot & ~flush_urgent) wait_slots <= wait_slots + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!candidate) flush_ctx <= pick;
  end

  // status
  always_ff @(posedge clk) begin
    if (reset) begin
      open_count <= '0;
      flush_pending_any <= 1'b0;
    end else begin
      if (update_valid & update_opened & ~update_closed) open_count <= open_count + 1'b1;
      if (update_valid & update_closed & ~update_opened) open_count <= open_count - 1'b1;
      flush_pending_any <= candidate | (|pending) | (|expired);
    end
  end

endmodule
