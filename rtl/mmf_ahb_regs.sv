// AHB-Lite register file

module mmf_ahb_regs (
  input  logic         clk,
  input  logic         rst,

  // AHB-Lite
  input  logic         hsel,
  input  logic [15:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,

  // global control
  output logic         src_enable,
  output logic [15:0]  underrun_cycles,

  // per-pipe control
  output logic [7:0]   pipe_enable,
  output logic [7:0]   grant_stop,
  output logic [7:0]   grant_stop_next,
  output logic [7:0]   rate_sel,
  output logic [7:0]   rate_load,
  input  logic [7:0]   rate_now,
  input  logic [7:0]   drained,
  input  logic [7:0]   pipe_reset,
  input  logic [15:0]  line_idle,

  // partition counters
  output logic [7:0]   cnt_req,
  output logic [1:0]   cnt_sel,
  input  logic [7:0]   cnt_ack,
  input  logic [255:0] cnt_value,

  // session staging and commit
  output logic [255:0] sess_template,
  output logic [13:0]  sess_truncate_length,
  output logic [5:0]   sess_header_length,
  output logic         sess_valid,
  output logic         sess_commit,
  output logic         sess_commit_next,
  output logic [5:0]   sess_commit_index,
  input  logic         sess_commit_done,
  output logic [5:0]   sess_select,
  input  logic [31:0]  sess_entry,

  // source events
  input  logic [3:0]   src_packet,
  input  logic [3:0]   src_session_drop,
  input  logic [3:0]   src_underrun
);

  localparam int NUM_PIPES = mmf_pkg::NUM_PIPES;
  localparam int NUM_SOURCES = mmf_pkg::NUM_SOURCES;
  localparam logic [31:0] ID_VALUE = 32'h4D4D_4601;
  localparam logic [15:0] UNDERRUN_RESET = 16'd512;
  localparam logic [5:0] HEADER_MAX = 6'd32;

  // global word indices, haddr[7:2] with haddr[15:8] = 0
  localparam logic [5:0] WORD_ID = 6'd0;
  localparam logic [5:0] WORD_CTRL = 6'd1;
  localparam logic [5:0] WORD_UNDERRUN = 6'd2;
  localparam logic [5:0] WORD_STATUS = 6'd3;
  localparam logic [5:0] WORD_FLAGS = 6'd4;
  localparam logic [5:0] WORD_STAGE = 6'd24;
  localparam logic [5:0] WORD_COMMIT = 6'd25;
  localparam logic [5:0] WORD_SELECT = 6'd26;
  localparam logic [5:0] WORD_ENTRY = 6'd27;

  // per-pipe word offsets, haddr[4:2] with haddr[15:8] = 1
  localparam logic [2:0] PIPE_WORD_CTRL = 3'd0;
  localparam logic [2:0] PIPE_WORD_STATUS = 3'd1;

  // rate-switch phases, valid while switching
  localparam logic [1:0] PHASE_LINES = 2'd0;
  localparam logic [1:0] PHASE_SETTLE = 2'd1;
  localparam logic [1:0] PHASE_DRAIN = 2'd2;
  localparam logic [1:0] PHASE_RATE = 2'd3;

  // bus state
  logic        start_q;
  logic [15:2] addr_q;
  logic        write_q;
  logic        size_ok_q;
  logic [31:0] wdata_q;
  logic        ready_q;
  logic        resp_q;
  logic        counter_wait_q;
  logic        source_read_q;
  logic        commit_q;
  logic [31:0] rdata_q;

  // register state
  logic        src_enable_q;
  logic [15:0] underrun_q;
  logic [11:0] flags_q;
  logic [31:0] template_q [8];
  logic [13:0] truncate_q;
  logic [5:0]  header_q;
  logic        valid_q;
  logic [5:0]  select_q;
  logic [7:0]  enable_q;
  logic [31:0] packets_q [NUM_SOURCES];
  logic [31:0] drops_q [NUM_SOURCES];

  // sequencer state
  logic [7:0]  switching_q;
  logic [1:0]  phase_q [NUM_PIPES];
  logic [1:0]  settle_q [NUM_PIPES];
  logic [7:0]  target_q;
  logic [7:0]  load_q;
  logic [7:0]  rate_now_q;

  // next values
  logic        src_enable_next;
  logic [15:0] underrun_next;
  logic [11:0] flags_next;
  logic [31:0] template_next [8];
  logic [13:0] truncate_next;
  logic [5:0]  header_next;
  logic        valid_next;
  logic [5:0]  select_next;
  logic [7:0]  enable_next;
  logic [7:0]  switching_next;
  logic [1:0]  phase_next [NUM_PIPES];
  logic [1:0]  settle_next [NUM_PIPES];
  logic [7:0]  target_next;
  logic [7:0]  load_next;
  logic [7:0]  rate_ignored_set;

  // qualify the address phase
  logic access;
  logic size_ok;

  assign access = hsel & hready & htrans[1];
  assign size_ok = (hsize == 3'd2);

  // register the address phase
  // The port signals go straight into these flops, so that no decode sits in the 420 ps
  // that the input delay leaves. The address holds while hready is low, through the wait states.
  always_ff @(posedge clk) begin
    if (rst) begin
      start_q <= 1'b0;
      addr_q <= '0;
      write_q <= 1'b0;
      size_ok_q <= 1'b0;
    end else begin
      start_q <= access;
      if (hready) begin
        addr_q <= haddr[15:2];
        write_q <= hwrite;
        size_ok_q <= size_ok;
      end
    end
  end

  // capture the write data
  // AHB holds hwdata through the wait states, so from the second data cycle on the flop holds the
  // transfer's write data without an enable.
  always_ff @(posedge clk) begin
    wdata_q <= hwdata;
  end

  // decode the registered address in the first data cycle
  logic       read_start;
  logic       write_start;
  logic       error_start;
  logic       global_page;
  logic       pipe_page;
  logic [5:0] global_word;
  logic [2:0] pipe_index;
  logic [2:0] pipe_word;
  logic       write_global;
  logic       write_pipe;
  logic       pipe_counter_start;
  logic       source_counter_start;
  logic       counter_start;
  logic       commit_start;

  assign read_start = start_q & size_ok_q & ~write_q;
  assign write_start = start_q & size_ok_q & write_q;
  assign error_start = start_q & ~size_ok_q;
  assign global_page = (addr_q[15:8] == 8'h00);
  assign pipe_page = (addr_q[15:8] == 8'h01);
  assign global_word = addr_q[7:2];
  assign pipe_index = addr_q[7:5];
  assign pipe_word = addr_q[4:2];

  assign write_global = write_start & global_page;
  assign write_pipe = write_start & pipe_page;
  assign commit_start = write_global & (global_word == WORD_COMMIT);

  // detect counter reads, which take two wait states
  assign pipe_counter_start = read_start & pipe_page & (pipe_word[2] ^ pipe_word[1]);
  assign source_counter_start = read_start & global_page & (global_word[5:3] == 3'd1);
  assign counter_start = pipe_counter_start | source_counter_start;

  // request the partition counter in the first data cycle
  always_comb begin
    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
      cnt_req[pipe] = pipe_counter_start & (pipe_index == 3'(pipe));
    end
  end

  assign cnt_sel = {addr_q[4], addr_q[2]};

  // decode writes for the last data cycle
  logic       write_ctrl_q;
  logic       write_underrun_q;
  logic       write_flags_q;
  logic       write_stage_q;
  logic       write_select_q;
  logic [7:0] write_template_q;
  logic [7:0] write_pipe_ctrl_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ctrl_q <= 1'b0;
      write_underrun_q <= 1'b0;
      write_flags_q <= 1'b0;
      write_stage_q <= 1'b0;
      write_select_q <= 1'b0;
      write_template_q <= '0;
      write_pipe_ctrl_q <= '0;
    end else begin
      write_ctrl_q <= write_global & (global_word == WORD_CTRL);
      write_underrun_q <= write_global & (global_word == WORD_UNDERRUN);
      write_flags_q <= write_global & (global_word == WORD_FLAGS);
      write_stage_q <= write_global & (global_word == WORD_STAGE);
      write_select_q <= write_global & (global_word == WORD_SELECT);
      for (int word = 0; word < 8; word++) begin
        write_template_q[word] <= write_global & (global_word == 6'(16 + word));
      end
      for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
        write_pipe_ctrl_q[pipe] <= write_pipe & (pipe_index == 3'(pipe)) & (pipe_word == PIPE_WORD_CTRL);
      end
    end
  end

  // compute plain register updates
  always_comb begin
    src_enable_next = write_ctrl_q ? wdata_q[0] : src_enable_q;
    underrun_next = write_underrun_q ? wdata_q[15:0] : underrun_q;
    select_next = write_select_q ? wdata_q[5:0] : select_q;
    truncate_next = write_stage_q ? wdata_q[13:0] : truncate_q;
    valid_next = write_stage_q ? wdata_q[31] : valid_q;
    header_next = header_q;
    if (write_stage_q) begin
      header_next = (wdata_q[21:16] > HEADER_MAX) ? HEADER_MAX : wdata_q[21:16];
    end
    for (int word = 0; word < 8; word++) begin
      template_next[word] = write_template_q[word] ? wdata_q : template_q[word];
    end
    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
      enable_next[pipe] = write_pipe_ctrl_q[pipe] ? wdata_q[0] : enable_q[pipe];
    end
  end

  // Register the partitions' rate reports before the sequencers compare them. Each comes from deep inside its
  // partition and reached the allocator's stop flags through the compare in one cycle, 58 ps short on run T34.
  always_ff @(posedge clk) begin
    rate_now_q <= rate_now;
  end

  // step the rate-switch sequencers
  always_comb begin
    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
      logic lines_idle;
      lines_idle = line_idle[2 * pipe] & line_idle[2 * pipe + 1];
      switching_next[pipe] = switching_q[pipe];
      phase_next[pipe] = phase_q[pipe];
      settle_next[pipe] = settle_q[pipe];
      target_next[pipe] = target_q[pipe];
      load_next[pipe] = 1'b0;
      rate_ignored_set[pipe] = write_pipe_ctrl_q[pipe] & switching_q[pipe];
      if (!switching_q[pipe]) begin
        if (write_pipe_ctrl_q[pipe] & (wdata_q[1] != rate_now_q[pipe])) begin
          switching_next[pipe] = 1'b1;
          phase_next[pipe] = PHASE_LINES;
          target_next[pipe] = wdata_q[1];
        end
      end else begin
        case (phase_q[pipe])
          PHASE_LINES: begin
            if (lines_idle) begin
              phase_next[pipe] = PHASE_SETTLE;
              settle_next[pipe] = 2'd0;
            end
          end
          PHASE_SETTLE: begin
            if (!lines_idle) begin
              phase_next[pipe] = PHASE_LINES;
            end else if (settle_q[pipe] == 2'd3) begin
              phase_next[pipe] = PHASE_DRAIN;
            end else begin
              settle_next[pipe] = settle_q[pipe] + 2'd1;
            end
          end
          PHASE_DRAIN: begin
            if (drained[pipe]) begin
              phase_next[pipe] = PHASE_RATE;
              load_next[pipe] = 1'b1;
            end
          end
          default: begin
            if (rate_now_q[pipe] == target_q[pipe]) begin
              switching_next[pipe] = 1'b0;
            end
          end
        endcase
      end
    end
  end

  // merge flag events, a set wins over a clear in the same cycle
  assign flags_next = (flags_q & ~(write_flags_q ? wdata_q[11:0] : 12'd0)) | {src_underrun, rate_ignored_set};

  // register control state
  always_ff @(posedge clk) begin
    if (rst) begin
      src_enable_q <= 1'b1;
      underrun_q <= UNDERRUN_RESET;
      flags_q <= '0;
      truncate_q <= '0;
      header_q <= '0;
      valid_q <= 1'b0;
      select_q <= '0;
      enable_q <= '1;
      switching_q <= '0;
      target_q <= '0;
      load_q <= '0;
      for (int word = 0; word < 8; word++) begin
        template_q[word] <= '0;
      end
      for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
        phase_q[pipe] <= PHASE_LINES;
        settle_q[pipe] <= '0;
      end
    end else begin
      src_enable_q <= src_enable_next;
      underrun_q <= underrun_next;
      flags_q <= flags_next;
      truncate_q <= truncate_next;
      header_q <= header_next;
      valid_q <= valid_next;
      select_q <= select_next;
      enable_q <= enable_next;
      switching_q <= switching_next;
      target_q <= target_next;
      load_q <= load_next;
      for (int word = 0; word < 8; word++) begin
        template_q[word] <= template_next[word];
      end
      for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
        phase_q[pipe] <= phase_next[pipe];
        settle_q[pipe] <= settle_next[pipe];
      end
    end
  end

  // count source events
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int source = 0; source < NUM_SOURCES; source++) begin
        packets_q[source] <= '0;
        drops_q[source] <= '0;
      end
    end else begin
      for (int source = 0; source < NUM_SOURCES; source++) begin
        packets_q[source] <= packets_q[source] + 32'(src_packet[source]);
        drops_q[source] <= drops_q[source] + 32'(src_session_drop[source]);
      end
    end
  end

  // select read data from the registers as they stand in the first data cycle
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (global_page) begin
      case (global_word)
        WORD_ID: read_value = ID_VALUE;
        WORD_CTRL: read_value[0] = src_enable_q;
        WORD_UNDERRUN: read_value[15:0] = underrun_q;
        WORD_STATUS: read_value = {rate_now_q, drained, pipe_reset, switching_q};
        WORD_FLAGS: read_value[11:0] = flags_q;
        6'd16, 6'd17, 6'd18, 6'd19, 6'd20, 6'd21, 6'd22, 6'd23: read_value = template_q[global_word[2:0]];
        WORD_STAGE: begin
          read_value[31] = valid_q;
          read_value[21:16] = header_q;
          read_value[13:0] = truncate_q;
        end
        WORD_SELECT: read_value[5:0] = select_q;
        WORD_ENTRY: begin
          read_value[31] = sess_entry[31];
          read_value[21:16] = sess_entry[21:16];
          read_value[13:0] = sess_entry[13:0];
        end
        default: read_value = '0;
      endcase
    end else if (pipe_page) begin
      case (pipe_word)
        PIPE_WORD_CTRL: read_value[1:0] = {rate_now_q[pipe_index], enable_q[pipe_index]};
        PIPE_WORD_STATUS: read_value[3:0] = {rate_now_q[pipe_index], pipe_reset[pipe_index],
                                             drained[pipe_index], switching_q[pipe_index]};
        default: read_value = '0;
      endcase
    end
  end

  // pick the source counter or the acknowledged partition counter in the second data cycle
  logic [31:0] counter_value;

  always_comb begin
    counter_value = '0;
    if (source_read_q) begin
      counter_value = global_word[0] ? drops_q[global_word[2:1]] : packets_q[global_word[2:1]];
    end else begin
      for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
        counter_value = counter_value | (cnt_ack[pipe] ? cnt_value[32 * pipe +: 32] : 32'd0);
      end
    end
  end

  // load read data, counters one cycle later
  // The read register loads in every cycle without checking start_q, because read data outside
  // the last cycle of a read data phase is never sampled.
  always_ff @(posedge clk) begin
    if (counter_wait_q) begin
      rdata_q <= counter_value;
    end else begin
      rdata_q <= read_value;
    end
  end

  // sequence the response
  // A new address phase always makes the next cycle a wait state, so hreadyout, hresp and hrdata
  // leave straight from flops. Only hsel, hready, htrans and hsize reach these flops from the port.
  logic ready_next;
  logic resp_next;
  logic commit_next;

  assign ready_next = ~access & ~counter_start & ~commit_start & (~commit_q | sess_commit_done);
  assign resp_next = (access & ~size_ok) | error_start;
  assign commit_next = commit_start | (commit_q & ~sess_commit_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      resp_q <= 1'b0;
      counter_wait_q <= 1'b0;
      source_read_q <= 1'b0;
      commit_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
      resp_q <= resp_next;
      counter_wait_q <= counter_start;
      source_read_q <= source_counter_start;
      commit_q <= commit_next;
    end
  end

  // drive the bus
  assign hreadyout = ready_q;
  assign hresp = resp_q;
  assign hrdata = rdata_q;

  // drive control outputs
  assign src_enable = src_enable_q;
  assign underrun_cycles = underrun_q;
  assign pipe_enable = enable_q;
  assign grant_stop = switching_q;
  assign grant_stop_next = switching_next;
  assign rate_sel = target_q;
  assign rate_load = load_q;

  // drive the session staging and commit
  always_comb begin
    for (int word = 0; word < 8; word++) begin
      sess_template[32 * word +: 32] = template_q[word];
    end
  end

  assign sess_truncate_length = truncate_q;
  assign sess_header_length = header_q;
  assign sess_valid = valid_q;
  assign sess_commit = commit_q;
  assign sess_commit_next = commit_next;
  assign sess_commit_index = wdata_q[5:0];
  assign sess_select = select_q;

endmodule
