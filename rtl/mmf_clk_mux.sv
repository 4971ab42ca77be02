// Fabric clock root test mux

module mmf_clk_mux (
  input  logic fab_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk_out
);

  logic functional_mode;

  // invert the static mode select
  assign functional_mode = ~scan_mode;

  // select the clock with one kit cell, so constraints can name its output pin Y
  AO22x2_ASAP7_75t_R u_mux (
    .A1 (fab_clk),
    .A2 (functional_mode),
    .B1 (scan_clk),
    .B2 (scan_mode),
    .Y  (clk_out)
  );

endmodule
