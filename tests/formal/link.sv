// Pipe-side link logic of the partition, against one mutated unit

module link_proof (
  input logic          fab_clk,
  input logic          pipe_clk,
  input logic          fab_rst_n,
  input logic          pipe_rst_n,
  input logic          link_request,
  input logic          take,
  input logic          write_clear,
  input logic [1:0]    write_lane,
  input logic [1:0]    write_data,
  input logic [1:0]    write_advance,
  input logic          write_open,
  input logic          write_drain,
  input logic          order_write,
  input logic [1:0]    order_record
);

  // one copy a side, the mutated unit in the test side
  logic [1:0][1:0] gold_freed, test_freed;
  logic [1:0]      gold_released, test_released, gold_read_zero, test_read_zero;
  logic            gold_ack, test_ack, gold_alive, test_alive, gold_abort, test_abort, gold_idle, test_idle;
  logic            gold_valid, test_valid, gold_first, test_first, gold_last, test_last;
  logic            gold_header, test_header, gold_error, test_error;
  logic [255:0]    gold_data, test_data;
  logic [5:0]      gold_count, test_count;
  logic [4:0]      gold_shift, test_shift;

  link_gold gold (
    .fab_clk, .pipe_clk, .fab_rst_n, .pipe_rst_n, .link_request, .take, .write_clear, .write_lane, .write_data,
    .write_advance, .write_open, .write_drain, .order_write, .order_record,
    .write_freed (gold_freed), .write_released (gold_released), .write_read_zero (gold_read_zero),
    .link_ack (gold_ack), .link_alive (gold_alive), .link_abort (gold_abort), .idle (gold_idle),
    .entry_valid (gold_valid), .entry_data (gold_data), .entry_count (gold_count), .entry_first (gold_first),
    .entry_last (gold_last), .entry_header (gold_header), .entry_error (gold_error), .entry_shift (gold_shift)
  );

  link_test test (
    .fab_clk, .pipe_clk, .fab_rst_n, .pipe_rst_n, .link_request, .take, .write_clear, .write_lane, .write_data,
    .write_advance, .write_open, .write_drain, .order_write, .order_record,
    .write_freed (test_freed), .write_released (test_released), .write_read_zero (test_read_zero),
    .link_ack (test_ack), .link_alive (test_alive), .link_abort (test_abort), .idle (test_idle),
    .entry_valid (test_valid), .entry_data (test_data), .entry_count (test_count), .entry_first (test_first),
    .entry_last (test_last), .entry_header (test_header), .entry_error (test_error), .entry_shift (test_shift)
  );

  // Compare what leaves the unit: link state and credits to the receive side, entries to the aligner, and
  // idle as the partition's drained flop takes it, with the link alive
  always_comb begin
    assert (gold_freed == test_freed && gold_released == test_released && gold_read_zero == test_read_zero);
    assert (gold_ack == test_ack && gold_alive == test_alive && gold_abort == test_abort);
    assert ((gold_alive && gold_idle) == (test_alive && test_idle) && gold_valid == test_valid);
    if (gold_valid)
      assert (gold_data == test_data && gold_count == test_count && gold_first == test_first
              && gold_last == test_last && gold_header == test_header && gold_error == test_error
              && gold_shift == test_shift);
  end

endmodule

