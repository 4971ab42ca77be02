// Top-level gate-level testbench

module mmf_top_gate_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int SOURCES = 4;
  localparam int PIPES = 8;
  localparam int CHAINS = 50;
  localparam int WATCHED = PIPES;
  localparam int CLOCKS = 1 + 2 * PIPES;
  localparam int SWITCH_LIMIT = 6000;
  localparam int DRAIN_LIMIT = 20000;
  localparam longint WATCHDOG_NS = 200000;
  localparam logic [31:0] ID_VALUE = 32'h4D4D4601;

  `include "gate_clocks.svh"

  // Design under test

  bit scan_clk = 1'b0;

  `include "tb/mmf_top_inputs.svh"

  bit [PIPES-1:0] bus_ready = '0;

  `include "tb/mmf_top_dut.svh"

  `include "scan_shift.svh"

  // Reporting

  int errors = 0;
  int messages = 0;

  function automatic void fail(string message);
    errors++;
    if (messages < 40)
      $display("BENCH FAIL at %0d ns: %s", $time / 1000, message);
    messages++;
  endfunction

  // Stimulus randomness, kept apart from the simulator's own generator so that the stimulus is the
  // same whatever the initial register state
  bit [31:0] stimulus_state = 32'h1234567;

  function automatic int pick(int range);
    stimulus_state = next_random(stimulus_state);
    return int'(stimulus_state % 32'(range));
  endfunction

  // Packets

  // The first six bytes of a packet name its source, pipe and serial number; the rest follow from them.
  function automatic logic [7:0] payload_byte(int source, int pipe, int serial, int index);
    logic [31:0] mix;
    if (index == 0)
      return 8'(source);
    if (index == 1)
      return 8'(pipe);
    if (index < 6)
      return 8'(serial >> (8 * (index - 2)));
    mix = 32'(source) * 32'h9E3779B1 ^ 32'(serial) * 32'h85EBCA77 ^ 32'(index) * 32'hC2B2AE3D
          ^ 32'(pipe) * 32'h27D4EB2F;
    mix ^= mix >> 15;
    mix *= 32'h2C1B3C6D;
    mix ^= mix >> 12;
    return mix[7:0];
  endfunction

  bit bus_armed = 1'b0;
  bit traffic_on = 1'b0;
  int next_serial [SOURCES][PIPES];
  int expected_serial [SOURCES][PIPES][$];
  int expected_length [SOURCES][PIPES][$];
  int sent_count [PIPES];
  int delivered_count [PIPES];
  int lost_count [PIPES];
  int bad_count [PIPES];
  bit switch_pending [PIPES];
  bit source_busy [SOURCES];
  int switch_words [PIPES];

  // Sources

  // Drive each source half a cycle ahead of the fabric edge, and judge the handshake of that edge at
  // the next falling edge. TREADY comes from a register, so its value at the falling edge holds
  // through the rising edge that follows.
  for (genvar source = 0; source < SOURCES; source++) begin : g_source
    bit busy = 1'b0;
    bit ready_seen = 1'b0;
    int pipe;
    int serial;
    int length;
    int beat;
    int gap = 0;

    always @(negedge fab_clk) begin
      if (busy && src_tvalid[source] && ready_seen) begin
        if (beat == 0) begin
          expected_serial[source][pipe].push_back(serial);
          expected_length[source][pipe].push_back(length);
          sent_count[pipe]++;
        end
        beat++;
        if (16 * beat >= length) begin
          busy = 1'b0;
          gap = pick(4);
        end
      end
      if (!busy && gap == 0 && traffic_on && fab_rst_n === 1'b1) begin
        busy = 1'b1;
        pipe = pick(PIPES);
        length = 16 + pick(385);
        serial = next_serial[source][pipe];
        next_serial[source][pipe]++;
        beat = 0;
      end else if (!busy && gap > 0) begin
        gap--;
      end
      if (busy) begin
        for (int lane = 0; lane < 16; lane++)
          src_tdata[source][8 * lane +: 8] = payload_byte(source, pipe, serial, 16 * beat + lane);
        src_tkeep[source] = (16 * beat + 16 <= length) ? 16'hFFFF : 16'((32'd1 << (length - 16 * beat)) - 1);
        src_tlast[source] = (16 * beat + 16 >= length);
        src_tuser[source] = (beat == 0) ? {1'b0, 2'(source), 6'd0, 3'(pipe)} : 12'(pick(4096));
        src_tvalid[source] = 1'b1;
      end else if (bus_armed) begin
        src_tdata[source] = {4{32'(pick(1 << 30))}};
        src_tkeep[source] = 16'(pick(65536));
        src_tlast[source] = 1'(pick(2));
        src_tuser[source] = 12'(pick(4096));
        src_tvalid[source] = 1'b0;
      end else begin
        src_tvalid[source] = 1'b0;
      end
      ready_seen = (src_tready[source] === 1'b1);
      source_busy[source] = busy;
    end
  end

  // Pipe buses

  int drop_packet = -1;

  function automatic string where(int pipe);
    return $sformatf("pipe %0d", pipe);
  endfunction

  // Judge a whole packet against the head of its source's queue for this pipe
  function automatic void deliver(int pipe, ref logic [7:0] bytes [$], input bit error);
    int source;
    int serial;
    int found = -1;
    if (bytes.size() < 6) begin
      bad_count[pipe]++;
      fail($sformatf("%s: packet of %0d bytes", where(pipe), bytes.size()));
      return;
    end
    source = int'(bytes[0]);
    serial = int'({bytes[5], bytes[4], bytes[3], bytes[2]});
    if (source >= SOURCES || int'(bytes[1]) != pipe) begin
      bad_count[pipe]++;
      fail($sformatf("%s: packet names source %0d and pipe %0d", where(pipe), source, bytes[1]));
      return;
    end
    for (int index = 0; index < expected_serial[source][pipe].size(); index++)
      if (expected_serial[source][pipe][index] == serial) begin
        found = index;
        break;
      end
    if (found < 0) begin
      bad_count[pipe]++;
      fail($sformatf("%s: packet %0d of source %0d was not sent or came twice", where(pipe), serial, source));
      return;
    end
    if (found > 0) begin
      lost_count[pipe] += found;
      fail($sformatf("%s: packet %0d of source %0d overtook %0d packets sent before it", where(pipe), serial, source,
                     found));
    end
    if (expected_length[source][pipe][found] != bytes.size()) begin
      bad_count[pipe]++;
      fail($sformatf("%s: packet %0d of source %0d has %0d bytes, sent %0d", where(pipe), serial, source, bytes.size(),
                     expected_length[source][pipe][found]));
    end else begin
      for (int index = 0; index < bytes.size(); index++)
        if (bytes[index] !== payload_byte(source, pipe, serial, index)) begin
          bad_count[pipe]++;
          fail($sformatf("%s: packet %0d of source %0d differs at byte %0d", where(pipe), serial, source, index));
          break;
        end
    end
    if (error) begin
      bad_count[pipe]++;
      fail($sformatf("%s: packet %0d of source %0d ends with bus_error", where(pipe), serial, source));
    end
    for (int index = 0; index <= found; index++) begin
      expected_serial[source][pipe].delete(0);
      expected_length[source][pipe].delete(0);
    end
    delivered_count[pipe]++;
  endfunction

  // Sample each bus half a pipe cycle ahead of the edge that moves its word, and drive ready there
  // too. A word moves at the rising edge that follows a falling edge where both valid and ready held.
  for (genvar pipe = 0; pipe < PIPES; pipe++) begin : g_pipe
    bit held = 1'b0;
    bit offered = 1'b0;
    logic [255:0] data;
    logic [7:0] flags;
    bit in_packet = 1'b0;
    logic [7:0] bytes [$];
    int packets_seen = 0;

    always @(negedge pipe_clk_out[pipe]) begin
      logic [7:0] now_flags;
      now_flags = {bus_start[pipe], bus_end[pipe], bus_error[pipe], bus_empty[pipe]};
      if (bus_armed) begin
        fold({$time, 8'(pipe), bus_valid[pipe], bus_valid[pipe] === 1'b1 ? now_flags : 8'd0});

        // Take the word that moved at the last rising edge
        if (offered && bus_ready[pipe]) begin
          if (switch_pending[pipe])
            switch_words[pipe]++;
          if (flags[7]) begin
            if (in_packet)
              fail($sformatf("%s: bus_start inside a packet", where(pipe)));
            in_packet = 1'b1;
            bytes.delete();
          end else if (!in_packet) begin
            fail($sformatf("%s: word outside a packet", where(pipe)));
          end
          if (!flags[6] && flags[5:0] != 0)
            fail($sformatf("%s: bus_empty or bus_error on a word without bus_end", where(pipe)));
          for (int lane = 0; lane < (flags[6] ? 32 - int'(flags[4:0]) : 32); lane++)
            bytes.push_back(data[8 * lane +: 8]);
          if (flags[6] && in_packet) begin
            in_packet = 1'b0;
            if (packets_seen == drop_packet && pipe == 0)
              $display("rate: the bench drops packet %0d of pipe 0 on purpose", drop_packet);
            else
              deliver(pipe, bytes, flags[5]);
            packets_seen++;
          end
        end
        held = offered && !bus_ready[pipe];

        // Hold rule and unknown values
        if (bus_valid[pipe] !== 1'b0 && bus_valid[pipe] !== 1'b1)
          fail($sformatf("%s: bus_valid unknown", where(pipe)));
        if (bus_valid[pipe] === 1'b1 && $isunknown(now_flags))
          fail($sformatf("%s: unknown bus flags", where(pipe)));
        if (held && (bus_valid[pipe] !== 1'b1 || bus_data[pipe] !== data || now_flags !== flags))
          fail($sformatf("%s: bus outputs changed while valid and not ready", where(pipe)));
        offered = (bus_valid[pipe] === 1'b1);
        data = bus_data[pipe];
        flags = now_flags;
        bus_ready[pipe] = (pipe % 2 == 0) || (pick(100) < 80);
      end
    end
  end

  // Fabric-side control outputs, with a checkpoint of the digest every 100 cycles to find where two
  // runs part
  always @(negedge fab_clk) begin
    if (bus_armed) begin
      fold({$time, 8'(src_tready), ahb_hreadyout, ahb_hresp, tm_out_valid});
      if ($isunknown({src_tready, ahb_hreadyout, ahb_hresp, tm_out_valid}))
        fail("unknown fabric control output");
      if (fabric_cycle % 100 == 0)
        $display("rate: checkpoint cycle %0d digest %016x", fabric_cycle, control_digest);
    end
  end

  // AHB-Lite master

  task automatic ahb_access(input bit write, input logic [15:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data);
    int waits = 0;
    @(negedge fab_clk);
    while (ahb_hreadyout !== 1'b1)
      @(negedge fab_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write_data;
    while (ahb_hreadyout !== 1'b1 && waits < 64) begin
      @(negedge fab_clk);
      waits++;
    end
    read_data = ahb_hrdata;
    if (waits >= 64)
      fail($sformatf("AHB access to 0x%03x never completes", address));
    else if (ahb_hresp !== 1'b0)
      fail($sformatf("AHB access to 0x%03x gets an ERROR response", address));
  endtask

  task automatic ahb_write(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    ahb_access(1'b1, address, value, ignored);
  endtask

  task automatic ahb_read(input logic [15:0] address, output logic [31:0] value);
    ahb_access(1'b0, address, 32'd0, value);
  endtask

  // Rate switching

  int switches_done [PIPES];
  int switches_requested [PIPES];
  longint fabric_cycle = 0;

  always @(posedge fab_clk) fabric_cycle <= fabric_cycle + 1;

  task automatic wait_fabric(int cycles);
    repeat (cycles) @(negedge fab_clk);
  endtask

  // Request a rate on every pipe, then poll until each reports it and its switch has ended
  task automatic switch_all(bit rate);
    logic [31:0] status;
    bit pending [PIPES];
    longint start = fabric_cycle;
    int left = PIPES;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      ahb_write(16'(32'h100 + 32 * pipe), {30'd0, rate, 1'b1});
      switches_requested[pipe]++;
      pending[pipe] = 1'b1;
      switch_pending[pipe] = 1'b1;
    end
    while (left > 0 && fabric_cycle - start < SWITCH_LIMIT) begin
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        if (!pending[pipe])
          continue;
        ahb_read(16'(32'h104 + 32 * pipe), status);
        if ($isunknown(status))
          fail($sformatf("PIPE_STATUS of pipe %0d unknown", pipe));
        if (status[0] === 1'b0 && status[3] === rate) begin
          pending[pipe] = 1'b0;
          switch_pending[pipe] = 1'b0;
          left--;
          $display("rate: pipe %0d at %s rate after %0d fabric cycles", pipe, rate ? "reduced" : "full",
                   fabric_cycle - start);
        end
      end
    end
    for (int pipe = 0; pipe < PIPES; pipe++)
      if (pending[pipe])
        fail($sformatf("pipe %0d: switch to rate %0d still in progress after %0d cycles", pipe, rate, SWITCH_LIMIT));
  endtask

  // Check that each mux output now runs at the requested clock, then count the switch as done
  task automatic check_rates(bit rate);
    logic [31:0] status;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      longint expected_ps = clock_period_fs[rate ? slow_index(pipe) : fast_index(pipe)] / 1000;
      longint period_ps = last_high_ps[pipe] + last_low_ps[pipe];
      if (period_ps < expected_ps - 2 || period_ps > expected_ps + 2)
        fail($sformatf("pipe %0d: mux output period %0d ps, expected %0d ps", pipe, period_ps, expected_ps));
      else
        switches_done[pipe]++;
    end
    ahb_read(16'h00C, status);
    if (status[31:24] !== {8{rate}} || status[7:0] !== 8'h00)
      fail($sformatf("STATUS 0x%08x at rate %0d", status, rate));
  endtask

  function automatic int queued();
    int count = 0;
    for (int source = 0; source < SOURCES; source++)
      count += source_busy[source];
    for (int source = 0; source < SOURCES; source++)
      for (int pipe = 0; pipe < PIPES; pipe++)
        count += expected_serial[source][pipe].size();
    return count;
  endfunction

  task automatic rate_test();
    logic [31:0] value;
    int waited = 0;

    // Set every clock apart in phase and by a few tens of ppm
    clock_period_fs[0] = 1000000;
    clock_phase_fs[0] = 500000;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      clock_period_fs[fast_index(pipe)] = 1000000 + 23 * (pipe + 1);
      clock_phase_fs[fast_index(pipe)] = 137000 + 71000 * pipe;
      clock_period_fs[slow_index(pipe)] = 1333300 + 31 * (pipe + 1);
      clock_phase_fs[slow_index(pipe)] = 211000 + 97000 * pipe;
    end
    for (int index = 0; index < CLOCKS; index++)
      clock_running[index] = 1'b1;
    clocks_started = 1'b1;
    if (!$value$plusargs("drop_packet=%d", drop_packet))
      drop_packet = -1;

    // Note the outputs before reset, which come from the initial register state
    #1000;
    for (int pipe = 0; pipe < PIPES; pipe++)
      for (int word = 0; word < 4; word++)
        fold(bus_data[pipe][64 * word +: 64]);
    for (int word = 0; word < 9; word++)
      fold(tm_out_data[64 * word +: 64]);
    fold({8'(src_tready), ahb_hreadyout, ahb_hresp, tm_out_valid, 8'(bus_valid), 8'(bus_start), 8'(bus_end)});
    $display("rate: initial digest %016x", control_digest);
    control_digest = 64'hCBF29CE484222325;

    // Reset every domain together, starting high so that the reset flops see an edge
    fab_rst_n = 1'b0;
    pipe_rst_n = '0;
    wait_fabric(20);
    #300;
    fab_rst_n = 1'b1;
    pipe_rst_n = '1;
    wait_fabric(10);
    bus_armed = 1'b1;
    phase_armed = 1'b1;
    ahb_read(16'h000, value);
    if (value !== ID_VALUE)
      fail($sformatf("ID reads 0x%08x", value));
    $display("rate: reset done at cycle %0d", fabric_cycle);

    // Fast, slow, fast under traffic
    traffic_on = 1'b1;
    wait_fabric(500);
    switch_all(1'b1);
    wait_fabric(1000);
    check_rates(1'b1);
    switch_all(1'b0);
    wait_fabric(800);
    check_rates(1'b0);

    // Stop the sources and wait for every packet
    traffic_on = 1'b0;
    while (queued() > 0 && waited < DRAIN_LIMIT) begin
      wait_fabric(100);
      waited += 100;
    end
    wait_fabric(100);
    for (int source = 0; source < SOURCES; source++)
      for (int pipe = 0; pipe < PIPES; pipe++)
        if (expected_serial[source][pipe].size() > 0) begin
          lost_count[pipe] += expected_serial[source][pipe].size();
          fail($sformatf("pipe %0d: %0d packets of source %0d never delivered, first %0d", pipe,
                         expected_serial[source][pipe].size(), source, expected_serial[source][pipe][0]));
        end
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      $write("rate: pipe %0d high %0d low %0d switches %0d requested %0d ", pipe, min_high_ps[pipe], min_low_ps[pipe],
             switches_done[pipe], switches_requested[pipe]);
      $display("delivered %0d sent %0d lost %0d bad %0d busy %0d edges %0d", delivered_count[pipe], sent_count[pipe],
               lost_count[pipe], bad_count[pipe], switch_words[pipe], mux_edges[pipe]);
    end
    $display("rate: %0d bench errors at cycle %0d", errors, fabric_cycle);
    $display("rate: control digest %016x", control_digest);
    $display("RATE DONE");
  endtask

  // Stop a run that hangs
  initial begin
    #(WATCHDOG_NS * 1000);
    fail($sformatf("watchdog: run still going after %0d ns", WATCHDOG_NS));
    $finish;
  end

  // Run selection

  initial begin
    for (int source = 0; source < SOURCES; source++) begin
      src_tdata[source] = '0;
      src_tkeep[source] = '0;
      src_tuser[source] = '0;
    end
    run_selected("rate", "top");
    $finish;
  end

endmodule
