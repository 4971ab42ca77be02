// Pipe packet counters

module mmf_pipe_counters (
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        pipe_clk,
  input  logic        pipe_rst_n,
  input  logic        pipe_reset_view,

  // events
  input  logic        sent,
  input  logic        errored,
  input  logic [1:0]  dropped,
  input  logic [1:0]  truncated,

  // counter reads
  input  logic        cnt_req,
  input  logic [1:0]  cnt_sel,
  output logic        cnt_ack,
  output logic [31:0] cnt_value
);

  logic [31:0] sent_count;
  logic [31:0] error_count;
  logic [31:0] sent_snapshot;
  logic [31:0] error_snapshot;
  logic        copy_request;
  logic        copy_request_view;
  logic        copy_ack;
  logic        copy_ack_view;
  logic [31:0] sent_copy;
  logic [31:0] error_copy;
  logic [31:0] dropped_count;
  logic [31:0] truncated_count;
  logic [1:0]  dropped_event;
  logic [1:0]  truncated_event;

  // Count the pipe events
  always_ff @(posedge pipe_clk) begin
    if (!pipe_rst_n) begin
      sent_count <= '0;
      error_count <= '0;
    end else begin
      if (sent) begin
        sent_count <= sent_count + 1'b1;
      end
      if (errored) begin
        error_count <= error_count + 1'b1;
      end
    end
  end

  // Count the fabric events, registered first to keep the adders off the receive paths
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      dropped_event <= 2'd0;
      truncated_event <= 2'd0;
      dropped_count <= '0;
      truncated_count <= '0;
    end else begin
      dropped_event <= dropped;
      truncated_event <= truncated;
      dropped_count <= dropped_count + 32'(dropped_event);
      truncated_count <= truncated_count + 32'(truncated_event);
    end
  end

  // Copy the pipe counters to the fabric side in a free-running four-phase handshake
  mmf_sync u_request_sync (
    .clk (pipe_clk),
    .rst (!pipe_rst_n),
    .d   (copy_request),
    .q   (copy_request_view)
  );

  mmf_sync #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk (fab_clk),
    .rst (!fab_rst_n),
    .d   (copy_ack),
    .q   (copy_ack_view)
  );

  // The snapshot has no reset, so that a pipe reset never changes it while the fabric side copies it.
  always_ff @(posedge pipe_clk) begin
    if (!pipe_rst_n) begin
      copy_ack <= 1'b0;
    end else if (copy_request_view && !copy_ack) begin
      copy_ack <= 1'b1;
    end else if (!copy_request_view && copy_ack) begin
      copy_ack <= 1'b0;
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (copy_request_view && !copy_ack) begin
      sent_snapshot <= sent_count;
      error_snapshot <= error_count;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      copy_request <= 1'b0;
    end else if (!copy_request && !copy_ack_view) begin
      copy_request <= 1'b1;
    end else if (copy_request && copy_ack_view) begin
      copy_request <= 1'b0;
    end
  end

  // The copies keep their values through a fabric reset alone, like the counters they follow.
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n && pipe_reset_view) begin
      sent_copy <= '0;
      error_copy <= '0;
    end else if (fab_rst_n && copy_request && copy_ack_view) begin
      sent_copy <= sent_snapshot;
      error_copy <= error_snapshot;
    end
  end

  // Answer a read in the next cycle. The value follows cnt_sel in every cycle, so that the request drives
  // only the acknowledge flop.
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      cnt_ack <= 1'b0;
      cnt_value <= '0;
    end else begin
      cnt_ack <= cnt_req;
      case (cnt_sel)
        2'd0: cnt_value <= sent_copy;
        2'd1: cnt_value <= dropped_count;
        2'd2: cnt_value <= truncated_count;
        default: cnt_value <= error_copy;
      endcase
    end
  end

endmodule
