module rsc_header_rewriter
  import rsc_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic test_en,

  input  logic rw_valid,
  output logic rw_ready,
  input  logic [2:0] rw_entry,
  input  emit_kind_t rw_kind,
  input  logic [7:0] rw_ctx,
  input  ctx_state_t rw_state,
  input  layout_t rw_layout,
  input  logic [HDR_W-1:0] rw_header,
  output logic rw_done,
  output logic [2:0] rw_done_entry,

  output logic eg_valid,
  input  logic eg_ready,
  output logic [HDR_W-1:0] eg_header,
  output logic [7:0] eg_ctx,
  output logic [4:0] eg_count,
  output logic [6:0] eg_hdr_len,
  output logic eg_pass,
  output logic [2:0] eg_entry
);

  // stage split, for an entry taken from the emit buffer in cycle t (the cycle after its push):
  //   t    read template row 2c+1, or write row 2c of a template
  //   S1   row 2c+1 arrives, read row 2c (or write row 2c+1), sequence number, state checksum words
  //   S2   row 2c arrives, layout, lengths, checksum of template bytes 48 to 89
  //   S3   field substitution, checksums of template bytes 0 to 47 and of the IPv4 header
  //   S4   end-around carry adds, checksum insertion, header offered to the egress
  // a row that arrives while its stage is stalled is kept in that stage, because the macro
  // drives valid data for one cycle only

  localparam int ROW_BITS = HDR_W / 2;
  localparam int ROW_BYTES = HDR_BYTES / 2;
  localparam int LAYOUT_BITS = $bits(layout_t);
  localparam int LAYOUT_BYTE = HDR_BYTES - LAYOUT_BITS / 8;
  localparam int CODES = 8;
  localparam logic [7:0] PROTOCOL_TCP = 8'd6;

  // header positions for a layout code {vlan, ipv6, has_ts}
  function automatic int l3_offset(input int code);
    return ((code & 4) != 0) ? 18 : 14;
  endfunction

  function automatic int l4_offset(input int code);
    return l3_offset(code) + (((code & 2) != 0) ? 40 : 20);
  endfunction

  // template bytes that enter the TCP checksum unchanged
  function automatic logic [HDR_BYTES-1:0] tcp_sum_mask(input int code);
    logic [HDR_BYTES-1:0] mask;
    int l3;
    int l4;
    mask = '0;
    l3 = l3_offset(code);
    l4 = l4_offset(code);
    if ((code & 2) != 0) begin
      for (int b = 8; b < 40; b++)
        mask[l3 + b] = 1'b1;
    end else begin
      for (int b = 12; b < 20; b++)
        mask[l3 + b] = 1'b1;
    end
    for (int b = 0; b < 4; b++)
      mask[l4 + b] = 1'b1;
    mask[l4 + 12] = 1'b1;
    mask[l4 + 18] = 1'b1;
    mask[l4 + 19] = 1'b1;
    if ((code & 1) != 0) begin
      for (int b = 20; b < 24; b++)
        mask[l4 + b] = 1'b1;
    end
    return mask;
  endfunction

  // template bytes that enter the IPv4 header checksum unchanged
  function automatic logic [HDR_BYTES-1:0] ip_sum_mask(input int code);
    logic [HDR_BYTES-1:0] mask;
    int l3;
    mask = '0;
    l3 = l3_offset(code);
    if ((code & 2) == 0) begin
      mask[l3] = 1'b1;
      mask[l3 + 1] = 1'b1;
      for (int b = 4; b < 10; b++)
        mask[l3 + b] = 1'b1;
      for (int b = 12; b < 20; b++)
        mask[l3 + b] = 1'b1;
    end
    return mask;
  endfunction

  function automatic logic [HDR_BYTES-1:0] mask_union(input int ip);
    logic [HDR_BYTES-1:0] mask;
    mask = '0;
    for (int code = 0; code < CODES; code++)
      mask = mask | ((ip != 0) ? ip_sum_mask(code) : tcp_sum_mask(code));
    return mask;
  endfunction

  localparam logic [HDR_BYTES-1:0] TCP_UNION = mask_union(0);
  localparam logic [HDR_BYTES-1:0] IP_UNION = mask_union(1);

  // checksum words that some layout uses, counted and listed per byte range
  function automatic int word_count(input logic [HDR_BYTES-1:0] used, input int first, input int last);
    int count;
    count = 0;
    for (int w = first / 2; w < last / 2; w++)
      if (used[2 * w] || used[2 * w + 1])
        count++;
    return count;
  endfunction

  function automatic int word_at(input logic [HDR_BYTES-1:0] used, input int first, input int last, input int index);
    int count;
    int found;
    count = 0;
    found = first / 2;
    for (int w = first / 2; w < last / 2; w++) begin
      if (used[2 * w] || used[2 * w + 1]) begin
        if (count == index)
          found = w;
        count++;
      end
    end
    return found;
  endfunction

  // carry-save trees in one's complement: the carry leaving bit 15 re-enters at bit 0
  function automatic int tree_width(input int operands, input int level);
    int width;
    width = operands;
    for (int l = 0; l < level; l++)
      width = 2 * (width / 3) + width % 3;
    return width;
  endfunction

  function automatic int tree_depth(input int operands);
    int depth;
    int width;
    depth = 0;
    width = operands;
    while (width > 2) begin
      width = 2 * (width / 3) + width % 3;
      depth++;
    end
    return depth;
  endfunction

  function automatic logic [15:0] end_around_add(input logic [15:0] a, input logic [15:0] b);
    logic [16:0] sum;
    logic [15:0] sum_plus_one;
    sum = {1'b0, a} + {1'b0, b};
    sum_plus_one = a + b + 16'd1;
    return sum[16] ? sum_plus_one : sum[15:0];
  endfunction

  function automatic logic [15:0] get16(input logic [HDR_W-1:0] header, input int b);
    return {header[8*b +: 8], header[8*(b+1) +: 8]};
  endfunction

  function automatic logic [HDR_W-1:0] put16(input logic [HDR_W-1:0] header, input int b, input logic [15:0] value);
    logic [HDR_W-1:0] result;
    result = header;
    result[8*b +: 8] = value[15:8];
    result[8*(b+1) +: 8] = value[7:0];
    return result;
  endfunction

  function automatic logic [HDR_W-1:0] put32(input logic [HDR_W-1:0] header, input int b, input logic [31:0] value);
    return put16(put16(header, b, value[31:16]), b + 2, value[15:0]);
  endfunction

  function automatic logic [15:0] masked_word(input logic [HDR_W-1:0] header, input logic [HDR_BYTES-1:0] mask, input int w);
    return get16(header, 2 * w) & {{8{mask[2*w]}}, {8{mask[2*w+1]}}};
  endfunction

  localparam int ROW1_WORDS = word_count(TCP_UNION, ROW_BYTES, LAYOUT_BYTE);
  localparam int ROW0_WORDS = word_count(TCP_UNION, 0, ROW_BYTES);
  localparam int IP_WORDS = word_count(IP_UNION, 0, ROW_BYTES);

  // trees: state words, timestamps, row 1, row 0, IPv4 header
  localparam int TREES = 5;
  localparam int STATE_TREE = 0;
  localparam int TS_TREE = 1;
  localparam int ROW1_TREE = 2;
  localparam int ROW0_TREE = 3;
  localparam int IP_TREE = 4;

  function automatic int tree_operands(input int tree);
    case (tree)
      STATE_TREE: return 7;
      TS_TREE: return 4;
      ROW1_TREE: return ROW1_WORDS + 6;
      ROW0_TREE: return ROW0_WORDS + 2;
      default: return IP_WORDS + 1;
    endcase
  endfunction

  localparam int MAX_OPERANDS = 32;

  logic [15:0] tree_input [TREES][MAX_OPERANDS];
  logic [31:0] tree_sum [TREES];

  for (genvar t = 0; t < TREES; t++) begin : g_tree
    localparam int OPERANDS = tree_operands(t);
    localparam int DEPTH = tree_depth(OPERANDS);

    for (genvar level = 0; level <= DEPTH; level++) begin : g_level
      localparam int WIDTH = tree_width(OPERANDS, level);
      logic [15:0] node [WIDTH];

      if (level == 0) begin : g_input
        for (genvar k = 0; k < WIDTH; k++) begin : g_operand
          assign node[k] = tree_input[t][k];
        end
      end else begin : g_compress
        localparam int PREVIOUS = tree_width(OPERANDS, level - 1);
        localparam int GROUPS = PREVIOUS / 3;

        for (genvar g = 0; g < GROUPS; g++) begin : g_group
          logic [15:0] a;
          logic [15:0] b;
          logic [15:0] c;
          logic [15:0] carry;
          assign a = g_level[level-1].node[3*g];
          assign b = g_level[level-1].node[3*g+1];
          assign c = g_level[level-1].node[3*g+2];
          assign carry = (a & b) | (a & c) | (b & c);
          assign node[2*g] = a ^ b ^ c;
          assign node[2*g+1] = {carry[14:0], carry[15]};
        end

        for (genvar r = 0; r < PREVIOUS % 3; r++) begin : g_pass
          assign node[2*GROUPS+r] = g_level[level-1].node[3*GROUPS+r];
        end
      end
    end

    assign tree_sum[t] = {g_level[DEPTH].node[1], g_level[DEPTH].node[0]};
  end

  // template port
  logic tpl_ce;
  logic tpl_we;
  logic [CTX_W-1:0] tpl_ctx;
  logic tpl_row;
  logic [ROW_BITS-1:0] tpl_wdata;
  logic [ROW_BITS-1:0] tpl_rdata;

  rsc_template_store u_template_store (
    .clk(clk),
    .tpl_ce(tpl_ce),
    .tpl_we(tpl_we),
    .tpl_ctx(tpl_ctx),
    .tpl_row(tpl_row),
    .tpl_wdata(tpl_wdata),
    .tpl_rdata(tpl_rdata)
  );

  // stage control
  logic s1_valid;
  logic s1_fresh;
  emit_kind_t s1_kind;
  logic s2_valid;
  logic s2_fresh;
  logic s2_pass;
  logic s3_valid;
  logic s3_pass;
  logic s4_valid;
  logic s4_pass;

  logic s1_advance;
  logic s2_advance;
  logic s3_advance;
  logic s2_open;
  logic s3_open;
  logic s4_open;
  logic take;
  logic take_port;
  logic s1_port;

  assign s4_open = !s4_valid || eg_ready;
  assign s3_advance = s3_valid && s4_open;
  assign s3_open = !s3_valid || s4_open;
  assign s2_advance = s2_valid && s3_open;
  assign s2_open = !s2_valid || s3_open;
  assign s1_advance = s1_valid && ((s1_kind == EMIT_TEMPLATE) || s2_open);
  assign s1_port = s1_advance && (s1_kind != EMIT_PASS);

  // the port serves one access a cycle, and an entry in S1 goes first
  assign take_port = rw_kind != EMIT_PASS;
  assign rw_ready = (!s1_valid || s1_advance) && !(take_port && s1_port);
  assign take = rw_valid && rw_ready;

  assign rw_done = s1_valid && (s1_kind == EMIT_TEMPLATE);

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
      s1_fresh <= 1'b0;
      s1_kind <= EMIT_PASS;
      s2_valid <= 1'b0;
      s2_fresh <= 1'b0;
      s2_pass <= 1'b0;
      s3_valid <= 1'b0;
      s3_pass <= 1'b0;
      s4_valid <= 1'b0;
      s4_pass <= 1'b0;
    end else begin
      if (take) begin
        s1_valid <= 1'b1;
        s1_kind <= rw_kind;
      end else if (s1_advance) begin
        s1_valid <= 1'b0;
      end
      s1_fresh <= take && (rw_kind == EMIT_AGGREGATE);

      if (s1_advance && (s1_kind != EMIT_TEMPLATE)) begin
        s2_valid <= 1'b1;
        s2_pass <= s1_kind == EMIT_PASS;
      end else if (s2_advance) begin
        s2_valid <= 1'b0;
      end
      s2_fresh <= s1_advance && (s1_kind == EMIT_AGGREGATE);

      if (s2_advance) begin
        s3_valid <= 1'b1;
        s3_pass <= s2_pass;
      end else if (s3_advance) begin
        s3_valid <= 1'b0;
      end

      if (s3_advance) begin
        s4_valid <= 1'b1;
        s4_pass <= s3_pass;
      end else if (eg_ready) begin
        s4_valid <= 1'b0;
      end
    end
  end

  // S1 registers
  logic [2:0] s1_entry;
  logic [7:0] s1_ctx;
  ctx_state_t s1_state;
  layout_t s1_layout;
  logic [ROW_BITS-1:0] s1_low;
  logic [ROW_BITS-1:0] s1_high;
  logic s1_meta_gclk;
  logic s1_low_gclk;
  logic s1_high_gclk;
  logic s1_capture;

  assign s1_capture = s1_fresh && !s1_advance;

  rsc_clock_gate u_s1_meta_gate (.clk(clk), .enable(take), .test_en(test_en), .gclk(s1_meta_gclk));
  rsc_clock_gate u_s1_low_gate (.clk(clk), .enable(take && rw_kind == EMIT_PASS), .test_en(test_en), .gclk(s1_low_gclk));
  rsc_clock_gate u_s1_high_gate (.clk(clk), .enable((take && rw_kind != EMIT_AGGREGATE) || s1_capture), .test_en(test_en), .gclk(s1_high_gclk));

  always_ff @(posedge s1_meta_gclk) begin
    s1_entry <= rw_entry;
    s1_ctx <= rw_ctx;
    s1_state <= rw_state;
    s1_layout <= rw_layout;
  end

  always_ff @(posedge s1_low_gclk) begin
    s1_low <= rw_header[ROW_BITS-1:0];
  end

  always_ff @(posedge s1_high_gclk) begin
    s1_high <= s1_capture ? tpl_rdata : rw_header[HDR_W-1:ROW_BITS];
  end

  assign rw_done_entry = s1_entry;

  // template port schedule
  // The write data is chosen from S1's own flops and not from the port grant, which waits for
  // the egress ready. A template write in S1 always takes the port, and the data of a read is unused.
  always_comb begin
    tpl_ce = 1'b0;
    tpl_we = 1'b0;
    tpl_ctx = s1_ctx[CTX_W-1:0];
    tpl_row = 1'b0;
    if (s1_valid && (s1_kind == EMIT_TEMPLATE)) begin
      tpl_wdata = {s1_layout[LAYOUT_BITS-1:0], s1_high[ROW_BITS-LAYOUT_BITS-1:0]};
    end else begin
      tpl_wdata = rw_header[ROW_BITS-1:0];
    end
    if (s1_port) begin
      tpl_ce = 1'b1;
      tpl_we = s1_kind == EMIT_TEMPLATE;
      tpl_row = s1_kind == EMIT_TEMPLATE;
    end else if (take && take_port) begin
      tpl_ce = 1'b1;
      tpl_we = rw_kind == EMIT_TEMPLATE;
      tpl_ctx = rw_ctx[CTX_W-1:0];
      tpl_row = rw_kind == EMIT_AGGREGATE;
    end
  end

  // S1 work: rewritten sequence number and the state part of the TCP checksum
  // the payload length drops out of the sum, since it lowers the sequence number and raises the
  // pseudo-header length by the same amount. Only the borrow of the subtraction is added, which
  // keeps the 32-bit subtractor off the checksum path.
  logic [31:0] s1_seq;
  logic s1_seq_wrap;
  logic [ROW_BITS-1:0] s1_row1;
  logic [4:0] s1_count;

  assign s1_seq = s1_state.next_seq - {16'd0, s1_state.payload_bytes};
  assign s1_seq_wrap = (s1_state.next_seq[31:16] == 16'd0) && (s1_state.next_seq[15:0] < s1_state.payload_bytes);
  assign s1_row1 = s1_fresh ? tpl_rdata : s1_high;
  assign s1_count = (s1_kind == EMIT_PASS) ? 5'd1 : s1_state.seg_count;

  assign tree_input[STATE_TREE][0] = s1_state.next_seq[31:16];
  assign tree_input[STATE_TREE][1] = s1_state.next_seq[15:0];
  assign tree_input[STATE_TREE][2] = s1_state.last_ack[31:16];
  assign tree_input[STATE_TREE][3] = s1_state.last_ack[15:0];
  assign tree_input[STATE_TREE][4] = s1_state.last_window;
  assign tree_input[STATE_TREE][5] = s1_state.payload_csum;
  // flags word (ACK, PSH) and the pseudo-header protocol in one operand
  assign tree_input[STATE_TREE][6] = {8'd0, 8'h10 + PROTOCOL_TCP + {4'd0, s1_state.psh, 3'd0}};

  assign tree_input[TS_TREE][0] = s1_state.last_tsval[31:16];
  assign tree_input[TS_TREE][1] = s1_state.last_tsval[15:0];
  assign tree_input[TS_TREE][2] = s1_state.last_tsecr[31:16];
  assign tree_input[TS_TREE][3] = s1_state.last_tsecr[15:0];

  // S2 registers
  logic s2_enter;
  logic s2_capture;
  logic [2:0] s2_entry;
  logic [7:0] s2_ctx;
  logic [4:0] s2_count;
  logic [6:0] s2_pass_len;
  logic [31:0] s2_seq;
  logic [31:0] s2_ack;
  logic [15:0] s2_window;
  logic s2_psh;
  logic [31:0] s2_tsval;
  logic [31:0] s2_tsecr;
  logic [15:0] s2_payload_bytes;
  logic s2_seq_wrap;
  logic [31:0] s2_state_sum;
  logic [31:0] s2_ts_sum;
  logic [ROW_BITS-1:0] s2_low;
  logic [ROW_BITS-1:0] s2_high;
  logic s2_meta_gclk;
  logic s2_low_gclk;

  assign s2_enter = s1_advance && (s1_kind != EMIT_TEMPLATE);
  assign s2_capture = s2_fresh && !s2_advance;

  rsc_clock_gate u_s2_meta_gate (.clk(clk), .enable(s2_enter), .test_en(test_en), .gclk(s2_meta_gclk));
  rsc_clock_gate u_s2_low_gate (.clk(clk), .enable((s2_enter && s1_kind == EMIT_PASS) || s2_capture), .test_en(test_en), .gclk(s2_low_gclk));

  always_ff @(posedge s2_meta_gclk) begin
    s2_entry <= s1_entry;
    s2_ctx <= s1_ctx;
    s2_count <= s1_count;
    s2_pass_len <= s1_layout.hdr_len;
    s2_seq <= s1_seq;
    s2_ack <= s1_state.last_ack;
    s2_window <= s1_state.last_window;
    s2_psh <= s1_state.psh;
    s2_tsval <= s1_state.last_tsval;
    s2_tsecr <= s1_state.last_tsecr;
    s2_payload_bytes <= s1_state.payload_bytes;
    s2_seq_wrap <= s1_seq_wrap;
    s2_state_sum <= tree_sum[STATE_TREE];
    s2_ts_sum <= tree_sum[TS_TREE];
    s2_high <= s1_row1;
  end

  always_ff @(posedge s2_low_gclk) begin
    s2_low <= s2_capture ? tpl_rdata : s1_low;
  end

  // S2 work: layout, lengths and the row 1 part of the TCP checksum
  // offsets and spare bits of the stored layout code are not needed here
  /* verilator lint_off UNUSEDSIGNAL */
  layout_t s2_layout;
  /* verilator lint_on UNUSEDSIGNAL */
  logic s2_ipv6;
  logic s2_has_ts;
  logic [6:0] s2_tcp_hdr_len;
  logic [6:0] s2_ip_hdr_len;
  logic [6:0] s2_hdr_len;
  logic [2:0] s2_code;
  logic [HDR_W-1:0] s2_view;
  logic [HDR_BYTES-1:0] s2_tcp_mask;
  logic [15:0] s2_ip_length;

  assign s2_layout = s2_high[ROW_BITS-1 -: LAYOUT_BITS];
  assign s2_ipv6 = s2_layout.ipv6;
  assign s2_has_ts = s2_layout.has_ts;
  assign s2_tcp_hdr_len = s2_layout.tcp_hdr_len;
  assign s2_ip_hdr_len = s2_layout.ip_hdr_len;
  assign s2_hdr_len = s2_layout.hdr_len;
  assign s2_code = {s2_layout.vlan, s2_ipv6, s2_has_ts};
  assign s2_view = {s2_high, {ROW_BITS{1'b0}}};
  assign s2_ip_length = s2_payload_bytes + {8'd0, {1'b0, s2_tcp_hdr_len} + (s2_ipv6 ? 8'd0 : {1'b0, s2_ip_hdr_len})};

  always_comb begin
    s2_tcp_mask = '0;
    for (int code = 0; code < CODES; code++)
      if (s2_code == 3'(code))
        s2_tcp_mask = tcp_sum_mask(code);
  end

  for (genvar k = 0; k < ROW1_WORDS; k++) begin : g_row1_word
    assign tree_input[ROW1_TREE][k] = masked_word(s2_view, s2_tcp_mask, word_at(TCP_UNION, ROW_BYTES, LAYOUT_BYTE, k));
  end

  assign tree_input[ROW1_TREE][ROW1_WORDS] = s2_state_sum[15:0];
  assign tree_input[ROW1_TREE][ROW1_WORDS+1] = s2_state_sum[31:16];
  assign tree_input[ROW1_TREE][ROW1_WORDS+2] = s2_has_ts ? s2_ts_sum[15:0] : 16'd0;
  assign tree_input[ROW1_TREE][ROW1_WORDS+3] = s2_has_ts ? s2_ts_sum[31:16] : 16'd0;
  assign tree_input[ROW1_TREE][ROW1_WORDS+4] = {9'd0, s2_tcp_hdr_len};
  assign tree_input[ROW1_TREE][ROW1_WORDS+5] = {15'd0, s2_seq_wrap};

  // S3 registers
  logic [2:0] s3_entry;
  logic [7:0] s3_ctx;
  logic [4:0] s3_count;
  logic [6:0] s3_hdr_len;
  logic [2:0] s3_code;
  logic [31:0] s3_seq;
  logic [31:0] s3_ack;
  logic [15:0] s3_window;
  logic s3_psh;
  logic [31:0] s3_tsval;
  logic [31:0] s3_tsecr;
  logic [15:0] s3_ip_length;
  logic [31:0] s3_row1_sum;
  logic [HDR_W-1:0] s3_header;
  logic s3_gclk;

  rsc_clock_gate u_s3_gate (.clk(clk), .enable(s2_advance), .test_en(test_en), .gclk(s3_gclk));

  always_ff @(posedge s3_gclk) begin
    s3_entry <= s2_entry;
    s3_ctx <= s2_ctx;
    s3_count <= s2_count;
    s3_hdr_len <= s2_pass ? s2_pass_len : s2_hdr_len;
    s3_code <= s2_code;
    s3_seq <= s2_seq;
    s3_ack <= s2_ack;
    s3_window <= s2_window;
    s3_psh <= s2_psh;
    s3_tsval <= s2_tsval;
    s3_tsecr <= s2_tsecr;
    s3_ip_length <= s2_ip_length;
    s3_row1_sum <= tree_sum[ROW1_TREE];
    s3_header <= {s2_high, (s2_fresh && !s2_pass) ? tpl_rdata : s2_low};
  end

  // S3 work: fields and the row 0 and IPv4 header checksum parts
  logic [HDR_W-1:0] s3_rewritten;
  logic [HDR_BYTES-1:0] s3_tcp_mask;
  logic [HDR_BYTES-1:0] s3_ip_mask;

  always_comb begin
    s3_rewritten = s3_header;
    s3_tcp_mask = '0;
    s3_ip_mask = '0;
    for (int code = 0; code < CODES; code++) begin
      if (s3_code == 3'(code)) begin
        s3_tcp_mask = tcp_sum_mask(code);
        s3_ip_mask = ip_sum_mask(code);
        if (!s3_pass) begin
          if ((code & 2) != 0)
            s3_rewritten = put16(s3_rewritten, l3_offset(code) + 4, s3_ip_length);
          else
            s3_rewritten = put16(s3_rewritten, l3_offset(code) + 2, s3_ip_length);
          s3_rewritten = put32(s3_rewritten, l4_offset(code) + 4, s3_seq);
          s3_rewritten = put32(s3_rewritten, l4_offset(code) + 8, s3_ack);
          s3_rewritten[8*(l4_offset(code)+13) +: 8] = {4'b0001, s3_psh, 3'b000};
          s3_rewritten = put16(s3_rewritten, l4_offset(code) + 14, s3_window);
          if ((code & 1) != 0) begin
            s3_rewritten = put32(s3_rewritten, l4_offset(code) + 24, s3_tsval);
            s3_rewritten = put32(s3_rewritten, l4_offset(code) + 28, s3_tsecr);
          end
        end
      end
    end
  end

  for (genvar k = 0; k < ROW0_WORDS; k++) begin : g_row0_word
    assign tree_input[ROW0_TREE][k] = masked_word(s3_header, s3_tcp_mask, word_at(TCP_UNION, 0, ROW_BYTES, k));
  end

  assign tree_input[ROW0_TREE][ROW0_WORDS] = s3_row1_sum[15:0];
  assign tree_input[ROW0_TREE][ROW0_WORDS+1] = s3_row1_sum[31:16];

  for (genvar k = 0; k < IP_WORDS; k++) begin : g_ip_word
    assign tree_input[IP_TREE][k] = masked_word(s3_header, s3_ip_mask, word_at(IP_UNION, 0, ROW_BYTES, k));
  end

  assign tree_input[IP_TREE][IP_WORDS] = s3_ip_length;

  // S4 registers
  logic [2:0] s4_entry;
  logic [7:0] s4_ctx;
  logic [4:0] s4_count;
  logic [6:0] s4_hdr_len;
  logic [2:0] s4_code;
  logic [31:0] s4_tcp_sum;
  logic [31:0] s4_ip_sum;
  logic [HDR_W-1:0] s4_header;
  logic s4_gclk;

  rsc_clock_gate u_s4_gate (.clk(clk), .enable(s3_advance), .test_en(test_en), .gclk(s4_gclk));

  always_ff @(posedge s4_gclk) begin
    s4_entry <= s3_entry;
    s4_ctx <= s3_ctx;
    s4_count <= s3_count;
    s4_hdr_len <= s3_hdr_len;
    s4_code <= s3_code;
    s4_tcp_sum <= tree_sum[ROW0_TREE];
    s4_ip_sum <= tree_sum[IP_TREE];
    s4_header <= s3_rewritten;
  end

  // S4 work: fold and insert the checksums
  logic [15:0] tcp_checksum;
  logic [15:0] ip_checksum;

  assign tcp_checksum = ~end_around_add(s4_tcp_sum[15:0], s4_tcp_sum[31:16]);
  assign ip_checksum = ~end_around_add(s4_ip_sum[15:0], s4_ip_sum[31:16]);

  always_comb begin
    eg_header = s4_header;
    for (int code = 0; code < CODES; code++) begin
      if (!s4_pass && s4_code == 3'(code)) begin
        eg_header = put16(eg_header, l4_offset(code) + 16, tcp_checksum);
        if ((code & 2) == 0)
          eg_header = put16(eg_header, l3_offset(code) + 10, ip_checksum);
      end
    end
  end

  assign eg_valid = s4_valid;
  assign eg_ctx = s4_ctx;
  assign eg_count = s4_count;
  assign eg_hdr_len = s4_hdr_len;
  assign eg_pass = s4_pass;
  assign eg_entry = s4_entry;

endmodule
