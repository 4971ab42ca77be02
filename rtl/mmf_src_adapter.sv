// Source adapter

module mmf_src_adapter (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // AXI4-Stream port
  input  logic [127:0] tdata,
  input  logic [15:0]  tkeep,
  input  logic         tlast,
  input  logic [11:0]  tuser,
  input  logic         tvalid,
  output logic         tready,

  // control
  input  logic         src_enable,
  input  logic [15:0]  underrun_cycles,

  // cell SRAM pair, even beats and odd beats at one address
  output logic         sram_ce,
  output logic         sram_we,
  output logic [7:0]   sram_addr,
  output logic [127:0] sram_wdata_even,
  output logic [127:0] sram_wdata_odd,
  input  logic [127:0] sram_rdata_even,
  input  logic [127:0] sram_rdata_odd,

  // requests, one per pipe
  output logic [7:0]   req,
  output logic [15:0]  req_class,
  output logic [7:0]   req_mirror,
  output logic [47:0]  req_session,

  // grant
  input  logic         grant_valid,
  input  logic [2:0]   grant_pipe,
  input  logic         grant_line,

  // line credits and session check
  input  logic [15:0]  credit_one,
  input  logic [15:0]  credit_two,
  input  logic         session_valid,

  // read stream
  output logic         out_valid,
  output logic [3:0]   out_line,
  output logic         out_first,
  output logic         out_last,
  output logic         out_header,
  output logic         out_open,
  output logic [3:0]   out_bytes,
  output logic [1:0]   out_class,
  output logic         out_mirror,
  output logic         out_error,
  output logic [127:0] out_data,

  // line release
  output logic         release_valid,
  output logic [3:0]   release_line,

  // events
  output logic         packet_event,
  output logic         session_drop_event,
  output logic         underrun_event
);

  localparam int QUEUES = 8;
  localparam int DESCS = 4;

  // port registers, two beats in arrival order
  logic [1:0]   port_full;
  logic         port_in;
  logic         port_out;
  logic [127:0] port_data [2];
  logic [15:0]  port_keep [2];
  logic         port_last [2];
  logic [11:0]  port_user [2];
  logic         port_nogap [2];
  logic         tready_q;
  logic         run_q;
  logic         expect_first;

  // oldest beat of the port registers
  logic         head_valid;
  logic [127:0] head_data;
  logic [15:0]  head_keep;
  logic         head_last;
  logic [11:0]  head_user;
  logic         head_nogap;

  // writer
  logic         w_open;
  logic         w_cut;
  logic [2:0]   w_queue;
  logic [9:0]   w_beat;
  logic [5:0]   w_pptr;
  logic [127:0] stage_data;
  logic         p_pend;
  logic         p_tag;
  logic [2:0]   p_queue;
  logic [5:0]   p_ptr;
  logic         p_last;
  logic [127:0] p_even;
  logic [127:0] p_odd;
  logic         inject_q;
  logic         discard_q;
  logic [15:0]  idle_count;
  logic [15:0]  underrun_limit;
  logic         underrun_on;
  logic         slot_q;

  // queues
  logic [2:0]   wptr [QUEUES];
  logic [2:0]   gptr [QUEUES];
  logic [2:0]   rptr [QUEUES];
  logic [4:0]   wcell [QUEUES];
  logic [4:0]   rcell [QUEUES];
  logic [5:0]   wpp [QUEUES];
  logic [5:0]   rpp [QUEUES];

  // descriptors
  logic [9:0]   d_last_beat [QUEUES][DESCS];
  logic [3:0]   d_bytes [QUEUES][DESCS];
  logic [1:0]   d_class [QUEUES][DESCS];
  logic         d_mirror [QUEUES][DESCS];
  logic [5:0]   d_session [QUEUES][DESCS];
  logic         d_complete [QUEUES][DESCS];
  logic         d_one_pair [QUEUES][DESCS];
  logic         d_error [QUEUES][DESCS];

  // oldest unread descriptor of each queue
  logic         oldest_complete [QUEUES];
  logic [8:0]   oldest_last_pair [QUEUES];
  logic         oldest_odd_end [QUEUES];
  logic [3:0]   oldest_bytes [QUEUES];
  logic         oldest_error [QUEUES];
  logic [1:0]   oldest_class [QUEUES];
  logic         oldest_mirror [QUEUES];
  logic         oldest_one_pair [QUEUES];
  logic         unread [QUEUES];
  logic         ring_full [QUEUES];
  logic         desc_full [QUEUES];

  // fetch side
  logic         pend;
  logic [2:0]   pend_queue;
  logic         pend_line;
  logic         f_active;
  logic [2:0]   f_queue;
  logic         f_line;
  logic [9:0]   f_pair;
  logic         f_complete;
  logic [8:0]   f_last_pair;
  logic         inflight;
  logic [3:0]   rd_line;
  logic         rd_first;
  logic         rd_last;
  logic         rd_single;
  logic [3:0]   rd_bytes;
  logic         rd_error;
  logic [1:0]   rd_class;
  logic         rd_mirror;

  // fetch buffer, two beat pairs
  logic [1:0]   fb_valid;
  logic         fb_wr;
  logic         fb_rd;
  logic         fb_half;
  logic [127:0] fb_even [2];
  logic [127:0] fb_odd [2];
  logic [3:0]   fb_line [2];
  logic         fb_first [2];
  logic         fb_last [2];
  logic         fb_single [2];
  logic [3:0]   fb_bytes [2];
  logic         fb_error [2];
  logic [1:0]   fb_class [2];
  logic         fb_mirror [2];

  // copy of the pair register in the free fetch buffer entry
  logic         copy_valid;
  logic [2:0]   copy_queue;
  logic [5:0]   copy_ptr;

  // emit side
  logic [1:0]   hdr_count;
  logic [3:0]   hdr_line;
  logic [1:0]   hdr_class;
  logic         e_drop;

  // next state
  logic         accept;
  logic         take;
  logic [1:0]   held;
  logic         consume_store;
  logic         b_first;
  logic         b_last;
  logic [2:0]   b_queue;
  logic [9:0]   b_beat;
  logic [127:0] b_data;
  logic [3:0]   b_bytes;
  logic [5:0]   b_pptr;
  logic         write_now;
  logic         fire;
  logic         cut_seen;
  logic         open_cut;
  logic         stage_load;
  logic         pair_load;
  logic         stage_clk;
  logic         pair_clk;
  logic         granted_open;
  logic         store_ends;

  logic [2:0]   wptr_n [QUEUES];
  logic [2:0]   gptr_n [QUEUES];
  logic [2:0]   rptr_n [QUEUES];
  logic [4:0]   wcell_n [QUEUES];
  logic [4:0]   rcell_n [QUEUES];
  logic [5:0]   wpp_n [QUEUES];
  logic [5:0]   rpp_n [QUEUES];

  logic         start;
  logic [2:0]   c_queue;
  logic         c_line;
  logic         c_active;
  logic [9:0]   c_pair;
  logic [4:0]   c_ptr;
  logic         c_complete;
  logic [8:0]   c_last_pair;
  logic         c_mirror;
  logic [1:0]   c_class;
  logic         c_lastpair;
  logic         c_single;
  logic [3:0]   c_bytes;
  logic         c_error;
  logic         p_head;
  logic         copy_head;
  logic         fetch_idle;
  logic         copy_load;
  logic         p_hit;
  logic         copy_hit;
  logic         in_sram;
  logic         space_ok;
  logic         fetch_copy;
  logic         fetch_p;
  logic         fetch_s;
  logic         fetch;
  logic         fb_fill;
  logic         pend_n;
  logic         f_active_n;
  logic [9:0]   f_pair_n;

  logic         e_beat_valid;
  logic [127:0] e_data;
  logic         e_last;
  logic         e_open;
  logic [3:0]   e_line;
  logic         credit_ok;
  logic         emit;
  logic         pop;
  logic         hdr_emit;
  logic         drop_now;
  logic [1:0]   hdr_count_n;
  logic         e_drop_n;
  logic [1:0]   fb_count;
  logic [1:0]   fb_valid_n;
  logic         inflight_n;

  logic         near_end;
  logic         can_take;
  logic         idle;
  logic [7:0]   req_n;
  logic [15:0]  req_class_n;
  logic [7:0]   req_mirror_n;
  logic [47:0]  req_session_n;

  // Count the valid bytes of a contiguous TKEEP, 16 as 0
  function automatic logic [3:0] keep_bytes(input logic [15:0] keep);
    logic [3:0] count;
    count = 4'd0;
    for (int i = 0; i < 16; i++) begin
      if (keep[i]) begin
        count = 4'(i + 1);
      end
    end
    return count;
  endfunction

  // Load each free port register from the port on every edge, so that no port input meets an enable
  assign accept = tvalid & tready_q;

  for (genvar i = 0; i < 2; i++) begin : g_port
    logic         port_clk;
    logic [127:0] data_q;
    logic [15:0]  keep_q;
    logic         last_q;
    logic [11:0]  user_q;
    logic         nogap_q;

    mmf_clock_gate u_port_gate (
      .clk         (clk),
      .enable      (~port_full[i]),
      .test_enable (scan_en),
      .gclk        (port_clk)
    );

    always_ff @(posedge port_clk) begin
      data_q <= tdata;
      keep_q <= tkeep;
      last_q <= tlast;
      user_q <= tuser;
      nogap_q <= run_q;
    end

    assign port_data[i] = data_q;
    assign port_keep[i] = keep_q;
    assign port_last[i] = last_q;
    assign port_user[i] = user_q;
    assign port_nogap[i] = nogap_q;
  end

  // Select the oldest port register
  always_comb begin
    head_valid = port_full[port_out];
    head_data = port_data[port_out];
    head_keep = port_keep[port_out];
    head_last = port_last[port_out];
    head_user = port_user[port_out];
    head_nogap = port_nogap[port_out];
  end

  // Select the beat to store
  assign write_now = p_pend & ~slot_q;

  always_comb begin
    b_first = ~w_open & ~inject_q;
    b_last = inject_q | head_last;
    b_queue = b_first ? head_user[2:0] : w_queue;
    b_beat = b_first ? 10'd0 : w_beat;
    b_data = inject_q ? '0 : head_data;
    b_bytes = inject_q ? 4'd0 : keep_bytes(head_keep);
    if (b_beat[1:0] == 2'd0) begin
      b_pptr = {wcell[b_queue], 1'b0};
    end else if (b_beat[1:0] == 2'd2) begin
      b_pptr = w_pptr + 6'd1;
    end else begin
      b_pptr = w_pptr;
    end
  end

  // Find full rings and descriptor FIFOs by comparing pointers, without a subtraction
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      ring_full[q] = (wcell[q][3:0] == rcell[q][3:0]) & (wcell[q][4] != rcell[q][4]);
      desc_full[q] = (wptr[q][1:0] == rptr[q][1:0]) & (wptr[q][2] != rptr[q][2]);
    end
  end

  // Check room for the beat
  always_comb begin
    logic first_ok;
    logic next_ok;
    logic pair_ok;
    logic have_beat;
    first_ok = ~ring_full[head_user[2:0]] & ~desc_full[head_user[2:0]];
    next_ok = (w_beat[1:0] != 2'd0) | ~ring_full[w_queue];
    pair_ok = ~(b_beat[0] | b_last) | ~p_pend | write_now;
    have_beat = inject_q | (head_valid & ~discard_q);
    consume_store = have_beat & (b_first ? first_ok : next_ok) & pair_ok;
    take = ~inject_q & head_valid & (discard_q | consume_store);
  end

  // Note a second beat that followed the first without a gap, seen in the port registers
  assign cut_seen = w_open & (w_beat == 10'd1) & ~inject_q & ~discard_q & head_valid & head_nogap;
  assign open_cut = w_open & (w_cut | cut_seen);

  // Note the last beat of the open packet, which completes its descriptor
  assign store_ends = consume_store & b_last & ~b_first;

  // Time out a granted packet whose port registers stay empty
  assign granted_open = w_open & (gptr[w_queue] == wptr[w_queue]);

  // Retime the time-out setting here, because the register file sits across the spine from the adapters
  always_ff @(posedge clk) begin
    underrun_limit <= underrun_cycles;
    underrun_on <= underrun_cycles != 16'd0;
  end

  always_comb begin
    fire = granted_open & (port_full == 2'b00) & ~inject_q & ~discard_q
         & underrun_on & (idle_count == underrun_limit);
  end

  // Look up the oldest unread descriptor of each queue
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      logic [1:0] e;
      e = rptr[q][1:0];
      oldest_complete[q] = d_complete[q][e];
      oldest_last_pair[q] = d_last_beat[q][e][9:1];
      oldest_odd_end[q] = d_last_beat[q][e][0];
      oldest_bytes[q] = d_bytes[q][e];
      oldest_error[q] = d_error[q][e];
      oldest_class[q] = d_class[q][e];
      oldest_mirror[q] = d_mirror[q][e];
      oldest_one_pair[q] = d_one_pair[q][e];
      unread[q] = wpp[q] != rpp[q];
    end
  end

  // Find whether the pair register and its copy hold the next pair of their queues
  assign p_head = p_tag & (p_ptr == rpp[p_queue]);
  assign copy_head = copy_valid & (copy_ptr == rpp[copy_queue]);
  assign fetch_idle = ~f_active & ~pend & ~inflight & (fb_valid == 2'b00);

  // Select the packet being fetched. A new grant picks among values looked up from registers on both
  // sides of the selection, so that it passes as few gates as possible.
  always_comb begin
    logic [2:0] held_queue;
    logic       held_line;
    logic       use_held;
    start = ~f_active & (pend | grant_valid);
    c_active = f_active | start;
    use_held = f_active | pend;
    held_queue = f_active ? f_queue : pend_queue;
    held_line = f_active ? f_line : pend_line;
    c_queue = use_held ? held_queue : grant_pipe;
    c_line = use_held ? held_line : grant_line;
    c_pair = f_active ? f_pair : 10'd0;
    c_ptr = use_held ? rpp[held_queue][4:0] : rpp[grant_pipe][4:0];
    c_complete = use_held ? oldest_complete[held_queue] : oldest_complete[grant_pipe];
    c_last_pair = use_held ? oldest_last_pair[held_queue] : oldest_last_pair[grant_pipe];
    c_mirror = use_held ? oldest_mirror[held_queue] : oldest_mirror[grant_pipe];
    c_class = use_held ? oldest_class[held_queue] : oldest_class[grant_pipe];
    if (f_active) begin
      c_lastpair = f_complete & (f_pair == {1'b0, f_last_pair});
    end else if (pend) begin
      c_lastpair = oldest_one_pair[pend_queue];
    end else begin
      c_lastpair = oldest_one_pair[grant_pipe];
    end
    c_single = c_lastpair & ~(use_held ? oldest_odd_end[held_queue] : oldest_odd_end[grant_pipe]);
    c_bytes = c_lastpair ? (use_held ? oldest_bytes[held_queue] : oldest_bytes[grant_pipe]) : 4'd0;
    c_error = c_lastpair & (use_held ? oldest_error[held_queue] : oldest_error[grant_pipe]);
    p_hit = p_head & (use_held ? (p_queue == held_queue) : (p_queue == grant_pipe));
    copy_hit = fetch_idle & grant_valid & copy_head & (copy_queue == grant_pipe);
    in_sram = use_held ? unread[held_queue] : unread[grant_pipe];
  end

  // Pick the next beat to emit
  always_comb begin
    e_beat_valid = fb_valid[fb_rd];
    e_data = fb_half ? fb_odd[fb_rd] : fb_even[fb_rd];
    e_last = fb_last[fb_rd] & (fb_half | fb_single[fb_rd]);
    e_open = ~fb_half;
    e_line = fb_line[fb_rd];
    if (~e_open) begin
      credit_ok = 1'b1;
    end else if (out_valid & out_open & (out_line == e_line)) begin
      credit_ok = credit_two[e_line];
    end else begin
      credit_ok = credit_one[e_line];
    end
    hdr_emit = hdr_count != 2'd0;
    drop_now = (hdr_count == 2'd2) & ~session_valid;
    emit = ~hdr_emit & e_beat_valid & ~e_drop & credit_ok;
    pop = ~hdr_emit & e_beat_valid & (e_drop | credit_ok) & (fb_half | fb_single[fb_rd]);
  end

  // Fetch a pair from the copy, the pair register or the SRAM
  always_comb begin
    fb_count = {1'b0, fb_valid[0]} + {1'b0, fb_valid[1]};
    space_ok = ({1'b0, fb_count} + {2'b0, inflight} - {2'b0, pop}) < 3'd2;
    fetch_copy = copy_hit;
    fetch_p = c_active & ~copy_hit & p_hit & ~inflight & space_ok;
    fetch_s = c_active & ~copy_hit & ~p_hit & in_sram & slot_q & ~inflight & space_ok;
    fetch = fetch_copy | fetch_p | fetch_s;
    fb_fill = fetch_copy | fetch_p | inflight;
    copy_load = fetch_idle & ~grant_valid & ~copy_head;
  end

  // Compute the queue state after this cycle, each increment prepared ahead of the decision that selects it
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      logic store_q;
      logic fetch_q;
      store_q = consume_store & (b_queue == 3'(q));
      fetch_q = fetch & (c_queue == 3'(q));
      wptr_n[q] = wptr[q];
      gptr_n[q] = gptr[q];
      rptr_n[q] = rptr[q];
      wcell_n[q] = wcell[q];
      rcell_n[q] = rcell[q];
      wpp_n[q] = wpp[q];
      rpp_n[q] = rpp[q];

      // store side
      if (store_q & b_first) begin
        wptr_n[q] = wptr[q] + 3'd1;
      end
      if (store_q & (b_beat[1:0] == 2'd0)) begin
        wcell_n[q] = wcell[q] + 5'd1;
      end
      if (write_now & (p_queue == 3'(q))) begin
        wpp_n[q] = (p_last & ~p_ptr[0]) ? p_ptr + 6'd2 : p_ptr + 6'd1;
      end

      // grant
      if (grant_valid & (grant_pipe == 3'(q))) begin
        gptr_n[q] = gptr[q] + 3'd1;
      end

      // fetch side
      if (fetch_q) begin
        rpp_n[q] = (c_lastpair & ~rpp[q][0]) ? rpp[q] + 6'd2 : rpp[q] + 6'd1;
        if (rpp[q][0] | c_lastpair) begin
          rcell_n[q] = rcell[q] + 5'd1;
        end
        if (c_lastpair) begin
          rptr_n[q] = rptr[q] + 3'd1;
        end
      end
    end
  end

  // Advance the fetch side
  always_comb begin
    pend_n = pend;
    if (start & pend) begin
      pend_n = grant_valid;
    end else if (grant_valid & ~start) begin
      pend_n = 1'b1;
    end
    f_active_n = c_active & ~(fetch & c_lastpair);
    f_pair_n = fetch ? c_pair + 10'd1 : c_pair;
  end

  // Advance the emit side
  always_comb begin
    hdr_count_n = hdr_count;
    e_drop_n = e_drop;
    if (start & c_mirror) begin
      hdr_count_n = 2'd2;
    end else if (drop_now) begin
      hdr_count_n = 2'd0;
    end else if (hdr_emit) begin
      hdr_count_n = hdr_count - 2'd1;
    end
    if (drop_now) begin
      e_drop_n = 1'b1;
    end else if (pop & e_drop & fb_last[fb_rd]) begin
      e_drop_n = 1'b0;
    end
    inflight_n = fetch_s;
    fb_valid_n = fb_valid;
    if (pop) begin
      fb_valid_n[fb_rd] = 1'b0;
    end
    if (fb_fill) begin
      fb_valid_n[fb_wr] = 1'b1;
    end
  end

  // Form the requests from registered state only. A grant clears every request for one cycle, which covers
  // the head that the grant moved. Only the open packet can be incomplete, so its cut-through flag may stand
  // in every queue's term.
  always_comb begin
    logic [9:0] left;
    left = {1'b0, f_last_pair} - f_pair;
    near_end = f_complete & (left < 10'd3);
    can_take = ~grant_valid & ~pend & (~f_active | near_end);
    idle = ~grant_valid & ~pend & ~f_active & ~inflight & (fb_valid == 2'b00) & (hdr_count == 2'd0) & ~e_drop;
    for (int q = 0; q < QUEUES; q++) begin
      logic [1:0] h;
      logic ready;
      h = gptr[q][1:0];
      ready = (gptr[q] != wptr[q]) & (d_complete[q][h] | ring_full[q] | open_cut);
      req_mirror_n[q] = d_mirror[q][h];
      req_class_n[2*q +: 2] = d_class[q][h];
      req_session_n[6*q +: 6] = d_session[q][h];
      req_n[q] = ready & (d_mirror[q][h] ? idle : can_take);
    end
  end

  // Drive the SRAM pair, writes on even slots and reads on odd slots
  always_comb begin
    sram_ce = write_now | fetch_s;
    sram_we = write_now;
    sram_addr = write_now ? {p_queue, p_ptr[4:0]} : {c_queue, c_ptr};
    sram_wdata_even = p_even;
    sram_wdata_odd = p_odd;
  end

  // Count the beats that stay in the port registers after this cycle
  assign held = {1'b0, port_full[0]} + {1'b0, port_full[1]} - {1'b0, take};

  // Port control. TREADY is a register, so it stays high only while both port registers can still take
  // the beat that may arrive now and one more.
  always_ff @(posedge clk) begin
    if (rst) begin
      port_full <= 2'b00;
      port_in <= 1'b0;
      port_out <= 1'b0;
      tready_q <= 1'b0;
      run_q <= 1'b0;
      expect_first <= 1'b1;
    end else begin
      for (int i = 0; i < 2; i++) begin
        port_full[i] <= (port_full[i] & ~(take & (port_out == 1'(i)))) | (accept & (port_in == 1'(i)));
      end
      port_in <= port_in ^ accept;
      port_out <= port_out ^ take;
      tready_q <= src_enable & ((held == 2'd0) | ((held == 2'd1) & ~tready_q));
      run_q <= accept | (run_q & tvalid);
      if (accept) begin
        expect_first <= tlast;
      end
    end
  end

  // Store registers
  always_ff @(posedge clk) begin
    if (rst) begin
      w_open <= 1'b0;
      w_cut <= 1'b0;
      p_pend <= 1'b0;
      p_tag <= 1'b0;
      inject_q <= 1'b0;
      discard_q <= 1'b0;
      idle_count <= 16'd1;
      slot_q <= 1'b0;
      packet_event <= 1'b0;
      underrun_event <= 1'b0;
    end else begin
      slot_q <= ~slot_q;

      // store
      if (consume_store) begin
        w_beat <= b_beat + 10'd1;
        w_pptr <= b_pptr;
        if (b_first) begin
          w_queue <= b_queue;
        end
        w_open <= ~b_last;
      end
      if (consume_store & b_first) begin
        w_cut <= 1'b0;
      end else if (cut_seen) begin
        w_cut <= 1'b1;
      end
      if (pair_load) begin
        p_pend <= 1'b1;
        p_tag <= 1'b1;
      end else if (write_now) begin
        p_pend <= 1'b0;
      end

      // packet count, at the handshake of a first beat
      packet_event <= accept & expect_first;

      // underrun, counting from 1 so that the time-out compares without an adder
      if (fire) begin
        inject_q <= 1'b1;
        discard_q <= 1'b1;
      end else begin
        if (consume_store & inject_q) begin
          inject_q <= 1'b0;
        end
        if (take & discard_q & head_last) begin
          discard_q <= 1'b0;
        end
      end
      if (~granted_open | (port_full != 2'b00) | inject_q | discard_q | fire) begin
        idle_count <= 16'd1;
      end else begin
        idle_count <= idle_count + 16'd1;
      end
      underrun_event <= fire;
    end
  end

  // Gate the staging and pair registers, which hold their value between loads
  assign stage_load = consume_store & ~b_beat[0] & ~b_last;
  assign pair_load = consume_store & (b_beat[0] | b_last);

  mmf_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_load),
    .test_enable (scan_en),
    .gclk        (stage_clk)
  );

  mmf_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (pair_load),
    .test_enable (scan_en),
    .gclk        (pair_clk)
  );

  // Staging and pair registers
  always_ff @(posedge stage_clk) begin
    stage_data <= b_data;
  end

  always_ff @(posedge pair_clk) begin
    p_queue <= b_queue;
    p_ptr <= b_pptr;
    p_last <= b_last;
    p_even <= b_beat[0] ? stage_data : b_data;
    p_odd <= b_data;
  end

  // Queue and descriptor registers
  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      if (rst) begin
        wptr[q] <= 3'd0;
        gptr[q] <= 3'd0;
        rptr[q] <= 3'd0;
        wcell[q] <= 5'd0;
        rcell[q] <= 5'd0;
        wpp[q] <= 6'd0;
        rpp[q] <= 6'd0;
      end else begin
        wptr[q] <= wptr_n[q];
        gptr[q] <= gptr_n[q];
        rptr[q] <= rptr_n[q];
        wcell[q] <= wcell_n[q];
        rcell[q] <= rcell_n[q];
        wpp[q] <= wpp_n[q];
        rpp[q] <= rpp_n[q];
      end
    end
  end

  // Write a descriptor's packet fields at its first beat and its length at its first and last beats
  for (genvar q = 0; q < QUEUES; q++) begin : g_queue
    for (genvar e = 0; e < DESCS; e++) begin : g_desc
      logic       open_write;
      logic       length_write;
      logic       open_clk;
      logic       length_clk;
      logic [1:0] class_q;
      logic       mirror_q;
      logic [5:0] session_q;
      logic       complete_q;
      logic [9:0] last_beat_q;
      logic [3:0] bytes_q;
      logic       error_q;

      assign open_write = consume_store & b_first & (b_queue == 3'(q)) & (wptr[q][1:0] == 2'(e));
      assign length_write = open_write
                          | (consume_store & b_last & ~b_first & (b_queue == 3'(q))
                             & (wptr[q][1:0] == 2'(e + 1)));

      mmf_clock_gate u_open_gate (
        .clk         (clk),
        .enable      (open_write),
        .test_enable (scan_en),
        .gclk        (open_clk)
      );

      mmf_clock_gate u_length_gate (
        .clk         (clk),
        .enable      (length_write),
        .test_enable (scan_en),
        .gclk        (length_clk)
      );

      always_ff @(posedge open_clk) begin
        class_q <= head_user[10:9];
        mirror_q <= head_user[11];
        session_q <= head_user[8:3];
      end

      always_ff @(posedge length_clk) begin
        complete_q <= b_last;
        last_beat_q <= b_beat;
        bytes_q <= b_bytes;
        error_q <= inject_q;
      end

      assign d_class[q][e] = class_q;
      assign d_mirror[q][e] = mirror_q;
      assign d_session[q][e] = session_q;
      assign d_complete[q][e] = complete_q;
      assign d_one_pair[q][e] = complete_q & (last_beat_q[9:1] == 9'd0);
      assign d_last_beat[q][e] = last_beat_q;
      assign d_bytes[q][e] = bytes_q;
      assign d_error[q][e] = error_q;
    end
  end

  // Fetch registers
  always_ff @(posedge clk) begin
    if (rst) begin
      pend <= 1'b0;
      f_active <= 1'b0;
      inflight <= 1'b0;
      fb_valid <= 2'b00;
      fb_wr <= 1'b0;
      fb_rd <= 1'b0;
      fb_half <= 1'b0;
      copy_valid <= 1'b0;
      hdr_count <= 2'd0;
      e_drop <= 1'b0;
    end else begin
      pend <= pend_n;
      f_active <= f_active_n;
      inflight <= inflight_n;
      hdr_count <= hdr_count_n;
      e_drop <= e_drop_n;

      // buffer pointers, a push into the entry that pops in the same cycle included
      fb_valid <= fb_valid_n;
      if (fb_fill) begin
        fb_wr <= ~fb_wr;
      end
      if (pop) begin
        fb_rd <= ~fb_rd;
        fb_half <= 1'b0;
      end else if (~hdr_emit & e_beat_valid & (e_drop | credit_ok)) begin
        fb_half <= 1'b1;
      end

      // tag of the copy, which holds while it is the next pair of its queue
      if (copy_load) begin
        copy_valid <= p_tag;
      end else if (~fetch_idle | grant_valid) begin
        copy_valid <= 1'b0;
      end
    end

    if (copy_load) begin
      copy_queue <= p_queue;
      copy_ptr <= p_ptr;
    end

    // pending grant
    if (grant_valid & (f_active | pend)) begin
      pend_queue <= grant_pipe;
      pend_line <= grant_line;
    end

    // current packet
    if (start) begin
      f_queue <= c_queue;
      f_line <= c_line;
      hdr_line <= {c_queue, c_line};
      hdr_class <= c_class;
    end
    f_pair <= f_pair_n;

    // Keep the current packet's length beside it, written through when the store completes its descriptor.
    // Only the open packet can be incomplete, so an incomplete descriptor in the store's queue is the one
    // that the store writes.
    if (start) begin
      if (store_ends & (w_queue == c_queue) & ~c_complete) begin
        f_complete <= 1'b1;
        f_last_pair <= b_beat[9:1];
      end else begin
        f_complete <= c_complete;
        f_last_pair <= c_last_pair;
      end
    end else if (store_ends & (w_queue == f_queue) & ~f_complete) begin
      f_complete <= 1'b1;
      f_last_pair <= b_beat[9:1];
    end

    // sideband of an SRAM read
    if (fetch_s) begin
      rd_line <= {c_queue, c_line};
      rd_first <= (c_pair == 10'd0) & ~c_mirror;
      rd_last <= c_lastpair;
      rd_single <= c_single;
      rd_bytes <= c_bytes;
      rd_error <= c_error;
      rd_class <= c_class;
      rd_mirror <= c_mirror;
    end
  end

  // Load a fetch buffer entry from the pair register, or from the SRAM a cycle after its read. While the
  // fetch side is idle the free entry copies the pair register, so that the first pair of a packet that
  // arrives on an idle adapter is still at hand when its grant comes.
  for (genvar i = 0; i < 2; i++) begin : g_buffer
    logic         data_clk;
    logic         side_clk;
    logic [127:0] even_q;
    logic [127:0] odd_q;
    logic [3:0]   line_q;
    logic         first_q;
    logic         last_q;
    logic         single_q;
    logic [3:0]   bytes_q;
    logic         error_q;
    logic [1:0]   class_q;
    logic         mirror_q;

    mmf_clock_gate u_data_gate (
      .clk         (clk),
      .enable      ((fetch_p | inflight | copy_load) & (fb_wr == 1'(i))),
      .test_enable (scan_en),
      .gclk        (data_clk)
    );

    mmf_clock_gate u_side_gate (
      .clk         (clk),
      .enable      (fb_fill & (fb_wr == 1'(i))),
      .test_enable (scan_en),
      .gclk        (side_clk)
    );

    always_ff @(posedge data_clk) begin
      if (inflight) begin
        even_q <= sram_rdata_even;
        odd_q <= sram_rdata_odd;
      end else begin
        even_q <= p_even;
        odd_q <= p_odd;
      end
    end

    always_ff @(posedge side_clk) begin
      if (inflight) begin
        line_q <= rd_line;
        first_q <= rd_first;
        last_q <= rd_last;
        single_q <= rd_single;
        bytes_q <= rd_bytes;
        error_q <= rd_error;
        class_q <= rd_class;
        mirror_q <= rd_mirror;
      end else begin
        line_q <= {c_queue, c_line};
        first_q <= (c_pair == 10'd0) & ~c_mirror;
        last_q <= c_lastpair;
        single_q <= c_single;
        bytes_q <= c_bytes;
        error_q <= c_error;
        class_q <= c_class;
        mirror_q <= c_mirror;
      end
    end

    assign fb_even[i] = even_q;
    assign fb_odd[i] = odd_q;
    assign fb_line[i] = line_q;
    assign fb_first[i] = first_q;
    assign fb_last[i] = last_q;
    assign fb_single[i] = single_q;
    assign fb_bytes[i] = bytes_q;
    assign fb_error[i] = error_q;
    assign fb_class[i] = class_q;
    assign fb_mirror[i] = mirror_q;
  end

  // Read stream register
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      release_valid <= 1'b0;
      session_drop_event <= 1'b0;
    end else begin
      out_valid <= (hdr_emit & ~drop_now) | emit;
      release_valid <= drop_now | (emit & e_last);
      session_drop_event <= drop_now;
    end
    if (hdr_emit) begin
      out_line <= hdr_line;
      out_first <= hdr_count == 2'd2;
      out_last <= 1'b0;
      out_header <= 1'b1;
      out_open <= hdr_count == 2'd2;
      out_bytes <= 4'd0;
      out_class <= hdr_class;
      out_mirror <= 1'b1;
      out_error <= 1'b0;
    end else begin
      out_line <= e_line;
      out_first <= fb_first[fb_rd] & ~fb_half;
      out_last <= e_last;
      out_header <= 1'b0;
      out_open <= e_open;
      out_bytes <= e_last ? fb_bytes[fb_rd] : 4'd0;
      out_class <= fb_class[fb_rd];
      out_mirror <= fb_mirror[fb_rd];
      out_error <= e_last & fb_error[fb_rd];
    end
    out_data <= e_data;
    release_line <= hdr_emit ? hdr_line : e_line;
  end

  // Registered requests
  always_ff @(posedge clk) begin
    if (rst) begin
      req <= 8'd0;
    end else begin
      req <= req_n;
    end
    req_class <= req_class_n;
    req_mirror <= req_mirror_n;
    req_session <= req_session_n;
  end

  assign tready = tready_q;

endmodule
