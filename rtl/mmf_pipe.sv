// Pipe partition

module mmf_pipe #(
  parameter int FIFO_DEPTH = mmf_pkg::FIFO_DEPTH
) (
  // inner edge, fabric clock
  input  logic         fab_clk,
  input  logic         fab_rst_n,
  input  logic         line0_valid,
  input  logic         line0_first,
  input  logic         line0_last,
  input  logic         line0_header,
  input  logic [3:0]   line0_bytes,
  input  logic [15:0]  line0_meta,
  input  logic [127:0] line0_data,
  output logic [1:0]   line0_credit,
  input  logic         line1_valid,
  input  logic         line1_first,
  input  logic         line1_last,
  input  logic         line1_header,
  input  logic [3:0]   line1_bytes,
  input  logic [15:0]  line1_meta,
  input  logic [127:0] line1_data,
  output logic [1:0]   line1_credit,
  input  logic         ctl_enable,
  input  logic         ctl_rate_sel,
  input  logic         ctl_rate_load,
  output logic         ctl_rate_now,
  output logic         ctl_drained,
  output logic         ctl_pipe_reset,
  input  logic         cnt_req,
  input  logic [1:0]   cnt_sel,
  output logic         cnt_ack,
  output logic [31:0]  cnt_value,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [4:0]   scan_in,
  output logic [4:0]   scan_out,

  // outer edge, pipe clock
  input  logic         pipe_clk_fast,
  input  logic         pipe_clk_slow,
  input  logic         pipe_rst_n,
  output logic         pipe_clk_out,
  output logic [255:0] bus_data,
  output logic         bus_valid,
  input  logic         bus_ready,
  output logic         bus_start,
  output logic         bus_end,
  output logic [4:0]   bus_empty,
  output logic         bus_error
);

  localparam int ENTRY_BITS = 266;
  localparam int ENTRY_LANES [3] = '{128, 128, 10};

  logic pipe_clk;
  logic fab_rst_n_sync;
  logic pipe_rst_n_sync;
  logic pipe_rst_n_flop;

  logic                         link_request;
  logic                         link_request_view;
  logic                         link_ack;
  logic                         link_alive;
  logic [1:0]                   link_state_view;
  logic                         link_abort;

  logic                         write_clear;
  logic [1:0][2:0]              write_lane;
  logic [1:0][ENTRY_BITS-1:0]   write_data;
  logic [1:0]                   write_advance;
  logic                         write_open;
  logic                         write_drain;
  logic [1:0][1:0]              write_freed;
  logic [1:0]                   write_released;
  logic [1:0]                   write_read_zero;
  logic                         read_clear;
  logic [1:0]                   read_advance;
  logic [1:0]                   read_available;
  logic [1:0][ENTRY_BITS-1:0]   read_data;
  logic [1:0]                   read_write_zero;

  logic                         order_write;
  logic [1:0]                   order_record;
  logic                         order_advance;
  logic                         order_available;
  logic [1:0]                   order_head;
  logic                         order_write_zero;

  logic [1:0]                   dropped;
  logic [1:0]                   truncated;

  logic                         take;
  logic                         entry_valid;
  logic [255:0]                 entry_data;
  logic [5:0]                   entry_count;
  logic                         entry_first;
  logic                         entry_last;
  logic                         entry_header;
  logic                         entry_error;
  logic [4:0]                   entry_shift;

  logic                         word_ready;
  logic                         word_valid;
  logic [255:0]                 word_data;
  logic                         word_start;
  logic                         word_end;
  logic [4:0]                   word_empty;
  logic                         word_error;

  logic                         sent;
  logic                         errored;
  logic                         order_idle;
  logic                         aligner_idle;
  logic                         out_idle;
  logic                         drained;
  logic                         drained_view;

  // Synchronize the fabric reset
  mmf_reset_sync u_fab_reset (
    .clk        (fab_clk),
    .rst_n      (fab_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (fab_rst_n_sync),
    .rst_n_flop ()
  );

  // Select the pipe clock
  mmf_pipe_clock u_clock (
    .pipe_clk_fast  (pipe_clk_fast),
    .pipe_clk_slow  (pipe_clk_slow),
    .fab_clk        (fab_clk),
    .fab_rst_n      (fab_rst_n),
    .pipe_rst_n     (pipe_rst_n),
    .fab_rst_n_sync (fab_rst_n_sync),
    .scan_mode      (scan_mode),
    .ctl_rate_sel   (ctl_rate_sel),
    .ctl_rate_load  (ctl_rate_load),
    .ctl_rate_now   (ctl_rate_now),
    .pipe_clk       (pipe_clk)
  );

  assign pipe_clk_out = pipe_clk;

  // Synchronize the pipe reset
  mmf_reset_sync u_pipe_reset (
    .clk        (pipe_clk),
    .rst_n      (pipe_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (pipe_rst_n_sync),
    .rst_n_flop (pipe_rst_n_flop)
  );

  // Receive and pair the beats
  mmf_pipe_rx u_rx (
    .clk             (fab_clk),
    .rst_n           (fab_rst_n_sync),
    .line_valid      ({line1_valid, line0_valid}),
    .line_first      ({line1_first, line0_first}),
    .line_last       ({line1_last, line0_last}),
    .line_header     ({line1_header, line0_header}),
    .line_bytes      ({line1_bytes, line0_bytes}),
    .line_meta       ({line1_meta, line0_meta}),
    .line_data       ({line1_data, line0_data}),
    .line_credit     ({line1_credit, line0_credit}),
    .ctl_enable      (ctl_enable),
    .link_request    (link_request),
    .link_ack_view   (link_state_view[0]),
    .link_alive_view (link_state_view[1] && !ctl_pipe_reset),
    .fifo_clear      (write_clear),
    .fifo_lane       (write_lane),
    .fifo_data       (write_data),
    .fifo_advance    (write_advance),
    .fifo_open       (write_open),
    .fifo_drain      (write_drain),
    .fifo_freed      (write_freed),
    .fifo_released   (write_released),
    .fifo_read_zero  (write_read_zero),
    .order_write     (order_write),
    .order_record    (order_record),
    .dropped         (dropped),
    .truncated       (truncated)
  );

  // Cross the link handshake. The acknowledge view resets high so that a fabric reset waits for the pipe
  // side to close, and the request view resets high so that a pipe reset waits for the request to fall.
  // The receive side takes the pipe side as dead while it sees the pipe reset, because the pipe side's
  // flops reset only on a pipe clock edge, which a stopped clock or the mux's handover withholds.
  mmf_sync #(
    .WIDTH       (2),
    .RESET_VALUE (2'b01)
  ) u_link_state_sync (
    .clk (fab_clk),
    .rst (!fab_rst_n_sync),
    .d   ({link_alive, link_ack}),
    .q   (link_state_view)
  );

  mmf_sync #(
    .RESET_VALUE (1'b1)
  ) u_link_request_sync (
    .clk (pipe_clk),
    .rst (!pipe_rst_n_sync),
    .d   (link_request),
    .q   (link_request_view)
  );

  // Cross the entries of each line
  for (genvar line = 0; line < 2; line++) begin : g_line
    mmf_cdc_fifo #(
      .WIDTH      (ENTRY_BITS),
      .DEPTH      (FIFO_DEPTH),
      .LANES      (3),
      .LANE_WIDTH (ENTRY_LANES),
      .GATED      (1'b1),
      .READ_BACK  (1'b1)
    ) u_fifo (
      .write_clk       (fab_clk),
      .write_rst_n     (fab_rst_n_sync),
      .scan_en         (scan_en),
      .write_clear     (write_clear),
      .write_lane      (write_lane[line]),
      .write_data      (write_data[line]),
      .write_advance   (write_advance[line]),
      .write_open      (write_open),
      .write_drain     (write_drain),
      .write_freed     (write_freed[line]),
      .write_released  (write_released[line]),
      .write_read_zero (write_read_zero[line]),
      .read_clk        (pipe_clk),
      .read_rst_n      (pipe_rst_n_sync),
      .read_clear      (read_clear),
      .read_advance    (read_advance[line]),
      .read_available  (read_available[line]),
      .read_data       (read_data[line]),
      .read_write_zero (read_write_zero[line])
    );
  end

  // Cross the order records, one or two an entry
  mmf_cdc_fifo #(
    .WIDTH      (2),
    .DEPTH      (2 * FIFO_DEPTH),
    .LANES      (1),
    .LANE_WIDTH ('{2}),
    .GATED      (1'b0),
    .READ_BACK  (1'b0)
  ) u_order_fifo (
    .write_clk       (fab_clk),
    .write_rst_n     (fab_rst_n_sync),
    .scan_en         (scan_en),
    .write_clear     (write_clear),
    .write_lane      (order_write),
    .write_data      (order_record),
    .write_advance   (order_write),
    .write_open      (1'b0),
    .write_drain     (1'b0),
    .write_freed     (),
    .write_released  (),
    .write_read_zero (),
    .read_clk        (pipe_clk),
    .read_rst_n      (pipe_rst_n_sync),
    .read_clear      (read_clear),
    .read_advance    (order_advance),
    .read_available  (order_available),
    .read_data       (order_head),
    .read_write_zero (order_write_zero)
  );

  // Read packets in their recorded order
  mmf_pipe_order u_order (
    .clk               (pipe_clk),
    .rst_n             (pipe_rst_n_sync),
    .link_request_view (link_request_view),
    .link_ack          (link_ack),
    .link_alive        (link_alive),
    .link_abort        (link_abort),
    .fifo_clear        (read_clear),
    .fifo_advance      (read_advance),
    .fifo_available    (read_available),
    .fifo_data         (read_data),
    .fifo_write_zero   (read_write_zero),
    .order_advance     (order_advance),
    .order_available   (order_available),
    .order_record      (order_head),
    .order_write_zero  (order_write_zero),
    .take              (take),
    .entry_valid       (entry_valid),
    .entry_data        (entry_data),
    .entry_count       (entry_count),
    .entry_first       (entry_first),
    .entry_last        (entry_last),
    .entry_header      (entry_header),
    .entry_error       (entry_error),
    .entry_shift       (entry_shift),
    .idle              (order_idle)
  );

  // Prepend headers and align the bytes
  mmf_pipe_aligner u_aligner (
    .clk          (pipe_clk),
    .rst_n        (pipe_rst_n_sync),
    .abort        (link_abort),
    .entry_valid  (entry_valid),
    .entry_data   (entry_data),
    .entry_count  (entry_count),
    .entry_first  (entry_first),
    .entry_last   (entry_last),
    .entry_header (entry_header),
    .entry_error  (entry_error),
    .entry_shift  (entry_shift),
    .take         (take),
    .word_ready   (word_ready),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .word_start   (word_start),
    .word_end     (word_end),
    .word_empty   (word_empty),
    .word_error   (word_error),
    .idle         (aligner_idle)
  );

  // Drive the pipe bus
  mmf_pipe_out u_out (
    .clk        (pipe_clk),
    .rst_n      (pipe_rst_n_sync),
    .rst_n_flop (pipe_rst_n_flop),
    .word_valid (word_valid),
    .word_data  (word_data),
    .word_start (word_start),
    .word_end   (word_end),
    .word_empty (word_empty),
    .word_error (word_error),
    .word_ready (word_ready),
    .bus_data   (bus_data),
    .bus_valid  (bus_valid),
    .bus_ready  (bus_ready),
    .bus_start  (bus_start),
    .bus_end    (bus_end),
    .bus_empty  (bus_empty),
    .bus_error  (bus_error),
    .sent       (sent),
    .errored    (errored),
    .idle       (out_idle)
  );

  // Report drained and pipe reset on the fabric clock
  always_ff @(posedge pipe_clk) begin
    if (!pipe_rst_n_sync) begin
      drained <= 1'b0;
    end else begin
      drained <= link_alive && order_idle && aligner_idle && out_idle;
    end
  end

  mmf_sync u_drained_sync (
    .clk (fab_clk),
    .rst (1'b0),
    .d   (drained),
    .q   (drained_view)
  );

  mmf_sync u_pipe_reset_sync (
    .clk (fab_clk),
    .rst (1'b0),
    .d   (!pipe_rst_n_sync),
    .q   (ctl_pipe_reset)
  );

  // Qualify drained on the fabric side. The pipe side's flag leads the receive side's open and can hold a
  // stale value in a pipe reset, so it counts only with the link open and no pipe reset in view.
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n_sync) begin
      ctl_drained <= 1'b0;
    end else begin
      ctl_drained <= drained_view && write_open && !ctl_pipe_reset;
    end
  end

  // Count packets
  mmf_pipe_counters u_counters (
    .fab_clk         (fab_clk),
    .fab_rst_n       (fab_rst_n_sync),
    .pipe_clk        (pipe_clk),
    .pipe_rst_n      (pipe_rst_n_sync),
    .pipe_reset_view (ctl_pipe_reset),
    .sent            (sent),
    .errored         (errored),
    .dropped         (dropped),
    .truncated       (truncated),
    .cnt_req         (cnt_req),
    .cnt_sel         (cnt_sel),
    .cnt_ack         (cnt_ack),
    .cnt_value       (cnt_value)
  );

  // Tie off the scan outputs, which the flow stitches
  assign scan_out = '0;

endmodule
