// Pipe side of the link beside a shadow of one mutated part

// The shadow is the mutated part of the partition, driven by the gold copy wherever the mutant leaves the
// design as it is. Each check compares a signal through which the shadow reaches the rest of the partition.
// Where they all hold in every reachable state, the mutated partition follows the gold one exactly, so the
// mutant is equivalent.
`include "ports.svh"

module link_shadow (
  `LINK_INPUTS,
  output logic [3:0] ok
);

  logic [1:0][1:0] write_freed;
  logic [1:0]      write_released;
  logic [1:0]      write_read_zero;
  logic            link_ack;
  logic            link_alive;
  logic            link_abort;
  logic            idle;
  logic            entry_valid;
  logic [255:0]    entry_data;
  logic [5:0]      entry_count;
  logic            entry_first;
  logic            entry_last;
  logic            entry_header;
  logic            entry_error;
  logic [4:0]      entry_shift;

  link_side gold (.*);

  // shadow order unit and its outputs
  logic            shadow_ack;
  logic            shadow_alive;
  logic            shadow_abort;
  logic            shadow_clear;
  logic [1:0]      shadow_advance;
  logic            shadow_order_advance;
  logic            shadow_valid;
  logic [255:0]    shadow_data;
  logic [5:0]      shadow_count;
  logic            shadow_first;
  logic            shadow_last;
  logic            shadow_header;
  logic            shadow_error;
  logic [4:0]      shadow_shift;
  logic            shadow_idle;

  // inputs of the shadow order unit, from the gold FIFOs unless a FIFO is the mutated part
  logic [1:0]         shadow_available;
  logic [1:0][265:0]  shadow_fifo_data;
  logic [1:0]         shadow_write_zero;

  // Compare the order unit's outputs, idle as the drained flop takes it
  logic outputs_match;
  assign outputs_match = shadow_ack == link_ack && shadow_alive == link_alive && shadow_abort == link_abort
                         && shadow_advance == gold.read_advance && shadow_order_advance == gold.order_advance
                         && (shadow_alive && shadow_idle) == (link_alive && idle)
                         && shadow_valid == entry_valid && shadow_data == entry_data
                         && shadow_count == entry_count && shadow_first == entry_first
                         && shadow_last == entry_last && shadow_header == entry_header
                         && shadow_error == entry_error && shadow_shift == entry_shift;

`ifdef SHADOW_ORDER
  // Mutated order unit. Its read pointer clear may differ from the gold one only where every read pointer
  // already holds its clear value.
  logic pointers_clear;

  assign shadow_available = gold.read_available;
  assign shadow_fifo_data = gold.read_data;
  assign shadow_write_zero = gold.read_write_zero;

  assign pointers_clear =
    !gold.g_line[0].u_fifo.read_wrap && gold.g_line[0].u_fifo.read_slot == '0
    && gold.g_line[0].u_fifo.read_gray == gold.g_line[0].u_fifo.GRAY_ZERO
    && !gold.g_line[1].u_fifo.read_wrap && gold.g_line[1].u_fifo.read_slot == '0
    && gold.g_line[1].u_fifo.read_gray == gold.g_line[1].u_fifo.GRAY_ZERO
    && !gold.u_order_fifo.read_wrap && gold.u_order_fifo.read_slot == '0
    && gold.u_order_fifo.read_gray == gold.u_order_fifo.GRAY_ZERO;

  assign ok = {2'b11, shadow_clear == gold.read_clear || pointers_clear, outputs_match};
`endif

`ifdef SHADOW_FIFO
  // Mutated FIFO of one line and an order unit behind it. The FIFO's write side must match the gold one,
  // and the order unit's outputs too, since they drive the other FIFOs.
  localparam int LINE = `SHADOW_FIFO;
  localparam int NARROW_LANES [3] = '{1, 1, 10};

  logic [1:0]  shadow_freed;
  logic        shadow_released;
  logic        shadow_read_zero;
  logic        line_available;
  logic [11:0] line_narrow;
  logic        line_write_zero;

  mmf_cdc_fifo_mutant #(
    .WIDTH (12), .DEPTH (mmf_pkg::FIFO_DEPTH), .LANES (3), .LANE_WIDTH (NARROW_LANES), .GATED (1'b0),
    .READ_BACK (1'b1)
  ) u_shadow_fifo (
    .write_clk (fab_clk), .write_rst_n (fab_rst_n), .scan_en (1'b0), .write_clear (write_clear),
    .write_lane (write_lane[LINE]), .write_data (write_data[LINE]),
    .write_advance (write_advance[LINE]), .write_open (write_open), .write_drain (write_drain),
    .write_freed (shadow_freed), .write_released (shadow_released), .write_read_zero (shadow_read_zero),
    .read_clk (pipe_clk), .read_rst_n (pipe_rst_n), .read_clear (shadow_clear),
    .read_advance (shadow_advance[LINE]), .read_available (line_available), .read_data (line_narrow),
    .read_write_zero (line_write_zero)
  );

  always_comb begin
    shadow_available = gold.read_available;
    shadow_fifo_data = gold.read_data;
    shadow_write_zero = gold.read_write_zero;
    shadow_available[LINE] = line_available;
    shadow_fifo_data[LINE] = {line_narrow[11:2], {128{line_narrow[1]}}, {128{line_narrow[0]}}};
    shadow_write_zero[LINE] = line_write_zero;
  end

  assign ok = {1'b1,
               shadow_freed == write_freed[LINE] && shadow_released == write_released[LINE]
               && shadow_read_zero == write_read_zero[LINE],
               shadow_clear == gold.read_clear,
               outputs_match};
`endif

  // Shadow order unit, the mutated one where the order unit is the mutated part
`ifdef SHADOW_ORDER
  `define SHADOW_ORDER_UNIT mmf_pipe_order_mutant
`else
  `define SHADOW_ORDER_UNIT mmf_pipe_order
`endif
  `SHADOW_ORDER_UNIT u_shadow (
    .clk (pipe_clk), .rst_n (pipe_rst_n), .link_request_view (gold.link_request_view),
    .link_ack (shadow_ack), .link_alive (shadow_alive), .link_abort (shadow_abort),
    .fifo_clear (shadow_clear),
    .fifo_advance (shadow_advance), .fifo_available (shadow_available), .fifo_data (shadow_fifo_data),
    .fifo_write_zero (shadow_write_zero), .order_advance (shadow_order_advance),
    .order_available (gold.order_available), .order_record (gold.order_head),
    .order_write_zero (gold.order_write_zero), .take, .entry_valid (shadow_valid), .entry_data (shadow_data),
    .entry_count (shadow_count), .entry_first (shadow_first), .entry_last (shadow_last),
    .entry_header (shadow_header), .entry_error (shadow_error), .entry_shift (shadow_shift),
    .idle (shadow_idle)
  );

endmodule
