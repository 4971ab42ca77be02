// Retimed allocator against its reference

module allocator_retime_proof (
  input logic         clk,
  input logic         rst,
  input logic [31:0]  req,
  input logic [63:0]  req_class,
  input logic [31:0]  req_mirror,
  input logic [191:0] req_session,
  input logic [7:0]   grant_stop_next,
  input logic         mirror_block_next,
  input logic [15:0]  credit_one,
  input logic [3:0]   release_valid,
  input logic [15:0]  release_line
);

  logic [3:0]  gold_grant_valid, test_grant_valid;
  logic [11:0] gold_grant_pipe, test_grant_pipe;
  logic [3:0]  gold_grant_line, test_grant_line;
  logic        gold_dispatch_valid, test_dispatch_valid;
  logic [5:0]  gold_dispatch_session, test_dispatch_session;
  logic [15:0] gold_line_held, test_line_held;

  // Register the reference's stop and commit flags from their next state
  logic [7:0] allocator_stop;
  logic       allocator_mirror_block;

  always_ff @(posedge clk) begin
    if (rst) begin
      allocator_stop <= '0;
      allocator_mirror_block <= 1'b0;
    end else begin
      allocator_stop <= grant_stop_next;
      allocator_mirror_block <= mirror_block_next;
    end
  end

  mmf_allocator_before gold (
    .clk, .rst, .req, .req_class, .req_mirror, .req_session,
    .grant_stop (allocator_stop), .mirror_block (allocator_mirror_block), .credit_one,
    .release_valid, .release_line,
    .grant_valid (gold_grant_valid), .grant_pipe (gold_grant_pipe), .grant_line (gold_grant_line),
    .dispatch_valid (gold_dispatch_valid), .dispatch_session (gold_dispatch_session),
    .line_held (gold_line_held)
  );

  mmf_allocator test (
    .clk, .rst, .req, .req_class, .req_mirror, .req_session,
    .grant_stop_next, .mirror_block_next, .credit_one,
    .release_valid, .release_line,
    .grant_valid (test_grant_valid), .grant_pipe (test_grant_pipe), .grant_line (test_grant_line),
    .dispatch_valid (test_dispatch_valid), .dispatch_session (test_dispatch_session),
    .line_held (test_line_held)
  );

  // Start both from one reset cycle
  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started)
      assume (rst);
  end

  // Compare every output in every cycle
  always_comb begin
    assert (gold_grant_valid == test_grant_valid);
    assert (gold_grant_pipe == test_grant_pipe);
    assert (gold_grant_line == test_grant_line);
    assert (gold_dispatch_valid == test_dispatch_valid);
    assert (gold_dispatch_session == test_dispatch_session);
    assert (gold_line_held == test_line_held);
  end

endmodule
