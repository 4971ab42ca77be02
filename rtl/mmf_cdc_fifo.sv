// Clock-crossing FIFO

module mmf_cdc_fifo #(
  parameter int WIDTH = 2,
  parameter int DEPTH = 8,
  parameter int LANES = 1,
  parameter int LANE_WIDTH [LANES] = '{WIDTH},
  parameter bit GATED = 1'b0,
  parameter bit READ_BACK = 1'b1
) (
  // write side
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             scan_en,
  input  logic             write_clear,
  input  logic [LANES-1:0] write_lane,
  input  logic [WIDTH-1:0] write_data,
  input  logic             write_advance,
  input  logic             write_open,
  input  logic             write_drain,
  output logic [1:0]       write_freed,
  output logic             write_released,
  output logic             write_read_zero,

  // read side
  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_clear,
  input  logic             read_advance,
  output logic             read_available,
  output logic [WIDTH-1:0] read_data,
  output logic             read_write_zero
);

  localparam int SLOT_BITS = $clog2(DEPTH);
  localparam int POINTER_BITS = $clog2(2 * DEPTH);
  localparam int OFFSET = 2 ** (POINTER_BITS - 1) - DEPTH;

  typedef logic [POINTER_BITS-1:0] pointer_t;
  typedef logic [POINTER_BITS:0] wide_t;

  // Pointers run over 2 x DEPTH positions. Position p has the reflected Gray code of p + OFFSET, a window
  // centred in the code space, so the last and first codes also differ in one bit for any DEPTH.
  function automatic pointer_t position_code(input wide_t position);
    pointer_t shifted;
    shifted = pointer_t'(position + wide_t'(OFFSET));
    return shifted ^ (shifted >> 1);
  endfunction

  function automatic pointer_t slot_code(input logic wrap, input logic [SLOT_BITS-1:0] slot);
    return position_code(wide_t'(slot) + (wrap ? wide_t'(DEPTH) : '0));
  endfunction

  function automatic wide_t code_position(input pointer_t code);
    pointer_t binary;
    binary[POINTER_BITS-1] = code[POINTER_BITS-1];
    for (int bit_index = POINTER_BITS - 2; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index + 1] ^ code[bit_index];
    end
    return wide_t'(binary) - wide_t'(OFFSET);
  endfunction

  function automatic pointer_t code_step(input pointer_t code, input logic [1:0] steps);
    wide_t position;
    position = code_position(code) + wide_t'(steps);
    if (position >= wide_t'(2 * DEPTH)) begin
      position = position - wide_t'(2 * DEPTH);
    end
    return position_code(position);
  endfunction

  function automatic int lane_lsb(input int lane);
    int sum;
    sum = 0;
    for (int index = 0; index < lane; index++) begin
      sum = sum + LANE_WIDTH[index];
    end
    return sum;
  endfunction

  localparam pointer_t GRAY_ZERO = position_code('0);

  logic                 write_wrap;
  logic [SLOT_BITS-1:0] write_slot;
  pointer_t             write_gray;
  pointer_t             write_gray_view;
  logic                 read_wrap;
  logic [SLOT_BITS-1:0] read_slot;
  pointer_t             read_gray;

  // Advance the write pointer
  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_wrap <= 1'b0;
      write_slot <= '0;
      write_gray <= GRAY_ZERO;
    end else if (write_advance) begin
      if (write_slot == SLOT_BITS'(DEPTH - 1)) begin
        write_slot <= '0;
        write_wrap <= !write_wrap;
        write_gray <= slot_code(!write_wrap, '0);
      end else begin
        write_slot <= write_slot + 1'b1;
        write_gray <= slot_code(write_wrap, write_slot + 1'b1);
      end
    end
  end

  // Store the lanes in flops
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int LSB = lane_lsb(lane);
    localparam int BITS = LANE_WIDTH[lane];

    logic [BITS-1:0] slots [DEPTH];

    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
      logic            enable;
      logic [BITS-1:0] value;

      assign enable = write_lane[lane] && (write_slot == SLOT_BITS'(entry));
      assign slots[entry] = value;

      if (GATED) begin : g_gated
        logic gated_clk;

        mmf_clock_gate u_gate (
          .clk         (write_clk),
          .enable      (enable),
          .test_enable (scan_en),
          .gclk        (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
          value <= write_data[LSB +: BITS];
        end
      end else begin : g_plain
        always_ff @(posedge write_clk) begin
          if (enable) begin
            value <= write_data[LSB +: BITS];
          end
        end
      end
    end

    assign read_data[LSB +: BITS] = slots[read_slot];
  end

  // Synchronize the write pointer
  mmf_sync #(
    .WIDTH       (POINTER_BITS),
    .RESET_VALUE (GRAY_ZERO)
  ) u_write_sync (
    .clk (read_clk),
    .rst (!read_rst_n),
    .d   (write_gray),
    .q   (write_gray_view)
  );

  assign read_available = write_gray_view != read_gray;
  assign read_write_zero = write_gray_view == GRAY_ZERO;

  // Advance the read pointer
  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_wrap <= 1'b0;
      read_slot <= '0;
      read_gray <= GRAY_ZERO;
    end else if (read_advance) begin
      if (read_slot == SLOT_BITS'(DEPTH - 1)) begin
        read_slot <= '0;
        read_wrap <= !read_wrap;
        read_gray <= slot_code(!read_wrap, '0);
      end else begin
        read_slot <= read_slot + 1'b1;
        read_gray <= slot_code(read_wrap, read_slot + 1'b1);
      end
    end
  end

  if (READ_BACK) begin : g_read_back
    pointer_t read_gray_view;
    pointer_t released;
    pointer_t released_next;
    pointer_t released_after;

    // Synchronize the read pointer
    mmf_sync #(
      .WIDTH       (POINTER_BITS),
      .RESET_VALUE (GRAY_ZERO)
    ) u_read_sync (
      .clk (write_clk),
      .rst (!write_rst_n),
      .d   (read_gray),
      .q   (read_gray_view)
    );

    // Count the entries freed in this cycle
    always_comb begin
      if (write_open) begin
        if (read_gray_view == released) begin
          write_freed = 2'd0;
        end else if (read_gray_view == released_next) begin
          write_freed = 2'd1;
        end else begin
          write_freed = 2'd2;
        end
      end else if (write_drain) begin
        write_freed = {1'b0, released != write_gray};
      end else begin
        write_freed = 2'd0;
      end
    end

    // Follow the read pointer while open, and step through the unread entries while draining. The next two
    // codes are kept in registers so that the freed count needs only equality compares.
    always_ff @(posedge write_clk) begin
      if (write_clear) begin
        released <= GRAY_ZERO;
        released_next <= code_step(GRAY_ZERO, 2'd1);
        released_after <= code_step(GRAY_ZERO, 2'd2);
      end else if (write_open) begin
        released <= read_gray_view;
        released_next <= code_step(read_gray_view, 2'd1);
        released_after <= code_step(read_gray_view, 2'd2);
      end else if (write_drain && released != write_gray) begin
        released <= released_next;
        released_next <= released_after;
        released_after <= code_step(released_after, 2'd1);
      end
    end

    assign write_released = released == write_gray;
    assign write_read_zero = read_gray_view == GRAY_ZERO;

    // Check that the view moves forward by at most two codes per write clock, as the clock ratios allow
    assert property (@(posedge write_clk) disable iff (!write_rst_n)
      write_open |-> read_gray_view == released || read_gray_view == released_next
                     || read_gray_view == released_after)
      else $error("mmf_cdc_fifo: read pointer view jumped");
  end else begin : g_no_read_back
    assign write_freed = 2'd0;
    assign write_released = 1'b1;
    assign write_read_zero = 1'b1;
  end

  // Check that each pointer entering a synchronizer changes at most one bit per clock, except where the link
  // clears it with the other side stopped
  assert property (@(posedge write_clk) disable iff (!write_rst_n)
    !write_clear && !$past(write_clear) && !$past(write_clear, 2)
    |-> $countones(write_gray ^ $past(write_gray)) <= 1)
    else $error("mmf_cdc_fifo: write pointer changed more than one bit");

  assert property (@(posedge read_clk) disable iff (!read_rst_n)
    !read_clear && !$past(read_clear) && !$past(read_clear, 2)
    |-> $countones(read_gray ^ $past(read_gray)) <= 1)
    else $error("mmf_cdc_fifo: read pointer changed more than one bit");

  // Check that the synchronized write pointer moves forward by at most two codes, or to zero after a clear
  assert property (@(posedge read_clk) disable iff (!read_rst_n)
    $past(read_rst_n) && $past(read_rst_n, 2) && $past(read_rst_n, 3)
    |-> write_gray_view == $past(write_gray_view) || write_gray_view == GRAY_ZERO
        || write_gray_view == code_step($past(write_gray_view), 2'd1)
        || write_gray_view == code_step($past(write_gray_view), 2'd2))
    else $error("mmf_cdc_fifo: write pointer view jumped");

endmodule
