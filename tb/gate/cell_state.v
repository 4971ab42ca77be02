// State elements for the kit's cell models

// These modules replace the kit's sequential UDPs in the run-time copy of its models. Under Verilator a
// kit flop passes the value its neighbour takes at the same clock edge straight through, so a two-flop
// synchronizer acts as one, and a UDP with its timing notifier gives some 500 MB of C++ for the whole chip.
// Each module keeps its UDP's function for 0 and 1. X rows and the notifier are left out.

module mmf_cell_dff (output reg q, input clk, input d);
  always @(posedge clk)
    q <= d;
endmodule

// Asynchronous reset and set act at their rising edge and hold the output while they are high. The
// flow never drives both of a flop's pins at once, so the order in which two releases arrive is not kept.
module mmf_cell_dff_r (output q, input clk, input d, input r);
  reg state;
  always @(posedge clk or posedge r)
    state <= r ? 1'b0 : d;
  assign q = r ? 1'b0 : state;
endmodule

module mmf_cell_dff_s (output q, input clk, input d, input s);
  reg state;
  always @(posedge clk or posedge s)
    state <= s ? 1'b1 : d;
  assign q = s ? 1'b1 : state;
endmodule

module mmf_cell_dff_sr_0 (output q, input clk, input d, input s, input r);
  reg state;
  always @(posedge clk or posedge s or posedge r)
    state <= r ? 1'b0 : s ? 1'b1 : d;
  assign q = r ? 1'b0 : s ? 1'b1 : state;
endmodule

module mmf_cell_dff_sr_1 (output q, input clk, input d, input s, input r);
  reg state;
  always @(posedge clk or posedge s or posedge r)
    state <= s ? 1'b1 : r ? 1'b0 : d;
  assign q = s ? 1'b1 : r ? 1'b0 : state;
endmodule

// Latches are open while clk is high
module mmf_cell_latch (output reg q, input clk, input d);
  always_latch
    if (clk)
      q = d;
endmodule

module mmf_cell_latch_r (output reg q, input clk, input d, input r);
  always_latch
    if (r)
      q = 1'b0;
    else if (clk)
      q = d;
endmodule

module mmf_cell_latch_s (output reg q, input clk, input d, input s);
  always_latch
    if (s)
      q = 1'b1;
    else if (clk)
      q = d;
endmodule

module mmf_cell_latch_sr_0 (output reg q, input clk, input d, input s, input r);
  always_latch
    if (r)
      q = 1'b0;
    else if (s)
      q = 1'b1;
    else if (clk)
      q = d;
endmodule

module mmf_cell_latch_sr_1 (output reg q, input clk, input d, input s, input r);
  always_latch
    if (s)
      q = 1'b1;
    else if (r)
      q = 1'b0;
    else if (clk)
      q = d;
endmodule
