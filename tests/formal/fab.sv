// Fabric side of the link against the shadow of one mutated FIFO

module fab_proof (
  input logic        fab_clk,
  input logic        pipe_clk,
  input logic        fab_rst_n,
  input logic        pipe_rst_n,
  input logic [1:0]  line_valid,
  input logic [1:0]  line_first,
  input logic [1:0]  line_last,
  input logic [1:0]  line_header,
  input logic [7:0]  line_bytes,
  input logic [31:0] line_meta,
  input logic [1:0]  line_bit,
  input logic        ctl_enable,
  input logic        link_ack,
  input logic        link_alive,
  input logic        read_clear,
  input logic [1:0]  read_advance
);

  wire [2:0] ok;

  fab_shadow core (
    .fab_clk (fab_clk), .pipe_clk (pipe_clk), .fab_rst_n (fab_rst_n), .pipe_rst_n (pipe_rst_n),
    .line_valid (line_valid), .line_first (line_first), .line_last (line_last), .line_header (line_header),
    .line_bytes (line_bytes), .line_meta (line_meta), .line_bit (line_bit), .ctl_enable (ctl_enable),
    .link_ack (link_ack), .link_alive (link_alive), .read_clear (read_clear), .read_advance (read_advance),
    .ok (ok)
  );

  // receive side, pipe side of the FIFO, spare
  always @* begin
    assert (ok[0]);
    assert (ok[1]);
    assert (ok[2]);
  end

endmodule
