module rsc_ingress
  import rsc_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic test_en,

  input  logic [IN_BEAT_BYTES*8-1:0] s_axis_tdata,
  input  logic [IN_BEAT_BYTES-1:0] s_axis_tkeep,
  input  logic [95:0] s_axis_tuser,
  input  logic s_axis_tlast,
  input  logic s_axis_tvalid,
  output logic s_axis_tready,

  output logic fifo_wr_valid,
  output fifo_entry_t fifo_wr_entry,
  input  logic fifo_full,

  output logic [31:0] dropped_gray,
  output logic dropped_hold
);

  typedef enum logic [1:0] {
    WAIT_FIRST = 2'd0,
    WAIT_SECOND = 2'd1,
    SKIP = 2'd2
  } ingress_state_t;

  ingress_state_t state;
  logic beat;
  logic capture_first;
  logic drop;
  logic resync_pending;

  logic assembly_clk;
  logic [IN_BEAT_BYTES*8-1:0] first_data;
  logic [95:0] first_user;
  logic [5:0] first_count;

  logic [31:0] dropped_count;
  logic [31:0] dropped_next;

  // handshake
  // ready is decoded from the state, reset and fifo pointer flops without a further
  // register, which would cost line rate over the pointer round trip.
  assign s_axis_tready = !reset && !(state == WAIT_SECOND && fifo_full);
  assign beat = s_axis_tvalid && s_axis_tready;

  assign capture_first = beat && state == WAIT_FIRST && !s_axis_tlast;
  assign fifo_wr_valid = beat && state == WAIT_SECOND && s_axis_tlast;
  assign drop = beat && ((state == WAIT_FIRST && s_axis_tlast) || (state == WAIT_SECOND && !s_axis_tlast));

  // beat count state
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= WAIT_FIRST;
    end else if (beat) begin
      case (state)
        WAIT_FIRST: begin
          if (!s_axis_tlast) begin
            state <= WAIT_SECOND;
          end
        end
        WAIT_SECOND: begin
          if (s_axis_tlast) begin
            state <= WAIT_FIRST;
          end else begin
            state <= SKIP;
          end
        end
        default: begin
          if (s_axis_tlast) begin
            state <= WAIT_FIRST;
          end
        end
      endcase
    end
  end

  // resync mark
  always_ff @(posedge clk) begin
    if (reset) begin
      resync_pending <= 1'b1;
    end else if (drop) begin
      resync_pending <= 1'b1;
    end else if (fifo_wr_valid) begin
      resync_pending <= 1'b0;
    end
  end

  // first beat assembly
  rsc_clock_gate u_assembly_gate (
    .clk(clk),
    .enable(capture_first),
    .test_en(test_en),
    .gclk(assembly_clk)
  );

  always_ff @(posedge assembly_clk) begin
    first_data <= s_axis_tdata;
    first_user <= s_axis_tuser;
    first_count <= keep_count(s_axis_tkeep);
  end

  // fifo entry
  assign fifo_wr_entry.resync = resync_pending;
  assign fifo_wr_entry.hdr_len = 7'(first_count) + 7'(keep_count(s_axis_tkeep));
  assign fifo_wr_entry.tuser = first_user;
  assign fifo_wr_entry.header = {s_axis_tdata, first_data};

  // dropped transfers, gray coded for the crossing
  // A reset moves the count by many bits at once, so it is not clocked into the count at once:
  // dropped_hold rises at the first edge of the reset and crosses beside the count, and the
  // count is cleared at an edge where the reset stands and stood at the two edges before, so
  // from the third edge of the reset on. The cfg_clk side reads 0 while its copy of
  // dropped_hold is set, which it is before any bit of the clear can arrive, because the
  // flag's crossing path is bounded at 1000 ps, less than the two mac_clk cycles (2560 ps) by
  // which it leads the clear. dropped_hold falls with the reset, with the count at 0.
  logic [1:0] dropped_clear_delay;

  assign dropped_next = dropped_count + 32'd1;

  always_ff @(posedge clk) begin
    dropped_hold <= reset;
    dropped_clear_delay <= {dropped_clear_delay[0], reset};
  end

  always_ff @(posedge clk) begin
    if (reset && (&dropped_clear_delay)) begin
      dropped_count <= '0;
      dropped_gray <= '0;
    end else if (drop) begin
      dropped_count <= dropped_next;
      dropped_gray <= dropped_next ^ (dropped_next >> 1);
    end
  end

  // The count changes in one bit at a time, except in the clear, which comes where dropped_hold
  // stands and stood at the two edges before. The copies start unknown, so the check waits for
  // the third edge after the first reset that it sees. The copies and the start flags only serve
  // the check and synthesis removes them.
  logic [31:0] dropped_gray_previous;
  logic [1:0] dropped_hold_previous;
  logic [2:0] dropped_reset_seen = 3'b000;

  always_ff @(posedge clk) begin
    dropped_reset_seen <= {dropped_reset_seen[1:0], dropped_reset_seen[0] || reset};
    dropped_gray_previous <= dropped_gray;
    dropped_hold_previous <= {dropped_hold_previous[0], dropped_hold};
    if (dropped_reset_seen[2] && ($countones(dropped_gray ^ dropped_gray_previous) > 1))
      assert (dropped_hold && (&dropped_hold_previous));
  end

  // keep is set from lane 0 without gaps, so its set bits are counted as one past the last
  // set lane. the count is an or of one-hot terms, a few levels after the 580 ps input delay.
  function automatic logic [5:0] keep_count(input logic [IN_BEAT_BYTES-1:0] keep);
    logic [IN_BEAT_BYTES:0] padded;
    logic [5:0] count;
    padded = {1'b0, keep};
    count = '0;
    for (int i = 0; i < IN_BEAT_BYTES; i++) begin
      if (padded[i] && !padded[i+1]) count = count | 6'(i + 1);
    end
    return count;
  endfunction

endmodule
