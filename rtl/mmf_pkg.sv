// Norrislake-MMF shared parameters

package mmf_pkg;

  // sizes
  localparam int NUM_SOURCES = 4;
  localparam int NUM_PIPES = 8;
  localparam int LINE_BITS = 128;
  localparam int WORD_BITS = 256;
  localparam int META_BITS = 16;

  // clock-crossing FIFO entries per line, 8 to 12
  localparam int FIFO_DEPTH = 8;

  // scan chains
  localparam int PIPE_SCAN_CHAINS = 5;
  localparam int TOP_SCAN_CHAINS = 10;
  localparam int SCAN_CHAINS = TOP_SCAN_CHAINS + NUM_PIPES * PIPE_SCAN_CHAINS;

endpackage
