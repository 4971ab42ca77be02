// Crossbar meta bit 2 against the receive side

`include "ports.svh"

module crossbar_meta_proof (
  input logic          clk,
  input logic          rst,
  input logic [3:0]    in_valid,
  input logic [15:0]   in_line,
  input logic [3:0]    in_first,
  input logic [3:0]    in_last,
  input logic [3:0]    in_header,
  input logic [3:0]    in_open,
  input logic [15:0]   in_bytes,
  input logic [7:0]    in_class,
  input logic [3:0]    in_mirror,
  input logic [3:0]    in_error,
  input logic [511:0]  in_data,
  input logic [127:0]  header_low,
  input logic [127:0]  header_high,
  input logic [5:0]    header_length,
  input logic [13:0]   header_truncate,
  input logic [31:0]   line_credit,
  input logic [15:0]   line_held,
  `RECEIVE_VIEWS
);

  logic [15:0]   gold_valid, gold_first, gold_last, gold_header, gold_one, gold_two, gold_idle;
  logic [15:0]   test_valid, test_first, test_last, test_header, test_one, test_two, test_idle;
  logic [63:0]   gold_bytes, test_bytes;
  logic [255:0]  gold_meta, test_meta;
  logic [2047:0] gold_data, test_data;

  mmf_crossbar gold (
    .clk, .rst, .in_valid, .in_line, .in_first, .in_last, .in_header, .in_open, .in_bytes, .in_class,
    .in_mirror, .in_error, .in_data, .header_low, .header_high, .header_length, .header_truncate,
    .line_valid (gold_valid), .line_first (gold_first), .line_last (gold_last), .line_header (gold_header),
    .line_bytes (gold_bytes), .line_meta (gold_meta), .line_data (gold_data), .line_credit,
    .credit_one (gold_one), .credit_two (gold_two), .line_held, .line_idle (gold_idle)
  );

  mmf_crossbar_mutant test (
    .clk, .rst, .in_valid, .in_line, .in_first, .in_last, .in_header, .in_open, .in_bytes, .in_class,
    .in_mirror, .in_error, .in_data, .header_low, .header_high, .header_length, .header_truncate,
    .line_valid (test_valid), .line_first (test_first), .line_last (test_last), .line_header (test_header),
    .line_bytes (test_bytes), .line_meta (test_meta), .line_data (test_data), .line_credit,
    .credit_one (test_one), .credit_two (test_two), .line_held, .line_idle (test_idle)
  );

  // receive side of the partition on lines 0 and 1, behind each crossbar
  `include "receive_copies.svh"

  mmf_pipe_rx gold_rx (
    .clk, .rst_n (!rst),
    .line_valid (gold_valid[1:0]), .line_first (gold_first[1:0]), .line_last (gold_last[1:0]),
    .line_header (gold_header[1:0]), .line_bytes (gold_bytes[7:0]), .line_meta (gold_meta[31:0]),
    .line_data (gold_data[255:0]), .ctl_enable, .link_ack_view, .link_alive_view, .fifo_freed, .fifo_released,
    .fifo_read_zero, `RECEIVE_OUTPUTS(gold)
  );

  mmf_pipe_rx test_rx (
    .clk, .rst_n (!rst),
    .line_valid (test_valid[1:0]), .line_first (test_first[1:0]), .line_last (test_last[1:0]),
    .line_header (test_header[1:0]), .line_bytes (test_bytes[7:0]), .line_meta (test_meta[31:0]),
    .line_data (test_data[255:0]), .ctl_enable, .link_ack_view, .link_alive_view, .fifo_freed, .fifo_released,
    .fifo_read_zero, `RECEIVE_OUTPUTS(test)
  );

  // Start both copies from one reset cycle
  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started)
      assume (rst);
  end

  // Let each line carry one source at a time, as the allocator grants it
  always_comb begin
    for (int s = 0; s < 4; s++)
      for (int t = s + 1; t < 4; t++)
        assume (!(in_valid[s] && in_valid[t] && in_line[4*s +: 4] == in_line[4*t +: 4]));
  end

  // Compare every crossbar output, meta bit 2 of a line only on first and header beats, and the receive sides
  always_comb begin
    if (started) begin
      assert (gold_valid == test_valid && gold_first == test_first && gold_last == test_last);
      assert (gold_header == test_header && gold_bytes == test_bytes && gold_data == test_data);
      assert (gold_one == test_one && gold_two == test_two && gold_idle == test_idle);
      for (int l = 0; l < 16; l++) begin
        assert ((gold_meta[16*l +: 16] & 16'hFFFB) == (test_meta[16*l +: 16] & 16'hFFFB));
        if (gold_first[l] || gold_header[l])
          assert (gold_meta[16*l + 2] == test_meta[16*l + 2]);
      end
      `RECEIVE_MATCH
    end
  end

endmodule
