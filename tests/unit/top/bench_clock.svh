// Clock, reset, reporting and watchdog of the top unit benches

logic clk = 1'b0;
logic rst = 1'b1;
int   cycle = 0;
int   errors = 0;
string test_name;

always #0.5 clk = ~clk;

always @(posedge clk) begin
  cycle <= cycle + 1;
end

function automatic void fail(string text);
  errors++;
  if (errors < 20) begin
    $display("ERROR cycle %0d: %s", cycle, text);
  end
endfunction

// Print the verdict and stop
task automatic finish_bench();
  if (errors == 0) begin
    $display("BENCH PASS");
  end else begin
    $display("%0d errors", errors);
    $display("BENCH FAIL");
  end
  $finish;
endtask

// Stop a run that hangs, after the bench's own WATCHDOG_NS
initial begin
  #(WATCHDOG_NS);
  $display("ERROR watchdog");
  $display("BENCH FAIL");
  $finish;
end
