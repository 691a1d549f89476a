module alphorn_rsc
  import rsc_pkg::*;
(
  input  logic core_clk,
  input  logic mac_clk,
  input  logic scan_clk,

  input  logic core_rst_n,
  input  logic mac_rst_n,
  input  logic cfg_rst_n,

  output logic cfg_phase,

  input  logic [383:0] s_axis_tdata,
  input  logic [47:0] s_axis_tkeep,
  input  logic [95:0] s_axis_tuser,
  input  logic s_axis_tlast,
  input  logic s_axis_tvalid,
  output logic s_axis_tready,

  output logic [511:0] m_axis_tdata,
  output logic [63:0] m_axis_tkeep,
  output logic [31:0] m_axis_tuser,
  output logic m_axis_tlast,
  output logic m_axis_tvalid,
  input  logic m_axis_tready,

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

  input  logic scan_mode,
  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int DIVIDER_LEAD = 6;

  logic core_clk_g;
  logic mac_clk_g;
  logic cfg_clk_divided;
  logic cfg_clk_g;
  logic test_en;

  logic core_pin_reset;
  logic mac_pin_reset_core;
  logic mac_pin_reset;
  logic core_pin_reset_mac;
  logic cfg_value_reset;
  logic [1:0] core_pin_reset_delay;
  logic divider_reset_next;
  logic axil_enable;
  logic divider_reset;
  logic [DIVIDER_LEAD-2:0] divider_lead;
  logic divider_state;
  logic phase_toggle;
  logic core_reset;
  logic fifo_rd_reset;
  logic mac_reset;
  logic cfg_reset;

  logic fifo_wr_valid;
  fifo_entry_t fifo_wr_entry;
  logic fifo_full;
  logic fifo_valid;
  fifo_entry_t fifo_entry;
  logic fifo_pop;
  logic fifo_empty;
  logic [31:0] dropped_gray;
  logic dropped_hold;

  cfg_t cfg;
  logic flush_cmd_valid;
  logic flush_cmd_all;
  logic [7:0] flush_cmd_ctx;
  logic flush_pending_any;
  core_events_t events;
  logic [7:0] open_count;

  logic emit_push;
  emit_req_t emit_req;
  logic [2:0] emit_free;
  logic [5:0] backlog_beats;
  logic row1_waiting;
  logic emit_empty;
  logic phase_b;
  logic desc_rd_req;
  logic [6:0] desc_rd_ctx;
  logic desc_rd_row;
  logic [2:0] desc_rd_tag;
  logic desc_rd_valid;
  logic [2:0] desc_rd_tag_out;
  logic desc_rd_row_out;
  logic [511:0] desc_rd_data;

  logic rw_valid;
  logic rw_ready;
  logic [2:0] rw_entry;
  emit_kind_t rw_kind;
  logic [7:0] rw_ctx;
  ctx_state_t rw_state;
  layout_t rw_layout;
  logic [HDR_W-1:0] rw_header;
  logic rw_done;
  logic [2:0] rw_done_entry;

  logic eg_valid;
  logic eg_ready;
  logic [HDR_W-1:0] eg_header;
  logic [7:0] eg_ctx;
  logic [4:0] eg_count;
  logic [6:0] eg_hdr_len;
  logic eg_pass;
  logic [2:0] eg_entry;
  logic [2:0] eg_desc_entry;
  logic eg_desc_row;
  logic [511:0] eg_desc_data;
  logic eg_desc_ready;
  logic eg_rows_issued;
  logic eg_pkt_done;
  logic eg_beat;
  logic [1:0] eg_held;

  // scan clock muxes
  rsc_clock_mux u_core_clk_mux (
    .clk(core_clk),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(core_clk_g)
  );

  rsc_clock_mux u_mac_clk_mux (
    .clk(mac_clk),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(mac_clk_g)
  );

  rsc_clock_divider u_cfg_divider (
    .clk(core_clk_g),
    .reset(divider_reset),
    .clk_out(cfg_clk_divided),
    .state(divider_state)
  );

  rsc_clock_mux u_cfg_clk_mux (
    .clk(cfg_clk_divided),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(cfg_clk_g)
  );

  assign test_en = scan_en && scan_mode;

  // reset synchronizers
  rsc_reset_sync u_core_reset_sync (
    .clk(core_clk_g),
    .reset_n(core_rst_n),
    .reset(core_pin_reset)
  );

  rsc_reset_sync u_core_mac_reset_sync (
    .clk(core_clk_g),
    .reset_n(mac_rst_n),
    .reset(mac_pin_reset_core)
  );

  rsc_reset_sync u_mac_reset_sync (
    .clk(mac_clk_g),
    .reset_n(mac_rst_n),
    .reset(mac_pin_reset)
  );

  rsc_reset_sync u_mac_core_reset_sync (
    .clk(mac_clk_g),
    .reset_n(core_rst_n),
    .reset(core_pin_reset_mac)
  );

  rsc_reset_sync u_cfg_reset_sync (
    .clk(cfg_clk_g),
    .reset_n(cfg_rst_n),
    .reset(cfg_value_reset)
  );

  // core reset sequencing
  // the divider stops two cycles after core_reset asserts, so that cfg_clk carries the
  // reset into the register block first. on release the divider starts DIVIDER_LEAD
  // cycles ahead of the core. six cycles give the three cfg_clk edges that a joint
  // cfg_rst_n needs to pass the clocked stages of its synchronizer and clear the
  // register values, so that the core never reads them unreset.
  // from power-up the divider can already be stopped with the channel state unreset, and
  // no cfg_clk edge would come before the release. a stopped divider therefore runs for
  // one more edge while the channel enable is still set. the release is the first branch
  // so that four-state simulation, where the enable starts unknown, takes the stop.
  always_comb begin
    if (divider_reset && axil_enable) begin
      divider_reset_next = 1'b0;
    end else begin
      divider_reset_next = core_pin_reset && core_pin_reset_delay[1];
    end
  end

  always_ff @(posedge core_clk_g) begin
    core_pin_reset_delay <= {core_pin_reset_delay[0], core_pin_reset};
    divider_reset <= divider_reset_next;
    divider_lead <= {divider_lead[DIVIDER_LEAD-3:0], divider_reset};
    core_reset <= core_pin_reset || divider_reset || (|divider_lead);
  end

  assign fifo_rd_reset = core_reset || mac_pin_reset_core;
  assign mac_reset = mac_pin_reset || core_pin_reset_mac;
  assign cfg_reset = cfg_value_reset || core_reset;

  // cfg_clk phase, high in the core cycle that ends with a cfg_clk rising edge
  // The divider flop is clocked ahead of the core tree, so its state feeds no core register.
  // A second toggle flop on the core tree shares its reset and stays in step with it.
  always_ff @(posedge core_clk_g) begin
    if (divider_reset) begin
      phase_toggle <= 1'b0;
    end else begin
      phase_toggle <= ~phase_toggle;
    end
  end

  always_ff @(posedge core_clk_g) begin
    if (divider_reset_next) begin
      cfg_phase <= 1'b0;
    end else begin
      cfg_phase <= phase_toggle || divider_reset;
    end
  end

  // phase checks, from the first divider reset on
  // Both toggle flops start unknown, so the checks wait for the divider reset. The copies
  // only serve the checks and synthesis removes them.
  logic [1:0] divider_reset_seen = 2'b00;
  logic phase_previous;
  logic divider_state_previous;

  always_ff @(posedge core_clk_g) begin
    divider_reset_seen <= {divider_reset_seen[0], divider_reset_seen[0] || divider_reset};
    phase_previous <= cfg_phase;
    divider_state_previous <= divider_state;
    if (divider_reset_seen[0])
      assert (phase_toggle == divider_state);
    if (divider_reset_seen[1])
      assert (phase_previous == (!divider_state_previous && divider_state));
  end

  // ingress and header fifo
  rsc_ingress u_ingress (
    .clk(mac_clk_g),
    .reset(mac_reset),
    .test_en(test_en),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .fifo_wr_valid(fifo_wr_valid),
    .fifo_wr_entry(fifo_wr_entry),
    .fifo_full(fifo_full),
    .dropped_gray(dropped_gray),
    .dropped_hold(dropped_hold)
  );

  rsc_header_fifo u_header_fifo (
    .wr_clk(mac_clk_g),
    .wr_reset(mac_reset),
    .test_en(test_en),
    .fifo_wr_valid(fifo_wr_valid),
    .fifo_wr_entry(fifo_wr_entry),
    .fifo_full(fifo_full),
    .rd_clk(core_clk_g),
    .rd_reset(fifo_rd_reset),
    .fifo_valid(fifo_valid),
    .fifo_entry(fifo_entry),
    .fifo_pop(fifo_pop),
    .fifo_empty(fifo_empty)
  );

  // registers
  rsc_regs u_regs (
    .cfg_clk(cfg_clk_g),
    .core_clk(core_clk_g),
    .cfg_reset(cfg_reset),
    .cfg_value_reset(cfg_value_reset),
    .core_reset(core_reset),
    .test_en(test_en),
    .axil_enable(axil_enable),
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
    .cfg(cfg),
    .flush_cmd_valid(flush_cmd_valid),
    .flush_cmd_all(flush_cmd_all),
    .flush_cmd_ctx(flush_cmd_ctx),
    .events(events),
    .open_count(open_count),
    .emit_empty(emit_empty),
    .flush_pending_any(flush_pending_any),
    .fifo_empty(fifo_empty),
    .dropped_gray(dropped_gray),
    .dropped_hold(dropped_hold)
  );

  // core pipeline
  rsc_pipeline u_pipeline (
    .clk(core_clk_g),
    .reset(core_reset),
    .test_en(test_en),
    .fifo_valid(fifo_valid),
    .fifo_entry(fifo_entry),
    .fifo_pop(fifo_pop),
    .cfg(cfg),
    .flush_cmd_valid(flush_cmd_valid),
    .flush_cmd_all(flush_cmd_all),
    .flush_cmd_ctx(flush_cmd_ctx),
    .flush_pending_any(flush_pending_any),
    .emit_push(emit_push),
    .emit_req(emit_req),
    .emit_free(emit_free),
    .backlog_beats(backlog_beats),
    .row1_waiting(row1_waiting),
    .phase_b(phase_b),
    .desc_rd_req(desc_rd_req),
    .desc_rd_ctx(desc_rd_ctx),
    .desc_rd_row(desc_rd_row),
    .desc_rd_tag(desc_rd_tag),
    .desc_rd_valid(desc_rd_valid),
    .desc_rd_tag_out(desc_rd_tag_out),
    .desc_rd_row_out(desc_rd_row_out),
    .desc_rd_data(desc_rd_data),
    .events(events),
    .open_count(open_count)
  );

  // emit buffer, rewriter and egress
  rsc_emit_buffer u_emit_buffer (
    .clk(core_clk_g),
    .reset(core_reset),
    .test_en(test_en),
    .emit_push(emit_push),
    .emit_req(emit_req),
    .emit_free(emit_free),
    .emit_empty(emit_empty),
    .backlog_beats(backlog_beats),
    .row1_waiting(row1_waiting),
    .phase_b(phase_b),
    .desc_rd_req(desc_rd_req),
    .desc_rd_ctx(desc_rd_ctx),
    .desc_rd_row(desc_rd_row),
    .desc_rd_tag(desc_rd_tag),
    .desc_rd_valid(desc_rd_valid),
    .desc_rd_tag_out(desc_rd_tag_out),
    .desc_rd_row_out(desc_rd_row_out),
    .desc_rd_data(desc_rd_data),
    .rw_valid(rw_valid),
    .rw_ready(rw_ready),
    .rw_entry(rw_entry),
    .rw_kind(rw_kind),
    .rw_ctx(rw_ctx),
    .rw_state(rw_state),
    .rw_layout(rw_layout),
    .rw_header(rw_header),
    .rw_done(rw_done),
    .rw_done_entry(rw_done_entry),
    .eg_entry(eg_entry),
    .eg_rows_issued(eg_rows_issued),
    .eg_desc_entry(eg_desc_entry),
    .eg_desc_row(eg_desc_row),
    .eg_desc_data(eg_desc_data),
    .eg_desc_ready(eg_desc_ready),
    .eg_pkt_done(eg_pkt_done),
    .eg_beat(eg_beat),
    .eg_held(eg_held)
  );

  rsc_header_rewriter u_header_rewriter (
    .clk(core_clk_g),
    .reset(core_reset),
    .test_en(test_en),
    .rw_valid(rw_valid),
    .rw_ready(rw_ready),
    .rw_entry(rw_entry),
    .rw_kind(rw_kind),
    .rw_ctx(rw_ctx),
    .rw_state(rw_state),
    .rw_layout(rw_layout),
    .rw_header(rw_header),
    .rw_done(rw_done),
    .rw_done_entry(rw_done_entry),
    .eg_valid(eg_valid),
    .eg_ready(eg_ready),
    .eg_header(eg_header),
    .eg_ctx(eg_ctx),
    .eg_count(eg_count),
    .eg_hdr_len(eg_hdr_len),
    .eg_pass(eg_pass),
    .eg_entry(eg_entry)
  );

  rsc_egress u_egress (
    .clk(core_clk_g),
    .reset(core_reset),
    .test_en(test_en),
    .eg_valid(eg_valid),
    .eg_ready(eg_ready),
    .eg_header(eg_header),
    .eg_ctx(eg_ctx),
    .eg_count(eg_count),
    .eg_hdr_len(eg_hdr_len),
    .eg_pass(eg_pass),
    .eg_entry(eg_entry),
    .eg_rows_issued(eg_rows_issued),
    .eg_desc_entry(eg_desc_entry),
    .eg_desc_row(eg_desc_row),
    .eg_desc_data(eg_desc_data),
    .eg_desc_ready(eg_desc_ready),
    .eg_pkt_done(eg_pkt_done),
    .eg_beat(eg_beat),
    .eg_held(eg_held),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready)
  );

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
