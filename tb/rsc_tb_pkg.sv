package rsc_tb_pkg;

  // case file records
  localparam int OP_BITS = 1024;
  localparam int EXPECT_BITS = 1088;
  localparam int MAX_OPS = 8192;
  localparam int MAX_EXPECT = 4096;

  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_SEG = 8'h01;
  localparam logic [7:0] OP_WRITE = 8'h02;
  localparam logic [7:0] OP_READ = 8'h03;
  localparam logic [7:0] OP_DRAIN = 8'h04;
  localparam logic [7:0] OP_WAIT_SENT = 8'h05;
  localparam logic [7:0] OP_WAIT_CYCLES = 8'h06;
  localparam logic [7:0] OP_TREADY = 8'h07;
  localparam logic [7:0] OP_MARK = 8'h08;
  localparam logic [7:0] OP_CHECK_LEFT = 8'h09;
  localparam logic [7:0] OP_CHECK_AGE = 8'h0A;
  localparam logic [7:0] OP_WRITE_READ = 8'h0B;
  localparam logic [7:0] OP_AGE_FLOOR = 8'h0C;
  localparam logic [7:0] OP_FLUSH_CHECK = 8'h0D;
  localparam logic [7:0] OP_CROWD_CHECK = 8'h0E;
  localparam logic [7:0] OP_ORDER_CHECK = 8'h0F;

  localparam int SEG_MAY_COALESCE = 0;
  localparam int SEG_FORCES_FLUSH = 1;
  localparam int SEG_CLOSED_BY_NEXT = 2;

  // register map
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_SEG_LIMIT = 12'h004;
  localparam logic [11:0] REG_BYTE_LIMIT = 12'h008;
  localparam logic [11:0] REG_AGE_LIMIT = 12'h00C;
  localparam logic [11:0] REG_FLUSH = 12'h010;
  localparam logic [11:0] REG_STATUS = 12'h014;
  localparam logic [11:0] REG_SEGMENTS = 12'h020;
  localparam logic [11:0] REG_AGGREGATES = 12'h024;
  localparam logic [11:0] REG_PASSTHROUGH = 12'h028;
  localparam logic [11:0] REG_OOS_CLOSES = 12'h02C;
  localparam logic [11:0] REG_REBINDS = 12'h030;
  localparam logic [11:0] REG_DROPPED = 12'h034;

  typedef logic [OP_BITS-1:0] op_t;

  op_t ops [MAX_OPS];
  logic [EXPECT_BITS-1:0] expected [MAX_EXPECT];
  int op_count = 0;
  int expected_count = 0;
  logic [255:0] exact_mask = 0;
  int collision_first = 0;

  // segment status, indexed by op
  bit sent [MAX_OPS];
  bit accepted [MAX_OPS];
  bit seen [MAX_OPS];
  bit may_lose [MAX_OPS];
  real accept_ns [MAX_OPS];
  real left_ns [MAX_OPS];

  // ingress driver
  int send_queue [$];
  bit driver_busy = 0;
  int accepted_order [$];

  // egress packets, as the sink assembled them
  typedef struct {
    logic [31:0] tuser;
    logic [1023:0] header;
    logic [63:0] descriptor [16];
    int count;
    real first_ns;
    int gap_cycles;
    int gap_after_beat;
  } packet_t;

  packet_t packets [$];
  int packets_seen = 0;
  real last_beat_ns = 0.0;

  // register accesses
  typedef struct {
    bit write;
    bit both;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
  } access_t;

  access_t access_queue [$];
  int access_done = 0;
  int access_aborted = 0;
  bit access_handshake = 0;
  logic [31:0] access_rdata = 0;
  logic [1:0] access_resp = 0;
  logic [1:0] access_read_resp = 0;

  // egress tready pattern
  int tready_percent = 100;
  int tready_stall = 0;

  // time base
  real core_period_ns = 1.0;
  real mac_period_ns = 1.28;

  // aggregates of these contexts closed by no segment must have been open this long, and with a
  // ceiling every aggregate of them leaves within it
  int age_floor_first = 0;
  int age_floor_last = -1;
  int age_floor_cycles = 0;
  int age_ceiling_cycles = 0;

  // handshake time of the last FLUSH command that named each context, and the contexts whose
  // flushed aggregates must predate it
  real flush_command_ns [256];
  int flush_check_first = 0;
  int flush_check_last = -1;

  // figures
  localparam int FLUSH_LATENCY_LIMIT = 12;
  int flush_latency_max = 0;
  int flush_latency_count = 0;
  string flush_latency_worst = "";

  // forced flushes of more than eight descriptors with another context's flush starting within the window
  localparam int CROWD_WINDOW_CYCLES = 8;
  int crowded_flushes = 0;

  // contexts in the order in which the next packets must leave, and those seen so far
  int order_want [$];
  int order_seen [$];

  // core_clk rising edges up to and including a time
  function automatic int core_edges(real time_ns);
    return int'($floor((time_ns - core_period_ns / 2.0) / core_period_ns + 1.0e-6)) + 1;
  endfunction

  // Edges from a reset input's fall until the outputs behind it are low, and from its rise until they
  // may rise again. The power-on reset has no falling edge, so its outputs are judged only after twice
  // the fall figures.
  localparam int MAC_READY_FALL_EDGES = 3;
  localparam int CORE_VALID_FALL_EDGES = 5;
  localparam int CORE_AXIL_FALL_EDGES = 6;
  localparam int CORE_PHASE_FALL_EDGES = 6;
  localparam int CFG_AXIL_FALL_CORE_EDGES = 8;
  localparam int READY_RISE_FIRST_EDGE = 4;
  localparam int READY_RISE_LAST_EDGE = 6;
  localparam int CORE_WORK_FIRST_EDGE = 12;
  localparam int CFG_AXIL_RISE_CFG_EDGES = 5;
  bit power_on = 1;

  function automatic int assert_lag(int edges);
    return power_on ? 2 * edges : edges;
  endfunction

  int errors = 0;
  bit verbose = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // deterministic random numbers, independent of the simulator's own
  int unsigned rng_state = 32'h1234_5678;

  function automatic void seed(int unsigned value);
    rng_state = value * 32'h9E37_79B9 + 32'h7F4A_7C15;
    if (rng_state == 0) begin
      rng_state = 1;
    end
  endfunction

  function automatic int unsigned random32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  // op fields
  function automatic logic [7:0] op_code(int index);
    return ops[index][1023:1016];
  endfunction

  function automatic logic [767:0] op_header(int index);
    return ops[index][767:0];
  endfunction

  function automatic logic [95:0] op_tuser(int index);
    return ops[index][863:768];
  endfunction

  function automatic int op_hdr_len(int index);
    return int'(ops[index][870:864]);
  endfunction

  function automatic int op_beats(int index);
    return int'(ops[index][875:872]);
  endfunction

  function automatic int op_gap(int index);
    return int'(ops[index][895:880]);
  endfunction

  function automatic bit op_flag(int index, int bit_index);
    return ops[index][896 + bit_index];
  endfunction

  function automatic int op_ctx(int index);
    return int'(ops[index][775:768]);
  endfunction

  function automatic int op_length(int index);
    return int'(ops[index][791:776]);
  endfunction

  function automatic logic [15:0] op_csum(int index);
    return ops[index][807:792];
  endfunction

  function automatic logic [63:0] op_descriptor(int index);
    return {ops[index][855:808], ops[index][791:776]};
  endfunction

  function automatic bit is_segment(int index);
    return index > 0 && index <= op_count && op_code(index) == OP_SEG;
  endfunction

  // header bytes
  function automatic logic [7:0] byte_at(logic [1023:0] header, int offset);
    return header[8*offset +: 8];
  endfunction

  function automatic logic [15:0] get16(logic [1023:0] header, int offset);
    return {header[8*offset +: 8], header[8*(offset+1) +: 8]};
  endfunction

  function automatic logic [31:0] get32(logic [1023:0] header, int offset);
    return {get16(header, offset), get16(header, offset + 2)};
  endfunction

  function automatic logic [1023:0] put16(logic [1023:0] header, int offset, logic [15:0] value);
    logic [1023:0] result;
    result = header;
    result[8*offset +: 8] = value[15:8];
    result[8*(offset+1) +: 8] = value[7:0];
    return result;
  endfunction

  function automatic logic [1023:0] put32(logic [1023:0] header, int offset, logic [31:0] value);
    return put16(put16(header, offset, value[31:16]), offset + 2, value[15:0]);
  endfunction

  // ones' complement arithmetic
  function automatic logic [15:0] ones_add(logic [15:0] a, logic [15:0] b);
    logic [16:0] total;
    total = {1'b0, a} + {1'b0, b};
    return total[15:0] + {15'd0, total[16]};
  endfunction

  function automatic logic [15:0] ones_sum(logic [1023:0] header, int first, int length);
    logic [15:0] total;
    total = 16'd0;
    for (int i = 0; i < length; i += 2) begin
      if (i + 1 < length) begin
        total = ones_add(total, get16(header, first + i));
      end else begin
        total = ones_add(total, {byte_at(header, first + i), 8'd0});
      end
    end
    return total;
  endfunction

  // header layout, as the block parses it
  typedef struct {
    bit ipv6;
    bit has_ts;
    int l3;
    int l4;
    int ip_len;
    int tcp_len;
    int hdr_len;
  } layout_t;

  function automatic layout_t parse(logic [1023:0] header);
    layout_t layout;
    int offset;
    offset = 12;
    if (get16(header, offset) == 16'h8100) begin
      offset += 4;
    end
    layout.ipv6 = get16(header, offset) == 16'h86DD;
    layout.l3 = offset + 2;
    layout.ip_len = layout.ipv6 ? 40 : 20;
    layout.l4 = layout.l3 + layout.ip_len;
    layout.tcp_len = 4 * int'(byte_at(header, layout.l4 + 12) >> 4);
    layout.hdr_len = layout.l4 + layout.tcp_len;
    layout.has_ts = layout.tcp_len == 32;
    return layout;
  endfunction

  function automatic logic [15:0] tcp_checksum(logic [1023:0] header, layout_t layout, logic [15:0] payload_sum);
    logic [15:0] total;
    logic [15:0] tcp_length;
    logic [1023:0] work;
    work = put16(header, layout.l4 + 16, 16'd0);
    if (layout.ipv6) begin
      tcp_length = get16(header, layout.l3 + 4);
      total = ones_sum(work, layout.l3 + 8, 32);
    end else begin
      tcp_length = get16(header, layout.l3 + 2) - 16'(layout.ip_len);
      total = ones_sum(work, layout.l3 + 12, 8);
    end
    total = ones_add(total, 16'd6);
    total = ones_add(total, tcp_length);
    total = ones_add(total, ones_sum(work, layout.l4, layout.tcp_len));
    total = ones_add(total, payload_sum);
    return ~total;
  endfunction

  function automatic logic [15:0] ipv4_checksum(logic [1023:0] header, layout_t layout);
    logic [1023:0] work;
    work = put16(header, layout.l3 + 10, 16'd0);
    return ~ones_sum(work, layout.l3, 20);
  endfunction

  function automatic logic [1023:0] keep_bytes(logic [1023:0] header, int length);
    logic [1023:0] result;
    result = '0;
    for (int i = 0; i < length; i++) begin
      result[8*i +: 8] = header[8*i +: 8];
    end
    return result;
  endfunction

  // segment index from a descriptor's host address
  function automatic int descriptor_op(logic [63:0] descriptor);
    return int'(descriptor[43:28]);
  endfunction

  // drains
  function automatic bit driver_idle();
    return send_queue.size() == 0 && !driver_busy;
  endfunction

endpackage
