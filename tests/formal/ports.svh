// Port lists of the proof harnesses

// Each harness and its proof top take their ports from these macros, which both Yosys's own reader (proof
// tops) and read_slang (harnesses) expand.
`ifndef FORMAL_PORTS_SVH
`define FORMAL_PORTS_SVH

// clocks and resets of the two sides of the link
`define LINK_CLOCKS \
  input logic             fab_clk, \
  input logic             pipe_clk, \
  input logic             fab_rst_n, \
  input logic             pipe_rst_n

// pipe side: write side of the line FIFOs and of the order FIFO
`define LINK_INPUTS \
  `LINK_CLOCKS, \
  input logic             link_request, \
  input logic             take, \
  input logic             write_clear, \
  input logic [1:0][2:0]  write_lane, \
  input logic [1:0][11:0] write_data, \
  input logic [1:0]       write_advance, \
  input logic             write_open, \
  input logic             write_drain, \
  input logic             order_write, \
  input logic [1:0]       order_record

// two lines into the receive side, with one bit of each line's data
`define LINE_INPUTS \
  input logic [1:0]       line_valid, \
  input logic [1:0]       line_first, \
  input logic [1:0]       line_last, \
  input logic [1:0]       line_header, \
  input logic [1:0][3:0]  line_bytes, \
  input logic [1:0][15:0] line_meta, \
  input logic [1:0]       line_bit

// fabric side: the lines, the link handshake and the read side of the line FIFOs
`define FAB_INPUTS \
  `LINK_CLOCKS, \
  `LINE_INPUTS, \
  input logic             ctl_enable, \
  input logic             link_ack, \
  input logic             link_alive, \
  input logic             read_clear, \
  input logic [1:0]       read_advance

// receive side alone: its views of the link and of the line FIFOs
`define RECEIVE_VIEWS \
  input logic             ctl_enable, \
  input logic             link_ack_view, \
  input logic             link_alive_view, \
  input logic [1:0][1:0]  fifo_freed, \
  input logic [1:0]       fifo_released, \
  input logic [1:0]       fifo_read_zero

`endif
