// Pipe bus output

module mmf_pipe_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_n_flop,

  // word from the aligner
  input  logic         word_valid,
  input  logic [255:0] word_data,
  input  logic         word_start,
  input  logic         word_end,
  input  logic [4:0]   word_empty,
  input  logic         word_error,
  output logic         word_ready,

  // pipe bus
  output logic [255:0] bus_data,
  output logic         bus_valid,
  input  logic         bus_ready,
  output logic         bus_start,
  output logic         bus_end,
  output logic [4:0]   bus_empty,
  output logic         bus_error,

  // status
  output logic         sent,
  output logic         errored,
  output logic         idle
);

  logic         bus_free;
  logic         skid_valid;
  logic [255:0] skid_data;
  logic         skid_start;
  logic         skid_end;
  logic [4:0]   skid_empty;
  logic         skid_error;
  logic         load;

  // Load the bus registers when they are empty or taken, from the skid register first
  assign load = bus_free || bus_ready;
  assign word_ready = !skid_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_free <= 1'b1;
      bus_start <= 1'b0;
      bus_end <= 1'b0;
      bus_empty <= 5'd0;
      bus_error <= 1'b0;
      skid_valid <= 1'b0;
    end else if (load) begin
      bus_free <= !skid_valid && !word_valid;
      bus_start <= skid_valid ? skid_start : word_start;
      bus_end <= skid_valid ? skid_end : word_end;
      bus_empty <= skid_valid ? skid_empty : word_empty;
      bus_error <= skid_valid ? skid_error : word_error;
      skid_valid <= 1'b0;
    end else if (word_valid && !skid_valid) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      bus_data <= skid_valid ? skid_data : word_data;
    end
    if (!skid_valid) begin
      skid_data <= word_data;
      skid_start <= word_start;
      skid_end <= word_end;
      skid_empty <= word_empty;
      skid_error <= word_error;
    end
  end

  // Drop valid at once on a pipe reset, even with the clock stopped. The register holds the complement of
  // valid, so that its flop's inverted output and the reset flop meet in the one gate before the pin.
  assign bus_valid = !bus_free && rst_n_flop;

  // Register the packet events for the counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent <= 1'b0;
      errored <= 1'b0;
    end else begin
      sent <= !bus_free && bus_ready && bus_end;
      errored <= !bus_free && bus_ready && bus_end && bus_error;
    end
  end

  assign idle = bus_free && !skid_valid;

endmodule
