// Verdict of the partition unit benches

// Print the line that run.sh judges, from the including bench's error count, and stop
task automatic finish_test();
  if (errors == 0) begin
    $display("TEST PASS");
  end else begin
    $display("TEST FAIL (%0d errors)", errors);
  end
  $finish;
endtask
