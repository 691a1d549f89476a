module alphorn_rsc_tb
  import rsc_tb_pkg::*;
;

  // minimum reset lengths, in cycles of each clock
  localparam int MAC_RESET_MAC_CYCLES = 4;
  localparam int MAC_RESET_CORE_CYCLES = 4;
  localparam int CORE_RESET_CORE_CYCLES = 6;
  localparam int CORE_RESET_MAC_CYCLES = 4;
  localparam int CFG_RESET_CFG_CYCLES = 4;

  localparam int FIFO_ENTRIES = 4;
  localparam real DRIVE_DELAY = 0.1;
  localparam real WATCHDOG_NS = 60000.0;

  logic core_clk;
  logic mac_clk;
  logic scan_clk;
  logic core_rst_n;
  logic mac_rst_n;
  logic cfg_rst_n;
  logic cfg_phase;

  logic [383:0] s_axis_tdata;
  logic [47:0] s_axis_tkeep;
  logic [95:0] s_axis_tuser;
  logic s_axis_tlast;
  logic s_axis_tvalid;
  logic s_axis_tready;

  logic [511:0] m_axis_tdata;
  logic [63:0] m_axis_tkeep;
  logic [31:0] m_axis_tuser;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready;

  logic [11:0] s_axil_awaddr;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready;

  logic scan_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  logic loaded = 1'b0;
  string test;
  int seed_value = 1;
  real core_half = 0.5;
  real mac_half = 0.64;
  real mac_offset = 0.37;
  bit clocks_set = 1'b0;
  bit scan_toggle = 1'b0;
  int figure [1:5];
  int next_pool;
  int crowded_checked = 0;

  alphorn_rsc dut (
    .core_clk(core_clk),
    .mac_clk(mac_clk),
    .scan_clk(scan_clk),
    .core_rst_n(core_rst_n),
    .mac_rst_n(mac_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .cfg_phase(cfg_phase),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  rsc_tb_ingress ingress (
    .mac_clk(mac_clk),
    .mac_rst_n(mac_rst_n),
    .core_rst_n(core_rst_n),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid)
  );

  rsc_tb_egress egress (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready)
  );

  rsc_tb_axil_master master (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .cfg_phase(cfg_phase),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready)
  );

  rsc_tb_scoreboard scoreboard (
    .core_clk(core_clk),
    .loaded(loaded)
  );

  // clocks; core_clk rises at 0.5 + k periods
  initial begin
    core_clk = 1'b0;
    wait (clocks_set);
    forever begin
      #(core_half);
      core_clk = ~core_clk;
    end
  end

  initial begin
    mac_clk = 1'b0;
    wait (clocks_set);
    #(mac_offset);
    forever begin
      #(mac_half);
      mac_clk = ~mac_clk;
    end
  end

  initial begin
    scan_clk = 1'b0;
    forever begin
      #(5.0);
      if (scan_toggle) begin
        scan_clk = ~scan_clk;
      end
    end
  end

  // watchdog
  initial begin
    #(WATCHDOG_NS);
    fail("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // register accesses, one at a time
  task automatic access(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] rdata,
                        output logic [1:0] resp, output bit aborted, input logic [3:0] strobe = 4'hF);
    int ticket;
    int aborted_before;
    ticket = access_done + access_queue.size() + 1;
    aborted_before = access_aborted;
    access_queue.push_back('{write: write, both: 1'b0, address: address, data: data, strobe: strobe});
    wait (access_done >= ticket);
    rdata = access_rdata;
    resp = access_resp;
    aborted = access_aborted != aborted_before;
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF,
                           logic [1:0] want_resp = 2'b00);
    logic [31:0] rdata;
    logic [1:0] resp;
    bit aborted;
    access(1, address, data, rdata, resp, aborted, strobe);
    if (!aborted && resp != want_resp) begin
      fail($sformatf("write of 0x%08x to 0x%03x answered bresp %0d, expected %0d", data, address, resp, want_resp));
    end
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data, input logic [1:0] want_resp = 2'b00);
    logic [1:0] resp;
    bit aborted;
    access(0, address, 32'd0, data, resp, aborted);
    if (!aborted && resp != want_resp) begin
      fail($sformatf("read of 0x%03x answered rresp %0d, expected %0d", address, resp, want_resp));
    end
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] want, logic [31:0] mask,
                            logic [1:0] want_resp = 2'b00);
    logic [31:0] data;
    reg_read(address, data, want_resp);
    if ((data & mask) != (want & mask)) begin
      fail($sformatf("register 0x%03x reads 0x%08x, expected 0x%08x (mask 0x%08x)", address, data, want, mask));
    end
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic mac_cycles(int count);
    repeat (count) @(posedge mac_clk);
  endtask

  task automatic wait_driver();
    int guard;
    guard = 0;
    while (!driver_idle()) begin
      @(posedge mac_clk);
      guard++;
      if (guard == 200000) begin
        fail("ingress never took the queued segments");
      end
    end
  endtask

  // decisions are complete once the FIFO and the emit buffer stay empty with no flush pending
  task automatic drain();
    logic [31:0] status;
    int quiet;
    int polls;
    wait_driver();
    core_cycles(24);
    quiet = 0;
    polls = 0;
    while (quiet < 2) begin
      reg_read(REG_STATUS, status);
      if (status[8] && !status[9] && status[10]) begin
        quiet++;
      end else begin
        quiet = 0;
      end
      polls++;
      if (polls == 5000) begin
        fail($sformatf("the block never drained, STATUS 0x%08x", status));
        break;
      end
      core_cycles(8);
    end
  endtask

  task automatic wait_egress_idle();
    int quiet;
    quiet = 0;
    while (quiet < 200) begin
      @(posedge core_clk);
      if (m_axis_tvalid || packets.size() > 0) begin
        quiet = 0;
      end else begin
        quiet++;
      end
    end
  endtask

  task automatic check_left(int first, int last);
    for (int i = 1; i <= op_count; i++) begin
      if (is_segment(i) && accepted[i] && !may_lose[i] && !seen[i] && op_ctx(i) >= first && op_ctx(i) <= last) begin
        fail($sformatf("segment %0d on ctx %0d has not left", i, op_ctx(i)));
      end
    end
  endtask

  task automatic final_checks();
    int missing;
    tready_percent = 100;
    wait_egress_idle();
    missing = 0;
    for (int i = 1; i <= op_count; i++) begin
      if (is_segment(i) && sent[i] && op_beats(i) == 2 && !seen[i] && !may_lose[i]) begin
        missing++;
        if (missing <= 5) begin
          fail($sformatf("segment %0d (ctx %0d) never left%s", i, op_ctx(i), accepted[i] ? "" : " nor was accepted"));
        end
      end
    end
    if (order_want.size() > 0) begin
      fail($sformatf("packets left for contexts%s, expected%s", scoreboard.ctx_list(order_seen),
                     scoreboard.ctx_list(order_want)));
    end
    for (int ctx = 0; ctx < 256; ctx++) begin
      if (exact_mask[ctx] && scoreboard.expected_queue[ctx].size() > 0) begin
        fail($sformatf("ctx %0d: %0d packets of the model never left, next is expected record %0d", ctx,
                       scoreboard.expected_queue[ctx].size(), scoreboard.expected_queue[ctx][0]));
      end
    end
  endtask

  // A lone aggregate's expired bit is set between 64L - 63 and 64L + 8 cycles after its open is
  // written, and its flush waits at most eight slots and then takes at most the forced flush latency.
  task automatic check_age(int index, int limit);
    int guard;
    int elapsed;
    wait_driver();
    guard = 0;
    while (!seen[index] && guard < (limit + 4) * 64 + 400) begin
      @(posedge core_clk);
      guard++;
    end
    elapsed = core_edges(left_ns[index]) - core_edges(accept_ns[index]);
    if (verbose) $display("age: segment %0d left %0d cycles after it arrived, AGE_LIMIT %0d", index, elapsed, limit);
    if (!seen[index]) begin
      fail($sformatf("segment %0d never left by age expiry at AGE_LIMIT %0d", index, limit));
    end else if (elapsed < limit * 64 - 63 || elapsed > limit * 64 + 48) begin
      fail($sformatf("segment %0d left %0d cycles after it arrived, AGE_LIMIT %0d", index, elapsed, limit));
    end
  endtask

  // a write and a read of one register presented together; the read returns the value before the write
  task automatic write_read(logic [11:0] address, logic [31:0] data, logic [31:0] old_value, logic [31:0] mask);
    int ticket;
    ticket = access_done + access_queue.size() + 1;
    access_queue.push_back('{write: 1'b1, both: 1'b1, address: address, data: data, strobe: 4'hF});
    wait (access_done >= ticket);
    if (access_resp != 2'b00 || access_read_resp != 2'b00) begin
      fail($sformatf("write and read of 0x%03x answered bresp %0d and rresp %0d", address, access_resp,
                     access_read_resp));
    end
    if ((access_rdata & mask) != (old_value & mask)) begin
      fail($sformatf("read of 0x%03x with a write at the same edge returned 0x%08x, expected 0x%08x", address,
                     access_rdata, old_value));
    end
  endtask

  // one op of the case file
  task automatic run_op(int index);
    logic [OP_BITS-1:0] op;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    int count;
    int second;
    op = ops[index];
    address = op[11:0];
    data = op[63:32];
    mask = op[95:64];
    count = int'(op[127:96]);
    second = int'(op[159:128]);
    case (op_code(index))
      OP_SEG: send_queue.push_back(index);
      OP_WRITE: reg_write(address, data, op[68] ? op[67:64] : 4'hF, op[161:160]);
      OP_READ: reg_expect(address, data, mask, op[161:160]);
      OP_DRAIN: drain();
      OP_WAIT_SENT: wait_driver();
      OP_WAIT_CYCLES: core_cycles(count);
      OP_TREADY: begin
        tready_percent = int'(data);
        tready_stall = count;
      end
      OP_MARK: begin
        if (count == 0) begin
          ingress.watch_stall = data == 1;
        end else begin
          while (!accepted[second]) begin
            @(posedge core_clk);
          end
          figure[data] = core_edges(accept_ns[second]) - core_edges(accept_ns[count]);
          $display("measured %0d: %0d core cycles over segments %0d to %0d", data, figure[data], count, second);
        end
      end
      OP_CHECK_LEFT: begin
        wait_driver();
        core_cycles(300);
        check_left(int'(op[7:0]), int'(op[39:32]));
      end
      OP_CHECK_AGE: check_age(count, data == 0 ? 1 : int'(data));
      OP_WRITE_READ: write_read(address, data, op[159:128], mask);
      OP_FLUSH_CHECK: begin
        wait_driver();
        while (packets.size() > 0) @(posedge core_clk);
        flush_check_first = int'(op[7:0]);
        flush_check_last = count == 0 ? -1 : int'(op[39:32]);
      end
      OP_AGE_FLOOR: begin
        wait_driver();
        while (packets.size() > 0) @(posedge core_clk);
        age_floor_first = int'(op[7:0]);
        age_floor_last = count == 0 && second == 0 ? -1 : int'(op[39:32]);
        age_floor_cycles = count;
        age_ceiling_cycles = second;
      end
      OP_CROWD_CHECK: begin
        wait_driver();
        wait_egress_idle();
        $display("forced flushes of more than eight descriptors with a flush right behind: %0d",
                 crowded_flushes - crowded_checked);
        if (crowded_flushes - crowded_checked < count) begin
          fail($sformatf("%0d forced flushes of more than eight descriptors had a flush right behind, expected %0d",
                         crowded_flushes - crowded_checked, count));
        end
        crowded_checked = crowded_flushes;
      end
      OP_ORDER_CHECK: begin
        wait_driver();
        while (packets.size() > 0) @(posedge core_clk);
        if (order_want.size() > 0) begin
          fail($sformatf("an order check asked for%s is still open", scoreboard.ctx_list(order_want)));
        end
        order_want.delete();
        order_seen.delete();
        for (int i = 0; i < count && i < 4; i++) begin
          order_want.push_back(int'(op[8*i +: 8]));
        end
      end
      default: ;
    endcase
  endtask

  task automatic run_case();
    for (int i = 1; i <= op_count; i++) begin
      if (op_code(i) == OP_END) begin
        break;
      end
      run_op(i);
    end
  endtask

  task automatic load(string name);
    logic [OP_BITS-1:0] header;
    for (int i = 0; i < MAX_OPS; i++) begin
      sent[i] = 0;
      accepted[i] = 0;
      seen[i] = 0;
      may_lose[i] = 0;
      accept_ns[i] = 0.0;
      left_ns[i] = 0.0;
      if (i < 256) begin
        flush_command_ns[i] = 0.0;
      end
      ops[i] = '0;
    end
    for (int i = 0; i < MAX_EXPECT; i++) begin
      expected[i] = '0;
    end
    $readmemh({"tests/cases/", name, "_ops.hex"}, ops);
    $readmemh({"tests/cases/", name, "_expect.hex"}, expected);
    header = ops[0];
    if (header[1023:1016] != 8'hFF) begin
      fail($sformatf("tests/cases/%s_ops.hex is missing or damaged", name));
      $display("BENCH FAIL");
      $finish;
    end
    op_count = int'(header[31:0]);
    expected_count = int'(expected[0][31:0]);
    if (expected_count != int'(header[63:32])) begin
      fail($sformatf("tests/cases/%s_expect.hex does not match its ops file", name));
    end
    exact_mask = header[511:256];
    collision_first = int'(header[95:64]);
    loaded = 1'b1;
  endtask

  // reset lengths; a joint reset takes the core's, and each is held just above its figure, at the next 0.1 ns
  function automatic real reset_length_ns(bit mac, bit core, bit cfg);
    real length;
    length = 0.0;
    if (mac) begin
      length = MAC_RESET_MAC_CYCLES * mac_period_ns;
      if (MAC_RESET_CORE_CYCLES * core_period_ns > length) length = MAC_RESET_CORE_CYCLES * core_period_ns;
    end
    if (core) begin
      if (CORE_RESET_CORE_CYCLES * core_period_ns > length) length = CORE_RESET_CORE_CYCLES * core_period_ns;
      if (CORE_RESET_MAC_CYCLES * mac_period_ns > length) length = CORE_RESET_MAC_CYCLES * mac_period_ns;
    end else if (cfg) begin
      if (CFG_RESET_CFG_CYCLES * 2.0 * core_period_ns > length) length = CFG_RESET_CFG_CYCLES * 2.0 * core_period_ns;
    end
    return $floor(length * 10.0 + 1.001) / 10.0;
  endfunction

  // which segments a reset may discard
  task automatic note_reset_losses(bit mac, bit core);
    int unseen;
    if (core) begin
      for (int i = 1; i <= op_count; i++) begin
        if (is_segment(i) && sent[i] && !seen[i]) begin
          may_lose[i] = 1;
        end
      end
    end else if (mac) begin
      unseen = 0;
      for (int k = accepted_order.size() - 1; k >= 0 && unseen < FIFO_ENTRIES; k--) begin
        may_lose[accepted_order[k]] = 1;
        unseen++;
      end
    end
  endtask

  task automatic pulse_resets(bit mac, bit core, bit cfg);
    real length;
    length = reset_length_ns(mac, core, cfg);
    note_reset_losses(mac, core);
    if (mac) mac_rst_n = 1'b0;
    if (core) core_rst_n = 1'b0;
    if (cfg) cfg_rst_n = 1'b0;
    #(length);
    if (mac) mac_rst_n = 1'b1;
    if (core) core_rst_n = 1'b1;
    if (cfg) cfg_rst_n = 1'b1;
  endtask

  task automatic send_pool(int count);
    for (int i = 0; i < count && next_pool <= op_count && (collision_first == 0 || next_pool < collision_first); i++) begin
      if (op_code(next_pool) == OP_SEG) begin
        send_queue.push_back(next_pool);
      end
      next_pool++;
    end
  endtask

  task automatic finish_pool();
    drain();
    reg_write(REG_FLUSH, 32'h8000_0000);
    drain();
  endtask

  // first accesses after a reset: an ingress header and a register read, both from the first cycle
  task automatic first_accesses(logic [11:0] address, logic [31:0] want, logic [31:0] mask);
    int head;
    int guard;
    head = next_pool;
    send_pool(1);
    reg_expect(address, want, mask);
    guard = 0;
    while (!accepted[head] && guard < 400) begin
      @(posedge mac_clk);
      guard++;
    end
    if (!accepted[head]) begin
      fail($sformatf("header %0d presented after the reset was never accepted", head));
    end
  endtask

  // reset runs

  task automatic run_reset_mac();
    logic [31:0] count_before;
    reg_write(REG_SEG_LIMIT, 32'd8);
    reg_write(REG_AGE_LIMIT, 32'd8);
    tready_percent = 80;

    // alone in mid-traffic, first accesses right after
    for (int round = 0; round < 6; round++) begin
      send_pool(60);
      mac_cycles(20 + random_below(100));
      @(posedge mac_clk);
      #(DRIVE_DELAY);
      pulse_resets(1, 0, 0);
      first_accesses(REG_SEG_LIMIT, 32'd8, 32'h1F);
      reg_expect(REG_DROPPED, 32'd0, 32'hFFFF_FFFF);
      reg_expect(REG_AGE_LIMIT, 32'd8, 32'hFFF);
    end
    wait_driver();

    // S1: after the reset a new flow whose tag collides with the open aggregate's
    // arrives without its flagged first header, and must not leave under the old flow's header
    drain();
    reg_write(REG_AGE_LIMIT, 32'd4095);
    for (int i = 0; i < 8; i++) send_queue.push_back(collision_first + i);
    wait_driver();
    drain();
    pulse_resets(1, 0, 0);
    for (int i = 8; i < 16; i++) send_queue.push_back(collision_first + i);
    wait_driver();
    drain();
    reg_write(REG_AGE_LIMIT, 32'd8);

    // the source resumes inside a header after the reset: its second beat is taken as a one-beat
    // transfer, dropped and counted
    drain();
    reg_expect(REG_DROPPED, 32'd0, 32'hFFFF_FFFF);
    ingress.reset_seen = 0;
    ingress.resume_inside = 1;
    send_pool(1);
    while (!(ingress.current > 0 && ingress.beat == 1)) @(posedge mac_clk);
    mac_cycles(2);
    #(DRIVE_DELAY);
    if (verbose) $display("header %0d: beat 0 taken, mac_rst_n falls at %0.3f ns", ingress.current, $realtime);
    pulse_resets(1, 0, 0);
    wait_driver();
    if (verbose) $display("its second beat was taken as a transfer of its own by %0.3f ns", $realtime);
    ingress.resume_inside = 0;
    send_pool(4);
    drain();
    reg_expect(REG_DROPPED, 32'd1, 32'hFFFF_FFFF);

    // in each cycle of a header's crossing into the core
    for (int offset = 0; offset < 16; offset++) begin
      drain();
      reg_read(REG_SEGMENTS, count_before);
      send_pool(1);
      while (!driver_busy) @(posedge mac_clk);
      mac_cycles(offset);
      #(DRIVE_DELAY);
      pulse_resets(1, 0, 0);
      send_pool(3);
      wait_driver();
    end

    // DROPPED across a mac reset: two and then four wrong-count transfers (Gray 011 and 110), then
    // a reset of minimum length at a different phase each round, with DROPPED read back to back
    // from before the fall to after the release. Every read returns the count before the reset
    // or 0, and 0 from the first 0 on.
    drain();
    for (int round = 0; round < 8; round++) begin
      logic [31:0] count_reset;
      bit zero_seen;
      bit reading;
      count_reset = round % 2 == 0 ? 32'd2 : 32'd4;
      for (int i = 0; i < int'(count_reset); i++) send_queue.push_back(collision_first + 16 + i);
      wait_driver();
      mac_cycles(4);
      reg_expect(REG_DROPPED, count_reset, 32'hFFFF_FFFF);
      zero_seen = 0;
      reading = 1;
      fork
        begin
          core_cycles(7 + round);
          #(DRIVE_DELAY + 0.16 * round);
          pulse_resets(1, 0, 0);
          mac_cycles(8);
          reading = 0;
        end
        while (reading) begin
          logic [31:0] data;
          reg_read(REG_DROPPED, data);
          if (data == 32'd0) begin
            zero_seen = 1;
          end else if (data != count_reset || zero_seen) begin
            fail($sformatf("DROPPED read %0d across a mac reset from %0d%s", data, count_reset,
                           zero_seen ? ", after a read of 0" : ""));
          end
        end
      join
      reg_expect(REG_DROPPED, 32'd0, 32'hFFFF_FFFF);
      if (!zero_seen) fail("no read of DROPPED returned 0 while the mac reset was seen");
    end
    finish_pool();
  endtask

  task automatic run_reset_core();
    logic [31:0] data;
    int ticket;
    int aborted_before;
    bit applied;
    reg_write(REG_SEG_LIMIT, 32'd9);
    reg_write(REG_AGE_LIMIT, 32'd8);
    tready_percent = 75;

    // alone in mid-traffic; register values are kept and counters cleared
    for (int round = 0; round < 5; round++) begin
      send_pool(60);
      core_cycles(30 + random_below(120));
      @(posedge core_clk);
      #(DRIVE_DELAY);
      pulse_resets(0, 1, 0);
      first_accesses(REG_SEG_LIMIT, 32'd9, 32'h1F);
      reg_expect(REG_AGE_LIMIT, 32'd8, 32'hFFF);
    end
    wait_driver();
    drain();
    pulse_resets(0, 1, 0);
    reg_expect(REG_SEGMENTS, 32'd0, 32'hFFFF_FFFF);
    reg_expect(REG_AGGREGATES, 32'd0, 32'hFFFF_FFFF);
    reg_expect(REG_PASSTHROUGH, 32'd0, 32'hFFFF_FFFF);
    reg_expect(REG_OOS_CLOSES, 32'd0, 32'hFFFF_FFFF);
    reg_expect(REG_REBINDS, 32'd0, 32'hFFFF_FFFF);
    reg_expect(REG_DROPPED, 32'd0, 32'hFFFF_FFFF);

    // R15: a write in flight is cut; a completed handshake has been applied, and later data never
    // pairs with the cut write's address
    for (int offset = 0; offset < 10; offset++) begin
      send_pool(20);
      ticket = access_done + access_queue.size() + 1;
      aborted_before = access_aborted;
      access_queue.push_back('{write: 1'b1, both: 1'b0, address: REG_BYTE_LIMIT, data: 32'd40000 + offset, strobe: 4'hF});
      core_cycles(offset);
      #(DRIVE_DELAY);
      pulse_resets(0, 1, 0);
      wait (access_done >= ticket);
      applied = access_aborted == aborted_before || access_handshake;
      reg_read(REG_BYTE_LIMIT, data);
      if (data[15:0] != (applied ? 16'(40000 + offset) : 16'd65535)) begin
        fail($sformatf("BYTE_LIMIT reads %0d after a write of %0d cut by a core reset (handshake %0d)", data[15:0],
                       40000 + offset, applied));
      end
      reg_write(REG_AGE_LIMIT, 32'd20 + offset);
      reg_expect(REG_BYTE_LIMIT, data, 32'hFFFF);
      reg_expect(REG_AGE_LIMIT, 32'd20 + offset, 32'hFFF);
      reg_write(REG_BYTE_LIMIT, 32'd65535);
    end
    wait_driver();

    // in each cycle of a header's crossing into the core
    for (int offset = 0; offset < 16; offset++) begin
      drain();
      send_pool(1);
      while (!driver_busy) @(posedge mac_clk);
      core_cycles(offset);
      #(DRIVE_DELAY);
      pulse_resets(0, 1, 0);
      send_pool(3);
      wait_driver();
    end
    finish_pool();
  endtask

  task automatic run_reset_cfg();
    logic [31:0] count_before;
    logic [31:0] count_after;
    int ticket;
    int aborted_before;
    bit late;
    tready_percent = 85;

    // S6: an access outstanding when cfg_rst_n is pulsed gets no response, and
    // the master, reset with it, sees no stale one
    for (int offset = 0; offset < 10; offset++) begin
      reg_write(REG_SEG_LIMIT, 32'd5);
      reg_write(REG_BYTE_LIMIT, 32'd20000);
      reg_write(REG_AGE_LIMIT, 32'd100);
      reg_write(REG_CTRL, 32'd1);
      reg_read(REG_SEGMENTS, count_before);
      send_pool(40);
      ticket = access_done + access_queue.size() + 1;
      aborted_before = access_aborted;
      access_queue.push_back('{write: 1'(offset % 2), both: 1'b0, address: REG_AGE_LIMIT, data: 32'd7, strobe: 4'hF});
      core_cycles(offset);
      #(DRIVE_DELAY);
      late = access_done < ticket;
      pulse_resets(0, 0, 1);
      wait (access_done >= ticket);

      // an access that started only after the release completes normally
      late = late && access_aborted == aborted_before && offset % 2 == 1;

      // register values return to their defaults while the core runs on
      first_accesses(REG_SEG_LIMIT, 32'd16, 32'h1F);
      reg_expect(REG_BYTE_LIMIT, 32'd65535, 32'hFFFF);
      reg_expect(REG_AGE_LIMIT, late ? 32'd7 : 32'd64, 32'hFFF);
      reg_expect(REG_CTRL, 32'd3, 32'h3);
      reg_expect(REG_STATUS, 32'd0, 32'h0);
      reg_read(REG_SEGMENTS, count_after);
      if (count_after < count_before) begin
        fail($sformatf("SEGMENTS fell from %0d to %0d across a cfg reset", count_before, count_after));
      end
    end
    wait_driver();
    finish_pool();
  endtask

  task automatic random_state();
    int cycles;
    tready_percent = 30 + random_below(70);
    reg_write(REG_SEG_LIMIT, 32'(1 + random_below(16)));
    reg_write(REG_BYTE_LIMIT, random_below(2) == 1 ? 32'd65535 : 32'd12000);
    reg_write(REG_AGE_LIMIT, 32'(1 + random_below(200)));
    send_pool(40 + random_below(200));
    cycles = 50 + random_below(600);
    core_cycles(cycles);
    // a register write in flight when the resets fall
    if (random_below(2) == 1) begin
      access_queue.push_back('{write: 1'b1, both: 1'b0, address: REG_CTRL, data: 32'd1, strobe: 4'hF});
      wait (access_queue.size() == 0);
    end
    core_cycles(random_below(4));
    #(random_below(1000) / 1000.0);
  endtask

  // all three fall together; one of them may be released later than the joint minimum
  task automatic pulse_joint(int variant);
    real length;
    length = reset_length_ns(1, 1, 1);
    note_reset_losses(1, 1);
    mac_rst_n = 1'b0;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #(length);
    if (variant != 1) cfg_rst_n = 1'b1;
    if (variant != 2) core_rst_n = 1'b1;
    if (variant != 3) mac_rst_n = 1'b1;
    #(3.3 + variant);
    mac_rst_n = 1'b1;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
  endtask

  task automatic run_reset_joint();
    // R10, R12: together at minimum length from random states, released together or one later
    for (int round = 0; round < 6; round++) begin
      random_state();
      pulse_joint(round % 4);
      send_queue.delete();
      first_accesses(REG_CTRL, 32'd3, 32'h3);
      reg_expect(REG_SEG_LIMIT, 32'd16, 32'h1F);
      reg_expect(REG_BYTE_LIMIT, 32'd65535, 32'hFFFF);
      reg_expect(REG_AGE_LIMIT, 32'd64, 32'hFFF);
      reg_expect(REG_DROPPED, 32'd0, 32'hFFFF_FFFF);
      wait_driver();
      drain();
    end
    tready_percent = 100;

    // R11: each reset alone in each cycle of a header's crossing
    for (int which = 0; which < 3; which++) begin
      for (int offset = 0; offset < 14; offset++) begin
        drain();
        send_pool(1);
        while (!driver_busy) @(posedge mac_clk);
        if (which == 1) begin
          core_cycles(offset);
        end else begin
          mac_cycles(offset);
        end
        #(DRIVE_DELAY);
        pulse_resets(which == 0, which == 1, which == 2);
        send_pool(2);
        wait_driver();
      end
    end
    finish_pool();
  endtask

  // runs
  initial begin
    real period;
    logic [31:0] data;
    loaded = 1'b0;
    clocks_set = 1'b0;
    scan_toggle = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    core_rst_n = 1'b0;
    mac_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    next_pool = 1;
    for (int i = 1; i <= 5; i++) figure[i] = 0;

    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("seed=%d", seed_value)) begin
      seed_value = 1;
    end
    seed(seed_value);
    verbose = $test$plusargs("verbose");
    period = 1.0;
    if ($value$plusargs("period_ns=%f", period)) begin
      core_period_ns = period;
    end
    core_half = core_period_ns / 2.0;

    // mac_clk runs at its specified period except where the core must be the bottleneck
    case (test)
      "saturation": mac_period_ns = 0.5;
      "limits": mac_period_ns = 0.64;
      "ordering", "stalls", "errors", "random": mac_period_ns = 0.8;
      default: mac_period_ns = 1.28;
    endcase
    mac_half = mac_period_ns / 2.0;

    // at half the core period mac_clk edges fall on core_clk edges, so saturation counts are exact
    mac_offset = test == "saturation" ? core_half - mac_half : 0.37;
    clocks_set = 1'b1;
    scan_toggle = test == "workload";

    load(test.substr(0, 4) == "reset" ? "reset_pool" : test);
    $display("run %s, seed %0d, core %0.3f ns, mac %0.3f ns, %0d ops, %0d expected packets", test, seed_value,
             core_period_ns, mac_period_ns, op_count, expected_count);

    // power-on reset, all domains together
    #(reset_length_ns(1, 1, 1) + 5.0);
    @(posedge core_clk);
    #(DRIVE_DELAY);
    core_rst_n = 1'b1;
    mac_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    power_on = 0;

    case (test)
      "reset_mac": run_reset_mac();
      "reset_core": run_reset_core();
      "reset_cfg": run_reset_cfg();
      "reset_joint": run_reset_joint();
      default: run_case();
    endcase

    final_checks();

    if (test == "workload") begin
      if (ingress.stall_cycles > 0) begin
        fail($sformatf("s_axis_tready held back %0d beats at line rate", ingress.stall_cycles));
      end
    end
    if (test == "saturation") begin
      $display("FIGURE coalesce_cycles_per_kseg %0d", figure[1] > figure[2] ? figure[1] : figure[2]);
      $display("FIGURE passthrough_cycles_per_kseg %0d", figure[3] > figure[4] ?
               (figure[3] > figure[5] ? figure[3] : figure[5]) : (figure[4] > figure[5] ? figure[4] : figure[5]));
      for (int i = 1; i <= 5; i++) begin
        if (figure[i] == 0) begin
          fail($sformatf("saturation measurement %0d is missing", i));
        end
      end
    end
    if (test == "latency") begin
      if (flush_latency_count == 0) begin
        fail("no forced flush was measured");
      end
      $display("forced flushes measured: %0d, the slowest %s", flush_latency_count, flush_latency_worst);
      $display("FIGURE flush_latency_cycles %0d", flush_latency_max);
      if (flush_latency_max > FLUSH_LATENCY_LIMIT) begin
        fail($sformatf("forced flush latency of %0d cycles exceeds %0d (%s)", flush_latency_max, FLUSH_LATENCY_LIMIT,
                       flush_latency_worst));
      end
    end

    $display("%0d packets checked (%0d aggregates, %0d closed by flushes, age or other segments), %0d errors",
             packets_seen, scoreboard.aggregates_seen, scoreboard.unforced_closes, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
