// Pipe byte aligner

module mmf_pipe_aligner (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         abort,

  // entry from the order unit
  input  logic         entry_valid,
  input  logic [255:0] entry_data,
  input  logic [5:0]   entry_count,
  input  logic         entry_first,
  input  logic         entry_last,
  input  logic         entry_header,
  input  logic         entry_error,
  input  logic [4:0]   entry_shift,
  output logic         take,

  // word to the output
  input  logic         word_ready,
  output logic         word_valid,
  output logic [255:0] word_data,
  output logic         word_start,
  output logic         word_end,
  output logic [4:0]   word_empty,
  output logic         word_error,
  output logic         idle
);

  logic [255:0] rotated;
  logic [5:0]   total;

  logic         stage_valid;
  logic [255:0] stage_data;
  logic [4:0]   stage_shift;
  logic         stage_first;
  logic         stage_error;
  logic         stage_silent;
  logic         stage_end;
  logic         stage_flush;
  logic [4:0]   stage_empty;
  logic [4:0]   stage_flush_empty;

  logic [255:0] carry;
  logic         packet_open;
  logic         start_pending;
  logic         flush_pending;
  logic [4:0]   flush_empty;
  logic         flush_error;
  logic         abort_pending;
  logic [31:0]  carry_select;
  logic [255:0] merged;

  // Rotate the entry up by its shift, one power of two per level
  always_comb begin
    rotated = entry_data;
    for (int level = 0; level < 5; level++) begin
      if (entry_shift[level]) begin
        rotated = (rotated << (8 * (2 ** level))) | (rotated >> (256 - 8 * (2 ** level)));
      end
    end
  end

  // Work out where the packet ends
  assign total = {1'b0, entry_shift} + entry_count;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      stage_valid <= 1'b0;
    end else if (take) begin
      stage_valid <= entry_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      stage_data <= rotated;
      stage_shift <= entry_shift;
      stage_first <= entry_first;
      stage_error <= entry_error;
      stage_silent <= entry_header && !entry_last && entry_count != 6'd32;
      stage_end <= entry_last && total <= 6'd32;
      stage_flush <= entry_last && total > 6'd32;
      stage_empty <= 5'(6'd32 - total);
      stage_flush_empty <= 5'(6'd0 - total);
    end
  end

  // A word is held back while a flush or an abort word goes out. A silent header entry can still be taken
  // during a flush, because it only loads the carry.
  assign take = word_ready && !abort_pending && (!flush_pending || !stage_valid || stage_silent);

  // Take the low bytes from the carry and the rest from the rotated entry
  always_comb begin
    for (int byte_index = 0; byte_index < 32; byte_index++) begin
      carry_select[byte_index] = flush_pending || 5'(byte_index) < stage_shift;
      merged[8 * byte_index +: 8] = carry_select[byte_index] ? carry[8 * byte_index +: 8]
                                                              : stage_data[8 * byte_index +: 8];
    end
  end

  // Emit words and keep the packet state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_start <= 1'b0;
      word_end <= 1'b0;
      word_empty <= 5'd0;
      word_error <= 1'b0;
      packet_open <= 1'b0;
      start_pending <= 1'b0;
      flush_pending <= 1'b0;
      abort_pending <= 1'b0;
    end else if (abort) begin
      if (word_ready) begin
        word_valid <= 1'b0;
      end
      start_pending <= 1'b0;
      flush_pending <= 1'b0;
      abort_pending <= packet_open;
    end else if (word_ready) begin
      if (abort_pending) begin
        word_valid <= 1'b1;
        word_start <= 1'b0;
        word_end <= 1'b1;
        word_empty <= 5'd0;
        word_error <= 1'b1;
        packet_open <= 1'b0;
        abort_pending <= 1'b0;
      end else if (flush_pending) begin
        word_valid <= 1'b1;
        word_start <= 1'b0;
        word_end <= 1'b1;
        word_empty <= flush_empty;
        word_error <= flush_error;
        packet_open <= 1'b0;
        flush_pending <= 1'b0;
        if (stage_valid && stage_silent) begin
          start_pending <= 1'b1;
        end
      end else if (stage_valid && stage_silent) begin
        word_valid <= 1'b0;
        start_pending <= 1'b1;
      end else if (stage_valid) begin
        word_valid <= 1'b1;
        word_start <= stage_first || start_pending;
        word_end <= stage_end;
        word_empty <= stage_end ? stage_empty : 5'd0;
        word_error <= stage_end && stage_error;
        packet_open <= !stage_end;
        start_pending <= 1'b0;
        flush_pending <= stage_flush;
        flush_empty <= stage_flush_empty;
        flush_error <= stage_error;
      end else begin
        word_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_ready) begin
      word_data <= merged;
    end
    if (take && stage_valid) begin
      carry <= stage_data;
    end
  end

  assign idle = !stage_valid && !word_valid && !packet_open && !start_pending && !flush_pending
                && !abort_pending;

endmodule
