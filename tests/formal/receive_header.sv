// Receive side under the header beat rule of mmf_top

`include "ports.svh"

module receive_header_proof (
  input logic clk,
  input logic rst_n,
  `LINE_INPUTS,
  `RECEIVE_VIEWS
);

  // Carry one bit of each line's data, which reaches nothing but the FIFO data lanes
  logic [1:0][127:0] line_data;

  assign line_data[0] = {128{line_bit[0]}};
  assign line_data[1] = {128{line_bit[1]}};

  `include "receive_copies.svh"

  mmf_pipe_rx gold (
    .clk, .rst_n, .line_valid, .line_first, .line_last, .line_header, .line_bytes, .line_meta, .line_data,
    .ctl_enable, .link_ack_view, .link_alive_view, .fifo_freed, .fifo_released, .fifo_read_zero,
    `RECEIVE_OUTPUTS(gold)
  );

  mmf_pipe_rx_mutant test (
    .clk, .rst_n, .line_valid, .line_first, .line_last, .line_header, .line_bytes, .line_meta, .line_data,
    .ctl_enable, .link_ack_view, .link_alive_view, .fifo_freed, .fifo_released, .fifo_read_zero,
    `RECEIVE_OUTPUTS(test)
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
  // (mmf_allocator.sv, lines 186 and 234). The copy therefore starts from its grant with pend low, pend stays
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

  // Compare every output
  always_comb begin
    if (started) begin
      `RECEIVE_MATCH
    end
  end

endmodule
