// ----------------------------------------------------------------------------
//  clock_gate.sv : formal stand-in for the clock gate
// ----------------------------------------------------------------------------

// The gate passes its clock. The proof scripts cut the registers behind the
// header, row and FIFO row gates to free values, so that a proof holds
// whatever those gates and registers do. Every other gated register keeps
// its load condition in its own code, so passing the clock leaves it exact.
module fcrx_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule
