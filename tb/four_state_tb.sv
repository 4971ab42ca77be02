// Four-state reset check of mmf_top

`timescale 1ps / 1ps

module four_state_tb;

  localparam int PIPES = 8;
  localparam int SOURCES = 4;
  localparam int CHAINS = 50;
  localparam int RESET_CYCLES = 20;
  localparam int RUN_CYCLES = 400;
  localparam int MESSAGE_LIMIT = 20;
  localparam int PACKETS = 7;

  // AHB encodings and registers
  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [2:0] SIZE_BYTE = 3'd0;
  localparam logic [2:0] SIZE_WORD = 3'd2;
  localparam logic [15:0] REG_ID = 16'h000;
  localparam logic [15:0] REG_UNDERRUN = 16'h008;
  localparam logic [15:0] REG_STATUS = 16'h00C;
  localparam logic [15:0] REG_SESS_TEMPLATE = 16'h040;
  localparam logic [15:0] REG_SESS_STAGE = 16'h060;
  localparam logic [15:0] REG_SESS_COMMIT = 16'h064;
  localparam logic [15:0] REG_PIPE0_SENT = 16'h108;
  localparam logic [15:0] REG_PIPE6_CTRL = 16'h1C0;

  // Clocks, all undriven until they start
  reg fab_clk;
  reg scan_clk;
  reg [PIPES-1:0] pipe_clk_fast;
  reg [PIPES-1:0] pipe_clk_slow;
  reg clocks_on = 1'b0;

  // Inputs, unknown until the reset drives them
  reg fab_rst_n;
  reg [PIPES-1:0] pipe_rst_n;
  reg scan_mode;
  reg scan_en;
  reg [CHAINS-1:0] scan_in;
  reg [127:0] src_tdata [SOURCES];
  reg [15:0] src_tkeep [SOURCES];
  reg [SOURCES-1:0] src_tlast;
  reg [11:0] src_tuser [SOURCES];
  reg [SOURCES-1:0] src_tvalid;
  reg [575:0] tm_in_data;
  reg tm_in_valid;
  reg ahb_hsel;
  reg [15:0] ahb_haddr;
  reg [1:0] ahb_htrans;
  reg ahb_hwrite;
  reg [2:0] ahb_hsize;
  reg [31:0] ahb_hwdata;
  reg [PIPES-1:0] bus_ready;

  `include "tb/mmf_top_dut.svh"

  // Clock generators, each pipe clock at a phase of its own
  initial begin
    wait (clocks_on);
    fab_clk = 1'b0;
    forever #500 fab_clk = ~fab_clk;
  end

  initial begin
    wait (clocks_on);
    scan_clk = 1'b0;
    forever #5000 scan_clk = ~scan_clk;
  end

  genvar pipe_index;
  generate
    for (pipe_index = 0; pipe_index < PIPES; pipe_index = pipe_index + 1) begin : g_clock
      initial begin
        wait (clocks_on);
        pipe_clk_fast[pipe_index] = 1'b0;
        #(61 + 137 * pipe_index);
        forever #500 pipe_clk_fast[pipe_index] = ~pipe_clk_fast[pipe_index];
      end

      initial begin
        wait (clocks_on);
        pipe_clk_slow[pipe_index] = 1'b0;
        #(97 + 211 * pipe_index);
        forever #667 pipe_clk_slow[pipe_index] = ~pipe_clk_slow[pipe_index];
      end
    end
  endgenerate

  // Checker state
  reg checking = 1'b0;
  integer fabric_cycles = 0;
  integer pipe_cycles [0:PIPES-1];
  integer checks = 0;
  integer unknown_count = 0;
  integer messages = 0;
  integer failures = 0;
  integer packets_out = 0;
  integer words_out = 0;
  reg [31:0] read_data;
  reg read_error;

  task automatic report_unknown(input string name, input [63:0] value_low);
    begin
      unknown_count = unknown_count + 1;
      if (messages < MESSAGE_LIMIT)
        $display("four-state: X/Z on %0s at %0d ps, fabric cycle %0d (value %0b)", name, $time, fabric_cycles,
                 value_low);
      messages = messages + 1;
    end
  endtask

  task automatic fail(input string message);
    begin
      failures = failures + 1;
      $display("four-state: FAIL at %0d ps: %0s", $time, message);
    end
  endtask

  // Judge the fabric-side control outputs in the middle of every fabric cycle
  always @(negedge fab_clk) begin
    if (checking) begin
      fabric_cycles = fabric_cycles + 1;
      checks = checks + SOURCES + 3 + PIPES + 1;
      if ((^src_tready) === 1'bx)
        report_unknown("srcN_tready", src_tready);
      if ((^ahb_hreadyout) === 1'bx)
        report_unknown("ahb_hreadyout", ahb_hreadyout);
      if ((^ahb_hresp) === 1'bx)
        report_unknown("ahb_hresp", ahb_hresp);
      if ((^tm_out_valid) === 1'bx)
        report_unknown("tm_out_valid", tm_out_valid);
      if ((^pipe_clk_out) === 1'bx)
        report_unknown("pipeN_clk_out", pipe_clk_out);
      if ((^scan_out) === 1'bx)
        report_unknown("scan_out", scan_out);
      if (fabric_cycles % 100 == 0)
        $display("four-state: fabric cycle %0d, %0d port checks, %0d unknown", fabric_cycles, checks, unknown_count);
    end
  end

  // Judge each pipe bus in the middle of every cycle of its own clock, and drive its ready
  generate
    for (pipe_index = 0; pipe_index < PIPES; pipe_index = pipe_index + 1) begin : g_bus
      integer ready_state = 17 + pipe_index;

      initial pipe_cycles[pipe_index] = 0;

      always @(negedge pipe_clk_out[pipe_index]) begin
        if (checking) begin
          pipe_cycles[pipe_index] = pipe_cycles[pipe_index] + 1;
          checks = checks + 5;
          if ((^bus_valid[pipe_index]) === 1'bx)
            report_unknown($sformatf("pipe%0d_bus_valid", pipe_index), bus_valid[pipe_index]);
          if ((^bus_start[pipe_index]) === 1'bx)
            report_unknown($sformatf("pipe%0d_bus_start", pipe_index), bus_start[pipe_index]);
          if ((^bus_end[pipe_index]) === 1'bx)
            report_unknown($sformatf("pipe%0d_bus_end", pipe_index), bus_end[pipe_index]);
          if ((^bus_error[pipe_index]) === 1'bx)
            report_unknown($sformatf("pipe%0d_bus_error", pipe_index), bus_error[pipe_index]);
          if ((^bus_empty[pipe_index]) === 1'bx)
            report_unknown($sformatf("pipe%0d_bus_empty", pipe_index), bus_empty[pipe_index]);
          if (bus_valid[pipe_index] === 1'b1 && bus_ready[pipe_index] === 1'b1) begin
            words_out = words_out + 1;
            if (bus_end[pipe_index] === 1'b1)
              packets_out = packets_out + 1;
          end
        end
      end

      // Take words in three of four cycles after reset, so that the outputs also hold under backpressure
      always @(posedge pipe_clk_out[pipe_index]) begin
        #1;
        if (pipe_rst_n[pipe_index] === 1'b1)
          bus_ready[pipe_index] = ($random(ready_state) & 3) != 0;
        else
          bus_ready[pipe_index] = 1'b0;
      end
    end
  endgenerate

  // AHB-Lite transfer, with the address and data buses unknown outside their phases
  task automatic ahb_access(input write, input [15:0] address, input [2:0] size, input [31:0] write_data,
                            output [31:0] data, output error);
    integer waits;
    begin
      @(posedge fab_clk);
      #1;
      ahb_hsel = 1'b1;
      ahb_htrans = TRANS_NONSEQ;
      ahb_haddr = address;
      ahb_hwrite = write;
      ahb_hsize = size;
      waits = 0;
      while (ahb_hreadyout !== 1'b1 && waits < 64) begin
        @(negedge fab_clk);
        waits = waits + 1;
      end
      @(posedge fab_clk);
      #1;
      ahb_hsel = 1'b0;
      ahb_htrans = TRANS_IDLE;
      ahb_haddr = 16'bx;
      ahb_hwrite = 1'bx;
      ahb_hsize = 3'bx;
      ahb_hwdata = write ? write_data : 32'bx;
      waits = 0;
      @(negedge fab_clk);
      while (ahb_hreadyout !== 1'b1 && waits < 64) begin
        @(negedge fab_clk);
        waits = waits + 1;
      end
      if (waits >= 64)
        fail("AHB transfer never completes");
      data = ahb_hrdata;
      error = ahb_hresp;
      @(posedge fab_clk);
      #1;
      ahb_hwdata = 32'bx;
    end
  endtask

  // Send one packet with known bytes, the port lines unknown between packets
  task automatic send_packet(input integer source, input integer pipe, input integer length, input mirror,
                             input integer session);
    integer beats;
    integer beat;
    integer lane;
    integer waits;
    begin
      beats = (length + 15) / 16;
      for (beat = 0; beat < beats; beat = beat + 1) begin
        @(posedge fab_clk);
        #1;
        src_tvalid[source] = 1'b1;
        for (lane = 0; lane < 16; lane = lane + 1)
          src_tdata[source][8*lane +: 8] = 8'(source * 64 + beat * 16 + lane);
        src_tkeep[source] = (beat == beats - 1) ? 16'((32'd1 << (length - 16 * beat)) - 1) : 16'hFFFF;
        src_tlast[source] = (beat == beats - 1);
        src_tuser[source] = (beat == 0) ? {mirror, 2'd1, 6'(session), 3'(pipe)} : 12'bx;
        waits = 0;
        @(negedge fab_clk);
        while (src_tready[source] !== 1'b1 && waits < 2000) begin
          @(negedge fab_clk);
          waits = waits + 1;
        end
        if (waits >= 2000)
          fail("source port never takes a beat");
      end
      @(posedge fab_clk);
      #1;
      src_tvalid[source] = 1'b0;
      src_tdata[source] = 128'bx;
      src_tkeep[source] = 16'bx;
      src_tlast[source] = 1'bx;
      src_tuser[source] = 12'bx;
    end
  endtask

  // Pulse the pass-through bus now and then, its data unknown while not valid
  initial begin
    wait (checking);
    repeat (RUN_CYCLES / 20) begin
      repeat (17) @(posedge fab_clk);
      #1;
      tm_in_valid = 1'b1;
      tm_in_data = {18{32'hA5C3_0F96}};
      @(posedge fab_clk);
      #1;
      tm_in_valid = 1'b0;
      tm_in_data = 576'bx;
    end
  end

  // Stop a run that hangs
  initial begin
    #((RESET_CYCLES + RUN_CYCLES + 400) * 1000);
    fail("watchdog: run did not finish");
    finish_run();
  end

  task automatic finish_run();
    integer pipe;
    integer pipe_total;
    begin
      pipe_total = 0;
      for (pipe = 0; pipe < PIPES; pipe = pipe + 1) begin
        pipe_total = pipe_total + pipe_cycles[pipe];
        if (pipe_cycles[pipe] < RUN_CYCLES / 2) begin
          failures = failures + 1;
          $display("four-state: FAIL: pipe%0d_clk_out gave only %0d cycles", pipe, pipe_cycles[pipe]);
        end
      end
      if (packets_out != PACKETS) begin
        failures = failures + 1;
        $display("four-state: FAIL: %0d of the %0d packets sent left on the pipe buses", packets_out, PACKETS);
      end
      $display("four-state: %0d words and %0d packets left on the pipe buses", words_out, packets_out);
      $display("four-state: %0d control ports (%0d bits) checked over %0d fabric cycles and %0d pipe cycles, %0d port checks, %0d unknown",
               SOURCES + 4 + 6 * PIPES, SOURCES + 3 + PIPES + CHAINS + 9 * PIPES, fabric_cycles, pipe_total, checks,
               unknown_count);
      if (unknown_count == 0 && failures == 0 && fabric_cycles >= RUN_CYCLES)
        $display("FOUR-STATE PASS");
      else
        $display("FOUR-STATE FAIL: %0d unknown, %0d other failures", unknown_count, failures);
      $finish;
    end
  endtask

  // Reset every domain together with the clocks running, then release
  initial begin
    $display("four-state: every input and flop unknown at time 0");
    #1000;
    clocks_on = 1'b1;
    #1900;
    $display("four-state: before reset, srcN_tready %b, ahb_hreadyout %b, tm_out_valid %b, pipe0_bus_valid %b",
             src_tready, ahb_hreadyout, tm_out_valid, bus_valid[0]);
    #100;
    fab_rst_n = 1'b0;
    pipe_rst_n = {PIPES{1'b0}};
    scan_mode = 1'b0;
    scan_en = 1'b0;
    src_tvalid = {SOURCES{1'b0}};
    tm_in_valid = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = TRANS_IDLE;
    $display("four-state: resets asserted at %0d ps", $time);
    repeat (RESET_CYCLES) @(posedge fab_clk);
    #300;
    fab_rst_n = 1'b1;
    pipe_rst_n = {PIPES{1'b1}};
    checking = 1'b1;
    $display("four-state: resets released at %0d ps, checking every control output from here", $time);

    // Register accesses, a switch of pipe 6 to reduced rate, a session for the mirror copy, and a transfer
    // that gets ERROR
    ahb_access(1'b0, REG_ID, SIZE_WORD, 32'd0, read_data, read_error);
    if (read_data !== 32'h4D4D4601 || read_error !== 1'b0)
      fail("ID does not read 0x4D4D4601");
    ahb_access(1'b1, REG_PIPE6_CTRL, SIZE_WORD, 32'h3, read_data, read_error);
    ahb_access(1'b1, REG_SESS_TEMPLATE, SIZE_WORD, 32'h1234_5678, read_data, read_error);
    ahb_access(1'b1, REG_SESS_STAGE, SIZE_WORD, {1'b1, 9'd0, 6'd8, 2'd0, 14'd0}, read_data, read_error);
    ahb_access(1'b1, REG_SESS_COMMIT, SIZE_WORD, 32'd5, read_data, read_error);
    ahb_access(1'b1, REG_UNDERRUN, SIZE_BYTE, 32'd7, read_data, read_error);
    if (read_error !== 1'b1)
      fail("byte write not answered with ERROR");

    // A little traffic on every source, with counter and status reads beside it
    fork
      begin
        send_packet(0, 0, 64, 1'b0, 0);
        send_packet(0, 5, 200, 1'b0, 0);
      end
      begin
        send_packet(1, 3, 100, 1'b1, 5);
        send_packet(1, 0, 17, 1'b0, 0);
      end
      send_packet(2, 7, 130, 1'b0, 0);
      begin
        send_packet(3, 4, 1, 1'b0, 0);
        send_packet(3, 2, 48, 1'b0, 0);
      end
      begin
        repeat (60) @(posedge fab_clk);
        ahb_access(1'b0, REG_PIPE0_SENT, SIZE_WORD, 32'd0, read_data, read_error);
        ahb_access(1'b0, REG_STATUS, SIZE_WORD, 32'd0, read_data, read_error);
        if (read_data[30] !== 1'b1 || read_data[6] !== 1'b0)
          fail($sformatf("STATUS 0x%08x does not show pipe 6 switched to reduced rate", read_data));
      end
    join
    $display("four-state: traffic sent by fabric cycle %0d", fabric_cycles);
    while (fabric_cycles < RUN_CYCLES)
      @(posedge fab_clk);
    finish_run();
  end

endmodule
