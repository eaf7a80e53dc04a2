// ----------------------------------------------------------------------------
//  old_page_arbiter_probe.sv : page arbiter state behind each page wait
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module fcrx_tb_arbiter_probe
  import fcrx_tb_pkg::*;
(
  input logic       core_clk,
  input logic       core_rst_n,
  input logic [1:0] alloc_request,
  input logic [1:0] alloc_grant,
  input logic [1:0] alloc_wait,
  input logic [2:0] ready_count,
  input logic [8:0] list_count,
  input logic       head_pending,
  input logic       fill_has
);

  int     waited[2];
  bit     asking[2];
  longint cycle;
  longint granted_at[2];
  int     fewest_ready = 5;
  int     shortest_gap = 1000;

  // Cycle of each port's grant, and its next request
  always @(negedge core_clk) begin
    cycle++;
    if (core_rst_n !== 1'b1 || $isunknown({alloc_request, alloc_grant, alloc_wait})) begin
      waited     = '{0, 0};
      asking     = '{0, 0};
      granted_at = '{0, 0};
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (alloc_request[p] && !asking[p]) begin
          if (!fill_has && ready_count < fewest_ready) begin
            fewest_ready = ready_count;
            note($sformatf("arbiter probe: port %s asks, %0d pages ready and %0d on the free list (fewest so far)",
                           p ? "B" : "A", ready_count, list_count));
          end
          if (granted_at[p] != 0 && cycle - granted_at[p] < shortest_gap) begin
            shortest_gap = int'(cycle - granted_at[p]);
            note($sformatf("arbiter probe: port %s asks again %0d core cycles after its last grant (fewest so far)",
                           p ? "B" : "A", shortest_gap));
          end
        end
        asking[p] = alloc_request[p] && !alloc_grant[p];

        if (alloc_request[p] && !alloc_grant[p]) begin
          waited[p]++;
          if (waited[p] > 1)
            note($sformatf("arbiter probe: port %s without a page for %0d cycles, %s; %0d pages ready, %0d on the free list, %s",
                           p ? "B" : "A", waited[p], alloc_wait[p] ? "waiting" : "cut off", ready_count,
                           list_count, head_pending ? "a pop in flight" : "no pop in flight"));
        end else
          waited[p] = 0;

        if (alloc_grant[p])
          granted_at[p] = cycle;
      end
    end
  end

endmodule

// Added beside the bench's probes in a simulator run of this design or of
// the buffer manager before the ready queue of four pages. The older 2-bit
// ready count is widened to the port's 3 bits.
bind fcrx_bufmgr fcrx_tb_arbiter_probe u_arbiter_probe (
  .core_clk      (core_clk),
  .core_rst_n    (core_rst_n),
  .alloc_request (alloc_request),
  .alloc_grant   (alloc_grant),
  .alloc_wait    (alloc_wait),
  .ready_count   (3'(ready_count)),
  .list_count    (list_count),
  .head_pending  (head_pending),
  .fill_has      (fill_has)
);
