`timescale 1ns/1ps

module reset_xcheck_tb;

  // clocks at their specified periods
  localparam realtime CORE_PERIOD = 1.0;
  localparam realtime MAC_PERIOD = 1.28;
  localparam realtime SCAN_PERIOD = 10.0;

  // reset lengths of the minimum-length tests in the specification
  realtime mac_reset_length = 5.2;
  realtime core_reset_length = 6.1;
  realtime cfg_reset_length = 8.1;

  logic core_clk = 1'b0;
  logic mac_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic mac_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic cfg_phase;

  logic [383:0] s_axis_tdata = '0;
  logic [47:0] s_axis_tkeep = '0;
  logic [95:0] s_axis_tuser = '0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;

  logic [511:0] m_axis_tdata;
  logic [63:0] m_axis_tkeep;
  logic [31:0] m_axis_tuser;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b1;

  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b1;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b1;

  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(MAC_PERIOD / 2) mac_clk = ~mac_clk;
  always #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;

  alphorn_rsc dut (.*);

  // control outputs, checked in every core and mac cycle once checking is on
  // cfg_clk is stopped across a core release and an unknown divider gives it no edge before
  // that, so the AXI4-Lite outputs are checked from the seventh core_clk edge after core_rst_n
  // rises, the latest first cfg_clk edge that the interface specification allows.
  logic checking = 1'b0;
  logic axil_checking = 1'b0;
  int errors = 0;
  int samples = 0;
  string phase_name = "start";

  task automatic check_output(string name, logic [63:0] value, int width);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
        errors++;
        if (errors <= 20)
          $display("XCHECK ERROR %0.3f ns, %s: %s = %0h", $realtime, phase_name, name, value);
        return;
      end
    end
  endtask

  task automatic check_outputs();
    samples++;
    check_output("s_axis_tready", 64'(s_axis_tready), 1);
    check_output("m_axis_tvalid", 64'(m_axis_tvalid), 1);
    check_output("m_axis_tlast", 64'(m_axis_tlast), 1);
    check_output("m_axis_tkeep", m_axis_tkeep, 64);
    check_output("m_axis_tuser", 64'(m_axis_tuser), 32);
    check_output("cfg_phase", 64'(cfg_phase), 1);
    check_output("scan_out", 64'(scan_out), 16);
    if (axil_checking) begin
      check_output("s_axil_awready", 64'(s_axil_awready), 1);
      check_output("s_axil_wready", 64'(s_axil_wready), 1);
      check_output("s_axil_bvalid", 64'(s_axil_bvalid), 1);
      check_output("s_axil_bresp", 64'(s_axil_bresp), 2);
      check_output("s_axil_arready", 64'(s_axil_arready), 1);
      check_output("s_axil_rvalid", 64'(s_axil_rvalid), 1);
      check_output("s_axil_rresp", 64'(s_axil_rresp), 2);
    end
  endtask

  // outputs change only after rising edges, so the falling edges see settled values
  always @(negedge core_clk) begin
    if (checking)
      check_outputs();
  end

  always @(negedge mac_clk) begin
    if (checking)
      check_outputs();
  end

  // traffic seen at the ports
  int egress_beats = 0;
  int egress_packets = 0;
  int reads_done = 0;
  int headers_sent = 0;

  always @(posedge core_clk) begin
    if (checking && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      egress_beats++;
      if (m_axis_tlast === 1'b1)
        egress_packets++;
    end
  end

  // inputs change on falling edges, away from every rising edge of core_clk, cfg_clk and mac_clk
  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // cfg_phase marks the core cycle that ends with a cfg_clk rising edge
  task automatic wait_cfg_edge_ahead();
    do
      @(negedge core_clk);
    while (cfg_phase !== 1'b1);
  endtask

  task automatic axil_read(logic [11:0] address);
    int wait_edges;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    wait_edges = 0;
    do begin
      wait_cfg_edge_ahead();
      wait_edges++;
    end while (s_axil_arready !== 1'b1 && wait_edges < 64);
    @(negedge core_clk);
    s_axil_arvalid = 1'b0;
    if (wait_edges >= 64) begin
      errors++;
      $display("XCHECK ERROR %0.3f ns, %s: read of 0x%03h not accepted", $realtime, phase_name, address);
      return;
    end
    wait_edges = 0;
    while (s_axil_rvalid !== 1'b1 && wait_edges < 64) begin
      wait_cfg_edge_ahead();
      wait_edges++;
    end
    if (wait_edges >= 64) begin
      errors++;
      $display("XCHECK ERROR %0.3f ns, %s: no response to the read of 0x%03h", $realtime, phase_name, address);
      return;
    end
    reads_done++;
    $display("XCHECK %0.3f ns, %s: read 0x%03h = 0x%08h, rresp %b", $realtime, phase_name, address, s_axil_rdata,
             s_axil_rresp);
    @(negedge core_clk);
  endtask

  // one 54-byte IPv4 TCP header for a context above CONTEXTS, which passes through
  task automatic send_header();
    logic [767:0] header;
    int wait_edges;
    wait_edges = 0;
    header = '0;
    header[12*8 +: 16] = 16'h0008;
    header[14*8 +: 8] = 8'h45;
    header[23*8 +: 8] = 8'h06;
    header[46*8 +: 8] = 8'h50;
    header[47*8 +: 8] = 8'h10;
    for (int beat = 0; beat < 2 && wait_edges < 64; beat++) begin
      @(negedge mac_clk);
      s_axis_tdata = header[384*beat +: 384];
      s_axis_tkeep = (beat == 0) ? {48{1'b1}} : 48'h3f;
      s_axis_tuser = {6'd0, 1'b1, 1'b1, 48'h0000_1000_0000, 16'h0000, 16'd100, 8'd200};
      s_axis_tlast = beat == 1;
      s_axis_tvalid = 1'b1;
      wait_edges = 0;
      while (s_axis_tready !== 1'b1 && wait_edges < 64) begin
        @(negedge mac_clk);
        wait_edges++;
      end
      if (wait_edges >= 64) begin
        errors++;
        $display("XCHECK ERROR %0.3f ns, %s: ingress beat %0d not accepted", $realtime, phase_name, beat);
      end
    end
    @(negedge mac_clk);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    headers_sent++;
  endtask

  // idle bus, a few register reads, one header, then idle again
  task automatic traffic();
    int packets_before;
    packets_before = egress_packets;
    core_cycles(100);
    axil_read(12'h000);
    axil_read(12'h014);
    axil_read(12'h004);
    core_cycles(20);
    send_header();
    core_cycles(200);
    if (egress_packets != packets_before + 1) begin
      errors++;
      $display("XCHECK ERROR %0.3f ns, %s: %0d egress packets after one header", $realtime, phase_name,
               egress_packets - packets_before);
    end
  endtask

  task automatic pulse_reset(string name);
    phase_name = {name, " reset alone"};
    @(negedge core_clk);
    #(0.3);
    if (name == "mac") begin
      mac_rst_n = 1'b0;
      #(mac_reset_length);
      mac_rst_n = 1'b1;
    end else if (name == "core") begin
      core_rst_n = 1'b0;
      #(core_reset_length);
      core_rst_n = 1'b1;
    end else begin
      cfg_rst_n = 1'b0;
      #(cfg_reset_length);
      cfg_rst_n = 1'b1;
    end
    $display("XCHECK %0.3f ns: %s released", $realtime, phase_name);
    traffic();
  endtask

  // +glitch_start: the mac_clk reset synchronizers' clocked stages start at 1 (second) and 0
  // (first), so that ingress sees its reset as 1, 0, 1 at its first three edges, the
  // dropped-transfer count starts at a nonzero value (+start_count=HEX, else 7a3c96e1), and the
  // Gray check's copy of it at the inverse. Every other flop starts unknown, as in the plain run.
  logic [31:0] start_count = 32'h7a3c96e1;

  initial begin
    if ($test$plusargs("glitch_start")) begin
      void'($value$plusargs("start_count=%h", start_count));
      dut.u_mac_reset_sync.clocked_stage = 2'b10;
      dut.u_mac_core_reset_sync.clocked_stage = 2'b10;
      dut.u_ingress.dropped_count = start_count;
      dut.u_ingress.dropped_gray = start_count ^ (start_count >> 1);
      dut.u_ingress.dropped_gray_previous = ~(start_count ^ (start_count >> 1));
      $display("XCHECK glitch start: mac reset synchronizers at 1, 0; dropped count %08h", start_count);
    end
  end

  initial begin
    void'($value$plusargs("mac_reset_ns=%f", mac_reset_length));
    void'($value$plusargs("core_reset_ns=%f", core_reset_length));
    void'($value$plusargs("cfg_reset_ns=%f", cfg_reset_length));
    $display("XCHECK reset lengths: mac %0.2f ns, core %0.2f ns, cfg %0.2f ns", mac_reset_length,
             core_reset_length, cfg_reset_length);

    // joint reset from the unknown start, cfg_rst_n falling with core_rst_n
    phase_name = "joint reset";
    #(0.2);
    fork
      begin
        #(core_reset_length);
        repeat (7) @(posedge core_clk);
        #(0.1);
        axil_checking = 1'b1;
      end
    join_none
    fork
      if (mac_reset_length > 0.0) begin
        mac_rst_n = 1'b0;
        #(mac_reset_length);
        mac_rst_n = 1'b1;
      end
      if (core_reset_length > 0.0) begin
        core_rst_n = 1'b0;
        #(core_reset_length);
        core_rst_n = 1'b1;
      end
      if (cfg_reset_length > 0.0) begin
        cfg_rst_n = 1'b0;
        #(cfg_reset_length);
        cfg_rst_n = 1'b1;
      end
    join
    $display("XCHECK %0.3f ns: all resets released, checking from here", $realtime);
    checking = 1'b1;
    traffic();

    pulse_reset("mac");
    pulse_reset("core");
    pulse_reset("cfg");

    $display("XCHECK %0d samples, %0d register reads, %0d headers sent, %0d egress beats in %0d packets",
             samples, reads_done, headers_sent, egress_beats, egress_packets);
    if (errors == 0 && reads_done == 12 && egress_packets == 4)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    #(20000.0);
    $display("XCHECK FAIL: watchdog at %0.3f ns", $realtime);
    $finish;
  end

endmodule
