// Pipe clock mux unit bench

`timescale 1ps / 1fs

module tb_mmf_pipe_clock;

  // Clocks in picoseconds, fast and fabric at 1 GHz, slow at 750 MHz
  real fab_half = 499.9;
  real fast_half = 500.0;
  real slow_half = 666.667;

  logic fab_clk = 1'b0;
  logic pipe_clk_fast = 1'b0;
  logic pipe_clk_slow = 1'b0;

  always #(fab_half) fab_clk = !fab_clk;
  always #(fast_half) pipe_clk_fast = !pipe_clk_fast;
  always #(slow_half) pipe_clk_slow = !pipe_clk_slow;

  // Drive the pins from test code this long after a clock edge. Verilator runs a nonblocking assignment in an
  // initial block or task as a blocking one, so a flop could take the new value at that same edge.
  real drive_delay = 0.001;

  logic fab_rst_n = 1'b0;
  logic pipe_rst_n = 1'b0;
  logic fab_rst_n_sync;
  logic ctl_rate_sel = 1'b0;
  logic ctl_rate_load = 1'b0;
  logic ctl_rate_now;
  logic pipe_clk;

  mmf_reset_sync u_fab_reset (
    .clk        (fab_clk),
    .rst_n      (fab_rst_n),
    .scan_mode  (1'b0),
    .rst_n_sync (fab_rst_n_sync),
    .rst_n_flop ()
  );

  mmf_pipe_clock dut (
    .pipe_clk_fast  (pipe_clk_fast),
    .pipe_clk_slow  (pipe_clk_slow),
    .fab_clk        (fab_clk),
    .fab_rst_n      (fab_rst_n),
    .pipe_rst_n     (pipe_rst_n),
    .fab_rst_n_sync (fab_rst_n_sync),
    .scan_mode      (1'b0),
    .ctl_rate_sel   (ctl_rate_sel),
    .ctl_rate_load  (ctl_rate_load),
    .ctl_rate_now   (ctl_rate_now),
    .pipe_clk       (pipe_clk)
  );

  int errors = 0;

  `include "tests/unit/pipe/verdict.svh"

  // Measure every high and low phase of the mux output
  realtime last_edge = 0;
  realtime shortest_high = 1.0e9;
  realtime shortest_low = 1.0e9;
  realtime step_high = 1.0e9;
  realtime step_low = 1.0e9;
  bit      measuring = 1'b0;

  always @(pipe_clk) begin
    if (measuring) begin
      if (pipe_clk === 1'b1) begin
        if ($realtime - last_edge < step_low) step_low = $realtime - last_edge;
      end else begin
        if ($realtime - last_edge < step_high) step_high = $realtime - last_edge;
      end
    end
    last_edge = $realtime;
  end

  // Check that the output follows one input clock just after each of its edges
  task automatic follow(bit slow, int edges, string when);
    int mismatches;
    mismatches = 0;
    repeat (edges) begin
      if (slow) begin
        @(pipe_clk_slow);
      end else begin
        @(pipe_clk_fast);
      end
      #1;
      if (pipe_clk !== (slow ? pipe_clk_slow : pipe_clk_fast)) begin
        mismatches++;
      end
    end
    if (mismatches != 0) begin
      $display("ERROR %0t pipe_clk does not follow the %s clock %s (%0d of %0d edges)", $time,
               slow ? "slow" : "fast", when, mismatches, edges);
      errors++;
    end
  endtask

  // Switch the mux with both resets high and wait for the new rate to be reported
  task automatic switch_rate(bit slow);
    int cycles;
    @(posedge fab_clk);
    ctl_rate_sel <= #(drive_delay) slow;
    ctl_rate_load <= #(drive_delay) 1'b1;
    @(posedge fab_clk);
    ctl_rate_load <= #(drive_delay) 1'b0;
    cycles = 0;
    while (ctl_rate_now !== slow && cycles < 100) begin
      @(posedge fab_clk);
      cycles++;
    end
    if (ctl_rate_now !== slow) begin
      $display("ERROR %0t rate now %b after a switch to %0d", $time, ctl_rate_now, slow);
      errors++;
    end
  endtask

  // Count the clock levels at the second reset, so that the sweep is seen to cover all four
  int levels_seen [2][4];

  // One step: slow selected, FIRST reset falls, the other falls OFFSET after a rise of the slow clock, and
  // after a hold both rise together
  task automatic reset_step(int first, realtime offset);
    switch_rate(1'b1);
    follow(1'b1, 8, "after the switch to slow");

    // Assert the first reset alone, which must leave the slow clock selected
    #(37.0 + offset / 3.0);
    if (first == 0) begin
      fab_rst_n = 1'b0;
    end else begin
      pipe_rst_n = 1'b0;
    end
    follow(1'b1, 8, first == 0 ? "in a fabric reset alone" : "in a pipe reset alone");

    // Assert the second reset at the swept phase
    @(posedge pipe_clk_slow);
    #(offset + drive_delay);
    levels_seen[first][{pipe_clk_slow, pipe_clk_fast}]++;
    if (first == 0) begin
      pipe_rst_n = 1'b0;
    end else begin
      fab_rst_n = 1'b0;
    end

    // Hold both, then release and check that the fast clock stays on
    repeat (20) @(posedge fab_clk);
    follow(1'b0, 16, "with both resets low");
    #(111.0 + offset / 5.0);
    fab_rst_n = 1'b1;
    pipe_rst_n = 1'b1;
    follow(1'b0, 16, "after the resets");
    if (ctl_rate_now !== 1'b0) begin
      $display("ERROR %0t rate now %b after both resets", $time, ctl_rate_now);
      errors++;
    end
  endtask

  realtime step = 5.0;
  realtime worst_offset [2][2];
  realtime worst_width [2][2];
  string   order_name [2] = '{"fabric reset first", "pipe reset first"};

  initial begin
    real step_ps;
    if ($value$plusargs("step=%f", step_ps)) begin
      step = step_ps;
    end
    $display("pipe clock mux sweep, step %0.1f ps over the slow period of %0.1f ps", step, 2.0 * slow_half);

    // Start in reset with the clocks running, then select the fast clock
    repeat (10) @(posedge fab_clk);
    fab_rst_n <= #(drive_delay) 1'b1;
    pipe_rst_n <= #(drive_delay) 1'b1;
    repeat (10) @(posedge fab_clk);
    follow(1'b0, 16, "after the power-on reset");
    measuring = 1'b1;

    for (int first = 0; first < 2; first++) begin
      int steps;
      worst_width[first][0] = 1.0e9;
      worst_width[first][1] = 1.0e9;
      steps = 0;
      for (realtime offset = 0.0; offset < 2.0 * slow_half; offset += step) begin
        step_high = 1.0e9;
        step_low = 1.0e9;
        reset_step(first, offset);
        if (step_high < worst_width[first][1]) begin
          worst_width[first][1] = step_high;
          worst_offset[first][1] = offset;
        end
        if (step_low < worst_width[first][0]) begin
          worst_width[first][0] = step_low;
          worst_offset[first][0] = offset;
        end
        if (step_high < 500.0 || step_low < 500.0) begin
          if (errors < 20) begin
            $display("ERROR %s, second reset %0.1f ps after the slow rise: pipe_clk high %0.1f ps, low %0.1f ps",
                     order_name[first], offset, step_high, step_low);
          end
          errors++;
        end
        steps++;
      end

      $display("%s: %0d steps, shortest pipe_clk high %0.1f ps (offset %0.1f ps), low %0.1f ps (offset %0.1f ps)",
               order_name[first], steps, worst_width[first][1], worst_offset[first][1], worst_width[first][0],
               worst_offset[first][0]);
      $display("%s: second reset with slow and fast at 00 %0d, 01 %0d, 10 %0d, 11 %0d steps", order_name[first],
               levels_seen[first][0], levels_seen[first][1], levels_seen[first][2], levels_seen[first][3]);
      for (int levels = 0; levels < 4; levels++) begin
        if (levels_seen[first][levels] < 10) begin
          $display("ERROR %s: the sweep met slow and fast at %02b in only %0d steps", order_name[first], levels,
                   levels_seen[first][levels]);
          errors++;
        end
      end
      if (worst_width[first][1] < shortest_high) shortest_high = worst_width[first][1];
      if (worst_width[first][0] < shortest_low) shortest_low = worst_width[first][0];
    end

    // Check that a plain switch still works after the sweep
    switch_rate(1'b1);
    follow(1'b1, 8, "after the sweep");
    switch_rate(1'b0);
    follow(1'b0, 8, "after the sweep");
    $display("shortest pipe_clk high %0.1f ps, low %0.1f ps", shortest_high, shortest_low);
    finish_test();
  end

  // Watchdog
  initial begin
    #(100000000);
    $display("ERROR watchdog");
    $display("TEST FAIL");
    $finish;
  end

endmodule
