module rsc_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic [1:0] async_stage;
  logic [1:0] clocked_stage;

  // asynchronous assertion, synchronous release
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      async_stage <= 2'b11;
    end else begin
      async_stage <= {async_stage[0], 1'b0};
    end
  end

  // these stages have no asynchronous clear, so that assertion also reaches the
  // synchronous logic on a clock edge.
  always_ff @(posedge clk) begin
    clocked_stage <= {clocked_stage[0], async_stage[1]};
  end

  assign reset = clocked_stage[1];

endmodule
