// Norrislake-MMF top level

module mmf_top (
  // clocks, resets and test
  input  logic          fab_clk,
  input  logic          fab_rst_n,
  input  logic          pipe0_clk_fast,
  input  logic          pipe0_clk_slow,
  input  logic          pipe0_rst_n,
  output logic          pipe0_clk_out,
  input  logic          pipe1_clk_fast,
  input  logic          pipe1_clk_slow,
  input  logic          pipe1_rst_n,
  output logic          pipe1_clk_out,
  input  logic          pipe2_clk_fast,
  input  logic          pipe2_clk_slow,
  input  logic          pipe2_rst_n,
  output logic          pipe2_clk_out,
  input  logic          pipe3_clk_fast,
  input  logic          pipe3_clk_slow,
  input  logic          pipe3_rst_n,
  output logic          pipe3_clk_out,
  input  logic          pipe4_clk_fast,
  input  logic          pipe4_clk_slow,
  input  logic          pipe4_rst_n,
  output logic          pipe4_clk_out,
  input  logic          pipe5_clk_fast,
  input  logic          pipe5_clk_slow,
  input  logic          pipe5_rst_n,
  output logic          pipe5_clk_out,
  input  logic          pipe6_clk_fast,
  input  logic          pipe6_clk_slow,
  input  logic          pipe6_rst_n,
  output logic          pipe6_clk_out,
  input  logic          pipe7_clk_fast,
  input  logic          pipe7_clk_slow,
  input  logic          pipe7_rst_n,
  output logic          pipe7_clk_out,
  input  logic          scan_clk,
  input  logic          scan_mode,
  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [mmf_pkg::SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [mmf_pkg::SCAN_CHAINS-1:0] scan_out,

  // source ports
  input  logic [127:0]  src0_tdata,
  input  logic [15:0]   src0_tkeep,
  input  logic          src0_tlast,
  input  logic [11:0]   src0_tuser,
  input  logic          src0_tvalid,
  output logic          src0_tready,
  input  logic [127:0]  src1_tdata,
  input  logic [15:0]   src1_tkeep,
  input  logic          src1_tlast,
  input  logic [11:0]   src1_tuser,
  input  logic          src1_tvalid,
  output logic          src1_tready,
  input  logic [127:0]  src2_tdata,
  input  logic [15:0]   src2_tkeep,
  input  logic          src2_tlast,
  input  logic [11:0]   src2_tuser,
  input  logic          src2_tvalid,
  output logic          src2_tready,
  input  logic [127:0]  src3_tdata,
  input  logic [15:0]   src3_tkeep,
  input  logic          src3_tlast,
  input  logic [11:0]   src3_tuser,
  input  logic          src3_tvalid,
  output logic          src3_tready,

  // pass-through bus
  input  logic [575:0]  tm_in_data,
  input  logic          tm_in_valid,
  output logic [575:0]  tm_out_data,
  output logic          tm_out_valid,

  // AHB-Lite
  input  logic          ahb_hsel,
  input  logic [15:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp,
  output logic [31:0]   ahb_hrdata,

  // pipe buses
  output logic [255:0]  pipe0_bus_data,
  output logic          pipe0_bus_valid,
  input  logic          pipe0_bus_ready,
  output logic          pipe0_bus_start,
  output logic          pipe0_bus_end,
  output logic [4:0]    pipe0_bus_empty,
  output logic          pipe0_bus_error,
  output logic [255:0]  pipe1_bus_data,
  output logic          pipe1_bus_valid,
  input  logic          pipe1_bus_ready,
  output logic          pipe1_bus_start,
  output logic          pipe1_bus_end,
  output logic [4:0]    pipe1_bus_empty,
  output logic          pipe1_bus_error,
  output logic [255:0]  pipe2_bus_data,
  output logic          pipe2_bus_valid,
  input  logic          pipe2_bus_ready,
  output logic          pipe2_bus_start,
  output logic          pipe2_bus_end,
  output logic [4:0]    pipe2_bus_empty,
  output logic          pipe2_bus_error,
  output logic [255:0]  pipe3_bus_data,
  output logic          pipe3_bus_valid,
  input  logic          pipe3_bus_ready,
  output logic          pipe3_bus_start,
  output logic          pipe3_bus_end,
  output logic [4:0]    pipe3_bus_empty,
  output logic          pipe3_bus_error,
  output logic [255:0]  pipe4_bus_data,
  output logic          pipe4_bus_valid,
  input  logic          pipe4_bus_ready,
  output logic          pipe4_bus_start,
  output logic          pipe4_bus_end,
  output logic [4:0]    pipe4_bus_empty,
  output logic          pipe4_bus_error,
  output logic [255:0]  pipe5_bus_data,
  output logic          pipe5_bus_valid,
  input  logic          pipe5_bus_ready,
  output logic          pipe5_bus_start,
  output logic          pipe5_bus_end,
  output logic [4:0]    pipe5_bus_empty,
  output logic          pipe5_bus_error,
  output logic [255:0]  pipe6_bus_data,
  output logic          pipe6_bus_valid,
  input  logic          pipe6_bus_ready,
  output logic          pipe6_bus_start,
  output logic          pipe6_bus_end,
  output logic [4:0]    pipe6_bus_empty,
  output logic          pipe6_bus_error,
  output logic [255:0]  pipe7_bus_data,
  output logic          pipe7_bus_valid,
  input  logic          pipe7_bus_ready,
  output logic          pipe7_bus_start,
  output logic          pipe7_bus_end,
  output logic [4:0]    pipe7_bus_empty,
  output logic          pipe7_bus_error
);


  // fabric clock and reset, one release flop per unit
  localparam int RESET_REGS = 0;
  localparam int RESET_PASS = 1;
  localparam int RESET_SOURCE = 2;
  localparam int RESET_ALLOCATOR = 6;
  localparam int RESET_SESSION = 7;
  localparam int RESET_CROSSBAR = 8;
  localparam int RESET_UNITS = 9;

  logic                   clk;
  logic [RESET_UNITS-1:0] rst;
  logic [RESET_UNITS-1:0] rst_flop;

  // port outputs ahead of their reset gate
  logic          hreadyout;
  logic          tm_valid;

  // register file
  logic          src_enable;
  logic [15:0]   underrun_cycles;
  logic [7:0]    pipe_enable;
  logic [7:0]    grant_stop_next;
  logic [7:0]    rate_sel;
  logic [7:0]    rate_load;
  logic [7:0]    rate_now;
  logic [7:0]    drained;
  logic [7:0]    pipe_reset;
  logic [15:0]   line_idle;
  logic [7:0]    cnt_req;
  logic [1:0]    cnt_sel;
  logic [7:0]    cnt_ack;
  logic [255:0]  cnt_value;
  logic [255:0]  sess_template;
  logic [13:0]   sess_truncate_length;
  logic [5:0]    sess_header_length;
  logic          sess_valid;
  logic          sess_commit;
  logic          sess_commit_next;
  logic [5:0]    sess_commit_index;
  logic          sess_commit_done;
  logic [5:0]    sess_select;
  logic [31:0]   sess_entry;
  logic [3:0]    src_packet;
  logic [3:0]    src_session_drop;
  logic [3:0]    src_underrun;

  // source ports as arrays
  logic [511:0]  src_tdata;
  logic [63:0]   src_tkeep;
  logic [3:0]    src_tlast;
  logic [47:0]   src_tuser;
  logic [3:0]    src_tvalid;
  logic [3:0]    src_tready;

  // cell SRAMs
  logic [3:0]    cell_ce;
  logic [3:0]    cell_we;
  logic [31:0]   cell_addr;
  logic [511:0]  cell_wdata_even;
  logic [511:0]  cell_wdata_odd;
  logic [511:0]  cell_rdata_even;
  logic [511:0]  cell_rdata_odd;

  // requests and grants
  logic [31:0]   req;
  logic [63:0]   req_class;
  logic [31:0]   req_mirror;
  logic [191:0]  req_session;
  logic [3:0]    grant_valid;
  logic [11:0]   grant_pipe;
  logic [3:0]    grant_line;
  logic [3:0]    release_valid;
  logic [15:0]   release_line;
  logic          dispatch_valid;
  logic [5:0]    dispatch_session;
  logic [15:0]   line_held;

  // read streams
  logic [3:0]    read_valid;
  logic [15:0]   read_line;
  logic [3:0]    read_first;
  logic [3:0]    read_last;
  logic [3:0]    read_header;
  logic [3:0]    read_open;
  logic [15:0]   read_bytes;
  logic [7:0]    read_class;
  logic [3:0]    read_mirror;
  logic [3:0]    read_error;
  logic [511:0]  read_data;

  // session
  logic          session_valid;
  logic [127:0]  header_low;
  logic [127:0]  header_high;
  logic [5:0]    header_length;
  logic [13:0]   header_truncate;
  logic          sess_sram_ce;
  logic          sess_sram_we;
  logic [5:0]    sess_sram_addr;
  logic [255:0]  sess_sram_wdata;
  logic [255:0]  sess_sram_rdata;

  // lines and credits
  logic [15:0]   line_valid;
  logic [15:0]   line_first;
  logic [15:0]   line_last;
  logic [15:0]   line_header;
  logic [63:0]   line_bytes;
  logic [255:0]  line_meta;
  logic [2047:0] line_data;
  logic [31:0]   line_credit;
  logic [15:0]   credit_one;
  logic [15:0]   credit_two;

  // Select the fabric clock and synchronize its reset
  mmf_clk_mux u_clk_mux (
    .fab_clk   (fab_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk)
  );

  mmf_reset_tree #(
    .UNITS (RESET_UNITS)
  ) u_reset (
    .clk       (clk),
    .rst_n     (fab_rst_n),
    .scan_mode (scan_mode),
    .rst       (rst),
    .rst_flop  (rst_flop)
  );

  // Drop the handshake outputs as soon as the pin falls. Their registers reset only at the next edge, and a
  // transfer taken at that edge would be lost in logic that is already in reset.
  assign ahb_hreadyout = hreadyout & ~rst_flop[RESET_REGS];
  assign tm_out_valid = tm_valid & ~rst_flop[RESET_PASS];

  // Registers
  mmf_ahb_regs u_regs (
    .clk                  (clk),
    .rst                  (rst[RESET_REGS]),
    .hsel                 (ahb_hsel),
    .haddr                (ahb_haddr),
    .htrans               (ahb_htrans),
    .hwrite               (ahb_hwrite),
    .hsize                (ahb_hsize),
    .hwdata               (ahb_hwdata),
    .hready               (ahb_hready),
    .hreadyout            (hreadyout),
    .hresp                (ahb_hresp),
    .hrdata               (ahb_hrdata),
    .src_enable           (src_enable),
    .underrun_cycles      (underrun_cycles),
    .pipe_enable          (pipe_enable),
    .grant_stop           (),
    .grant_stop_next      (grant_stop_next),
    .rate_sel             (rate_sel),
    .rate_load            (rate_load),
    .rate_now             (rate_now),
    .drained              (drained),
    .pipe_reset           (pipe_reset),
    .line_idle            (line_idle),
    .cnt_req              (cnt_req),
    .cnt_sel              (cnt_sel),
    .cnt_ack              (cnt_ack),
    .cnt_value            (cnt_value),
    .sess_template        (sess_template),
    .sess_truncate_length (sess_truncate_length),
    .sess_header_length   (sess_header_length),
    .sess_valid           (sess_valid),
    .sess_commit          (sess_commit),
    .sess_commit_next     (sess_commit_next),
    .sess_commit_index    (sess_commit_index),
    .sess_commit_done     (sess_commit_done),
    .sess_select          (sess_select),
    .sess_entry           (sess_entry),
    .src_packet           (src_packet),
    .src_session_drop     (src_session_drop),
    .src_underrun         (src_underrun)
  );

  // Pass-through register
  mmf_passthrough u_passthrough (
    .clk       (clk),
    .rst       (rst[RESET_PASS]),
    .scan_en   (scan_en),
    .in_data   (tm_in_data),
    .in_valid  (tm_in_valid),
    .out_data  (tm_out_data),
    .out_valid (tm_valid)
  );

  // Gather the source ports
  assign src_tdata[127:0] = src0_tdata;
  assign src_tkeep[15:0] = src0_tkeep;
  assign src_tlast[0] = src0_tlast;
  assign src_tuser[11:0] = src0_tuser;
  assign src_tvalid[0] = src0_tvalid;
  assign src0_tready = src_tready[0] & ~rst_flop[RESET_SOURCE + 0];
  assign src_tdata[255:128] = src1_tdata;
  assign src_tkeep[31:16] = src1_tkeep;
  assign src_tlast[1] = src1_tlast;
  assign src_tuser[23:12] = src1_tuser;
  assign src_tvalid[1] = src1_tvalid;
  assign src1_tready = src_tready[1] & ~rst_flop[RESET_SOURCE + 1];
  assign src_tdata[383:256] = src2_tdata;
  assign src_tkeep[47:32] = src2_tkeep;
  assign src_tlast[2] = src2_tlast;
  assign src_tuser[35:24] = src2_tuser;
  assign src_tvalid[2] = src2_tvalid;
  assign src2_tready = src_tready[2] & ~rst_flop[RESET_SOURCE + 2];
  assign src_tdata[511:384] = src3_tdata;
  assign src_tkeep[63:48] = src3_tkeep;
  assign src_tlast[3] = src3_tlast;
  assign src_tuser[47:36] = src3_tuser;
  assign src_tvalid[3] = src3_tvalid;
  assign src3_tready = src_tready[3] & ~rst_flop[RESET_SOURCE + 3];

  // Source adapters and their SRAM pairs
  for (genvar s = 0; s < 4; s++) begin : g_source
    mmf_src_adapter u_adapter (
      .clk                (clk),
      .rst                (rst[RESET_SOURCE + s]),
      .scan_en            (scan_en),
      .tdata              (src_tdata[128*s +: 128]),
      .tkeep              (src_tkeep[16*s +: 16]),
      .tlast              (src_tlast[s]),
      .tuser              (src_tuser[12*s +: 12]),
      .tvalid             (src_tvalid[s]),
      .tready             (src_tready[s]),
      .src_enable         (src_enable),
      .underrun_cycles    (underrun_cycles),
      .sram_ce            (cell_ce[s]),
      .sram_we            (cell_we[s]),
      .sram_addr          (cell_addr[8*s +: 8]),
      .sram_wdata_even    (cell_wdata_even[128*s +: 128]),
      .sram_wdata_odd     (cell_wdata_odd[128*s +: 128]),
      .sram_rdata_even    (cell_rdata_even[128*s +: 128]),
      .sram_rdata_odd     (cell_rdata_odd[128*s +: 128]),
      .req                (req[8*s +: 8]),
      .req_class          (req_class[16*s +: 16]),
      .req_mirror         (req_mirror[8*s +: 8]),
      .req_session        (req_session[48*s +: 48]),
      .grant_valid        (grant_valid[s]),
      .grant_pipe         (grant_pipe[3*s +: 3]),
      .grant_line         (grant_line[s]),
      .credit_one         (credit_one),
      .credit_two         (credit_two),
      .session_valid      (session_valid),
      .out_valid          (read_valid[s]),
      .out_line           (read_line[4*s +: 4]),
      .out_first          (read_first[s]),
      .out_last           (read_last[s]),
      .out_header         (read_header[s]),
      .out_open           (read_open[s]),
      .out_bytes          (read_bytes[4*s +: 4]),
      .out_class          (read_class[2*s +: 2]),
      .out_mirror         (read_mirror[s]),
      .out_error          (read_error[s]),
      .out_data           (read_data[128*s +: 128]),
      .release_valid      (release_valid[s]),
      .release_line       (release_line[4*s +: 4]),
      .packet_event       (src_packet[s]),
      .session_drop_event (src_session_drop[s]),
      .underrun_event     (src_underrun[s])
    );

    mmf_sram_256x128 u_sram_even (
      .clk   (clk),
      .ce    (cell_ce[s]),
      .we    (cell_we[s]),
      .addr  (cell_addr[8*s +: 8]),
      .wdata (cell_wdata_even[128*s +: 128]),
      .rdata (cell_rdata_even[128*s +: 128])
    );

    mmf_sram_256x128 u_sram_odd (
      .clk   (clk),
      .ce    (cell_ce[s]),
      .we    (cell_we[s]),
      .addr  (cell_addr[8*s +: 8]),
      .wdata (cell_wdata_odd[128*s +: 128]),
      .rdata (cell_rdata_odd[128*s +: 128])
    );
  end

  // Allocator, on the register file's next-state flags
  mmf_allocator u_allocator (
    .clk               (clk),
    .rst               (rst[RESET_ALLOCATOR]),
    .req               (req),
    .req_class         (req_class),
    .req_mirror        (req_mirror),
    .req_session       (req_session),
    .grant_stop_next   (grant_stop_next),
    .mirror_block_next (sess_commit_next),
    .credit_one        (credit_one),
    .release_valid     (release_valid),
    .release_line      (release_line),
    .grant_valid       (grant_valid),
    .grant_pipe        (grant_pipe),
    .grant_line        (grant_line),
    .dispatch_valid    (dispatch_valid),
    .dispatch_session  (dispatch_session),
    .line_held         (line_held)
  );

  // Session templates
  mmf_session u_session (
    .clk                 (clk),
    .rst                 (rst[RESET_SESSION]),
    .scan_en             (scan_en),
    .stage_template      (sess_template),
    .stage_truncate      (sess_truncate_length),
    .stage_header_length (sess_header_length),
    .stage_valid         (sess_valid),
    .commit              (sess_commit),
    .commit_index        (sess_commit_index),
    .commit_done         (sess_commit_done),
    .select              (sess_select),
    .entry               (sess_entry),
    .dispatch_valid      (dispatch_valid),
    .dispatch_session    (dispatch_session),
    .session_valid       (session_valid),
    .header_low          (header_low),
    .header_high         (header_high),
    .header_length       (header_length),
    .header_truncate     (header_truncate),
    .sram_ce             (sess_sram_ce),
    .sram_we             (sess_sram_we),
    .sram_addr           (sess_sram_addr),
    .sram_wdata          (sess_sram_wdata),
    .sram_rdata          (sess_sram_rdata)
  );

  mmf_sram_64x256 u_sess_sram (
    .clk   (clk),
    .ce    (sess_sram_ce),
    .we    (sess_sram_we),
    .addr  (sess_sram_addr),
    .wdata (sess_sram_wdata),
    .rdata (sess_sram_rdata)
  );

  // Crossbar
  mmf_crossbar u_crossbar (
    .clk             (clk),
    .rst             (rst[RESET_CROSSBAR]),
    .in_valid        (read_valid),
    .in_line         (read_line),
    .in_first        (read_first),
    .in_last         (read_last),
    .in_header       (read_header),
    .in_open         (read_open),
    .in_bytes        (read_bytes),
    .in_class        (read_class),
    .in_mirror       (read_mirror),
    .in_error        (read_error),
    .in_data         (read_data),
    .header_low      (header_low),
    .header_high     (header_high),
    .header_length   (header_length),
    .header_truncate (header_truncate),
    .line_valid      (line_valid),
    .line_first      (line_first),
    .line_last       (line_last),
    .line_header     (line_header),
    .line_bytes      (line_bytes),
    .line_meta       (line_meta),
    .line_data       (line_data),
    .line_credit     (line_credit),
    .credit_one      (credit_one),
    .credit_two      (credit_two),
    .line_held       (line_held),
    .line_idle       (line_idle)
  );

  // The flow stitches the top's own chains, so their outputs are low here
  assign scan_out[mmf_pkg::TOP_SCAN_CHAINS-1:0] = '0;

  // Pipe partitions
  mmf_pipe u_pipe0 (
    .fab_clk        (clk),
    .fab_rst_n      (fab_rst_n),
    .line0_valid    (line_valid[0]),
    .line0_first    (line_first[0]),
    .line0_last     (line_last[0]),
    .line0_header   (line_header[0]),
    .line0_bytes    (line_bytes[3:0]),
    .line0_meta     (line_meta[15:0]),
    .line0_data     (line_data[127:0]),
    .line0_credit   (line_credit[1:0]),
    .line1_valid    (line_valid[1]),
    .line1_first    (line_first[1]),
    .line1_last     (line_last[1]),
    .line1_header   (line_header[1]),
    .line1_bytes    (line_bytes[7:4]),
    .line1_meta     (line_meta[31:16]),
    .line1_data     (line_data[255:128]),
    .line1_credit   (line_credit[3:2]),
    .ctl_enable     (pipe_enable[0]),
    .ctl_rate_sel   (rate_sel[0]),
    .ctl_rate_load  (rate_load[0]),
    .ctl_rate_now   (rate_now[0]),
    .ctl_drained    (drained[0]),
    .ctl_pipe_reset (pipe_reset[0]),
    .cnt_req        (cnt_req[0]),
    .cnt_sel        (cnt_sel),
    .cnt_ack        (cnt_ack[0]),
    .cnt_value      (cnt_value[31:0]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[14:10]),
    .scan_out       (scan_out[14:10]),
    .pipe_clk_fast  (pipe0_clk_fast),
    .pipe_clk_slow  (pipe0_clk_slow),
    .pipe_rst_n     (pipe0_rst_n),
    .pipe_clk_out   (pipe0_clk_out),
    .bus_data       (pipe0_bus_data),
    .bus_valid      (pipe0_bus_valid),
    .bus_ready      (pipe0_bus_ready),
    .bus_start      (pipe0_bus_start),
    .bus_end        (pipe0_bus_end),
    .bus_empty      (pipe0_bus_empty),
    .bus_error      (pipe0_bus_error)
  );

  mmf_pipe u_pipe1 (
    .fab_clk        (clk),
    .fab_rst_n      (fab_rst_n),
    .line0_valid    (line_valid[2]),
    .line0_first    (line_first[2]),
    .line0_last     (line_last[2]),
    .line0_header   (line_header[2]),
    .line0_bytes    (line_bytes[11:8]),
    .line0_meta     (line_meta[47:32]),
    .line0_data     (line_data[383:256]),
    .line0_credit   (line_credit[5:4]),
    .line1_valid    (line_valid[3]),
    .line1_first    (line_first[3]),
    .line1_last     (line_last[3]),
    .line1_header   (line_header[3]),
    .line1_bytes    (line_bytes[15:12]),
    .line1_meta     (line_meta[63:48]),
    .line1_data     (line_data[511:384]),
    .line1_credit   (line_credit[7:6]),
    .ctl_enable     (pipe_enable[1]),
    .ctl_rate_sel   (rate_sel[1]),
    .ctl_rate_load  (rate_load[1]),
    .ctl_rate_now   (rate_now[1]),
    .ctl_drained    (drained[1]),
    .ctl_pipe_reset (pipe_reset[1]),
    .cnt_req        (cnt_req[1]),
    .cnt_sel        (cnt_sel),
    .cnt_ack        (cnt_ack[1]),
    .cnt_value      (cnt_value[63:32]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:15]),
    .scan_out       (scan_out[19:15]),
    .pipe_clk_fast  (pipe1_clk_fast),
    .pipe_clk_slow  (pipe1_clk_slow),
    .pipe_rst_n     (pipe1_rst_n),
    .pipe_clk_out   (pipe1_clk_out),
    .bus_data       (pipe1_bus_data),
    .bus_valid      (pipe1_bus_valid),
    .bus_ready      (pipe1_bus_ready),
    .bus_start      (pipe1_bus_start),
    .bus_end        (pipe1_bus_end),
    .bus_empty      (pipe1_bus_empty),
    .bus_error      (pipe1_bus_error)
  );

  mmf_pipe u_pipe2 (
    .fab_clk        (clk),
    .fab_rst_n      (fab_rst_n),
    .line0_valid    (line_valid[4]),
    .line0_first    (line_first[4]),
    .line0_last     (line_last[4]),
    .line0_header   (line_header[4]),
    .line0_bytes    (line_bytes[19:16]),
    .line0_meta     (line_meta[79:64]),
    .line0_data     (line_data[639:512]),
    .line0_credit   (line_credit[9:8]),
    .line1_valid    (line_valid[5]),
    .line1_first    (line_first[5]),
    .line1_last     (line_last[5]),
    .line1_header   (line_header[5]),
    .line1_bytes    (line_bytes[23:20]),
    .line1_meta     (line_meta[95:80]),
    .line1_data     (line_data[767:640]),
    .line1_credit   (line_credit[11:10]),
    .ctl_enable     (pipe_enable[2]),
    .ctl_rate_sel   (rate_sel[2]),
    .ctl_rate_load  (rate_load[2]),
    .ctl_rate_now   (rate_now[2]),
    .ctl_drained    (drained[2]),
    .ctl_pipe_reset (pipe_reset[2]),
    .cnt_req        (cnt_req[2]),
    .cnt_sel        (cnt_sel),
    .cnt_ack        (cnt_ack[2]),
    .cnt_value      (cnt_value[95:64]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[24:20]),
    .scan_out       (scan_out[24:20]),
    .pipe_clk_fast  (pipe2_clk_fast),
    .pipe_clk_slow  (pipe2_clk_slow),
    .pipe_rst_n     (pipe2_rst_n),
    .pipe_clk_out   (pipe2_clk_out),
    .bus_data       (pipe2_bus_data),
    .bus_valid      (pipe2_bus_valid),
    .bus_ready      (pipe2_bus_ready),
    .bus_start      (pipe2_bus_start),
    .bus_end        (pipe2_bus_end),
    .bus_empty      (pipe2_bus_empty),
    .bus_error      (pipe2_bus_error)
  );

  mmf_pipe u_pipe3 (
    .fab_clk        (clk),
    .fab_rst_n      (fab_rst_n),
    .line0_valid    (line_valid[6]),
    .line0_first    (line_first[6]),
    .line0_last     (line_last[6]),
    .line0_header   (line_header[6]),
    .line0_bytes    (line_bytes[27:24]),
    .line0_meta     (line_meta[111:96]),
    .line0_data     (line_data[895:768]),
    .line0_credit   (line_credit[13:12]),
    .line1_valid    (line_valid[7]),
    .line1_first    (line_first[7]),
    .line1_last     (line_last[7]),
    .line1_header   (line_header[7]),
    .line1_bytes    (line_bytes[31:28]),
    .line1_meta     (line_meta[127:112]),
    .line1_data     (line_data[1023:896]),
    .line1_credit   (line_credit[15:14]),
    .ctl_enable     (pipe_enable[3]),
    .ctl_rate_sel   (rate_sel[3]),
    .ctl_rate_load  (rate_load[3]),
    .ctl_rate_now   (rate_now[3]),
    .ctl_drained    (drained[3]),
    .ctl_pipe_reset (pipe_reset[3]),
    .cnt_req        (cnt_req[3]),
    .cnt_sel        (cnt_sel),
    .cnt_ack        (cnt_ack[3]),
    .cnt_value      (cnt_value[127:96]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[29:25]),
    .scan_out       (scan_out[29:25]),
    .pipe_clk_fast  (pipe3_clk_fast),
    .pipe_clk_slow  (pipe3_clk_slow),
    .pipe_rst_n     (pipe3_rst_n),
    .pipe_clk_out   (pipe3_clk_out),
    .bus_data       (pipe3_bus_data),
    .bus_valid      (pipe3_bus_valid),
    .bus_ready      (pipe3_bus_ready),
    .bus_start      (pipe3_bus_start),
    .bus_end        (pipe3_bus_end),
    .bus_empty      (pipe3_bus_empty),
    .bus_error      (pipe3_bus_error)
  );

  mmf_pipe u_pipe4 (
    .fab_clk        (clk),
    .fab_rst_n      (fab_rst_n),
    .line0_valid    (line_valid[8]),
    .line0_first    (line_first[8]),
    .line0_last     (line_last[8]),
    .line0_header   (line_header[8]),
    .line0_bytes    (line_bytes[35:32]),
    .line0_meta     (line_meta[143:128]),
    .line0_data     (line_data[1151:1024]),
    .line0_credit   (line_credit[17:16]),
    .line1_valid    (line_valid[9]),
    .line1_first    (line_first[9]),
    .line1_last     (line_last[9]),
    .line1_header   (line_header[9]),
    .line1_bytes    (line_bytes[39:36]),
    .line1_meta     (line_meta[159:144]),
    .line1_data     (line_data[1279:1152]),
    .line1_credit   (line_credit[19:18]),
    .ctl_enable     (pipe_enable[4]),
    .ctl_rate_sel   (rate_sel[4]),
    .ctl_rate_load  (rate_load[4]),
    .ctl_rate_now   (rate_now[4]),
    .ctl_drained    (drained[4]),
    .ctl_pipe_reset (pipe_reset[4]),
    .cnt_req        (cnt_req[4]),
    .cnt_sel        (cnt_sel),
    .cnt_ack        (cnt_ack[4]),
    .cnt_value      (cnt_value[159:128]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[34:30]),
    .scan_out       (scan_out[34:30]),
    .pipe_clk_fast  (pipe4_clk_fast),
    .pipe_clk_slow  (pipe4_clk_slow),
    .pipe_rst_n     (pipe4_rst_n),
    .pipe_clk_out   (pipe4_clk_out),
    .bus_data       (pipe4_bus_data),
    .bus_valid      (pipe4_bus_valid),
    .bus_ready      (pipe4_bus_ready),
    .bus_start      (pipe4_bus_start),
    .bus_end        (pipe4_bus_end),
    .bus_empty      (pipe4_bus_empty),
    .bus_error      (pipe4_bus_error)
  );

  mmf_pipe u_pipe5 (
    .fab_clk        (clk),
    .fab_rst_n      (fab_rst_n),
    .line0_valid    (line_valid[10]),
    .line0_first    (line_first[10]),
    .line0_last     (line_last[10]),
    .line0_header   (line_header[10]),
    .line0_bytes    (line_bytes[43:40]),
    .line0_meta     (line_meta[175:160]),
    .line0_data     (line_data[1407:1280]),
    .line0_credit   (line_credit[21:20]),
    .line1_valid    (line_valid[11]),
    .line1_first    (line_first[11]),
    .line1_last     (line_last[11]),
    .line1_header   (line_header[11]),
    .line1_bytes    (line_bytes[47:44]),
    .line1_meta     (line_meta[191:176]),
    .line1_data     (line_data[1535:1408]),
    .line1_credit   (line_credit[23:22]),
    .ctl_enable     (pipe_enable[5]),
    .ctl_rate_sel   (rate_sel[5]),
    .ctl_rate_load  (rate_load[5]),
    .ctl_rate_now   (rate_now[5]),
    .ctl_drained    (drained[5]),
    .ctl_pipe_reset (pipe_reset[5]),
    .cnt_req        (cnt_req[5]),
    .cnt_sel        (cnt_sel),
    .cnt_ack        (cnt_ack[5]),
    .cnt_value      (cnt_value[191:160]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[39:35]),
    .scan_out       (scan_out[39:35]),
    .pipe_clk_fast  (pipe5_clk_fast),
    .pipe_clk_slow  (pipe5_clk_slow),
    .pipe_rst_n     (pipe5_rst_n),
    .pipe_clk_out   (pipe5_clk_out),
    .bus_data       (pipe5_bus_data),
    .bus_valid      (pipe5_bus_valid),
    .bus_ready      (pipe5_bus_ready),
    .bus_start      (pipe5_bus_start),
    .bus_end        (pipe5_bus_end),
    .bus_empty      (pipe5_bus_empty),
    .bus_error      (pipe5_bus_error)
  );

  mmf_pipe u_pipe6 (
    .fab_clk        (clk),
    .fab_rst_n      (fab_rst_n),
    .line0_valid    (line_valid[12]),
    .line0_first    (line_first[12]),
    .line0_last     (line_last[12]),
    .line0_header   (line_header[12]),
    .line0_bytes    (line_bytes[51:48]),
    .line0_meta     (line_meta[207:192]),
    .line0_data     (line_data[1663:1536]),
    .line0_credit   (line_credit[25:24]),
    .line1_valid    (line_valid[13]),
    .line1_first    (line_first[13]),
    .line1_last     (line_last[13]),
    .line1_header   (line_header[13]),
    .line1_bytes    (line_bytes[55:52]),
    .line1_meta     (line_meta[223:208]),
    .line1_data     (line_data[1791:1664]),
    .line1_credit   (line_credit[27:26]),
    .ctl_enable     (pipe_enable[6]),
    .ctl_rate_sel   (rate_sel[6]),
    .ctl_rate_load  (rate_load[6]),
    .ctl_rate_now   (rate_now[6]),
    .ctl_drained    (drained[6]),
    .ctl_pipe_reset (pipe_reset[6]),
    .cnt_req        (cnt_req[6]),
    .cnt_sel        (cnt_sel),
    .cnt_ack        (cnt_ack[6]),
    .cnt_value      (cnt_value[223:192]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[44:40]),
    .scan_out       (scan_out[44:40]),
    .pipe_clk_fast  (pipe6_clk_fast),
    .pipe_clk_slow  (pipe6_clk_slow),
    .pipe_rst_n     (pipe6_rst_n),
    .pipe_clk_out   (pipe6_clk_out),
    .bus_data       (pipe6_bus_data),
    .bus_valid      (pipe6_bus_valid),
    .bus_ready      (pipe6_bus_ready),
    .bus_start      (pipe6_bus_start),
    .bus_end        (pipe6_bus_end),
    .bus_empty      (pipe6_bus_empty),
    .bus_error      (pipe6_bus_error)
  );

  mmf_pipe u_pipe7 (
    .fab_clk        (clk),
    .fab_rst_n      (fab_rst_n),
    .line0_valid    (line_valid[14]),
    .line0_first    (line_first[14]),
    .line0_last     (line_last[14]),
    .line0_header   (line_header[14]),
    .line0_bytes    (line_bytes[59:56]),
    .line0_meta     (line_meta[239:224]),
    .line0_data     (line_data[1919:1792]),
    .line0_credit   (line_credit[29:28]),
    .line1_valid    (line_valid[15]),
    .line1_first    (line_first[15]),
    .line1_last     (line_last[15]),
    .line1_header   (line_header[15]),
    .line1_bytes    (line_bytes[63:60]),
    .line1_meta     (line_meta[255:240]),
    .line1_data     (line_data[2047:1920]),
    .line1_credit   (line_credit[31:30]),
    .ctl_enable     (pipe_enable[7]),
    .ctl_rate_sel   (rate_sel[7]),
    .ctl_rate_load  (rate_load[7]),
    .ctl_rate_now   (rate_now[7]),
    .ctl_drained    (drained[7]),
    .ctl_pipe_reset (pipe_reset[7]),
    .cnt_req        (cnt_req[7]),
    .cnt_sel        (cnt_sel),
    .cnt_ack        (cnt_ack[7]),
    .cnt_value      (cnt_value[255:224]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[49:45]),
    .scan_out       (scan_out[49:45]),
    .pipe_clk_fast  (pipe7_clk_fast),
    .pipe_clk_slow  (pipe7_clk_slow),
    .pipe_rst_n     (pipe7_rst_n),
    .pipe_clk_out   (pipe7_clk_out),
    .bus_data       (pipe7_bus_data),
    .bus_valid      (pipe7_bus_valid),
    .bus_ready      (pipe7_bus_ready),
    .bus_start      (pipe7_bus_start),
    .bus_end        (pipe7_bus_end),
    .bus_empty      (pipe7_bus_empty),
    .bus_error      (pipe7_bus_error)
  );

endmodule
