module fakeram_256x64 (
  input  logic clk,
  input  logic ce_in,
  input  logic we_in,
  input  logic [7:0] addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [256];

  // a write that may have gone to an unknown row spoils every row
  always @(posedge clk) begin
    if (ce_in !== 1'b0 && we_in !== 1'b0 && (^{ce_in, we_in, addr_in}) === 1'bx) begin
      for (int row = 0; row < 256; row++)
        memory[row] <= 'x;
    end else if (ce_in === 1'b1 && we_in === 1'b1) begin
      memory[addr_in] <= wd_in;
    end
    rd_out <= (ce_in === 1'b1) ? memory[addr_in] : 'x;
  end

endmodule

module fakeram_256x128 (
  input  logic clk,
  input  logic ce_in,
  input  logic we_in,
  input  logic [7:0] addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] memory [256];

  // a write that may have gone to an unknown row spoils every row
  always @(posedge clk) begin
    if (ce_in !== 1'b0 && we_in !== 1'b0 && (^{ce_in, we_in, addr_in}) === 1'bx) begin
      for (int row = 0; row < 256; row++)
        memory[row] <= 'x;
    end else if (ce_in === 1'b1 && we_in === 1'b1) begin
      memory[addr_in] <= wd_in;
    end
    rd_out <= (ce_in === 1'b1) ? memory[addr_in] : 'x;
  end

endmodule
