// Pipe clock selection

module mmf_pipe_clock (
  input  logic pipe_clk_fast,
  input  logic pipe_clk_slow,
  input  logic fab_clk,
  input  logic fab_rst_n,
  input  logic pipe_rst_n,
  input  logic fab_rst_n_sync,
  input  logic scan_mode,
  input  logic ctl_rate_sel,
  input  logic ctl_rate_load,
  output logic ctl_rate_now,
  output logic pipe_clk
);

  logic both_rst_n;
  logic select;
  logic select_d;
  logic fast_clk_n;
  logic slow_clk_n;
  logic fast_request;
  logic fast_enable;
  logic slow_request;
  logic slow_enable;
  logic fast_gated;
  logic slow_gated;
  logic muxed;
  logic scan_mode_n;
  logic tested;
  logic [1:0] enable_view;

  // Return the select to fast only while both domains are in reset
  OR2x2_ASAP7_75t_R u_select_reset (
    .A (fab_rst_n),
    .B (pipe_rst_n),
    .Y (both_rst_n)
  );

  // Hold the rate select on the fabric clock, fast after reset
  assign select_d = !(ctl_rate_load ? ctl_rate_sel : select);

  DFFASRHQNx1_ASAP7_75t_R u_select (
    .CLK    (fab_clk),
    .D      (select_d),
    .RESETN (1'b1),
    .SETN   (both_rst_n),
    .QN     (select)
  );

  // Run an enable chain on the falling edge of each input clock. Each request waits for the other enable to close.
  INVx1_ASAP7_75t_R u_fast_clock_inv (
    .A (pipe_clk_fast),
    .Y (fast_clk_n)
  );

  INVx1_ASAP7_75t_R u_slow_clock_inv (
    .A (pipe_clk_slow),
    .Y (slow_clk_n)
  );

  // Leave the enable flops unreset, so that a reset of the select hands over to the fast clock as a switch does.
  // Their reset pins are tied off because the flow would swap a plain flop for a scan flop.
  DFFASRHQNx1_ASAP7_75t_R u_fast_enable_first (
    .CLK    (fast_clk_n),
    .D      (select || slow_enable),
    .RESETN (1'b1),
    .SETN   (1'b1),
    .QN     (fast_request)
  );

  DFFASRHQNx1_ASAP7_75t_R u_fast_enable_second (
    .CLK    (fast_clk_n),
    .D      (!fast_request),
    .RESETN (1'b1),
    .SETN   (1'b1),
    .QN     (fast_enable)
  );

  DFFASRHQNx1_ASAP7_75t_R u_slow_enable_first (
    .CLK    (slow_clk_n),
    .D      (!select || fast_enable),
    .RESETN (1'b1),
    .SETN   (1'b1),
    .QN     (slow_request)
  );

  DFFASRHQNx1_ASAP7_75t_R u_slow_enable_second (
    .CLK    (slow_clk_n),
    .D      (!slow_request),
    .RESETN (1'b1),
    .SETN   (1'b1),
    .QN     (slow_enable)
  );

  // Gate each clock with its enable and combine them
  AND2x2_ASAP7_75t_R u_fast_gate (
    .A (pipe_clk_fast),
    .B (fast_enable),
    .Y (fast_gated)
  );

  AND2x2_ASAP7_75t_R u_slow_gate (
    .A (pipe_clk_slow),
    .B (slow_enable),
    .Y (slow_gated)
  );

  OR2x2_ASAP7_75t_R u_clock_or (
    .A (fast_gated),
    .B (slow_gated),
    .Y (muxed)
  );

  // Put the scan clock, which arrives on fab_clk, on the pipe tree in test mode
  INVx1_ASAP7_75t_R u_test_mode_inv (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AO22x2_ASAP7_75t_R u_test_mux (
    .A1 (muxed),
    .A2 (scan_mode_n),
    .B1 (fab_clk),
    .B2 (scan_mode),
    .Y  (tested)
  );

  BUFx4_ASAP7_75t_R u_clock_root (
    .A (tested),
    .Y (pipe_clk)
  );

  // Report the rate that is actually selected
  mmf_sync #(
    .WIDTH (2)
  ) u_enable_sync (
    .clk (fab_clk),
    .rst (1'b0),
    .d   ({slow_enable, fast_enable}),
    .q   (enable_view)
  );

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n_sync) begin
      ctl_rate_now <= enable_view[1];
    end else if (enable_view[1]) begin
      ctl_rate_now <= 1'b1;
    end else if (enable_view[0]) begin
      ctl_rate_now <= 1'b0;
    end
  end

endmodule
