module rsc_tb_ingress
  import rsc_tb_pkg::*;
(
  input logic mac_clk,
  input logic mac_rst_n,
  input logic core_rst_n,
  input logic s_axis_tready,
  output logic [383:0] s_axis_tdata,
  output logic [47:0] s_axis_tkeep,
  output logic [95:0] s_axis_tuser,
  output logic s_axis_tlast,
  output logic s_axis_tvalid
);

  localparam real DRIVE_DELAY = 0.1;

  logic ready_sampled;
  int current;
  int beat;
  int beats;
  int idle_left;

  // ingress stall watch for the line-rate check
  bit watch_stall;
  int stall_cycles;
  int reset_lag_cycles;
  int release_cycles;

  always @(negedge mac_clk) begin
    ready_sampled <= s_axis_tready;
  end

  function automatic logic [47:0] beat_keep(int hdr_len, int number);
    int count;
    count = hdr_len - 48 * number;
    if (count <= 0) begin
      return '0;
    end
    if (count >= 48) begin
      return '1;
    end
    return (48'd1 << count) - 48'd1;
  endfunction

  task automatic drive_beat();
    logic [767:0] header;
    int part;
    header = op_header(current);
    part = beat > 1 ? 1 : beat;
    s_axis_tdata = header[384*part +: 384];
    s_axis_tkeep = beat_keep(op_hdr_len(current), part);
    // only beat 0 carries tuser; later beats carry its complement, which the block must ignore
    s_axis_tuser = beat == 0 ? op_tuser(current) : ~op_tuser(current);
    s_axis_tlast = beat == beats - 1;
    s_axis_tvalid = 1'b1;
  endtask

  task automatic idle_bus();
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    s_axis_tuser = '0;
  endtask

  // A transfer in progress is abandoned when the MAC side is reset, unless the source is to resume it.
  // The resuming source holds its second beat back until a reset has come and gone.
  bit resume_inside;
  bit reset_seen;

  task automatic drop_current();
    if (current > 0) begin
      may_lose[current] = 1;
    end
    if (resume_inside && current > 0 && beat == 1) begin
      return;
    end
    current = 0;
    driver_busy = 0;
  endtask

  initial begin
    current = 0;
    beat = 0;
    beats = 0;
    idle_left = 0;
    watch_stall = 0;
    resume_inside = 0;
    reset_seen = 0;
    stall_cycles = 0;
    reset_lag_cycles = 0;
    release_cycles = 1000;
    driver_busy = 0;
    idle_bus();
    forever begin
      @(posedge mac_clk);

      if (!mac_rst_n || !core_rst_n) begin
        reset_seen = 1;
        reset_lag_cycles++;
        if (ready_sampled && reset_lag_cycles > assert_lag(MAC_READY_FALL_EDGES)) begin
          fail("s_axis_tready high while a reset of the ingress is asserted");
        end
        drop_current();
        release_cycles = 0;
        #(DRIVE_DELAY);
        idle_bus();
        continue;
      end
      reset_lag_cycles = 0;

      // s_axis_tready rises between the fourth and sixth edge after a release
      if (release_cycles < 1000) begin
        release_cycles++;
      end
      if (ready_sampled && release_cycles <= READY_RISE_FIRST_EDGE) begin
        fail($sformatf("s_axis_tready high %0d mac_clk edges after a reset released", release_cycles - 1));
      end
      if (!ready_sampled && release_cycles == READY_RISE_LAST_EDGE + 1) begin
        fail($sformatf("s_axis_tready still low %0d mac_clk edges after a reset released", READY_RISE_LAST_EDGE));
      end

      // handshake of the beat driven in the last cycle
      if (s_axis_tvalid && ready_sampled) begin
        if (beat == 0 && current > 0) begin
          sent[current] = 1;
        end
        beat++;
        if (beat == beats) begin
          if (beats == 2) begin
            accepted[current] = 1;
            accept_ns[current] = $realtime;
            accepted_order.push_back(current);
          end
          current = 0;
          driver_busy = 0;
        end
      end else if (s_axis_tvalid && watch_stall) begin
        stall_cycles++;
      end

      // next beat or next segment
      if (current == 0 && send_queue.size() > 0) begin
        current = send_queue.pop_front();
        driver_busy = 1;
        beat = 0;
        beats = op_beats(current);
        idle_left = op_gap(current);
      end
      #(DRIVE_DELAY);
      if (current > 0 && idle_left > 0) begin
        idle_left--;
        idle_bus();
      end else if (current > 0 && resume_inside && beat == 1 && !reset_seen) begin
        idle_bus();
      end else if (current > 0) begin
        drive_beat();
      end else begin
        idle_bus();
      end
    end
  end

endmodule
