// Fabric clock root mux unit testbench

`timescale 1ns / 1ps

module tb_clk_mux;

  logic fab_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic clk_out;
  bit   fab_running = 1'b1;
  bit   scan_running = 1'b1;

  mmf_clk_mux dut (.fab_clk(fab_clk), .scan_clk(scan_clk), .scan_mode(scan_mode), .clk_out(clk_out));

  // run the two clocks at unrelated periods
  always #5 if (fab_running) fab_clk = ~fab_clk;
  always #13 if (scan_running) scan_clk = ~scan_clk;

  int passed = 0;
  int failed = 0;
  int errors = 0;
  int out_edges = 0;

  always @(posedge clk_out) begin
    out_edges++;
  end

  // compare the output with the selected clock every 1 ns, half-way between clock edges
  task automatic follow(input int steps, input logic expected_mode);
    if (expected_mode) begin
      @(posedge scan_clk);
    end else begin
      @(posedge fab_clk);
    end
    #0.5;
    repeat (steps) begin
      #1;
      if (expected_mode == 1'b0 && clk_out !== fab_clk) begin
        errors++;
      end
      if (expected_mode == 1'b1 && clk_out !== scan_clk) begin
        errors++;
      end
    end
  endtask

  task automatic end_case(input string name);
    if (errors == 0) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d mismatches)", name, errors);
    end
    errors = 0;
  endtask

  // Change the mode with both clocks stopped low, as in test entry
  task automatic change_mode(input logic mode);
    fab_running = 1'b0;
    scan_running = 1'b0;
    #30;
    fab_clk = 1'b0;
    scan_clk = 1'b0;
    scan_mode = mode;
    #30;
    fab_running = 1'b1;
    scan_running = 1'b1;
  endtask

  // Follow the selected clock and count the output's rising edges
  task automatic count_edges(input int steps, input logic mode, input int expected);
    follow(1, mode);
    out_edges = 0;
    follow(steps, mode);
    if (out_edges != expected) begin
      errors++;
      $display("  %0d output edges in %0d ns, expected %0d", out_edges, steps + 1, expected);
    end
  endtask

  initial begin
    $display("tb_clk_mux: start");

    $display("case functional_mode");
    count_edges(399, 1'b0, 40);
    end_case("functional_mode");

    $display("case scan_mode");
    change_mode(1'b1);
    count_edges(519, 1'b1, 20);
    end_case("scan_mode");

    $display("case return_to_functional");
    change_mode(1'b0);
    follow(300, 1'b0);
    end_case("return_to_functional");

    $display("tb_clk_mux: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
