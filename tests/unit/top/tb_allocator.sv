// Allocator unit testbench

`timescale 1ns/1ps

module tb_allocator;

  localparam int SOURCES = 4;
  localparam int PIPES = 8;
  localparam int LINES = 16;

  localparam longint WATCHDOG_NS = 200000;

  `include "tests/unit/top/bench_clock.svh"

  logic [31:0]  req = '0;
  logic [63:0]  req_class = '0;
  logic [31:0]  req_mirror = '0;
  logic [191:0] req_session = '0;
  logic [7:0]   grant_stop_next = '0;
  logic         mirror_block_next = 1'b0;
  logic [15:0]  credit_one = '1;
  logic [3:0]   release_valid = '0;
  logic [15:0]  release_line = '0;
  logic [3:0]   grant_valid;
  logic [11:0]  grant_pipe;
  logic [3:0]   grant_line;
  logic         dispatch_valid;
  logic [5:0]   dispatch_session;
  logic [15:0]  line_held;

  mmf_allocator u_allocator (.*);

  // stop and commit flags as the register file holds them, one cycle after their next state
  logic [7:0]   grant_stop;
  logic         mirror_block;

  always @(posedge clk) begin
    grant_stop <= rst ? 8'd0 : grant_stop_next;
    mirror_block <= rst ? 1'b0 : mirror_block_next;
  end

  // source model: requests while free, holds its line for a while after a grant, then releases it
  bit  random_mode = 1'b0;
  bit  auto_release = 1'b1;
  int  hold_left [SOURCES];
  int  held_line [SOURCES];
  bit  busy [SOURCES];
  int  line_owner [LINES];
  int  line_packets [LINES];
  int  wait_cycles [SOURCES][PIPES];
  int  grants_of [SOURCES];
  int  max_wait = 0;
  int  mirror_grants = 0;

  // history of inputs, to judge the decision made in the cycle before a grant shows
  logic [31:0]  req_d1;
  logic [31:0]  req_d2;
  logic [31:0]  mirror_d1;
  logic [191:0] session_d1;
  logic [7:0]   stop_d1;
  logic         block_d1;
  logic [15:0]  credit_d1;
  logic [15:0]  credit_d2;
  logic [3:0]   grant_d1;

  always @(posedge clk) begin
    req_d1 <= req;
    req_d2 <= req_d1;
    mirror_d1 <= req_mirror;
    session_d1 <= req_session;
    stop_d1 <= grant_stop;
    block_d1 <= mirror_block;
    credit_d1 <= credit_one;
    credit_d2 <= credit_d1;
    grant_d1 <= grant_valid;
  end

  // Check every grant against the rules
  task automatic check_grants();
    begin
      int mirrors;
      mirrors = 0;
      for (int s = 0; s < SOURCES; s++) begin
        if (grant_valid[s]) begin
          int p;
          int l;
          p = int'(grant_pipe[3*s +: 3]);
          l = 2 * p + int'(grant_line[s]);
          grants_of[s]++;
          if (!req_d2[8*s+p]) fail($sformatf("source %0d granted pipe %0d without a request", s, p));
          if (grant_d1[s]) fail($sformatf("source %0d granted in two cycles in a row", s));
          if (stop_d1[p]) fail($sformatf("pipe %0d granted while stopped", p));
          if (line_owner[l] >= 0 && line_owner[l] != s) begin
            fail($sformatf("line %0d granted to source %0d while source %0d holds it", l, s, line_owner[l]));
          end
          if (mirror_d1[8*s+p]) begin
            mirrors++;
            mirror_grants++;
            if (line_owner[l] >= 0) fail($sformatf("mirror grant on held line %0d", l));
            if (!credit_d2[l]) fail($sformatf("mirror grant on line %0d without a credit", l));
            if (block_d1) fail("mirror grant while a commit waits");
            if (dispatch_session != session_d1[48*s+6*p +: 6]) fail("dispatch session differs from the request");
          end
          for (int k = 0; k < SOURCES; k++) begin
            if (k != s && grant_valid[k] && grant_pipe[3*k +: 3] == grant_pipe[3*s +: 3]) begin
              fail($sformatf("pipe %0d granted to two sources", p));
            end
          end
        end
      end
      if (mirrors > 1) fail("two mirror grants in one cycle");
      if (dispatch_valid != (mirrors == 1)) fail("dispatch valid does not match the mirror grants");
      for (int l = 0; l < LINES; l++) begin
        bit granted_now;
        granted_now = 1'b0;
        for (int s = 0; s < SOURCES; s++) begin
          if (grant_valid[s] && 2 * int'(grant_pipe[3*s +: 3]) + int'(grant_line[s]) == l) granted_now = 1'b1;
        end
        if (line_held[l] != (line_owner[l] >= 0 || granted_now)) fail($sformatf("line %0d held flag", l));
      end
    end
  endtask

  // Free a released line, one cycle after the release as the allocator does
  task automatic free_lines();
    for (int s = 0; s < SOURCES; s++) begin
      if (release_valid[s]) begin
        if (line_owner[int'(release_line[4*s +: 4])] == s) begin
          line_packets[int'(release_line[4*s +: 4])]--;
          if (line_packets[int'(release_line[4*s +: 4])] == 0) line_owner[int'(release_line[4*s +: 4])] = -1;
        end
      end
    end
  endtask

  // Drive the source model
  always @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < SOURCES; s++) begin
        busy[s] = 1'b0;
        hold_left[s] = 0;
        grants_of[s] = 0;
        for (int p = 0; p < PIPES; p++) wait_cycles[s][p] = 0;
      end
      for (int l = 0; l < LINES; l++) begin
        line_owner[l] = -1;
        line_packets[l] = 0;
      end
    end else begin
      check_grants();
      free_lines();
      release_valid <= '0;
      for (int s = 0; s < SOURCES; s++) begin
        if (grant_valid[s]) begin
          int p;
          p = int'(grant_pipe[3*s +: 3]);
          busy[s] = 1'b1;
          held_line[s] = 2 * p + int'(grant_line[s]);
          line_owner[held_line[s]] = s;
          line_packets[held_line[s]]++;
          hold_left[s] = 1 + ($urandom % 12);
          req[8*s +: 8] <= '0;
          for (int k = 0; k < PIPES; k++) wait_cycles[s][k] = 0;
        end else if (busy[s] && auto_release) begin
          hold_left[s]--;
          if (hold_left[s] == 0) begin
            busy[s] = 1'b0;
            release_valid[s] <= 1'b1;
            release_line[4*s +: 4] <= 4'(held_line[s]);
          end
        end
        for (int p = 0; p < PIPES; p++) begin
          if (req[8*s+p] && !grant_stop[p] && !busy[s]) begin
            wait_cycles[s][p]++;
            if (wait_cycles[s][p] > max_wait) max_wait = wait_cycles[s][p];
          end
        end
      end
      if (random_mode) begin
        for (int s = 0; s < SOURCES; s++) begin
          if (!busy[s] && !grant_valid[s] && ($urandom % 4 == 0)) begin
            for (int p = 0; p < PIPES; p++) begin
              if (!req[8*s+p] && ($urandom % 3 == 0)) begin
                req[8*s+p] <= 1'b1;
                req_class[16*s+2*p +: 2] <= 2'($urandom);
                req_mirror[8*s+p] <= ($urandom % 5 == 0);
                req_session[48*s+6*p +: 6] <= 6'($urandom);
              end
            end
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------------------------

  task automatic test_class();
    int first;
    $display("class: two sources request pipe 2, class 3 wins before round-robin");
    req[8*0+2] <= 1'b1;
    req_class[16*0+4 +: 2] <= 2'd0;
    req[8*3+2] <= 1'b1;
    req_class[16*3+4 +: 2] <= 2'd3;
    first = -1;
    repeat (40) begin
      @(posedge clk);
      for (int s = 0; s < SOURCES; s++) begin
        if (grant_valid[s] && first < 0) first = s;
      end
    end
    if (first != 3) fail($sformatf("first grant went to source %0d", first));
    if (grants_of[0] != 1 || grants_of[3] != 1) fail("both sources should be granted once");
  endtask

  task automatic test_round_robin();
    int counts [SOURCES];
    $display("round-robin: three sources of one class share pipe 5");
    for (int s = 0; s < SOURCES; s++) grants_of[s] = 0;
    for (int k = 0; k < 300; k++) begin
      @(posedge clk);
      for (int s = 1; s < SOURCES; s++) begin
        if (!busy[s] && !req[8*s+5] && !grant_valid[s]) begin
          req[8*s+5] <= 1'b1;
          req_class[16*s+10 +: 2] <= 2'd1;
        end
      end
    end
    req <= '0;
    repeat (20) @(posedge clk);
    for (int s = 1; s < SOURCES; s++) counts[s] = grants_of[s];
    $display("grants %0d %0d %0d", counts[1], counts[2], counts[3]);
    for (int s = 1; s < SOURCES; s++) begin
      if (counts[s] * 3 < (counts[1] + counts[2] + counts[3]) - 6) fail("round-robin share is uneven");
    end
  endtask

  task automatic test_own_line();
    int count;
    $display("own line: a source that never releases gets at most three packets on its line");
    auto_release = 1'b0;
    for (int s = 0; s < SOURCES; s++) grants_of[s] = 0;
    for (int k = 0; k < 60; k++) begin
      @(posedge clk);
      if (!req[8*0+3] && !grant_valid[0]) begin
        req[8*0+3] <= 1'b1;
        req_class[16*0+6 +: 2] <= 2'd2;
      end
    end
    count = grants_of[0];
    $display("grants without a release: %0d", count);
    if (count != 3) fail($sformatf("%0d packets on one line", count));
    req <= '0;
    for (int k = 0; k < 3; k++) begin
      @(posedge clk);
      release_valid[0] <= 1'b1;
      release_line[3:0] <= 4'd6;
      @(posedge clk);
      release_valid[0] <= 1'b0;
    end
    repeat (4) @(posedge clk);
    if (line_held[6]) fail("line still held after three releases");
    for (int s = 0; s < SOURCES; s++) busy[s] = 1'b0;
    auto_release = 1'b1;
  endtask

  task automatic test_random();
    $display("random: requests, mirror copies, stops, commit blocks and missing credits");
    random_mode = 1'b1;
    for (int k = 0; k < 20000; k++) begin
      @(posedge clk);
      if ($urandom % 50 == 0) grant_stop_next <= 8'($urandom) & 8'($urandom);
      if ($urandom % 20 == 0) mirror_block_next <= ($urandom % 3 == 0);
      if ($urandom % 10 == 0) credit_one <= 16'($urandom) | 16'($urandom);
    end
    random_mode = 1'b0;
    grant_stop_next <= '0;
    mirror_block_next <= 1'b0;
    credit_one <= '1;
    req <= '0;
    repeat (40) @(posedge clk);
    $display("longest wait %0d cycles, %0d mirror grants", max_wait, mirror_grants);
    $display("FIGURE allocator_longest_wait %0d", max_wait);
    if (mirror_grants == 0) fail("no mirror grant");
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "all";
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    repeat (2) @(posedge clk);
    if (test_name == "class" || test_name == "all") test_class();
    if (test_name == "round_robin" || test_name == "all") test_round_robin();
    if (test_name == "own_line" || test_name == "all") test_own_line();
    if (test_name == "random" || test_name == "all") test_random();
    finish_bench();
  end

endmodule
