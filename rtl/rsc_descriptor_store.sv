module rsc_descriptor_store
  import rsc_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         test_en,
  input  logic         phase_b,

  // append from commit, written in the next a cycle but one
  input  logic         append_valid,
  input  logic [6:0]   append_ctx,
  input  logic [3:0]   append_index,
  input  descriptor_t  append_desc,

  // flush reads, b cycles only
  input  logic         desc_rd_req,
  input  logic [6:0]   desc_rd_ctx,
  input  logic         desc_rd_row,
  input  logic [2:0]   desc_rd_tag,
  output logic         desc_rd_valid,
  output logic [2:0]   desc_rd_tag_out,
  output logic         desc_rd_row_out,
  output logic [511:0] desc_rd_data
);

  localparam int BANKS = 8;

  // append register
  logic write_pending;
  logic [6:0] write_ctx;
  logic [3:0] write_index;
  descriptor_t write_desc;
  logic write_clk;

  rsc_clock_gate write_gate (
    .clk(clk),
    .enable(append_valid),
    .test_en(test_en),
    .gclk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_ctx <= append_ctx;
    write_index <= append_index;
    write_desc <= append_desc;
  end

  logic write_now;
  logic read_now;

  assign write_now = write_pending & ~phase_b;
  assign read_now = desc_rd_req & phase_b;

  always_ff @(posedge clk) begin
    if (reset) write_pending <= 1'b0;
    else if (append_valid) write_pending <= 1'b1;
    else if (write_now) write_pending <= 1'b0;
  end

  // banks
  logic [7:0] bank_addr;
  logic [BANKS-1:0] bank_write;
  logic [63:0] bank_data [BANKS];

  assign bank_addr = phase_b ? {desc_rd_ctx, desc_rd_row} : {write_ctx, write_index[3]};

  always_comb begin
    bank_write = '0;
    bank_write[write_index[2:0]] = write_now;
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    rsc_sram_256x64 memory (
      .clk(clk),
      .ce(read_now | bank_write[bank]),
      .we(bank_write[bank]),
      .addr(bank_addr),
      .wdata(write_desc),
      .rdata(bank_data[bank])
    );
  end

  // read data captured in the cycle after the access
  logic read_valid;
  logic [2:0] read_tag;
  logic read_row;
  logic capture_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      read_tag <= '0;
      read_row <= 1'b0;
      desc_rd_valid <= 1'b0;
      desc_rd_tag_out <= '0;
      desc_rd_row_out <= 1'b0;
    end else begin
      read_valid <= read_now;
      desc_rd_valid <= read_valid;
      if (read_now) begin
        read_tag <= desc_rd_tag;
        read_row <= desc_rd_row;
      end
      if (read_valid) begin
        desc_rd_tag_out <= read_tag;
        desc_rd_row_out <= read_row;
      end
    end
  end

  rsc_clock_gate capture_gate (
    .clk(clk),
    .enable(read_valid),
    .test_en(test_en),
    .gclk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      desc_rd_data[bank * 64 +: 64] <= bank_data[bank];
    end
  end

endmodule
