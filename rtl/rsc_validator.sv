module rsc_validator
  import rsc_pkg::*;
(
  input  logic             op_valid,
  input  logic             op_flush,
  input  logic             in_range,
  input  logic             coalesce_enable,
  input  logic             entry_free,

  // context as selected from the state files or the bypass
  input  ctx_state_t       state,
  input  logic             open,
  input  logic             template_valid,
  input  logic             suspect,
  input  logic             seq_match,

  // segment terms prepared at issue
  input  logic             coalescable,
  input  logic             new_flow,
  input  logic             psh,
  input  logic [9:0]       tuple_tag,
  input  logic [15:0]      payload_len,
  input  logic [15:0]      payload_csum,
  input  logic [31:0]      next_seq,
  input  logic [31:0]      ack,
  input  logic [31:0]      tsval,
  input  logic [31:0]      tsecr,
  input  logic [15:0]      window,
  input  logic [15:0]      byte_room,
  input  logic             byte_room_negative,
  input  logic             closes_alone,
  input  logic [4:0]       count_limit,

  // commit control
  output logic             commit,
  output logic             hold,
  output logic             state_write,
  output logic             push,
  output emit_kind_t       push_kind,
  output logic             push_own_desc,
  output logic [2:0]       push_beats,

  // next values
  output ctx_state_t       next_state,
  output ctx_state_t       snapshot,
  output logic             next_open,
  output logic             next_template_valid,
  output logic             next_suspect,
  output logic             opened,
  output logic             closed,
  output logic             append_valid,
  output logic [3:0]       append_index,

  // events
  output logic             segment_done,
  output logic             aggregate_done,
  output logic             pass_done,
  output logic             oos_close_done,
  output logic             rebind_done
);

  // kogge-stone prefix over 16 bits: group generate of bits 15..0, then group propagate of bits 14..0
  function automatic logic [30:0] prefix16(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] g;
    logic [15:0] p;
    logic [15:0] g_next;
    logic [15:0] p_next;
    g = a & b;
    p = a ^ b;
    for (int d = 1; d < 16; d = d * 2) begin
      g_next = g;
      p_next = p;
      for (int i = d; i < 16; i++) begin
        g_next[i] = g[i] | (p[i] & g[i-d]);
        p_next[i] = p[i] & p[i-d];
      end
      g = g_next;
      p = p_next;
    end
    return {g, p[14:0]};
  endfunction

  // the helpers below use only part of the prefix
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [15:0] sum16(input logic [15:0] a, input logic [15:0] b);
    logic [30:0] prefix;
    prefix = prefix16(a, b);
    return (a ^ b) ^ {prefix[29:15], 1'b0};
  endfunction

  function automatic logic above16(input logic [15:0] a, input logic [15:0] b);
    logic [30:0] prefix;
    prefix = prefix16(a, ~b);
    return prefix[30];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // one's complement sum, the carry out wrapped into every position at once
  function automatic logic [15:0] fold16(input logic [15:0] a, input logic [15:0] b);
    logic [30:0] prefix;
    logic [15:0] carry;
    prefix = prefix16(a, b);
    carry = {prefix[29:15] | (prefix[14:0] & {15{prefix[30]}}), prefix[30]};
    return (a ^ b) ^ carry;
  endfunction

  logic bytes_over;
  logic bytes_reach;
  logic [15:0] bytes_sum;
  logic [15:0] csum_in;
  logic [15:0] csum_sum;
  logic [4:0] count_sum;

  // byte limit against the room left by this segment
  assign bytes_over = byte_room_negative | above16(state.payload_bytes, byte_room);
  assign bytes_reach = ~byte_room_negative & (state.payload_bytes == byte_room);

  assign bytes_sum = sum16(state.payload_bytes, payload_len);

  // payload checksum, swapped after an odd byte count
  assign csum_in = state.payload_bytes[0] ? {payload_csum[7:0], payload_csum[15:8]} : payload_csum;
  assign csum_sum = fold16(state.payload_csum, csum_in);

  assign count_sum = state.seg_count + 5'd1;

  // decision
  logic tag_differs;
  logic rebind;
  logic pass_cause;
  logic out_of_sequence;
  logic starts_new;
  logic will_pass;
  logic count_reach;
  logic in_sequence_append;
  logic ends_here;
  logic takes_segment;
  logic segment_op;
  logic flush_op;
  logic aggregate_open;
  logic close_first;
  logic pass;
  logic close_open;
  logic append_close;
  logic append;
  logic open_new;
  logic flush_close;

  assign segment_op = op_valid & ~op_flush;
  assign flush_op = op_valid & op_flush;
  assign aggregate_open = in_range & open;

  assign tag_differs = template_valid & (state.tuple_tag != tuple_tag);
  assign rebind = new_flow | suspect | tag_differs;
  assign pass_cause = ~in_range | ~coalesce_enable | ~coalescable | rebind;
  assign out_of_sequence = ~seq_match;
  assign starts_new = ~aggregate_open | out_of_sequence | bytes_over;
  assign will_pass = pass_cause | (starts_new & closes_alone);
  assign count_reach = state.seg_count >= count_limit;
  assign ends_here = psh | count_reach | bytes_reach;

  assign close_first = segment_op & aggregate_open & will_pass;
  assign pass = segment_op & ~aggregate_open & will_pass;
  assign close_open = segment_op & aggregate_open & ~will_pass & (out_of_sequence | bytes_over);
  assign in_sequence_append = segment_op & aggregate_open & ~will_pass & ~out_of_sequence & ~bytes_over;
  assign append_close = in_sequence_append & ends_here;
  assign append = in_sequence_append & ~ends_here;
  assign open_new = segment_op & ~aggregate_open & ~will_pass;
  assign flush_close = flush_op & aggregate_open;

  // entries and stall
  logic template_write;
  logic aggregate_out;
  logic many_descriptors;

  assign template_write = open_new & ~template_valid;
  assign aggregate_out = close_first | close_open | append_close | flush_close;
  assign push = aggregate_out | pass | template_write;
  assign commit = op_valid & ~(push & ~entry_free);
  assign hold = op_valid & ((push & ~entry_free) | close_first);
  assign state_write = commit & in_range;

  always_comb begin
    push_kind = EMIT_AGGREGATE;
    if (pass) push_kind = EMIT_PASS;
    if (template_write) push_kind = EMIT_TEMPLATE;
  end

  assign push_own_desc = pass | append_close;

  // two header beats and one beat per eight descriptors; a template write holds the rewriter for two rows
  assign many_descriptors = append_close ? (state.seg_count >= 5'd8) : (state.seg_count >= 5'd9);
  always_comb begin
    push_beats = 3'd3;
    if (aggregate_out & many_descriptors) push_beats = 3'd4;
    if (template_write) push_beats = 3'd2;
  end

  // next state
  ctx_state_t from_segment;

  assign takes_segment = segment_op & ~will_pass;

  always_comb begin
    from_segment.next_seq = next_seq;
    from_segment.last_ack = ack;
    from_segment.last_tsval = tsval;
    from_segment.last_tsecr = tsecr;
    from_segment.last_window = window;
    from_segment.psh = psh;
    from_segment.tuple_tag = tuple_tag;
    from_segment.payload_bytes = starts_new ? payload_len : bytes_sum;
    from_segment.payload_csum = starts_new ? payload_csum : csum_sum;
    from_segment.seg_count = starts_new ? 5'd1 : count_sum;
  end

  assign next_state = takes_segment ? from_segment : state;
  assign snapshot = (aggregate_open & (op_flush | will_pass | starts_new)) ? state : from_segment;

  assign next_open = open_new | close_open | append;
  assign next_template_valid = (template_valid | open_new) & ~(pass & rebind);
  assign next_suspect = suspect & (op_flush | close_first);
  assign opened = open_new | close_open;
  assign closed = aggregate_out;
  assign append_valid = open_new | close_open | append;
  assign append_index = starts_new ? 4'd0 : state.seg_count[3:0];

  // events
  assign segment_done = commit & segment_op & ~close_first;
  assign aggregate_done = commit & aggregate_out;
  assign pass_done = commit & pass;
  assign oos_close_done = commit & (close_first | close_open) & out_of_sequence & ~pass_cause;
  assign rebind_done = commit & pass & in_range & rebind;

endmodule
