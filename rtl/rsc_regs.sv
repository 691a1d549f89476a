module rsc_regs
  import rsc_pkg::*;
(
  input  logic cfg_clk,
  input  logic core_clk,
  input  logic cfg_reset,
  input  logic cfg_value_reset,
  input  logic core_reset,
  input  logic test_en,
  output logic axil_enable,

  input  logic [11:0] s_axil_awaddr,
  input  logic s_axil_awvalid,
  output logic s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0] s_axil_wstrb,
  input  logic s_axil_wvalid,
  output logic s_axil_wready,
  output logic [1:0] s_axil_bresp,
  output logic s_axil_bvalid,
  input  logic s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic s_axil_arvalid,
  output logic s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0] s_axil_rresp,
  output logic s_axil_rvalid,
  input  logic s_axil_rready,

  output cfg_t cfg,
  output logic flush_cmd_valid,
  output logic flush_cmd_all,
  output logic [7:0] flush_cmd_ctx,
  input  core_events_t events,
  input  logic [7:0] open_count,
  input  logic emit_empty,
  input  logic flush_pending_any,
  input  logic fifo_empty,
  input  logic [31:0] dropped_gray,
  input  logic dropped_hold
);

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_SEG_LIMIT = 12'h004;
  localparam logic [11:0] ADDR_BYTE_LIMIT = 12'h008;
  localparam logic [11:0] ADDR_AGE_LIMIT = 12'h00C;
  localparam logic [11:0] ADDR_FLUSH = 12'h010;
  localparam logic [11:0] ADDR_STATUS = 12'h014;
  localparam logic [11:0] ADDR_SEGMENTS = 12'h020;
  localparam logic [11:0] ADDR_AGGREGATES = 12'h024;
  localparam logic [11:0] ADDR_PASSTHROUGH = 12'h028;
  localparam logic [11:0] ADDR_OOS_CLOSES = 12'h02C;
  localparam logic [11:0] ADDR_REBINDS = 12'h030;
  localparam logic [11:0] ADDR_DROPPED = 12'h034;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic write_ready;
  logic write_fire;
  logic write_okay;
  logic bvalid;
  logic [1:0] bresp;
  logic read_ready;
  logic read_fire;
  logic read_okay;
  logic rvalid;
  logic [1:0] rresp;
  logic [31:0] read_data;
  logic read_clk;

  logic enable;
  logic coalesce_enable;
  logic [4:0] seg_limit;
  logic [15:0] byte_limit;
  logic [AGE_W-1:0] age_limit;
  logic [4:0] seg_limit_written;
  logic flush_all_written;
  logic flush_command;

  logic [31:0] segments;
  logic [31:0] aggregates;
  logic [31:0] passthrough;
  logic [31:0] oos_closes;
  logic [31:0] rebinds;
  logic [31:0] dropped_gray_synced;
  logic dropped_hold_synced;
  logic [31:0] dropped;

  // channel handshakes, masked until one cycle after the channel reset
  assign write_fire = write_ready && s_axil_awvalid && s_axil_wvalid;
  assign read_fire = read_ready && s_axil_arvalid;

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      axil_enable <= 1'b0;
      write_ready <= 1'b0;
      bvalid <= 1'b0;
      bresp <= RESP_OKAY;
      read_ready <= 1'b0;
      rvalid <= 1'b0;
      rresp <= RESP_OKAY;
    end else begin
      axil_enable <= 1'b1;
      write_ready <= !write_ready && !bvalid && s_axil_awvalid && s_axil_wvalid;
      read_ready <= !read_ready && !rvalid && s_axil_arvalid;

      if (write_fire) begin
        bvalid <= 1'b1;
        bresp <= write_okay ? RESP_OKAY : RESP_SLVERR;
      end else if (s_axil_bready) begin
        bvalid <= 1'b0;
      end

      if (read_fire) begin
        rvalid <= 1'b1;
        rresp <= read_okay ? RESP_OKAY : RESP_SLVERR;
      end else if (s_axil_rready) begin
        rvalid <= 1'b0;
      end
    end
  end

  assign s_axil_awready = write_ready && axil_enable;
  assign s_axil_wready = write_ready && axil_enable;
  assign s_axil_bvalid = bvalid && axil_enable;
  assign s_axil_bresp = bresp;
  assign s_axil_arready = read_ready && axil_enable;
  assign s_axil_rvalid = rvalid && axil_enable;
  assign s_axil_rresp = rresp;

  // write decode
  always_comb begin
    case (s_axil_awaddr)
      ADDR_CTRL, ADDR_SEG_LIMIT, ADDR_BYTE_LIMIT, ADDR_AGE_LIMIT, ADDR_FLUSH: write_okay = 1'b1;
      default: write_okay = 1'b0;
    endcase
  end

  // a written limit of 0 stores 1, above 16 stores 16
  always_comb begin
    if (s_axil_wdata[4:0] == 5'd0) begin
      seg_limit_written = 5'd1;
    end else if (s_axil_wdata[4:0] > 5'(MAX_SEGMENTS)) begin
      seg_limit_written = 5'(MAX_SEGMENTS);
    end else begin
      seg_limit_written = s_axil_wdata[4:0];
    end
  end

  // register values, kept over a core reset
  always_ff @(posedge cfg_clk) begin
    if (cfg_value_reset) begin
      enable <= 1'b1;
      coalesce_enable <= 1'b1;
      seg_limit <= 5'(MAX_SEGMENTS);
      byte_limit <= 16'hFFFF;
      age_limit <= AGE_W'(64);
    end else if (write_fire) begin
      if (s_axil_awaddr == ADDR_CTRL && s_axil_wstrb[0]) begin
        enable <= s_axil_wdata[0];
        coalesce_enable <= s_axil_wdata[1];
      end
      if (s_axil_awaddr == ADDR_SEG_LIMIT && s_axil_wstrb[0]) begin
        seg_limit <= seg_limit_written;
      end
      if (s_axil_awaddr == ADDR_BYTE_LIMIT && s_axil_wstrb[0]) begin
        byte_limit[7:0] <= s_axil_wdata[7:0];
      end
      if (s_axil_awaddr == ADDR_BYTE_LIMIT && s_axil_wstrb[1]) begin
        byte_limit[15:8] <= s_axil_wdata[15:8];
      end
      if (s_axil_awaddr == ADDR_AGE_LIMIT && s_axil_wstrb[0]) begin
        age_limit[7:0] <= s_axil_wdata[7:0];
      end
      if (s_axil_awaddr == ADDR_AGE_LIMIT && s_axil_wstrb[1]) begin
        age_limit[AGE_W-1:8] <= s_axil_wdata[AGE_W-1:8];
      end
    end
  end

  assign cfg.enable = enable;
  assign cfg.coalesce_enable = coalesce_enable;
  assign cfg.seg_limit = seg_limit;
  assign cfg.byte_limit = byte_limit;
  assign cfg.age_limit = age_limit;

  // flush command
  // a field counts only when its byte is strobed. a context index outside the
  // configured range issues no command.
  assign flush_all_written = s_axil_wstrb[3] && s_axil_wdata[31];
  assign flush_command = write_fire && s_axil_awaddr == ADDR_FLUSH
                         && (flush_all_written || (s_axil_wstrb[0] && 32'(s_axil_wdata[7:0]) < 32'(CONTEXTS)));

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      flush_cmd_valid <= 1'b0;
    end else begin
      flush_cmd_valid <= flush_command;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (flush_command) begin
      flush_cmd_all <= flush_all_written;
      flush_cmd_ctx <= s_axil_wdata[7:0];
    end
  end

  // core event counters
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      segments <= '0;
      aggregates <= '0;
      passthrough <= '0;
      oos_closes <= '0;
      rebinds <= '0;
    end else begin
      if (events.segment) begin
        segments <= segments + 32'd1;
      end
      if (events.aggregate) begin
        aggregates <= aggregates + 32'd1;
      end
      if (events.pass) begin
        passthrough <= passthrough + 32'd1;
      end
      if (events.oos_close) begin
        oos_closes <= oos_closes + 32'd1;
      end
      if (events.rebind) begin
        rebinds <= rebinds + 32'd1;
      end
    end
  end

  // dropped count from mac_clk, with the mac reset's hold flag beside it: DROPPED reads 0
  // while the flag is seen, because the count is cleared only behind the flag
  rsc_sync #(
    .WIDTH(33)
  ) u_dropped_sync (
    .clk(cfg_clk),
    .reset(1'b0),
    .d({dropped_hold, dropped_gray}),
    .q({dropped_hold_synced, dropped_gray_synced})
  );

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      dropped[i] = ^(dropped_gray_synced >> i) & ~dropped_hold_synced;
    end
  end

  // read decode
  always_comb begin
    read_okay = 1'b1;
    read_data = '0;
    case (s_axil_araddr)
      ADDR_CTRL: read_data = {30'd0, coalesce_enable, enable};
      ADDR_SEG_LIMIT: read_data = {27'd0, seg_limit};
      ADDR_BYTE_LIMIT: read_data = {16'd0, byte_limit};
      ADDR_AGE_LIMIT: read_data = {20'd0, age_limit};
      ADDR_FLUSH: read_data = '0;
      ADDR_STATUS: read_data = {21'd0, fifo_empty, flush_pending_any, emit_empty, open_count};
      ADDR_SEGMENTS: read_data = segments;
      ADDR_AGGREGATES: read_data = aggregates;
      ADDR_PASSTHROUGH: read_data = passthrough;
      ADDR_OOS_CLOSES: read_data = oos_closes;
      ADDR_REBINDS: read_data = rebinds;
      ADDR_DROPPED: read_data = dropped;
      default: read_okay = 1'b0;
    endcase
  end

  rsc_clock_gate u_read_gate (
    .clk(cfg_clk),
    .enable(read_fire),
    .test_en(test_en),
    .gclk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    s_axil_rdata <= read_data;
  end

endmodule
