// ----------------------------------------------------------------------------
//  gate_rates.sv : enabled cycles of every clock gate
// ----------------------------------------------------------------------------

module fcrx_gate_rate (
  input logic clk,
  input logic enable
);

  longint unsigned cycles;
  longint unsigned enabled;

  initial begin
    cycles  = 0;
    enabled = 0;
  end

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (enable === 1'b1) begin
      enabled <= enabled + 1;
    end
  end

  final begin
    $display("GATE %m %0d %0d", enabled, cycles);
  end

endmodule

bind fcrx_clock_gate fcrx_gate_rate u_rate (
  .clk    (clk),
  .enable (enable)
);
