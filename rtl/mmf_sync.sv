// Level synchronizer

module mmf_sync #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage [STAGES];

  // Shift through the flops
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int index = 0; index < STAGES; index++) begin
        stage[index] <= RESET_VALUE;
      end
    end else begin
      stage[0] <= d;
      for (int index = 1; index < STAGES; index++) begin
        stage[index] <= stage[index - 1];
      end
    end
  end

  assign q = stage[STAGES - 1];

endmodule
