// Pipe order unit

module mmf_pipe_order (
  input  logic              clk,
  input  logic              rst_n,

  // link handshake
  input  logic              link_request_view,
  output logic              link_ack,
  output logic              link_alive,
  output logic              link_abort,

  // data FIFO read ports
  output logic              fifo_clear,
  output logic [1:0]        fifo_advance,
  input  logic [1:0]        fifo_available,
  input  logic [1:0][265:0] fifo_data,
  input  logic [1:0]        fifo_write_zero,

  // order FIFO read port
  output logic              order_advance,
  input  logic              order_available,
  input  logic [1:0]        order_record,
  input  logic              order_write_zero,

  // entry to the aligner
  input  logic              take,
  output logic              entry_valid,
  output logic [255:0]      entry_data,
  output logic [5:0]        entry_count,
  output logic              entry_first,
  output logic              entry_last,
  output logic              entry_header,
  output logic              entry_error,
  output logic [4:0]        entry_shift,
  output logic              idle
);

  typedef enum logic [1:0] {
    LINK_WAIT_LOW,
    LINK_CLOSED,
    LINK_OPEN
  } link_state_t;

  link_state_t link_state;
  logic        link_open;
  logic        link_run;
  logic        request_low;
  logic        acknowledge;

  logic        active;
  logic        line;
  logic [1:0]  record_count;
  logic [2:0]  record_line;
  logic [4:0]  shift;

  logic        select;
  logic        pending;
  logic        read;
  logic        start;
  logic [265:0] selected;
  logic [1:0]  count_shifted;
  logic [2:0]  lines_shifted;
  logic [1:0]  count_next;
  logic [2:0]  lines_next;

  // Follow the link handshake
  assign link_open = link_state == LINK_OPEN;
  assign link_run = link_open && link_request_view;
  assign request_low = link_state != LINK_CLOSED && !link_request_view;
  assign acknowledge = link_state == LINK_CLOSED && link_request_view
                       && (&fifo_write_zero) && order_write_zero;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_state <= LINK_WAIT_LOW;
      link_alive <= 1'b0;
      link_ack <= 1'b0;
    end else if (request_low) begin
      link_state <= LINK_CLOSED;
      link_alive <= 1'b1;
      link_ack <= 1'b0;
    end else if (acknowledge) begin
      link_state <= LINK_OPEN;
      link_ack <= 1'b1;
    end
  end

  // Clear the read pointers, which the receive side no longer follows
  assign fifo_clear = request_low;
  assign link_abort = request_low && link_open;

  // Pick the line of the packet in progress, else of the next record
  assign select = active ? line : record_line[0];
  assign pending = active || record_count != 2'd0;
  assign read = link_run && pending && fifo_available[select] && take;
  assign start = read && !active;
  assign selected = fifo_data[select];

  assign fifo_advance[0] = read && !select;
  assign fifo_advance[1] = read && select;

  // Keep up to three records ahead so that packets follow each other without a gap
  assign order_advance = link_run && order_available
                         && record_count <= (order_record[1] ? 2'd1 : 2'd2);

  always_comb begin
    count_shifted = record_count - {1'b0, start};
    lines_shifted = start ? {1'b0, record_line[2:1]} : record_line;
    count_next = count_shifted;
    lines_next = lines_shifted;
    if (order_advance) begin
      if (order_record[1]) begin
        lines_next[count_shifted] = 1'b0;
        lines_next[count_shifted + 2'd1] = 1'b1;
        count_next = count_shifted + 2'd2;
      end else begin
        lines_next[count_shifted] = order_record[0];
        count_next = count_shifted + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !link_run) begin
      record_count <= 2'd0;
      active <= 1'b0;
    end else begin
      record_count <= count_next;
      if (read) begin
        active <= !selected[263];
      end
    end
  end

  always_ff @(posedge clk) begin
    record_line <= lines_next;
    if (read) begin
      line <= select;
    end
  end

  // Register the entry and its byte shift
  always_ff @(posedge clk) begin
    if (!rst_n || !link_run) begin
      entry_valid <= 1'b0;
    end else if (take) begin
      entry_valid <= read;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      entry_data <= selected[255:0];
      entry_count <= selected[261:256];
      entry_first <= selected[262];
      entry_last <= selected[263];
      entry_header <= selected[264];
      entry_error <= selected[265];
      entry_shift <= selected[262] ? 5'd0 : shift;
      if (selected[262]) begin
        shift <= selected[264] ? selected[260:256] : 5'd0;
      end
    end
  end

  assign idle = !active && record_count == 2'd0 && !entry_valid && !order_available && !(|fifo_available);

  // Check that every recorded packet starts with its first entry
  assert property (@(posedge clk) disable iff (!rst_n)
    read |-> selected[262] == !active)
    else $error("mmf_pipe_order: entry does not continue the recorded packet");

  assert property (@(posedge clk) disable iff (!rst_n)
    order_advance && order_record[1] |-> !order_record[0])
    else $error("mmf_pipe_order: malformed order record");

endmodule
