// Scan shift through every chain

  // Each chain sees a flush of zeros, one marker bit, a quiet window, a pseudo-random pattern and a
  // second quiet window. The window is the longest chain that the run can measure.
  localparam int SCAN_WINDOW = 2560;
  localparam int SCAN_PATTERN = 2560;
  localparam int SCAN_CYCLES = 3 * SCAN_WINDOW + SCAN_PATTERN;

  logic [CHAINS-1:0] scan_sent [SCAN_CYCLES];
  logic [CHAINS-1:0] scan_seen [SCAN_CYCLES];

  function automatic logic [31:0] next_random(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  task automatic scan_shift_test();
    logic [31:0] state [CHAINS];
    int failed = 0;

    // Make the stimulus of every chain
    for (int chain = 0; chain < CHAINS; chain++)
      state[chain] = 32'h9E3779B9 * (chain + 1) ^ 32'h2545F491;
    for (int cycle = 0; cycle < SCAN_CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle == SCAN_WINDOW) begin
          scan_sent[cycle][chain] = 1'b1;
        end else if (cycle >= 2 * SCAN_WINDOW && cycle < 2 * SCAN_WINDOW + SCAN_PATTERN) begin
          state[chain] = next_random(state[chain]);
          scan_sent[cycle][chain] = state[chain][0];
        end else begin
          scan_sent[cycle][chain] = 1'b0;
        end
      end
    end

    // Shift, driving at the falling edge and sampling a nanosecond later
    $display("scan: shifting %0d chains for %0d cycles", CHAINS, SCAN_CYCLES);
    for (int cycle = 0; cycle < SCAN_CYCLES; cycle++) begin
      @(negedge scan_clk);
      scan_in = scan_sent[cycle];
      #1000;
      scan_seen[cycle] = scan_out;
      if (cycle % SCAN_WINDOW == SCAN_WINDOW - 1)
        $display("scan: %0d cycles shifted at %0d ns", cycle + 1, $time / 1000);
    end

    // Fold the words that came out before the first flush ended, which show the initial register state
    for (int cycle = 0; cycle < SCAN_WINDOW; cycle++)
      for (int bit_index = 0; bit_index < CHAINS; bit_index += 64)
        fold(64'(scan_seen[cycle] >> bit_index));
    $display("scan: initial digest %016x", control_digest);

    // Measure each chain from its marker, then compare every bit after the first full flush
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic steady = scan_seen[SCAN_WINDOW - 1][chain];
      int length = -1;
      int mismatches = 0;
      for (int cycle = SCAN_WINDOW; cycle < 2 * SCAN_WINDOW && length < 0; cycle++)
        if (scan_seen[cycle][chain] !== steady)
          length = cycle - SCAN_WINDOW;
      if (steady !== 1'b0 && steady !== 1'b1) begin
        mismatches = -1;
      end else if (length < 0) begin
        mismatches = -1;
      end else begin
        for (int cycle = length; cycle < SCAN_CYCLES; cycle++)
          if (scan_seen[cycle][chain] !== (scan_sent[cycle - length][chain] ^ steady))
            mismatches++;
      end
      if (mismatches != 0)
        failed++;
      $display("scan: chain %0d length %0d inverts %0d mismatches %0d", chain, length, steady === 1'b1, mismatches);
    end
    $display("scan: %0d of %0d chains shift their pattern exactly", CHAINS - failed, CHAINS);
    $display("SCAN DONE");
  endtask

  // Run the scan shift or the bench's own rate run, as +test= names it, or else the bench's default
  task automatic run_selected(string default_test, string netlist);
    string test_name;
    if (!$value$plusargs("test=%s", test_name))
      test_name = default_test;
    $display("run %s on the %s netlist", test_name, netlist);
    if (test_name == "scan") begin
      scan_mode = 1'b1;
      scan_en = 1'b1;
      fork
        forever #5000 scan_clk = ~scan_clk;
      join_none
      scan_shift_test();
    end else if (test_name == "rate") begin
      rate_test();
    end else begin
      $display("BENCH FAIL: unknown run %s", test_name);
    end
  endtask
