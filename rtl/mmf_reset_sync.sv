// Reset synchronizer

module mmf_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_n_sync,
  output logic rst_n_flop
);

  logic first_n;
  logic second;

  // Hold the first flop cleared and the second set, so both release through two clock edges.
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .QN     (first_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK    (clk),
    .D      (first_n),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .QN     (second)
  );

  // Pass the pin through in test mode
  assign rst_n_sync = scan_mode ? rst_n : second;

  // Bring out the second flop without the test-mode bypass, for a port that must drop at once through a
  // single gate. It asserts with the pin even while the clock is stopped.
  assign rst_n_flop = second;

endmodule
