// Top data path unit testbench

`timescale 1ns/1ps

module tb_datapath;

  localparam int SOURCES = 4;
  localparam int PIPES = 8;
  localparam int LINES = 16;
  localparam int DEPTH = mmf_pkg::FIFO_DEPTH;
  localparam int MAX_PACKETS = 20000;
  localparam int MAX_BEATS = 1100;

  localparam longint WATCHDOG_NS = 2000000;

  `include "tests/unit/top/bench_clock.svh"

  // source ports
  logic [127:0] tdata [SOURCES];
  logic [15:0]  tkeep [SOURCES];
  logic         tlast [SOURCES];
  logic [11:0]  tuser [SOURCES];
  logic         tvalid [SOURCES];
  logic         tready [SOURCES];

  // control
  logic         src_enable = 1'b1;
  logic [15:0]  underrun_cycles = 16'd512;
  logic [7:0]   grant_stop_next = 8'd0;
  logic [7:0]   grant_stop;

  // session staging
  logic [255:0] stage_template = '0;
  logic [13:0]  stage_truncate = '0;
  logic [5:0]   stage_header_length = '0;
  logic         stage_valid = 1'b0;
  logic         commit_start = 1'b0;
  logic         commit_next;
  logic         commit;
  logic [5:0]   commit_index = '0;
  logic         commit_done;
  logic [5:0]   sess_select = '0;
  logic [31:0]  sess_entry;

  // internal buses
  logic [3:0]    cell_ce;
  logic [3:0]    cell_we;
  logic [31:0]   cell_addr;
  logic [511:0]  cell_wdata_even;
  logic [511:0]  cell_wdata_odd;
  logic [511:0]  cell_rdata_even;
  logic [511:0]  cell_rdata_odd;
  logic [31:0]   req;
  logic [63:0]   req_class;
  logic [31:0]   req_mirror;
  logic [191:0]  req_session;
  logic [3:0]    grant_valid;
  logic [11:0]   grant_pipe;
  logic [3:0]    grant_line;
  logic [3:0]    release_valid;
  logic [15:0]   release_line;
  logic          dispatch_valid;
  logic [5:0]    dispatch_session;
  logic [15:0]   line_held;
  logic [3:0]    read_valid;
  logic [15:0]   read_line;
  logic [3:0]    read_first;
  logic [3:0]    read_last;
  logic [3:0]    read_header;
  logic [3:0]    read_open;
  logic [15:0]   read_bytes;
  logic [7:0]    read_class;
  logic [3:0]    read_mirror;
  logic [3:0]    read_error;
  logic [511:0]  read_data;
  logic          session_valid;
  logic [127:0]  header_low;
  logic [127:0]  header_high;
  logic [5:0]    header_length;
  logic [13:0]   header_truncate;
  logic          sess_sram_ce;
  logic          sess_sram_we;
  logic [5:0]    sess_sram_addr;
  logic [255:0]  sess_sram_wdata;
  logic [255:0]  sess_sram_rdata;
  logic [15:0]   line_valid;
  logic [15:0]   line_first;
  logic [15:0]   line_last;
  logic [15:0]   line_header;
  logic [63:0]   line_bytes;
  logic [255:0]  line_meta;
  logic [2047:0] line_data;
  logic [31:0]   line_credit;
  logic [15:0]   credit_one;
  logic [15:0]   credit_two;
  logic [15:0]   line_idle;
  logic [3:0]    src_packet;
  logic [3:0]    src_session_drop;
  logic [3:0]    src_underrun;

  // Instantiate the data path
  for (genvar s = 0; s < SOURCES; s++) begin : g_source
    mmf_src_adapter u_adapter (
      .clk (clk), .rst (rst), .scan_en (1'b0),
      .tdata (tdata[s]), .tkeep (tkeep[s]), .tlast (tlast[s]), .tuser (tuser[s]),
      .tvalid (tvalid[s]), .tready (tready[s]),
      .src_enable (src_enable), .underrun_cycles (underrun_cycles),
      .sram_ce (cell_ce[s]), .sram_we (cell_we[s]), .sram_addr (cell_addr[8*s +: 8]),
      .sram_wdata_even (cell_wdata_even[128*s +: 128]), .sram_wdata_odd (cell_wdata_odd[128*s +: 128]),
      .sram_rdata_even (cell_rdata_even[128*s +: 128]), .sram_rdata_odd (cell_rdata_odd[128*s +: 128]),
      .req (req[8*s +: 8]), .req_class (req_class[16*s +: 16]), .req_mirror (req_mirror[8*s +: 8]),
      .req_session (req_session[48*s +: 48]),
      .grant_valid (grant_valid[s]), .grant_pipe (grant_pipe[3*s +: 3]), .grant_line (grant_line[s]),
      .credit_one (credit_one), .credit_two (credit_two), .session_valid (session_valid),
      .out_valid (read_valid[s]), .out_line (read_line[4*s +: 4]), .out_first (read_first[s]),
      .out_last (read_last[s]), .out_header (read_header[s]), .out_open (read_open[s]),
      .out_bytes (read_bytes[4*s +: 4]), .out_class (read_class[2*s +: 2]), .out_mirror (read_mirror[s]),
      .out_error (read_error[s]), .out_data (read_data[128*s +: 128]),
      .release_valid (release_valid[s]), .release_line (release_line[4*s +: 4]),
      .packet_event (src_packet[s]), .session_drop_event (src_session_drop[s]),
      .underrun_event (src_underrun[s])
    );
    mmf_sram_256x128 u_sram_even (
      .clk (clk), .ce (cell_ce[s]), .we (cell_we[s]), .addr (cell_addr[8*s +: 8]),
      .wdata (cell_wdata_even[128*s +: 128]), .rdata (cell_rdata_even[128*s +: 128])
    );
    mmf_sram_256x128 u_sram_odd (
      .clk (clk), .ce (cell_ce[s]), .we (cell_we[s]), .addr (cell_addr[8*s +: 8]),
      .wdata (cell_wdata_odd[128*s +: 128]), .rdata (cell_rdata_odd[128*s +: 128])
    );
  end

  // Hold the stop and commit flags as the register file does, because the allocator takes their next state
  assign commit_next = commit_start | (commit & ~commit_done);

  always @(posedge clk) begin
    grant_stop <= rst ? 8'd0 : grant_stop_next;
    commit <= rst ? 1'b0 : commit_next;
  end

  mmf_allocator u_allocator (
    .clk (clk), .rst (rst), .req (req), .req_class (req_class), .req_mirror (req_mirror),
    .req_session (req_session), .grant_stop_next (grant_stop_next), .mirror_block_next (commit_next),
    .credit_one (credit_one), .release_valid (release_valid), .release_line (release_line),
    .grant_valid (grant_valid), .grant_pipe (grant_pipe), .grant_line (grant_line),
    .dispatch_valid (dispatch_valid), .dispatch_session (dispatch_session), .line_held (line_held)
  );

  mmf_session u_session (
    .clk (clk), .rst (rst), .scan_en (1'b0), .stage_template (stage_template), .stage_truncate (stage_truncate),
    .stage_header_length (stage_header_length), .stage_valid (stage_valid), .commit (commit),
    .commit_index (commit_index), .commit_done (commit_done), .select (sess_select), .entry (sess_entry),
    .dispatch_valid (dispatch_valid), .dispatch_session (dispatch_session), .session_valid (session_valid),
    .header_low (header_low), .header_high (header_high), .header_length (header_length),
    .header_truncate (header_truncate), .sram_ce (sess_sram_ce), .sram_we (sess_sram_we),
    .sram_addr (sess_sram_addr), .sram_wdata (sess_sram_wdata), .sram_rdata (sess_sram_rdata)
  );

  mmf_sram_64x256 u_sess_sram (
    .clk (clk), .ce (sess_sram_ce), .we (sess_sram_we), .addr (sess_sram_addr),
    .wdata (sess_sram_wdata), .rdata (sess_sram_rdata)
  );

  mmf_crossbar u_crossbar (
    .clk (clk), .rst (rst), .in_valid (read_valid), .in_line (read_line), .in_first (read_first),
    .in_last (read_last), .in_header (read_header), .in_open (read_open), .in_bytes (read_bytes),
    .in_class (read_class), .in_mirror (read_mirror), .in_error (read_error), .in_data (read_data),
    .header_low (header_low), .header_high (header_high), .header_length (header_length),
    .header_truncate (header_truncate), .line_valid (line_valid), .line_first (line_first),
    .line_last (line_last), .line_header (line_header), .line_bytes (line_bytes), .line_meta (line_meta),
    .line_data (line_data), .line_credit (line_credit), .credit_one (credit_one), .credit_two (credit_two),
    .line_held (line_held), .line_idle (line_idle)
  );

  // ---------------------------------------------------------------------------------------------
  // packets

  int  pk_source [MAX_PACKETS];
  int  pk_pipe [MAX_PACKETS];
  int  pk_length [MAX_PACKETS];
  int  pk_class [MAX_PACKETS];
  bit  pk_mirror [MAX_PACKETS];
  int  pk_session [MAX_PACKETS];
  int  pk_gap [MAX_PACKETS];
  int  pk_stall_beat [MAX_PACKETS];
  int  pk_stall_cycles [MAX_PACKETS];
  bit  pk_underrun [MAX_PACKETS];
  int  pk_kept_beats [MAX_PACKETS];
  bit  pk_split [MAX_PACKETS];
  int  pk_first_accept [MAX_PACKETS];
  int  pk_last_accept [MAX_PACKETS];
  int  pk_line_first [MAX_PACKETS];
  int  packet_count = 0;
  int  delivered = 0;
  int  dropped = 0;

  int  send_queue [SOURCES][$];
  int  expect_queue [SOURCES][PIPES][$];

  // session versions, the reference of every commit
  logic [255:0] sess_template_ref [64][$];
  int           sess_header_ref [64][$];
  int           sess_truncate_ref [64][$];
  bit           sess_valid_ref [64];
  int           session_drops_seen = 0;
  int           underruns_seen = 0;
  int           packets_seen = 0;

  function automatic logic [7:0] packet_byte(int id, int index);
    int value;
    value = (id * 131 + index * 7 + (index >> 8) * 13) ^ (id >> 3);
    return 8'(value);
  endfunction

  function automatic int add_packet(int source, int pipe, int length, int class_value, bit mirror,
                                    int session, int gap);
    int id;
    id = packet_count;
    packet_count++;
    pk_source[id] = source;
    pk_pipe[id] = pipe;
    pk_length[id] = length;
    pk_class[id] = class_value;
    pk_mirror[id] = mirror;
    pk_session[id] = session;
    pk_gap[id] = gap;
    pk_stall_beat[id] = -1;
    pk_stall_cycles[id] = 0;
    pk_underrun[id] = 1'b0;
    pk_kept_beats[id] = 0;
    pk_split[id] = 1'b0;
    pk_first_accept[id] = -1;
    pk_last_accept[id] = -1;
    pk_line_first[id] = -1;
    send_queue[source].push_back(id);
    expect_queue[source][pipe].push_back(id);
    return id;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // source drivers

  int  drv_id [SOURCES];
  int  drv_beat [SOURCES];
  int  drv_wait [SOURCES];
  bit  drv_busy [SOURCES];
  bit  drv_stalled [SOURCES];

  function automatic void present_beat(int s);
    int id;
    int beats;
    id = drv_id[s];
    beats = (pk_length[id] + 15) / 16;
    for (int b = 0; b < 16; b++) begin
      tdata[s][8*b +: 8] <= packet_byte(id, 16 * drv_beat[s] + b);
    end
    if (drv_beat[s] == beats - 1) begin
      tkeep[s] <= 16'((17'd1 << (pk_length[id] - 16 * drv_beat[s])) - 17'd1);
      tlast[s] <= 1'b1;
    end else begin
      tkeep[s] <= 16'hffff;
      tlast[s] <= 1'b0;
    end
    tuser[s] <= {pk_mirror[id], 2'(pk_class[id]), 6'(pk_session[id]), 3'(pk_pipe[id])};
    tvalid[s] <= 1'b1;
  endfunction

  initial begin
    for (int s = 0; s < SOURCES; s++) begin
      tvalid[s] = 1'b0;
      tdata[s] = '0;
      tkeep[s] = '0;
      tlast[s] = 1'b0;
      tuser[s] = '0;
      drv_busy[s] = 1'b0;
      drv_wait[s] = 0;
      drv_stalled[s] = 1'b0;
    end
  end

  for (genvar gs = 0; gs < SOURCES; gs++) begin : g_driver
    always @(posedge clk) begin
      automatic int s = gs;
      automatic bit accepted = tvalid[s] & tready[s];
      automatic int id = drv_id[s];
      if (rst) begin
        tvalid[s] <= 1'b0;
        drv_busy[s] = 1'b0;
      end else begin
        if (accepted) begin
          if (drv_beat[s] == 0) begin
            pk_first_accept[id] = cycle;
          end
          if (tlast[s]) begin
            pk_last_accept[id] = cycle;
            drv_busy[s] = 1'b0;
            tvalid[s] <= 1'b0;
          end else begin
            drv_beat[s]++;
          end
        end
        if (drv_busy[s] & (accepted | ~tvalid[s])) begin
          if (drv_beat[s] == pk_stall_beat[id] & ~drv_stalled[s]) begin
            drv_stalled[s] = 1'b1;
            drv_wait[s] = pk_stall_cycles[id];
          end
          if (drv_wait[s] > 0) begin
            drv_wait[s]--;
            tvalid[s] <= 1'b0;
          end else begin
            present_beat(s);
          end
        end else if (~drv_busy[s] & (send_queue[s].size() != 0)) begin
          id = send_queue[s][0];
          if (drv_wait[s] < pk_gap[id]) begin
            drv_wait[s]++;
          end else begin
            void'(send_queue[s].pop_front());
            drv_id[s] = id;
            drv_beat[s] = 0;
            drv_busy[s] = 1'b1;
            drv_wait[s] = 0;
            drv_stalled[s] = 1'b0;
            present_beat(s);
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // partition model: line checks, entry pairing, order record, pipe-side reads and credit returns

  int  ln_active [LINES];
  int  ln_id [LINES];
  int  ln_beats [LINES];
  int  ln_source [LINES];
  bit  ln_mirror [LINES];
  logic [7:0] ln_bytes [LINES][$];
  logic [255:0] ln_template [LINES];
  int  ln_header_length [LINES];
  int  ln_truncate [LINES];
  int  ln_outstanding [LINES];
  int  ln_fifo_ready [LINES][$];
  bit  ln_fifo_last [LINES][$];
  int  ln_credit_due [LINES][$];
  int  ln_credit_backlog [LINES];
  int  order_queue [PIPES][$];
  int  pipe_words [PIPES];
  int  pipe_cycles [PIPES];
  int  measure_from = 1 << 30;
  int  measure_to = 1 << 30;
  int  read_stall_pct = 0;
  int  last_first_cycle [LINES];
  int  write_delay = 1;
  int  read_delay = 2;
  int  return_delay = 2;

  function automatic int version_of(int session, logic [255:0] template, int header, int truncate);
    for (int v = 0; v < sess_template_ref[session].size(); v++) begin
      if (sess_template_ref[session][v] == template && sess_header_ref[session][v] == header
          && sess_truncate_ref[session][v] == truncate) begin
        return v;
      end
    end
    return -1;
  endfunction

  function automatic void finish_packet(int l);
    int source;
    int pipe;
    int id;
    int length;
    source = ln_source[l];
    pipe = l / 2;
    id = -1;
    // skip mirror copies of invalid sessions, which the adapter drops
    while (expect_queue[source][pipe].size() != 0) begin
      id = expect_queue[source][pipe][0];
      if (pk_mirror[id] && !sess_valid_ref[pk_session[id]]) begin
        void'(expect_queue[source][pipe].pop_front());
        dropped++;
        id = -1;
      end else begin
        break;
      end
    end
    if (id < 0) begin
      fail($sformatf("line %0d: packet from source %0d with nothing expected", l, source));
      return;
    end
    void'(expect_queue[source][pipe].pop_front());
    delivered++;
    if (pk_mirror[id] != ln_mirror[l]) begin
      fail($sformatf("line %0d: packet %0d mirror flag %0d", l, id, ln_mirror[l]));
    end
    if (ln_mirror[l]) begin
      if (version_of(pk_session[id], ln_template[l], ln_header_length[l], ln_truncate[l]) < 0) begin
        fail($sformatf("line %0d: packet %0d header matches no committed version of session %0d",
                       l, id, pk_session[id]));
      end
    end
    length = pk_underrun[id] ? 16 * pk_kept_beats[id] + 16 : pk_length[id];
    if (ln_bytes[l].size() != length) begin
      fail($sformatf("line %0d: packet %0d has %0d bytes, expected %0d", l, id, ln_bytes[l].size(), length));
    end else begin
      for (int b = 0; b < length; b++) begin
        logic [7:0] want;
        want = (pk_underrun[id] && b >= 16 * pk_kept_beats[id]) ? 8'd0 : packet_byte(id, b);
        if (ln_bytes[l][b] !== want) begin
          fail($sformatf("line %0d: packet %0d byte %0d is %h, expected %h", l, id, b, ln_bytes[l][b], want));
          break;
        end
      end
    end
    if (pk_split[id] && pk_length[id] <= 1024 && pk_line_first[id] <= pk_last_accept[id]) begin
      fail($sformatf("packet %0d with a gap left before its last beat was stored", id));
    end
    ln_id[l] = id;
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      for (int l = 0; l < LINES; l++) begin
        ln_active[l] = 0;
        ln_outstanding[l] = 0;
        ln_fifo_ready[l].delete();
        ln_fifo_last[l].delete();
        ln_credit_due[l].delete();
        ln_credit_backlog[l] = 0;
        ln_bytes[l].delete();
      end
      for (int p = 0; p < PIPES; p++) begin
        order_queue[p].delete();
      end
      line_credit <= '0;
    end else begin
      // receive
      for (int l = 0; l < LINES; l++) begin
        if (line_valid[l]) begin
          logic [15:0] meta;
          int beat_bytes;
          meta = line_meta[16*l +: 16];
          if (line_first[l]) begin
            if (ln_active[l] != 0) begin
              fail($sformatf("line %0d: first beat inside a packet", l));
            end
            ln_active[l] = 1;
            ln_beats[l] = 0;
            ln_source[l] = int'(meta[1:0]);
            ln_mirror[l] = meta[4];
            ln_bytes[l].delete();
            ln_header_length[l] = int'(meta[10:5]);
            order_queue[l / 2].push_back(l);
            last_first_cycle[l] = cycle;
            if (!meta[4] && meta[10:5] != 0) begin
              fail($sformatf("line %0d: header length on a plain packet", l));
            end
          end else if (ln_active[l] == 0) begin
            fail($sformatf("line %0d: beat outside a packet", l));
          end
          if (ln_active[l] != 0) begin
            if (line_header[l] != (ln_mirror[l] && ln_beats[l] < 2)) begin
              fail($sformatf("line %0d: header flag %0d on beat %0d", l, line_header[l], ln_beats[l]));
            end
            if (line_header[l]) begin
              ln_template[l][128*ln_beats[l] +: 128] = line_data[128*l +: 128];
              if (ln_beats[l] == 1) begin
                ln_truncate[l] = int'(meta[13:0]);
              end
            end else begin
              beat_bytes = line_last[l] ? ((line_bytes[4*l +: 4] == 0) ? 16 : int'(line_bytes[4*l +: 4])) : 16;
              if (!line_last[l] && line_bytes[4*l +: 4] != 0) begin
                fail($sformatf("line %0d: bytes field on a middle beat", l));
              end
              for (int b = 0; b < beat_bytes; b++) begin
                ln_bytes[l].push_back(line_data[128*l + 8*b +: 8]);
              end
            end

            // pair beats into entries and check credits
            if (ln_beats[l] % 2 == 0) begin
              ln_outstanding[l]++;
              if (ln_outstanding[l] > DEPTH) begin
                fail($sformatf("line %0d: more entries than credits", l));
              end
            end
            if (ln_beats[l] % 2 == 1 || line_last[l]) begin
              ln_fifo_ready[l].push_back(cycle + write_delay + read_delay);
              ln_fifo_last[l].push_back(line_last[l]);
            end
            ln_beats[l]++;
            if (line_last[l]) begin
              ln_active[l] = 0;
              finish_packet(l);
              if (meta[15] != pk_underrun[ln_id[l]]) begin
                fail($sformatf("line %0d: error bit %0d on packet %0d", l, meta[15], ln_id[l]));
              end
            end
          end
        end
      end

      // read one entry per pipe cycle in packet order
      for (int p = 0; p < PIPES; p++) begin
        if (order_queue[p].size() != 0 && ($urandom % 100) >= read_stall_pct) begin
          int l;
          l = order_queue[p][0];
          if (ln_fifo_ready[l].size() != 0 && ln_fifo_ready[l][0] <= cycle) begin
            void'(ln_fifo_ready[l].pop_front());
            ln_credit_due[l].push_back(cycle + return_delay);
            if (ln_fifo_last[l].pop_front()) begin
              void'(order_queue[p].pop_front());
            end
            if (cycle >= measure_from && cycle < measure_to) begin
              pipe_words[p]++;
            end
          end
        end
        if (cycle >= measure_from && cycle < measure_to) begin
          pipe_cycles[p]++;
        end
      end

      // return credits, at most three per line and cycle
      for (int l = 0; l < LINES; l++) begin
        int count;
        while (ln_credit_due[l].size() != 0 && ln_credit_due[l][0] <= cycle) begin
          void'(ln_credit_due[l].pop_front());
          ln_credit_backlog[l]++;
        end
        count = (ln_credit_backlog[l] > 3) ? 3 : ln_credit_backlog[l];
        ln_credit_backlog[l] -= count;
        ln_outstanding[l] -= count;
        line_credit[2*l +: 2] <= 2'(count);
      end
    end
  end

  // no grant for a stopped pipe, from the cycle after the stop is seen
  logic [7:0] stop_d1;
  always @(posedge clk) begin
    stop_d1 <= grant_stop;
    for (int s = 0; s < SOURCES; s++) begin
      if (!rst && grant_valid[s] && stop_d1[grant_pipe[3*s +: 3]]) begin
        fail($sformatf("source %0d granted stopped pipe %0d", s, grant_pipe[3*s +: 3]));
      end
    end
  end

  // latency and event checks
  int latency_last = -1;
  always @(posedge clk) begin
    if (!rst) begin
      for (int l = 0; l < LINES; l++) begin
        if (line_valid[l] && line_first[l]) begin
          int source;
          int id;
          source = int'(line_meta[16*l +: 2]);
          id = -1;
          foreach (expect_queue[source][l / 2][k]) begin
            int candidate;
            candidate = expect_queue[source][l / 2][k];
            if (id < 0 && !(pk_mirror[candidate] && !sess_valid_ref[pk_session[candidate]])) begin
              id = candidate;
            end
          end
          if (id >= 0) begin
            pk_line_first[id] = cycle;
            latency_last = cycle - pk_first_accept[id];
          end
        end
      end
      for (int s = 0; s < SOURCES; s++) begin
        session_drops_seen += int'(src_session_drop[s]);
        underruns_seen += int'(src_underrun[s]);
        packets_seen += int'(src_packet[s]);
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // session commits, held until done as the register file does

  task automatic commit_session(int session, logic [255:0] template, int header, int truncate, bit valid);
    int waited;

    // Start the commit on a falling edge, then sample its done pulse between the edges
    @(negedge clk);
    stage_template <= template;
    stage_header_length <= 6'(header);
    stage_truncate <= 14'(truncate);
    stage_valid <= valid;
    commit_index <= 6'(session);
    commit_start <= 1'b1;
    @(negedge clk);
    commit_start <= 1'b0;
    waited = 0;
    #0.1;
    while (!commit_done) begin
      #1;
      waited++;
    end
    @(negedge clk);
    if (waited > 1) fail($sformatf("commit waited %0d cycles", waited));
    sess_template_ref[session].push_back(template);
    sess_header_ref[session].push_back(header > 32 ? 32 : header);
    sess_truncate_ref[session].push_back(truncate);
    sess_valid_ref[session] = valid;
  endtask

  function automatic logic [255:0] random_template();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[32*i +: 32] = $urandom;
    end
    return value;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // waiting and reset steps

  task automatic wait_idle(int limit);
    int waited;
    waited = 0;
    while (waited < limit) begin
      bit busy;
      busy = 1'b0;
      for (int s = 0; s < SOURCES; s++) begin
        if (send_queue[s].size() != 0 || drv_busy[s]) begin
          busy = 1'b1;
        end
        for (int p = 0; p < PIPES; p++) begin
          foreach (expect_queue[s][p][k]) begin
            int id;
            id = expect_queue[s][p][k];
            if (!(pk_mirror[id] && !sess_valid_ref[pk_session[id]])) begin
              busy = 1'b1;
            end
          end
        end
      end
      for (int l = 0; l < LINES; l++) begin
        if (ln_fifo_ready[l].size() != 0 || ln_credit_due[l].size() != 0 || ln_credit_backlog[l] != 0) begin
          busy = 1'b1;
        end
      end
      if (!busy) begin
        break;
      end
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail("traffic did not drain");
    end
    repeat (40) @(posedge clk);
  endtask

  task automatic check_idle_lines();
    for (int l = 0; l < LINES; l++) begin
      if (!line_idle[l]) begin
        fail($sformatf("line %0d not idle after the traffic drained: held %0d, credits %0d, outstanding %0d",
                       l, line_held[l], u_crossbar.credit_count[l], ln_outstanding[l]));
      end
    end
  endtask

  task automatic reset_block();
    rst <= 1'b1;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);
  endtask

  // ---------------------------------------------------------------------------------------------
  // tests

  task automatic test_latency();
    int lengths [8] = '{17, 32, 33, 48, 49, 80, 100, 256};
    int worst;
    int id;
    $display("latency: one packet at a time on an idle fabric");
    id = add_packet(0, 3, 64, 1, 1'b0, 0, 0);
    wait_idle(200);
    $display("FIGURE fabric_latency_plain %0d", latency_last);
    if (latency_last > 8) fail($sformatf("plain packet latency %0d", latency_last));
    id = add_packet(2, 5, 16, 0, 1'b0, 0, 0);
    wait_idle(200);
    $display("FIGURE fabric_latency_single_beat %0d", latency_last);
    if (latency_last > 8) fail($sformatf("one-beat packet latency %0d", latency_last));
    id = add_packet(0, 6, 200, 2, 1'b1, 5, 0);
    wait_idle(200);
    $display("FIGURE fabric_latency_mirror %0d", latency_last);
    if (latency_last > 8) fail($sformatf("mirror packet latency %0d", latency_last));
    worst = 0;
    foreach (lengths[k]) begin
      id = add_packet(k % SOURCES, (3 * k) % PIPES, lengths[k], k % 4, 1'b0, 0, 0);
      wait_idle(200);
      if (latency_last > worst) worst = latency_last;
      if (latency_last > 8) fail($sformatf("latency %0d of a lone %0d-byte packet", latency_last, lengths[k]));
    end
    $display("FIGURE fabric_latency_max %0d", worst);
    id = add_packet(3, 0, 300, 3, 1'b0, 0, 0);
    pk_stall_beat[id] = 1;
    pk_stall_cycles[id] = 5;
    pk_split[id] = 1'b1;
    wait_idle(300);
    $display("gap packet: first beat on its line %0d cycles after its last beat was accepted",
             pk_line_first[id] - pk_last_accept[id]);
    check_idle_lines();
  endtask

  task automatic test_throughput();
    $display("throughput: sources 0 and 1 into pipe 0, sources 2 and 3 into pipe 7");
    for (int k = 0; k < 500; k++) begin
      for (int s = 0; s < SOURCES; s++) begin
        void'(add_packet(s, (s < 2) ? 0 : 7, ($urandom % 2 == 0) ? 64 : 128, 1, 1'b0, 0, 0));
      end
    end
    for (int p = 0; p < PIPES; p++) begin
      pipe_words[p] = 0;
      pipe_cycles[p] = 0;
    end
    measure_from = cycle + 300;
    measure_to = cycle + 2800;
    wait_idle(20000);
    for (int p = 0; p < PIPES; p += 7) begin
      int pct;
      pct = (100 * pipe_words[p]) / pipe_cycles[p];
      $display("pipe %0d: %0d entries in %0d cycles, line beats %0d and %0d", p, pipe_words[p], pipe_cycles[p],
               line_busy[2*p], line_busy[2*p+1]);
      $display("FIGURE pipe_entry_pct_%0d %0d", p, pct);
      if (pct < 95) fail($sformatf("pipe %0d entry rate %0d%%", p, pct));
    end
    measure_from = 1 << 30;
    check_idle_lines();
  endtask

  task automatic test_random(int count, bit with_commits);
    int sent;
    $display("random: %0d packets, all sources and pipes, mirror copies, read stalls", count);
    read_stall_pct = 30;
    for (int i = 0; i < count; i++) begin
      int s;
      int length;
      int id;
      bit mirror;
      s = $urandom % SOURCES;
      mirror = ($urandom % 4) == 0;
      case ($urandom % 4)
        0: length = 1 + $urandom % 16;
        1: length = 17 + $urandom % 100;
        2: length = 64 * (1 + $urandom % 4);
        default: length = 1 + $urandom % 1500;
      endcase
      id = add_packet(s, $urandom % PIPES, length, $urandom % 4, mirror, $urandom % 8,
                      ($urandom % 3 == 0) ? $urandom % 20 : 0);
      if ($urandom % 10 == 0) begin
        pk_stall_beat[id] = 1;
        pk_stall_cycles[id] = 1 + $urandom % 4;
        pk_split[id] = (pk_length[id] > 16);
      end
    end
    sent = 0;
    if (with_commits) begin
      for (int k = 0; k < 40; k++) begin
        repeat (200) @(posedge clk);
        commit_session($urandom % 4, random_template(), $urandom % 40, $urandom % 300, 1'b1);
      end
    end
    wait_idle(200000);
    read_stall_pct = 0;
    check_idle_lines();
  endtask

  // Queue a 320-byte packet of class 1 that stops before one beat for a number of cycles. Where the stop ends
  // it at the time-out, the packet keeps the beats before the stop.
  function automatic void add_stalled_packet(int source, int pipe, int beat, int cycles, bit underrun);
    int id;
    id = add_packet(source, pipe, 320, 1, 1'b0, 0, 0);
    pk_stall_beat[id] = beat;
    pk_stall_cycles[id] = cycles;
    if (underrun) begin
      pk_underrun[id] = 1'b1;
      pk_kept_beats[id] = beat;
    end
  endfunction

  task automatic test_underrun();
    int base_count;
    $display("underrun: a granted packet stops for longer than the time-out");
    underrun_cycles <= 16'd20;
    base_count = underruns_seen;
    add_stalled_packet(2, 1, 7, 60, 1'b1);
    void'(add_packet(2, 1, 100, 1, 1'b0, 0, 0));
    add_stalled_packet(0, 1, 6, 60, 1'b1);
    void'(add_packet(0, 2, 48, 1, 1'b0, 0, 0));
    wait_idle(2000);
    if (underruns_seen - base_count != 2) fail($sformatf("%0d underrun events", underruns_seen - base_count));

    // Stop a granted packet for one cycle less than the time-out, then for exactly the time-out
    $display("underrun: gaps of UNDERRUN.cycles - 1 and UNDERRUN.cycles");
    underrun_cycles <= 16'd12;
    base_count = underruns_seen;
    add_stalled_packet(1, 3, 7, 11, 1'b0);
    wait_idle(2000);
    if (underruns_seen != base_count) fail("a gap one cycle shorter than the time-out ended the packet");
    add_stalled_packet(1, 3, 7, 12, 1'b1);
    wait_idle(2000);
    if (underruns_seen - base_count != 1) fail("a gap as long as the time-out did not end the packet");
    underrun_cycles <= 16'd512;
    check_idle_lines();
  endtask

  task automatic test_grant_stop();
    int stop_cycle;
    $display("grant stop: pipe 4 stopped under traffic, then released");
    for (int k = 0; k < 60; k++) begin
      void'(add_packet(k % SOURCES, 4, 64 + 16 * (k % 5), 1, 1'b0, 0, 0));
    end
    repeat (30) @(posedge clk);
    grant_stop_next <= 8'h10;
    stop_cycle = cycle;
    repeat (200) @(posedge clk);
    if (!line_idle[8] || !line_idle[9]) begin
      fail("stopped pipe's lines not idle");
    end
    grant_stop_next <= 8'h00;
    wait_idle(5000);
  endtask

  task automatic test_session_drop();
    int base_count;
    $display("session drop: mirror copies of an invalid session are read out without a line");
    base_count = session_drops_seen;
    commit_session(9, random_template(), 12, 0, 1'b0);
    for (int k = 0; k < 6; k++) begin
      void'(add_packet(1, k % 2, 80, 2, 1'b1, 9, 0));
      void'(add_packet(1, k % 2, 40, 2, 1'b0, 0, 0));
    end
    wait_idle(3000);
    if (session_drops_seen - base_count != 6) fail($sformatf("%0d session drops", session_drops_seen - base_count));
    check_idle_lines();
  endtask

  task automatic test_full();
    int accepted;
    bit low_seen;
    $display("full: descriptors and ring of pipe 2 fill while it is stopped, then drain");
    grant_stop_next <= 8'h04;
    repeat (2) @(posedge clk);
    for (int k = 0; k < 10; k++) begin
      void'(add_packet(0, 2, 16, 1, 1'b0, 0, 0));
    end
    for (int k = 0; k < 3; k++) begin
      void'(add_packet(1, 2, 400, 1, 1'b0, 0, 0));
    end
    void'(add_packet(1, 3, 64, 1, 1'b0, 0, 0));
    repeat (150) @(posedge clk);
    accepted = 0;
    for (int k = 0; k < 10; k++) begin
      if (pk_first_accept[packet_count - 14 + k] >= 0) accepted++;
    end
    $display("source 0 accepted %0d one-beat packets into a queue of four descriptors", accepted);
    if (accepted > 6) fail("more packets accepted than descriptors and port registers hold");
    if (tready[0] || tready[1]) fail("TREADY high with the queue full");
    if (pk_first_accept[packet_count - 2] < 0 || pk_last_accept[packet_count - 2] >= 0) begin
      fail("third long packet should stop in the middle on the full ring");
    end
    grant_stop_next <= 8'h00;
    wait_idle(5000);
    check_idle_lines();

    $display("enable: CTRL.src_enable low holds TREADY low");
    src_enable <= 1'b0;
    repeat (3) @(posedge clk);
    void'(add_packet(2, 6, 100, 1, 1'b0, 0, 0));
    low_seen = 1'b1;
    repeat (50) begin
      @(posedge clk);
      if (tready[2]) low_seen = 1'b0;
    end
    if (!low_seen) fail("TREADY high with the sources disabled");
    src_enable <= 1'b1;
    wait_idle(2000);
  endtask

  task automatic test_credit();
    $display("credit: odd-length packets back-to-back into a slow pipe, so opening beats follow each other");
    read_stall_pct = 85;
    for (int k = 0; k < 300; k++) begin
      void'(add_packet(0, 1, (k % 3 == 0) ? 16 : 48, 1, 1'b0, 0, 0));
      void'(add_packet(3, 1, 16 * (1 + 2 * (k % 4)), 1, 1'b0, 0, 0));
    end
    wait_idle(50000);
    read_stall_pct = 0;
    check_idle_lines();
  endtask

  task automatic test_reset();
    $display("reset: fabric reset in mid-traffic, then traffic again");
    for (int k = 0; k < 200; k++) begin
      void'(add_packet(k % SOURCES, $urandom % PIPES, 1 + $urandom % 400, $urandom % 4, 1'b0, 0, 0));
    end
    repeat (300) @(posedge clk);
    rst <= 1'b1;
    @(posedge clk);
    for (int s = 0; s < SOURCES; s++) begin
      send_queue[s].delete();
      for (int p = 0; p < PIPES; p++) begin
        expect_queue[s][p].delete();
      end
    end
    repeat (2) @(posedge clk);
    for (int s = 0; s < SOURCES; s++) begin
      if (tready[s]) fail("TREADY high in reset");
    end
    rst <= 1'b0;
    @(posedge clk);
    for (int s = 0; s < SOURCES; s++) begin
      void'(add_packet(s, s, 100, 1, 1'b0, 0, 0));
    end
    wait_idle(2000);
    check_idle_lines();
  endtask

  // line use and the partition model's delays, which a run may change
  int line_busy [LINES];
  initial begin
    void'($value$plusargs("write_delay=%d", write_delay));
    void'($value$plusargs("read_delay=%d", read_delay));
    void'($value$plusargs("return_delay=%d", return_delay));
  end
  always @(posedge clk) begin
    for (int l = 0; l < LINES; l++) begin
      if (line_valid[l] && cycle >= measure_from && cycle < measure_to) line_busy[l]++;
    end
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "all";
    end
    for (int i = 0; i < 64; i++) begin
      sess_valid_ref[i] = 1'b0;
    end
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (4) @(posedge clk);

    // sessions 0 to 7 valid
    for (int i = 0; i < 8; i++) begin
      commit_session(i, random_template(), 8 * i + 4, (i == 3) ? 0 : 64 + 10 * i, 1'b1);
    end

    if (test_name == "latency" || test_name == "all") test_latency();
    if (test_name == "throughput" || test_name == "all") test_throughput();
    if (test_name == "underrun" || test_name == "all") test_underrun();
    if (test_name == "drop" || test_name == "all") test_session_drop();
    if (test_name == "stop" || test_name == "all") test_grant_stop();
    if (test_name == "full" || test_name == "all") test_full();
    if (test_name == "credit" || test_name == "all") test_credit();
    if (test_name == "random" || test_name == "all") test_random(1500, 1'b1);
    if (test_name == "reset" || test_name == "all") test_reset();

    $display("delivered %0d packets, %0d mirror copies dropped, %0d accepted", delivered, dropped, packets_seen);
    finish_bench();
  end

endmodule
