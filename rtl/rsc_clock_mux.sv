module rsc_clock_mux (
  input  logic clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk_out
);

  logic functional_select;

  assign functional_select = ~scan_mode;

  // fixed instance name, the constraints define clocks on its output
  AO22x2_ASAP7_75t_L u_mux (
    .A1(clk),
    .A2(functional_select),
    .B1(scan_clk),
    .B2(scan_mode),
    .Y(clk_out)
  );

endmodule
