module rsc_clock_divider (
  input  logic clk,
  input  logic reset,
  output logic clk_out,
  output logic state
);

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= 1'b0;
    end else begin
      state <= ~state;
    end
  end

  // the generated clock is defined on this buffer's output
  BUFx4f_ASAP7_75t_L u_buffer (
    .A(state),
    .Y(clk_out)
  );

endmodule
