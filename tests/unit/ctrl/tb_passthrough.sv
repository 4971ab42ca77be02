// Pass-through register unit testbench

`timescale 1ns / 1ps

module tb_passthrough;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         scan_en = 1'b0;
  logic [575:0] in_data = '0;
  logic         in_valid = 1'b0;
  logic [575:0] out_data;
  logic         out_valid;

  mmf_passthrough dut (.*);

  always #5 clk = ~clk;

  // result bookkeeping
  `include "tests/unit/ctrl/cases.svh"

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      case_errors++;
      if (case_errors < 10) begin
        $display("  error at cycle %0d: %s", cycle, what);
      end
    end
  endtask

  // reference: one cycle of delay, data held from the last valid cell
  logic [575:0] expected_data = '0;
  logic         expected_valid = 1'b0;
  bit           data_known = 1'b0;
  bit           checking = 1'b0;

  always @(posedge clk) begin
    if (in_valid || scan_en) begin
      expected_data <= in_data;
      data_known <= 1'b1;
    end
    expected_valid <= rst ? 1'b0 : in_valid;
  end

  always @(negedge clk) begin
    if (checking) begin
      check(out_valid === expected_valid, $sformatf("out_valid %b, expected %b", out_valid, expected_valid));
      if (data_known) begin
        check(out_data === expected_data, "out_data differs from the last loaded cell");
      end
    end
  end

  function automatic logic [575:0] random_cell();
    logic [575:0] value;
    for (int word = 0; word < 18; word++) begin
      value[32 * word +: 32] = $urandom;
    end
    return value;
  endfunction

  // drive random cells with the given share of valid cycles in percent
  task automatic drive(input int cycles, input int valid_percent);
    repeat (cycles) begin
      @(posedge clk);
      #1;
      in_data = random_cell();
      in_valid = ($urandom % 100) < valid_percent;
    end
  endtask

  initial begin
    $display("tb_passthrough: start");
    repeat (3) @(posedge clk);
    #1;
    rst = 1'b0;
    checking = 1'b1;

    // pass every cell, then sparse cells, holding data in between
    $display("case stream");
    drive(50, 100);
    drive(300, 30);
    drive(50, 0);
    end_case("stream");

    // reset in mid-stream clears only the valid bit
    $display("case reset_mid_stream");
    drive(20, 60);
    @(posedge clk);
    #1;
    in_valid = 1'b1;
    rst = 1'b1;
    @(posedge clk);
    #1;
    in_valid = 1'b0;
    repeat (4) begin
      @(negedge clk);
      check(out_valid === 1'b0, "out_valid high in reset");
    end
    @(posedge clk);
    #1;
    in_valid = 1'b1;
    in_data = random_cell();
    @(negedge clk);
    check(out_valid === 1'b0, "out_valid high in reset with a valid cell");
    @(posedge clk);
    #1;
    rst = 1'b0;
    in_valid = 1'b0;
    drive(30, 50);
    end_case("reset_mid_stream");

    // scan enable opens the clock gate on every cycle
    $display("case scan_enable");
    scan_en = 1'b1;
    drive(40, 10);
    @(posedge clk);
    #1;
    scan_en = 1'b0;
    drive(40, 10);
    end_case("scan_enable");

    $display("tb_passthrough: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
