// Clock-crossing FIFO unit bench

`timescale 1ps / 1fs

module tb_mmf_cdc_fifo;

  parameter int DEPTH = 8;
  localparam int LANE_BITS [2] = '{16, 16};

  real write_half = 500.0;
  real read_half = 500.0;

  // Drive the pins from test code this long after a clock edge. Verilator runs a nonblocking assignment in an
  // initial block as a blocking one, so the FIFO could take the new value at that same edge.
  real drive_delay = 0.001;

  logic write_clk = 1'b0;
  logic read_clk = 1'b0;

  always #(write_half) write_clk = !write_clk;
  always #(read_half) read_clk = !read_clk;

  logic        write_rst_n = 1'b0;
  logic        read_rst_n = 1'b0;
  logic        write_clear = 1'b0;
  logic [1:0]  write_lane = '0;
  logic [31:0] write_data = '0;
  logic        write_advance = 1'b0;
  logic        write_open = 1'b0;
  logic [1:0]  write_freed;
  logic        write_released;
  logic        write_read_zero;
  logic        read_clear = 1'b0;
  logic        read_advance;
  logic        read_available;
  logic [31:0] read_data;
  logic        read_write_zero;

  mmf_cdc_fifo #(
    .WIDTH      (32),
    .DEPTH      (DEPTH),
    .LANES      (2),
    .LANE_WIDTH (LANE_BITS),
    .GATED      (1'b1),
    .READ_BACK  (1'b1)
  ) dut (
    .write_clk       (write_clk),
    .write_rst_n     (write_rst_n),
    .scan_en         (1'b0),
    .write_clear     (write_clear),
    .write_lane      (write_lane),
    .write_data      (write_data),
    .write_advance   (write_advance),
    .write_open      (write_open),
    .write_drain     (1'b0),
    .write_freed     (write_freed),
    .write_released  (write_released),
    .write_read_zero (write_read_zero),
    .read_clk        (read_clk),
    .read_rst_n      (read_rst_n),
    .read_clear      (read_clear),
    .read_advance    (read_advance),
    .read_available  (read_available),
    .read_data       (read_data),
    .read_write_zero (read_write_zero)
  );

  int errors = 0;
  int credits = DEPTH;
  int written = 0;
  int read_count = 0;
  int write_percent = 90;
  int read_percent = 90;
  int bad = 0;
  int unsigned seed = 1;
  bit reading = 1'b0;

  `include "tests/unit/pipe/verdict.svh"

  // Write a counting sequence while credits last, each half in its own lane
  always @(posedge write_clk) begin
    credits = credits + int'(write_freed);
    if (credits > DEPTH) begin
      $display("ERROR %0d credits with a depth of %0d", credits, DEPTH);
      errors++;
    end
    write_lane <= '0;
    write_advance <= 1'b0;
    if (write_open && written < 20000 && credits > 0 && $urandom_range(99) < write_percent) begin
      credits = credits - 1;
      write_data <= 32'(written * 7 + 3);
      write_lane <= 2'b11;
      write_advance <= 1'b1;
      written++;
    end
  end

  // Read whenever an entry is there and check the sequence
  assign read_advance = reading && read_available && ($urandom_range(99) < read_percent);

  always @(posedge read_clk) begin
    if (read_advance) begin
      if (read_data != 32'(read_count * 7 + 3)) begin
        $display("ERROR entry %0d reads %0d", read_count, read_data);
        errors++;
      end
      read_count++;
    end
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("bad=%d", bad));
    void'($urandom(seed));
    if ($test$plusargs("slow_read")) begin
      read_half = 666.65;
    end
    if ($test$plusargs("fast_read")) begin
      read_half = 499.9;
    end
    $display("DEPTH %0d, seed %0d, read clock half period %0.2f ps", DEPTH, seed, read_half);

    // Clear both sides, then open the write side
    repeat (3) @(posedge write_clk);
    write_rst_n <= #(drive_delay) 1'b1;
    read_rst_n <= #(drive_delay) 1'b1;
    write_clear <= #(drive_delay) 1'b1;
    @(posedge read_clk);
    read_clear <= #(drive_delay) 1'b1;
    @(posedge read_clk);
    read_clear <= #(drive_delay) 1'b0;
    @(posedge write_clk);
    write_clear <= #(drive_delay) 1'b0;
    repeat (4) @(posedge write_clk);
    write_open <= #(drive_delay) 1'b1;
    reading <= #(drive_delay) 1'b1;

    // Move a pointer by two codes at once when asked, as a double read would
    if (bad != 0) begin
      repeat (200) @(posedge write_clk);
      @(negedge write_clk);
      force dut.write_gray = dut.write_gray ^ 4'b0011;
      @(negedge write_clk);
      release dut.write_gray;
    end

    // Vary the rates over the run
    repeat (4000) @(posedge write_clk);
    read_percent = 50;
    repeat (4000) @(posedge write_clk);
    read_percent = 100;
    write_percent = 100;
    repeat (8000) @(posedge write_clk);
    write_percent = 30;
    wait (written == 20000 || $time > 200000000);
    repeat (200) @(posedge write_clk);
    if (read_count != written || credits != DEPTH) begin
      $display("ERROR %0d written, %0d read, %0d credits back", written, read_count, credits);
      errors++;
    end
    $display("%0d entries through the FIFO", read_count);
    finish_test();
  end

endmodule
