// Flop model for the unit benches

module DFFASRHQNx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  output logic QN
);

  logic clock_last;

  // Take the inverted D at a rising clock edge, hold it while either pin is low, SETN winning
  // The block wakes on the pin levels as well as the clock, so a flop whose SETN is released while RESETN
  // is still low shows the preset, as the cell does. The clock edge is found from the last clock level.
  always @(CLK or RESETN or SETN) begin
    if (!SETN) begin
      QN <= 1'b0;
    end else if (!RESETN) begin
      QN <= 1'b1;
    end else if (CLK && !clock_last) begin
      QN <= !D;
    end
    clock_last <= CLK;
  end

endmodule
