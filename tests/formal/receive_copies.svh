// Gold and mutated receive sides of the proof tops

// The including proof top names the two mmf_pipe_rx instances' outputs gold_* and test_*, connects them
// with RECEIVE_OUTPUTS and compares them with RECEIVE_MATCH.

  logic              gold_request, test_request, gold_clear, test_clear, gold_open, test_open;
  logic              gold_drain, test_drain, gold_order_write, test_order_write;
  logic [1:0]        gold_advance, test_advance, gold_record, test_record;
  logic [1:0]        gold_dropped, test_dropped, gold_truncated, test_truncated;
  logic [1:0][1:0]   gold_credit, test_credit;
  logic [1:0][2:0]   gold_lane, test_lane;
  logic [1:0][265:0] gold_entry, test_entry;

`define RECEIVE_OUTPUTS(copy) \
    .line_credit (copy``_credit), .link_request (copy``_request), .fifo_clear (copy``_clear), \
    .fifo_lane (copy``_lane), .fifo_data (copy``_entry), .fifo_advance (copy``_advance), \
    .fifo_open (copy``_open), .fifo_drain (copy``_drain), .order_write (copy``_order_write), \
    .order_record (copy``_record), .dropped (copy``_dropped), .truncated (copy``_truncated)

// Compare every output, each FIFO lane only where it is written, since mmf_cdc_fifo stores a lane only while
// its write_lane bit is high and mmf_pipe uses fifo_data for nothing else
`define RECEIVE_MATCH \
      assert (gold_credit == test_credit && gold_request == test_request && gold_clear == test_clear); \
      assert (gold_lane == test_lane && gold_advance == test_advance); \
      for (int line = 0; line < 2; line++) begin \
        if (gold_lane[line][0]) \
          assert (gold_entry[line][127:0] == test_entry[line][127:0]); \
        if (gold_lane[line][1]) \
          assert (gold_entry[line][255:128] == test_entry[line][255:128]); \
        if (gold_lane[line][2]) \
          assert (gold_entry[line][265:256] == test_entry[line][265:256]); \
      end \
      assert (gold_open == test_open && gold_drain == test_drain && gold_order_write == test_order_write); \
      assert (gold_record == test_record && gold_dropped == test_dropped && gold_truncated == test_truncated);
