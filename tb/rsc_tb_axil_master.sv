module rsc_tb_axil_master
  import rsc_tb_pkg::*;
(
  input logic core_clk,
  input logic core_rst_n,
  input logic cfg_rst_n,
  input logic cfg_phase,
  output logic [11:0] s_axil_awaddr,
  output logic s_axil_awvalid,
  input logic s_axil_awready,
  output logic [31:0] s_axil_wdata,
  output logic [3:0] s_axil_wstrb,
  output logic s_axil_wvalid,
  input logic s_axil_wready,
  input logic [1:0] s_axil_bresp,
  input logic s_axil_bvalid,
  output logic s_axil_bready,
  output logic [11:0] s_axil_araddr,
  output logic s_axil_arvalid,
  input logic s_axil_arready,
  input logic [31:0] s_axil_rdata,
  input logic [1:0] s_axil_rresp,
  input logic s_axil_rvalid,
  output logic s_axil_rready
);

  localparam real DRIVE_DELAY = 0.1;

  logic phase_sampled;
  logic awready_sampled;
  logic wready_sampled;
  logic bvalid_sampled;
  logic [1:0] bresp_sampled;
  logic arready_sampled;
  logic rvalid_sampled;
  logic [31:0] rdata_sampled;
  logic [1:0] rresp_sampled;

  typedef enum int {IDLE, ADDRESS, RESPONSE} state_t;
  state_t state;
  access_t access;
  bit write_done;
  bit read_done;
  bit write_taken;
  bit read_taken;
  int wait_cycles;
  int core_reset_edges;
  int cfg_reset_edges;
  int core_release_edges;
  int cfg_release_edges;
  bit outputs_high;

  // the master steps with cfg_clk, whose rising edges end the core cycles flagged by cfg_phase
  always @(negedge core_clk) begin
    phase_sampled <= cfg_phase;
    awready_sampled <= s_axil_awready;
    wready_sampled <= s_axil_wready;
    bvalid_sampled <= s_axil_bvalid;
    bresp_sampled <= s_axil_bresp;
    arready_sampled <= s_axil_arready;
    rvalid_sampled <= s_axil_rvalid;
    rdata_sampled <= s_axil_rdata;
    rresp_sampled <= s_axil_rresp;
  end

  task automatic idle_bus();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    s_axil_awaddr = '0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_araddr = '0;
  endtask

  // an access drives the write channels, the read channel, or both at once
  task automatic start(access_t next);
    bit writes;
    bit reads;
    access = next;
    state = ADDRESS;
    wait_cycles = 0;
    access_handshake = 0;
    writes = access.write || access.both;
    reads = !access.write || access.both;
    write_taken = !writes;
    read_taken = !reads;
    write_done = !writes;
    read_done = !reads;
    if (writes) begin
      s_axil_awaddr = access.address;
      s_axil_wdata = access.data;
      s_axil_wstrb = access.strobe;
      s_axil_awvalid = 1'b1;
      s_axil_wvalid = 1'b1;
    end
    if (reads) begin
      s_axil_araddr = access.address;
      s_axil_arvalid = 1'b1;
    end
  endtask

  // the master's own reset is asynchronous, so no handshake completes after a reset input falls
  always @(negedge core_rst_n or negedge cfg_rst_n) begin
    idle_bus();
  end

  initial begin
    state = IDLE;
    core_reset_edges = 0;
    cfg_reset_edges = 0;
    core_release_edges = 100;
    cfg_release_edges = 100;
    idle_bus();
    forever begin
      @(posedge core_clk);
      outputs_high = awready_sampled || wready_sampled || arready_sampled || bvalid_sampled || rvalid_sampled;

      // no port accepts a transfer while the logic behind it is in reset
      if (!core_rst_n) begin
        core_reset_edges++;
        core_release_edges = 0;
        if (outputs_high && core_reset_edges > assert_lag(CORE_AXIL_FALL_EDGES)) begin
          fail("AXI4-Lite ready or valid output high while core_rst_n is asserted");
        end
        if (phase_sampled && core_reset_edges > assert_lag(CORE_PHASE_FALL_EDGES)) begin
          fail($sformatf("cfg_phase high after core_clk edge %0d of a core reset", core_reset_edges - 1));
        end
      end else begin
        core_reset_edges = 0;
        core_release_edges++;
      end
      if (!cfg_rst_n) begin
        cfg_reset_edges++;
        cfg_release_edges = 0;
        if (outputs_high && cfg_reset_edges > assert_lag(CFG_AXIL_FALL_CORE_EDGES)) begin
          fail("AXI4-Lite ready or valid output high while cfg_rst_n is asserted");
        end
      end else begin
        cfg_reset_edges = 0;
        if (phase_sampled) begin
          cfg_release_edges++;
        end
      end
      if (outputs_high && core_rst_n && core_release_edges <= CORE_WORK_FIRST_EDGE) begin
        fail($sformatf("AXI4-Lite output high %0d core_clk edges after core_rst_n rose", core_release_edges));
      end
      if (outputs_high && cfg_rst_n && cfg_release_edges < CFG_AXIL_RISE_CFG_EDGES) begin
        fail($sformatf("AXI4-Lite output high %0d cfg_clk edges after cfg_rst_n rose", cfg_release_edges));
      end

      // the master shares both resets and abandons an access in flight
      if (!core_rst_n || !cfg_rst_n) begin
        if (state != IDLE) begin
          access_aborted++;
          access_done++;
          state = IDLE;
        end
        #(DRIVE_DELAY);
        idle_bus();
        continue;
      end
      if (!phase_sampled) begin
        continue;
      end

      if (bvalid_sampled && !(state != IDLE && write_taken && !write_done)) begin
        fail("AXI4-Lite bvalid without an outstanding write");
      end
      if (rvalid_sampled && !(state != IDLE && read_taken && !read_done)) begin
        fail("AXI4-Lite rvalid without an outstanding read");
      end
      if (state != IDLE && !write_taken && awready_sampled != wready_sampled) begin
        fail("AXI4-Lite awready and wready differ");
      end
      if (state != IDLE) begin
        wait_cycles++;
        if (wait_cycles == 200) begin
          fail($sformatf("AXI4-Lite access to 0x%03x not answered", access.address));
        end
      end

      #(DRIVE_DELAY);
      if (state != IDLE) begin
        if (write_taken && !write_done && bvalid_sampled) begin
          write_done = 1;
          access_resp = bresp_sampled;
          s_axil_bready = 1'b0;
        end
        if (read_taken && !read_done && rvalid_sampled) begin
          read_done = 1;
          access_rdata = rdata_sampled;
          if (access.both) begin
            access_read_resp = rresp_sampled;
          end else begin
            access_resp = rresp_sampled;
          end
          s_axil_rready = 1'b0;
        end
        if (!write_taken && awready_sampled && wready_sampled) begin
          if (access.address == REG_FLUSH && access.strobe[3] && access.data[31]) begin
            for (int i = 0; i < 256; i++) begin
              flush_command_ns[i] = $realtime;
            end
          end else if (access.address == REG_FLUSH && access.strobe[0]) begin
            flush_command_ns[access.data[7:0]] = $realtime;
          end
          write_taken = 1;
          access_handshake = 1;
          s_axil_awvalid = 1'b0;
          s_axil_wvalid = 1'b0;
          s_axil_bready = 1'b1;
        end
        if (!read_taken && arready_sampled) begin
          read_taken = 1;
          access_handshake = 1;
          s_axil_arvalid = 1'b0;
          s_axil_rready = 1'b1;
        end
        if (write_done && read_done) begin
          access_done++;
          state = IDLE;
        end else if (write_taken && read_taken) begin
          state = RESPONSE;
        end
      end
      if (state == IDLE && access_queue.size() > 0) begin
        start(access_queue.pop_front());
      end
    end
  end

endmodule
