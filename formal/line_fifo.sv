// ----------------------------------------------------------------------------
//  line_fifo.sv : formal harness of the line FIFO read side
// ----------------------------------------------------------------------------

// Both clocks step together. The proof script cuts the storage rows and the
// Gray write pointer to free values, so that the read side is proven for any
// write side at any clock ratio.
bind fcrx_line_fifo line_fifo_check u_head_check (
  .clk   (read_clk),
  .rst_n (read_rst_n),
  .clear (read_clear),
  .pop   (read_pop),
  .valid (read_valid),
  .word  (read_word)
);
