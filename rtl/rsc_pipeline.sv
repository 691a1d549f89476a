module rsc_pipeline
  import rsc_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         test_en,

  input  logic         fifo_valid,
  input  fifo_entry_t  fifo_entry,
  output logic         fifo_pop,

  input  cfg_t         cfg,
  input  logic         flush_cmd_valid,
  input  logic         flush_cmd_all,
  input  logic [7:0]   flush_cmd_ctx,
  output logic         flush_pending_any,

  output logic         emit_push,
  output emit_req_t    emit_req,
  input  logic [2:0]   emit_free,
  input  logic [5:0]   backlog_beats,
  input  logic         row1_waiting,
  output logic         phase_b,

  input  logic         desc_rd_req,
  input  logic [6:0]   desc_rd_ctx,
  input  logic         desc_rd_row,
  input  logic [2:0]   desc_rd_tag,
  output logic         desc_rd_valid,
  output logic [2:0]   desc_rd_tag_out,
  output logic         desc_rd_row_out,
  output logic [511:0] desc_rd_data,

  output core_events_t events,
  output logic [7:0]   open_count
);

  // A head segment popped in cycle t pushes its own entry in t+2, and an unloaded entry puts its
  // first beat out 8 cycles after its push (10 cycles from the pop). The entry pushed in t itself
  // cannot start before t+8. With the egress free for new work from t+wait on, the head's first
  // beat leaves in t + max(10, max(8, wait) + beats), where beats belongs to the entry pushed in t.
  // Beats never exceed 4, so the flush limit holds exactly while wait + beats <= 12.
  localparam int PUSH_TO_BEAT = 8;
  localparam int HOLD_LIMIT = FLUSH_LATENCY_LIMIT;

  // byte helpers, network order
  function automatic logic [7:0] byte_at(input logic [HDR_W-1:0] header, input int offset);
    return header[8 * offset +: 8];
  endfunction

  function automatic logic [15:0] word_at(input logic [HDR_W-1:0] header, input int offset);
    return {header[8 * offset +: 8], header[8 * offset + 8 +: 8]};
  endfunction

  function automatic logic [31:0] long_at(input logic [HDR_W-1:0] header, input int offset);
    return {word_at(header, offset), word_at(header, offset + 2)};
  endfunction

  // kogge-stone sum, carry in given
  function automatic logic [31:0] add32(input logic [31:0] a, input logic [31:0] b, input logic carry_in);
    logic [31:0] g;
    logic [31:0] p;
    logic [31:0] g_next;
    logic [31:0] p_next;
    logic [31:0] x;
    x = a ^ b;
    g = a & b;
    p = x;
    g[0] = g[0] | (p[0] & carry_in);
    for (int d = 1; d < 32; d = d * 2) begin
      g_next = g;
      p_next = p;
      for (int i = d; i < 32; i++) begin
        g_next[i] = g[i] | (p[i] & g[i-d]);
        p_next[i] = p[i] & p[i-d];
      end
      g = g_next;
      p = p_next;
    end
    return x ^ {g[30:0], carry_in};
  endfunction

  // slot phase
  always_ff @(posedge clk) begin
    if (reset) phase_b <= 1'b0;
    else phase_b <= ~phase_b;
  end

  // head of the fifo, with its layout class
  logic entry_vlan;
  logic [15:0] entry_ether_type;
  logic entry_ipv4;
  logic entry_ipv6;
  logic [7:0] entry_tcp_offset_byte;
  logic [31:0] entry_option_start;
  logic entry_timestamp;

  assign entry_vlan = word_at(fifo_entry.header, 12) == 16'h8100;
  assign entry_ether_type = entry_vlan ? word_at(fifo_entry.header, 16) : word_at(fifo_entry.header, 12);
  assign entry_ipv4 = entry_ether_type == 16'h0800;
  assign entry_ipv6 = entry_ether_type == 16'h86dd;

  always_comb begin
    case ({entry_vlan, entry_ipv6})
      2'b00: begin
        entry_tcp_offset_byte = byte_at(fifo_entry.header, 46);
        entry_option_start = fifo_entry.header[8 * 54 +: 32];
      end
      2'b01: begin
        entry_tcp_offset_byte = byte_at(fifo_entry.header, 66);
        entry_option_start = fifo_entry.header[8 * 74 +: 32];
      end
      2'b10: begin
        entry_tcp_offset_byte = byte_at(fifo_entry.header, 50);
        entry_option_start = fifo_entry.header[8 * 58 +: 32];
      end
      default: begin
        entry_tcp_offset_byte = byte_at(fifo_entry.header, 70);
        entry_option_start = fifo_entry.header[8 * 78 +: 32];
      end
    endcase
  end

  // nop, nop, timestamp kind 8 length 10
  assign entry_timestamp = (entry_tcp_offset_byte == 8'h80) & (entry_option_start == 32'h0a080101);

  // The fifo read mux is registered in every b cycle, because pops happen only in a cycles and
  // the read pointer moves only with a pop. An entry that the fifo shows valid in an a cycle
  // passed the pointer synchronizer's first stage when the b cycle began, and the crossing's
  // bound of 750 ps (one period, less the skew limit of both clocks, the setup uncertainty and
  // the first stage's sampling window) settles its data by the end of that cycle, so no cycle
  // is added to the pop.
  fifo_entry_t head;
  logic head_vlan;
  logic head_ipv4;
  logic head_ipv6;
  logic head_timestamp;
  logic head_clk;

  rsc_clock_gate head_gate (
    .clk(clk),
    .enable(phase_b),
    .test_en(test_en),
    .gclk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= fifo_entry;
    head_vlan <= entry_vlan;
    head_ipv4 <= entry_ipv4;
    head_ipv6 <= entry_ipv6;
    head_timestamp <= entry_timestamp;
  end

  // parse the head
  logic [HDR_W-1:0] header;
  assign header = head.header;

  logic has_vlan;
  logic [8*40-1:0] ip_view;
  logic [8*16-1:0] tcp_view_v4;
  logic [8*16-1:0] tcp_view_v6;
  logic [8*16-1:0] tcp_view;
  logic [8*8-1:0] timestamp_view_v4;
  logic [8*8-1:0] timestamp_view_v6;
  logic [8*8-1:0] timestamp_view;

  assign has_vlan = head_vlan;
  assign ip_view = has_vlan ? header[8 * 18 +: 8 * 40] : header[8 * 14 +: 8 * 40];
  assign tcp_view_v4 = has_vlan ? header[8 * 38 +: 8 * 16] : header[8 * 34 +: 8 * 16];
  assign tcp_view_v6 = has_vlan ? header[8 * 58 +: 8 * 16] : header[8 * 54 +: 8 * 16];
  assign timestamp_view_v4 = has_vlan ? header[8 * 62 +: 8 * 8] : header[8 * 58 +: 8 * 8];
  assign timestamp_view_v6 = has_vlan ? header[8 * 82 +: 8 * 8] : header[8 * 78 +: 8 * 8];

  logic is_ipv4;
  logic is_ipv6;
  logic ipv4_ok;
  logic ipv6_ok;
  logic [7:0] traffic_class;
  logic [7:0] hop_limit;
  logic [19:0] flow_label;
  logic [127:0] source_address;
  logic [127:0] destination_address;

  assign is_ipv4 = head_ipv4;
  assign is_ipv6 = head_ipv6;
  assign tcp_view = is_ipv6 ? tcp_view_v6 : tcp_view_v4;
  assign timestamp_view = is_ipv6 ? timestamp_view_v6 : timestamp_view_v4;

  // ipv4 without options or fragments, df set, tcp, not ce
  assign ipv4_ok = is_ipv4
                   & (ip_view[0 +: 8] == 8'h45)
                   & (ip_view[8 +: 2] != 2'b11)
                   & ({ip_view[6 * 8 +: 8], ip_view[7 * 8 +: 8]} == 16'h4000)
                   & (ip_view[9 * 8 +: 8] == 8'd6);

  // ipv6 with tcp as the next header, not ce
  assign ipv6_ok = is_ipv6
                   & (ip_view[4 +: 4] == 4'h6)
                   & (ip_view[12 +: 2] != 2'b11)
                   & (ip_view[6 * 8 +: 8] == 8'd6);

  always_comb begin
    if (is_ipv6) begin
      traffic_class = {ip_view[0 +: 4], ip_view[12 +: 4]};
      flow_label = {ip_view[8 +: 4], ip_view[16 +: 8], ip_view[24 +: 8]};
      hop_limit = ip_view[7 * 8 +: 8];
      for (int i = 0; i < 16; i++) begin
        source_address[8 * (15 - i) +: 8] = ip_view[8 * (8 + i) +: 8];
        destination_address[8 * (15 - i) +: 8] = ip_view[8 * (24 + i) +: 8];
      end
    end else begin
      traffic_class = ip_view[8 +: 8];
      flow_label = '0;
      hop_limit = ip_view[8 * 8 +: 8];
      source_address = '0;
      destination_address = '0;
      for (int i = 0; i < 4; i++) begin
        source_address[8 * (3 - i) +: 8] = ip_view[8 * (12 + i) +: 8];
        destination_address[8 * (3 - i) +: 8] = ip_view[8 * (16 + i) +: 8];
      end
    end
  end

  // tcp
  logic [15:0] source_port;
  logic [15:0] destination_port;
  logic [31:0] tcp_seq;
  logic [31:0] tcp_ack;
  logic [7:0] tcp_flags;
  logic [15:0] tcp_window;
  logic has_timestamp;
  logic tcp_ok;

  assign source_port = {tcp_view[0 +: 8], tcp_view[8 +: 8]};
  assign destination_port = {tcp_view[16 +: 8], tcp_view[24 +: 8]};
  for (genvar i = 0; i < 4; i++) begin : g_tcp_long
    assign tcp_seq[8 * (3 - i) +: 8] = tcp_view[8 * (4 + i) +: 8];
    assign tcp_ack[8 * (3 - i) +: 8] = tcp_view[8 * (8 + i) +: 8];
  end
  assign tcp_flags = tcp_view[13 * 8 +: 8];
  assign tcp_window = {tcp_view[14 * 8 +: 8], tcp_view[15 * 8 +: 8]};

  assign has_timestamp = head_timestamp;
  assign tcp_ok = ((tcp_view[12 * 8 +: 8] == 8'h50) | has_timestamp) & ((tcp_flags & 8'hf7) == 8'h10);

  logic [31:0] tcp_tsval;
  logic [31:0] tcp_tsecr;
  for (genvar i = 0; i < 4; i++) begin : g_ts_long
    assign tcp_tsval[8 * (3 - i) +: 8] = has_timestamp ? timestamp_view[8 * i +: 8] : 8'h00;
    assign tcp_tsecr[8 * (3 - i) +: 8] = has_timestamp ? timestamp_view[8 * (4 + i) +: 8] : 8'h00;
  end

  // sideband
  logic [15:0] payload_len;
  logic [15:0] payload_csum;
  logic new_flow;
  logic csum_ok;
  descriptor_t descriptor;

  assign payload_len = head.tuser[TU_LEN_LSB +: 16];
  assign payload_csum = head.tuser[TU_CSUM_LSB +: 16];
  assign new_flow = head.tuser[TU_NEW_FLOW] | head.resync;
  assign csum_ok = head.tuser[TU_CSUM_OK];
  assign descriptor = {head.tuser[TU_ADDR_LSB +: 48], payload_len};

  // layout code of a class {vlan, ipv6, has_ts}
  function automatic layout_t layout_code(input logic [2:0] layout_class);
    layout_t code;
    code.spare = '0;
    code.vlan = layout_class[2];
    code.ipv6 = layout_class[1];
    code.has_ts = layout_class[0];
    code.l3_offset = code.vlan ? 7'd18 : 7'd14;
    code.ip_hdr_len = code.ipv6 ? 7'd40 : 7'd20;
    code.tcp_hdr_len = code.has_ts ? 7'd32 : 7'd20;
    code.l4_offset = code.l3_offset + code.ip_hdr_len;
    code.hdr_len = code.l4_offset + code.tcp_hdr_len;
    code.ts_offset = code.has_ts ? code.l4_offset + 7'd24 : 7'd0;
    return code;
  endfunction

  logic [2:0] layout_class;
  layout_t layout;

  assign layout_class = {has_vlan, is_ipv6, has_timestamp};
  assign layout = layout_code(layout_class);

  // the sender's header length must equal the parsed one, else the template and the rewrite disagree
  logic coalescable;
  assign coalescable = (ipv4_ok | ipv6_ok) & tcp_ok & (payload_len != 16'd0) & csum_ok & (head.hdr_len == layout.hdr_len);

  // tuple tag: every field the rewriter leaves alone, folded to ten bits with a rotation per chunk
  localparam int TAG_SOURCE_W = 96 + 16 + 8 + 8 + 20 + 128 + 128 + 32 + 3;
  localparam int TAG_CHUNKS = (TAG_SOURCE_W + 9) / 10;

  logic [TAG_CHUNKS*10-1:0] tag_source;
  logic [9:0] tuple_tag;

  assign tag_source = (TAG_CHUNKS * 10)'({
    header[0 +: 96],
    has_vlan ? word_at(header, 14) : 16'h0000,
    traffic_class,
    hop_limit,
    flow_label,
    source_address,
    destination_address,
    source_port,
    destination_port,
    has_vlan,
    is_ipv6,
    has_timestamp
  });

  always_comb begin
    tuple_tag = '0;
    for (int k = 0; k < TAG_CHUNKS; k++) begin
      logic [19:0] doubled;
      doubled = {tag_source[10 * k +: 10], tag_source[10 * k +: 10]};
      tuple_tag = tuple_tag ^ doubled[10 - (k % 10) +: 10];
    end
  end

  // limits against this segment alone
  logic [4:0] count_limit;
  logic [31:0] limit_less_headers [4];
  logic [31:0] room_sum;
  logic byte_room_negative;
  logic closes_alone;
  logic [31:0] next_seq;

  assign count_limit = (cfg.seg_limit == 5'd0) ? 5'd0 : cfg.seg_limit - 5'd1;

  // byte limit less the ip and tcp headers of each layout, from the register alone
  assign limit_less_headers[0] = add32({16'd0, cfg.byte_limit}, ~32'd40, 1'b1);
  assign limit_less_headers[1] = add32({16'd0, cfg.byte_limit}, ~32'd52, 1'b1);
  assign limit_less_headers[2] = add32({16'd0, cfg.byte_limit}, ~32'd60, 1'b1);
  assign limit_less_headers[3] = add32({16'd0, cfg.byte_limit}, ~32'd72, 1'b1);

  assign room_sum = add32(limit_less_headers[{is_ipv6, has_timestamp}], ~{16'd0, payload_len}, 1'b1);
  assign byte_room_negative = room_sum[31];
  assign closes_alone = tcp_flags[3] | (cfg.seg_limit <= 5'd1) | byte_room_negative | (room_sum == 32'd0);
  assign next_seq = add32(tcp_seq, {16'd0, payload_len}, 1'b0);

  // issue (a cycles)
  logic p1_valid;
  logic p1_hold;
  logic p1_flush;
  logic p1_in_range;
  logic [7:0] p1_ctx;
  logic [31:0] p1_seq;

  logic flush_valid;
  logic [CTX_W-1:0] flush_ctx;
  logic flush_urgent;

  logic bypass_valid;
  logic [CTX_W-1:0] bypass_ctx;
  ctx_state_t bypass_state;
  logic bypass_open;
  logic bypass_template_valid;
  logic bypass_suspect;

  logic lookup_open;
  logic lookup_template_valid;
  logic lookup_suspect;
  logic head_lookup_open;

  // rule 5: egress work ahead of the head segment's own flush
  logic [5:0] egress_wait;
  logic [2:0] p2_beats;
  logic [5:0] wait_ahead;
  logic [6:0] head_start;
  logic pop_blocked;
  logic head_open;

  // only a head whose context holds an open aggregate can force a flush
  // The head's own context is looked up, not the issued one, so that the pop waits for neither
  // the flush injection nor its lookup. A pop issues the head, so the two agree whenever it matters.
  logic [7:0] head_ctx;
  logic head_in_range;
  logic head_hit;

  assign head_ctx = head.tuser[TU_CTX_LSB +: 8];
  assign head_in_range = head_ctx < 8'(CONTEXTS);
  assign head_hit = bypass_valid & head_in_range & (head_ctx[CTX_W-1:0] == bypass_ctx);
  assign head_open = head_in_range & (head_hit ? bypass_open : head_lookup_open);

  // The backlog is registered here, a cycle late, because the egress flops sit at the bottom edge
  // and must not reach the state file read enables in one cycle. Pushes and pops fall only in A
  // cycles, so at a pop the late count is never below the present one and at most one beat above
  // it (the beat taken in the B cycle before). A pop can be held one slot longer, never released early.
  logic [5:0] queued_beats;

  always_ff @(posedge clk) begin
    if (reset) queued_beats <= '0;
    else queued_beats <= backlog_beats;
  end

  // late count check, from the first reset on
  logic queued_checked = 1'b0;

  always_ff @(posedge clk) begin
    if (reset)
      queued_checked <= 1'b1;
    else if (queued_checked && fifo_pop)
      assert (queued_beats >= backlog_beats);
  end

  assign wait_ahead = (queued_beats > egress_wait) ? queued_beats : egress_wait;
  assign head_start = 7'(wait_ahead) + (emit_push ? 7'(p2_beats) : 7'd0);
  assign pop_blocked = (head_start > 7'(HOLD_LIMIT)) & head_open;

  logic slot;
  logic inject;
  logic fifo_ready;

  assign slot = ~phase_b;
  assign fifo_ready = fifo_valid & cfg.enable;
  assign inject = slot & ~p1_hold & flush_valid & (~fifo_ready | flush_urgent) & ~row1_waiting;
  assign fifo_pop = slot & ~p1_hold & ~inject & fifo_ready & ~pop_blocked;

  // next op for p1: held, injected flush or popped segment
  logic [7:0] issue_ctx;
  logic issue_valid;
  logic issue_in_range;
  logic [31:0] issue_seq;
  logic issue_hit;

  always_comb begin
    issue_valid = p1_hold | inject | fifo_pop;
    issue_ctx = head_ctx;
    issue_seq = tcp_seq;
    if (inject) issue_ctx = 8'(flush_ctx);
    if (p1_hold) begin
      issue_ctx = p1_ctx;
      issue_seq = p1_seq;
    end
  end

  assign issue_in_range = issue_ctx < 8'(CONTEXTS);
  assign issue_hit = bypass_valid & issue_in_range & (issue_ctx[CTX_W-1:0] == bypass_ctx);

  // p1 registers
  logic p1_hit;
  logic p1_seq_match_bypass;
  logic p1_open;
  logic p1_template_valid;
  logic p1_suspect;
  logic p1_coalescable;
  logic p1_new_flow;
  logic p1_psh;
  logic [9:0] p1_tag;
  logic [15:0] p1_len;
  logic [15:0] p1_csum;
  logic [31:0] p1_next_seq;
  logic [31:0] p1_ack;
  logic [31:0] p1_tsval;
  logic [31:0] p1_tsecr;
  logic [15:0] p1_window;
  logic [15:0] p1_byte_room;
  logic p1_byte_room_negative;
  logic p1_closes_alone;
  logic [4:0] p1_count_limit;
  logic [6:0] p1_fifo_hdr_len;
  logic [2:0] p1_layout_class;
  descriptor_t p1_desc;
  logic [HDR_W-1:0] p1_header;

  logic load_op;
  logic load_segment;
  logic segment_clk;

  assign load_op = inject | fifo_pop;
  assign load_segment = fifo_pop;

  always_ff @(posedge clk) begin
    if (reset) begin
      p1_valid <= 1'b0;
      p1_flush <= 1'b0;
      p1_in_range <= 1'b0;
      p1_ctx <= '0;
      p1_hit <= 1'b0;
      p1_seq_match_bypass <= 1'b0;
      p1_open <= 1'b0;
      p1_template_valid <= 1'b0;
      p1_suspect <= 1'b0;
    end else if (slot) begin
      p1_valid <= issue_valid;
      if (load_op) begin
        p1_flush <= inject;
        p1_ctx <= issue_ctx;
        p1_in_range <= issue_in_range;
      end
      p1_hit <= issue_hit;
      p1_seq_match_bypass <= issue_seq == bypass_state.next_seq;
      p1_open <= issue_in_range & (issue_hit ? bypass_open : lookup_open);
      p1_template_valid <= issue_in_range & (issue_hit ? bypass_template_valid : lookup_template_valid);
      p1_suspect <= issue_in_range & (issue_hit ? bypass_suspect : lookup_suspect);
    end
  end

  rsc_clock_gate segment_gate (
    .clk(clk),
    .enable(slot & load_segment),
    .test_en(test_en),
    .gclk(segment_clk)
  );

  always_ff @(posedge segment_clk) begin
    p1_seq <= tcp_seq;
    p1_coalescable <= coalescable;
    p1_new_flow <= new_flow;
    p1_psh <= tcp_flags[3];
    p1_tag <= tuple_tag;
    p1_len <= payload_len;
    p1_csum <= payload_csum;
    p1_next_seq <= next_seq;
    p1_ack <= tcp_ack;
    p1_tsval <= tcp_tsval;
    p1_tsecr <= tcp_tsecr;
    p1_window <= tcp_window;
    p1_byte_room <= room_sum[15:0];
    p1_byte_room_negative <= byte_room_negative;
    p1_closes_alone <= closes_alone;
    p1_count_limit <= count_limit;
    p1_fifo_hdr_len <= head.hdr_len;
    p1_layout_class <= layout_class;
    p1_desc <= descriptor;
    p1_header <= header;
  end

  // context state files, 64 bits each
  logic [191:0] file_read;
  logic state_write_p2;

  for (genvar f = 0; f < 3; f++) begin : g_state_file
    rsc_regfile_128x64 state_file (
      .clk(clk),
      .rd_en(slot & issue_valid & issue_in_range),
      .rd_addr(7'(issue_ctx[CTX_W-1:0])),
      .rd_data(file_read[64 * f +: 64]),
      .wr_en(state_write_p2),
      .wr_addr(7'(bypass_ctx)),
      .wr_data(bypass_state[64 * f +: 64])
    );
  end

  // decide (b cycles)
  ctx_state_t file_state;
  ctx_state_t state;
  logic seq_match;
  logic entry_free;

  assign file_state = file_read;
  assign state = p1_hit ? bypass_state : file_state;
  assign seq_match = p1_hit ? p1_seq_match_bypass : (p1_seq == file_state.next_seq);
  assign entry_free = emit_free > (emit_push ? 3'd1 : 3'd0);

  logic commit;
  logic hold;
  logic state_write;
  logic push;
  emit_kind_t push_kind;
  logic push_own_desc;
  logic [2:0] push_beats;
  ctx_state_t next_state;
  ctx_state_t snapshot;
  logic next_open;
  logic next_template_valid;
  logic next_suspect;
  logic opened;
  logic closed;
  logic append_valid;
  logic [3:0] append_index;
  logic segment_done;
  logic aggregate_done;
  logic pass_done;
  logic oos_close_done;
  logic rebind_done;

  rsc_validator validator (
    .op_valid(p1_valid & phase_b),
    .op_flush(p1_flush),
    .in_range(p1_in_range),
    .coalesce_enable(cfg.coalesce_enable),
    .entry_free(entry_free),
    .state(state),
    .open(p1_open),
    .template_valid(p1_template_valid),
    .suspect(p1_suspect),
    .seq_match(seq_match),
    .coalescable(p1_coalescable),
    .new_flow(p1_new_flow),
    .psh(p1_psh),
    .tuple_tag(p1_tag),
    .payload_len(p1_len),
    .payload_csum(p1_csum),
    .next_seq(p1_next_seq),
    .ack(p1_ack),
    .tsval(p1_tsval),
    .tsecr(p1_tsecr),
    .window(p1_window),
    .byte_room(p1_byte_room),
    .byte_room_negative(p1_byte_room_negative),
    .closes_alone(p1_closes_alone),
    .count_limit(p1_count_limit),
    .commit(commit),
    .hold(hold),
    .state_write(state_write),
    .push(push),
    .push_kind(push_kind),
    .push_own_desc(push_own_desc),
    .push_beats(push_beats),
    .next_state(next_state),
    .snapshot(snapshot),
    .next_open(next_open),
    .next_template_valid(next_template_valid),
    .next_suspect(next_suspect),
    .opened(opened),
    .closed(closed),
    .append_valid(append_valid),
    .append_index(append_index),
    .segment_done(segment_done),
    .aggregate_done(aggregate_done),
    .pass_done(pass_done),
    .oos_close_done(oos_close_done),
    .rebind_done(rebind_done)
  );

  // p2 registers, live for the a cycle after the decision
  logic decide;
  logic push_p2;
  emit_kind_t kind_p2;
  logic own_desc_p2;
  logic opened_p2;
  logic closed_p2;
  logic append_p2;
  logic [3:0] append_index_p2;
  ctx_state_t snapshot_p2;
  logic bypass_clk;
  logic snapshot_clk;

  assign decide = phase_b & p1_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      p1_hold <= 1'b0;
      state_write_p2 <= 1'b0;
      push_p2 <= 1'b0;
      kind_p2 <= EMIT_AGGREGATE;
      own_desc_p2 <= 1'b0;
      p2_beats <= '0;
      opened_p2 <= 1'b0;
      closed_p2 <= 1'b0;
      append_p2 <= 1'b0;
      append_index_p2 <= '0;
      events <= '0;
      bypass_valid <= 1'b0;
      bypass_open <= 1'b0;
      bypass_template_valid <= 1'b0;
      bypass_suspect <= 1'b0;
      bypass_ctx <= '0;
    end else if (phase_b) begin
      p1_hold <= hold;
      state_write_p2 <= state_write;
      push_p2 <= commit & push;
      kind_p2 <= push_kind;
      own_desc_p2 <= push_own_desc;
      p2_beats <= push_beats;
      opened_p2 <= opened;
      closed_p2 <= closed;
      append_p2 <= commit & append_valid;
      append_index_p2 <= append_index;
      events.segment <= segment_done;
      events.aggregate <= aggregate_done;
      events.pass <= pass_done;
      events.oos_close <= oos_close_done;
      events.rebind <= rebind_done;
      if (decide & p1_in_range) begin
        bypass_valid <= state_write;
        bypass_ctx <= p1_ctx[CTX_W-1:0];
        bypass_open <= next_open;
        bypass_template_valid <= next_template_valid;
        bypass_suspect <= next_suspect;
      end
    end else begin
      state_write_p2 <= 1'b0;
      push_p2 <= 1'b0;
      append_p2 <= 1'b0;
      events <= '0;
      // the mark reaches the flops behind the bypass too
      if (fifo_pop & head.resync) bypass_suspect <= 1'b1;
    end
  end

  rsc_clock_gate bypass_gate (
    .clk(clk),
    .enable(decide & p1_in_range),
    .test_en(test_en),
    .gclk(bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    bypass_state <= next_state;
  end

  rsc_clock_gate snapshot_gate (
    .clk(clk),
    .enable(decide & push),
    .test_en(test_en),
    .gclk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_p2 <= snapshot;
  end

  // commit (a cycles)
  assign emit_push = push_p2;

  always_comb begin
    emit_req.kind = kind_p2;
    emit_req.ctx = p1_ctx;
    emit_req.state = snapshot_p2;
    emit_req.own_desc_valid = own_desc_p2;
    emit_req.own_desc = p1_desc;
    emit_req.layout = layout_code(p1_layout_class);
    if (kind_p2 == EMIT_PASS) emit_req.layout.hdr_len = p1_fifo_hdr_len;
    emit_req.header = p1_header;
  end

  // egress work queued ahead, in cycles, as if m_axis_tready stays high
  // a template write sends no beat, and its two port cycles overlap the beats of earlier packets
  logic [6:0] wait_after_push;

  assign wait_after_push = ((egress_wait > 6'(PUSH_TO_BEAT)) ? 7'(egress_wait) : 7'(PUSH_TO_BEAT)) + 7'(p2_beats) - 7'd1;

  always_ff @(posedge clk) begin
    if (reset) egress_wait <= '0;
    else if (push_p2 && (kind_p2 != EMIT_TEMPLATE)) egress_wait <= (wait_after_push > 7'd63) ? 6'd63 : wait_after_push[5:0];
    else if (egress_wait != '0) egress_wait <= egress_wait - 6'd1;
  end

  rsc_flush_scheduler scheduler (
    .clk(clk),
    .reset(reset),
    .test_en(test_en),
    .age_limit(cfg.age_limit),
    .flush_cmd_valid(flush_cmd_valid),
    .flush_cmd_all(flush_cmd_all),
    .flush_cmd_ctx(flush_cmd_ctx),
    .lookup_ctx(issue_ctx[CTX_W-1:0]),
    .lookup_open(lookup_open),
    .lookup_template_valid(lookup_template_valid),
    .lookup_suspect(lookup_suspect),
    .head_ctx(head_ctx[CTX_W-1:0]),
    .head_open(head_lookup_open),
    .decide_valid(state_write),
    .decide_ctx(p1_ctx[CTX_W-1:0]),
    .decide_change(opened | closed),
    .update_valid(state_write_p2),
    .update_ctx(bypass_ctx),
    .update_open(bypass_open),
    .update_template_valid(bypass_template_valid),
    .update_suspect(bypass_suspect),
    .update_opened(opened_p2),
    .update_closed(closed_p2),
    .resync_mark(fifo_pop & head.resync),
    .slot(slot),
    .flush_take(inject),
    .flush_valid(flush_valid),
    .flush_ctx(flush_ctx),
    .flush_urgent(flush_urgent),
    .flush_pending_any(flush_pending_any),
    .open_count(open_count)
  );

  rsc_descriptor_store descriptors (
    .clk(clk),
    .reset(reset),
    .test_en(test_en),
    .phase_b(phase_b),
    .append_valid(append_p2),
    .append_ctx(p1_ctx[6:0]),
    .append_index(append_index_p2),
    .append_desc(p1_desc),
    .desc_rd_req(desc_rd_req),
    .desc_rd_ctx(desc_rd_ctx),
    .desc_rd_row(desc_rd_row),
    .desc_rd_tag(desc_rd_tag),
    .desc_rd_valid(desc_rd_valid),
    .desc_rd_tag_out(desc_rd_tag_out),
    .desc_rd_row_out(desc_rd_row_out),
    .desc_rd_data(desc_rd_data)
  );

endmodule
