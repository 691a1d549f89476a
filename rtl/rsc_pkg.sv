package rsc_pkg;

  // sizing
  localparam int CONTEXTS = 64;
  localparam int CTX_W = $clog2(CONTEXTS);
  localparam int MAX_SEGMENTS = 16;
  localparam int EMIT_ENTRIES = 6;
  localparam int FIFO_ENTRIES = 4;

  // ingress header
  localparam int HDR_BYTES = 96;
  localparam int HDR_W = HDR_BYTES * 8;
  localparam int IN_BEAT_BYTES = 48;

  // egress beats
  localparam int OUT_BEAT_BYTES = 64;

  // age counter tick in core cycles
  localparam int AGE_TICK_CYCLES = 64;
  localparam int AGE_W = 12;

  // forced flush budget, in core cycles from pop to the first header beat
  localparam int FLUSH_LATENCY_LIMIT = 12;

  // ingress tuser fields
  localparam int TU_CTX_LSB = 0;
  localparam int TU_LEN_LSB = 8;
  localparam int TU_CSUM_LSB = 24;
  localparam int TU_ADDR_LSB = 40;
  localparam int TU_NEW_FLOW = 88;
  localparam int TU_CSUM_OK = 89;

  typedef logic [63:0] descriptor_t;

  // one header as it leaves the ingress FIFO
  typedef struct packed {
    logic resync;
    logic [6:0] hdr_len;
    logic [95:0] tuser;
    logic [HDR_W-1:0] header;
  } fifo_entry_t;

  // layout code, stored in template bytes 90 to 95
  typedef struct packed {
    logic [2:0] spare;
    logic vlan;
    logic ipv6;
    logic has_ts;
    logic [6:0] l3_offset;
    logic [6:0] l4_offset;
    logic [6:0] hdr_len;
    logic [6:0] ts_offset;
    logic [6:0] ip_hdr_len;
    logic [6:0] tcp_hdr_len;
  } layout_t;

  // one context's state, 192 bits over three register files
  typedef struct packed {
    logic [31:0] next_seq;
    logic [31:0] last_ack;
    logic [31:0] last_tsval;
    logic [31:0] last_tsecr;
    logic [15:0] last_window;
    logic [15:0] payload_bytes;
    logic [15:0] payload_csum;
    logic [4:0] seg_count;
    logic psh;
    logic [9:0] tuple_tag;
  } ctx_state_t;

  // emit entry kinds
  typedef enum logic [1:0] {
    EMIT_AGGREGATE = 2'd0,
    EMIT_PASS = 2'd1,
    EMIT_TEMPLATE = 2'd2
  } emit_kind_t;

  // one push from P2 into the emit buffer
  typedef struct packed {
    emit_kind_t kind;
    logic [7:0] ctx;
    ctx_state_t state;
    logic own_desc_valid;
    descriptor_t own_desc;
    layout_t layout;
    logic [HDR_W-1:0] header;
  } emit_req_t;

  // register values as the core sees them
  typedef struct packed {
    logic enable;
    logic coalesce_enable;
    logic [4:0] seg_limit;
    logic [15:0] byte_limit;
    logic [AGE_W-1:0] age_limit;
  } cfg_t;

  // core events, one-cycle pulses
  typedef struct packed {
    logic segment;
    logic aggregate;
    logic pass;
    logic oos_close;
    logic rebind;
  } core_events_t;

endpackage
