// Clock, reset and counters of the top unit benches

logic clk = 1'b0;
logic rst = 1'b1;
int   cycle = 0;
int   errors = 0;
string test_name;

always #0.5 clk = ~clk;

always @(posedge clk) begin
  cycle <= cycle + 1;
end
