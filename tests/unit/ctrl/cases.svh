// Case bookkeeping of the control unit benches

int passed = 0;
int failed = 0;
int case_errors = 0;

// Count one case, and start the next from no errors
task automatic end_case(input string name);
  if (case_errors == 0) begin
    passed++;
    $display("PASS %s", name);
  end else begin
    failed++;
    $display("FAIL %s (%0d errors)", name, case_errors);
  end
  case_errors = 0;
endtask
