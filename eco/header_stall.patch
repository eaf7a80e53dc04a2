Header stall fix, applied by make on top of the segment trigger change

A descriptor read starts only in a cycle in which no header waits, and
header reads no longer give way to a descriptor start, so that a header
waits at most 4 core cycles for the context SRAM (Design review, finding
DR17). An assertion checks the bound.

diff --git a/rtl/fcrx_seq.sv b/rtl/fcrx_seq.sv
index fc101d1..0293248 100644
--- a/rtl/fcrx_seq.sv
+++ b/rtl/fcrx_seq.sv
@@ -418,8 +418,10 @@ module fcrx_seq
   // ==========================================================================
 
   // One context SRAM access a cycle: a segment's row write first, then frame
-  // ends, then descriptor reads, then lookups. A segment blocks lookups from
+  // ends, then lookups, then descriptor reads. A segment blocks lookups from
   // its row read to its row write, so no frame can start on the cut chain.
+  // A descriptor starts only in a cycle in which no header waits. A header
+  // then waits at most for the rest of a cut and one access of the other port.
   logic                  d1_valid;
   logic                  d1_segment;
   logic [ENTRY_BITS-1:0] d1_index;
@@ -463,7 +465,8 @@ module fcrx_seq
                     & ~d2_valid
                     & ~d3_valid
                     & (final_pending | segment_go)
-                    & ~(|end_grant);
+                    & ~(|end_grant)
+                    & ~(|lookup_request);
 
   assign desc_segment = ~final_pending;
 
@@ -471,7 +474,7 @@ module fcrx_seq
   // does not wait for the slot decision.
   logic lookup_allowed;
 
-  assign lookup_allowed = ~segment_busy & ~desc_start & (end_grant == 2'b00);
+  assign lookup_allowed = ~segment_busy & (end_grant == 2'b00);
   assign lookup_port    = lookup_request[1] & (~lookup_request[0] | ~lookup_last);
   assign lookup_valid   = lookup_allowed & (|lookup_request);
 
@@ -780,4 +783,22 @@ module fcrx_seq
       |-> (store_write_valid && store_write_page == $past(pay_page[p], 2)));
   end
 
+  // ==========================================================================
+  //  Header stall
+  // ==========================================================================
+
+  // A header that has waited 4 cycles for its row read is granted in the
+  // next cycle. The line FIFO depth counts on this bound.
+  logic [1:0] header_waiting;
+
+  assign header_waiting = lookup_request & ~lookup_grant;
+
+  for (genvar p = 0; p < 2; p++) begin : g_stall
+    assert property (@(posedge core_clk) disable iff (!core_ready)
+      (lookup_request[p]
+       && $past(header_waiting[p], 1) && $past(header_waiting[p], 2)
+       && $past(header_waiting[p], 3) && $past(header_waiting[p], 4))
+      |-> lookup_grant[p]);
+  end
+
 endmodule
