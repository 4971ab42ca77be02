// Fabric side of the link against the shadow of one mutated FIFO

`include "ports.svh"

module fab_proof (`FAB_INPUTS);

  wire [2:0] ok;

  fab_shadow core (.*);

  // receive side, pipe side of the FIFO, spare
  always @* begin
    assert (ok[0]);
    assert (ok[1]);
    assert (ok[2]);
  end

endmodule
