// Line allocator

module mmf_allocator (
  input  logic         clk,
  input  logic         rst,

  // requests, source s and pipe p at bit 8s+p
  input  logic [31:0]  req,
  input  logic [63:0]  req_class,
  input  logic [31:0]  req_mirror,
  input  logic [191:0] req_session,

  // control, the stop and commit flags in their next state
  input  logic [7:0]   grant_stop_next,
  input  logic         mirror_block_next,
  input  logic [15:0]  credit_one,

  // line release, one per source
  input  logic [3:0]   release_valid,
  input  logic [15:0]  release_line,

  // grants, one per source
  output logic [3:0]   grant_valid,
  output logic [11:0]  grant_pipe,
  output logic [3:0]   grant_line,

  // session read of a mirror grant
  output logic         dispatch_valid,
  output logic [5:0]   dispatch_session,

  // lines held by a packet
  output logic [15:0]  line_held
);

  localparam int SOURCES = 4;
  localparam int PIPES = 8;
  localparam int LINES = 16;

  // Keep the lowest set bit
  function automatic logic [3:0] first4(input logic [3:0] bits);
    logic [3:0] lower;
    lower[0] = 1'b0;
    for (int i = 1; i < 4; i++) begin
      lower[i] = lower[i-1] | bits[i-1];
    end
    return bits & ~lower;
  endfunction

  function automatic logic [7:0] first8(input logic [7:0] bits);
    logic [7:0] lower;
    lower[0] = 1'b0;
    for (int i = 1; i < 8; i++) begin
      lower[i] = lower[i-1] | bits[i-1];
    end
    return bits & ~lower;
  endfunction

  // Pick round-robin from the pointer on, as a one-hot vector
  function automatic logic [3:0] pick4(input logic [3:0] bits, input logic [1:0] pointer);
    logic [3:0] upper;
    upper = bits & (4'hf << pointer);
    return (upper != 4'd0) ? first4(upper) : first4(bits);
  endfunction

  function automatic logic [7:0] pick8(input logic [7:0] bits, input logic [2:0] pointer);
    logic [7:0] upper;
    upper = bits & (8'hff << pointer);
    return (upper != 8'd0) ? first8(upper) : first8(bits);
  endfunction

  // Encode a one-hot vector
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [1:0] index4(input logic [3:0] onehot);
    return {onehot[3] | onehot[2], onehot[3] | onehot[1]};
  endfunction

  function automatic logic [2:0] index8(input logic [7:0] onehot);
    return {|onehot[7:4], onehot[7] | onehot[6] | onehot[3] | onehot[2],
            onehot[7] | onehot[5] | onehot[3] | onehot[1]};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // stop and commit flags
  logic [PIPES-1:0] grant_stop;
  logic             mirror_block;

  // line state, counts of packets of one source, taken lines added a cycle after the grant
  logic [1:0]       line_count [LINES];
  logic [1:0]       line_owner [LINES];
  logic [LINES-1:0] take_q;
  logic [1:0]       take_source [LINES];

  // mirror turn, the one source whose mirror requests are considered
  logic [1:0]       mirror_turn;
  logic [1:0]       mirror_pointer;

  // offers, the result of stage 1
  logic [PIPES-1:0] pg_valid;
  logic [3:0]       pg_source [PIPES];
  logic [3:0]       pg_class [PIPES];
  logic             pg_mirror [PIPES];
  logic             pg_line [PIPES];
  logic [5:0]       pg_session [PIPES];
  logic [PIPES-1:0] pg_blocked;

  // round-robin pointers
  logic [1:0]       pipe_pointer [PIPES];
  logic [2:0]       source_pointer [SOURCES];

  // stage 1 results
  logic [PIPES-1:0] s1_valid;
  logic [3:0]       s1_source [PIPES];
  logic [3:0]       s1_class [PIPES];
  logic             s1_mirror [PIPES];
  logic             s1_line [PIPES];
  logic [5:0]       s1_session [PIPES];
  logic [1:0]       turn_next;
  logic             turn_any;

  // stage 2 results
  logic [7:0]       s2_pipes [SOURCES];
  logic [SOURCES-1:0] s2_grant;
  logic [2:0]       s2_pipe [SOURCES];
  logic             s2_line [SOURCES];
  logic [SOURCES-1:0] s2_mirror;

  // Pass the mirror turn to the next source with a mirror request
  always_comb begin
    logic [3:0] wanting;
    for (int s = 0; s < SOURCES; s++) begin
      wanting[s] = |(req[8*s +: 8] & req_mirror[8*s +: 8]);
    end
    turn_any = |wanting;
    turn_next = turn_any ? index4(pick4(wanting, mirror_pointer)) : mirror_turn;
  end

  // Stage 1: each pipe offers itself and a line to one source, by class, then round-robin.
  // The winner gets no offer while it has no usable line, and the pointer stays on it, so a source
  // that keeps its own line for back-to-back packets cannot starve another one.
  // A pipe whose previous offer is still in stage 2 is offered only to another source and on the
  // other line, so stage 2 never finds its line taken by the decision before it.
  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      logic [3:0] active;
      logic [3:0] line0_ok;
      logic [3:0] line1_ok;
      logic [3:0] winner;
      logic [3:0] by_class [4];
      logic [3:1] any_class;
      logic [1:0] count0;
      logic [1:0] count1;
      logic [1:0] owner0;
      logic [1:0] owner1;
      logic       reserved0;
      logic       reserved1;

      // line state with the lines taken by the last grants
      count0 = take_q[2*p] ? 2'd1 + line_count[2*p] : line_count[2*p];
      count1 = take_q[2*p+1] ? 2'd1 + line_count[2*p+1] : line_count[2*p+1];
      owner0 = take_q[2*p] ? take_source[2*p] : line_owner[2*p];
      owner1 = take_q[2*p+1] ? take_source[2*p+1] : line_owner[2*p+1];
      reserved0 = pg_valid[p] & ~pg_line[p];
      reserved1 = pg_valid[p] & pg_line[p];

      for (int s = 0; s < SOURCES; s++) begin
        logic mirror;
        logic held0;
        logic held1;
        logic free0;
        logic free1;
        mirror = req_mirror[8*s+p];
        held0 = (count0 != 2'd0) & (owner0 == 2'(s));
        held1 = (count1 != 2'd0) & (owner1 == 2'(s));
        free0 = (count0 == 2'd0) & ~reserved0;
        free1 = (count1 == 2'd0) & ~reserved1;
        if (mirror) begin
          line0_ok[s] = free0 & credit_one[2*p];
          line1_ok[s] = free1 & credit_one[2*p+1];
        end else if (held0 | held1) begin
          line0_ok[s] = held0 & (count0 != 2'd3);
          line1_ok[s] = held1 & (count1 != 2'd3);
        end else begin
          line0_ok[s] = free0;
          line1_ok[s] = free1;
        end
        active[s] = req[8*s+p] & ~grant_valid[s] & ~grant_stop[p]
                  & ~(pg_valid[p] & pg_source[p][s])
                  & (~mirror | ((mirror_turn == 2'(s)) & ~mirror_block));
      end

      // class first, then round-robin
      for (int c = 0; c < 4; c++) begin
        for (int s = 0; s < SOURCES; s++) begin
          by_class[c][s] = active[s] & (req_class[16*s+2*p +: 2] == 2'(c));
        end
      end
      for (int c = 1; c < 4; c++) begin
        any_class[c] = |by_class[c];
      end
      if (any_class[3]) begin
        winner = pick4(by_class[3], pipe_pointer[p]);
        s1_class[p] = 4'b1000;
      end else if (any_class[2]) begin
        winner = pick4(by_class[2], pipe_pointer[p]);
        s1_class[p] = 4'b0100;
      end else if (any_class[1]) begin
        winner = pick4(by_class[1], pipe_pointer[p]);
        s1_class[p] = 4'b0010;
      end else begin
        winner = pick4(by_class[0], pipe_pointer[p]);
        s1_class[p] = 4'b0001;
      end
      s1_valid[p] = |(winner & (line0_ok | line1_ok));
      s1_source[p] = winner;
      s1_line[p] = ~(|(winner & line0_ok));
      s1_mirror[p] = |(winner & {req_mirror[24+p], req_mirror[16+p], req_mirror[8+p], req_mirror[p]});
      s1_session[p] = 6'd0;
      for (int s = 0; s < SOURCES; s++) begin
        if (winner[s]) begin
          s1_session[p] = s1_session[p] | req_session[48*s+6*p +: 6];
        end
      end
    end
  end

  // Stage 2: each source accepts one offer, by class, then round-robin among pipes
  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      logic [7:0] offered;
      logic [7:0] by_class [4];
      logic [3:1] any_class;
      logic [7:0] chosen;
      for (int p = 0; p < PIPES; p++) begin
        offered[p] = pg_valid[p] & pg_source[p][s] & ~grant_valid[s] & ~pg_blocked[p];
      end
      for (int c = 0; c < 4; c++) begin
        for (int p = 0; p < PIPES; p++) begin
          by_class[c][p] = offered[p] & pg_class[p][c];
        end
      end
      for (int c = 1; c < 4; c++) begin
        any_class[c] = |by_class[c];
      end
      if (any_class[3]) begin
        chosen = pick8(by_class[3], source_pointer[s]);
      end else if (any_class[2]) begin
        chosen = pick8(by_class[2], source_pointer[s]);
      end else if (any_class[1]) begin
        chosen = pick8(by_class[1], source_pointer[s]);
      end else begin
        chosen = pick8(by_class[0], source_pointer[s]);
      end
      s2_pipes[s] = chosen;
      s2_grant[s] = |offered;
      s2_pipe[s] = index8(chosen);
      s2_line[s] = 1'b0;
      s2_mirror[s] = 1'b0;
      for (int p = 0; p < PIPES; p++) begin
        s2_line[s] = s2_line[s] | (chosen[p] & pg_line[p]);
        s2_mirror[s] = s2_mirror[s] | (chosen[p] & pg_mirror[p]);
      end
    end
  end

  // Copy the stop and commit flags
  // The register file sits about 200 um away in the south band, so only its next-state wires come here, and
  // these copies hold the same values as its flops in every cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      grant_stop <= '0;
      mirror_block <= 1'b0;
    end else begin
      grant_stop <= grant_stop_next;
      mirror_block <= mirror_block_next;
    end
  end

  // Offer registers
  // pg_blocked is stage 2's stop and mirror block of each offer, taken from the next-state flags a cycle early,
  // so that the flags' fanout starts no stage 2 path. It equals grant_stop | (pg_mirror & mirror_block).
  always_ff @(posedge clk) begin
    if (rst) begin
      pg_valid <= '0;
      pg_blocked <= '0;
      mirror_turn <= 2'd0;
      mirror_pointer <= 2'd0;
    end else begin
      pg_valid <= s1_valid;
      for (int p = 0; p < PIPES; p++) begin
        pg_blocked[p] <= grant_stop_next[p] | (s1_mirror[p] & mirror_block_next);
      end
      mirror_turn <= turn_next;
      if (turn_any) begin
        mirror_pointer <= turn_next + 2'd1;
      end
    end
    for (int p = 0; p < PIPES; p++) begin
      pg_source[p] <= s1_source[p];
      pg_class[p] <= s1_class[p];
      pg_mirror[p] <= s1_mirror[p];
      pg_line[p] <= s1_line[p];
      pg_session[p] <= s1_session[p];
    end
  end

  // Grant registers and pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      grant_valid <= '0;
      dispatch_valid <= 1'b0;
      for (int p = 0; p < PIPES; p++) begin
        pipe_pointer[p] <= 2'd0;
      end
      for (int s = 0; s < SOURCES; s++) begin
        source_pointer[s] <= 3'd0;
      end
    end else begin
      grant_valid <= s2_grant;
      dispatch_valid <= |(s2_grant & s2_mirror);
      for (int s = 0; s < SOURCES; s++) begin
        if (s2_grant[s]) begin
          source_pointer[s] <= s2_pipe[s] + 3'd1;
        end
        for (int p = 0; p < PIPES; p++) begin
          if (s2_grant[s] & s2_pipes[s][p]) begin
            pipe_pointer[p] <= 2'(s + 1);
          end
        end
      end
    end
    for (int s = 0; s < SOURCES; s++) begin
      grant_pipe[3*s +: 3] <= s2_pipe[s];
      grant_line[s] <= s2_line[s];
    end
    dispatch_session <= 6'd0;
    for (int p = 0; p < PIPES; p++) begin
      logic accepted;
      accepted = 1'b0;
      for (int s = 0; s < SOURCES; s++) begin
        accepted = accepted | (s2_grant[s] & s2_pipes[s][p]);
      end
      if (accepted & pg_mirror[p]) begin
        dispatch_session <= pg_session[p];
      end
    end
  end

  // Record the lines taken by the grants, and count them in the next cycle
  always_ff @(posedge clk) begin
    for (int l = 0; l < LINES; l++) begin
      logic take;
      logic give;
      logic [1:0] taker;
      take = 1'b0;
      give = 1'b0;
      taker = 2'd0;
      for (int s = 0; s < SOURCES; s++) begin
        if (s2_grant[s] & s2_pipes[s][l/2] & (s2_line[s] == l[0])) begin
          take = 1'b1;
          taker = taker | 2'(s);
        end
        if (release_valid[s] & (release_line[4*s +: 4] == 4'(l))) begin
          give = 1'b1;
        end
      end
      if (rst) begin
        take_q[l] <= 1'b0;
        line_count[l] <= 2'd0;
      end else begin
        take_q[l] <= take;
        line_count[l] <= line_count[l] + {1'b0, take_q[l]} - {1'b0, give};
      end
      take_source[l] <= taker;
      if (take_q[l]) begin
        line_owner[l] <= take_source[l];
      end
    end
  end

  // Report held lines
  always_comb begin
    for (int l = 0; l < LINES; l++) begin
      line_held[l] = (line_count[l] != 2'd0) | take_q[l];
    end
  end

endmodule
