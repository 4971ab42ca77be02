// Pipe side of the link against the shadow of one mutated part

`include "ports.svh"

module link_proof (`LINK_INPUTS);

  wire [3:0] ok;

  link_shadow core (.*);

  // outputs, clear, write side, spare
  always @* begin
    assert (ok[0]);
    assert (ok[1]);
    assert (ok[2]);
    assert (ok[3]);
  end

endmodule
