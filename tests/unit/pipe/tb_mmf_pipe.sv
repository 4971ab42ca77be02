// Pipe partition unit bench

`timescale 1ps / 1fs

module tb_mmf_pipe;

  parameter int FIFO_DEPTH = 8;

  // Clocks in picoseconds; the pipe clocks are a little off the fabric clock
  real fab_half = 500.0;
  real fast_half = 499.9;
  real slow_half = 666.65;

  logic fab_clk = 1'b0;
  logic pipe_clk_fast = 1'b0;
  logic pipe_clk_slow = 1'b0;

  // Stop either pipe clock low on request
  bit fast_stopped = 1'b0;
  bit slow_stopped = 1'b0;

  // Drive the pins from test code this long after a clock edge. Verilator runs a nonblocking assignment in an
  // initial block or task as a blocking one, so the partition could take the new value at that same edge.
  real drive_delay = 0.001;

  always #(fab_half) fab_clk = !fab_clk;
  always #(fast_half) pipe_clk_fast = !pipe_clk_fast && !fast_stopped;
  always #(slow_half) pipe_clk_slow = !pipe_clk_slow && !slow_stopped;

  logic         fab_rst_n = 1'b0;
  logic         pipe_rst_n = 1'b0;
  logic [1:0]   line_valid = '0;
  logic [1:0]   line_first = '0;
  logic [1:0]   line_last = '0;
  logic [1:0]   line_header = '0;
  logic [3:0]   line_bytes [2];
  logic [15:0]  line_meta [2];
  logic [127:0] line_data [2];
  logic [1:0]   line_credit [2];
  logic         ctl_enable = 1'b1;
  logic         ctl_rate_sel = 1'b0;
  logic         ctl_rate_load = 1'b0;
  logic         ctl_rate_now;
  logic         ctl_drained;
  logic         ctl_pipe_reset;
  logic         cnt_req = 1'b0;
  logic [1:0]   cnt_sel = '0;
  logic         cnt_ack;
  logic [31:0]  cnt_value;
  logic [4:0]   scan_out;
  logic         pipe_clk_out;
  logic [255:0] bus_data;
  logic         bus_valid;
  logic         bus_ready = 1'b1;
  logic         bus_start;
  logic         bus_end;
  logic [4:0]   bus_empty;
  logic         bus_error;

  mmf_pipe #(
    .FIFO_DEPTH (FIFO_DEPTH)
  ) dut (
    .fab_clk        (fab_clk),
    .fab_rst_n      (fab_rst_n),
    .line0_valid    (line_valid[0]),
    .line0_first    (line_first[0]),
    .line0_last     (line_last[0]),
    .line0_header   (line_header[0]),
    .line0_bytes    (line_bytes[0]),
    .line0_meta     (line_meta[0]),
    .line0_data     (line_data[0]),
    .line0_credit   (line_credit[0]),
    .line1_valid    (line_valid[1]),
    .line1_first    (line_first[1]),
    .line1_last     (line_last[1]),
    .line1_header   (line_header[1]),
    .line1_bytes    (line_bytes[1]),
    .line1_meta     (line_meta[1]),
    .line1_data     (line_data[1]),
    .line1_credit   (line_credit[1]),
    .ctl_enable     (ctl_enable),
    .ctl_rate_sel   (ctl_rate_sel),
    .ctl_rate_load  (ctl_rate_load),
    .ctl_rate_now   (ctl_rate_now),
    .ctl_drained    (ctl_drained),
    .ctl_pipe_reset (ctl_pipe_reset),
    .cnt_req        (cnt_req),
    .cnt_sel        (cnt_sel),
    .cnt_ack        (cnt_ack),
    .cnt_value      (cnt_value),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (5'd0),
    .scan_out       (scan_out),
    .pipe_clk_fast  (pipe_clk_fast),
    .pipe_clk_slow  (pipe_clk_slow),
    .pipe_rst_n     (pipe_rst_n),
    .pipe_clk_out   (pipe_clk_out),
    .bus_data       (bus_data),
    .bus_valid      (bus_valid),
    .bus_ready      (bus_ready),
    .bus_start      (bus_start),
    .bus_end        (bus_end),
    .bus_empty      (bus_empty),
    .bus_error      (bus_error)
  );

  // ------------------------------------------------------------------
  // Packets, kept by number
  // ------------------------------------------------------------------
  int unsigned packet_length [int];
  bit          packet_mirror [int];
  int unsigned packet_header_length [int];
  int unsigned packet_truncate [int];
  bit          packet_error [int];
  bit          packet_relaxed [int];
  int          next_packet = 1;
  int unsigned seed = 1;
  string       test_name = "random";
  int          errors = 0;

  `include "tests/unit/pipe/verdict.svh"

  function automatic logic [7:0] payload_byte(int id, int index);
    if (index < 2) begin
      return 8'((id >> (8 * index)) & 255);
    end
    return 8'((id * 37 + index * 11 + (index >> 8)) & 255);
  endfunction

  function automatic logic [7:0] template_byte(int id, int index);
    if (index < 2) begin
      return 8'((id >> (8 * index)) & 255);
    end
    return 8'((id * 91 + index * 5 + 128) & 255);
  endfunction

  // A copy that ended early is cut as well once its line has carried the truncation length
  function automatic bit expected_cut(int id);
    return packet_mirror[id] && packet_truncate[id] != 0
           && (packet_length[id] > packet_truncate[id]
               || (packet_error[id] && packet_length[id] == packet_truncate[id]));
  endfunction

  function automatic int unsigned payload_kept(int id);
    return expected_cut(id) ? packet_truncate[id] : packet_length[id];
  endfunction

  function automatic int unsigned expected_length(int id);
    return (packet_mirror[id] ? packet_header_length[id] : 0) + payload_kept(id);
  endfunction

  function automatic logic [7:0] expected_byte(int id, int index);
    int unsigned header_bytes;
    header_bytes = packet_mirror[id] ? packet_header_length[id] : 0;
    if (index < int'(header_bytes)) begin
      return template_byte(id, index);
    end
    return payload_byte(id, index - int'(header_bytes));
  endfunction

  function automatic bit expected_error(int id);
    return packet_error[id] && !expected_cut(id);
  endfunction

  // ------------------------------------------------------------------
  // Line drivers with the crossbar's credit rule
  // ------------------------------------------------------------------
  int   line_queue [2][$];
  int   expected [$];
  int   credits [2];
  bit   busy [2];
  int   current [2];
  int   beat [2];
  int   beats [2];
  int   sent_packets = 0;
  int   sent_dropped = 0;
  int   sent_truncated = 0;
  bit   relaxed = 1'b0;
  int   line_gap_percent = 0;
  int   beat_gap_percent = 0;
  int   credit_delay = 0;
  int   credit_pipe [2][$];
  int   header_gap = 0;
  int   header_hold [2] = '{0, 0};
  bit   header_waiting [2] = '{1'b0, 1'b0};
  int   header_credit_waits = 0;
  bit   dropping = 1'b0;
  int   credit_waits = 0;
  int   beats_sent = 0;

  function automatic int beat_count(int id);
    return (packet_mirror[id] ? 2 : 0) + (int'(packet_length[id]) + 15) / 16 + (packet_error[id] ? 1 : 0);
  endfunction

  task automatic drive_beat(int line, int id, int index);
    int payload_index;
    logic [127:0] data;
    logic [15:0] meta;
    bit last;
    int bytes;
    last = index == beat_count(id) - 1;
    meta = '0;
    data = '0;
    bytes = 0;
    if (packet_mirror[id] && index < 2) begin
      for (int k = 0; k < 16; k++) begin
        data[8 * k +: 8] = template_byte(id, 16 * index + k);
      end
      if (index == 0) begin
        meta[1:0] = 2'(line);
        meta[4] = 1'b1;
        meta[10:5] = 6'(packet_header_length[id]);
      end else begin
        meta[13:0] = 14'(packet_truncate[id]);
      end
    end else if (last && packet_error[id]) begin
      meta[15] = 1'b1;
    end else begin
      payload_index = index - (packet_mirror[id] ? 2 : 0);
      for (int k = 0; k < 16; k++) begin
        if (16 * payload_index + k < int'(packet_length[id])) begin
          data[8 * k +: 8] = payload_byte(id, 16 * payload_index + k);
        end
      end
      if (index == 0) begin
        meta[1:0] = 2'(line);
      end
      if (last) begin
        bytes = int'(packet_length[id]) - 16 * payload_index;
      end
    end
    line_valid[line] <= 1'b1;
    line_first[line] <= index == 0;
    line_last[line] <= last;
    line_header[line] <= packet_mirror[id] && index < 2;
    line_bytes[line] <= last ? 4'(bytes & 15) : 4'd0;
    line_meta[line] <= meta;
    line_data[line] <= data;
  endtask

  always @(posedge fab_clk) begin
    for (int line = 0; line < 2; line++) begin
      bit sending;
      credit_pipe[line].push_back(int'(line_credit[line]));
      if (credit_pipe[line].size() > credit_delay) begin
        credits[line] = credits[line] + credit_pipe[line].pop_front();
      end
      if (credits[line] > FIFO_DEPTH) begin
        $display("ERROR line %0d holds %0d credits", line, credits[line]);
        errors++;
      end
      sending = 1'b0;
      if (fab_rst_n) begin
        if (!busy[line] && line_queue[line].size() != 0 && $urandom_range(99) >= line_gap_percent) begin
          busy[line] = 1'b1;
          current[line] = line_queue[line].pop_front();
          beat[line] = 0;
          beats[line] = beat_count(current[line]);
        end
        // Count the copies whose first header beat finds no credit
        if (busy[line] && beat[line] == 0 && packet_mirror[current[line]] && credits[line] == 0
            && !header_waiting[line]) begin
          header_waiting[line] = 1'b1;
          header_credit_waits++;
        end

        // Count the cycles in which a beat that opens an entry waits for a credit
        if (busy[line] && beat[line] % 2 == 0 && credits[line] == 0) begin
          credit_waits++;
        end

        // Idle cycles inside a packet are allowed anywhere, between the two header beats too
        if (header_hold[line] > 0) begin
          header_hold[line]--;
        end else if (busy[line] && (beat[line] % 2 == 1 || credits[line] > 0)
                     && (beat[line] == 0 || $urandom_range(99) >= beat_gap_percent)) begin
          if (beat[line] % 2 == 0) begin
            credits[line] = credits[line] - 1;
          end
          drive_beat(line, current[line], beat[line]);
          if (beat[line] == 0) begin
            if (packet_mirror[current[line]]) begin
              header_hold[line] = header_gap;
            end
            header_waiting[line] = 1'b0;
            sent_packets++;
            if (ctl_enable && !dropping && !relaxed) begin
              expected.push_back(current[line]);
            end else if (ctl_enable && !dropping) begin
              packet_relaxed[current[line]] = 1'b1;
              expected.push_back(current[line]);
            end else begin
              sent_dropped++;
            end
            if (ctl_enable && !dropping && expected_cut(current[line])) begin
              sent_truncated++;
            end
          end
          sending = 1'b1;
          beats_sent++;
          beat[line]++;
          if (beat[line] == beats[line]) begin
            busy[line] = 1'b0;
          end
        end
      end
      if (!sending) begin
        line_valid[line] <= 1'b0;
        line_first[line] <= 1'b0;
        line_last[line] <= 1'b0;
        line_header[line] <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------
  // Bus monitor and scoreboard
  // ------------------------------------------------------------------
  byte  received [$];
  bit   in_packet = 1'b0;
  int   delivered = 0;
  int   delivered_errors = 0;
  int   aborted = 0;
  longint pipe_cycles = 0;
  longint valid_cycles = 0;
  bit   measuring = 1'b0;

  task automatic check_packet(bit with_error);
    int id;
    int found;
    bit length_ok;
    found = -1;
    for (int candidate = 0; candidate < expected.size(); candidate++) begin
      bit match;
      id = expected[candidate];
      match = 1'b1;
      for (int k = 0; k < received.size() && k < int'(expected_length(id)) && k < 4; k++) begin
        if (received[k] != expected_byte(id, k)) begin
          match = 1'b0;
        end
      end
      if (match) begin
        found = candidate;
        break;
      end
      if (!packet_relaxed[id]) begin
        break;
      end
    end
    if (found < 0) begin
      $display("ERROR %0t delivered packet of %0d bytes matches no expected packet (head %0d)", $time,
               received.size(), expected.size() != 0 ? expected[0] : -1);
      errors++;
      return;
    end
    for (int skip = 0; skip < found; skip++) begin
      void'(expected.pop_front());
    end
    id = expected.pop_front();

    // Take an error word after fewer words than the packet fills as a cut by a reset
    if (with_error && packet_relaxed[id]
        && (!expected_error(id) || received.size() + 32 < int'(expected_length(id)))) begin
      aborted++;
      for (int k = 0; k < received.size(); k++) begin
        if (k >= int'(expected_length(id)) || received[k] != expected_byte(id, k)) begin
          $display("ERROR packet %0d cut by a reset has byte %0d wrong", id, k);
          errors++;
          break;
        end
      end
      return;
    end

    // Expect the error word within one word of the packet's end. Its data is not defined, so only the bytes
    // ahead of it are kept and checked.
    if (with_error) begin
      length_ok = received.size() <= int'(expected_length(id)) && received.size() + 32 >= int'(expected_length(id));
    end else begin
      length_ok = received.size() == int'(expected_length(id));
    end
    if (!length_ok || with_error != expected_error(id)) begin
      $display("ERROR %0t packet %0d: %0d bytes error %0d, expected %0d bytes error %0d (length %0d mirror %0d header %0d truncate %0d)",
               $time, id, received.size(), with_error, expected_length(id), expected_error(id), packet_length[id],
               packet_mirror[id], packet_header_length[id], packet_truncate[id]);
      errors++;
      return;
    end
    for (int k = 0; k < received.size(); k++) begin
      if (received[k] != expected_byte(id, k)) begin
        $display("ERROR packet %0d byte %0d is %02x, expected %02x", id, k, received[k], expected_byte(id, k));
        errors++;
        return;
      end
    end
  endtask

  // Forget a packet that a pipe reset cuts off the bus
  always @(negedge pipe_rst_n) begin
    in_packet = 1'b0;
    received.delete();
  end

  always @(posedge pipe_clk_out) begin
    if (measuring) begin
      pipe_cycles++;
      if (bus_valid) begin
        valid_cycles++;
      end
    end
    if (bus_valid && bus_ready) begin
      int count;
      if (trace) $display("%0t word start %0d end %0d empty %0d error %0d", $time, bus_start, bus_end, bus_empty, bus_error);
      if (bus_start == in_packet) begin
        $display("ERROR %0t start %0d inside packet %0d", $time, bus_start, in_packet);
        errors++;
      end
      if (!bus_end && (bus_empty != 0 || bus_error)) begin
        $display("ERROR %0t empty or error on a word without end", $time);
        errors++;
      end
      if (bus_start) begin
        received.delete();
      end
      in_packet = !bus_end;

      // Keep no bytes of an error word
      if (bus_end && bus_error) begin
        count = 0;
      end else begin
        count = bus_end ? 32 - int'(bus_empty) : 32;
      end
      for (int k = 0; k < count; k++) begin
        received.push_back(byte'(bus_data[8 * k +: 8]));
      end
      if (bus_end) begin
        delivered++;
        if (bus_error) begin
          delivered_errors++;
        end
        check_packet(bus_error);
      end
    end
  end

  // Print a cycle trace on request
  bit trace = 1'b0;
  initial trace = $test$plusargs("trace");

  always @(posedge fab_clk) begin
    if (trace && (cnt_req || cnt_ack)) begin
      $display("%0t req %0d ack %0d sel %0d value %0d rst %0d", $time, cnt_req, cnt_ack, cnt_sel, cnt_value, dut.fab_rst_n_sync);
    end
  end

  always @(posedge pipe_clk_out) begin
    if (trace && measuring && pipe_cycles < 80) begin
      $display("%0t cr %0d %0d lv %b credit %0d %0d av %b rd %b ord %0d act %0d take %0d bus %b%b%b",
               $time, credits[0], credits[1], line_valid, line_credit[0], line_credit[1],
               dut.read_available, dut.read_advance, dut.u_order.record_count, dut.u_order.active,
               dut.take, bus_valid, bus_start, bus_end);
    end
  end

  // Flag any rise of bus valid while it must stay low
  bit valid_barred = 1'b0;

  always @(posedge bus_valid) begin
    if (valid_barred) begin
      $display("ERROR %0t bus valid rose after a pipe reset with the clock stopped", $time);
      errors++;
    end
  end

  // Check that ctl_drained is low from the third fabric edge after a reset asserts until the link has closed and
  // opened again. The link state is not at the ports, so the receive side's open flag is used. Edges are counted
  // from the latest assertion, -1 when none is pending.
  bit drained_watch = 1'b0;
  int drained_edges = -1;
  int drained_high = 0;
  bit drained_closed = 1'b0;

  always @(negedge fab_rst_n or negedge pipe_rst_n) begin
    if (drained_watch) begin
      drained_edges = 0;
      drained_closed = 1'b0;
    end
  end

  always @(posedge fab_clk) begin
    if (drained_edges >= 0) begin
      drained_edges++;
    end
  end

  always @(negedge fab_clk) begin
    if (drained_edges >= 3) begin
      if (!dut.write_open) begin
        drained_closed = 1'b1;
      end
      if (ctl_drained) begin
        if (drained_high < 10) begin
          $display("ERROR %0t ctl_drained high %0d fabric edges after a reset asserted (pins %b%b, pipe reset %b, link %0s)",
                   $time, drained_edges, fab_rst_n, pipe_rst_n, ctl_pipe_reset,
                   drained_closed ? "closed" : "not yet closed");
        end
        drained_high++;
        errors++;
      end
      if (fab_rst_n && pipe_rst_n && !ctl_pipe_reset && drained_closed && dut.write_open) begin
        drained_edges = -1;
      end
    end
  end

  // Check that the bus holds its word while ready is low
  logic [255:0] held_data;
  logic         held = 1'b0;

  always @(posedge pipe_clk_out) begin
    if (held && pipe_rst_n && !valid_barred && (!bus_valid || bus_data != held_data)) begin
      $display("ERROR %0t bus word changed while ready was low", $time);
      errors++;
    end
    held <= bus_valid && !bus_ready;
    held_data <= bus_data;
  end

  // Measure the mux output pulses
  realtime last_edge = 0;
  realtime shortest_high = 1.0e9;
  realtime shortest_low = 1.0e9;
  bit      pulses_on = 1'b0;

  always @(pipe_clk_out) begin
    if (pulses_on && last_edge != 0) begin
      if (pipe_clk_out) begin
        if ($realtime - last_edge < shortest_low) shortest_low = $realtime - last_edge;
      end else begin
        if ($realtime - last_edge < shortest_high) shortest_high = $realtime - last_edge;
      end
    end
    last_edge = $realtime;
  end

  // ------------------------------------------------------------------
  // Stimulus helpers
  // ------------------------------------------------------------------
  function automatic int new_packet(int unsigned length, bit mirror, int unsigned header_length,
                                    int unsigned truncate, bit error);
    int id;
    id = next_packet;
    next_packet++;

    // Round a packet that ends early up to whole beats, because every beat ahead of its error beat is full
    if (error) begin
      length = (length + 15) / 16 * 16;
    end
    packet_length[id] = length;
    packet_mirror[id] = mirror;
    packet_header_length[id] = header_length;
    packet_truncate[id] = truncate;
    packet_error[id] = error;
    packet_relaxed[id] = 1'b0;
    return id;
  endfunction

  function automatic int random_packet();
    int unsigned length;
    bit mirror;
    int unsigned header_length;
    int unsigned truncate;
    case ($urandom_range(3))
      0: length = $urandom_range(1, 16);
      1: length = $urandom_range(17, 64);
      2: length = $urandom_range(65, 200);
      default: length = $urandom_range(200, 600);
    endcase
    mirror = $urandom_range(2) == 0;
    header_length = $urandom_range(4) == 0 ? 32 : $urandom_range(32);
    truncate = $urandom_range(2) == 0 ? 0 : $urandom_range(1, 300);
    return new_packet(length, mirror, header_length, truncate, $urandom_range(15) == 0);
  endfunction

  task automatic wait_fab(int cycles);
    repeat (cycles) @(posedge fab_clk);
  endtask

  task automatic wait_quiet(int limit);
    int cycles;
    cycles = 0;
    while ((line_queue[0].size() != 0 || line_queue[1].size() != 0 || busy[0] || busy[1]
            || expected.size() != 0 || credits[0] != FIFO_DEPTH || credits[1] != FIFO_DEPTH)
           && cycles < limit) begin
      @(posedge fab_clk);
      cycles++;
    end
    if (cycles >= limit) begin
      $display("ERROR traffic did not drain: %0d expected, credits %0d %0d", expected.size(), credits[0],
               credits[1]);
      errors++;
    end
  endtask

  task automatic read_counter(int select, output logic [31:0] value);
    @(negedge fab_clk);
    cnt_req = 1'b1;
    cnt_sel = 2'(select);
    @(negedge fab_clk);
    cnt_req = 1'b0;
    if (!cnt_ack) begin
      $display("ERROR counter %0d not acknowledged in the cycle after the request (%0t)", select, $time);
      errors++;
    end
    value = cnt_value;
  endtask

  // Read one counter and compare it
  task automatic expect_counter(int select, string name, int expected);
    logic [31:0] value;
    read_counter(select, value);
    if (int'(value) != expected) begin
      $display("ERROR %s %0d, expected %0d", name, value, expected);
      errors++;
    end
  endtask

  task automatic check_counters(int expect_sent, int expect_dropped, int expect_truncated, int expect_errors);
    wait_fab(40);
    expect_counter(0, "PIPE_SENT", expect_sent);
    expect_counter(1, "PIPE_DROPPED", expect_dropped);
    expect_counter(2, "PIPE_TRUNCATED", expect_truncated);
    expect_counter(3, "PIPE_ERRORS", expect_errors);
  endtask

  task automatic check_counters_sent(int expect_sent);
    wait_quiet(40000);
    wait_fab(40);
    expect_counter(0, "PIPE_SENT", expect_sent);
  endtask

  task automatic switch_rate(bit slow);
    int cycles;
    wait_quiet(20000);
    cycles = 0;
    while (!ctl_drained && cycles < 200) begin
      @(posedge fab_clk);
      cycles++;
    end
    if (!ctl_drained) begin
      $display("ERROR partition not drained before the rate switch");
      errors++;
    end
    @(posedge fab_clk);
    ctl_rate_sel <= #(drive_delay) slow;
    ctl_rate_load <= #(drive_delay) 1'b1;
    @(posedge fab_clk);
    ctl_rate_load <= #(drive_delay) 1'b0;
    cycles = 0;
    while (ctl_rate_now != slow && cycles < 200) begin
      @(posedge fab_clk);
      cycles++;
    end
    if (ctl_rate_now != slow) begin
      $display("ERROR rate now %0d after switching to %0d", ctl_rate_now, slow);
      errors++;
    end else begin
      $display("switched to %s rate in %0d fabric cycles", slow ? "reduced" : "full", cycles);
    end
  endtask

  // Reset the fabric side for three cycles, dropping what the lines still had to send
  task automatic reset_fabric();
    @(posedge fab_clk);
    fab_rst_n <= #(drive_delay) 1'b0;
    if (trace) $display("%0t fabric reset", $time);
    line_queue[0].delete();
    line_queue[1].delete();
    busy[0] = 1'b0;
    busy[1] = 1'b0;
    wait_fab(3);
    fab_rst_n <= #(drive_delay) 1'b1;
    credits[0] = FIFO_DEPTH;
    credits[1] = FIFO_DEPTH;
    credit_pipe[0].delete();
    credit_pipe[1].delete();
  endtask

  // Allow the packets in flight at a reset to be lost or cut
  task automatic relax_expected();
    relaxed = 1'b1;
    foreach (expected[k]) begin
      packet_relaxed[expected[k]] = 1'b1;
    end
  endtask

  // Wait for ctl_drained, send one packet DELAY fabric cycles after it is seen high, and check that it arrives
  int probes = 0;
  int probes_lost = 0;

  task automatic probe_after_drained(int delay, int line);
    int cycles;
    int delivered_before;
    cycles = 0;
    @(negedge fab_clk);
    while (!ctl_drained && cycles < 2000) begin
      @(negedge fab_clk);
      cycles++;
    end
    if (!ctl_drained) begin
      $display("ERROR %0t ctl_drained did not rise after the reset", $time);
      errors++;
      return;
    end
    repeat (delay) @(negedge fab_clk);
    delivered_before = delivered;
    line_queue[line].push_back(random_packet());
    probes++;
    cycles = 0;
    while (delivered == delivered_before && cycles < 2000) begin
      @(posedge fab_clk);
      cycles++;
    end
    if (delivered == delivered_before) begin
      if (probes_lost < 10) begin
        $display("ERROR %0t packet sent %0d fabric cycles after ctl_drained was seen high was not delivered", $time,
                 delay);
      end
      probes_lost++;
      errors++;
      expected.delete();
    end
    wait_quiet(2000);
  endtask

  // Pull a reset pin low for WIDTH picoseconds at a random phase of the fabric clock. Return no earlier than the
  // third fabric edge after the assertion, because until then ctl_drained can still show the state from before
  // the reset.
  task automatic pulse_reset(bit fabric, realtime width);
    @(posedge fab_clk);
    #($urandom_range(999) + drive_delay);
    if (fabric) begin
      fab_rst_n = 1'b0;
    end else begin
      pipe_rst_n = 1'b0;
    end
    fork
      begin
        #(width);
        fab_rst_n = 1'b1;
        pipe_rst_n = 1'b1;
      end
      repeat (3) @(posedge fab_clk);
    join
  endtask

  task automatic queue_random(int count);
    for (int k = 0; k < count; k++) begin
      line_queue[$urandom_range(1)].push_back(random_packet());
    end
  endtask

  // Let the packets cut by a reset pass, then check that the next ones all arrive and are counted
  task automatic resume_after_reset(int delivered_before);
    wait_fab(300);
    relaxed = 1'b0;
    queue_random(100);
    wait_quiet(60000);
    $display("%0d packets delivered, %0d cut by the reset", delivered, aborted);
    check_counters_sent(delivered - delivered_before);
  endtask

  // ------------------------------------------------------------------
  // Tests
  // ------------------------------------------------------------------
  initial begin
    int          pending;
    logic [31:0] value;
    int          start_delivered;
    int          start_errors;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("credit_delay=%d", credit_delay));
    void'($value$plusargs("beat_gap=%d", beat_gap_percent));
    void'($urandom(seed));
    credits[0] = FIFO_DEPTH;
    credits[1] = FIFO_DEPTH;
    busy[0] = 1'b0;
    busy[1] = 1'b0;
    line_bytes[0] = '0;
    line_bytes[1] = '0;
    line_meta[0] = '0;
    line_meta[1] = '0;
    line_data[0] = '0;
    line_data[1] = '0;
    $display("test %s, FIFO_DEPTH %0d, seed %0d, credit delay %0d", test_name, FIFO_DEPTH, seed, credit_delay);

    // Reset both sides
    wait_fab(5);
    fab_rst_n <= #(drive_delay) 1'b1;
    pipe_rst_n <= #(drive_delay) 1'b1;
    wait_fab(30);
    pulses_on = 1'b1;

    case (test_name)
      "throughput": begin
        // Stream 64- and 128-byte packets back to back on both lines
        for (int k = 0; k < 1000; k++) begin
          line_queue[0].push_back(new_packet(k % 2 == 0 ? 64 : 128, 1'b0, 0, 0, 1'b0));
          line_queue[1].push_back(new_packet(k % 2 == 0 ? 128 : 64, 1'b0, 0, 0, 1'b0));
        end
        wait (bus_valid);
        measuring = 1'b1;
        repeat (3000) @(posedge pipe_clk_out);
        measuring = 1'b0;
        $display("pipe_word_pct %0d.%0d over %0d pipe cycles", valid_cycles * 100 / pipe_cycles,
                 (valid_cycles * 1000 / pipe_cycles) % 10, pipe_cycles);
        if (valid_cycles * 100 < pipe_cycles * 95) begin
          $display("ERROR bus carried a word in fewer than 95%% of pipe cycles");
          errors++;
        end
        wait_quiet(20000);
      end

      "latency": begin
        // Time one packet from the line pins to its first word
        realtime sent_time;
        line_queue[0].push_back(new_packet(64, 1'b0, 0, 0, 1'b0));
        @(posedge line_valid[0]);
        sent_time = $realtime;
        @(posedge bus_valid);
        $display("first beat at the pins to first bus word: %0.1f ns", (bus_valid ? $realtime - sent_time : 0) / 1000.0);
        wait_quiet(2000);
      end

      "random": begin
        // Random packets with mirror headers, truncation, errors and a stalling bus
        fork
          begin
            for (int k = 0; k < 3000; k++) begin
              @(posedge pipe_clk_out);
              bus_ready <= #(drive_delay) $urandom_range(3) != 0;
            end
            bus_ready <= #(drive_delay) 1'b1;
          end
        join_none
        line_gap_percent = 20;
        queue_random(300);
        wait_quiet(40000);
        check_counters(sent_packets - sent_dropped, sent_dropped, sent_truncated, delivered_errors);
      end

      "enable": begin
        // Drop whole packets while the pipe is disabled
        queue_random(40);
        wait_fab(100);
        @(negedge fab_clk);
        ctl_enable = 1'b0;
        queue_random(40);
        wait_fab(300);
        @(negedge fab_clk);
        ctl_enable = 1'b1;
        queue_random(40);
        wait_quiet(40000);
        if (sent_dropped == 0) begin
          $display("ERROR no packet was dropped");
          errors++;
        end
        check_counters(sent_packets - sent_dropped, sent_dropped, sent_truncated, delivered_errors);
      end

      "double_drop": begin
        // Start one-beat packets on both lines in the same cycles while the pipe is disabled, so that every
        // cycle drops two packets
        @(negedge fab_clk);
        ctl_enable = 1'b0;
        wait_fab(4);
        for (int k = 0; k < 20; k++) begin
          line_queue[0].push_back(new_packet(16, 1'b0, 0, 0, 1'b0));
          line_queue[1].push_back(new_packet(16, 1'b0, 0, 0, 1'b0));
        end
        wait_quiet(2000);
        @(negedge fab_clk);
        ctl_enable = 1'b1;
        if (sent_dropped != 40) begin
          $display("ERROR %0d of 40 packets dropped", sent_dropped);
          errors++;
        end
        check_counters(0, 40, 0, 0);
      end

      "header_wait": begin
        // Stop the bus until both lines have spent every credit on one-entry packets, with mirror copies
        // queued behind them, then take one word in four so that credits come back one at a time. The copies'
        // first header beats wait for a credit, and each second header beat follows three idle cycles later.
        int header_lengths [7] = '{0, 1, 7, 16, 17, 31, 32};
        header_gap = 3;
        bus_ready <= #(drive_delay) 1'b0;
        for (int line = 0; line < 2; line++) begin
          for (int k = 0; k < 12; k++) begin
            line_queue[line].push_back(new_packet(32, 1'b0, 0, 0, 1'b0));
          end
          for (int k = 0; k < 7; k++) begin
            line_queue[line].push_back(new_packet(16 * k + line + 1, 1'b1, header_lengths[(k + line) % 7],
                                                  k % 3 == 2 ? 20 : 0, k == 4));
          end
        end
        wait_fab(200);
        if (credits[0] != 0 || credits[1] != 0) begin
          $display("ERROR lines hold %0d and %0d credits with the bus stopped", credits[0], credits[1]);
          errors++;
        end

        fork
          begin
            while (line_queue[0].size() != 0 || line_queue[1].size() != 0 || busy[0] || busy[1]) begin
              @(posedge pipe_clk_out);
              bus_ready <= #(drive_delay) $urandom_range(3) == 0;
            end
            bus_ready <= #(drive_delay) 1'b1;
          end
        join_none
        wait_quiet(20000);
        $display("%0d first header beats waited for a credit", header_credit_waits);
        if (header_credit_waits < 8) begin
          $display("ERROR only %0d first header beats waited for a credit", header_credit_waits);
          errors++;
        end
        check_counters(sent_packets, 0, sent_truncated, delivered_errors);
      end

      "pipe_reset": begin
        // Reset the pipe side alone in mid-traffic, then check that traffic resumes in order
        line_gap_percent = 10;
        queue_random(200);
        wait_fab(600);
        relax_expected();
        @(posedge pipe_clk_out);
        pipe_rst_n <= #(drive_delay) 1'b0;
        if (bus_valid) begin
          #1;
          if (bus_valid) begin
            $display("ERROR bus valid stayed high in pipe reset");
            errors++;
          end
        end
        repeat (4) @(posedge pipe_clk_out);
        pipe_rst_n <= #(drive_delay) 1'b1;
        start_delivered = delivered;
        @(posedge fab_clk);
        read_counter(0, value);
        $display("PIPE_SENT %0d in the first fabric cycles after the pipe reset", value);
        resume_after_reset(start_delivered);
        start_delivered = delivered;
        queue_random(40);
        wait_quiet(40000);
        if (delivered - start_delivered != 40) begin
          $display("ERROR %0d of 40 packets delivered after the reset", delivered - start_delivered);
          errors++;
        end
      end

      "stopped_reset": begin
        // Reset the pipe side while its clock is stopped with a word held on the bus
        line_gap_percent = 10;
        queue_random(200);
        wait_fab(600);
        relax_expected();
        @(posedge pipe_clk_out);
        bus_ready <= #(drive_delay) 1'b0;
        repeat (8) @(posedge pipe_clk_out);
        fast_stopped = 1'b1;
        wait_fab(10);
        if (!bus_valid) begin
          $display("ERROR no word held on the bus when the clock stopped");
          errors++;
        end
        pipe_rst_n <= #(drive_delay) 1'b0;
        #1;
        if (bus_valid) begin
          $display("ERROR bus valid stayed high in a pipe reset with the clock stopped");
          errors++;
        end

        // Release the reset before the clock runs again, then restart it
        valid_barred = 1'b1;
        wait_fab(20);
        pipe_rst_n <= #(drive_delay) 1'b1;
        wait_fab(20);
        bus_ready <= #(drive_delay) 1'b1;
        fast_stopped = 1'b0;
        repeat (20) @(posedge pipe_clk_out);
        valid_barred = 1'b0;
        start_delivered = delivered;
        resume_after_reset(start_delivered);
      end

      "fab_reset": begin
        // Reset the fabric side alone in mid-traffic; a packet on the bus must end with an error
        line_gap_percent = 10;
        queue_random(200);
        wait_fab(600);
        relax_expected();
        reset_fabric();
        start_delivered = delivered;
        while (!dut.fab_rst_n_sync) @(negedge fab_clk);
        read_counter(0, value);
        if (int'(value) == 0 || int'(value) > start_delivered) begin
          $display("ERROR PIPE_SENT %0d right after the fabric reset, %0d delivered", value, start_delivered);
          errors++;
        end
        wait_fab(300);
        expected.delete();
        relaxed = 1'b0;
        if (in_packet) begin
          $display("ERROR packet left open on the bus after the fabric reset");
          errors++;
        end
        queue_random(100);
        wait_quiet(60000);
        $display("%0d packets delivered, %0d cut by the reset", delivered, aborted);
      end

      "rate": begin
        // Switch fast, slow, fast with traffic between the switches
        queue_random(60);
        switch_rate(1'b1);
        queue_random(60);
        wait_fab(200);
        switch_rate(1'b0);
        queue_random(60);
        wait_quiet(40000);
        $display("shortest mux output high %0.1f ps, low %0.1f ps", shortest_high, shortest_low);
        if (shortest_high < 499.0 || shortest_low < 499.0) begin
          $display("ERROR mux output pulse shorter than 500 ps");
          errors++;
        end
      end

      "rate_reset": begin
        // Reset each domain alone at reduced rate; the pipe clock must stay slow
        queue_random(30);
        switch_rate(1'b1);
        shortest_high = 1.0e9;
        shortest_low = 1.0e9;
        queue_random(60);
        wait_fab(300);
        relax_expected();
        reset_fabric();
        while (!dut.fab_rst_n_sync) @(negedge fab_clk);
        if (!ctl_rate_now) begin
          $display("ERROR rate reads full right after a fabric reset at reduced rate");
          errors++;
        end
        wait_fab(300);
        expected.delete();
        relaxed = 1'b0;
        queue_random(60);
        wait_fab(300);
        relax_expected();
        @(posedge pipe_clk_out);
        pipe_rst_n <= #(drive_delay) 1'b0;
        repeat (3) @(posedge pipe_clk_out);
        pipe_rst_n <= #(drive_delay) 1'b1;
        wait_fab(300);
        relaxed = 1'b0;
        queue_random(60);
        wait_quiet(60000);
        $display("shortest mux output high %0.1f ps, low %0.1f ps at reduced rate", shortest_high, shortest_low);
        if (shortest_high < 666.0 || shortest_low < 666.0 || !ctl_rate_now) begin
          $display("ERROR pipe clock left the reduced rate during a reset of one domain");
          errors++;
        end
        switch_rate(1'b0);
      end

      "held_reset": begin
        // Stop both pipe clocks low with the traffic settled, and ten fabric cycles later hold the pipe side in
        // reset
        int line_beats [2];
        int cycles;
        int start_beats;
        bit stalled;
        queue_random(40);
        wait_quiet(40000);
        fast_stopped = 1'b1;
        slow_stopped = 1'b1;
        wait_fab(10);
        pipe_rst_n <= #(drive_delay) 1'b0;
        valid_barred = 1'b1;
        cycles = 0;
        while (!ctl_pipe_reset && cycles < 10) begin
          @(posedge fab_clk);
          cycles++;
        end
        if (!ctl_pipe_reset) begin
          $display("ERROR pipe reset not reported with the clocks stopped");
          errors++;
        end
        wait_fab(4);

        // Send packets of 1 to 400 bytes back to back on both lines, which must all be dropped at once
        dropping = 1'b1;
        credit_waits = 0;
        start_beats = beats_sent;
        line_beats = '{0, 0};
        for (int k = 0; k < 200; k++) begin
          int id;
          id = new_packet($urandom_range(1, 400), $urandom_range(3) == 0, $urandom_range(32), 0, 1'b0);
          line_queue[k % 2].push_back(id);
          line_beats[k % 2] += beat_count(id);
        end
        cycles = 0;
        while ((line_queue[0].size() != 0 || line_queue[1].size() != 0 || busy[0] || busy[1])
               && cycles < 3000) begin
          @(posedge fab_clk);
          cycles++;
        end
        stalled = cycles >= 3000;
        $display("%0d packets, %0d beats (%0d and %0d a line) sent in %0d fabric cycles, %0d cycles waited for a credit",
                 sent_dropped, beats_sent - start_beats, line_beats[0], line_beats[1], cycles, credit_waits);
        if (stalled) begin
          $display("ERROR lines stalled with the pipe held in reset: %0d packets still queued", line_queue[0].size()
                   + line_queue[1].size());
          errors++;
        end else if (credit_waits != 0) begin
          $display("ERROR lines waited %0d cycles for a credit with the pipe held in reset", credit_waits);
          errors++;
        end
        wait_fab(10);
        if (credits[0] != FIFO_DEPTH || credits[1] != FIFO_DEPTH) begin
          $display("ERROR lines hold %0d and %0d credits with the pipe held in reset", credits[0], credits[1]);
          errors++;
        end
        if (!ctl_pipe_reset) begin
          $display("ERROR pipe reset no longer reported while held");
          errors++;
        end
        expect_counter(1, "PIPE_DROPPED with the pipe held in reset", sent_dropped);

        // Restart the clocks, release the reset and check that traffic resumes
        if (!stalled) begin
          dropping = 1'b0;
          fast_stopped = 1'b0;
          slow_stopped = 1'b0;
          repeat (20) @(posedge pipe_clk_out);
          valid_barred = 1'b0;
          pipe_rst_n <= #(drive_delay) 1'b1;
          start_delivered = delivered;
          resume_after_reset(start_delivered);
          expect_counter(1, "PIPE_DROPPED after the reset", sent_dropped);
        end
      end

      "drained_fab": begin
        // Pulse the fabric reset for 0.2 to 9 ns at random phases of an idle partition
        drained_watch = 1'b1;
        for (int k = 0; k < 24; k++) begin
          pulse_reset(1'b1, $urandom_range(200, 9000));
          probe_after_drained(k % 3, k % 2);
        end
        $display("%0d packets sent after ctl_drained rose, %0d lost, %0d samples of ctl_drained high in reset",
                 probes, probes_lost, drained_high);
      end

      "drained_pipe": begin
        // Pulse the pipe reset for 1 to 6 ns at full rate and random phases of an idle partition
        drained_watch = 1'b1;
        for (int k = 0; k < 24; k++) begin
          pulse_reset(1'b0, $urandom_range(1000, 6000));
          probe_after_drained(k % 3, k % 2);
        end
        $display("%0d packets sent after ctl_drained rose, %0d lost, %0d samples of ctl_drained high in reset",
                 probes, probes_lost, drained_high);
      end

      "drained_rate": begin
        // Load a rate in each direction, towards a running or a stopped clock, and pull the pipe reset 0.8 to
        // 1.8 ns after the fabric edge that takes the load
        drained_watch = 1'b1;
        for (int k = 0; k < 16; k++) begin
          bit slow;
          bit stopped;
          int cycles;
          slow = k % 2 == 0;
          stopped = k % 4 >= 2;
          cycles = 0;
          while (!ctl_drained && cycles < 2000) begin
            @(posedge fab_clk);
            cycles++;
          end
          if (!ctl_drained) begin
            $display("ERROR partition not drained before the rate load");
            errors++;
          end
          if (stopped && slow) begin
            slow_stopped = 1'b1;
          end else if (stopped) begin
            fast_stopped = 1'b1;
          end
          @(posedge fab_clk);
          ctl_rate_sel <= #(drive_delay) slow;
          ctl_rate_load <= #(drive_delay) 1'b1;
          @(posedge fab_clk);
          ctl_rate_load <= #(drive_delay) 1'b0;
          #($urandom_range(800, 1800) + drive_delay);
          pipe_rst_n = 1'b0;

          // Keep a stopped clock stopped for 100 cycles, then release the reset after it has run a while
          if (stopped) begin
            wait_fab(100);
            slow_stopped = 1'b0;
            fast_stopped = 1'b0;
          end
          wait_fab($urandom_range(10, 30));
          pipe_rst_n <= #(drive_delay) 1'b1;
          cycles = 0;
          while (ctl_rate_now != slow && cycles < 200) begin
            @(posedge fab_clk);
            cycles++;
          end
          if (ctl_rate_now != slow) begin
            $display("ERROR rate now %0d after a load of %0d and a pipe reset", ctl_rate_now, slow);
            errors++;
          end
          probe_after_drained(k % 3, k % 2);
        end
        $display("%0d packets sent after ctl_drained rose, %0d lost, %0d samples of ctl_drained high in reset",
                 probes, probes_lost, drained_high);
      end

      default: begin
        $display("ERROR unknown test %s", test_name);
        errors++;
      end
    endcase

    pending = expected.size();
    if (pending != 0) begin
      $display("ERROR %0d packets never delivered", pending);
      errors++;
    end
    $display("%0d packets sent, %0d delivered, %0d dropped, %0d with error", sent_packets, delivered, sent_dropped,
             delivered_errors);
    finish_test();
  end

  // Watchdog
  initial begin
    #(400000000);
    $display("ERROR watchdog");
    $display("TEST FAIL");
    $finish;
  end

endmodule
