// ----------------------------------------------------------------------------
//  line_fifo_check.v : line FIFO head checks for the read-side proof
// ----------------------------------------------------------------------------

// Bound into the line FIFO. The first three checks repeat three of the FIFO's
// own read side checks, in the formal Verilog subset that the proof reads. The
// reset check has no twin there, since those checks are off in reset.

module line_fifo_check (
  input wire        clk,
  input wire        rst_n,
  input wire        clear,
  input wire        pop,
  input wire        valid,
  input wire [37:0] word
);

  // ==========================================================================
  //  Start from reset
  // ==========================================================================

  reg start = 1'b1;

  always @(posedge clk) begin
    start <= 1'b0;
  end

  always @* begin
    if (start) begin
      assume (!rst_n);
    end
  end

  // ==========================================================================
  //  Previous cycle
  // ==========================================================================

  reg        valid_q = 1'b0;
  reg        pop_q   = 1'b0;
  reg        clear_q = 1'b0;
  reg        rst_n_q = 1'b0;
  reg [37:0] word_q;

  always @(posedge clk) begin
    valid_q <= valid;
    pop_q   <= pop;
    clear_q <= clear;
    rst_n_q <= rst_n;
    word_q  <= word;
  end

  // ==========================================================================
  //  Head checks
  // ==========================================================================

  wire loaded = valid && (!valid_q || pop_q) && !clear_q;

  always @* begin
    if (!start && rst_n) begin
      // a clear empties the head
      if (clear_q) begin
        assert (!valid);
      end

      // a valid head stays until it is popped
      if (valid_q && !pop_q && !clear_q) begin
        assert (valid);
      end

      // the head word changes only on a load
      if (!clear_q && !loaded) begin
        assert (word == word_q);
      end
    end

    // a reset empties the head at once and for the next cycle
    if (!rst_n || (!start && !rst_n_q)) begin
      assert (!valid);
    end
  end

  // A word loaded behind a popped one
  always @* begin
    cover (!start && rst_n && valid && valid_q && pop_q && !clear_q);
  end

endmodule
