// Norrislake-MMF top-level testbench

module mmf_top_tb;

  timeunit 1ps;
  timeprecision 1ps;

  // sizes
  localparam int SOURCES = mmf_pkg::NUM_SOURCES;
  localparam int PIPES = mmf_pkg::NUM_PIPES;
  localparam int DEPTH = mmf_pkg::FIFO_DEPTH;
  localparam int CHAINS = mmf_pkg::SCAN_CHAINS;
  localparam int SESSIONS = 64;
  localparam int CLOCKS = 1 + 2 * PIPES;
  localparam int MESSAGE_LIMIT = 40;

  // latency budget of a packet without contention
  localparam int LATENCY_FABRIC_CYCLES = 12;
  localparam int LATENCY_PIPE_CYCLES = 8;

  // fabric cycles for a counter copy to follow the last word of a drain: the copy lags the count by 16
  // fabric plus 8 pipe cycles, the count lags the word by 2 pipe cycles, and a pipe cycle is at most 4/3
  // of a fabric cycle
  localparam int COPY_LAG_CYCLES = 16 + (8 + 2) * 4 / 3 + 2;

  // pipe cycles that a fabric reset needs to reach a pipe bus
  localparam int FABRIC_RESET_WORD_LIMIT = 6;

  // pipe cycles allowed between the last word of a packet and the first of the next, both already in
  // the partition on different lines, where the plan asks for no bubble
  localparam int LINE_SWITCH_CYCLES = 1;

  // register map
  localparam logic [15:0] REG_ID = 16'h000;
  localparam logic [15:0] REG_CTRL = 16'h004;
  localparam logic [15:0] REG_UNDERRUN = 16'h008;
  localparam logic [15:0] REG_STATUS = 16'h00C;
  localparam logic [15:0] REG_FLAGS = 16'h010;
  localparam logic [15:0] REG_SESS_STAGE = 16'h060;
  localparam logic [15:0] REG_SESS_COMMIT = 16'h064;
  localparam logic [15:0] REG_SESS_SELECT = 16'h068;
  localparam logic [15:0] REG_SESS_ENTRY = 16'h06C;
  localparam int PIPE_CTRL = 'h00;
  localparam int PIPE_STATUS = 'h04;
  localparam int PIPE_SENT = 'h08;
  localparam int PIPE_DROPPED = 'h0C;
  localparam int PIPE_TRUNCATED = 'h10;
  localparam int PIPE_ERRORS = 'h14;
  localparam logic [31:0] ID_VALUE = 32'h4D4D4601;

  // AHB transfer sizes and types
  localparam logic [2:0] SIZE_BYTE = 3'd0;
  localparam logic [2:0] SIZE_HALF = 3'd1;
  localparam logic [2:0] SIZE_WORD = 3'd2;
  localparam logic [2:0] SIZE_DOUBLE = 3'd3;
  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_BUSY = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;

  // stream length modes
  localparam int LENGTH_RANGE = 0;
  localparam int LENGTH_WORKLOAD = 1;
  localparam int LENGTH_MIXED = 2;
  localparam int LENGTH_SHORT_LONG = 3;

  // reasons to write a packet off
  localparam int KEEP = 0;
  localparam int LOST_TO_RESET = 1;
  localparam int SESSION_DROP = 2;

  function automatic logic [15:0] reg_src_packets(int source);
    return 16'(32'h020 + 8 * source);
  endfunction

  function automatic logic [15:0] reg_src_session_drops(int source);
    return 16'(32'h024 + 8 * source);
  endfunction

  function automatic logic [15:0] reg_sess_template(int word);
    return 16'(32'h040 + 4 * word);
  endfunction

  function automatic logic [15:0] reg_pipe(int pipe, int offset);
    return 16'(32'h100 + 32 * pipe + offset);
  endfunction

  function automatic logic [31:0] stage_value(bit valid, int header_length, int truncate_length);
    return {valid, 9'd0, 6'(header_length), 2'd0, 14'(truncate_length)};
  endfunction

  // packet as sent, with what the scoreboard needs to judge it
  class Packet;
    int serial;
    int source;
    int pipe;
    int session;
    int priority_class;
    bit mirror;
    byte unsigned payload [];
    int beat_gap;
    int stall_beat;
    int stall_cycles;
    longint accept_ps;
    longint first_accept_cycle;
    longint last_accept_cycle;
    longint delivered_ps;
    bit accepted;
    bit sent_all;
    bit delivered;
    bit delivered_error;
    bit written_off;
    bit lone;
    bit may_drop;
    bit may_error;
    bit drop_expected;
  endclass

  // one committed state of a session table entry and its template
  class SessionVersion;
    longint start_ps;
    bit valid;
    int header_length;
    int truncate_length;
    byte unsigned template_bytes [32];
  endclass

  // Clocks

  real fabric_period_ns = 1.0;
  longint clock_period_fs [CLOCKS];
  longint clock_phase_fs [CLOCKS];
  bit clock_running [CLOCKS];
  logic [CLOCKS-1:0] clock_level = '0;
  logic scan_clk = 1'b0;
  longint fabric_cycle = 0;

  // Keep edge times in femtoseconds and round each edge to the picosecond, so that a clock a few
  // hundred ppm off the fabric clock drifts against it as it would in silicon.
  task automatic drive_clock(int index);
    longint edge_fs;
    edge_fs = clock_phase_fs[index];
    forever begin
      if (!clock_running[index]) begin
        while (!clock_running[index])
          #100;
        edge_fs = $time * 1000 + clock_period_fs[index] / 2;
      end
      #((edge_fs + 500) / 1000 - $time);
      clock_level[index] = 1'b1;
      edge_fs += clock_period_fs[index] / 2;
      #((edge_fs + 500) / 1000 - $time);
      clock_level[index] = 1'b0;
      edge_fs += clock_period_fs[index] - clock_period_fs[index] / 2;
    end
  endtask

  // Design under test

  `include "tb/mmf_top_inputs.svh"

  always @(posedge fab_clk) fabric_cycle <= fabric_cycle + 1;

  wire [PIPES-1:0] bus_ready;

  `include "tb/mmf_top_dut.svh"

  // Bench state

  int error_count = 0;
  bit checks_armed = 1'b0;
  int serial_next = 0;

  // sources
  Packet send_queue [SOURCES][$];
  Packet current_packet [SOURCES];
  int current_beat [SOURCES];
  int gap_left [SOURCES];
  bit presenting [SOURCES];
  bit beat_taken [SOURCES];
  longint accepted_beats [SOURCES];

  // traffic streams
  bit stream_on [SOURCES];
  int stream_left [SOURCES];
  logic [PIPES-1:0] stream_pipes [SOURCES];
  int stream_length_mode [SOURCES];
  int stream_length_min [SOURCES];
  int stream_length_max [SOURCES];
  int stream_mirror_percent [SOURCES];
  int stream_session_low [SOURCES];
  int stream_session_high [SOURCES];
  int stream_beat_gap [SOURCES];
  int stream_class [SOURCES];
  int stream_focus_pipe [SOURCES];
  int stream_focus_percent [SOURCES];
  logic [PIPES-1:0] dropping_pipes = '0;

  // scoreboard
  Packet expected_queue [SOURCES][PIPES][$];
  int outstanding = 0;
  longint last_delivery_ps = 0;
  int delivered_count [SOURCES][PIPES];
  bit stream_reopened [SOURCES][PIPES];
  longint stream_reset_ps [SOURCES][PIPES];
  int source_packets [SOURCES];
  int session_drops [SOURCES];
  int pipe_delivered [PIPES];
  int pipe_error_packets [PIPES];
  int pipe_truncated [PIPES];
  int expected_pipe_drops [PIPES];
  int reset_losses [PIPES];
  longint drop_until [PIPES];
  longint fabric_drop_until = 0;
  longint lone_latency_max_ps = 0;
  int lone_count = 0;
  int total_delivered = 0;
  int total_error_packets = 0;
  SessionVersion session_history [SESSIONS][$];
  int commits_with_wait = 0;

  // pipe buses
  int ready_percent [PIPES];
  int pipe_reset_hold [PIPES];
  longint last_rise_ps [PIPES];
  longint last_edge_ps [PIPES];
  bit held [PIPES];
  logic [255:0] held_data [PIPES];
  logic [7:0] held_flags [PIPES];
  logic [7:0] idle_flags [PIPES];
  bit idle_known [PIPES];
  int release_edges [PIPES];
  int unsure_edges [PIPES];
  longint reset_pin_ps [PIPES];
  bit in_packet [PIPES];
  byte unsigned assembly [PIPES][$];
  int assembly_prefix [PIPES];
  longint start_launch_ps [PIPES];
  longint packet_launch_ps [PIPES];
  longint pipe_words [PIPES];
  longint delivered_words [PIPES];
  longint clock_moved_ps [PIPES];
  bit measure_on [PIPES];
  bit measure_started [PIPES];
  int measure_target [PIPES];
  int measure_cycles [PIPES];
  int measure_words [PIPES];
  bit pipe_rate [PIPES];
  bit rate_known [PIPES];
  int fabric_reset_cycles [PIPES];
  bit fabric_reset_active = 1'b0;
  int fabric_reset_hold = 0;

  // Reporting

  int messages_printed = 0;

  function automatic void fail(string message);
    error_count++;
    if (messages_printed < MESSAGE_LIMIT)
      $display("BENCH FAIL at %0d ns: %s", $time / 1000, message);
    messages_printed++;
  endfunction

  // Report a fault that repeats on every access once, and count every repeat
  int fault_repeats [string];

  function automatic void fail_once(string kind, string message);
    if (fault_repeats.exists(kind)) begin
      fault_repeats[kind]++;
      error_count++;
    end else begin
      fault_repeats[kind] = 1;
      fail({message, " (reported once)"});
    end
  endfunction

  task automatic finish_run();
    foreach (fault_repeats[kind])
      if (fault_repeats[kind] > 1)
        $display("fault '%s' seen %0d times", kind, fault_repeats[kind]);
    $display("summary: %0d packets delivered, %0d with bus_error, %0d lone packets, %0d errors", total_delivered,
             total_error_packets, lone_count, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

  // Reset windows

  // Count fabric edges since the reset pin rose. The synchronized reset holds for two edges after
  // release, so outputs must be idle while the count is 2 or more and are judged from 0.
  always @(posedge fab_clk) begin
    if (fab_rst_n !== 1'b1)
      fabric_reset_hold <= 4;
    else if (fabric_reset_hold > 0)
      fabric_reset_hold <= fabric_reset_hold - 1;
  end

  // Check the ports that must be closed in reset, which starts when the pin falls
  always @(negedge fab_clk) begin
    if (checks_armed) begin
      if (fabric_reset_hold >= 2 || fab_rst_n !== 1'b1) begin
        if (src_tready !== '0)
          fail($sformatf("TREADY %b high while the fabric is in reset", src_tready));
        if (ahb_hreadyout !== 1'b0)
          fail("ahb_hreadyout high while the fabric is in reset");
        if (tm_out_valid !== 1'b0)
          fail("tm_out_valid high while the fabric is in reset");
      end
      if (fabric_reset_hold == 0) begin
        if ((^src_tready) === 1'bx || ahb_hreadyout === 1'bx || tm_out_valid === 1'bx)
          fail("unknown control output after reset");
      end
    end
  end

  // Pass-through bus

  logic [575:0] tm_expected_data = '0;
  bit tm_expected_valid = 1'b0;
  bit tm_data_known = 1'b0;

  always @(posedge fab_clk) begin
    #1;
    tm_expected_valid <= tm_in_valid;
    if (tm_in_valid) begin
      tm_expected_data <= tm_in_data;
      tm_data_known <= 1'b1;
    end
    tm_in_valid <= ($urandom_range(0, 3) != 0);
    for (int word = 0; word < 18; word++)
      tm_in_data[32 * word +: 32] <= $urandom();
  end

  always @(negedge fab_clk) begin
    if (checks_armed && fabric_reset_hold == 0) begin
      if (fab_rst_n === 1'b1 && tm_out_valid !== tm_expected_valid)
        fail($sformatf("tm_out_valid %b, expected %b", tm_out_valid, tm_expected_valid));
      if (tm_data_known && tm_out_data !== tm_expected_data)
        fail("tm_out_data is not the last valid tm_in_data");
    end
  end

  // In scan mode the fabric tree runs on scan_clk, so the pass-through register loads only at its
  // rising edges. Record what it must hold after each one.
  bit scan_check = 1'b0;
  int scan_edges = 0;
  bit scan_expected_valid;
  logic [575:0] scan_expected_data;
  bit scan_data_known = 1'b0;

  always @(posedge scan_clk) begin
    if (scan_check) begin
      scan_edges++;
      scan_expected_valid = tm_in_valid;
      if (tm_in_valid) begin
        scan_expected_data = tm_in_data;
        scan_data_known = 1'b1;
      end
    end
  end

  // Packets and streams

  function automatic Packet make_packet(int source, int pipe, int length, bit mirror, int session, int priority_class);
    Packet packet = new;
    packet.serial = serial_next;
    serial_next++;
    packet.source = source;
    packet.pipe = pipe;
    packet.session = session;
    packet.priority_class = priority_class;
    packet.mirror = mirror;
    packet.payload = new[length];
    for (int index = 0; index < length; index++)
      packet.payload[index] = 8'($urandom);

    // Tag the first bytes with the source, pipe and serial to tell packets apart in messages
    packet.payload[0] = 8'(source);
    if (length > 1)
      packet.payload[1] = 8'(pipe);
    if (length > 3) begin
      packet.payload[2] = 8'(packet.serial);
      packet.payload[3] = 8'(packet.serial >> 8);
    end
    packet.beat_gap = 0;
    packet.stall_beat = -1;
    packet.stall_cycles = 0;
    return packet;
  endfunction

  function automatic int pick_length(int source);
    int choice;
    case (stream_length_mode[source])
      LENGTH_WORKLOAD:
        return ($urandom_range(0, 1) == 0) ? 64 : 128;
      LENGTH_MIXED: begin
        choice = $urandom_range(0, 99);
        if (choice < 50)
          return $urandom_range(1, 128);
        if (choice < 80)
          return $urandom_range(129, 512);
        return $urandom_range(513, 1500);
      end
      LENGTH_SHORT_LONG: begin
        choice = $urandom_range(0, 99);
        if (choice < 65)
          return $urandom_range(16, 128);
        return $urandom_range(800, 1500);
      end
      default:
        return $urandom_range(stream_length_min[source], stream_length_max[source]);
    endcase
  endfunction

  function automatic Packet make_stream_packet(int source);
    int pipe = -1;
    bit mirror;
    int session;
    int priority_class;

    // Draw the focus only where a stream has one, so that other streams keep their random sequence
    if (stream_focus_percent[source] > 0)
      if ($urandom_range(0, 99) < stream_focus_percent[source])
        pipe = stream_focus_pipe[source];
    if (pipe < 0) begin
      do
        pipe = $urandom_range(0, PIPES - 1);
      while (!stream_pipes[source][pipe]);
    end
    mirror = ($urandom_range(0, 99) < stream_mirror_percent[source]);
    session = $urandom_range(stream_session_low[source], stream_session_high[source]);
    priority_class = (stream_class[source] < 0) ? $urandom_range(0, 3) : stream_class[source];
    make_stream_packet = make_packet(source, pipe, pick_length(source), mirror, session, priority_class);
    make_stream_packet.beat_gap = stream_beat_gap[source];
    make_stream_packet.drop_expected = dropping_pipes[pipe];
  endfunction

  function automatic void set_stream(int source, logic [PIPES-1:0] pipes, int length_mode, int length_min, int length_max,
                                     int count);
    stream_pipes[source] = pipes;
    stream_length_mode[source] = length_mode;
    stream_length_min[source] = length_min;
    stream_length_max[source] = length_max;
    stream_left[source] = count;
    stream_mirror_percent[source] = 0;
    stream_session_low[source] = 0;
    stream_session_high[source] = 0;
    stream_beat_gap[source] = 0;
    stream_class[source] = -1;
    stream_focus_percent[source] = 0;
    stream_on[source] = 1'b1;
  endfunction

  // Send a share of a stream's packets to one pipe, which need not be among the stream's pipes
  function automatic void set_stream_focus(int source, int pipe, int percent);
    stream_focus_pipe[source] = pipe;
    stream_focus_percent[source] = percent;
  endfunction

  function automatic void set_stream_mirror(int source, int percent, int session_low, int session_high);
    stream_mirror_percent[source] = percent;
    stream_session_low[source] = session_low;
    stream_session_high[source] = session_high;
  endfunction

  // Sustained workload: sources 0 and 1 into the pipes of first, 2 and 3 into those of second
  function automatic void start_workload(logic [PIPES-1:0] first, logic [PIPES-1:0] second);
    set_stream(0, first, LENGTH_WORKLOAD, 0, 0, -1);
    set_stream(1, first, LENGTH_WORKLOAD, 0, 0, -1);
    set_stream(2, second, LENGTH_WORKLOAD, 0, 0, -1);
    set_stream(3, second, LENGTH_WORKLOAD, 0, 0, -1);
  endfunction

  // Every source to every pipe, lengths from 16 bytes up, count packets each or endless at -1
  function automatic void start_random_streams(int length_max, int count);
    for (int source = 0; source < SOURCES; source++)
      set_stream(source, 8'hFF, LENGTH_RANGE, 16, length_max, count);
  endfunction

  function automatic void stop_streams();
    for (int source = 0; source < SOURCES; source++)
      stream_on[source] = 1'b0;
  endfunction

  // Stop the streams without a packet count and let counted ones finish
  function automatic void stop_endless_streams();
    for (int source = 0; source < SOURCES; source++)
      if (stream_left[source] < 0)
        stream_on[source] = 1'b0;
  endfunction

  // Source ports

  function automatic void record_accept(Packet packet);
    packet.accept_ps = $time;
    packet.accepted = 1'b1;
    packet.first_accept_cycle = fabric_cycle;
    source_packets[packet.source]++;
    if (fabric_cycle < fabric_drop_until || fabric_cycle < drop_until[packet.pipe])
      packet.may_drop = 1'b1;
    if (packet.drop_expected) begin
      expected_pipe_drops[packet.pipe]++;
    end else begin
      expected_queue[packet.source][packet.pipe].push_back(packet);
      outstanding++;
    end
  endfunction

  function automatic void advance_source(int source);
    Packet packet = current_packet[source];
    int beats = (packet.payload.size() + 15) / 16;
    if (current_beat[source] == 0)
      record_accept(packet);
    packet.last_accept_cycle = fabric_cycle;
    accepted_beats[source]++;
    current_beat[source]++;
    if (current_beat[source] == beats) begin
      packet.sent_all = 1'b1;
      current_packet[source] = null;
    end else if (current_beat[source] == packet.stall_beat) begin
      gap_left[source] = packet.stall_cycles;
    end else begin
      gap_left[source] = packet.beat_gap;
    end
  endfunction

  function automatic void fetch_packet(int source);
    if (send_queue[source].size() > 0) begin
      current_packet[source] = send_queue[source].pop_front();
    end else if (stream_on[source] && stream_left[source] != 0) begin
      current_packet[source] = make_stream_packet(source);
      if (stream_left[source] > 0)
        stream_left[source]--;
    end
    current_beat[source] = 0;
  endfunction

  // Drive idle cycles with random data, keep and user fields, which the port must ignore
  function automatic void drive_idle(int source);
    logic [127:0] data;
    for (int word = 0; word < 4; word++)
      data[32 * word +: 32] = $urandom();
    src_tvalid[source] <= 1'b0;
    src_tdata[source] <= data;
    src_tkeep[source] <= 16'($urandom);
    src_tlast[source] <= 1'($urandom);
    src_tuser[source] <= 12'($urandom);
  endfunction

  function automatic void drive_beat(int source);
    Packet packet = current_packet[source];
    int beat = current_beat[source];
    int length = packet.payload.size();
    int beats = (length + 15) / 16;
    logic [127:0] data;
    logic [15:0] keep;
    logic [11:0] user;
    for (int lane = 0; lane < 16; lane++) begin
      int index = 16 * beat + lane;
      data[8 * lane +: 8] = (index < length) ? packet.payload[index] : 8'($urandom);
    end
    keep = (beat == beats - 1) ? 16'((32'd1 << (length - 16 * beat)) - 1) : 16'hFFFF;
    if (beat == 0)
      user = {packet.mirror, 2'(packet.priority_class), 6'(packet.session), 3'(packet.pipe)};
    else
      user = 12'($urandom);
    src_tvalid[source] <= 1'b1;
    src_tdata[source] <= data;
    src_tkeep[source] <= keep;
    src_tlast[source] <= (beat == beats - 1);
    src_tuser[source] <= user;
  endfunction

  for (genvar source = 0; source < SOURCES; source++) begin : g_source
    // Sample the handshake half a cycle ahead of the edge that completes it
    always @(negedge fab_clk)
      beat_taken[source] = presenting[source] && (src_tvalid[source] === 1'b1) && (src_tready[source] === 1'b1);

    // Change inputs 1 ps after the edge. The design clocks its flops from the output of its root
    // clock mux, so an input changed at the edge itself could reach them in the same time step.
    always @(posedge fab_clk) begin
      #1;
      if (fab_rst_n !== 1'b1) begin
        current_packet[source] = null;
        presenting[source] = 1'b0;
        gap_left[source] = 0;
        drive_idle(source);
      end else begin
        if (beat_taken[source]) begin
          presenting[source] = 1'b0;
          advance_source(source);
        end
        if (!presenting[source]) begin
          if (current_packet[source] == null && gap_left[source] == 0)
            fetch_packet(source);
          if (current_packet[source] != null && gap_left[source] == 0) begin
            drive_beat(source);
            presenting[source] = 1'b1;
          end else begin
            if (gap_left[source] > 0)
              gap_left[source]--;
            drive_idle(source);
          end
        end
      end
    end
  end

  // Scoreboard

  // Find every version of a session that can have been in the table between the copy's first beat
  // and now. The margin covers a commit whose address phase the bench records a little late.
  function automatic void session_candidates(Packet packet, longint now_ps, ref SessionVersion found [$]);
    int count = session_history[packet.session].size();
    longint margin_ps = 20 * longint'(fabric_period_ns * 1000.0);
    found.delete();
    for (int index = 0; index < count; index++) begin
      longint start_ps = session_history[packet.session][index].start_ps;
      longint stop_ps = (index + 1 < count) ? session_history[packet.session][index + 1].start_ps : now_ps + 1;
      if (stop_ps > packet.accept_ps - margin_ps && start_ps <= now_ps)
        found.push_back(session_history[packet.session][index]);
    end
  endfunction

  function automatic int skip_reason(Packet packet);
    SessionVersion found [$];
    if (packet.may_drop && !stream_reopened[packet.source][packet.pipe])
      return LOST_TO_RESET;
    if (packet.mirror) begin
      session_candidates(packet, $time, found);
      foreach (found[index])
        if (!found[index].valid)
          return SESSION_DROP;
    end
    return KEEP;
  endfunction

  // Compare the assembled packet with a packet as sent, given the session version for a copy.
  // A packet ended with bus_error is compared only up to its last word.
  function automatic bit compare_packet(Packet packet, SessionVersion version, int pipe, bit error);
    int header = (version == null) ? 0 : version.header_length;
    int body = packet.payload.size();
    int total;
    int limit;
    if (version != null && version.truncate_length != 0 && body > version.truncate_length)
      body = version.truncate_length;
    total = header + body;
    limit = error ? assembly_prefix[pipe] : assembly[pipe].size();
    if (!error && assembly[pipe].size() != total)
      return 1'b0;
    if (error && limit > total)
      return 1'b0;
    for (int index = 0; index < limit; index++) begin
      byte unsigned expected = (index < header) ? version.template_bytes[index] : packet.payload[index - header];
      if (assembly[pipe][index] != expected)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // Return 0 for no match, 1 for a match and 2 for a match as a truncated copy
  function automatic int match_packet(Packet packet, int pipe, bit error);
    SessionVersion found [$];
    if (error && !packet.may_error)
      return 0;
    if (!packet.mirror)
      return compare_packet(packet, null, pipe, error) ? 1 : 0;
    session_candidates(packet, $time, found);
    foreach (found[index]) begin
      if (found[index].valid && compare_packet(packet, found[index], pipe, error)) begin
        // A copy ended with bus_error was not cut, so it does not count as truncated
        if (!error && found[index].truncate_length != 0 && packet.payload.size() > found[index].truncate_length)
          return 2;
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void write_off(Packet packet, int reason);
    packet.written_off = 1'b1;
    outstanding--;
    if (reason == SESSION_DROP)
      session_drops[packet.source]++;
    else
      reset_losses[packet.pipe]++;
  endfunction

  function automatic string describe(Packet packet);
    string text = $sformatf("serial %0d (source %0d, pipe %0d, %0d bytes", packet.serial, packet.source, packet.pipe,
                            packet.payload.size());
    if (packet.mirror)
      text = {text, $sformatf(", copy of session %0d", packet.session)};
    return {text, ")"};
  endfunction

  function automatic void report_unexpected(int pipe, bit error);
    string text;
    text = $sformatf("pipe %0d: packet of %0d bytes", pipe, assembly[pipe].size());
    if (error)
      text = {text, " with bus_error"};
    text = {text, " matches no source in order; bytes"};
    for (int index = 0; index < 8 && index < assembly[pipe].size(); index++)
      text = {text, $sformatf(" %02x", assembly[pipe][index])};
    for (int source = 0; source < SOURCES; source++)
      if (expected_queue[source][pipe].size() > 0)
        text = {text, $sformatf("; next of source %0d is %s", source, describe(expected_queue[source][pipe][0]))};
    fail(text);
  endfunction

  function automatic void check_latency(Packet packet, int pipe);
    longint latency_ps = packet_launch_ps[pipe] - packet.accept_ps;
    longint pipe_period_ps = clock_period_fs[pipe_rate[pipe] ? slow_index(pipe) : fast_index(pipe)] / 1000;
    longint bound_ps = LATENCY_FABRIC_CYCLES * clock_period_fs[0] / 1000 + LATENCY_PIPE_CYCLES * pipe_period_ps;
    lone_count++;
    if (latency_ps > lone_latency_max_ps)
      lone_latency_max_ps = latency_ps;
    $display("lone packet %s: first word %0d ps after its first beat, bound %0d ps", describe(packet), latency_ps,
             bound_ps);
    if (latency_ps > bound_ps)
      fail($sformatf("latency %0d ps of lone packet %s exceeds %0d ps", latency_ps, describe(packet), bound_ps));
  endfunction

  function automatic void deliver(int pipe, bit error);
    int found_source = -1;
    int position = 0;
    int verdict = 0;
    Packet packet;
    for (int source = 0; source < SOURCES && found_source < 0; source++) begin
      for (int index = 0; index < expected_queue[source][pipe].size(); index++) begin
        verdict = match_packet(expected_queue[source][pipe][index], pipe, error);
        if (verdict != 0) begin
          found_source = source;
          position = index;
          break;
        end
        if (skip_reason(expected_queue[source][pipe][index]) == KEEP)
          break;
      end
    end
    if (found_source < 0) begin
      report_unexpected(pipe, error);
      return;
    end

    // Write off the packets that the design may have dropped ahead of this one
    for (int index = 0; index < position; index++) begin
      Packet skipped = expected_queue[found_source][pipe].pop_front();
      write_off(skipped, skip_reason(skipped));
    end
    packet = expected_queue[found_source][pipe].pop_front();
    outstanding--;
    packet.delivered = 1'b1;
    packet.delivered_error = error;
    packet.delivered_ps = $time;
    last_delivery_ps = $time;
    if (packet.accept_ps > stream_reset_ps[found_source][pipe])
      stream_reopened[found_source][pipe] = 1'b1;
    delivered_count[found_source][pipe]++;
    pipe_delivered[pipe]++;
    delivered_words[pipe] += (assembly[pipe].size() + 31) / 32;
    total_delivered++;
    if (error) begin
      pipe_error_packets[pipe]++;
      total_error_packets++;
    end
    if (verdict == 2)
      pipe_truncated[pipe]++;
    if (packet.lone)
      check_latency(packet, pipe);
  endfunction

  // Pipe buses

  function automatic void take_word(int pipe);
    int count;
    pipe_words[pipe]++;
    if (fabric_reset_active && fabric_reset_cycles[pipe] > FABRIC_RESET_WORD_LIMIT)
      fail($sformatf("pipe %0d: word %0d pipe cycles into a fabric reset", pipe, fabric_reset_cycles[pipe]));
    if (bus_start[pipe]) begin
      if (in_packet[pipe])
        fail($sformatf("pipe %0d: bus_start inside a packet", pipe));
      in_packet[pipe] = 1'b1;
      assembly[pipe].delete();
      packet_launch_ps[pipe] = start_launch_ps[pipe];
    end else if (!in_packet[pipe]) begin
      fail($sformatf("pipe %0d: word without bus_start outside a packet", pipe));
      return;
    end
    if (!bus_end[pipe] && (bus_empty[pipe] != 0 || bus_error[pipe]))
      fail($sformatf("pipe %0d: bus_empty %0d or bus_error %b without bus_end", pipe, bus_empty[pipe], bus_error[pipe]));
    assembly_prefix[pipe] = assembly[pipe].size();
    count = bus_end[pipe] ? 32 - int'(bus_empty[pipe]) : 32;
    for (int lane = 0; lane < count; lane++)
      assembly[pipe].push_back(bus_data[pipe][8 * lane +: 8]);
    if (bus_end[pipe]) begin
      in_packet[pipe] = 1'b0;
      deliver(pipe, bus_error[pipe]);
    end
  endfunction

  // Judge the bus half a cycle ahead of the edge that moves the word, with the ready level that the bench
  // drives from the middle of the cycle on
  function automatic void sample_bus(int pipe, bit ready);
    logic valid = bus_valid[pipe];
    logic [7:0] flags = {bus_start[pipe], bus_end[pipe], bus_error[pipe], bus_empty[pipe]};
    if (!checks_armed)
      return;
    if (fabric_reset_active)
      fabric_reset_cycles[pipe]++;

    // Count a pipe reset from the moment its pin falls, since it drops the bus valid at once
    if (pipe_rst_n[pipe] !== 1'b1 && pipe_reset_hold[pipe] == 0)
      pipe_reset_hold[pipe] = 4;
    if (pipe_reset_hold[pipe] >= 2 && valid !== 1'b0)
      fail($sformatf("pipe %0d: bus valid while the pipe is in reset", pipe));

    // Judge the sideband while valid is low: the last valid word's values, or 0 after an edge in pipe reset.
    // bus_data has no rule while valid is low.
    if (valid === 1'b0 && idle_known[pipe] && flags !== idle_flags[pipe])
      fail($sformatf("pipe %0d: start, end, error, empty %b %b %b %0d while valid is low, expected %b %b %b %0d", pipe,
                     flags[7], flags[6], flags[5], flags[4:0], idle_flags[pipe][7], idle_flags[pipe][6],
                     idle_flags[pipe][5], idle_flags[pipe][4:0]));
    if (pipe_reset_hold[pipe] > 0) begin
      held[pipe] = 1'b0;
      in_packet[pipe] = 1'b0;
      assembly[pipe].delete();
      return;
    end
    if (valid !== 1'b0 && valid !== 1'b1)
      fail($sformatf("pipe %0d: bus valid unknown", pipe));
    if (held[pipe] && (valid !== 1'b1 || bus_data[pipe] !== held_data[pipe] || flags !== held_flags[pipe]))
      fail($sformatf("pipe %0d: bus outputs changed while valid and not ready", pipe));
    if (measure_on[pipe]) begin
      if (valid === 1'b1)
        measure_started[pipe] = 1'b1;
      if (measure_started[pipe] && measure_cycles[pipe] < measure_target[pipe]) begin
        measure_cycles[pipe]++;
        if (valid === 1'b1)
          measure_words[pipe]++;
      end
    end
    if (valid === 1'b1) begin
      if (!held[pipe] && bus_start[pipe])
        start_launch_ps[pipe] = last_rise_ps[pipe];
      if (ready)
        take_word(pipe);
      held[pipe] = !ready;
      held_data[pipe] = bus_data[pipe];
      held_flags[pipe] = flags;
      idle_flags[pipe] = flags;
      idle_known[pipe] = 1'b1;
    end else begin
      held[pipe] = 1'b0;
    end
  endfunction

  // Judge each phase of the selected pipe clock: never shorter than the fast clock's half period,
  // and at the expected rate once the bench knows it.
  function automatic void check_phase(int pipe);
    longint phase_ps = $time - last_edge_ps[pipe];
    longint fast_half_ps = clock_period_fs[fast_index(pipe)] / 2000;
    longint expected_ps = clock_period_fs[pipe_rate[pipe] ? slow_index(pipe) : fast_index(pipe)] / 2000;
    if (checks_armed && last_edge_ps[pipe] > 0) begin
      if (phase_ps < fast_half_ps - 1)
        fail($sformatf("pipe %0d: pipe_clk_out phase of %0d ps", pipe, phase_ps));
      if (rate_known[pipe] && (phase_ps < expected_ps - 2 || phase_ps > expected_ps + 2))
        fail($sformatf("pipe %0d: pipe_clk_out phase of %0d ps at a rate of %0d ps", pipe, phase_ps, 2 * expected_ps));

      // Note where the clock first leaves its old rate
      if (clock_moved_ps[pipe] == 0 && (phase_ps < expected_ps - 2 || phase_ps > expected_ps + 2))
        clock_moved_ps[pipe] = last_edge_ps[pipe];
    end
    last_edge_ps[pipe] = $time;
  endfunction

  for (genvar pipe = 0; pipe < PIPES; pipe++) begin : g_pipe
    logic ready = 1'b0;

    assign bus_ready[pipe] = ready;

    always @(posedge pipe_clk_out[pipe]) begin
      check_phase(pipe);
      last_rise_ps[pipe] = $time;

      // Follow the pipe reset synchronizer, which clears the sideband at every edge with the pin low and at
      // the first two edges after it rises. An edge in the time step of a pin change may fall either side
      // of it, so the next three edges leave the sideband unjudged.
      if (reset_pin_ps[pipe] == $time)
        unsure_edges[pipe] = 3;
      else if (unsure_edges[pipe] > 0)
        unsure_edges[pipe]--;
      if (pipe_rst_n[pipe] !== 1'b1)
        release_edges[pipe] = 0;
      else if (release_edges[pipe] < 3)
        release_edges[pipe]++;
      if (release_edges[pipe] <= 2 || unsure_edges[pipe] > 0) begin
        idle_flags[pipe] = '0;
        idle_known[pipe] = (unsure_edges[pipe] == 0);
      end
      if (pipe_rst_n[pipe] !== 1'b1)
        pipe_reset_hold[pipe] = 4;
      else if (pipe_reset_hold[pipe] > 0)
        pipe_reset_hold[pipe]--;
    end

    // Draw ready for the next rising edge at the falling edge, which costs no time step of its own
    always @(negedge pipe_clk_out[pipe]) begin
      check_phase(pipe);
      ready = ($urandom_range(1, 100) <= ready_percent[pipe]);
      sample_bus(pipe, ready);
    end
  end

  // AHB-Lite master

  bit ahb_busy = 1'b0;

  function automatic bit is_pipe_counter(logic [15:0] address);
    int offset = int'(address) - 'h100;
    return address >= 16'h100 && address < 16'h200 && (offset % 32) >= PIPE_SENT && (offset % 32) <= PIPE_ERRORS;
  endfunction

  function automatic bit is_source_counter(logic [15:0] address);
    return address >= 16'h020 && address < 16'h040;
  endfunction

  // Run one transfer. The address phase is presented until the slave is ready, so a transfer
  // started in reset goes out in the first cycle in which ahb_hreadyout is high. One process runs
  // every transfer, and the tasks below only hand requests to it.
  bit ahb_request = 1'b0;
  bit request_write;
  logic [15:0] request_address;
  logic [2:0] request_size;
  logic [31:0] request_data;
  logic [31:0] response_data;
  bit response_error;
  int response_waits;

  initial begin
    bit first_response;
    forever begin
      wait (ahb_request);
      @(posedge fab_clk);
      #1;
      ahb_hsel = 1'b1;
      ahb_htrans = TRANS_NONSEQ;
      ahb_haddr = request_address;
      ahb_hwrite = request_write;
      ahb_hsize = request_size;
      do
        @(negedge fab_clk);
      while (ahb_hreadyout !== 1'b1);
      @(posedge fab_clk);
      #1;
      ahb_hsel = 1'b0;
      ahb_htrans = TRANS_IDLE;
      ahb_hwrite = 1'($urandom);
      ahb_haddr = 16'($urandom);
      ahb_hsize = SIZE_WORD;
      ahb_hwdata = request_data;
      response_waits = 0;
      first_response = 1'b0;
      forever begin
        @(negedge fab_clk);
        if (ahb_hreadyout === 1'b1)
          break;
        if (response_waits == 0)
          first_response = ahb_hresp;
        response_waits++;
        if (response_waits > 64) begin
          fail($sformatf("AHB transfer to 0x%03x never completes", request_address));
          break;
        end
      end
      response_data = ahb_hrdata;
      response_error = ahb_hresp;
      judge_response(first_response);
      @(posedge fab_clk);
      #1;
      ahb_hwdata = $urandom();
      ahb_request = 1'b0;
    end
  end

  // Judge the response shape and the wait states of a word access to a mapped register
  function automatic void judge_response(bit first_response);
    bit counter = is_pipe_counter(request_address) || is_source_counter(request_address);
    if (response_error && !(response_waits == 1 && first_response))
      fail($sformatf("AHB ERROR response to 0x%03x is not the two-cycle response", request_address));
    if (!response_error && first_response)
      fail($sformatf("AHB response to 0x%03x turns from ERROR to OKAY", request_address));
    if (request_size != SIZE_WORD)
      return;
    if (response_error)
      fail($sformatf("word access to 0x%03x got ERROR", request_address));
    if (request_write && request_address == REG_SESS_COMMIT) begin
      if (response_waits < 2)
        fail_once("commit wait states", $sformatf("session commit took %0d wait states, not 2 or more",
                                                  response_waits));
      if (response_waits > 2)
        commits_with_wait++;
      if (response_waits > 3)
        fail_once("commit wait states", $sformatf("session commit took %0d wait states", response_waits));
    end else if (!request_write && counter) begin
      if (response_waits != 2)
        fail_once("counter wait states", $sformatf("counter read of 0x%03x took %0d wait states, not 2",
                                                   request_address, response_waits));
    end else if (response_waits != 1 && request_write) begin
      fail_once("write wait states", $sformatf("write of 0x%03x took %0d wait states, not 1", request_address,
                                               response_waits));
    end else if (response_waits != 1 && !request_write) begin
      fail_once("read wait states", $sformatf("read of 0x%03x took %0d wait states, not 1", request_address,
                                              response_waits));
    end
  endfunction

  task automatic ahb_access(input bit write, input logic [15:0] address, input logic [2:0] size,
                            input logic [31:0] write_data, output logic [31:0] read_data, output bit error,
                            output int waits);
    wait (!ahb_busy);
    ahb_busy = 1'b1;
    request_write = write;
    request_address = address;
    request_size = size;
    request_data = write_data;
    ahb_request = 1'b1;
    wait (!ahb_request);
    read_data = response_data;
    error = response_error;
    waits = response_waits;
    ahb_busy = 1'b0;
  endtask

  task automatic ahb_read(input logic [15:0] address, output logic [31:0] data);
    bit error;
    int waits;
    ahb_access(1'b0, address, SIZE_WORD, 32'd0, data, error, waits);
  endtask

  task automatic ahb_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    int waits;
    ahb_access(1'b1, address, SIZE_WORD, data, unused, error, waits);
  endtask

  task automatic check_register(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    ahb_read(address, value);
    if (value !== expected)
      fail($sformatf("%s (0x%03x) reads 0x%08x, expected 0x%08x", name, address, value, expected));
  endtask

  // Select one session and fail with the message where its entry reads valid
  task automatic check_session_invalid(int session, string message);
    logic [31:0] value;
    ahb_write(REG_SESS_SELECT, 32'(session));
    ahb_read(REG_SESS_ENTRY, value);
    if (value[31])
      fail(message);
  endtask

  task automatic write_and_check(input logic [15:0] address, input logic [31:0] data, input logic [31:0] expected,
                                 input string name);
    ahb_write(address, data);
    check_register(address, expected, name);
  endtask

  // Run a transfer that must get the ERROR response
  task automatic expect_error(input bit write, input logic [15:0] address, input logic [2:0] size,
                              input logic [31:0] data, input string transfer);
    logic [31:0] unused;
    bit error;
    int waits;
    ahb_access(write, address, size, data, unused, error, waits);
    if (!error)
      fail($sformatf("%s not answered with ERROR", transfer));
  endtask

  // Common steps

  task automatic wait_cycles(int count);
    repeat (count) @(posedge fab_clk);
  endtask

  function automatic bit sources_idle();
    for (int source = 0; source < SOURCES; source++)
      if (send_queue[source].size() != 0 || current_packet[source] != null || (stream_on[source] && stream_left[source] != 0))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit rest_skippable();
    for (int source = 0; source < SOURCES; source++)
      for (int pipe = 0; pipe < PIPES; pipe++)
        foreach (expected_queue[source][pipe][index])
          if (skip_reason(expected_queue[source][pipe][index]) == KEEP)
            return 1'b0;
    return 1'b1;
  endfunction

  // Wait until every packet is sent and judged. What the design may drop is written off; anything
  // else still missing after a long quiet time is lost. One process runs every drain.
  bit drain_request = 1'b0;
  string drain_label;

  initial begin
    longint quiet_ps;
    longint start_cycle;
    forever begin
      wait (drain_request);
      start_cycle = fabric_cycle;
      stop_endless_streams();
      while (!sources_idle()) begin
        @(posedge fab_clk);
        if (fabric_cycle - start_cycle > 40000) begin
          fail($sformatf("%s: sources still busy after 40000 cycles", drain_label));
          break;
        end
      end
      forever begin
        @(posedge fab_clk);
        if (outstanding == 0)
          break;
        quiet_ps = $time - last_delivery_ps;
        if (quiet_ps > 400000 && (quiet_ps > 4000000 || rest_skippable()))
          break;
      end
      write_off_rest();

      // Let the fabric-side counter copies catch up
      wait_cycles(COPY_LAG_CYCLES);
      $display("%s: drained at cycle %0d, %0d packets delivered so far", drain_label, fabric_cycle, total_delivered);
      drain_request = 1'b0;
    end
  end

  function automatic void write_off_rest();
    for (int source = 0; source < SOURCES; source++) begin
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        while (expected_queue[source][pipe].size() > 0) begin
          Packet packet = expected_queue[source][pipe].pop_front();
          int reason = skip_reason(packet);
          if (reason == KEEP)
            fail($sformatf("%s: packet %s never left its pipe", drain_label, describe(packet)));
          write_off(packet, reason == KEEP ? LOST_TO_RESET : reason);
        end
      end
    end
  endfunction

  task automatic drain(string label);
    drain_label = label;
    drain_request = 1'b1;
    wait (!drain_request);
  endtask

  task automatic send_lone(int source, int pipe, int length, bit mirror, int session);
    Packet packet;
    int saved_ready = ready_percent[pipe];
    longint start_cycle;
    drain("before a lone packet");
    ready_percent[pipe] = 100;
    wait_cycles(20);
    packet = make_packet(source, pipe, length, mirror, session, $urandom_range(0, 3));
    packet.lone = 1'b1;
    send_queue[source].push_back(packet);
    start_cycle = fabric_cycle;
    while (!packet.delivered && fabric_cycle - start_cycle < 3000)
      @(posedge fab_clk);
    if (!packet.delivered)
      fail($sformatf("lone packet %s not delivered", describe(packet)));
    ready_percent[pipe] = saved_ready;
  endtask

  task automatic wait_sent(Packet packet, int limit);
    longint start_cycle = fabric_cycle;
    while (!packet.sent_all && fabric_cycle - start_cycle < limit)
      @(posedge fab_clk);
    if (!packet.sent_all)
      fail($sformatf("packet %s not accepted within %0d cycles", describe(packet), limit));
  endtask

  task automatic wait_delivered(Packet packet, int limit);
    longint start_cycle = fabric_cycle;
    while (!packet.delivered && !packet.written_off && fabric_cycle - start_cycle < limit)
      @(posedge fab_clk);
    if (!packet.delivered)
      fail($sformatf("packet %s not delivered within %0d cycles", describe(packet), limit));
  endtask

  task automatic measure_rate(logic [PIPES-1:0] pipes, int cycles, string label, output int lowest);
    longint start_cycle = fabric_cycle;
    bit done;
    lowest = 100;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      measure_on[pipe] = pipes[pipe];
      measure_started[pipe] = 1'b0;
      measure_target[pipe] = cycles;
      measure_cycles[pipe] = 0;
      measure_words[pipe] = 0;
    end
    do begin
      @(posedge fab_clk);
      done = 1'b1;
      for (int pipe = 0; pipe < PIPES; pipe++)
        if (pipes[pipe] && measure_cycles[pipe] < cycles)
          done = 1'b0;
    end while (!done && fabric_cycle - start_cycle < 4 * cycles + 2000);
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      if (pipes[pipe]) begin
        int percent = (measure_cycles[pipe] == 0) ? 0 : 100 * measure_words[pipe] / measure_cycles[pipe];
        $display("%s: pipe %0d carried a word in %0d of %0d pipe cycles (%0d%%)", label, pipe, measure_words[pipe],
                 measure_cycles[pipe], percent);
        if (measure_cycles[pipe] < cycles)
          fail($sformatf("%s: pipe %0d measured only %0d pipe cycles", label, pipe, measure_cycles[pipe]));
        if (percent < lowest)
          lowest = percent;
      end
      measure_on[pipe] = 1'b0;
    end
  endtask

  task automatic wait_delivered_per_stream(int count, logic [PIPES-1:0] pipes, int limit);
    longint start_cycle = fabric_cycle;
    bit done;
    do begin
      @(posedge fab_clk);
      done = 1'b1;
      for (int source = 0; source < SOURCES; source++)
        for (int pipe = 0; pipe < PIPES; pipe++)
          if (pipes[pipe] && delivered_count[source][pipe] < count)
            done = 1'b0;
    end while (!done && fabric_cycle - start_cycle < limit);
    if (!done)
      fail($sformatf("fewer than %0d packets per source and pipe after %0d cycles", count, limit));
    else
      $display("every source has %0d packets delivered on every pipe at cycle %0d", count, fabric_cycle);
  endtask

  task automatic program_session(int session, bit valid, int header_length, int truncate_length);
    SessionVersion version = new;
    for (int index = 0; index < 32; index++)
      version.template_bytes[index] = 8'($urandom);
    version.valid = valid;
    version.header_length = (header_length > 32) ? 32 : header_length;
    version.truncate_length = truncate_length;
    for (int word = 0; word < 8; word++)
      ahb_write(reg_sess_template(word), {version.template_bytes[4 * word + 3], version.template_bytes[4 * word + 2],
                                          version.template_bytes[4 * word + 1], version.template_bytes[4 * word]});
    ahb_write(REG_SESS_STAGE, stage_value(valid, header_length, truncate_length));
    version.start_ps = $time;
    session_history[session].push_back(version);
    ahb_write(REG_SESS_COMMIT, 32'(session));
  endtask

  // Count an in-progress packet's words still to come, from the source packet it starts like
  function automatic int words_to_come(int pipe);
    for (int source = 0; source < SOURCES; source++) begin
      if (expected_queue[source][pipe].size() > 0) begin
        Packet packet = expected_queue[source][pipe][0];
        bit same = !packet.mirror && packet.payload.size() > assembly[pipe].size();
        for (int index = 0; same && index < assembly[pipe].size(); index++)
          if (assembly[pipe][index] != packet.payload[index])
            same = 1'b0;
        if (same)
          return (packet.payload.size() + 31) / 32 - assembly[pipe].size() / 32;
      end
    end
    return 0;
  endfunction

  // Resets

  function automatic void mark_fabric_reset();
    for (int source = 0; source < SOURCES; source++) begin
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        foreach (expected_queue[source][pipe][index]) begin
          expected_queue[source][pipe][index].may_drop = 1'b1;
          expected_queue[source][pipe][index].may_error = 1'b1;
        end
        stream_reopened[source][pipe] = 1'b0;
        stream_reset_ps[source][pipe] = $time;
      end
      source_packets[source] = 0;
      session_drops[source] = 0;
    end
    for (int session = 0; session < SESSIONS; session++) begin
      SessionVersion version = new;
      version.start_ps = $time;
      version.valid = 1'b0;
      session_history[session].push_back(version);
    end
    for (int pipe = 0; pipe < PIPES; pipe++)
      fabric_reset_cycles[pipe] = 0;
    fabric_drop_until = 64'h7FFF_FFFF_FFFF_FFFF;
    fabric_reset_active = 1'b1;
  endfunction

  // A packet accepted up to 150 cycles after a reset ends may still meet the closed link
  task automatic fabric_reset(int cycles);
    @(negedge fab_clk);
    #100;
    mark_fabric_reset();
    fab_rst_n = 1'b0;
    $display("fabric reset asserted at cycle %0d", fabric_cycle);
    wait_cycles(cycles);
    #300;
    fab_rst_n = 1'b1;
    fabric_reset_active = 1'b0;
    fabric_drop_until = fabric_cycle + 150;
    $display("fabric reset released at cycle %0d", fabric_cycle);
  endtask

  // Reset the fabric for a number of cycles, with a word transfer waiting from the reset's start, so that
  // the transfer is taken in the first ready cycle after it
  task automatic access_in_reset(input bit write, input logic [15:0] address, input logic [31:0] write_data,
                                 input int cycles, output logic [31:0] read_data, output bit error,
                                 output int waits);
    fork
      begin
        wait (fab_rst_n === 1'b0);
        ahb_access(write, address, SIZE_WORD, write_data, read_data, error, waits);
      end
      fabric_reset(cycles);
    join
  endtask

  // Note a change of a pipe reset pin. Where it meets a rising edge that has already been judged, leave the
  // sideband unjudged for the next three edges.
  function automatic void note_reset_pin(int pipe);
    reset_pin_ps[pipe] = $time;
    if (last_rise_ps[pipe] == $time) begin
      unsure_edges[pipe] = 3;
      idle_known[pipe] = 1'b0;
    end
  endfunction

  task automatic pipe_reset_begin(int pipe);
    for (int source = 0; source < SOURCES; source++) begin
      foreach (expected_queue[source][pipe][index])
        expected_queue[source][pipe][index].may_drop = 1'b1;
      stream_reopened[source][pipe] = 1'b0;
      stream_reset_ps[source][pipe] = $time;
    end
    drop_until[pipe] = 64'h7FFF_FFFF_FFFF_FFFF;

    // Take the flags of a word that the pin drops before the bench has sampled it
    if (bus_valid[pipe] === 1'b1)
      idle_flags[pipe] = {bus_start[pipe], bus_end[pipe], bus_error[pipe], bus_empty[pipe]};
    pipe_rst_n[pipe] = 1'b0;
    note_reset_pin(pipe);
    pipe_delivered[pipe] = 0;
    pipe_error_packets[pipe] = 0;
    $display("pipe %0d reset asserted at cycle %0d", pipe, fabric_cycle);
  endtask

  task automatic pipe_reset_end(int pipe);
    pipe_rst_n[pipe] = 1'b1;
    note_reset_pin(pipe);
    drop_until[pipe] = fabric_cycle + 150;
    $display("pipe %0d reset released at cycle %0d", pipe, fabric_cycle);
  endtask

  // Rate switching

  task automatic request_rate(int pipe, bit rate);
    rate_known[pipe] = 1'b0;
    clock_moved_ps[pipe] = 0;
    ahb_write(reg_pipe(pipe, PIPE_CTRL), {30'd0, rate, 1'b1});
  endtask

  task automatic wait_switch(int pipe, bit rate, int limit);
    logic [31:0] status;
    longint start_cycle = fabric_cycle;
    do begin
      wait_cycles(8);
      ahb_read(reg_pipe(pipe, PIPE_STATUS), status);
    end while (status[0] && fabric_cycle - start_cycle < limit);
    if (status[0]) begin
      fail($sformatf("pipe %0d: rate switch still in progress after %0d cycles", pipe, limit));
      return;
    end
    if (status[3] !== rate)
      fail($sformatf("pipe %0d: current rate %b after the switch, expected %b", pipe, status[3], rate));
    check_register(reg_pipe(pipe, PIPE_CTRL), {30'd0, rate, 1'b1}, $sformatf("PIPE_CTRL of pipe %0d", pipe));
    pipe_rate[pipe] = rate;

    // Let the clock settle on its new input before its phases are judged
    wait_cycles(4);
    rate_known[pipe] = 1'b1;
    if (rate)
      $display("pipe %0d now at reduced rate, cycle %0d", pipe, fabric_cycle);
    else
      $display("pipe %0d now at full rate, cycle %0d", pipe, fabric_cycle);
  endtask

  task automatic switch_rate(int pipe, bit rate);
    request_rate(pipe, rate);
    wait_switch(pipe, rate, 4000);
  endtask

  // Counters

  // Read one counter of a source or pipe and compare it with the scoreboard's count
  task automatic check_counter(logic [15:0] address, int expected, string name, int index);
    logic [31:0] value;
    ahb_read(address, value);
    if (value != 32'(expected))
      fail($sformatf("%s %0d reads %0d, expected %0d", name, index, value, expected));
  endtask

  // Compare every counter with the scoreboard. Receive-side counters (dropped, truncated) are
  // compared only when no reset has cleared part of the state since the start.
  task automatic check_counters(bit receive_side);
    for (int source = 0; source < SOURCES; source++) begin
      check_counter(reg_src_packets(source), source_packets[source], "SRC_PACKETS of source", source);
      check_counter(reg_src_session_drops(source), session_drops[source], "SRC_SESSION_DROPS of source", source);
    end
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      check_counter(reg_pipe(pipe, PIPE_SENT), pipe_delivered[pipe], "PIPE_SENT of pipe", pipe);
      check_counter(reg_pipe(pipe, PIPE_ERRORS), pipe_error_packets[pipe], "PIPE_ERRORS of pipe", pipe);
      if (receive_side) begin
        check_counter(reg_pipe(pipe, PIPE_TRUNCATED), pipe_truncated[pipe], "PIPE_TRUNCATED of pipe", pipe);
        check_counter(reg_pipe(pipe, PIPE_DROPPED), expected_pipe_drops[pipe], "PIPE_DROPPED of pipe", pipe);
      end
    end
    $display("counters checked at cycle %0d: %0d sent, %0d session drops on source 1", fabric_cycle, total_delivered,
             session_drops[1]);
  endtask

  // Runs

  // Sustained workload: two sources into each of two pipes at full rate
  task automatic test_workload();
    int lowest;
    for (int pipe = 0; pipe < PIPES; pipe++)
      ready_percent[pipe] = 100;
    send_lone(0, 0, 64, 1'b0, 0);
    send_lone(2, 7, 128, 1'b0, 0);
    drain("warm-up");
    start_workload(8'h01, 8'h80);
    measure_rate(8'h81, 2500, "workload", lowest);
    $display("FIGURE pipe_word_pct %0d", lowest);
    if (lowest < 95)
      fail($sformatf("workload pipe word rate %0d%% is below 95%%", lowest));
    drain("workload");
    check_counters(1'b1);
  endtask

  // Random traffic, lengths 1 to 1500 bytes, all classes, mirror copies and backpressure everywhere
  task automatic test_random(bit mixed_rate, int count);
    for (int session = 0; session < 8; session++)
      program_session(session, 1'b1, $urandom_range(0, 32), ($urandom_range(0, 2) == 0) ? 0 : $urandom_range(1, 600));
    if (mixed_rate)
      for (int pipe = 4; pipe < PIPES; pipe++)
        switch_rate(pipe, 1'b1);
    for (int pipe = 0; pipe < PIPES; pipe++)
      ready_percent[pipe] = $urandom_range(30, 95);
    for (int source = 0; source < SOURCES; source++) begin
      set_stream(source, 8'hFF, LENGTH_MIXED, 0, 0, count);
      set_stream_mirror(source, (source == 1) ? 40 : 10, 0, 7);
    end
    drain("random traffic");
    check_counters(1'b1);
  endtask

  // Mirror copies: headers, truncation, the long-copy mix and session rewrites
  task automatic test_mirror();
    int lowest;
    int header_lengths [8] = '{0, 1, 7, 16, 17, 31, 32, 45};
    int truncate_lengths [8] = '{0, 1, 15, 16, 64, 100, 128, 1000};

    // Cover header and truncation lengths against packet lengths around them
    for (int session = 0; session < 16; session++)
      program_session(session, session != 15, header_lengths[session % 8], truncate_lengths[(session * 3 + session / 8) % 8]);
    for (int pipe = 0; pipe < PIPES; pipe++)
      ready_percent[pipe] = 60;
    set_stream(0, 8'hFF, LENGTH_RANGE, 1, 300, 30);
    set_stream(1, 8'hFF, LENGTH_MIXED, 0, 0, 60);
    set_stream_mirror(1, 100, 0, 15);
    set_stream(2, 8'hFF, LENGTH_RANGE, 1, 300, 30);
    set_stream(3, 8'hFF, LENGTH_RANGE, 1, 140, 60);
    set_stream_mirror(3, 100, 0, 15);
    drain("mirror lengths");

    // Send the longest packet whole and as a copy cut near the top of the truncation field
    program_session(16, 1'b1, 9, 16000);
    send_queue[2].push_back(make_packet(2, 5, 16383, 1'b0, 0, 1));
    send_queue[1].push_back(make_packet(1, 6, 16383, 1'b1, 16, 2));
    drain("longest packets");
    check_counters(1'b1);

    // Mix 1518-byte copies cut to 128 bytes behind a 32-byte header with normal traffic on pipe 2
    program_session(20, 1'b1, 32, 128);
    for (int pipe = 0; pipe < PIPES; pipe++)
      ready_percent[pipe] = 100;
    set_stream(0, 8'h04, LENGTH_RANGE, 128, 128, -1);
    set_stream(1, 8'h04, LENGTH_RANGE, 1518, 1518, -1);
    set_stream_mirror(1, 100, 20, 20);
    wait_cycles(200);
    measure_rate(8'h04, 1500, "long copies mixed with normal packets", lowest);
    $display("FIGURE mirror_mix_word_pct %0d", lowest);
    if (lowest < 45)
      fail($sformatf("pipe 2 carried words in only %0d%% of its cycles with long mirror copies", lowest));
    drain("long copies");

    // Stop pipe 3's bus until both of its lines have spent every credit, with copies queued behind, then
    // take one word in four. A copy is granted a line only while the line holds a credit, so its first header
    // beat waits for one, and the adapter sends its second header beat in the next cycle.
    program_session(40, 1'b1, 32, 0);
    program_session(41, 1'b1, 17, 40);
    ready_percent[3] = 0;
    set_stream(1, 8'h08, LENGTH_RANGE, 16, 200, 16);
    set_stream_mirror(1, 100, 40, 41);
    set_stream(3, 8'h08, LENGTH_RANGE, 16, 200, 16);
    set_stream_mirror(3, 100, 40, 41);
    wait_cycles(300);
    ready_percent[3] = 25;
    drain("copies into a stopped pipe");
    ready_percent[3] = 100;

    // Rewrite one session every 200 cycles under copies into a backpressured pipe
    ready_percent[4] = 40;
    program_session(30, 1'b1, 32, 64);
    set_stream(1, 8'h10, LENGTH_RANGE, 16, 300, -1);
    set_stream_mirror(1, 100, 30, 30);
    set_stream(3, 8'h10, LENGTH_RANGE, 16, 300, -1);
    set_stream_mirror(3, 100, 30, 30);
    set_stream(0, 8'h10, LENGTH_RANGE, 16, 200, -1);
    for (int round = 0; round < 6; round++) begin
      longint start_cycle = fabric_cycle;
      case (round % 3)
        0: program_session(30, 1'b1, 7, 0);
        1: program_session(30, 1'b0, 20, 40);
        default: program_session(30, 1'b1, 32, 100);
      endcase
      while (fabric_cycle - start_cycle < 200)
        @(posedge fab_clk);
    end
    drain("session rewrites");
    $display("session commits that met a dispatch read: %0d", commits_with_wait);
    if (session_drops[1] + session_drops[3] == 0)
      fail("no copy met an invalid session during the rewrites");
    test_copy_underrun();
    check_counters(1'b1);
  endtask

  // Count the negative fabric edges at which TREADY of a source is still high after a CTRL write of
  // src_enable 0 that starts 2 ps after a rising edge
  task automatic time_enable_write(int source, output int edges);
    @(posedge fab_clk);
    #2;
    fork
      ahb_write(REG_CTRL, 32'h0);
    join_none
    edges = 0;
    while (edges < 20) begin
      @(negedge fab_clk);
      if (src_tready[source] !== 1'b1)
        break;
      edges++;
    end
    ahb_write(REG_CTRL, 32'h1);
    wait_cycles(4);
  endtask

  // Copies of source 1 ended by the underrun time-out, with 20-byte headers. Session 5 cuts at 40 bytes
  // and session 6 at 32. A copy that has not brought its truncation length when the time-out ends it must
  // leave with bus_error, and one that has leaves whole without it.
  task automatic test_copy_underrun();
    Packet stopped;
    Packet paused;
    Packet exact;
    Packet past;
    int edges;
    int lead;
    longint beats_before;
    $display("mirror: copies ended by the underrun time-out");
    drain("before the copy time-outs");
    program_session(5, 1'b1, 20, 40);
    program_session(6, 1'b1, 20, 32);
    ahb_write(REG_UNDERRUN, 32'd60);
    for (int pipe = 0; pipe < PIPES; pipe++)
      ready_percent[pipe] = 100;

    // Time the CTRL write so that the port takes the first two beats of the copy, 32 bytes, and then holds
    // TREADY low. The copy keeps TVALID high throughout.
    time_enable_write(1, edges);
    lead = edges - 3;
    stopped = make_packet(1, 2, 234, 1'b1, 5, 0);
    stopped.may_error = 1'b1;
    beats_before = accepted_beats[1];
    @(posedge fab_clk);
    #2;
    if (lead < 0) begin
      send_queue[1].push_back(stopped);
      repeat (-lead) @(posedge fab_clk);
      #2;
    end
    fork
      ahb_write(REG_CTRL, 32'h0);
    join_none
    if (lead >= 0) begin
      repeat (lead) @(posedge fab_clk);
      #2;
      send_queue[1].push_back(stopped);
    end

    // Hold src_enable at 0 for 150 cycles, well past UNDERRUN.cycles
    wait_cycles(100);
    $display("mirror: port took %0d beats of %s before TREADY fell", accepted_beats[1] - beats_before,
             describe(stopped));
    if (accepted_beats[1] - beats_before != 2)
      fail($sformatf("port took %0d beats of %s before CTRL.src_enable fell, not the 2 that the case needs",
                     accepted_beats[1] - beats_before, describe(stopped)));
    wait_cycles(50);
    ahb_write(REG_CTRL, 32'h1);
    wait_delivered(stopped, 1000);
    if (stopped.delivered && !stopped.delivered_error)
      fail($sformatf("copy %s stopped by CTRL.src_enable after 32 bytes left without bus_error", describe(stopped)));

    // The same cut by a TVALID gap after the second beat
    paused = make_packet(1, 3, 234, 1'b1, 5, 0);
    paused.stall_beat = 2;
    paused.stall_cycles = 200;
    paused.may_error = 1'b1;
    send_queue[1].push_back(paused);
    wait_delivered(paused, 1000);
    if (paused.delivered && !paused.delivered_error)
      fail($sformatf("copy %s paused after 32 bytes left without bus_error", describe(paused)));

    // Copies whose truncation length arrived before the time-out, exactly and with bytes to spare
    exact = make_packet(1, 5, 234, 1'b1, 6, 0);
    exact.stall_beat = 2;
    exact.stall_cycles = 200;
    past = make_packet(1, 6, 234, 1'b1, 5, 0);
    past.stall_beat = 3;
    past.stall_cycles = 200;
    send_queue[1].push_back(exact);
    send_queue[1].push_back(past);
    wait_delivered(exact, 1000);
    wait_delivered(past, 1000);
    drain("copies ended by the underrun time-out");
    if (exact.delivered_error || past.delivered_error)
      fail("copy that had brought its truncation length before the time-out left with bus_error");
    check_register(REG_FLAGS, 32'h200, "FLAGS after copies of source 1 timed out");
    ahb_write(REG_FLAGS, 32'h200);
    ahb_write(REG_UNDERRUN, 32'd512);
  endtask

  // Rate switch fast, slow, fast under traffic
  task automatic test_rate();
    logic [31:0] value;
    longint first_cycle;
    bit bus_seen;
    longint words_before [PIPES];
    longint packet_words_before [PIPES];

    // Keep ready high on the even pipes, so that a receiver on the wrong clock would take a word twice
    for (int pipe = 0; pipe < PIPES; pipe++)
      ready_percent[pipe] = (pipe % 2 == 0) ? 100 : 80;
    words_before = pipe_words;
    packet_words_before = delivered_words;
    start_random_streams(400, -1);
    wait_cycles(300);

    // Switch every pipe to the reduced rate under traffic
    for (int pipe = 0; pipe < PIPES; pipe++)
      request_rate(pipe, 1'b1);
    for (int pipe = 0; pipe < PIPES; pipe++)
      wait_switch(pipe, 1'b1, 4000);
    ahb_read(REG_STATUS, value);
    if (value[31:24] !== 8'hFF || value[7:0] !== 8'h00)
      fail($sformatf("STATUS 0x%08x after every pipe switched to reduced rate", value));
    wait_cycles(300);

    // Ignore a second rate write 10 cycles after the first and flag it
    first_cycle = fabric_cycle;
    request_rate(1, 1'b0);
    while (fabric_cycle - first_cycle < 9)
      @(posedge fab_clk);
    ahb_write(reg_pipe(1, PIPE_CTRL), 32'h3);
    wait_switch(1, 1'b0, 4000);
    check_register(REG_FLAGS, 32'h2, "FLAGS after an ignored rate write");
    ahb_write(REG_FLAGS, 32'h2);
    check_register(REG_FLAGS, 32'h0, "FLAGS after clearing rate_ignored");

    // A write of the current rate does nothing
    ahb_write(reg_pipe(2, PIPE_CTRL), 32'h3);
    ahb_read(reg_pipe(2, PIPE_STATUS), value);
    if (value[0] || !value[3])
      fail($sformatf("PIPE_STATUS 0x%08x of pipe 2 after a write of its current rate", value));

    // Switch the others back to full rate under traffic
    for (int pipe = 0; pipe < PIPES; pipe++)
      if (pipe != 1)
        request_rate(pipe, 1'b0);
    for (int pipe = 0; pipe < PIPES; pipe++)
      if (pipe != 1)
        wait_switch(pipe, 1'b0, 4000);
    wait_cycles(200);
    drain("rate switches");

    // Every word was taken exactly once across the switches: the handshakes on each bus equal the
    // words of the packets delivered whole
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      longint taken = pipe_words[pipe] - words_before[pipe];
      longint expected = delivered_words[pipe] - packet_words_before[pipe];
      $display("pipe %0d: %0d words taken across its switches, %0d in delivered packets", pipe, taken, expected);
      if (taken != expected)
        fail($sformatf("pipe %0d: %0d words taken across its switches, but the delivered packets hold %0d", pipe, taken,
                       expected));
    end

    // Lone packets at reduced rate
    switch_rate(5, 1'b1);
    send_lone(3, 5, 64, 1'b0, 0);
    send_lone(0, 5, 200, 1'b0, 0);
    switch_rate(5, 1'b0);

    // A switch towards a stopped clock stays in progress and the bus stays idle
    clock_running[slow_index(3)] = 1'b0;
    request_rate(3, 1'b1);
    set_stream(0, 8'h08, LENGTH_RANGE, 64, 256, 6);
    wait_cycles(100);
    bus_seen = 1'b0;
    for (int cycle = 0; cycle < 500; cycle++) begin
      @(negedge fab_clk);
      if (bus_valid[3] !== 1'b0)
        bus_seen = 1'b1;
    end
    if (bus_seen)
      fail("pipe 3 bus active during a switch towards its stopped clock");
    ahb_read(reg_pipe(3, PIPE_STATUS), value);
    if (!value[0])
      fail("pipe 3 switch towards its stopped clock does not show as in progress");
    clock_running[slow_index(3)] = 1'b1;
    wait_switch(3, 1'b1, 4000);
    drain("switch towards a stopped clock");
    switch_rate(3, 1'b0);
    test_switch_granted();
    check_counters(1'b1);
    test_scan_clocks();
  endtask

  // Follow a requested switch until PIPE_STATUS.switching falls. The packet granted before the
  // request must have left the bus by then, and the selected clock must keep its rate until it has.
  task automatic follow_switch(int pipe, bit rate, Packet packet, string label);
    logic [31:0] status;
    longint start_cycle = fabric_cycle;
    longint fall_ps = 0;
    do begin
      ahb_read(reg_pipe(pipe, PIPE_STATUS), status);
      if (!status[0])
        fall_ps = $time;
    end while (fall_ps == 0 && fabric_cycle - start_cycle < 4000);
    if (fall_ps == 0) begin
      fail($sformatf("%s: switch of pipe %0d still in progress after 4000 cycles", label, pipe));
      return;
    end
    $display("%s: packet's last word at %0d ns, clock left its rate at %0d ns, switching read low at %0d ns", label,
             packet.delivered_ps / 1000, clock_moved_ps[pipe] / 1000, fall_ps / 1000);
    if (!packet.delivered || packet.delivered_ps > fall_ps)
      fail($sformatf("%s: PIPE_STATUS.switching of pipe %0d fell before granted packet %s left", label, pipe,
                     describe(packet)));
    else if (clock_moved_ps[pipe] != 0 && clock_moved_ps[pipe] < packet.delivered_ps)
      fail($sformatf("%s: pipe%0d_clk_out left its rate at %0d ps, before the last word of granted packet %s at %0d ps",
                     label, pipe, clock_moved_ps[pipe], describe(packet), packet.delivered_ps));
    wait_switch(pipe, rate, 100);
  endtask

  // Write pipe 0's rate while a packet granted to it still waits in its source. Source 1 holds the
  // pipe side of pipe 5 inside a long packet on one line, so source 0's 17-beat packet on the other
  // line gets exactly FIFO_DEPTH entries and waits with one beat left. That lets the allocator grant
  // source 0's next packet, for pipe 0, before the write.
  task automatic test_switch_granted();
    Packet blocker;
    Packet stalled;
    Packet granted;
    logic [31:0] status;
    $display("rate: switch of idle pipe 0 with a granted packet stalled in its source");
    drain("before the switch behind a granted packet");
    ready_percent[0] = 100;
    ready_percent[5] = 0;
    blocker = make_packet(1, 5, 1024, 1'b0, 0, 0);
    send_queue[1].push_back(blocker);
    wait_sent(blocker, 1000);
    wait_cycles(20);
    stalled = make_packet(0, 5, 32 * DEPTH + 8, 1'b0, 0, 0);
    granted = make_packet(0, 0, 256, 1'b0, 0, 0);
    send_queue[0].push_back(stalled);
    send_queue[0].push_back(granted);
    wait_sent(granted, 1000);
    wait_cycles(40);
    request_rate(0, 1'b1);

    // The switch waits while the granted packet is held in its source
    for (int poll = 0; poll < 6; poll++) begin
      wait_cycles(30);
      ahb_read(reg_pipe(0, PIPE_STATUS), status);
      if (!status[0]) begin
        fail("pipe 0: rate switch completed while a packet granted to it waited in its source");
        break;
      end
    end
    if (granted.delivered)
      fail($sformatf("packet %s left while source 0 was stalled on pipe 5", describe(granted)));
    $display("rate: pipe 0 still switching at cycle %0d, releasing pipe 5", fabric_cycle);
    ready_percent[5] = 100;
    follow_switch(0, 1'b1, granted, "switch behind a stalled granted packet");
    drain("switch behind a stalled granted packet");

    // Write the rate around the grant of a packet that nothing holds back. Issued in the cycle after the
    // first beat, the write takes effect at the end of c4, the cycle in which the plan's cycle table grants
    // the packet, so the grant comes first and its line turns busy during the four cycles of the switch's
    // wait. Issued later, the write takes effect after the grant.
    for (int delay = 0; delay <= 3; delay++) begin
      bit rate = !pipe_rate[0];
      granted = make_packet(0, 0, 256, 1'b0, 0, 0);
      send_queue[0].push_back(granted);
      wait (granted.accepted);
      wait_cycles(delay);
      request_rate(0, rate);
      follow_switch(0, rate, granted, $sformatf("rate write %0d cycles after the first beat", delay));
      drain("switch just after a grant");
    end
  endtask

  // Judge the clocks in scan mode with scan_en low: the pass-through register follows scan_clk and
  // not fab_clk, and every pipe root takes the partition's fabric clock input, which is scan_clk.
  // The run ends in scan mode, since the mode is static in silicon.
  task automatic test_scan_clocks();
    $display("scan mode: fabric tree and pipe roots on scan_clk");
    checks_armed = 1'b0;

    // Switch while scan_clk and fab_clk are both low
    @(negedge scan_clk);
    @(negedge fab_clk);
    #100;
    scan_mode = 1'b1;
    scan_en = 1'b0;
    scan_check = 1'b1;
    wait (scan_edges == 1);
    repeat (40) begin
      @(posedge fab_clk);
      #200;
      judge_scan_clocks();
      @(negedge fab_clk);
      #200;
      judge_scan_clocks();
    end
    scan_check = 1'b0;
    $display("scan mode: judged over %0d scan_clk edges", scan_edges);
  endtask

  function automatic void judge_scan_clocks();
    if (tm_out_valid !== scan_expected_valid)
      fail_once("scan valid", $sformatf("scan mode: tm_out_valid %b, expected %b from the last scan_clk edge",
                                        tm_out_valid, scan_expected_valid));
    if (scan_data_known && tm_out_data !== scan_expected_data)
      fail_once("scan data", "scan mode: tm_out_data is not the last valid tm_in_data at a scan_clk edge");
    for (int pipe = 0; pipe < PIPES; pipe++)
      if (pipe_clk_out[pipe] !== scan_clk)
        fail_once($sformatf("scan clock %0d", pipe), $sformatf("scan mode: pipe%0d_clk_out %b while scan_clk is %b",
                                                               pipe, pipe_clk_out[pipe], scan_clk));
  endfunction

  // Fabric reset alone in mid-traffic
  task automatic test_fabric_reset();
    logic [31:0] first_data;
    bit first_error;
    int first_waits;
    int lowest;
    int target_pipe;
    int held_pipe;
    int errors_before;
    int held_errors_before;
    longint start_cycle;
    program_session(2, 1'b1, 16, 0);
    for (int pipe = 0; pipe < PIPES; pipe++)
      ready_percent[pipe] = 100;
    for (int source = 0; source < SOURCES; source++) begin
      set_stream(source, 8'hFF, LENGTH_SHORT_LONG, 0, 0, -1);
      set_stream_mirror(source, (source == 1) ? 20 : 0, 2, 2);
    end
    wait_delivered_per_stream(2, 8'hFF, 30000);

    // Hold a long packet on pipe 0's bus, which is then not ready, so that its word and the one behind
    // it wait at the output through the reset
    held_pipe = -1;
    start_cycle = fabric_cycle;
    while (held_pipe < 0 && fabric_cycle - start_cycle < 5000) begin
      @(negedge fab_clk);
      if (in_packet[0] && words_to_come(0) >= 12)
        held_pipe = 0;
    end
    if (held_pipe < 0) begin
      fail("no long packet found in progress on pipe 0 to hold through the fabric reset");
    end else begin
      ready_percent[held_pipe] = 0;
      $display("pipe 0 not ready from cycle %0d with a long packet in progress", fabric_cycle);
      wait_cycles(4);
    end
    held_errors_before = held_pipe < 0 ? 0 : pipe_error_packets[held_pipe];

    // Reset while a long packet is early on another pipe bus
    target_pipe = -1;
    start_cycle = fabric_cycle;
    while (target_pipe < 0 && fabric_cycle - start_cycle < 5000) begin
      @(negedge fab_clk);
      for (int pipe = 0; pipe < PIPES; pipe++)
        if (target_pipe < 0 && pipe != held_pipe && in_packet[pipe] && words_to_come(pipe) >= 12)
          target_pipe = pipe;
    end
    if (target_pipe < 0)
      fail("no long packet found in progress for the fabric reset");
    errors_before = target_pipe < 0 ? 0 : pipe_error_packets[target_pipe];
    stop_streams();
    for (int source = 0; source < SOURCES; source++)
      send_queue[source].delete();
    access_in_reset(1'b0, REG_ID, 32'd0, 12, first_data, first_error, first_waits);
    if (first_data !== ID_VALUE || first_error || first_waits != 1)
      fail($sformatf("first access after the fabric reset: data 0x%08x, error %b, %0d wait states", first_data,
                     first_error, first_waits));
    if (target_pipe >= 0 && pipe_error_packets[target_pipe] != errors_before + 1)
      fail($sformatf("pipe %0d: packet in progress did not end with bus_error at the fabric reset", target_pipe));

    // Release the held bus, whose packet must still end with bus_error
    if (held_pipe >= 0) begin
      wait_cycles(20);
      ready_percent[held_pipe] = 100;
      wait_cycles(20);
      if (pipe_error_packets[held_pipe] != held_errors_before + 1)
        fail($sformatf("pipe %0d: packet held by backpressure did not end with bus_error after the fabric reset",
                       held_pipe));
    end

    // Registers are back at their reset values and the sessions are invalid
    check_register(REG_CTRL, 32'h1, "CTRL after the fabric reset");
    check_register(REG_UNDERRUN, 32'd512, "UNDERRUN after the fabric reset");
    check_register(REG_FLAGS, 32'h0, "FLAGS after the fabric reset");
    check_session_invalid(2, "session 2 still valid after the fabric reset");
    drain("fabric reset");
    check_counters(1'b0);

    // Copies of a session cleared by the reset are dropped and counted
    for (int count = 0; count < 3; count++)
      send_queue[1].push_back(make_packet(1, count, 100, 1'b1, 2, 0));
    drain("copies of a cleared session");
    if (session_drops[1] != 3)
      fail($sformatf("%0d copies of the cleared session written off, expected 3", session_drops[1]));

    // Credits are whole again: full rate on two pipes, then random traffic in order
    start_workload(8'h01, 8'h80);
    measure_rate(8'h81, 600, "after the fabric reset", lowest);
    if (lowest < 95)
      fail($sformatf("word rate %0d%% after the fabric reset is below 95%%", lowest));
    start_random_streams(300, 30);
    drain("traffic after the fabric reset");
    check_counters(1'b0);
    test_reset_closes_ports();
  endtask

  function automatic void check_ports_closed(int offset_ps, string moment);
    if (src_tready !== '0)
      fail($sformatf("TREADY %b high %s, after fab_rst_n fell %0d ps into the cycle", src_tready, moment, offset_ps));
    if (ahb_hreadyout !== 1'b0)
      fail($sformatf("ahb_hreadyout high %s, after fab_rst_n fell %0d ps into the cycle", moment, offset_ps));
    if (tm_out_valid !== 1'b0)
      fail($sformatf("tm_out_valid high %s, after fab_rst_n fell %0d ps into the cycle", moment, offset_ps));
  endfunction

  // Pull fab_rst_n low at points across an idle fabric cycle in which TREADY, ahb_hreadyout and tm_out_valid are
  // high. All three must fall with the pin, so that the next edge completes no transfer. Where the pin falls
  // ahead of the falling edge, a register write is in its address phase, and it must then be taken in the
  // first ready cycle after the reset.
  task automatic test_reset_closes_ports();
    int offsets [6] = '{150, 300, 450, 650, 800, 950};
    longint period_ps = clock_period_fs[0] / 1000;
    longint start_cycle;
    bit ready;
    bit with_write;
    $display("fabric reset: ports close as the pin falls");
    foreach (offsets[index]) begin
      with_write = (offsets[index] < period_ps / 2 - 50);

      // Find a cycle in which all three will be high
      start_cycle = fabric_cycle;
      do begin
        @(posedge fab_clk);
        #2;
        ready = (src_tready === '1 && ahb_hreadyout === 1'b1 && tm_in_valid === 1'b1 && !ahb_busy);
      end while (!ready && fabric_cycle - start_cycle < 200);
      if (with_write)
        fork
          ahb_write(REG_UNDERRUN, 32'(100 + index));
        join_none
      @(posedge fab_clk);
      #(offsets[index]);
      if (!(src_tready === '1 && ahb_hreadyout === 1'b1 && tm_out_valid === 1'b1))
        fail($sformatf("TREADY %b, ahb_hreadyout %b, tm_out_valid %b before the reset, not all high", src_tready,
                       ahb_hreadyout, tm_out_valid));

      // Check at once and just ahead of the next rising edge
      mark_fabric_reset();
      fab_rst_n = 1'b0;
      #1;
      check_ports_closed(offsets[index], "as the pin falls");
      #(period_ps - offsets[index] - 2);
      check_ports_closed(offsets[index], "at the next rising edge");
      wait_cycles(3);
      #300;
      fab_rst_n = 1'b1;
      fabric_reset_active = 1'b0;
      fabric_drop_until = fabric_cycle + 150;
      if (with_write)
        check_register(REG_UNDERRUN, 32'(100 + index), "UNDERRUN written in its address phase as the reset began");
      wait_cycles(10);
    end
    ahb_write(REG_UNDERRUN, 32'd512);
    send_lone(0, 1, 64, 1'b0, 0);
  endtask

  // Pipe reset alone in mid-traffic, counter reads of a pipe in reset, a switch across a reset
  task automatic test_pipe_reset();
    logic [31:0] value;
    longint words_before [PIPES];
    longint beats_before [SOURCES];
    int losses_before;
    int lowest;
    longint start_cycle;
    for (int pipe = 0; pipe < PIPES; pipe++)
      ready_percent[pipe] = 100;
    start_random_streams(600, -1);
    wait_delivered_per_stream(2, 8'hFF, 30000);

    // Reset pipe 3 while a packet is on its bus
    start_cycle = fabric_cycle;
    while (!in_packet[3] && fabric_cycle - start_cycle < 5000)
      @(negedge fab_clk);
    if (!in_packet[3])
      fail("no packet in progress on pipe 3 for its reset");
    words_before = pipe_words;
    beats_before = accepted_beats;
    losses_before = reset_losses[3];
    pipe_reset_begin(3);
    wait_cycles(100);
    ahb_read(reg_pipe(3, PIPE_STATUS), value);
    if (!value[2])
      fail("PIPE_STATUS of pipe 3 does not show the pipe in reset");
    ahb_read(REG_STATUS, value);
    if (!value[11])
      fail("STATUS does not show pipe 3 in reset");
    wait_cycles(200);
    for (int pipe = 0; pipe < PIPES; pipe++)
      if (pipe != 3 && pipe_words[pipe] - words_before[pipe] < 10)
        fail($sformatf("pipe %0d carried %0d words while pipe 3 was in reset", pipe, pipe_words[pipe] - words_before[pipe]));
    for (int source = 0; source < SOURCES; source++)
      if (accepted_beats[source] - beats_before[source] < 100)
        fail($sformatf("source %0d took %0d beats while pipe 3 was in reset", source,
                       accepted_beats[source] - beats_before[source]));
    @(posedge fab_clk);
    #100;
    pipe_reset_end(3);
    ahb_read(reg_pipe(3, PIPE_SENT), value);
    drain("pipe 3 reset");
    ahb_read(reg_pipe(3, PIPE_DROPPED), value);
    $display("pipe 3 reset: %0d packets lost, %0d counted as dropped", reset_losses[3] - losses_before, value);
    if (int'(value) > reset_losses[3] - losses_before || reset_losses[3] - losses_before > int'(value) + 2 * DEPTH + 4)
      fail($sformatf("pipe 3 lost %0d packets in its reset but counts %0d dropped", reset_losses[3] - losses_before, value));
    check_counters(1'b0);

    // Credits are whole again
    start_workload(8'h08, 8'h10);
    measure_rate(8'h18, 600, "after the pipe 3 reset", lowest);
    if (lowest < 95)
      fail($sformatf("word rate %0d%% after the pipe reset is below 95%%", lowest));
    drain("full rate after the pipe reset");

    // Read the counters of pipe 5 held in reset with its clocks stopped
    start_random_streams(200, -1);
    wait_cycles(200);
    pipe_reset_begin(5);
    wait_cycles(20);
    clock_running[fast_index(5)] = 1'b0;
    clock_running[slow_index(5)] = 1'b0;
    rate_known[5] = 1'b0;
    wait_cycles(20);
    ahb_read(reg_pipe(5, PIPE_SENT), value);
    ahb_read(reg_pipe(5, PIPE_DROPPED), value);
    ahb_read(reg_pipe(5, PIPE_TRUNCATED), value);
    ahb_read(reg_pipe(5, PIPE_ERRORS), value);
    ahb_read(reg_pipe(5, PIPE_STATUS), value);
    if (!value[2])
      fail("PIPE_STATUS of pipe 5 does not show the pipe in reset with its clocks stopped");
    wait_cycles(100);
    clock_running[fast_index(5)] = 1'b1;
    clock_running[slow_index(5)] = 1'b1;
    wait_cycles(20);
    @(posedge fab_clk);
    #100;
    pipe_reset_end(5);
    ahb_read(reg_pipe(5, PIPE_SENT), value);
    wait_cycles(20);
    rate_known[5] = 1'b1;
    wait_cycles(150);

    // Reset pipe 2 again while its link is opening after a first reset
    for (int delay = 2; delay <= 8; delay += 3) begin
      pipe_reset_begin(2);
      wait_cycles(40);
      pipe_reset_end(2);
      wait_cycles(delay);
      pipe_reset_begin(2);
      wait_cycles(40);
      pipe_reset_end(2);
      wait_cycles(100);
    end
    wait_cycles(100);

    // A switch requested while the pipe is in reset waits for it and then completes
    pipe_reset_begin(6);
    request_rate(6, 1'b1);
    wait_cycles(200);
    ahb_read(reg_pipe(6, PIPE_STATUS), value);
    if (!value[0])
      fail("pipe 6 switch requested in reset does not wait for the reset");
    @(posedge fab_clk);
    #100;
    pipe_reset_end(6);
    wait_switch(6, 1'b1, 4000);
    wait_cycles(150);
    switch_rate(6, 1'b0);
    drain("pipe resets");
    check_counters(1'b0);
    test_reset_without_credits();
    test_reset_with_clocks_stopped();
  endtask

  // Stop both clocks of pipe 4 low and reset it ten cycles later, while every source sends about 30% of its
  // packets to pipe 4 and the rest to the other pipes. Without a pipe clock edge the link must still close, so
  // the sources and the other pipes carry on, and the packets for pipe 4 are dropped and counted.
  task automatic test_reset_with_clocks_stopped();
    int stopped_pipe = 4;
    int window = 1000;
    logic [31:0] value;
    longint words_before [PIPES];
    longint beats_before [SOURCES];
    longint start_cycle;
    int dropped_before;
    int marked_before;
    int marked;
    int unmarked;
    int counted;
    $display("pipe reset: pipe %0d reset with its clocks stopped under traffic", stopped_pipe);
    for (int pipe = 0; pipe < PIPES; pipe++)
      ready_percent[pipe] = 100;
    for (int source = 0; source < SOURCES; source++) begin
      set_stream(source, 8'hFF & ~(8'h1 << stopped_pipe), LENGTH_RANGE, 1, 400, -1);
      set_stream_focus(source, stopped_pipe, 30);
    end
    wait_cycles(300);
    ahb_read(reg_pipe(stopped_pipe, PIPE_DROPPED), value);
    dropped_before = int'(value);

    // Stop the clocks, then reset the pipe
    clock_running[fast_index(stopped_pipe)] = 1'b0;
    clock_running[slow_index(stopped_pipe)] = 1'b0;
    rate_known[stopped_pipe] = 1'b0;
    wait_cycles(10);
    @(posedge fab_clk);
    #100;
    pipe_reset_begin(stopped_pipe);

    // Packets that the sources start once the link has had time to close must be dropped
    wait_cycles(8);
    dropping_pipes[stopped_pipe] = 1'b1;
    marked_before = expected_pipe_drops[stopped_pipe];
    words_before = pipe_words;
    beats_before = accepted_beats;
    wait_cycles(window);
    ahb_read(REG_STATUS, value);
    if (!value[8 + stopped_pipe])
      fail($sformatf("STATUS 0x%08x does not show pipe %0d in reset with its clocks stopped", value, stopped_pipe));
    for (int source = 0; source < SOURCES; source++) begin
      $display("pipe reset: source %0d took %0d beats in %0d cycles with pipe %0d stopped in reset", source,
               accepted_beats[source] - beats_before[source], window, stopped_pipe);
      if (accepted_beats[source] - beats_before[source] < window / 2)
        fail($sformatf("source %0d took %0d beats in %0d cycles while pipe %0d was in reset with its clocks stopped",
                       source, accepted_beats[source] - beats_before[source], window, stopped_pipe));
    end
    for (int pipe = 0; pipe < PIPES; pipe++)
      if (pipe != stopped_pipe && pipe_words[pipe] - words_before[pipe] < window / 20)
        fail($sformatf("pipe %0d carried %0d words in %0d cycles while pipe %0d was in reset with its clocks stopped",
                       pipe, pipe_words[pipe] - words_before[pipe], window, stopped_pipe));

    // Let the sources finish, then count the drops with the clocks still stopped. Every marked packet is
    // dropped, and so can be any unmarked one for pipe 4 that has not left.
    stop_streams();
    start_cycle = fabric_cycle;
    while (!sources_idle() && fabric_cycle - start_cycle < 2000)
      @(posedge fab_clk);
    if (!sources_idle())
      fail($sformatf("sources still busy 2000 cycles after their streams stopped, pipe %0d in reset with its clocks stopped",
                     stopped_pipe));
    wait_cycles(300);
    ahb_read(reg_pipe(stopped_pipe, PIPE_DROPPED), value);
    counted = int'(value) - dropped_before;
    marked = expected_pipe_drops[stopped_pipe] - marked_before;
    unmarked = 0;
    for (int source = 0; source < SOURCES; source++)
      unmarked += expected_queue[source][stopped_pipe].size();
    $display("pipe reset: pipe %0d counts %0d drops, %0d packets sent after the link closed and %0d before", stopped_pipe,
             counted, marked, unmarked);
    if (counted < marked || counted > marked + unmarked)
      fail($sformatf("pipe %0d counts %0d drops with its clocks stopped, expected %0d to %0d", stopped_pipe, counted,
                     marked, marked + unmarked));
    dropping_pipes[stopped_pipe] = 1'b0;

    // Restart the clocks and release the reset
    clock_running[fast_index(stopped_pipe)] = 1'b1;
    clock_running[slow_index(stopped_pipe)] = 1'b1;
    wait_cycles(100);
    @(posedge fab_clk);
    #100;
    pipe_reset_end(stopped_pipe);
    wait_cycles(20);
    rate_known[stopped_pipe] = 1'b1;
    drain("pipe reset with its clocks stopped");
    check_counters(1'b0);
  endtask

  // Reset pipe 0 alone for 20 cycles while source 0's line to it has spent every credit on a
  // 1,024-byte packet that the bus does not take, with source 0's packets to the other pipes queued
  // behind it. Source 1's packet fills the other line, from which the pipe side has read nothing, so the
  // drain returns a whole FIFO of credits on each line.
  task automatic test_reset_without_credits();
    Packet cut;
    Packet other_line;
    Packet behind [PIPES];
    Packet later [SOURCES][3];
    int lowest;
    $display("pipe reset: pipe 0 reset with its line out of credits");
    ready_percent[0] = 0;
    cut = make_packet(0, 0, 1024, 1'b0, 0, 0);
    send_queue[0].push_back(cut);
    for (int pipe = 1; pipe < PIPES; pipe++) begin
      behind[pipe] = make_packet(0, pipe, 128, 1'b0, 0, 0);
      send_queue[0].push_back(behind[pipe]);
    end
    wait_sent(cut, 1000);
    other_line = make_packet(1, 0, 1024, 1'b0, 0, 0);
    send_queue[1].push_back(other_line);
    wait_sent(other_line, 1000);
    wait_cycles(100);

    // A source sends one packet at a time, so nothing behind the stalled packet has left
    for (int pipe = 1; pipe < PIPES; pipe++)
      if (behind[pipe].delivered)
        fail($sformatf("packet %s left while source 0 had no credit on pipe 0", describe(behind[pipe])));
    pipe_reset_begin(0);
    wait_cycles(20);
    @(posedge fab_clk);
    #100;
    pipe_reset_end(0);
    ready_percent[0] = 100;

    // Source 0 goes on at once: the rest of the cut packet is discarded and the packets behind it leave
    for (int pipe = 1; pipe < PIPES; pipe++)
      wait_delivered(behind[pipe], 600);
    $display("pipe reset: source 0 delivered its packets to pipes 1 to 7 by cycle %0d", fabric_cycle);

    // Packets sent once the link is open arrive whole and in order
    wait_cycles(150);
    for (int source = 0; source < SOURCES; source++) begin
      for (int index = 0; index < 3; index++) begin
        later[source][index] = make_packet(source, 0, $urandom_range(16, 300), 1'b0, 0, 0);
        send_queue[source].push_back(later[source][index]);
      end
    end
    for (int source = 0; source < SOURCES; source++)
      for (int index = 0; index < 3; index++)
        wait_delivered(later[source][index], 1500);
    $display("pipe reset: every source delivered 3 packets to pipe 0 after its reset, cycle %0d", fabric_cycle);

    // Every credit is back: full rate on pipe 0, and a switch that waits for full credits completes
    set_stream(0, 8'h01, LENGTH_WORKLOAD, 0, 0, -1);
    set_stream(1, 8'h01, LENGTH_WORKLOAD, 0, 0, -1);
    measure_rate(8'h01, 600, "after the pipe 0 reset without credits", lowest);
    if (lowest < 95)
      fail($sformatf("word rate %0d%% after the pipe 0 reset without credits is below 95%%", lowest));
    drain("pipe 0 reset without credits");
    switch_rate(0, 1'b1);
    switch_rate(0, 1'b0);
    check_counters(1'b0);
  endtask

  // Stream packets of five beats and of one beat from two sources into disabled pipe 7. Each line carries its
  // source's packets, one every five and one every four cycles, so both lines drop a first beat in the same
  // cycle now and then.
  task automatic test_drops_on_both_lines();
    Packet packet;
    int drops_before = expected_pipe_drops[7];
    $display("registers: drops on both lines of a disabled pipe");
    ahb_write(reg_pipe(7, PIPE_CTRL), 32'h0);
    for (int count = 0; count < 10; count++) begin
      packet = make_packet(2, 7, 80, 1'b0, 0, 0);
      packet.drop_expected = 1'b1;
      send_queue[2].push_back(packet);
      packet = make_packet(3, 7, 16, 1'b0, 0, 0);
      packet.drop_expected = 1'b1;
      send_queue[3].push_back(packet);
    end
    drain("drops on both lines");
    check_register(reg_pipe(7, PIPE_DROPPED), 32'(expected_pipe_drops[7]),
                   $sformatf("PIPE_DROPPED of pipe 7 after %0d drops on its two lines",
                             expected_pipe_drops[7] - drops_before));
    ahb_write(reg_pipe(7, PIPE_CTRL), 32'h1);
  endtask

  // Let the pipe side of pipe 6 find two order records and the second packet's entry at one edge, the first
  // record for line 1 and the second for line 0. A packet dropped on line 0 of the disabled pipe holds that
  // line, source 1's packet takes line 1 and pauses after its first entry, and source 2's one-beat packet
  // waits for line 0. The pipe clock stops while both arrive, so that its synchronizers take them in
  // together, as a slower pipe clock can. Each pointer moves by at most two codes meanwhile, which the
  // FIFO assertions allow.
  task automatic test_records_at_one_edge();
    Packet dropped;
    Packet first;
    Packet second;
    $display("registers: two order records at one pipe edge, line 1 first");
    ahb_write(reg_pipe(6, PIPE_CTRL), 32'h0);
    dropped = make_packet(0, 6, 1024, 1'b0, 0, 0);
    dropped.drop_expected = 1'b1;
    send_queue[0].push_back(dropped);
    wait (dropped.accepted);
    wait_cycles(12);
    ahb_write(reg_pipe(6, PIPE_CTRL), 32'h1);
    wait_cycles(8);
    clock_running[fast_index(6)] = 1'b0;
    rate_known[6] = 1'b0;
    first = make_packet(1, 6, 64, 1'b0, 0, 3);
    first.stall_beat = 2;
    first.stall_cycles = 150;
    second = make_packet(2, 6, 16, 1'b0, 0, 0);
    send_queue[1].push_back(first);
    send_queue[2].push_back(second);
    wait_sent(dropped, 1000);
    wait_sent(second, 1000);
    wait_cycles(30);
    clock_running[fast_index(6)] = 1'b1;
    wait_delivered(first, 400);
    wait_delivered(second, 400);
    wait_cycles(4);
    rate_known[6] = 1'b1;
    drain("two order records at one edge");
  endtask

  // Register file
  task automatic test_registers();
    logic [31:0] unused;
    bit error;
    int waits;
    logic [15:0] unmapped [12] = '{16'h014, 16'h018, 16'h01C, 16'h070, 16'h07C, 16'h0FC, 16'h118, 16'h11C,
                                    16'h1F8, 16'h200, 16'h400, 16'hFFFC};
    Packet packet;
    Packet first;
    Packet second;
    Packet low;
    Packet high;
    Packet stalled [SOURCES];
    longint words_before [PIPES];
    int disabled_pipes [3] = '{0, 6, 7};
    int drop_counts [3] = '{3, 5, 2};
    int underrun_pipes [SOURCES] = '{0, 1, 4, 2};
    longint gap_ps;

    // Reset values
    $display("registers: reset values");
    check_register(REG_ID, ID_VALUE, "ID");
    check_register(REG_CTRL, 32'h1, "CTRL");
    check_register(REG_UNDERRUN, 32'd512, "UNDERRUN");
    check_register(REG_STATUS, 32'h00FF0000, "STATUS");
    check_register(REG_FLAGS, 32'h0, "FLAGS");
    for (int source = 0; source < SOURCES; source++) begin
      check_register(reg_src_packets(source), 32'h0, "SRC_PACKETS");
      check_register(reg_src_session_drops(source), 32'h0, "SRC_SESSION_DROPS");
    end
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      check_register(reg_pipe(pipe, PIPE_CTRL), 32'h1, $sformatf("PIPE_CTRL of pipe %0d", pipe));
      check_register(reg_pipe(pipe, PIPE_STATUS), 32'h2, $sformatf("PIPE_STATUS of pipe %0d", pipe));
      check_register(reg_pipe(pipe, PIPE_SENT), 32'h0, "PIPE_SENT");
      check_register(reg_pipe(pipe, PIPE_DROPPED), 32'h0, "PIPE_DROPPED");
      check_register(reg_pipe(pipe, PIPE_TRUNCATED), 32'h0, "PIPE_TRUNCATED");
      check_register(reg_pipe(pipe, PIPE_ERRORS), 32'h0, "PIPE_ERRORS");
    end
    for (int session = 0; session < SESSIONS; session++)
      check_session_invalid(session, $sformatf("session %0d valid after reset", session));

    // Writable fields and reserved bits
    $display("registers: read and write");
    write_and_check(REG_CTRL, 32'hFFFF_FFFE, 32'h0, "CTRL");
    write_and_check(REG_CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL");
    write_and_check(REG_UNDERRUN, 32'hFFFF_1234, 32'h1234, "UNDERRUN");
    ahb_write(REG_UNDERRUN, 32'd512);
    for (int word = 0; word < 8; word++)
      ahb_write(reg_sess_template(word), 32'h1F2E_3D4C ^ (32'h0101_0101 * word));
    for (int word = 0; word < 8; word++)
      check_register(reg_sess_template(word), 32'h1F2E_3D4C ^ (32'h0101_0101 * word), "SESS_TEMPLATE");
    write_and_check(REG_SESS_STAGE, 32'hFFFF_FFFF, 32'h8020_3FFF, "SESS_STAGE with header length 63");
    write_and_check(REG_SESS_STAGE, 32'h0015_1234, 32'h0015_1234, "SESS_STAGE");
    write_and_check(REG_SESS_SELECT, 32'hFFFF_FFC5, 32'h05, "SESS_SELECT");
    write_and_check(reg_pipe(4, PIPE_CTRL), 32'hFFFF_FFFD, 32'h1, "PIPE_CTRL of pipe 4");
    check_register(reg_pipe(4, PIPE_STATUS), 32'h2, "PIPE_STATUS of pipe 4 after writing its current rate");

    // Read-only registers ignore writes
    write_and_check(REG_ID, 32'h0, ID_VALUE, "ID after a write");
    write_and_check(REG_STATUS, 32'hFFFF_FFFF, 32'h00FF0000, "STATUS after a write");
    write_and_check(reg_pipe(2, PIPE_STATUS), 32'hFFFF_FFFF, 32'h2, "PIPE_STATUS after a write");
    write_and_check(reg_pipe(1, PIPE_SENT), 32'h55, 32'h0, "PIPE_SENT after a write");
    write_and_check(reg_src_packets(2), 32'h55, 32'h0, "SRC_PACKETS after a write");

    // Transfers other than words get the ERROR response and change nothing
    $display("registers: error responses");
    expect_error(1'b1, REG_CTRL, SIZE_BYTE, 32'h0, "byte write to CTRL");
    expect_error(1'b1, REG_UNDERRUN, SIZE_HALF, 32'h77, "halfword write to UNDERRUN");
    expect_error(1'b0, REG_ID, SIZE_BYTE, 32'h0, "byte read of ID");
    expect_error(1'b0, REG_ID, SIZE_DOUBLE, 32'h0, "doubleword read of ID");
    expect_error(1'b1, REG_SESS_COMMIT, SIZE_BYTE, 32'h5, "byte write to SESS_COMMIT");
    check_register(REG_CTRL, 32'h1, "CTRL after a byte write");
    check_register(REG_UNDERRUN, 32'd512, "UNDERRUN after a halfword write");
    check_session_invalid(5, "byte write to SESS_COMMIT committed session 5");

    // Unmapped addresses read 0 and ignore writes
    $display("registers: unmapped addresses");
    foreach (unmapped[index]) begin
      write_and_check(unmapped[index], 32'hFFFF_FFFF, 32'h0, "unmapped address");
    end
    check_register(REG_CTRL, 32'h1, "CTRL after unmapped writes");
    check_register(REG_UNDERRUN, 32'd512, "UNDERRUN after unmapped writes");
    check_register(REG_FLAGS, 32'h0, "FLAGS after unmapped writes");
    for (int pipe = 0; pipe < PIPES; pipe++)
      check_register(reg_pipe(pipe, PIPE_CTRL), 32'h1, "PIPE_CTRL after unmapped writes");

    // Transfers that are not selected or not NONSEQ do nothing
    @(posedge fab_clk);
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = TRANS_NONSEQ;
    ahb_haddr = REG_CTRL;
    ahb_hwrite = 1'b1;
    @(posedge fab_clk);
    #1;
    ahb_hsel = 1'b1;
    ahb_htrans = TRANS_IDLE;
    ahb_hwdata = 32'h0;
    @(posedge fab_clk);
    #1;
    ahb_htrans = TRANS_BUSY;
    @(posedge fab_clk);
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = TRANS_IDLE;
    @(posedge fab_clk);
    check_register(REG_CTRL, 32'h1, "CTRL after idle and unselected transfers");

    // Session commit and table entry
    $display("registers: session table");
    program_session(9, 1'b1, 20, 100);
    ahb_write(REG_SESS_SELECT, 32'd9);
    check_register(REG_SESS_ENTRY, 32'h8014_0064, "SESS_ENTRY of session 9");
    program_session(10, 1'b1, 45, 0);
    ahb_write(REG_SESS_SELECT, 32'd10);
    check_register(REG_SESS_ENTRY, 32'h8020_0000, "SESS_ENTRY of session 10 with header length 45");
    if (commits_with_wait != 0)
      fail("a session commit without traffic took more than two wait states");
    send_lone(1, 3, 300, 1'b1, 9);
    send_lone(3, 4, 20, 1'b1, 10);

    // Source enable holds every TREADY low, from a few cycles after the write that clears it
    $display("registers: source enable");
    ahb_write(REG_CTRL, 32'h0);
    packet = make_packet(0, 1, 100, 1'b0, 0, 0);
    send_queue[0].push_back(packet);
    for (int cycle = 0; cycle < 60; cycle++) begin
      @(negedge fab_clk);
      if (cycle >= 3 && src_tready !== '0)
        fail($sformatf("TREADY %b high %0d cycles after CTRL.src_enable was written 0", src_tready, cycle));
    end
    if (packet.accepted)
      fail("a beat was accepted while CTRL.src_enable was 0");
    ahb_write(REG_CTRL, 32'h1);
    wait_delivered(packet, 2000);

    // A disabled pipe drops whole packets and counts them
    $display("registers: pipe enable");
    words_before = pipe_words;
    foreach (disabled_pipes[index])
      ahb_write(reg_pipe(disabled_pipes[index], PIPE_CTRL), 32'h0);
    foreach (disabled_pipes[index]) begin
      for (int count = 0; count < drop_counts[index]; count++) begin
        packet = make_packet(index % 2, disabled_pipes[index], 40 + 50 * count, 1'b0, 0, 0);
        packet.drop_expected = 1'b1;
        send_queue[index % 2].push_back(packet);
      end
    end
    drain("disabled pipes");
    foreach (disabled_pipes[index]) begin
      int pipe = disabled_pipes[index];
      if (pipe_words[pipe] != words_before[pipe])
        fail($sformatf("disabled pipe %0d carried words", pipe));
      check_register(reg_pipe(pipe, PIPE_DROPPED), 32'(drop_counts[index]),
                     $sformatf("PIPE_DROPPED of disabled pipe %0d", pipe));
      ahb_write(reg_pipe(pipe, PIPE_CTRL), 32'h1);
    end
    foreach (disabled_pipes[index])
      for (int count = 0; count < 3; count++)
        send_queue[1].push_back(make_packet(1, disabled_pipes[index], 70, 1'b0, 0, 0));
    drain("enabled pipes");
    test_drops_on_both_lines();
    test_records_at_one_edge();

    // Underrun time-out of a cut-through packet on every source. Pipe 0 stays not ready until its
    // errored packet has left the port, so the errored last word waits behind the first on the bus.
    $display("registers: underrun");
    ahb_write(REG_UNDERRUN, 32'd24);
    ready_percent[0] = 0;
    for (int source = 0; source < SOURCES; source++) begin
      stalled[source] = make_packet(source, underrun_pipes[source], 256, 1'b0, 0, 0);
      stalled[source].stall_beat = (source == 0) ? 2 : 6;
      stalled[source].stall_cycles = 60;
      stalled[source].may_error = 1'b1;
      send_queue[source].push_back(stalled[source]);
    end
    wait_sent(stalled[0], 1000);
    wait_cycles(20);
    ready_percent[0] = 100;
    drain("underrun");
    foreach (stalled[source]) begin
      if (!stalled[source].delivered || !stalled[source].delivered_error)
        fail($sformatf("packet %s stalled past UNDERRUN.cycles did not end with bus_error", describe(stalled[source])));
      if (stalled[source].last_accept_cycle - stalled[source].first_accept_cycle > 16 + 60 + 4)
        fail($sformatf("source %0d did not take the rest of an underrun packet at full rate", source));
    end
    check_register(REG_FLAGS, 32'hF00, "FLAGS after an underrun of every source");
    packet = make_packet(3, 2, 256, 1'b0, 0, 0);
    packet.stall_beat = 6;
    packet.stall_cycles = 10;
    send_queue[3].push_back(packet);
    drain("short stall");
    ahb_write(REG_UNDERRUN, 32'd0);
    packet = make_packet(2, 2, 256, 1'b0, 0, 0);
    packet.stall_beat = 6;
    packet.stall_cycles = 60;
    send_queue[2].push_back(packet);
    drain("stall with the time-out off");

    // A packet that finds line 0 of its pipe held by a stalled packet takes line 1 and waits in the
    // partition, so its words follow the last word of the stalled packet without a gap
    first = make_packet(0, 0, 256, 1'b0, 0, 0);
    first.stall_beat = 2;
    first.stall_cycles = 200;
    send_queue[0].push_back(first);
    wait (first.accepted);
    wait_cycles(20);
    second = make_packet(3, 0, 128, 1'b0, 0, 0);
    send_queue[3].push_back(second);
    wait_delivered(first, 1000);
    wait_delivered(second, 1000);
    gap_ps = second.delivered_ps - first.delivered_ps;
    $display("packet on line 1 ended %0d ps after the stalled packet on line 0", gap_ps);
    if (gap_ps > (4 + LINE_SWITCH_CYCLES) * clock_period_fs[fast_index(0)] / 1000)
      fail($sformatf("pipe 0: packet behind a stalled packet ended %0d ps after it, not within %0d pipe cycles",
                     gap_ps, 4 + LINE_SWITCH_CYCLES));
    drain("line 1 behind a stalled packet");
    check_register(REG_FLAGS, 32'hF00, "FLAGS without a further underrun");

    // Flags clear one by one where 1 is written
    $display("registers: flags");
    request_rate(2, 1'b1);
    wait_cycles(6);
    ahb_write(reg_pipe(2, PIPE_CTRL), 32'h1);
    wait_switch(2, 1'b1, 4000);
    check_register(REG_FLAGS, 32'hF04, "FLAGS with rate_ignored and underrun");
    write_and_check(REG_FLAGS, 32'h800, 32'h704, "FLAGS after clearing underrun of source 3");
    write_and_check(REG_FLAGS, 32'h104, 32'h600, "FLAGS after clearing rate_ignored and underrun of source 0");
    write_and_check(REG_FLAGS, 32'h600, 32'h000, "FLAGS after clearing every flag");
    switch_rate(2, 1'b0);

    // The higher class takes a freed line first
    $display("registers: class order");
    ready_percent[5] = 0;
    first = make_packet(0, 5, 512, 1'b0, 0, 0);
    second = make_packet(1, 5, 512, 1'b0, 0, 0);
    send_queue[0].push_back(first);
    send_queue[1].push_back(second);
    wait_sent(first, 1000);
    wait_sent(second, 1000);
    low = make_packet(2, 5, 64, 1'b0, 0, 0);
    send_queue[2].push_back(low);
    wait_sent(low, 1000);
    high = make_packet(3, 5, 64, 1'b0, 0, 3);
    send_queue[3].push_back(high);
    wait_sent(high, 1000);
    wait_cycles(50);
    ready_percent[5] = 100;
    wait_delivered(low, 3000);
    wait_delivered(high, 3000);
    if (high.delivered_ps > low.delivered_ps)
      fail("class 0 packet left pipe 5 before the class 3 packet that waited with it");
    drain("class order");
    check_counters(1'b1);
    test_packets_in_port();

    // A fabric reset returns every register to its reset value; a write goes in the first ready cycle
    $display("registers: fabric reset");
    ahb_write(REG_UNDERRUN, 32'd99);
    ahb_write(reg_pipe(3, PIPE_CTRL), 32'h0);
    ahb_write(REG_CTRL, 32'h0);
    access_in_reset(1'b1, REG_UNDERRUN, 32'd77, 8, unused, error, waits);
    if (error || waits != 1)
      fail($sformatf("first write after the fabric reset: error %b, %0d wait states", error, waits));
    check_register(REG_UNDERRUN, 32'd77, "UNDERRUN written in the first cycle after the reset");
    check_register(REG_CTRL, 32'h1, "CTRL after the fabric reset");
    check_register(reg_pipe(3, PIPE_CTRL), 32'h1, "PIPE_CTRL of pipe 3 after the fabric reset");
    check_register(REG_FLAGS, 32'h0, "FLAGS after the fabric reset");
    check_register(reg_src_packets(1), 32'h0, "SRC_PACKETS after the fabric reset");
    check_session_invalid(9, "session 9 valid after the fabric reset");
    send_lone(0, 3, 64, 1'b0, 0);
  endtask

  // Stop pipe 4 and fill it with a 600-byte packet from each other source, then send eight one-beat packets from
  // source 2. Its port stops taking them once its queue and its port registers are full, and SRC_PACKETS must
  // count every packet whose first beat it has accepted.
  task automatic test_packets_in_port();
    Packet waiting [8];
    longint beats_before;
    longint last_beats;
    longint start_cycle;
    int quiet;
    int taken;
    $display("registers: packets waiting in the port registers");
    ready_percent[4] = 0;
    for (int source = 0; source < SOURCES; source++)
      if (source != 2)
        send_queue[source].push_back(make_packet(source, 4, 600, 1'b0, 0, 0));
    wait_cycles(100);
    beats_before = accepted_beats[2];
    foreach (waiting[index]) begin
      waiting[index] = make_packet(2, 4, $urandom_range(1, 16), 1'b0, 0, 0);
      send_queue[2].push_back(waiting[index]);
    end

    // Wait until the port has taken no beat for 50 cycles, longer than a counter copy lags
    last_beats = beats_before;
    quiet = 0;
    start_cycle = fabric_cycle;
    while (quiet < 50 && fabric_cycle - start_cycle < 1000) begin
      @(posedge fab_clk);
      if (accepted_beats[2] != last_beats) begin
        last_beats = accepted_beats[2];
        quiet = 0;
      end else begin
        quiet++;
      end
    end
    taken = int'(accepted_beats[2] - beats_before);
    $display("registers: source 2 took %0d of 8 one-beat packets for stopped pipe 4", taken);
    if (taken == 0 || taken == 8)
      fail($sformatf("source 2 took %0d of 8 packets for stopped pipe 4, so no packet waits in its port", taken));
    for (int source = 0; source < SOURCES; source++)
      check_counter(reg_src_packets(source), source_packets[source], "SRC_PACKETS with pipe 4 stopped, source", source);
    ready_percent[4] = 100;
    drain("packets waiting in the port registers");
  endtask

  // Measure source 0's accepted beats over a window, in percent of its fabric cycles
  task automatic measure_accept(input int cycles, output int percent);
    longint beats_before = accepted_beats[0];
    longint start_cycle = fabric_cycle;
    wait_cycles(cycles);
    percent = int'(100 * (accepted_beats[0] - beats_before) / (fabric_cycle - start_cycle));
  endtask

  // Measure source 0 beside a count of packets of one length from source 2 to pipe 0, at one beat in ten
  task automatic measure_beside_slow(input int length, input int count, input int cycles, output int percent);
    set_stream(2, 8'h01, LENGTH_RANGE, length, length, count);
    stream_beat_gap[2] = 9;
    wait_cycles(300);
    measure_accept(cycles, percent);
    $display("source 0 took a beat in %0d%% of cycles beside %0d-byte packets at one beat in ten", percent, length);
  endtask

  // Design-review cases: a slow source beside a fast one, a fabric reset at reduced rate
  task automatic test_review();
    int percent;
    int alone;
    logic [31:0] value;
    Packet starved;
    Packet long_packet;

    // A CPU port at one beat in ten must not hold back the generator: compare the generator's
    // accepted rate with the slow source against its rate alone
    $display("review: slow source");
    for (int pipe = 0; pipe < PIPES; pipe++)
      ready_percent[pipe] = 100;
    set_stream(0, 8'hFF, LENGTH_RANGE, 64, 256, -1);
    wait_cycles(300);
    measure_accept(1000, alone);
    $display("source 0 took a beat in %0d%% of cycles alone", alone);

    // Packets that fit in the ring are stored whole and never hold a line
    measure_beside_slow(1000, 2, 900, percent);
    $display("FIGURE src0_accept_pct %0d", percent);
    if (percent < alone * 9 / 10)
      fail($sformatf("source 0 took beats in %0d%% of cycles beside a slow source, %0d%% alone", percent, alone));
    while (stream_left[2] != 0 || current_packet[2] != null)
      @(posedge fab_clk);

    // A 1500-byte packet fills the ring and then holds a line for its last 476 bytes, about 300
    // of its 940 cycles, so the generator may lose part of its rate to pipe 0. Require half of
    // its rate alone, which a slow packet holding the line from its first beat would not leave.
    measure_beside_slow(1500, 4, 3000, percent);
    $display("FIGURE src0_accept_long_pct %0d", percent);
    if (percent < alone / 2)
      fail($sformatf("source 0 took beats in %0d%% of cycles beside 1500-byte slow packets, %0d%% alone", percent,
                     alone));
    drain("slow source");

    // A CPU port that pauses after its grant. Source 2 sends two beats of a 256-byte packet to pipe 0
    // and then nothing for far longer than UNDERRUN.cycles, while source 0 sends a long packet on pipe
    // 0's other line and then packets to the other pipes. Until the time-out the pipe side of pipe 0
    // waits inside the starved packet, so source 0's long packet fills its line and holds source 0.
    $display("review: source paused after its grant");
    ahb_write(REG_UNDERRUN, 32'd64);
    starved = make_packet(2, 0, 256, 1'b0, 0, 0);
    starved.stall_beat = 2;
    starved.stall_cycles = 800;
    starved.may_error = 1'b1;
    send_queue[2].push_back(starved);
    wait (starved.accepted);
    wait_cycles(10);
    long_packet = make_packet(0, 0, 1024, 1'b0, 0, 0);
    send_queue[0].push_back(long_packet);
    set_stream(0, 8'hFE, LENGTH_RANGE, 64, 256, -1);
    wait_cycles(200);
    check_register(REG_FLAGS, 32'h400, "FLAGS after source 2 paused past UNDERRUN.cycles");

    // Source 0 takes beats at its full rate again while source 2 is still paused
    measure_accept(400, percent);
    $display("source 0 took a beat in %0d%% of cycles after the underrun of source 2, %0d%% alone", percent, alone);
    if (percent < alone * 9 / 10)
      fail($sformatf("source 0 took beats in %0d%% of cycles after the underrun of source 2, %0d%% alone", percent,
                     alone));
    wait_delivered(long_packet, 200);

    // Both lines of pipe 0 are free with every credit back, so a switch completes while source 2 is paused
    request_rate(0, 1'b1);
    wait_switch(0, 1'b1, 200);
    if (starved.sent_all)
      fail("source 2 resumed before pipe 0 was shown free");
    stop_streams();

    // The rest of the starved packet is taken at full rate and discarded
    wait_sent(starved, 1000);
    drain("source paused after its grant");
    if (!starved.delivered || !starved.delivered_error)
      fail($sformatf("packet %s paused past UNDERRUN.cycles did not end with bus_error", describe(starved)));
    if (starved.last_accept_cycle - starved.first_accept_cycle > 16 + starved.stall_cycles + 4)
      fail("source 2 did not take the rest of its timed-out packet at full rate");
    ahb_write(REG_FLAGS, 32'h400);
    check_register(REG_FLAGS, 32'h0, "FLAGS after clearing underrun of source 2");
    ahb_write(REG_UNDERRUN, 32'd512);

    // A fabric reset alone at reduced rate keeps the pipe clocks and the order
    $display("review: fabric reset at reduced rate");
    for (int pipe = 0; pipe < PIPES; pipe++)
      request_rate(pipe, 1'b1);
    for (int pipe = 0; pipe < PIPES; pipe++)
      wait_switch(pipe, 1'b1, 4000);
    start_random_streams(500, -1);
    wait_delivered_per_stream(2, 8'hFF, 20000);
    stop_streams();
    fabric_reset(10);
    for (int pipe = 0; pipe < PIPES; pipe++)
      check_register(reg_pipe(pipe, PIPE_CTRL), 32'h3, "PIPE_CTRL after a fabric reset at reduced rate");
    ahb_read(REG_STATUS, value);
    if (value[31:24] !== 8'hFF)
      fail($sformatf("STATUS 0x%08x after a fabric reset at reduced rate", value));
    drain("fabric reset at reduced rate");
    start_random_streams(500, 25);
    drain("traffic after the fabric reset at reduced rate");
    check_counters(1'b0);
  endtask

  // Lone packets from every source to every pipe
  task automatic test_latency();
    int lengths [8] = '{1, 16, 17, 32, 33, 64, 100, 256};
    logic [31:0] value;
    for (int pipe = 0; pipe < PIPES; pipe++)
      ready_percent[pipe] = 100;
    for (int source = 0; source < SOURCES; source++)
      for (int pipe = 0; pipe < PIPES; pipe++)
        send_lone(source, pipe, lengths[(source + pipe) % 8], 1'b0, 0);
    program_session(3, 1'b1, 32, 0);
    program_session(4, 1'b1, 0, 16);
    send_lone(1, 4, 64, 1'b1, 3);
    send_lone(1, 6, 200, 1'b1, 4);
    send_lone(3, 0, 1, 1'b1, 3);
    $display("FIGURE lone_latency_max_ps %0d", lone_latency_max_ps);

    // The fabric-side copy of a counter lags its event by at most 16 fabric plus 8 pipe cycles
    wait_cycles(16 + 8 + 1);
    ahb_read(reg_pipe(0, PIPE_SENT), value);
    if (value != 32'(pipe_delivered[0]))
      fail($sformatf("PIPE_SENT of pipe 0 reads %0d 25 cycles after a packet left, expected %0d", value,
                     pipe_delivered[0]));
    drain("latency");
    check_counters(1'b1);
  endtask

  // Start-up

  // Set every clock: pipe clocks a few hundred ppm off the fabric clock, pipes 0 to 3 faster than it and pipes
  // 4 to 7 slower. The pipes of a half share their clocks' period and phase, because the run time grows with
  // the number of distinct clock edges. The random runs put two pipe clocks 0.8% off, so that a pipe side can
  // free two entries in one fabric cycle often.
  task automatic configure_clocks(string test_name);
    int fast_ppm [PIPES] = '{-300, -300, -300, -300, 300, 300, 300, 300};
    int slow_ppm [PIPES] = '{150, 150, 150, 150, -200, -200, -200, -200};
    longint fast_phase_fs [2] = '{61000, 1020000};
    longint slow_phase_fs [2] = '{97000, 1574000};
    longint fabric_fs = longint'(fabric_period_ns * 1.0e6);
    if (test_name == "random") begin
      fast_ppm[1] = -8000;
      fast_ppm[6] = 8000;
    end
    clock_period_fs[0] = fabric_fs;
    clock_phase_fs[0] = fabric_fs / 2;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      clock_period_fs[fast_index(pipe)] = fabric_fs + fabric_fs * fast_ppm[pipe] / 1000000;
      clock_phase_fs[fast_index(pipe)] = fast_phase_fs[pipe / 4];
      clock_period_fs[slow_index(pipe)] = (4 * fabric_fs) / 3 + (4 * fabric_fs) / 3 * slow_ppm[pipe] / 1000000;
      clock_phase_fs[slow_index(pipe)] = slow_phase_fs[pipe / 4];
    end
    for (int index = 0; index < CLOCKS; index++)
      clock_running[index] = 1'b1;
  endtask

  task automatic initialize();
    for (int source = 0; source < SOURCES; source++) begin
      current_packet[source] = null;
      current_beat[source] = 0;
      gap_left[source] = 0;
      presenting[source] = 1'b0;
      beat_taken[source] = 1'b0;
      accepted_beats[source] = 0;
      stream_on[source] = 1'b0;
      stream_left[source] = 0;
      stream_pipes[source] = '0;
      stream_length_mode[source] = LENGTH_RANGE;
      stream_length_min[source] = 1;
      stream_length_max[source] = 1;
      stream_mirror_percent[source] = 0;
      stream_session_low[source] = 0;
      stream_session_high[source] = 0;
      stream_beat_gap[source] = 0;
      stream_class[source] = -1;
      stream_focus_pipe[source] = 0;
      stream_focus_percent[source] = 0;
      source_packets[source] = 0;
      session_drops[source] = 0;
      src_tdata[source] = '0;
      src_tkeep[source] = '0;
      src_tuser[source] = '0;
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        delivered_count[source][pipe] = 0;
        stream_reopened[source][pipe] = 1'b1;
        stream_reset_ps[source][pipe] = 0;
      end
    end
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      pipe_delivered[pipe] = 0;
      pipe_error_packets[pipe] = 0;
      pipe_truncated[pipe] = 0;
      expected_pipe_drops[pipe] = 0;
      reset_losses[pipe] = 0;
      drop_until[pipe] = 0;
      ready_percent[pipe] = 100;
      pipe_reset_hold[pipe] = 0;
      last_rise_ps[pipe] = 0;
      last_edge_ps[pipe] = 0;
      held[pipe] = 1'b0;
      held_data[pipe] = '0;
      held_flags[pipe] = '0;
      idle_flags[pipe] = '0;
      idle_known[pipe] = 1'b0;
      release_edges[pipe] = 3;
      unsure_edges[pipe] = 0;
      reset_pin_ps[pipe] = -1;
      in_packet[pipe] = 1'b0;
      assembly_prefix[pipe] = 0;
      start_launch_ps[pipe] = 0;
      packet_launch_ps[pipe] = 0;
      pipe_words[pipe] = 0;
      delivered_words[pipe] = 0;
      clock_moved_ps[pipe] = 0;
      measure_on[pipe] = 1'b0;
      measure_started[pipe] = 1'b0;
      measure_target[pipe] = 0;
      measure_cycles[pipe] = 0;
      measure_words[pipe] = 0;
      pipe_rate[pipe] = 1'b0;
      rate_known[pipe] = 1'b1;
      fabric_reset_cycles[pipe] = 0;
    end
    for (int session = 0; session < SESSIONS; session++) begin
      SessionVersion version = new;
      version.start_ps = 0;
      version.valid = 1'b0;
      session_history[session].push_back(version);
    end
  endtask

  // Stop a run that hangs, at about three times the longest run
  longint watchdog_ns = 30000;
  initial begin
    forever begin
      #1000000;
      if ($time / 1000 > watchdog_ns) begin
        fail($sformatf("watchdog: run still going after %0d ns", watchdog_ns));
        finish_run();
      end
    end
  end

  always #5000 scan_clk = ~scan_clk;

  initial begin
    string test_name;
    int seed;
    int count;
    real period;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if ($value$plusargs("period_ns=%f", period))
      fabric_period_ns = period;
    void'($urandom(seed));
    $display("run %s, seed %0d, fabric clock %0.4f ns, FIFO depth %0d", test_name, seed, fabric_period_ns, DEPTH);
    initialize();
    configure_clocks(test_name);
    for (int index = 0; index < CLOCKS; index++) begin
      fork
        automatic int clock = index;
        drive_clock(clock);
      join_none
    end

    // Reset every domain together, then release
    fab_rst_n = 1'b0;
    pipe_rst_n = '0;
    reset_pin_ps = '{default: $time};
    wait_cycles(20);
    #300;
    fab_rst_n = 1'b1;
    pipe_rst_n = '1;
    reset_pin_ps = '{default: $time};
    wait_cycles(1);
    checks_armed = 1'b1;
    check_register(REG_ID, ID_VALUE, "ID");
    $display("reset done at cycle %0d", fabric_cycle);

    // Open every run but the register run with a lone packet, so the latency bound is judged in each
    if (test_name != "registers")
      send_lone(seed % SOURCES, (3 * seed + 1) % PIPES, 64, 1'b0, 0);

    case (test_name)
      "workload":
        test_workload();
      "random": begin
        if (!$value$plusargs("count=%d", count))
          count = 100;
        test_random($test$plusargs("mixed"), count);
      end
      "mirror":
        test_mirror();
      "rate":
        test_rate();
      "fabric_reset":
        test_fabric_reset();
      "pipe_reset":
        test_pipe_reset();
      "registers":
        test_registers();
      "review":
        test_review();
      "latency":
        test_latency();
      default:
        fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
