module rsc_tb_scoreboard
  import rsc_tb_pkg::*;
(
  input logic core_clk,
  input logic loaded
);

  int expected_queue [256][$];
  int aggregates_seen = 0;
  int unforced_closes = 0;
  int last_op [256];
  int crowd_ctx = -1;
  real crowd_ns = 0.0;

  typedef int int_16_t [16];

  function automatic string ids_text(int_16_t ids, int count);
    string text;
    text = "";
    for (int i = 0; i < count; i++) begin
      text = {text, $sformatf(" %0d", ids[i])};
    end
    return text;
  endfunction

  function automatic string ctx_list(int contexts [$]);
    string text;
    text = "";
    foreach (contexts[i]) text = {text, $sformatf(" %0d", contexts[i])};
    return text;
  endfunction

  function automatic int_16_t descriptor_ids(packet_t packet);
    int_16_t ids;
    for (int i = 0; i < 16; i++) begin
      ids[i] = descriptor_op(packet.descriptor[i]);
    end
    return ids;
  endfunction

  function automatic void build_queues();
    int ctx;
    for (int i = 0; i < 256; i++) begin
      expected_queue[i].delete();
      last_op[i] = 0;
    end
    for (int i = 1; i <= expected_count; i++) begin
      ctx = int'(expected[i][7:0]);
      expected_queue[ctx].push_back(i);
    end
  endfunction

  // expected aggregate header from its segments, checksums recomputed
  function automatic logic [1023:0] aggregate_header(int ids [16], int count, logic [1023:0] seen_header);
    logic [1023:0] header;
    layout_t layout;
    int first;
    int last;
    int bytes;
    logic [15:0] payload_sum;
    logic [15:0] csum;
    first = ids[0];
    last = ids[count - 1];
    header = {256'd0, op_header(last)};
    layout = parse(header);
    header = keep_bytes(header, layout.hdr_len);
    bytes = 0;
    payload_sum = 16'd0;
    for (int i = 0; i < count; i++) begin
      csum = op_csum(ids[i]);
      if (bytes % 2 == 1) begin
        csum = {csum[7:0], csum[15:8]};
      end
      payload_sum = ones_add(payload_sum, csum);
      bytes += op_length(ids[i]);
    end
    header = put32(header, layout.l4 + 4, get32({256'd0, op_header(first)}, layout.l4 + 4));
    if (layout.ipv6) begin
      header = put16(header, layout.l3 + 4, 16'(layout.tcp_len + bytes));
    end else begin
      header = put16(header, layout.l3 + 2, 16'(layout.ip_len + layout.tcp_len + bytes));
      // the identification is the template's, which may come from an earlier aggregate
      header = put16(header, layout.l3 + 4, get16(seen_header, layout.l3 + 4));
      header = put16(header, layout.l3 + 10, ipv4_checksum(header, layout));
    end
    header = put16(header, layout.l4 + 16, tcp_checksum(header, layout, payload_sum));
    return header;
  endfunction

  function automatic void check_packet(packet_t packet);
    int ctx;
    int count;
    int hdr_len;
    bit pass;
    int ids [16];
    int id;
    bit bad;
    logic [1023:0] want;
    layout_t layout;
    int latency;
    int index;
    int want_ids [16];
    bit forced;
    int crowd_before;
    crowd_before = crowd_ctx;
    crowd_ctx = -1;
    ctx = int'(packet.tuser[7:0]);
    count = int'(packet.tuser[12:8]);
    hdr_len = int'(packet.tuser[19:13]);
    pass = packet.tuser[20];
    bad = 0;
    packets_seen++;

    // egress order across contexts, where a case asks for it
    if (order_want.size() > 0) begin
      order_seen.push_back(ctx);
      if (order_seen.size() == order_want.size()) begin
        foreach (order_want[i]) begin
          if (order_seen[i] != order_want[i]) begin
            fail($sformatf("packets left for contexts%s, expected%s", ctx_list(order_seen), ctx_list(order_want)));
            break;
          end
        end
        order_want.delete();
        order_seen.delete();
      end
    end

    if (count < 1 || count > 16) begin
      return;
    end

    // m_axis_tvalid stays high from the first to the last beat of a packet
    if (packet.gap_cycles > 0) begin
      fail($sformatf("ctx %0d: m_axis_tvalid low for %0d cycles after beat %0d of a packet of %0d descriptors%s",
                     ctx, packet.gap_cycles, packet.gap_after_beat, count, ids_text(descriptor_ids(packet), count)));
    end

    // descriptors: known, on this context, exactly once and in order
    for (int i = 0; i < count; i++) begin
      id = descriptor_op(packet.descriptor[i]);
      ids[i] = id;
      if (!is_segment(id) || op_descriptor(id) != packet.descriptor[i]) begin
        fail($sformatf("ctx %0d: unknown descriptor 0x%016x in lane %0d", ctx, packet.descriptor[i], i));
        bad = 1;
        continue;
      end
      if (op_ctx(id) != ctx) begin
        fail($sformatf("ctx %0d: descriptor of segment %0d, which was sent on ctx %0d", ctx, id, op_ctx(id)));
        bad = 1;
      end
      if (op_beats(id) != 2) begin
        fail($sformatf("ctx %0d: segment %0d left although its transfer had %0d beats", ctx, id, op_beats(id)));
        bad = 1;
      end
      if (seen[id]) begin
        fail($sformatf("ctx %0d: segment %0d left twice", ctx, id));
        bad = 1;
      end else if (id < last_op[ctx]) begin
        fail($sformatf("ctx %0d: segment %0d left after segment %0d", ctx, id, last_op[ctx]));
        bad = 1;
      end
      seen[id] = 1;
      left_ns[id] = packet.first_ns;
      if (id > last_op[ctx]) begin
        last_op[ctx] = id;
      end
    end
    if (bad) begin
      return;
    end

    if (pass) begin
      // pass-through: the header as received
      if (count != 1) begin
        fail($sformatf("ctx %0d: pass-through packet with %0d descriptors", ctx, count));
      end
      if (hdr_len != op_hdr_len(ids[0])) begin
        fail($sformatf("ctx %0d: pass-through of segment %0d has header length %0d, sent %0d", ctx, ids[0],
                       hdr_len, op_hdr_len(ids[0])));
      end
      want = keep_bytes({256'd0, op_header(ids[0])}, op_hdr_len(ids[0]));
      if (packet.header != want) begin
        fail($sformatf("ctx %0d: pass-through header of segment %0d differs from the header sent", ctx, ids[0]));
      end
    end else begin
      // aggregate: coalescable, contiguous, rewritten with valid checksums
      for (int i = 0; i < count; i++) begin
        if (!op_flag(ids[i], SEG_MAY_COALESCE)) begin
          fail($sformatf("ctx %0d: segment %0d cannot coalesce but left in an aggregate", ctx, ids[i]));
        end
        if (i > 0 && get32({256'd0, op_header(ids[i])}, parse({256'd0, op_header(ids[i])}).l4 + 4) !=
            get32({256'd0, op_header(ids[i-1])}, parse({256'd0, op_header(ids[i-1])}).l4 + 4) +
            32'(op_length(ids[i-1]))) begin
          fail($sformatf("ctx %0d: segment %0d does not follow segment %0d in sequence", ctx, ids[i], ids[i-1]));
        end
      end
      aggregates_seen++;
      forced = op_flag(ids[count - 1], SEG_FORCES_FLUSH);
      if (verbose && ctx >= age_floor_first && ctx <= age_floor_last) begin
        $display("age: ctx %0d, %0d segments, left %0d cycles after the first%s", ctx, count,
                 core_edges(packet.first_ns) - core_edges(accept_ns[ids[0]]), forced ? ", forced" : "");
      end
      if (ctx >= age_floor_first && ctx <= age_floor_last && age_ceiling_cycles > 0 &&
          core_edges(packet.first_ns) - core_edges(accept_ns[ids[0]]) > age_ceiling_cycles) begin
        fail($sformatf("ctx %0d: aggregate of segments%s left %0d cycles after its first segment, later than %0d",
                       ctx, ids_text(ids, count), core_edges(packet.first_ns) - core_edges(accept_ns[ids[0]]),
                       age_ceiling_cycles));
      end

      // a flush of another context right behind a forced flush that needs both descriptor rows
      if (forced && count > 8) begin
        crowd_ctx = ctx;
        crowd_ns = packet.first_ns;
      end
      if (!forced && !op_flag(ids[count - 1], SEG_CLOSED_BY_NEXT) && crowd_before >= 0 && ctx != crowd_before &&
          core_edges(packet.first_ns) - core_edges(crowd_ns) <= CROWD_WINDOW_CYCLES) begin
        crowded_flushes++;
        if (verbose) $display("crowded: ctx %0d flushed behind the forced flush of ctx %0d", ctx, crowd_before);
      end

      if (!forced) begin
        unforced_closes++;
        if (ctx >= flush_check_first && ctx <= flush_check_last && !op_flag(ids[count - 1], SEG_CLOSED_BY_NEXT) &&
            accept_ns[ids[0]] > flush_command_ns[ctx]) begin
          fail($sformatf("ctx %0d: aggregate of segments%s, opened after the last FLUSH naming it, was flushed", ctx,
                         ids_text(ids, count)));
        end
        if (ctx >= age_floor_first && ctx <= age_floor_last && !op_flag(ids[count - 1], SEG_CLOSED_BY_NEXT) &&
            core_edges(packet.first_ns) - core_edges(accept_ns[ids[0]]) < age_floor_cycles) begin
          fail($sformatf("ctx %0d: aggregate of segments%s closed by a flush %0d cycles after its first segment",
                         ctx, ids_text(ids, count), core_edges(packet.first_ns) - core_edges(accept_ns[ids[0]])));
        end
      end
      want = aggregate_header(ids, count, packet.header);
      layout = parse(want);
      if (hdr_len != layout.hdr_len) begin
        fail($sformatf("ctx %0d: aggregate header length %0d, expected %0d", ctx, hdr_len, layout.hdr_len));
      end
      if (packet.header != want) begin
        fail($sformatf("ctx %0d: aggregate header of segments%s differs\n  seen %0x\n  want %0x", ctx,
                       ids_text(ids, count), packet.header[767:0], want[767:0]));
      end

      // Forced flush latency. The pop is taken as the cycle that starts at the second core_clk edge after
      // the mac_clk edge accepting the closing segment's second beat, the earliest that the FIFO crossing
      // allows, and the cycle count ends with the cycle in which the first header beat is taken.
      if (forced && accept_ns[ids[count - 1]] > 0.0) begin
        latency = core_edges(packet.first_ns) - core_edges(accept_ns[ids[count - 1]]) - 3;
        flush_latency_count++;
        if (verbose) begin
          $display("latency %0d: ctx %0d, segments%s, accepted %0.3f, first beat %0.3f", latency, ctx,
                   ids_text(ids, count), accept_ns[ids[count - 1]], packet.first_ns);
        end
        if (latency > flush_latency_max) begin
          flush_latency_max = latency;
          flush_latency_worst = $sformatf("ctx %0d, %0d descriptors, closing segment %0d accepted at %0.3f ns", ctx,
                                          count, ids[count - 1], accept_ns[ids[count - 1]]);
        end
      end
    end

    // exact comparison with the reference model
    if (exact_mask[ctx]) begin
      if (expected_queue[ctx].size() == 0) begin
        fail($sformatf("ctx %0d: unexpected packet of segments%s", ctx, ids_text(ids, count)));
        return;
      end
      index = expected_queue[ctx].pop_front();
      for (int i = 0; i < 16; i++) begin
        want_ids[i] = int'(expected[index][800 + 16*i +: 16]);
      end
      if (packet.tuser != expected[index][31:0]) begin
        fail($sformatf("ctx %0d: tuser 0x%08x, model 0x%08x (segments%s, model%s)", ctx, packet.tuser,
                       expected[index][31:0], ids_text(ids, count), ids_text(want_ids, int'(expected[index][12:8]))));
      end else begin
        for (int i = 0; i < count; i++) begin
          if (ids[i] != want_ids[i]) begin
            fail($sformatf("ctx %0d: segments%s, model%s", ctx, ids_text(ids, count), ids_text(want_ids, count)));
            break;
          end
        end
      end
      if (packet.header != {256'd0, expected[index][799:32]}) begin
        fail($sformatf("ctx %0d: header of segments%s differs from the model\n  seen %0x\n  want %0x", ctx,
                       ids_text(ids, count), packet.header[767:0], expected[index][799:32]));
      end
    end
  endfunction

  initial begin
    wait (loaded);
    build_queues();
    forever begin
      @(posedge core_clk);
      while (packets.size() > 0) begin
        check_packet(packets.pop_front());
      end
    end
  end

endmodule
