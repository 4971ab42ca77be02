// Fabric side of the link beside a shadow of one mutated FIFO

`include "ports.svh"

// Line FIFO of one copy of the receive side, carrying one bit of each data lane and the sideband lane
`define FAB_FIFO(name, copy, line) \
  name #( \
    .WIDTH (12), .DEPTH (mmf_pkg::FIFO_DEPTH), .LANES (3), .LANE_WIDTH (NARROW_LANES), .GATED (1'b0), \
    .READ_BACK (1'b1) \
  ) u_fifo ( \
    .write_clk (fab_clk), .write_rst_n (fab_rst_n), .scan_en (1'b0), .write_clear (clear[copy]), \
    .write_lane (lane[copy][line]), \
    .write_data ({entry[copy][line][265:256], entry[copy][line][128], entry[copy][line][0]}), \
    .write_advance (advance[copy][line]), .write_open (open[copy]), .write_drain (drain[copy]), \
    .write_freed (freed[copy][line]), .write_released (released[copy][line]), \
    .write_read_zero (read_zero[copy][line]), .read_clk (pipe_clk), .read_rst_n (pipe_rst_n), .read_clear, \
    .read_advance (read_advance[line]), .read_available (available[copy][line]), \
    .read_data (narrow[copy][line]), .read_write_zero (write_zero[copy][line]) \
  );

// Receive side, the handshake synchronizer and both line FIFOs as mmf_pipe connects them, with the pipe
// side free. Each line's beat data is one bit repeated. Copy 0 is gold. Copy 1 is the shadow, the mutated
// FIFO of one line with a receive side behind it, and takes the gold FIFO of the other line. Where every
// check holds in every reachable state, the mutated partition follows the gold one exactly.
module fab_shadow (
  `FAB_INPUTS,
  output logic [2:0] ok
);

  localparam int LINE = `SHADOW_READ_SYNC;
  localparam int NARROW_LANES [3] = '{1, 1, 10};

  logic [1:0][127:0] line_data;
  logic [1:0]        link_state_view;

  assign line_data[0] = {128{line_bit[0]}};
  assign line_data[1] = {128{line_bit[1]}};

  mmf_sync #(
    .WIDTH       (2),
    .RESET_VALUE (2'b01)
  ) u_link_state_sync (
    .clk (fab_clk),
    .rst (!fab_rst_n),
    .d   ({link_alive, link_ack}),
    .q   (link_state_view)
  );

  // receive side outputs and FIFO outputs, by copy
  logic [1:0][1:0][1:0]   credit;
  logic [1:0]             request;
  logic [1:0]             clear;
  logic [1:0][1:0][2:0]   lane;
  logic [1:0][1:0][265:0] entry;
  logic [1:0][1:0]        advance;
  logic [1:0]             open;
  logic [1:0]             drain;
  logic [1:0]             order_write;
  logic [1:0][1:0]        order_record;
  logic [1:0][1:0]        dropped;
  logic [1:0][1:0]        truncated;
  logic [1:0][1:0][1:0]   freed;
  logic [1:0][1:0]        released;
  logic [1:0][1:0]        read_zero;
  logic [1:0][1:0]        available;
  logic [1:0][1:0][11:0]  narrow;
  logic [1:0][1:0]        write_zero;

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    mmf_pipe_rx u_rx (
      .clk (fab_clk), .rst_n (fab_rst_n), .line_valid, .line_first, .line_last, .line_header, .line_bytes,
      .line_meta, .line_data, .line_credit (credit[copy]), .ctl_enable, .link_request (request[copy]),
      .link_ack_view (link_state_view[0]), .link_alive_view (link_state_view[1]), .fifo_clear (clear[copy]),
      .fifo_lane (lane[copy]), .fifo_data (entry[copy]), .fifo_advance (advance[copy]),
      .fifo_open (open[copy]), .fifo_drain (drain[copy]), .fifo_freed (freed[copy]),
      .fifo_released (released[copy]), .fifo_read_zero (read_zero[copy]), .order_write (order_write[copy]),
      .order_record (order_record[copy]), .dropped (dropped[copy]), .truncated (truncated[copy])
    );

    for (genvar line = 0; line < 2; line++) begin : g_line
      if (copy == 0) begin : g_gold
        `FAB_FIFO(mmf_cdc_fifo, 0, line)
      end else if (line == LINE) begin : g_mutant
        `FAB_FIFO(mmf_cdc_fifo_mutant, 1, line)
      end else begin : g_shared
        assign freed[1][line] = freed[0][line];
        assign released[1][line] = released[0][line];
        assign read_zero[1][line] = read_zero[0][line];
      end
    end
  end

  // Compare what the receive side drives, the other line's FIFO included, and the pipe side of the mutated
  // FIFO
  assign ok[0] = credit[1] == credit[0] && request[1] == request[0] && clear[1] == clear[0]
                 && lane[1] == lane[0] && entry[1] == entry[0] && advance[1] == advance[0]
                 && open[1] == open[0] && drain[1] == drain[0] && order_write[1] == order_write[0]
                 && order_record[1] == order_record[0] && dropped[1] == dropped[0]
                 && truncated[1] == truncated[0];
  assign ok[1] = available[1][LINE] == available[0][LINE] && narrow[1][LINE] == narrow[0][LINE]
                 && write_zero[1][LINE] == write_zero[0][LINE];
  assign ok[2] = 1'b1;

endmodule
