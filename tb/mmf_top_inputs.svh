// Inputs of the top-level benches at their idle levels

// The including bench declares bus_ready and scan_clk itself, and drives its clocks in clock_level: the
// fabric clock, each pipe's fast clock, then each pipe's slow clock.
function automatic int fast_index(int pipe);
  return 1 + pipe;
endfunction

function automatic int slow_index(int pipe);
  return 1 + PIPES + pipe;
endfunction

wire fab_clk = clock_level[0];
wire [PIPES-1:0] pipe_clk_fast = clock_level[PIPES:1];
wire [PIPES-1:0] pipe_clk_slow = clock_level[2*PIPES:PIPES+1];

// Start the resets high, so that driving them low at time 0 is an edge that the reset flops see.
logic fab_rst_n = 1'b1;
logic [PIPES-1:0] pipe_rst_n = '1;
logic scan_mode = 1'b0;
logic scan_en = 1'b0;
logic [CHAINS-1:0] scan_in = '0;

logic [127:0] src_tdata [SOURCES];
logic [15:0] src_tkeep [SOURCES];
logic [SOURCES-1:0] src_tlast = '0;
logic [11:0] src_tuser [SOURCES];
logic [SOURCES-1:0] src_tvalid = '0;

logic [575:0] tm_in_data = '0;
logic tm_in_valid = 1'b0;

// idle word transfer
logic ahb_hsel = 1'b0;
logic [15:0] ahb_haddr = '0;
logic [1:0] ahb_htrans = 2'b00;
logic ahb_hwrite = 1'b0;
logic [2:0] ahb_hsize = 3'd2;
logic [31:0] ahb_hwdata = '0;
