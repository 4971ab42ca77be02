// Receive side under the header beat rule of mmf_top

module receive_header_proof (
  input logic             clk,
  input logic             rst_n,
  input logic [1:0]       line_valid,
  input logic [1:0]       line_first,
  input logic [1:0]       line_last,
  input logic [1:0]       line_header,
  input logic [1:0][3:0]  line_bytes,
  input logic [1:0][15:0] line_meta,
  input logic [1:0]       line_bit,
  input logic             ctl_enable,
  input logic             link_ack_view,
  input logic             link_alive_view,
  input logic [1:0][1:0]  fifo_freed,
  input logic [1:0]       fifo_released,
  input logic [1:0]       fifo_read_zero
);

  // Carry one bit of each line's data, which reaches nothing but the FIFO data lanes
  logic [1:0][127:0] line_data;

  assign line_data[0] = {128{line_bit[0]}};
  assign line_data[1] = {128{line_bit[1]}};

  logic              gold_request, test_request, gold_clear, test_clear, gold_open, test_open;
  logic              gold_drain, test_drain, gold_order_write, test_order_write;
  logic [1:0]        gold_advance, test_advance, gold_record, test_record;
  logic [1:0]        gold_dropped, test_dropped, gold_truncated, test_truncated;
  logic [1:0][1:0]   gold_credit, test_credit;
  logic [1:0][2:0]   gold_lane, test_lane;
  logic [1:0][265:0] gold_entry, test_entry;

  mmf_pipe_rx gold (
    .clk, .rst_n, .line_valid, .line_first, .line_last, .line_header, .line_bytes, .line_meta, .line_data,
    .line_credit (gold_credit), .ctl_enable, .link_request (gold_request), .link_ack_view, .link_alive_view,
    .fifo_clear (gold_clear), .fifo_lane (gold_lane), .fifo_data (gold_entry), .fifo_advance (gold_advance),
    .fifo_open (gold_open), .fifo_drain (gold_drain), .fifo_freed, .fifo_released, .fifo_read_zero,
    .order_write (gold_order_write), .order_record (gold_record), .dropped (gold_dropped),
    .truncated (gold_truncated)
  );

  mmf_pipe_rx_mutant test (
    .clk, .rst_n, .line_valid, .line_first, .line_last, .line_header, .line_bytes, .line_meta, .line_data,
    .line_credit (test_credit), .ctl_enable, .link_request (test_request), .link_ack_view, .link_alive_view,
    .fifo_clear (test_clear), .fifo_lane (test_lane), .fifo_data (test_entry), .fifo_advance (test_advance),
    .fifo_open (test_open), .fifo_drain (test_drain), .fifo_freed, .fifo_released, .fifo_read_zero,
    .order_write (test_order_write), .order_record (test_record), .dropped (test_dropped),
    .truncated (test_truncated)
  );

  // Line history
  logic       started = 1'b0;
  logic       was_running = 1'b0;
  logic [1:0] was_first_header = 2'b00;
  logic [1:0] was_first_header_running = 2'b00;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    was_running <= rst_n;
    was_first_header <= line_valid & line_first & line_header;
    was_first_header_running <= line_valid & line_first & line_header & {2{rst_n}};
  end

  // Start both copies from one reset cycle
  always_comb begin
    if (!started)
      assume (!rst_n);
  end

  // Hold the header beat rule of mmf_top on each line.
  // The adapter sends a copy's header beats while hdr_count steps from 2 to 1, with out_valid and out_header
  // set in both cycles and out_first in the first (mmf_src_adapter.sv, lines 540 to 548, 959 and 963 to
  // 967). Only a start reloads hdr_count or hdr_line (lines 542 and 843). A mirror request needs an idle
  // adapter (lines 572 and 581), and the allocator gives a source no offer or grant while its grant is high
  // (mmf_allocator.sv, lines 181 and 229). The copy therefore starts from its grant with pend low, pend stays
  // low (lines 422 and 527 to 533), and no start comes between the two beats. The second beat follows the
  // first in the next cycle on the same line, and never comes without it. The crossbar registers the beat
  // of the one source that holds the line (mmf_crossbar.sv, lines 101 to 118). Every reset synchronizer is
  // set from the fabric reset pin, so the adapters, the crossbar and this receive side enter reset at the
  // same edge, and the rule waives the second beat when that edge falls between the two.
  always_comb begin
    for (int line = 0; line < 2; line++) begin
      if (was_first_header_running[line])
        assume (line_valid[line] && line_header[line] && !line_first[line]);
      if (line_valid[line] && line_header[line] && !line_first[line])
        assume (was_first_header[line]);
    end
  end

  // Keep the header low on an idle line, as the crossbar registers hit & header. The cycle after the
  // first reset edge is exempt, because the crossbar then takes the header of a beat whose valid it clears.
  always_comb begin
    for (int line = 0; line < 2; line++) begin
      if (was_running && !line_valid[line])
        assume (!line_header[line]);
    end
  end

  // Compare every output, each FIFO lane only where it is written, since mmf_cdc_fifo stores a lane only
  // while its write_lane bit is high and mmf_pipe uses fifo_data for nothing else
  always_comb begin
    if (started) begin
      assert (gold_credit == test_credit && gold_request == test_request && gold_clear == test_clear);
      assert (gold_lane == test_lane && gold_advance == test_advance);
      for (int line = 0; line < 2; line++) begin
        if (gold_lane[line][0])
          assert (gold_entry[line][127:0] == test_entry[line][127:0]);
        if (gold_lane[line][1])
          assert (gold_entry[line][255:128] == test_entry[line][255:128]);
        if (gold_lane[line][2])
          assert (gold_entry[line][265:256] == test_entry[line][265:256]);
      end
      assert (gold_open == test_open && gold_drain == test_drain && gold_order_write == test_order_write);
      assert (gold_record == test_record && gold_dropped == test_dropped && gold_truncated == test_truncated);
    end
  end

endmodule
