// Partition gate-level testbench

module mmf_pipe_gate_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CHAINS = 5;
  localparam int WATCHED = 1;
  localparam int CLOCKS = 3;
  localparam int FAST = 1;
  localparam int SLOW = 2;
  localparam int SWITCH_LIMIT = 2000;

  `include "gate_clocks.svh"

  // Design under test

  bit scan_clk = 1'b0;
  bit scan_mode = 1'b0;
  bit scan_en = 1'b0;
  bit [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  bit fab_rst_n = 1'b1;
  bit pipe_rst_n = 1'b1;
  bit ctl_rate_sel = 1'b0;
  bit ctl_rate_load = 1'b0;
  wire ctl_rate_now;
  wire ctl_drained;
  wire ctl_pipe_reset;
  wire [1:0] line0_credit;
  wire [1:0] line1_credit;
  wire cnt_ack;
  wire [31:0] cnt_value;
  wire pipe_clk_out;
  wire [255:0] bus_data;
  wire bus_valid;
  wire bus_start;
  wire bus_end;
  wire [4:0] bus_empty;
  wire bus_error;

  // In scan shift the fabric port carries the scan clock, as the top's root mux gives it
  wire fab_clk = scan_mode ? scan_clk : clock_level[0];

  // Both fabric lines stay idle
  `define IDLE_LINE(n) \
    .line``n``_valid    (1'b0), \
    .line``n``_first    (1'b0), \
    .line``n``_last     (1'b0), \
    .line``n``_header   (1'b0), \
    .line``n``_bytes    (4'd0), \
    .line``n``_meta     (16'd0), \
    .line``n``_data     (128'd0),

  mmf_pipe dut (
    .fab_clk        (fab_clk),
    .fab_rst_n      (fab_rst_n),
    `IDLE_LINE(0)
    .line0_credit   (line0_credit),
    `IDLE_LINE(1)
    .line1_credit   (line1_credit),
    .ctl_enable     (1'b1),
    .ctl_rate_sel   (ctl_rate_sel),
    .ctl_rate_load  (ctl_rate_load),
    .ctl_rate_now   (ctl_rate_now),
    .ctl_drained    (ctl_drained),
    .ctl_pipe_reset (ctl_pipe_reset),
    .cnt_req        (1'b0),
    .cnt_sel        (2'd0),
    .cnt_ack        (cnt_ack),
    .cnt_value      (cnt_value),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .pipe_clk_fast  (clock_level[FAST]),
    .pipe_clk_slow  (clock_level[SLOW]),
    .pipe_rst_n     (pipe_rst_n),
    .pipe_clk_out   (pipe_clk_out),
    .bus_data       (bus_data),
    .bus_valid      (bus_valid),
    .bus_ready      (1'b1),
    .bus_start      (bus_start),
    .bus_end        (bus_end),
    .bus_empty      (bus_empty),
    .bus_error      (bus_error)
  );

  `undef IDLE_LINE

  `include "scan_shift.svh"

  // Control outputs

  int errors = 0;
  bit digest_armed = 1'b0;

  always @(negedge clock_level[0]) begin
    if (digest_armed)
      fold({$time, 8'(line0_credit), 8'(line1_credit), 4'({ctl_rate_now, ctl_drained, ctl_pipe_reset, cnt_ack})});
  end

  always @(negedge pipe_clk_out) begin
    if (digest_armed) begin
      fold({$time, 7'd0, bus_valid});
      if (bus_valid !== 1'b0) begin
        errors++;
        $display("BENCH FAIL at %0d ns: bus valid %b with no packet sent", $time / 1000, bus_valid);
      end
    end
  end

  // Rate switch of the partition alone, fast, slow, fast

  task automatic wait_fabric(int cycles);
    repeat (cycles) @(negedge clock_level[0]);
  endtask

  task automatic switch_rate(bit rate, ref int done);
    int waited = 0;
    longint expected_ps = clock_period_fs[rate ? SLOW : FAST] / 1000;
    @(negedge clock_level[0]);
    ctl_rate_sel = rate;
    ctl_rate_load = 1'b1;
    @(negedge clock_level[0]);
    ctl_rate_load = 1'b0;
    while (ctl_rate_now !== rate && waited < SWITCH_LIMIT) begin
      @(negedge clock_level[0]);
      waited++;
    end
    wait_fabric(50);
    if (ctl_rate_now !== rate) begin
      errors++;
      $display("BENCH FAIL at %0d ns: switch to rate %0d not done after %0d cycles", $time / 1000, rate, SWITCH_LIMIT);
    end else if (last_high_ps[0] + last_low_ps[0] < expected_ps - 2
                 || last_high_ps[0] + last_low_ps[0] > expected_ps + 2) begin
      errors++;
      $display("BENCH FAIL at %0d ns: mux output period %0d ps after the switch to rate %0d, expected %0d ps",
               $time / 1000, last_high_ps[0] + last_low_ps[0], rate, expected_ps);
    end else begin
      done++;
      $display("rate: switch to rate %0d done after %0d fabric cycles, mux period %0d ps", rate, waited,
               last_high_ps[0] + last_low_ps[0]);
    end
  endtask

  task automatic rate_test();
    int done = 0;
    clock_period_fs[0] = 1000000;
    clock_phase_fs[0] = 500000;
    clock_period_fs[FAST] = 1000037;
    clock_phase_fs[FAST] = 623000;
    clock_period_fs[SLOW] = 1333300;
    clock_phase_fs[SLOW] = 871000;
    for (int index = 0; index < CLOCKS; index++)
      clock_running[index] = 1'b1;
    clocks_started = 1'b1;

    // Note the outputs before reset, which come from the initial register state
    #2000;
    for (int word = 0; word < 4; word++)
      fold(bus_data[64 * word +: 64]);
    fold({cnt_value, 8'(line0_credit), 8'(line1_credit), bus_valid, bus_start, bus_end, bus_error, bus_empty});
    $display("rate: initial digest %016x", control_digest);
    control_digest = 64'hCBF29CE484222325;

    // Reset both sides together, starting high so the reset flops see an edge
    fab_rst_n = 1'b0;
    pipe_rst_n = 1'b0;
    wait_fabric(20);
    fab_rst_n = 1'b1;
    pipe_rst_n = 1'b1;
    wait_fabric(10);
    phase_armed = 1'b1;
    digest_armed = 1'b1;
    wait_fabric(200);
    if (ctl_rate_now !== 1'b0 || ctl_pipe_reset !== 1'b0) begin
      errors++;
      $display("BENCH FAIL: ctl_rate_now %b, ctl_pipe_reset %b after reset", ctl_rate_now, ctl_pipe_reset);
    end

    // Switch to the reduced rate and back
    for (int round = 0; round < 3; round++) begin
      switch_rate(1'b1, done);
      wait_fabric(300);
      switch_rate(1'b0, done);
      wait_fabric(300);
    end
    $display("rate: pipe 0 high %0d low %0d switches %0d requested %0d delivered 0 lost 0 bad %0d edges %0d",
             min_high_ps[0], min_low_ps[0], done, 6, errors, mux_edges[0]);
    $display("rate: control digest %016x", control_digest);
    $display("RATE DONE");
  endtask

  // Run selection

  initial begin
    run_selected("scan", "partition");
    $finish;
  end

endmodule
