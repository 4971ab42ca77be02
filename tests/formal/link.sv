// Pipe side of the link against the shadow of one mutated part

module link_proof (
  input logic       fab_clk,
  input logic       pipe_clk,
  input logic       fab_rst_n,
  input logic       pipe_rst_n,
  input logic       link_request,
  input logic       take,
  input logic       write_clear,
  input logic [5:0] write_lane,
  input logic [23:0] write_data,
  input logic [1:0] write_advance,
  input logic       write_open,
  input logic       write_drain,
  input logic       order_write,
  input logic [1:0] order_record
);

  wire [3:0] ok;

  link_shadow core (
    .fab_clk (fab_clk), .pipe_clk (pipe_clk), .fab_rst_n (fab_rst_n), .pipe_rst_n (pipe_rst_n),
    .link_request (link_request), .take (take), .write_clear (write_clear), .write_lane (write_lane),
    .write_data (write_data), .write_advance (write_advance), .write_open (write_open),
    .write_drain (write_drain), .order_write (order_write), .order_record (order_record), .ok (ok)
  );

  // outputs, clear, write side, spare
  always @* begin
    assert (ok[0]);
    assert (ok[1]);
    assert (ok[2]);
    assert (ok[3]);
  end

endmodule
