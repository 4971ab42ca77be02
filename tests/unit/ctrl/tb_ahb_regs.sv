// Register file unit testbench

`timescale 1ns / 1ps

module tb_ahb_regs;

  // register addresses
  localparam logic [15:0] ADDR_ID = 16'h000;
  localparam logic [15:0] ADDR_CTRL = 16'h004;
  localparam logic [15:0] ADDR_UNDERRUN = 16'h008;
  localparam logic [15:0] ADDR_STATUS = 16'h00C;
  localparam logic [15:0] ADDR_FLAGS = 16'h010;
  localparam logic [15:0] ADDR_SRC_PACKETS = 16'h020;
  localparam logic [15:0] ADDR_SRC_DROPS = 16'h024;
  localparam logic [15:0] ADDR_TEMPLATE = 16'h040;
  localparam logic [15:0] ADDR_STAGE = 16'h060;
  localparam logic [15:0] ADDR_COMMIT = 16'h064;
  localparam logic [15:0] ADDR_SELECT = 16'h068;
  localparam logic [15:0] ADDR_ENTRY = 16'h06C;
  localparam logic [15:0] ADDR_PIPE_CTRL = 16'h100;
  localparam logic [15:0] ADDR_PIPE_STATUS = 16'h104;
  localparam logic [15:0] ADDR_PIPE_SENT = 16'h108;
  localparam int NEVER = -1;

  // wait states of each kind of access
  localparam int REGISTER_WAITS = 1;
  localparam int COUNTER_WAITS = 2;
  localparam int COMMIT_WAITS = 2;

  // clock and reset
  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // device ports
  logic         hsel = 1'b0;
  logic [15:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [31:0]  hwdata = '0;
  logic         hready;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         src_enable;
  logic [15:0]  underrun_cycles;
  logic [7:0]   pipe_enable;
  logic [7:0]   grant_stop;
  logic [7:0]   grant_stop_next;
  logic [7:0]   rate_sel;
  logic [7:0]   rate_load;
  logic [7:0]   rate_now = '0;
  logic [7:0]   drained = '1;
  logic [7:0]   pipe_reset = '0;
  logic [15:0]  line_idle = '1;
  logic [7:0]   cnt_req;
  logic [1:0]   cnt_sel;
  logic [7:0]   cnt_ack = '0;
  logic [255:0] cnt_value = '0;
  logic [255:0] sess_template;
  logic [13:0]  sess_truncate_length;
  logic [5:0]   sess_header_length;
  logic         sess_valid;
  logic         sess_commit;
  logic         sess_commit_next;
  logic [5:0]   sess_commit_index;
  logic         sess_commit_done;
  logic [5:0]   sess_select;
  logic [31:0]  sess_entry;
  logic [3:0]   src_packet = '0;
  logic [3:0]   src_session_drop = '0;
  logic [3:0]   src_underrun = '0;

  // single slave, so the bus ready is the slave's own
  assign hready = hreadyout;

  mmf_ahb_regs dut (.*);

  // result bookkeeping
  `include "tests/unit/ctrl/cases.svh"

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      case_errors++;
      $display("  error at cycle %0d: %s", cycle, what);
    end
  endtask

  task automatic begin_case(input string name);
    case_errors = 0;
    $display("case %s", name);
  endtask

  // AHB-Lite master, which sends queued transfers back-to-back unless a gap is asked for

  typedef struct {
    bit          write;
    logic [15:0] addr;
    logic [2:0]  size;
    logic [31:0] wdata;
    int          gap;
    logic [31:0] rdata;
    bit          resp;
    int          accept_cycle;
    int          done_cycle;
    int          waits;
    bit          first_low_resp;
    bit          done;
  } transfer_t;

  transfer_t transfers [$];
  int issue_index = 0;
  int address_index = -1;
  int data_index = -1;
  int gap_count = 0;
  bit data_first_cycle = 1'b0;

  function automatic int queue_transfer(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                                        input logic [2:0] size = 3'd2, input int gap = 0);
    transfer_t entry;
    entry.write = write;
    entry.addr = addr;
    entry.size = size;
    entry.wdata = wdata;
    entry.gap = gap;
    entry.rdata = 'x;
    entry.resp = 1'b0;
    entry.accept_cycle = -1;
    entry.done_cycle = -1;
    entry.waits = -1;
    entry.first_low_resp = 1'b0;
    entry.done = 1'b0;
    transfers.push_back(entry);
    return transfers.size() - 1;
  endfunction

  // sample the bus in mid-cycle and decide what the next clock edge does
  always @(negedge clk) begin
    if (!rst) begin
      if (data_index >= 0) begin
        if (data_first_cycle) begin
          transfers[data_index].first_low_resp = hresp & ~hreadyout;
        end
        data_first_cycle = 1'b0;
        if (hreadyout) begin
          transfers[data_index].rdata = hrdata;
          transfers[data_index].resp = hresp;
          transfers[data_index].done_cycle = cycle;
          transfers[data_index].waits = cycle - transfers[data_index].accept_cycle - 1;
          transfers[data_index].done = 1'b1;
          data_index = -1;
        end
      end
      if (hreadyout && address_index >= 0) begin
        transfers[address_index].accept_cycle = cycle;
        data_index = address_index;
        data_first_cycle = 1'b1;
        address_index = -1;
      end
      if (address_index < 0 && issue_index < transfers.size()) begin
        if (gap_count >= transfers[issue_index].gap) begin
          address_index = issue_index;
          issue_index++;
          gap_count = 0;
        end else begin
          gap_count++;
        end
      end
    end
  end

  // drive the address and data phases just after each clock edge
  always @(posedge clk) begin
    #1;
    if (address_index >= 0) begin
      hsel <= 1'b1;
      htrans <= 2'b10;
      haddr <= transfers[address_index].addr;
      hwrite <= transfers[address_index].write;
      hsize <= transfers[address_index].size;
    end else begin
      hsel <= 1'b0;
      htrans <= 2'b00;
      haddr <= 16'hDEAD;
      hwrite <= 1'b0;
      hsize <= 3'd2;
    end
    if (data_index >= 0 && transfers[data_index].write) begin
      hwdata <= transfers[data_index].wdata;
    end else begin
      hwdata <= 32'hBAAD_F00D;
    end
  end

  // return just after the edge that ends the transfer, when its register update is visible
  task automatic wait_done(input int index);
    while (!transfers[index].done) begin
      @(posedge clk);
    end
    #1;
  endtask

  task automatic write_word(input logic [15:0] addr, input logic [31:0] data);
    int index;
    index = queue_transfer(1'b1, addr, data);
    wait_done(index);
    check(transfers[index].resp == 1'b0, $sformatf("write 0x%03h got ERROR", addr));
    check(transfers[index].waits == REGISTER_WAITS,
          $sformatf("write 0x%03h took %0d wait states", addr, transfers[index].waits));
  endtask

  task automatic read_word(input logic [15:0] addr, output logic [31:0] data, input int waits = REGISTER_WAITS);
    int index;
    index = queue_transfer(1'b0, addr, '0);
    wait_done(index);
    data = transfers[index].rdata;
    check(transfers[index].resp == 1'b0, $sformatf("read 0x%03h got ERROR", addr));
    check(transfers[index].waits == waits,
          $sformatf("read 0x%03h took %0d wait states, expected %0d", addr, transfers[index].waits, waits));
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] expected, input int waits = REGISTER_WAITS);
    logic [31:0] data;
    read_word(addr, data, waits);
    check(data === expected, $sformatf("read 0x%03h gave 0x%08h, expected 0x%08h", addr, data, expected));
  endtask

  task automatic idle_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // move just past the next clock edge before changing model inputs
  task automatic step();
    @(posedge clk);
    #1;
  endtask

  // move into the first cycle of the data phase of a queued transfer
  task automatic enter_data_phase(input int index);
    while (transfers[index].accept_cycle < 0) begin
      @(posedge clk);
    end
    #1;
  endtask

  // move into the first cycle in which the register file presents a commit
  task automatic enter_commit_request();
    while (!sess_commit) begin
      @(posedge clk);
      #1;
    end
  endtask

  // partition models

  int rate_delay [8];
  int rate_countdown [8];
  logic [7:0] rate_pending = '0;
  logic [7:0] rate_target = '0;
  int rate_loads [8];
  int last_load_cycle [8];
  logic [7:0] load_seen = '0;
  logic [7:0] req_seen = '0;
  logic [1:0] sel_seen = '0;
  int counter_requests = 0;
  logic [31:0] counter_base = 32'h0100_0000;

  initial begin
    for (int pipe = 0; pipe < 8; pipe++) begin
      rate_delay[pipe] = 6;
      rate_loads[pipe] = 0;
      last_load_cycle[pipe] = -1;
    end
  end

  function automatic logic [31:0] counter_pattern(input int pipe, input logic [1:0] select);
    return counter_base + 32'(pipe * 16) + 32'(select);
  endfunction

  always @(negedge clk) begin
    load_seen = rate_load;
    req_seen = cnt_req;
    sel_seen = cnt_sel;
    if (!rst) begin
      check($countones(cnt_req) <= 1, "cnt_req is not one-hot");
      for (int pipe = 0; pipe < 8; pipe++) begin
        if (rate_load[pipe]) begin
          rate_loads[pipe]++;
          check(last_load_cycle[pipe] != cycle - 1, $sformatf("rate_load of pipe %0d longer than a cycle", pipe));
          last_load_cycle[pipe] = cycle;
          check(grant_stop[pipe], $sformatf("rate_load of pipe %0d without grant_stop", pipe));
          check(drained[pipe], $sformatf("rate_load of pipe %0d while not drained", pipe));
        end
      end
      if (cnt_req != 0) begin
        counter_requests++;
      end
    end
  end

  always @(posedge clk) begin
    #1;
    for (int pipe = 0; pipe < 8; pipe++) begin
      cnt_ack[pipe] <= req_seen[pipe];
      cnt_value[32 * pipe +: 32] <= req_seen[pipe] ? counter_pattern(pipe, sel_seen) : 32'hFFFF_FFFF;
      if (load_seen[pipe] && rate_delay[pipe] != NEVER) begin
        rate_pending[pipe] <= 1'b1;
        rate_target[pipe] <= rate_sel[pipe];
        rate_countdown[pipe] = rate_delay[pipe];
      end else if (rate_pending[pipe]) begin
        rate_countdown[pipe] = rate_countdown[pipe] - 1;
        if (rate_countdown[pipe] <= 0) begin
          rate_now[pipe] <= rate_target[pipe];
          rate_pending[pipe] <= 1'b0;
        end
      end
    end
  end

  // session memory model with its entry table read through sess_select

  logic [31:0]  table_entry [64];
  logic [255:0] table_row [64];
  logic         dispatch_read = 1'b0;
  int           commits = 0;
  int           commit_cycles = 0;
  logic         commit_seen = 1'b0;
  logic [5:0]   commit_index_seen;
  logic [31:0]  commit_entry_seen;
  logic [255:0] commit_row_seen;

  assign sess_commit_done = sess_commit & ~dispatch_read;
  assign sess_entry = table_entry[sess_select];

  initial begin
    for (int index = 0; index < 64; index++) begin
      table_entry[index] = '0;
      table_row[index] = '0;
    end
  end

  always @(negedge clk) begin
    commit_seen = 1'b0;
    if (!rst && sess_commit) begin
      commit_cycles++;
    end
    if (!rst && sess_commit_done) begin
      commit_seen = 1'b1;
      commit_index_seen = sess_commit_index;
      commit_entry_seen = {sess_valid, 9'd0, sess_header_length, 2'd0, sess_truncate_length};
      commit_row_seen = sess_template;
    end
  end

  always @(posedge clk) begin
    if (commit_seen) begin
      table_entry[commit_index_seen] <= commit_entry_seen;
      table_row[commit_index_seen] <= commit_row_seen;
      commits <= commits + 1;
    end
  end

  // Check that the next-state outputs load the flags one cycle later, as the allocator's copies do
  logic [7:0] stop_copy = '0;
  logic       commit_copy = 1'b0;

  always @(posedge clk) begin
    stop_copy <= rst ? 8'd0 : grant_stop_next;
    commit_copy <= rst ? 1'b0 : sess_commit_next;
  end

  always @(negedge clk) begin
    check(stop_copy == grant_stop, "grant_stop differs from the copy of grant_stop_next");
    check(commit_copy == sess_commit, "sess_commit differs from the copy of sess_commit_next");
  end

  // helpers

  task automatic apply_reset(input int cycles = 4);
    @(posedge clk);
    #1;
    rst = 1'b1;
    repeat (cycles) @(negedge clk);
    check(hreadyout == 1'b0, "hreadyout high in reset");
    check(cnt_req == 8'd0, "cnt_req in reset");
    check(sess_commit == 1'b0, "sess_commit in reset");
    @(posedge clk);
    #1;
    rst = 1'b0;
    address_index = -1;
    data_index = -1;
    issue_index = transfers.size();
    gap_count = 0;
  endtask

  task automatic pulse_sources(input logic [3:0] packet, input logic [3:0] drop, input logic [3:0] underrun);
    @(posedge clk);
    #1;
    src_packet = packet;
    src_session_drop = drop;
    src_underrun = underrun;
    @(posedge clk);
    #1;
    src_packet = '0;
    src_session_drop = '0;
    src_underrun = '0;
  endtask

  function automatic logic [31:0] status_expected(input logic [7:0] switching);
    return {rate_now, drained, pipe_reset, switching};
  endfunction

  // wait until the given condition on a pipe holds, with a limit
  task automatic wait_rate_now(input int pipe, input logic value, input int limit);
    int count = 0;
    while (rate_now[pipe] !== value && count < limit) begin
      @(posedge clk);
      count++;
    end
  endtask

  // test cases

  task automatic case_reset_values();
    begin_case("reset_values");
    apply_reset();
    expect_read(ADDR_ID, 32'h4D4D_4601);
    expect_read(ADDR_CTRL, 32'h0000_0001);
    expect_read(ADDR_UNDERRUN, 32'd512);
    expect_read(ADDR_STATUS, status_expected(8'h00));
    expect_read(ADDR_FLAGS, 32'h0);
    for (int word = 0; word < 8; word++) begin
      expect_read(ADDR_TEMPLATE + 16'(4 * word), 32'h0);
    end
    expect_read(ADDR_STAGE, 32'h0);
    expect_read(ADDR_SELECT, 32'h0);
    for (int pipe = 0; pipe < 8; pipe++) begin
      expect_read(ADDR_PIPE_CTRL + 16'(32 * pipe), {30'd0, rate_now[pipe], 1'b1});
      expect_read(ADDR_PIPE_STATUS + 16'(32 * pipe), {28'd0, rate_now[pipe], pipe_reset[pipe], drained[pipe], 1'b0});
    end
    for (int source = 0; source < 4; source++) begin
      expect_read(ADDR_SRC_PACKETS + 16'(8 * source), 32'h0, COUNTER_WAITS);
      expect_read(ADDR_SRC_DROPS + 16'(8 * source), 32'h0, COUNTER_WAITS);
    end
    check(src_enable == 1'b1, "src_enable reset value");
    check(underrun_cycles == 16'd512, "underrun_cycles reset value");
    check(pipe_enable == 8'hFF, "pipe_enable reset value");
    check(grant_stop == 8'h00, "grant_stop reset value");
    check(sess_valid == 1'b0 && sess_header_length == 0 && sess_truncate_length == 0, "staging reset value");
    end_case("reset_values");
  endtask

  // start an access in the first cycle in which hreadyout is high after reset
  task automatic case_first_ready_cycle();
    int index;
    int first_high;
    begin_case("first_ready_cycle");
    write_word(ADDR_UNDERRUN, 32'h0000_1234);
    step();
    rst = 1'b1;
    address_index = -1;
    data_index = -1;
    issue_index = transfers.size();
    repeat (3) step();
    rst = 1'b0;
    index = queue_transfer(1'b0, ADDR_UNDERRUN, '0);
    // the master issues the read while hreadyout is still low, so it is accepted in the first high cycle
    @(negedge clk);
    check(!hreadyout, "hreadyout high in the first cycle after reset");
    @(negedge clk);
    check(hreadyout, "hreadyout low in the second cycle after reset");
    first_high = cycle;
    wait_done(index);
    check(transfers[index].accept_cycle == first_high,
          $sformatf("read accepted at %0d, first ready cycle %0d", transfers[index].accept_cycle, first_high));
    check(transfers[index].rdata == 32'd512, $sformatf("first read gave 0x%08h", transfers[index].rdata));
    check(transfers[index].resp == 1'b0 && transfers[index].waits == REGISTER_WAITS, "first read response");
    index = queue_transfer(1'b1, ADDR_CTRL, 32'h0);
    wait_done(index);
    expect_read(ADDR_CTRL, 32'h0);
    write_word(ADDR_CTRL, 32'h1);
    end_case("first_ready_cycle");
  endtask

  task automatic case_read_write_registers();
    logic [31:0] data;
    begin_case("read_write_registers");
    write_word(ADDR_CTRL, 32'hFFFF_FFFE);
    check(src_enable == 1'b0, "src_enable output after write 0");
    expect_read(ADDR_CTRL, 32'h0);
    write_word(ADDR_CTRL, 32'hFFFF_FFFF);
    check(src_enable == 1'b1, "src_enable output after write 1");
    expect_read(ADDR_CTRL, 32'h1);
    write_word(ADDR_UNDERRUN, 32'hABCD_0000);
    expect_read(ADDR_UNDERRUN, 32'h0);
    check(underrun_cycles == 16'h0000, "underrun_cycles 0");
    write_word(ADDR_UNDERRUN, 32'h1234_FEDC);
    expect_read(ADDR_UNDERRUN, 32'h0000_FEDC);
    check(underrun_cycles == 16'hFEDC, "underrun_cycles output");
    for (int word = 0; word < 8; word++) begin
      write_word(ADDR_TEMPLATE + 16'(4 * word), 32'hA5A5_0000 + 32'(word * 32'h0101));
    end
    for (int word = 0; word < 8; word++) begin
      expect_read(ADDR_TEMPLATE + 16'(4 * word), 32'hA5A5_0000 + 32'(word * 32'h0101));
      check(sess_template[32 * word +: 32] == 32'hA5A5_0000 + 32'(word * 32'h0101), "sess_template output");
    end
    write_word(ADDR_STAGE, 32'hFFFF_FFFF);
    expect_read(ADDR_STAGE, 32'h8020_3FFF);
    check(sess_header_length == 6'd32 && sess_truncate_length == 14'h3FFF && sess_valid, "staging outputs");
    for (int length = 0; length < 64; length++) begin
      write_word(ADDR_STAGE, {1'b0, 9'd0, 6'(length), 2'd0, 14'(length * 7)});
      expect_read(ADDR_STAGE, {1'b0, 9'd0, (length > 32) ? 6'd32 : 6'(length), 2'd0, 14'(length * 7)});
    end
    write_word(ADDR_SELECT, 32'hFFFF_FFC5);
    expect_read(ADDR_SELECT, 32'h0000_0005);
    check(sess_select == 6'd5, "sess_select output");
    write_word(ADDR_SELECT, 32'h0);
    for (int pipe = 0; pipe < 8; pipe++) begin
      write_word(ADDR_PIPE_CTRL + 16'(32 * pipe), {30'h3FFF_FFFF, rate_now[pipe], 1'b0});
      check(pipe_enable[pipe] == 1'b0, $sformatf("pipe_enable[%0d] after write 0", pipe));
      expect_read(ADDR_PIPE_CTRL + 16'(32 * pipe), {30'd0, rate_now[pipe], 1'b0});
    end
    for (int pipe = 0; pipe < 8; pipe++) begin
      write_word(ADDR_PIPE_CTRL + 16'(32 * pipe), {30'd0, rate_now[pipe], 1'b1});
    end
    check(pipe_enable == 8'hFF, "pipe_enable after write 1");
    check(grant_stop == 8'h00, "a write of the current rate started a switch");
    read_word(ADDR_FLAGS, data);
    check(data == 32'h0, "a write of the current rate set a flag");
    end_case("read_write_registers");
  endtask

  // a read issued straight after a write to the same register returns the written value
  task automatic case_back_to_back();
    int index [$];
    logic [15:0] addr [$];
    logic [31:0] expected [$];
    begin_case("back_to_back");
    addr = '{ADDR_CTRL, ADDR_UNDERRUN, ADDR_TEMPLATE + 16'd12, ADDR_STAGE, ADDR_SELECT, ADDR_PIPE_CTRL + 16'd64};
    expected = '{32'h0, 32'h0000_4321, 32'hCAFE_F00D, 32'h0020_0123, 32'h0000_002A, {30'd0, rate_now[2], 1'b0}};
    index.push_back(queue_transfer(1'b1, ADDR_CTRL, 32'h0));
    index.push_back(queue_transfer(1'b0, ADDR_CTRL, '0));
    index.push_back(queue_transfer(1'b1, ADDR_UNDERRUN, 32'h8765_4321));
    index.push_back(queue_transfer(1'b0, ADDR_UNDERRUN, '0));
    index.push_back(queue_transfer(1'b1, ADDR_TEMPLATE + 16'd12, 32'hCAFE_F00D));
    index.push_back(queue_transfer(1'b0, ADDR_TEMPLATE + 16'd12, '0));
    index.push_back(queue_transfer(1'b1, ADDR_STAGE, 32'h7F3F_C123));
    index.push_back(queue_transfer(1'b0, ADDR_STAGE, '0));
    index.push_back(queue_transfer(1'b1, ADDR_SELECT, 32'h0000_006A));
    index.push_back(queue_transfer(1'b0, ADDR_SELECT, '0));
    index.push_back(queue_transfer(1'b1, ADDR_PIPE_CTRL + 16'd64, {30'd0, rate_now[2], 1'b0}));
    index.push_back(queue_transfer(1'b0, ADDR_PIPE_CTRL + 16'd64, '0));
    wait_done(index[$]);
    for (int step = 0; step < 6; step++) begin
      check(transfers[index[2 * step]].waits == REGISTER_WAITS && transfers[index[2 * step + 1]].waits == REGISTER_WAITS,
            $sformatf("wrong wait states in back-to-back access to 0x%03h", addr[step]));
      check(transfers[index[2 * step + 1]].accept_cycle == transfers[index[2 * step]].accept_cycle + REGISTER_WAITS + 1,
            $sformatf("transfers to 0x%03h were not back-to-back", addr[step]));
      check(transfers[index[2 * step + 1]].rdata === expected[step],
            $sformatf("read after write of 0x%03h gave 0x%08h, expected 0x%08h", addr[step],
                      transfers[index[2 * step + 1]].rdata, expected[step]));
    end
    write_word(ADDR_CTRL, 32'h1);
    write_word(ADDR_PIPE_CTRL + 16'd64, {30'd0, rate_now[2], 1'b1});
    write_word(ADDR_SELECT, 32'h0);
    end_case("back_to_back");
  endtask

  task automatic case_read_only_and_unmapped();
    logic [15:0] unmapped [$];
    int index;
    begin_case("read_only_and_unmapped");
    write_word(ADDR_ID, 32'h0);
    write_word(ADDR_STATUS, 32'hFFFF_FFFF);
    write_word(ADDR_SRC_PACKETS, 32'h1234);
    write_word(ADDR_ENTRY, 32'hFFFF_FFFF);
    write_word(ADDR_PIPE_STATUS, 32'hF);
    write_word(ADDR_PIPE_SENT, 32'h55);
    expect_read(ADDR_ID, 32'h4D4D_4601);
    expect_read(ADDR_STATUS, status_expected(8'h00));
    expect_read(ADDR_SRC_PACKETS, 32'h0, COUNTER_WAITS);
    expect_read(ADDR_ENTRY, table_entry[0]);
    expect_read(ADDR_PIPE_STATUS, {28'd0, rate_now[0], pipe_reset[0], drained[0], 1'b0});
    expect_read(ADDR_COMMIT, 32'h0);
    check(commits == 0, "a read of SESS_COMMIT committed");
    unmapped = '{16'h014, 16'h018, 16'h01C, 16'h070, 16'h0FC, 16'h118, 16'h11C, 16'h1F8, 16'h200, 16'h204,
                 16'h300, 16'h1000, 16'h8004, 16'hFFFC, 16'h0104 + 16'h0100};
    foreach (unmapped[position]) begin
      write_word(unmapped[position], 32'hFFFF_FFFF);
      expect_read(unmapped[position], 32'h0);
    end
    index = counter_requests;
    expect_read(ADDR_CTRL, 32'h1);
    expect_read(ADDR_UNDERRUN, {16'd0, underrun_cycles});
    expect_read(ADDR_FLAGS, 32'h0);
    expect_read(ADDR_SELECT, 32'h0);
    check(pipe_enable == 8'hFF && grant_stop == 8'h00, "unmapped write changed pipe control");
    check(counter_requests == index, "a plain read requested a partition counter");
    end_case("read_only_and_unmapped");
  endtask

  task automatic case_error_response();
    logic [31:0] before_underrun;
    int index;
    int requests;
    int commits_before;
    begin_case("error_response");
    write_word(ADDR_UNDERRUN, 32'h0000_0777);
    requests = counter_requests;
    commits_before = commits;
    for (int size = 0; size < 8; size++) begin
      if (size == 2) begin
        continue;
      end
      index = queue_transfer(1'b1, ADDR_UNDERRUN, 32'h0000_0123, 3'(size));
      wait_done(index);
      check(transfers[index].resp && transfers[index].first_low_resp && transfers[index].waits == 1,
            $sformatf("write with hsize %0d: resp %0b first %0b waits %0d", size, transfers[index].resp,
                      transfers[index].first_low_resp, transfers[index].waits));
      index = queue_transfer(1'b0, ADDR_ID, '0, 3'(size));
      wait_done(index);
      check(transfers[index].resp && transfers[index].first_low_resp && transfers[index].waits == 1,
            $sformatf("read with hsize %0d: two-cycle ERROR expected", size));
      index = queue_transfer(1'b0, ADDR_PIPE_SENT + 16'h20, '0, 3'(size));
      wait_done(index);
      check(transfers[index].resp && transfers[index].waits == 1, "counter read with bad hsize");
      index = queue_transfer(1'b1, ADDR_COMMIT, 32'h3, 3'(size));
      wait_done(index);
      check(transfers[index].resp && transfers[index].waits == 1, "commit with bad hsize");
      index = queue_transfer(1'b1, ADDR_PIPE_CTRL, {30'd0, ~rate_now[0], 1'b0}, 3'(size));
      wait_done(index);
      check(transfers[index].resp && transfers[index].waits == 1, "rate write with bad hsize");
      index = queue_transfer(1'b1, ADDR_FLAGS, 32'hFFF, 3'(size));
      wait_done(index);
      check(transfers[index].resp, "flags write with bad hsize");
    end
    check(counter_requests == requests, "a bad-size counter read requested a counter");
    check(commits == commits_before && commit_cycles == 0, "a bad-size commit reached the session memory");
    check(grant_stop == 8'h00 && pipe_enable == 8'hFF, "a bad-size write changed pipe control");
    read_word(ADDR_UNDERRUN, before_underrun);
    check(before_underrun == 32'h0000_0777, "a bad-size write changed UNDERRUN");
    // follow an ERROR straight away with a normal transfer
    index = queue_transfer(1'b1, ADDR_UNDERRUN, 32'h1, 3'd0);
    void'(queue_transfer(1'b1, ADDR_UNDERRUN, 32'h0000_0200));
    void'(queue_transfer(1'b0, ADDR_UNDERRUN, '0));
    wait_done(index + 2);
    check(transfers[index].resp && !transfers[index + 1].resp && !transfers[index + 2].resp, "responses after ERROR");
    check(transfers[index + 2].rdata == 32'h200, "write after ERROR");
    end_case("error_response");
  endtask

  task automatic case_flags_w1c();
    logic [31:0] data;
    int index;
    begin_case("flags_w1c");
    pulse_sources(4'b0000, 4'b0000, 4'b1010);
    expect_read(ADDR_FLAGS, 32'h0000_0A00);
    pulse_sources(4'b0000, 4'b0000, 4'b0101);
    expect_read(ADDR_FLAGS, 32'h0000_0F00);
    write_word(ADDR_FLAGS, 32'hFFFF_F2FF);
    expect_read(ADDR_FLAGS, 32'h0000_0D00);
    write_word(ADDR_FLAGS, 32'h0000_0000);
    expect_read(ADDR_FLAGS, 32'h0000_0D00);
    // raise an underrun in the last data cycle of a clear of the same bit, the event wins
    index = queue_transfer(1'b1, ADDR_FLAGS, 32'h0000_0F00);
    enter_data_phase(index);
    repeat (REGISTER_WAITS) step();
    src_underrun = 4'b0100;
    @(posedge clk);
    #1;
    src_underrun = 4'b0000;
    wait_done(index);
    expect_read(ADDR_FLAGS, 32'h0000_0400);
    // an event in the first data cycle comes before the clear takes effect, so it is cleared
    index = queue_transfer(1'b1, ADDR_FLAGS, 32'h0000_0600);
    enter_data_phase(index);
    src_underrun = 4'b0010;
    @(posedge clk);
    #1;
    src_underrun = 4'b0000;
    wait_done(index);
    expect_read(ADDR_FLAGS, 32'h0);
    pulse_sources(4'b0000, 4'b0000, 4'b0100);
    write_word(ADDR_FLAGS, 32'h0000_0400);
    expect_read(ADDR_FLAGS, 32'h0);
    // a clear followed at once by a read returns the cleared value
    pulse_sources(4'b0000, 4'b0000, 4'b1111);
    index = queue_transfer(1'b1, ADDR_FLAGS, 32'h0000_0300);
    void'(queue_transfer(1'b0, ADDR_FLAGS, '0));
    wait_done(index + 1);
    check(transfers[index + 1].rdata == 32'h0000_0C00, $sformatf("read after clear gave 0x%08h", transfers[index + 1].rdata));
    write_word(ADDR_FLAGS, 32'hFFFF_FFFF);
    read_word(ADDR_FLAGS, data);
    check(data == 32'h0, "flags not clear");
    end_case("flags_w1c");
  endtask

  task automatic case_source_counters();
    int expected_packets [4];
    int expected_drops [4];
    logic [3:0] packet;
    logic [3:0] drop;
    begin_case("source_counters");
    for (int source = 0; source < 4; source++) begin
      expected_packets[source] = 0;
      expected_drops[source] = 0;
    end
    for (int step = 0; step < 40; step++) begin
      packet = 4'($urandom);
      drop = 4'($urandom);
      @(posedge clk);
      #1;
      src_packet = packet;
      src_session_drop = drop;
      for (int source = 0; source < 4; source++) begin
        expected_packets[source] += int'(packet[source]);
        expected_drops[source] += int'(drop[source]);
      end
    end
    @(posedge clk);
    #1;
    src_packet = '0;
    src_session_drop = '0;
    for (int source = 0; source < 4; source++) begin
      expect_read(ADDR_SRC_PACKETS + 16'(8 * source), 32'(expected_packets[source]), COUNTER_WAITS);
      expect_read(ADDR_SRC_DROPS + 16'(8 * source), 32'(expected_drops[source]), COUNTER_WAITS);
    end
    end_case("source_counters");
  endtask

  task automatic case_partition_counters();
    int index;
    int requests;
    begin_case("partition_counters");
    for (int pipe = 0; pipe < 8; pipe++) begin
      for (int select = 0; select < 4; select++) begin
        counter_base = 32'($urandom);
        requests = counter_requests;
        expect_read(ADDR_PIPE_SENT + 16'(32 * pipe + 4 * select), counter_pattern(pipe, 2'(select)), COUNTER_WAITS);
        check(counter_requests == requests + 1, "a counter read did not request exactly once");
      end
    end
    // read counters back-to-back, each with two wait states
    index = queue_transfer(1'b0, ADDR_PIPE_SENT + 16'h0E0, '0);
    void'(queue_transfer(1'b0, ADDR_PIPE_SENT + 16'h004, '0));
    void'(queue_transfer(1'b0, ADDR_ID, '0));
    void'(queue_transfer(1'b0, ADDR_PIPE_SENT + 16'h0A8, '0));
    wait_done(index + 3);
    check(transfers[index].rdata == counter_pattern(7, 2'd0) && transfers[index].waits == COUNTER_WAITS, "counter 7/0");
    check(transfers[index + 1].rdata == counter_pattern(0, 2'd1) && transfers[index + 1].waits == COUNTER_WAITS, "counter 0/1");
    check(transfers[index + 2].rdata == 32'h4D4D_4601 && transfers[index + 2].waits == REGISTER_WAITS, "ID after counter");
    check(transfers[index + 3].rdata == counter_pattern(5, 2'd2) && transfers[index + 3].waits == COUNTER_WAITS, "counter 5/2");
    end_case("partition_counters");
  endtask

  task automatic case_session_commit();
    int index;
    logic [255:0] row;
    begin_case("session_commit");
    // stage and commit session 9 with no dispatch read in the way
    for (int word = 0; word < 8; word++) begin
      write_word(ADDR_TEMPLATE + 16'(4 * word), 32'h0909_0000 + 32'(word));
      row[32 * word +: 32] = 32'h0909_0000 + 32'(word);
    end
    write_word(ADDR_STAGE, 32'h8018_0100);
    index = queue_transfer(1'b1, ADDR_COMMIT, 32'hFFFF_FFC9);
    wait_done(index);
    check(transfers[index].waits == COMMIT_WAITS && !transfers[index].resp,
          $sformatf("commit without a dispatch read took %0d wait states", transfers[index].waits));
    @(negedge clk);
    check(table_entry[9] == 32'h8018_0100, $sformatf("entry 9 is 0x%08h", table_entry[9]));
    check(table_row[9] == row, "row 9 template");
    check(sess_commit == 1'b0, "sess_commit still high");
    write_word(ADDR_SELECT, 32'd9);
    expect_read(ADDR_ENTRY, 32'h8018_0100);
    // meet a dispatch read, the commit holds the bus for one more wait state
    write_word(ADDR_STAGE, 32'h0005_0033);
    index = queue_transfer(1'b1, ADDR_COMMIT, 32'd10);
    void'(queue_transfer(1'b1, ADDR_STAGE, 32'h8001_0001));
    enter_commit_request();
    dispatch_read = 1'b1;
    @(posedge clk);
    #1;
    dispatch_read = 1'b0;
    wait_done(index + 1);
    check(transfers[index].waits == COMMIT_WAITS + 1,
          $sformatf("commit with a dispatch read took %0d wait states", transfers[index].waits));
    @(negedge clk);
    check(table_entry[10] == 32'h0005_0033, $sformatf("entry 10 is 0x%08h, the staging write overtook the commit", table_entry[10]));
    expect_read(ADDR_STAGE, 32'h8001_0001);
    // read the entry straight after committing the selected session
    write_word(ADDR_SELECT, 32'd11);
    write_word(ADDR_STAGE, 32'h8020_2222);
    index = queue_transfer(1'b1, ADDR_COMMIT, 32'd11);
    void'(queue_transfer(1'b0, ADDR_ENTRY, '0));
    wait_done(index + 1);
    check(transfers[index + 1].rdata == 32'h8020_2222, $sformatf("entry read after commit gave 0x%08h", transfers[index + 1].rdata));
    // hold the commit while dispatch reads keep the memory busy
    write_word(ADDR_STAGE, 32'h0000_0444);
    index = queue_transfer(1'b1, ADDR_COMMIT, 32'd12);
    enter_commit_request();
    dispatch_read = 1'b1;
    repeat (3) @(negedge clk);
    check(!transfers[index].done && sess_commit && sess_commit_index == 6'd12, "commit not held");
    @(posedge clk);
    #1;
    dispatch_read = 1'b0;
    wait_done(index);
    check(transfers[index].waits == COMMIT_WAITS + 3,
          $sformatf("commit that met three dispatch reads took %0d wait states", transfers[index].waits));
    @(negedge clk);
    check(table_entry[12] == 32'h0000_0444, "held commit");
    end_case("session_commit");
  endtask

  // the entry of a newly selected session, read straight after the select write
  task automatic case_select_then_entry();
    int index;
    begin_case("select_then_entry");
    table_entry[20] = 32'h8011_0020;
    table_entry[21] = 32'h8012_0021;
    write_word(ADDR_SELECT, 32'd20);
    index = queue_transfer(1'b1, ADDR_SELECT, 32'd21);
    void'(queue_transfer(1'b0, ADDR_ENTRY, '0));
    void'(queue_transfer(1'b0, ADDR_ENTRY, '0));
    wait_done(index + 2);
    check(transfers[index + 2].rdata == 32'h8012_0021, "entry one transfer after the select write");
    check(transfers[index + 1].rdata == 32'h8012_0021,
          $sformatf("entry read straight after the select write gave 0x%08h", transfers[index + 1].rdata));
    end_case("select_then_entry");
  endtask

  // run one switch and check its order cycle by cycle
  task automatic case_rate_switch_order(input int pipe);
    int write_cycle;
    int idle_cycle;
    int drained_cycle;
    int index;
    logic target;
    string name;
    name = $sformatf("rate_switch_order_pipe%0d", pipe);
    begin_case(name);
    step();
    target = ~rate_now[pipe];
    rate_delay[pipe] = 5;
    line_idle[2 * pipe] = 1'b0;
    line_idle[2 * pipe + 1] = 1'b1;
    drained[pipe] = 1'b1;
    index = queue_transfer(1'b1, ADDR_PIPE_CTRL + 16'(32 * pipe), {30'd0, target, 1'b1});
    wait_done(index);
    write_cycle = transfers[index].done_cycle;
    @(negedge clk);
    check(grant_stop[pipe] && cycle == write_cycle + 1, "grant_stop not high the cycle after the write");
    check(grant_stop == (8'd1 << pipe), "grant_stop on another pipe");
    expect_read(ADDR_PIPE_STATUS + 16'(32 * pipe), {28'd0, rate_now[pipe], pipe_reset[pipe], drained[pipe], 1'b1});
    expect_read(ADDR_STATUS, status_expected(8'd1 << pipe));
    expect_read(ADDR_PIPE_CTRL + 16'(32 * pipe), {30'd0, ~target, 1'b1});
    // hold line 0 busy, then free it with line 1 busy for a while
    idle_cycles(6);
    #1;
    line_idle[2 * pipe] = 1'b1;
    line_idle[2 * pipe + 1] = 1'b0;
    idle_cycles(5);
    #1;
    drained[pipe] = 1'b0;
    line_idle[2 * pipe + 1] = 1'b1;
    @(negedge clk);
    idle_cycle = cycle;
    // keep drained low past the settle time, then raise it
    idle_cycles(8);
    check(rate_loads[pipe] == 0, "rate_load before drained");
    #1;
    drained[pipe] = 1'b1;
    @(negedge clk);
    drained_cycle = cycle;
    while (rate_loads[pipe] == 0 && cycle < drained_cycle + 5) begin
      @(negedge clk);
    end
    check(rate_loads[pipe] == 1 && last_load_cycle[pipe] == drained_cycle + 1,
          $sformatf("rate_load at %0d, drained from %0d", last_load_cycle[pipe], drained_cycle));
    check(rate_sel[pipe] == target, "rate_sel with rate_load");
    check(last_load_cycle[pipe] > idle_cycle + 4, "rate_load within four cycles of the lines going idle");
    wait_rate_now(pipe, target, 20);
    @(negedge clk);
    @(negedge clk);
    check(!grant_stop[pipe], "grant_stop still high after the new rate");
    expect_read(ADDR_PIPE_STATUS + 16'(32 * pipe), {28'd0, target, pipe_reset[pipe], drained[pipe], 1'b0});
    expect_read(ADDR_PIPE_CTRL + 16'(32 * pipe), {30'd0, target, 1'b1});
    check(rate_loads[pipe] == 1, "more than one rate_load");
    rate_loads[pipe] = 0;
    end_case(name);
  endtask

  // measure the settle time: lines idle at cycle C, drained already high, rate_load at C + 6
  task automatic case_rate_settle_time();
    int index;
    int idle_cycle;
    begin_case("rate_settle_time");
    step();
    rate_delay[1] = 3;
    line_idle[3:2] = 2'b01;
    index = queue_transfer(1'b1, ADDR_PIPE_CTRL + 16'h20, {30'd0, ~rate_now[1], 1'b1});
    wait_done(index);
    idle_cycles(3);
    #1;
    line_idle[3:2] = 2'b11;
    @(negedge clk);
    idle_cycle = cycle;
    idle_cycles(12);
    check(rate_loads[1] == 1, "no rate_load");
    check(last_load_cycle[1] == idle_cycle + 6,
          $sformatf("lines idle at %0d, rate_load at %0d, expected %0d", idle_cycle, last_load_cycle[1], idle_cycle + 6));
    // a line that turns busy again during the four cycles restarts the wait
    idle_cycles(10);
    check(!grant_stop[1], "switch did not finish");
    rate_loads[1] = 0;
    index = queue_transfer(1'b1, ADDR_PIPE_CTRL + 16'h20, {30'd0, ~rate_now[1], 1'b1});
    wait_done(index);
    @(negedge clk);
    idle_cycles(2);
    #1;
    line_idle[2] = 1'b0;
    @(posedge clk);
    #1;
    line_idle[2] = 1'b1;
    @(negedge clk);
    idle_cycle = cycle;
    idle_cycles(12);
    check(last_load_cycle[1] == idle_cycle + 6,
          $sformatf("after a busy cycle: idle at %0d, rate_load at %0d", idle_cycle, last_load_cycle[1]));
    idle_cycles(10);
    rate_loads[1] = 0;
    end_case("rate_settle_time");
  endtask

  // write slow and then fast 10 cycles apart: the second write is ignored and flagged
  task automatic case_rate_write_during_switch();
    int index;
    begin_case("rate_write_during_switch");
    if (rate_now[4]) begin
      write_word(ADDR_PIPE_CTRL + 16'h80, 32'h1);
      wait_rate_now(4, 1'b0, 40);
      idle_cycles(2);
    end
    rate_loads[4] = 0;
    check(rate_now[4] == 1'b0 && !grant_stop[4], "pipe 4 not on the fast clock");
    rate_delay[4] = 30;
    write_word(ADDR_FLAGS, 32'hFFF);
    index = queue_transfer(1'b1, ADDR_PIPE_CTRL + 16'h80, 32'h3);
    void'(queue_transfer(1'b1, ADDR_PIPE_CTRL + 16'h80, 32'h0, 3'd2, 9));
    void'(queue_transfer(1'b0, ADDR_FLAGS, '0));
    void'(queue_transfer(1'b0, ADDR_PIPE_CTRL + 16'h80, '0));
    wait_done(index + 3);
    check(transfers[index + 1].accept_cycle == transfers[index].accept_cycle + 10, "writes not 10 cycles apart");
    check(transfers[index + 2].rdata == 32'h0000_0010, $sformatf("FLAGS after the second write 0x%08h", transfers[index + 2].rdata));
    check(transfers[index + 3].rdata == 32'h0, "enable bit of the ignored write not taken");
    check(pipe_enable[4] == 1'b0, "pipe_enable[4]");
    check(grant_stop[4] && rate_sel[4] == 1'b1, "switch towards slow cancelled");
    wait_rate_now(4, 1'b1, 80);
    idle_cycles(2);
    check(rate_now[4] == 1'b1 && !grant_stop[4], "pipe 4 did not end on the slow clock");
    check(rate_loads[4] == 1, $sformatf("%0d rate loads on pipe 4", rate_loads[4]));
    expect_read(ADDR_PIPE_CTRL + 16'h80, 32'h2);
    expect_read(ADDR_FLAGS, 32'h0000_0010);
    write_word(ADDR_FLAGS, 32'h0000_0010);
    write_word(ADDR_PIPE_CTRL + 16'h80, 32'h3);
    check(!grant_stop[4], "a write of the current rate started a switch");
    expect_read(ADDR_FLAGS, 32'h0);
    rate_loads[4] = 0;
    end_case("rate_write_during_switch");
  endtask

  // a pipe reset holds drained low, and the switch waits for it
  task automatic case_rate_switch_pipe_reset();
    int index;
    begin_case("rate_switch_pipe_reset");
    step();
    rate_delay[6] = 4;
    pipe_reset[6] = 1'b1;
    drained[6] = 1'b0;
    index = queue_transfer(1'b1, ADDR_PIPE_CTRL + 16'hC0, {30'd0, ~rate_now[6], 1'b1});
    wait_done(index);
    expect_read(ADDR_STATUS, status_expected(8'h40));
    idle_cycles(20);
    check(rate_loads[6] == 0 && grant_stop[6], "switch went on while the pipe was in reset");
    #1;
    pipe_reset[6] = 1'b0;
    idle_cycles(3);
    #1;
    drained[6] = 1'b1;
    idle_cycles(15);
    check(rate_loads[6] == 1 && !grant_stop[6], "switch did not finish after the pipe reset");
    rate_loads[6] = 0;
    end_case("rate_switch_pipe_reset");
  endtask

  // a switch towards a stopped clock stays in progress without holding the bus
  task automatic case_rate_stopped_clock();
    int index;
    begin_case("rate_stopped_clock");
    rate_delay[5] = NEVER;
    index = queue_transfer(1'b1, ADDR_PIPE_CTRL + 16'hA0, {30'd0, ~rate_now[5], 1'b1});
    wait_done(index);
    idle_cycles(200);
    check(rate_loads[5] == 1, "no single rate_load towards the stopped clock");
    check(grant_stop[5], "grants resumed without the new rate");
    expect_read(ADDR_PIPE_STATUS + 16'hA0, {28'd0, rate_now[5], pipe_reset[5], drained[5], 1'b1});
    expect_read(ADDR_STATUS, status_expected(8'h20));
    expect_read(ADDR_PIPE_SENT + 16'hA0, counter_pattern(5, 2'd0), COUNTER_WAITS);
    write_word(ADDR_PIPE_CTRL + 16'hA0, {30'd0, rate_now[5], 1'b1});
    expect_read(ADDR_FLAGS, 32'h0000_0020);
    check(rate_loads[5] == 1, "the ignored write loaded a rate");
    // a fabric reset ends the switch, and the rate bit reads the partition's rate
    apply_reset();
    check(grant_stop == 8'h00, "grant_stop after reset");
    expect_read(ADDR_PIPE_CTRL + 16'hA0, {30'd0, rate_now[5], 1'b1});
    expect_read(ADDR_FLAGS, 32'h0);
    rate_delay[5] = 6;
    rate_loads[5] = 0;
    end_case("rate_stopped_clock");
  endtask

  // run switches on every pipe at once
  task automatic case_rate_all_pipes();
    int index;
    logic [7:0] start_rate;
    begin_case("rate_all_pipes");
    start_rate = rate_now;
    for (int pipe = 0; pipe < 8; pipe++) begin
      rate_delay[pipe] = 12 + pipe;
      rate_loads[pipe] = 0;
      index = queue_transfer(1'b1, ADDR_PIPE_CTRL + 16'(32 * pipe), {30'd0, ~start_rate[pipe], 1'b1});
    end
    // read the status straight after the last rate write
    index = queue_transfer(1'b0, ADDR_STATUS, '0);
    wait_done(index);
    check(transfers[index].rdata == {start_rate, drained, pipe_reset, 8'hFF},
          $sformatf("STATUS straight after the rate writes gave 0x%08h", transfers[index].rdata));
    idle_cycles(50);
    check(rate_now == ~start_rate, "not every pipe switched");
    check(grant_stop == 8'h00, "grant_stop left high");
    for (int pipe = 0; pipe < 8; pipe++) begin
      check(rate_loads[pipe] == 1, $sformatf("pipe %0d had %0d rate loads", pipe, rate_loads[pipe]));
      rate_loads[pipe] = 0;
    end
    expect_read(ADDR_STATUS, status_expected(8'h00));
    end_case("rate_all_pipes");
  endtask

  initial begin
    $display("tb_ahb_regs: start");
    case_reset_values();
    case_first_ready_cycle();
    case_read_write_registers();
    case_back_to_back();
    case_read_only_and_unmapped();
    case_error_response();
    case_flags_w1c();
    case_source_counters();
    case_partition_counters();
    case_session_commit();
    case_select_then_entry();
    for (int pipe = 0; pipe < 8; pipe++) begin
      case_rate_switch_order(pipe);
    end
    case_rate_settle_time();
    case_rate_write_during_switch();
    case_rate_switch_pipe_reset();
    case_rate_stopped_clock();
    case_rate_all_pipes();
    $display("tb_ahb_regs: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL tb_ahb_regs timeout");
    $finish;
  end

endmodule
