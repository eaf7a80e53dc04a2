// ----------------------------------------------------------------------------
//  seq_stall.sv : formal harness of the sequence unit header stall
// ----------------------------------------------------------------------------

// Context SRAM as a black box, its read data free
module fcrx_sram_context (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [5:0]  addr,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);
endmodule

// Every register of the unit runs on the core clock, and one formal step is
// one core cycle. This unit and that of release 1.2 have no header_open
// register, so their runs take every header as open, and the head lemma then
// applies outside the header state only.
bind fcrx_seq seq_stall_check u_stall_check (
  .clk            (core_clk),
  .rst_n          (core_rst_n),
  .core_ready     (core_ready),
  .valid_a        (word_valid_a),
  .word_a         (word_a),
  .pop_a          (word_pop_a),
  .valid_b        (word_valid_b),
  .word_b         (word_b),
  .pop_b          (word_pop_b),
  .lookup_request (lookup_request),
  .lookup_grant   (lookup_grant),
  .state_a        (state[0]),
  .state_b        (state[1]),
  .abort          (abort),
`ifdef SEQ_WITHOUT_HEADER_OPEN
  .header_open    (2'b11)
`else
  .header_open    (header_open)
`endif
);
