// Fabric reset release per unit

module mmf_reset_tree #(
  parameter int UNITS = 9
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_mode,
  output logic [UNITS-1:0] rst,
  output logic [UNITS-1:0] rst_flop
);

  logic second;

  mmf_reset_sync u_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (),
    .rst_n_flop (second)
  );

  // Release every unit one edge after the synchronizer, each from a flop of its own that is placed beside the
  // unit. One net from the synchronizer to all 2,200 reset loads took a whole fabric cycle. Every flop samples
  // the same resolved second stage, so the units leave reset in the same cycle.
  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    DFFASRHQNx1_ASAP7_75t_R u_release (
      .CLK    (clk),
      .D      (second),
      .RESETN (rst_n),
      .SETN   (1'b1),
      .QN     (rst_flop[u])
    );

    // Pass the pin through in test mode
    assign rst[u] = scan_mode ? ~rst_n : rst_flop[u];
  end

endmodule
