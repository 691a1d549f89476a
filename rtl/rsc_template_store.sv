module rsc_template_store
  import rsc_pkg::*;
(
  input  logic clk,
  input  logic tpl_ce,
  input  logic tpl_we,
  input  logic [CTX_W-1:0] tpl_ctx,
  input  logic tpl_row,
  input  logic [383:0] tpl_wdata,
  output logic [383:0] tpl_rdata
);

  logic [7:0] address;

  assign address = 8'({tpl_ctx, tpl_row});

  // three macros side by side, 128 bits each
  for (genvar m = 0; m < 3; m++) begin : g_bank
    rsc_sram_256x128 u_sram (
      .clk(clk),
      .ce(tpl_ce),
      .we(tpl_we),
      .addr(address),
      .wdata(tpl_wdata[128*m +: 128]),
      .rdata(tpl_rdata[128*m +: 128])
    );
  end

endmodule
