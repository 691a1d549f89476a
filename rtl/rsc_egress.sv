module rsc_egress
  import rsc_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic test_en,

  input  logic eg_valid,
  output logic eg_ready,
  input  logic [HDR_W-1:0] eg_header,
  input  logic [7:0] eg_ctx,
  input  logic [4:0] eg_count,
  input  logic [6:0] eg_hdr_len,
  input  logic eg_pass,
  input  logic [2:0] eg_entry,
  input  logic eg_rows_issued,

  output logic [2:0] eg_desc_entry,
  output logic eg_desc_row,
  input  logic [511:0] eg_desc_data,
  input  logic eg_desc_ready,
  output logic eg_pkt_done,
  output logic eg_beat,
  output logic [1:0] eg_held,

  output logic [511:0] m_axis_tdata,
  output logic [63:0] m_axis_tkeep,
  output logic [31:0] m_axis_tuser,
  output logic m_axis_tlast,
  output logic m_axis_tvalid,
  input  logic m_axis_tready
);

  localparam int BEAT_BYTES = OUT_BEAT_BYTES;
  localparam int BEAT_BITS = 8 * BEAT_BYTES;
  localparam int LANES = 8;

  typedef enum logic [1:0] {
    BEAT_HEADER_LOW = 2'd0,
    BEAT_HEADER_HIGH = 2'd1,
    BEAT_ROW0 = 2'd2,
    BEAT_ROW1 = 2'd3
  } beat_t;

  // beat sequence
  beat_t beat;
  logic [2:0] packet_entry;
  logic [7:0] packet_ctx;
  logic [4:0] packet_count;
  logic [6:0] packet_hdr_len;
  logic packet_pass;
  logic skid_valid;
  logic beat_valid;
  logic beat_fire;
  logic beat_last;
  logic in_header;

  assign in_header = (beat == BEAT_HEADER_LOW) || (beat == BEAT_HEADER_HIGH);
  always_comb begin
    case (beat)
      BEAT_HEADER_LOW: beat_valid = eg_valid && eg_rows_issued;
      BEAT_HEADER_HIGH: beat_valid = eg_valid;
      default: beat_valid = eg_desc_ready;
    endcase
  end
  assign beat_fire = beat_valid && !skid_valid;
  assign beat_last = (beat == BEAT_ROW1) || ((beat == BEAT_ROW0) && (packet_count <= 5'd8));

  assign eg_ready = beat_fire && (beat == BEAT_HEADER_HIGH);
  assign eg_pkt_done = beat_fire && beat_last;
  assign eg_beat = beat_fire;
  assign eg_desc_entry = packet_entry;
  assign eg_desc_row = beat == BEAT_ROW1;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat <= BEAT_HEADER_LOW;
    end else if (beat_fire) begin
      case (beat)
        BEAT_HEADER_LOW: beat <= BEAT_HEADER_HIGH;
        BEAT_HEADER_HIGH: beat <= BEAT_ROW0;
        BEAT_ROW0: beat <= beat_t'(beat_last ? BEAT_HEADER_LOW : BEAT_ROW1);
        default: beat <= BEAT_HEADER_LOW;
      endcase
    end
  end

  // packet fields held for the descriptor beats, after the header has gone
  always_ff @(posedge clk) begin
    if (reset) begin
      packet_entry <= 3'd0;
      packet_ctx <= 8'd0;
      packet_count <= 5'd0;
      packet_hdr_len <= 7'd0;
      packet_pass <= 1'b0;
    end else if (eg_ready) begin
      packet_entry <= eg_entry;
      packet_ctx <= eg_ctx;
      packet_count <= eg_count;
      packet_hdr_len <= eg_hdr_len;
      packet_pass <= eg_pass;
    end
  end

  // beat contents
  logic [BEAT_BITS-1:0] beat_data;
  logic [BEAT_BYTES-1:0] beat_keep;
  logic [31:0] beat_user;
  logic [BEAT_BITS-1:0] beat_payload;

  always_comb begin
    beat_payload = eg_desc_data;
    beat_keep = '0;
    case (beat)
      BEAT_HEADER_LOW: begin
        beat_payload = eg_header[BEAT_BITS-1:0];
        for (int i = 0; i < BEAT_BYTES; i++)
          beat_keep[i] = 7'(i) < eg_hdr_len;
      end
      BEAT_HEADER_HIGH: begin
        beat_payload = {{(2*BEAT_BITS-HDR_W){1'b0}}, eg_header[HDR_W-1:BEAT_BITS]};
        for (int i = 0; i < HDR_BYTES - BEAT_BYTES; i++)
          beat_keep[i] = 7'(i + BEAT_BYTES) < eg_hdr_len;
      end
      default: begin
        for (int l = 0; l < LANES; l++)
          beat_keep[8*l +: 8] = {8{5'(l + LANES * int'(eg_desc_row)) < packet_count}};
      end
    endcase
    for (int i = 0; i < BEAT_BYTES; i++)
      beat_data[8*i +: 8] = beat_payload[8*i +: 8] & {8{beat_keep[i]}};
    if (in_header)
      beat_user = {11'd0, eg_pass, eg_hdr_len, eg_count, eg_ctx};
    else
      beat_user = {11'd0, packet_pass, packet_hdr_len, packet_count, packet_ctx};
  end

  // output skid buffer, the only logic that m_axis_tready reaches
  logic [BEAT_BITS-1:0] skid_data;
  logic [BEAT_BYTES-1:0] skid_keep;
  logic [31:0] skid_user;
  logic skid_last;
  logic output_open;
  logic output_load;
  logic skid_load;
  logic output_gclk;
  logic skid_gclk;

  assign output_open = !m_axis_tvalid || m_axis_tready;
  assign output_load = output_open && (skid_valid || beat_fire);
  assign skid_load = beat_fire && !output_open;

  rsc_clock_gate u_output_gate (.clk(clk), .enable(output_load || reset), .test_en(test_en), .gclk(output_gclk));
  rsc_clock_gate u_skid_gate (.clk(clk), .enable(skid_load), .test_en(test_en), .gclk(skid_gclk));

  always_ff @(posedge clk) begin
    if (reset) begin
      m_axis_tvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (output_open)
        m_axis_tvalid <= skid_valid || beat_fire;
      if (output_open)
        skid_valid <= 1'b0;
      else if (beat_fire)
        skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge output_gclk) begin
    if (reset) begin
      m_axis_tkeep <= '0;
      m_axis_tuser <= '0;
      m_axis_tlast <= 1'b0;
    end else begin
      m_axis_tkeep <= skid_valid ? skid_keep : beat_keep;
      m_axis_tuser <= skid_valid ? skid_user : beat_user;
      m_axis_tlast <= skid_valid ? skid_last : beat_last;
    end
  end

  always_ff @(posedge output_gclk) begin
    m_axis_tdata <= skid_valid ? skid_data : beat_data;
  end

  always_ff @(posedge skid_gclk) begin
    skid_data <= beat_data;
    skid_keep <= beat_keep;
    skid_user <= beat_user;
    skid_last <= beat_last;
  end

  assign eg_held = {1'b0, m_axis_tvalid} + {1'b0, skid_valid};

endmodule
