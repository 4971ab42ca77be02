// Traffic-manager pass-through register

module mmf_passthrough (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [575:0] in_data,
  input  logic         in_valid,
  output logic [575:0] out_data,
  output logic         out_valid
);

  logic data_clk;

  // gate the data bank with the cell valid
  mmf_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  // hold the last valid cell, the data bank has no reset
  always_ff @(posedge data_clk) begin
    out_data <= in_data;
  end

  // register the valid bit
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

endmodule
