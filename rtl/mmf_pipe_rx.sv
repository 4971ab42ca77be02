// Pipe receive side

module mmf_pipe_rx (
  input  logic              clk,
  input  logic              rst_n,

  // lines
  input  logic [1:0]        line_valid,
  input  logic [1:0]        line_first,
  input  logic [1:0]        line_last,
  input  logic [1:0]        line_header,
  input  logic [1:0][3:0]   line_bytes,
  input  logic [1:0][15:0]  line_meta,
  input  logic [1:0][127:0] line_data,
  output logic [1:0][1:0]   line_credit,
  input  logic              ctl_enable,

  // link handshake
  output logic              link_request,
  input  logic              link_ack_view,
  input  logic              link_alive_view,

  // data FIFO write ports
  output logic              fifo_clear,
  output logic [1:0][2:0]   fifo_lane,
  output logic [1:0][265:0] fifo_data,
  output logic [1:0]        fifo_advance,
  output logic              fifo_open,
  output logic              fifo_drain,
  input  logic [1:0][1:0]   fifo_freed,
  input  logic [1:0]        fifo_released,
  input  logic [1:0]        fifo_read_zero,

  // order FIFO write port
  output logic              order_write,
  output logic [1:0]        order_record,

  // events
  output logic [1:0]        dropped,
  output logic [1:0]        truncated
);

  typedef enum logic [1:0] {
    LINK_CLOSED,
    LINK_OPENING,
    LINK_OPEN
  } link_state_t;

  link_state_t link_state;
  logic        drain;
  logic        enable;
  logic        link_open;
  logic        link_close;
  logic        accept;
  logic        reopen;

  logic [1:0]        in_valid;
  logic [1:0]        in_first;
  logic [1:0]        in_last;
  logic [1:0]        in_header;
  logic [1:0][3:0]   in_bytes;
  logic [1:0][15:0]  in_meta;
  logic [1:0][127:0] in_data;

  logic [1:0] keep_next;
  logic [1:0] half_next;
  logic [1:0] record;
  logic [1:0] drop_event;
  logic [1:0] cut_event;

  // Register the lines at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= '0;
      enable <= 1'b0;
    end else begin
      in_valid <= line_valid;
      enable <= ctl_enable;
    end
  end

  always_ff @(posedge clk) begin
    in_first <= line_first;
    in_last <= line_last;
    in_header <= line_header;
    in_bytes <= line_bytes;
    in_meta <= line_meta;
    in_data <= line_data;
  end

  // Decide the link state
  assign link_open = link_state == LINK_OPEN;
  assign link_close = link_state != LINK_CLOSED
                      && (!link_alive_view || (link_open && !link_ack_view));
  assign accept = link_open && enable;
  assign reopen = link_state == LINK_CLOSED && !link_ack_view && link_alive_view
                  && (!drain || (&fifo_released));

  // Keep the request in its own flop, because it crosses to the pipe clock.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_state <= LINK_CLOSED;
      link_request <= 1'b0;
      drain <= 1'b0;
    end else begin
      case (link_state)
        LINK_CLOSED: begin
          if (reopen) begin
            link_state <= LINK_OPENING;
            link_request <= 1'b1;
            drain <= 1'b0;
          end
        end
        LINK_OPENING: begin
          if (link_close) begin
            link_state <= LINK_CLOSED;
            link_request <= 1'b0;
          end else if (link_ack_view && link_alive_view && (&fifo_read_zero)) begin
            link_state <= LINK_OPEN;
          end
        end
        default: begin
          if (link_close) begin
            link_state <= LINK_CLOSED;
            link_request <= 1'b0;
            drain <= 1'b1;
          end
        end
      endcase
    end
  end

  // Clear the write pointers when requesting the link, once the pipe side reads no more
  assign fifo_clear = reopen;
  assign fifo_open = link_open;
  assign fifo_drain = drain;

  for (genvar line = 0; line < 2; line++) begin : g_line
    logic        keep;
    logic        half;
    logic        abandoned;
    logic        entry_first;
    logic        entry_header;
    logic [5:0]  header_length;
    logic        truncate_active;
    logic [13:0] remaining;

    logic        take;
    logic        low_half;
    logic        error_beat;
    logic [4:0]  beat_bytes;
    logic        cut;
    logic        cut_short;
    logic        entry_end;
    logic [4:0]  end_bytes;
    logic        complete;
    logic        sideband_first;
    logic        sideband_header;
    logic [5:0]  sideband_count;
    logic        sideband_error;
    logic        drop_credit;

    // Take the beat into the packet or drop it
    assign take = in_valid[line] && (in_first[line] ? accept : keep);
    assign low_half = in_first[line] || !half;
    assign drop_credit = in_valid[line] && !take && low_half;

    // Find the truncation point. The error beat carries no packet bytes, so it never completes a cut, and a
    // copy that ends before its truncation length keeps the error.
    assign error_beat = in_last[line] && in_meta[line][15];
    assign beat_bytes = error_beat ? 5'd0
                      : (in_last[line] && in_bytes[line] != 4'd0) ? {1'b0, in_bytes[line]} : 5'd16;
    assign cut = truncate_active && !in_first[line] && !in_header[line] && !error_beat
                 && remaining[13:5] == 9'd0 && remaining[4:0] <= beat_bytes;
    assign cut_short = cut && (!in_last[line] || remaining[4:0] != beat_bytes);
    assign entry_end = in_last[line] || cut;
    assign end_bytes = cut ? remaining[4:0] : beat_bytes;

    // Build the entry sideband
    assign complete = take && (!low_half || entry_end);
    assign sideband_first = low_half ? in_first[line] : entry_first;
    assign sideband_header = low_half ? in_header[line] : entry_header;
    assign sideband_error = error_beat;

    always_comb begin
      if (sideband_header) begin
        sideband_count = in_first[line] ? in_meta[line][10:5] : header_length;
      end else if (low_half) begin
        sideband_count = {1'b0, end_bytes};
      end else begin
        sideband_count = 6'd16 + {1'b0, end_bytes};
      end
    end

    assign fifo_lane[line] = {complete, take && !low_half, take && low_half};
    assign fifo_data[line] = {sideband_error, sideband_header, entry_end, sideband_first, sideband_count,
                              in_data[line], in_data[line]};
    assign fifo_advance[line] = complete;

    // Follow the beat parity and the packet state
    always_comb begin
      if (in_valid[line]) begin
        keep_next[line] = take && !entry_end;
        half_next[line] = !in_last[line] && low_half;
      end else begin
        keep_next[line] = keep;
        half_next[line] = half;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        keep <= 1'b0;
        half <= 1'b0;
        abandoned <= 1'b0;
      end else begin
        keep <= keep_next[line] && !link_close;
        half <= half_next[line];
        abandoned <= link_close && link_open && keep_next[line] && half_next[line];
      end
    end

    // Capture the packet attributes
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        truncate_active <= 1'b0;
      end else if (in_valid[line] && in_first[line]) begin
        truncate_active <= 1'b0;
      end else if (take && in_header[line]) begin
        truncate_active <= in_meta[line][13:0] != 14'd0;
      end
    end

    always_ff @(posedge clk) begin
      if (in_valid[line] && in_first[line]) begin
        header_length <= in_meta[line][10:5];
      end
      if (take && in_header[line]) begin
        remaining <= in_meta[line][13:0];
      end else if (take) begin
        remaining <= remaining - 14'd16;
      end
      if (take && low_half) begin
        entry_first <= in_first[line];
        entry_header <= in_header[line];
      end
    end

    // Return the credits freed in this cycle
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        line_credit[line] <= 2'd0;
      end else begin
        line_credit[line] <= fifo_freed[line] + {1'b0, drop_credit} + {1'b0, abandoned};
      end
    end

    assert property (@(posedge clk) disable iff (!rst_n)
      {1'b0, fifo_freed[line]} + {2'b0, drop_credit} + {2'b0, abandoned} <= 3'd3)
      else $error("mmf_pipe_rx: more than three credits in one cycle");

    assign record[line] = in_valid[line] && in_first[line] && accept;
    assign drop_event[line] = in_valid[line] && in_first[line] && !accept;
    assign cut_event[line] = take && cut_short;
  end

  // Record the line of each accepted packet, line 0 first
  assign order_write = |record;
  assign order_record = {&record, record[1] && !record[0]};

  // Count the events of both lines
  assign dropped = {1'b0, drop_event[0]} + {1'b0, drop_event[1]};
  assign truncated = {1'b0, cut_event[0]} + {1'b0, cut_event[1]};

endmodule
