// Pipe-side link logic for the mutant proofs

`include "ports.svh"

// Order unit, its request synchronizer and the three FIFOs as mmf_pipe connects them, with the write side
// free. The data FIFOs carry one bit of each data lane and the whole sideband lane, with enables in place of
// their clock gates.
module link_side (
  `LINK_INPUTS,
  output logic [1:0][1:0] write_freed,
  output logic [1:0]      write_released,
  output logic [1:0]      write_read_zero,
  output logic            link_ack,
  output logic            link_alive,
  output logic            link_abort,
  output logic            idle,
  output logic            entry_valid,
  output logic [255:0]    entry_data,
  output logic [5:0]      entry_count,
  output logic            entry_first,
  output logic            entry_last,
  output logic            entry_header,
  output logic            entry_error,
  output logic [4:0]      entry_shift
);

  localparam int NARROW_LANES [3] = '{1, 1, 10};

  logic             link_request_view;
  logic             read_clear;
  logic [1:0]       read_advance;
  logic [1:0]       read_available;
  logic [1:0][11:0] read_narrow;
  logic [1:0][265:0] read_data;
  logic [1:0]       read_write_zero;
  logic             order_advance;
  logic             order_available;
  logic [1:0]       order_head;
  logic             order_write_zero;

  mmf_sync #(
    .RESET_VALUE (1'b1)
  ) u_link_request_sync (
    .clk (pipe_clk),
    .rst (!pipe_rst_n),
    .d   (link_request),
    .q   (link_request_view)
  );

  for (genvar line = 0; line < 2; line++) begin : g_line
    assign read_data[line] = {read_narrow[line][11:2], {128{read_narrow[line][1]}}, {128{read_narrow[line][0]}}};

    mmf_cdc_fifo #(
      .WIDTH (12), .DEPTH (mmf_pkg::FIFO_DEPTH), .LANES (3), .LANE_WIDTH (NARROW_LANES), .GATED (1'b0),
      .READ_BACK (1'b1)
    ) u_fifo (
      .write_clk (fab_clk), .write_rst_n (fab_rst_n), .scan_en (1'b0), .write_clear (write_clear),
      .write_lane (write_lane[line]), .write_data (write_data[line]), .write_advance (write_advance[line]),
      .write_open (write_open), .write_drain (write_drain), .write_freed (write_freed[line]),
      .write_released (write_released[line]), .write_read_zero (write_read_zero[line]),
      .read_clk (pipe_clk), .read_rst_n (pipe_rst_n), .read_clear (read_clear),
      .read_advance (read_advance[line]), .read_available (read_available[line]),
      .read_data (read_narrow[line]), .read_write_zero (read_write_zero[line])
    );
  end

  mmf_cdc_fifo #(
    .WIDTH (2), .DEPTH (2 * mmf_pkg::FIFO_DEPTH), .LANES (1), .LANE_WIDTH ('{2}), .GATED (1'b0),
    .READ_BACK (1'b0)
  ) u_order_fifo (
    .write_clk (fab_clk), .write_rst_n (fab_rst_n), .scan_en (1'b0), .write_clear (write_clear),
    .write_lane (order_write), .write_data (order_record), .write_advance (order_write), .write_open (1'b0),
    .write_drain (1'b0), .write_freed (), .write_released (), .write_read_zero (),
    .read_clk (pipe_clk), .read_rst_n (pipe_rst_n), .read_clear (read_clear), .read_advance (order_advance),
    .read_available (order_available), .read_data (order_head), .read_write_zero (order_write_zero)
  );

  mmf_pipe_order u_order (
    .clk (pipe_clk), .rst_n (pipe_rst_n), .link_request_view, .link_ack, .link_alive, .link_abort,
    .fifo_clear (read_clear), .fifo_advance (read_advance), .fifo_available (read_available),
    .fifo_data (read_data), .fifo_write_zero (read_write_zero), .order_advance, .order_available,
    .order_record (order_head), .order_write_zero, .take, .entry_valid, .entry_data, .entry_count,
    .entry_first, .entry_last, .entry_header, .entry_error, .entry_shift, .idle
  );

endmodule
