// Session templates and table

module mmf_session (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // staging and commit
  input  logic [255:0] stage_template,
  input  logic [13:0]  stage_truncate,
  input  logic [5:0]   stage_header_length,
  input  logic         stage_valid,
  input  logic         commit,
  input  logic [5:0]   commit_index,
  output logic         commit_done,

  // table readback
  input  logic [5:0]   select,
  output logic [31:0]  entry,

  // dispatch read of a mirror grant
  input  logic         dispatch_valid,
  input  logic [5:0]   dispatch_session,
  output logic         session_valid,

  // header beats, two and three cycles after the dispatch read
  output logic [127:0] header_low,
  output logic [127:0] header_high,
  output logic [5:0]   header_length,
  output logic [13:0]  header_truncate,

  // template SRAM
  output logic         sram_ce,
  output logic         sram_we,
  output logic [5:0]   sram_addr,
  output logic [255:0] sram_wdata,
  input  logic [255:0] sram_rdata
);

  localparam int SESSIONS = 64;
  localparam logic [5:0] HEADER_MAX = 6'd32;

  logic         table_valid [SESSIONS];
  logic [5:0]   table_header [SESSIONS];
  logic [13:0]  table_truncate [SESSIONS];

  logic [5:0]   length_q;
  logic [13:0]  truncate_q;
  logic [5:0]   length_2q;
  logic [13:0]  truncate_2q;
  logic [13:0]  truncate_3q;
  logic [255:0] template_q;
  logic [127:0] high_q;
  logic [5:0]   header_stored;

  // Let a dispatch read go first, so a commit that meets one waits a cycle
  assign commit_done = commit & ~dispatch_valid;
  assign header_stored = (stage_header_length > HEADER_MAX) ? HEADER_MAX : stage_header_length;

  // Drive the template SRAM
  always_comb begin
    sram_ce = dispatch_valid | commit;
    sram_we = commit_done;
    sram_addr = dispatch_valid ? dispatch_session : commit_index;
    sram_wdata = stage_template;
  end

  // Write the table entry with the row, and clear every entry in reset
  for (genvar i = 0; i < SESSIONS; i++) begin : g_entry
    logic        entry_clk;
    logic        entry_valid;
    logic [5:0]  entry_header;
    logic [13:0] entry_truncate;

    mmf_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (rst | (commit_done & (commit_index == 6'(i)))),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (rst) begin
        entry_valid <= 1'b0;
        entry_header <= 6'd0;
        entry_truncate <= 14'd0;
      end else begin
        entry_valid <= stage_valid;
        entry_header <= header_stored;
        entry_truncate <= stage_truncate;
      end
    end

    assign table_valid[i] = entry_valid;
    assign table_header[i] = entry_header;
    assign table_truncate[i] = entry_truncate;
  end

  // Read the entry with the row
  always_ff @(posedge clk) begin
    if (rst) begin
      session_valid <= 1'b0;
    end else begin
      session_valid <= dispatch_valid & table_valid[dispatch_session];
    end
    length_q <= table_header[dispatch_session];
    truncate_q <= table_truncate[dispatch_session];
    length_2q <= length_q;
    truncate_2q <= truncate_q;
    truncate_3q <= truncate_2q;
    template_q <= sram_rdata;
    high_q <= template_q[255:128];
  end

  // Present the header beats
  assign header_low = template_q[127:0];
  assign header_high = high_q;
  assign header_length = length_2q;
  assign header_truncate = truncate_3q;

  // Show the selected entry
  always_comb begin
    entry = 32'd0;
    entry[13:0] = table_truncate[select];
    entry[21:16] = table_header[select];
    entry[31] = table_valid[select];
  end

endmodule
