module rsc_tb_egress
  import rsc_tb_pkg::*;
(
  input logic core_clk,
  input logic core_rst_n,
  input logic [511:0] m_axis_tdata,
  input logic [63:0] m_axis_tkeep,
  input logic [31:0] m_axis_tuser,
  input logic m_axis_tlast,
  input logic m_axis_tvalid,
  output logic m_axis_tready
);

  localparam real DRIVE_DELAY = 0.1;

  logic [511:0] data_sampled;
  logic [63:0] keep_sampled;
  logic [31:0] user_sampled;
  logic last_sampled;
  logic valid_sampled;

  // previous beat held under back-pressure
  bit holding;
  logic [511:0] held_data;
  logic [63:0] held_keep;
  logic [31:0] held_user;
  logic held_last;

  packet_t packet;
  int beat;
  int stall_left;
  int reset_cycles;
  int release_cycles;

  always @(negedge core_clk) begin
    data_sampled <= m_axis_tdata;
    keep_sampled <= m_axis_tkeep;
    user_sampled <= m_axis_tuser;
    last_sampled <= m_axis_tlast;
    valid_sampled <= m_axis_tvalid;
  end

  function automatic logic [63:0] keep_mask(int bytes);
    if (bytes <= 0) begin
      return '0;
    end
    if (bytes >= 64) begin
      return '1;
    end
    return (64'd1 << bytes) - 64'd1;
  endfunction

  function automatic logic [511:0] data_mask(logic [63:0] keep);
    logic [511:0] mask;
    for (int i = 0; i < 64; i++) begin
      mask[8*i +: 8] = {8{keep[i]}};
    end
    return mask;
  endfunction

  task automatic take_beat();
    int count;
    int hdr_len;
    int lanes;
    logic [63:0] keep_expected;
    count = int'(user_sampled[12:8]);
    hdr_len = int'(user_sampled[19:13]);
    if (beat == 0) begin
      packet.tuser = user_sampled;
      packet.header = '0;
      packet.count = 0;
      packet.first_ns = $realtime;
      packet.gap_cycles = 0;
      packet.gap_after_beat = 0;
      for (int i = 0; i < 16; i++) begin
        packet.descriptor[i] = '0;
      end
      if (count < 1 || count > 16) begin
        fail($sformatf("egress tuser 0x%08x has descriptor count %0d", user_sampled, count));
      end
      if (user_sampled[31:21] != 0) begin
        fail($sformatf("egress tuser 0x%08x has reserved bits set", user_sampled));
      end
      if (hdr_len < 14 || hdr_len > 96) begin
        fail($sformatf("egress tuser 0x%08x has header length %0d", user_sampled, hdr_len));
      end
    end else if (user_sampled != packet.tuser) begin
      fail($sformatf("egress tuser changed inside a packet: 0x%08x then 0x%08x", packet.tuser, user_sampled));
    end
    count = int'(packet.tuser[12:8]);
    hdr_len = int'(packet.tuser[19:13]);

    if (beat < 2) begin
      keep_expected = keep_mask(hdr_len - 64 * beat);
      packet.header[512*beat +: 512] = data_sampled;
    end else begin
      lanes = count - 8 * (beat - 2);
      lanes = lanes > 8 ? 8 : lanes;
      keep_expected = keep_mask(8 * lanes);
      for (int lane = 0; lane < 8; lane++) begin
        if (lane < lanes) begin
          packet.descriptor[8 * (beat - 2) + lane] = data_sampled[64*lane +: 64];
        end
      end
    end
    if (keep_sampled != keep_expected) begin
      fail($sformatf("egress beat %0d of ctx %0d: tkeep 0x%016x, expected 0x%016x", beat,
                     packet.tuser[7:0], keep_sampled, keep_expected));
    end
    if ((data_sampled & ~data_mask(keep_expected)) != '0) begin
      fail($sformatf("egress beat %0d of ctx %0d: nonzero bytes outside tkeep", beat, packet.tuser[7:0]));
    end
    if (last_sampled != (beat == 1 + (count + 7) / 8)) begin
      fail($sformatf("egress beat %0d of ctx %0d: tlast %0d with %0d descriptors", beat, packet.tuser[7:0],
                     last_sampled, count));
    end
    last_beat_ns = $realtime;
    if (last_sampled || beat > 3) begin
      packet.count = count;
      packets.push_back(packet);
      beat = 0;
    end else begin
      beat++;
    end
  endtask

  initial begin
    beat = 0;
    holding = 0;
    stall_left = 0;
    reset_cycles = 0;
    release_cycles = 1000;
    m_axis_tready = 1'b0;
    forever begin
      @(posedge core_clk);

      // the DMA engine is reset with the core and drops a partial packet
      if (!core_rst_n) begin
        beat = 0;
        holding = 0;
        release_cycles = 0;
        reset_cycles++;
        if (valid_sampled && reset_cycles > assert_lag(CORE_VALID_FALL_EDGES)) begin
          fail("m_axis_tvalid high while core_rst_n is asserted");
        end
      end else begin
        reset_cycles = 0;

        // the core works from edge r+7 after the release, and r is at least the fifth edge
        if (release_cycles < 1000) begin
          release_cycles++;
        end
        if (valid_sampled && release_cycles <= CORE_WORK_FIRST_EDGE) begin
          fail($sformatf("m_axis_tvalid high %0d core_clk edges after core_rst_n rose", release_cycles - 1));
        end
        if (holding) begin
          if (!valid_sampled) begin
            fail("m_axis_tvalid fell before the beat was accepted");
          end else if (data_sampled != held_data || keep_sampled != held_keep || user_sampled != held_user ||
                       last_sampled != held_last) begin
            fail("egress beat changed before it was accepted");
          end
        end
        holding = 0;
        if (!valid_sampled && beat > 0) begin
          packet.gap_cycles++;
          packet.gap_after_beat = beat - 1;
        end
        if (valid_sampled && m_axis_tready) begin
          take_beat();
        end else if (valid_sampled) begin
          holding = 1;
          held_data = data_sampled;
          held_keep = keep_sampled;
          held_user = user_sampled;
          held_last = last_sampled;
        end
      end

      #(DRIVE_DELAY);
      if (tready_stall > 0) begin
        stall_left = tready_stall;
        tready_stall = 0;
      end
      if (stall_left > 0) begin
        stall_left--;
        m_axis_tready = 1'b0;
      end else if (tready_percent >= 100) begin
        m_axis_tready = 1'b1;
      end else begin
        m_axis_tready = random_below(100) < tready_percent;
      end
    end
  end

endmodule
