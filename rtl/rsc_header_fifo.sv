module rsc_header_fifo
  import rsc_pkg::*;
(
  input  logic wr_clk,
  input  logic wr_reset,
  input  logic test_en,
  input  logic fifo_wr_valid,
  input  fifo_entry_t fifo_wr_entry,
  output logic fifo_full,

  input  logic rd_clk,
  input  logic rd_reset,
  output logic fifo_valid,
  output fifo_entry_t fifo_entry,
  input  logic fifo_pop,
  output logic fifo_empty
);

  localparam int INDEX_W = $clog2(FIFO_ENTRIES);
  localparam int POINTER_W = INDEX_W + 1;

  logic [POINTER_W-1:0] wr_binary;
  logic [POINTER_W-1:0] wr_gray;
  logic [POINTER_W-1:0] wr_binary_next;
  logic [POINTER_W-1:0] rd_gray_synced;

  logic [POINTER_W-1:0] rd_binary;
  logic [POINTER_W-1:0] rd_gray;
  logic [POINTER_W-1:0] rd_binary_next;
  logic [POINTER_W-1:0] wr_gray_synced;

  logic [FIFO_ENTRIES-1:0] entry_clk;
  fifo_entry_t entry_data [FIFO_ENTRIES];

  // write pointer
  assign wr_binary_next = wr_binary + POINTER_W'(1);

  always_ff @(posedge wr_clk) begin
    if (wr_reset) begin
      wr_binary <= '0;
      wr_gray <= '0;
    end else if (fifo_wr_valid) begin
      wr_binary <= wr_binary_next;
      wr_gray <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  // both pointer synchronizers are cleared with their own side, because a reset pulse
  // shorter than the pointer round trip would otherwise leave a stale pointer there.
  rsc_sync #(
    .WIDTH(POINTER_W)
  ) u_rd_pointer_sync (
    .clk(wr_clk),
    .reset(wr_reset),
    .d(rd_gray),
    .q(rd_gray_synced)
  );

  // full when the top two gray bits differ and the rest match
  assign fifo_full = wr_gray == {~rd_gray_synced[POINTER_W-1:POINTER_W-2], rd_gray_synced[POINTER_W-3:0]};

  // entries
  for (genvar i = 0; i < FIFO_ENTRIES; i++) begin : g_entry
    rsc_clock_gate u_entry_gate (
      .clk(wr_clk),
      .enable(fifo_wr_valid && wr_binary[INDEX_W-1:0] == INDEX_W'(i)),
      .test_en(test_en),
      .gclk(entry_clk[i])
    );

    fifo_entry_t entry;

    always_ff @(posedge entry_clk[i]) begin
      entry <= fifo_wr_entry;
    end

    assign entry_data[i] = entry;
  end

  // read pointer
  assign rd_binary_next = rd_binary + POINTER_W'(1);

  always_ff @(posedge rd_clk) begin
    if (rd_reset) begin
      rd_binary <= '0;
      rd_gray <= '0;
    end else if (fifo_pop) begin
      rd_binary <= rd_binary_next;
      rd_gray <= rd_binary_next ^ (rd_binary_next >> 1);
    end
  end

  rsc_sync #(
    .WIDTH(POINTER_W)
  ) u_wr_pointer_sync (
    .clk(rd_clk),
    .reset(rd_reset),
    .d(wr_gray),
    .q(wr_gray_synced)
  );

  assign fifo_empty = rd_gray == wr_gray_synced;
  assign fifo_valid = !fifo_empty;
  // the entry is read without a register, and only after its write pointer has crossed
  assign fifo_entry = entry_data[rd_binary[INDEX_W-1:0]];

endmodule
