// Crossbar lines and credits

module mmf_crossbar (
  input  logic          clk,
  input  logic          rst,

  // read streams, source s at slice s
  input  logic [3:0]    in_valid,
  input  logic [15:0]   in_line,
  input  logic [3:0]    in_first,
  input  logic [3:0]    in_last,
  input  logic [3:0]    in_header,
  input  logic [3:0]    in_open,
  input  logic [15:0]   in_bytes,
  input  logic [7:0]    in_class,
  input  logic [3:0]    in_mirror,
  input  logic [3:0]    in_error,
  input  logic [511:0]  in_data,

  // session template and lengths for the header beats now in the read streams
  input  logic [127:0]  header_low,
  input  logic [127:0]  header_high,
  input  logic [5:0]    header_length,
  input  logic [13:0]   header_truncate,

  // lines, line 2p+l at slice 2p+l
  output logic [15:0]   line_valid,
  output logic [15:0]   line_first,
  output logic [15:0]   line_last,
  output logic [15:0]   line_header,
  output logic [63:0]   line_bytes,
  output logic [255:0]  line_meta,
  output logic [2047:0] line_data,
  input  logic [31:0]   line_credit,

  // credit state
  output logic [15:0]   credit_one,
  output logic [15:0]   credit_two,
  input  logic [15:0]   line_held,
  output logic [15:0]   line_idle
);

  localparam int SOURCES = 4;
  localparam int LINES = 16;
  localparam logic [3:0] DEPTH = 4'(mmf_pkg::FIFO_DEPTH);

  logic [3:0]   credit_count [LINES];
  logic [127:0] beat_data [SOURCES];
  logic [15:0]  beat_meta [SOURCES];

  // Form each source's beat, the template replacing the data of a header beat
  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      logic header_first;
      logic header_second;
      header_first = in_header[s] & in_first[s];
      header_second = in_header[s] & ~in_first[s];
      if (header_first) begin
        beat_data[s] = header_low;
      end else if (header_second) begin
        beat_data[s] = header_high;
      end else begin
        beat_data[s] = in_data[128*s +: 128];
      end
      beat_meta[s] = 16'd0;
      if (in_first[s]) begin
        beat_meta[s][1:0] = 2'(s);
        beat_meta[s][3:2] = in_class[2*s +: 2];
        beat_meta[s][4] = in_mirror[s];
      end
      if (header_first) begin
        beat_meta[s][10:5] = header_length;
      end
      if (header_second) begin
        beat_meta[s][13:0] = header_truncate;
      end
      if (in_last[s]) begin
        beat_meta[s][15] = in_error[s];
      end
    end
  end

  // Load each line register from the one source on it, zero data on an idle line
  always_ff @(posedge clk) begin
    for (int l = 0; l < LINES; l++) begin
      logic         hit;
      logic         first;
      logic         last;
      logic         header;
      logic [3:0]   bytes;
      logic [15:0]  meta;
      logic [127:0] data;
      hit = 1'b0;
      first = 1'b0;
      last = 1'b0;
      header = 1'b0;
      bytes = 4'd0;
      meta = 16'd0;
      data = 128'd0;
      for (int s = 0; s < SOURCES; s++) begin
        if (in_valid[s] & (in_line[4*s +: 4] == 4'(l))) begin
          hit = 1'b1;
          first = first | in_first[s];
          last = last | in_last[s];
          header = header | in_header[s];
          bytes = bytes | in_bytes[4*s +: 4];
          meta = meta | beat_meta[s];
          data = data | beat_data[s];
        end
      end
      if (rst) begin
        line_valid[l] <= 1'b0;
      end else begin
        line_valid[l] <= hit;
      end
      line_first[l] <= hit & first;
      line_last[l] <= hit & last;
      line_header[l] <= hit & header;
      line_bytes[4*l +: 4] <= bytes;
      line_meta[16*l +: 16] <= meta;
      line_data[128*l +: 128] <= data;
    end
  end

  // Spend a credit on each beat that opens an entry and add the partition's returns
  always_ff @(posedge clk) begin
    for (int l = 0; l < LINES; l++) begin
      logic       spend;
      logic [3:0] count;
      spend = 1'b0;
      for (int s = 0; s < SOURCES; s++) begin
        if (in_valid[s] & in_open[s] & (in_line[4*s +: 4] == 4'(l))) begin
          spend = 1'b1;
        end
      end
      count = credit_count[l] - {3'd0, spend} + {2'd0, line_credit[2*l +: 2]};
      if (rst) begin
        credit_count[l] <= DEPTH;
        credit_one[l] <= 1'b1;
        credit_two[l] <= 1'b1;
        line_idle[l] <= 1'b0;
      end else begin
        credit_count[l] <= count;
        credit_one[l] <= count != 4'd0;
        credit_two[l] <= count > 4'd1;
        line_idle[l] <= ~line_held[l] & (credit_count[l] == DEPTH) & ~line_valid[l];
      end
    end
  end

endmodule
