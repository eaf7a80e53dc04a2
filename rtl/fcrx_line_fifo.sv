// ----------------------------------------------------------------------------
//  fcrx_line_fifo.sv : asynchronous line-to-core word FIFO
// ----------------------------------------------------------------------------

module fcrx_line_fifo
  import fcrx_pkg::*;
(
  input  logic                            write_clk,
  input  logic                            write_rst_n,
  input  logic                            write_clear,
  input  logic                            write_enable,
  input  fifo_word_t                      write_word,
  input  logic                            test_enable,
  output logic [LINE_FIFO_LEVEL_BITS-1:0] write_level,
  input  logic                            read_clk,
  input  logic                            read_rst_n,
  input  logic                            read_clear,
  input  logic                            read_pop,
  output logic                            read_valid,
  output fifo_word_t                      read_word
);

  localparam int POINTER_BITS = LINE_FIFO_LEVEL_BITS;
  localparam int ROW_BITS     = POINTER_BITS - 1;

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [POINTER_BITS-1:0] from_gray(input logic [POINTER_BITS-1:0] gray);
    logic [POINTER_BITS-1:0] binary;
    for (int index = 0; index < POINTER_BITS; index++) begin
      binary[index] = ^(gray >> index);
    end
    return binary;
  endfunction

  // ==========================================================================
  //  Write pointer
  // ==========================================================================

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_pointer_next;
  logic [POINTER_BITS-1:0] write_gray;

  assign write_pointer_next = write_pointer + 1'b1;

  // The write pointer has no reset. A line reset must not move it while the read
  // side may still be reading, so it returns to zero only through write_clear,
  // which is raised once the read side is seen held at zero.
  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (write_enable) begin
      write_pointer <= write_pointer_next;
      write_gray    <= to_gray(write_pointer_next);
    end
  end

  // ==========================================================================
  //  Storage rows
  // ==========================================================================

  fifo_word_t row_words [LINE_FIFO_DEPTH];

  for (genvar row = 0; row < LINE_FIFO_DEPTH; row++) begin : g_row
    logic       row_enable;
    logic       row_clk;
    fifo_word_t row_word;

    assign row_enable = write_enable && write_pointer[ROW_BITS-1:0] == ROW_BITS'(row);

    fcrx_clock_gate u_gate (
      .clk         (write_clk),
      .enable      (row_enable),
      .test_enable (test_enable),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_word <= write_word;
    end

    assign row_words[row] = row_word;
  end

  // ==========================================================================
  //  Write level
  // ==========================================================================

  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_gray_write;

  fcrx_sync #(
    .WIDTH (POINTER_BITS)
  ) u_read_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_write)
  );

  assign write_level = write_pointer - from_gray(read_gray_write);

  // The level counted here never passes the depth less one. The read pointer
  // synchronizer is reset with the line while the write pointer is not, so the
  // level is checked only from the third cycle after a line reset.
  assert property (@(posedge write_clk) disable iff (!write_rst_n || write_clear)
    ($past(write_rst_n, 1) && $past(write_rst_n, 2))
    |-> (write_level < POINTER_BITS'(LINE_FIFO_DEPTH)));

  // ==========================================================================
  //  Read side
  // ==========================================================================

  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_pointer_next;
  logic [POINTER_BITS-1:0] write_gray_read;
  logic                    read_empty;
  logic                    read_load;

  fcrx_sync #(
    .WIDTH (POINTER_BITS)
  ) u_write_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_read)
  );

  assign read_pointer_next = read_pointer + 1'b1;
  assign read_empty        = read_gray == write_gray_read;
  assign read_load         = !read_empty && (!read_valid || read_pop);

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
      read_gray    <= '0;
      read_valid   <= 1'b0;
    end else if (read_clear) begin
      read_pointer <= '0;
      read_gray    <= '0;
      read_valid   <= 1'b0;
    end else if (read_load) begin
      read_pointer <= read_pointer_next;
      read_gray    <= to_gray(read_pointer_next);
      read_valid   <= 1'b1;
    end else if (read_pop) begin
      read_valid   <= 1'b0;
    end
  end

  // Output register
  always_ff @(posedge read_clk) begin
    if (read_load) begin
      read_word <= row_words[read_pointer[ROW_BITS-1:0]];
    end
  end

  // ==========================================================================
  //  Read side checks
  // ==========================================================================

  // The header-stall proof of the sequence unit takes these as its model of
  // the FIFO head. They are written over the read port alone, a word being
  // loaded when the head turns valid while it was empty or popped.

  // A clear empties the head
  assert property (@(posedge read_clk) disable iff (!read_rst_n)
    $past(read_clear) |-> !read_valid);

  // A valid head stays until it is popped
  assert property (@(posedge read_clk) disable iff (!read_rst_n)
    $past(read_valid && !read_pop && !read_clear) |-> read_valid);

  // The head word changes only on a load
  assert property (@(posedge read_clk) disable iff (!read_rst_n)
    (!$past(read_clear) && !(read_valid && (!$past(read_valid) || $past(read_pop))))
    |-> (read_word === $past(read_word)));

  // Header words W1 to W5 are loaded only behind their predecessor
  assert property (@(posedge read_clk) disable iff (!read_rst_n)
    (read_valid && (!$past(read_valid) || $past(read_pop)) && !$past(read_clear)
     && read_word.kind == KIND_HEADER && read_word.info >= 4'd1 && read_word.info <= 4'd5)
    |-> ($past(read_word.kind) == KIND_HEADER && $past(read_word.info) == read_word.info - 4'd1));

  // The read side leaves a clear only once the write side's clear has reached
  // it, so that the first word read after a clear was written after it
  assert property (@(posedge read_clk) disable iff (!read_rst_n)
    ($past(read_clear) && !read_clear) |-> read_empty);

endmodule
