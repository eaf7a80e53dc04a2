// ----------------------------------------------------------------------------
//  clock_gate.sv : formal stand-in for the clock gate
// ----------------------------------------------------------------------------

// The gate passes its clock. Each proof script cuts every register behind a
// gate to a free value, so that a proof holds whatever the gates and those
// registers do.
module fcrx_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule
