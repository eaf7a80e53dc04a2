Segment trigger of release 1.2, applied by make to a copy of the RTL and bench

A segment is cut while the free pages plus the pages held by the host are
below 231 less the pages of the frames in flight, so that the trigger counts
the backing of all six credits, withheld ones included. The reason is the
line rate of long sequences of maximum frames on both ports (run 009) and
the Design review, section "Segment trigger change".

The line FIFO also gains an assertion that its write side never counts more
than 15 words (Specification, section 11.1).

The bench gains the run long_sequence, eight-, six- and sixteen-frame
sequences of maximum frames on both ports (figure long_sequence_line_rate_pct),
and at the end of the segment run a directed case of a segment cut, the
other port's frame end in the cut's fifth cycle and a final-descriptor read,
whose header stall and line FIFO level the probes of make bench-sim measure.

diff --git a/design.json b/design.json
index 97136fc..4c9aa12 100644
--- a/design.json
+++ b/design.json
@@ -77,6 +77,7 @@
     "seconds": 40,
     "plusargs": [
       "+test=workload",
+      "+test=long_sequence",
       "+test=dsc_stall",
       "+test=errors",
       "+test=table",
diff --git a/rtl/fcrx_bufmgr.sv b/rtl/fcrx_bufmgr.sv
index 5b94526..b2be418 100644
--- a/rtl/fcrx_bufmgr.sv
+++ b/rtl/fcrx_bufmgr.sv
@@ -474,14 +474,20 @@ module fcrx_bufmgr
   //  Segment trigger and status
   // ==========================================================================
 
-  // Segments are needed while the unreserved free pages plus the pages held
-  // by the host are short of one frame's 33.
+  // Segments are needed while the free pages plus the pages held by the
+  // host are short of the backing of all six credits and one more, withheld
+  // credits included. Counting the withheld credits keeps cuts going while
+  // both ports send long sequences. release_need is left to the releases.
+  logic [9:0] segment_need;
+
+  assign segment_need = 10'd231 - 10'(frame_pages[0]) - 10'(frame_pages[1]);
+
   always_ff @(posedge core_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
       segment_needed <= 1'b0;
       st_free_pages  <= 9'd256;
     end else begin
-      segment_needed <= (free_total + 10'(host_pages)) < release_need;
+      segment_needed <= (free_total + 10'(host_pages)) < segment_need;
       st_free_pages  <= free_total[8:0];
     end
   end
diff --git a/rtl/fcrx_line_fifo.sv b/rtl/fcrx_line_fifo.sv
index 52d5cd5..cd31f48 100644
--- a/rtl/fcrx_line_fifo.sv
+++ b/rtl/fcrx_line_fifo.sv
@@ -103,6 +103,13 @@ module fcrx_line_fifo
 
   assign write_level = write_pointer - from_gray(read_gray_write);
 
+  // The level counted here never passes the depth less one. The read pointer
+  // synchronizer is reset with the line while the write pointer is not, so the
+  // level is checked only from the third cycle after a line reset.
+  assert property (@(posedge write_clk) disable iff (!write_rst_n || write_clear)
+    ($past(write_rst_n, 1) && $past(write_rst_n, 2))
+    |-> (write_level < POINTER_BITS'(LINE_FIFO_DEPTH)));
+
   // ==========================================================================
   //  Read side
   // ==========================================================================
diff --git a/tb/fcrx_tb.sv b/tb/fcrx_tb.sv
index dc9080d..7197c5d 100644
--- a/tb/fcrx_tb.sv
+++ b/tb/fcrx_tb.sv
@@ -227,6 +227,8 @@ module fcrx_tb;
   bit      expect_read_err;
   bit      expect_return_err;
   real     deadline_ns = 2.0e6;
+  int      header_delays = 4;
+  int      header_empties = 6;
 
   task automatic finish_run();
     if (errors == 0)
@@ -349,6 +351,8 @@ module fcrx_tb;
     if (page_probes == 1)
       note($sformatf("longest page wait in the run: A %0d, B %0d core cycles; cut off A %0d, B %0d",
                      page_wait_run_max[0], page_wait_run_max[1], page_cutoffs_run[0], page_cutoffs_run[1]));
+    if (header_probes == 1)
+      $display("FIGURE header_stall_max_cycles %0d", header_stall_max);
   endfunction
 
   // ==========================================================================
@@ -723,6 +727,82 @@ module fcrx_tb;
     end_case();
   endtask
 
+  // ==========================================================================
+  //  Run: long_sequence (back-to-back maximum-frame sequences)
+  // ==========================================================================
+
+  // Both ports send sequences of maximum frames back to back while the host
+  // drains at full rate. The first sequences of each length fill the store
+  // and are left out of the figure, which is taken once cuts and credit
+  // releases follow their steady pattern.
+  task automatic test_long_sequence();
+    int           lengths[3] = '{8, 6, 16};
+    int           warm_up[3] = '{2, 2, 1};
+    int           counts[3]  = '{5, 5, 3};
+    fcrx_tb_frame q[$];
+    longint       ideal_all;
+    longint       busy_all;
+    longint       ideal;
+    longint       busy;
+    int           finals_before;
+    int           segments_before;
+    int           sofs_a;
+    int           sofs_b;
+    int           rate;
+
+    begin_case("long sequence");
+    foreach (lengths[k]) begin
+      finals_before   = host.finals;
+      segments_before = host.segment_count;
+      sofs_a          = sender_a.sofs + warm_up[k] * lengths[k];
+      sofs_b          = sender_b.sofs + warm_up[k] * lengths[k];
+      q.delete();
+      for (int s = 0; s < counts[k]; s++)
+        for (int port = 0; port < 2; port++)
+          make_sequence(q, port, new_key(), lengths[k], MAX_BYTES);
+      send_all(q);
+
+      // Measured from the first frame after the warm-up sequences
+      while (sender_a.sofs < sofs_a || sender_b.sofs < sofs_b) begin
+        @(posedge line_clk);
+        if (sender_a.sofs >= sofs_a && !sender_a.measure && !sender_a.measure_armed)
+          sender_a.start_measure();
+        if (sender_b.sofs >= sofs_b && !sender_b.measure && !sender_b.measure_armed)
+          sender_b.start_measure();
+      end
+      if (!sender_a.measure && !sender_a.measure_armed)
+        sender_a.start_measure();
+      if (!sender_b.measure && !sender_b.measure_armed)
+        sender_b.start_measure();
+      wait_senders(400000.0);
+      ideal = sender_a.ideal_cycles + sender_b.ideal_cycles;
+      busy  = sender_a.busy_cycles + sender_b.busy_cycles;
+      sender_a.measure = 0;
+      sender_b.measure = 0;
+      settle($sformatf("long sequence, %0d frames", lengths[k]), 100000.0);
+
+      ideal_all += ideal;
+      busy_all  += busy;
+      rate = int'(100 * ideal / busy);
+      note($sformatf("long sequence, %0d frames: %0d of %0d line cycles at line rate after %0d warm-up sequences, %0d segments",
+                     lengths[k], ideal, busy, warm_up[k], host.segment_count - segments_before));
+      $display("FIGURE long_sequence_%0d_line_rate_pct %0d", lengths[k], rate);
+      if (rate < 100)
+        fail($sformatf("long sequence: %0d-frame sequences of maximum frames on both ports ran at %0d%% of line rate",
+                       lengths[k], rate));
+      if (host.finals - finals_before != 2 * counts[k])
+        fail($sformatf("long sequence: %0d sequences of %0d frames delivered, expected %0d",
+                       host.finals - finals_before, lengths[k], 2 * counts[k]));
+      check_all($sformatf("long sequence, %0d frames", lengths[k]));
+    end
+
+    rate = int'(100 * ideal_all / busy_all);
+    $display("FIGURE long_sequence_line_rate_pct %0d", rate);
+    if (rate < 100)
+      fail($sformatf("long sequence: maximum-frame sequences on both ports ran at %0d%% of line rate", rate));
+    end_case();
+  endtask
+
   // ==========================================================================
   //  Run: dsc_stall (descriptor stall under minimum frames)
   // ==========================================================================
@@ -1308,6 +1388,102 @@ module fcrx_tb;
     end_case();
 
     test_page_wait();
+    test_header_stall();
+  endtask
+
+  // A cut, the other port's frame end in the cut's fifth cycle, then a final
+  // descriptor read, all while a header waits. Empty one-frame sequences on
+  // B leave final descriptors waiting for the stalled host, which holds back
+  // the cut of A's maximum frame. The host is let go at a swept delay after
+  // A's frame ends, and B's short last frame is placed against the header of
+  // A's next frame. The probe counts the trials that build the sequence.
+  task automatic header_stall_trial(int delay, int lead);
+    fcrx_tb_frame q[$];
+    fcrx_tb_frame last;
+    int           target;
+
+    host.stall = 1;
+    for (int i = 0; i < header_empties; i++)
+      single(1, 0);
+    wait_senders();
+    wait_ns(400.0);
+
+    make_sequence(q, 0, new_key(), 2, MAX_BYTES, 64);
+    last = new_frame(1, new_key(), 64);
+    send_all(q);
+
+    // B's EOF goes out lead line cycles after the last header word of A's
+    // second frame, 13 line cycles after A's first EOF.
+    target = q[0].payload_words() - 3 + lead;
+    do
+      @(negedge line_clk);
+    while (!(sender_a.current == q[0] && sender_a.index == target));
+    sender_b.push(last);
+    if (header_trace)
+      note($sformatf("header stall trial: B's last frame queued, B holds %0d credits, in frame %0b", sender_b.credits, sender_b.in_frame));
+
+    do
+      @(negedge line_clk);
+    while (sender_a.current == q[0]);
+    repeat (delay) @(posedge core_clk);
+    host.stall = 0;
+    wait_senders();
+  endtask
+
+  task automatic test_header_stall();
+    int built;
+
+    begin_case("DR17");
+    for (int part = 0; part < 2; part++) begin
+      header_stall_case_max     = 0;
+      header_sequence_stall_max = 0;
+      fifo_level_case_max       = 0;
+      built = header_sequences;
+      for (int delay = 2; delay < 2 + header_delays; delay++)
+        for (int lead = 0; lead <= 3; lead++) begin
+          if (part == 1)
+            short_backing();
+          header_stall_trial(delay, lead);
+          host.return_gap = 0;
+          settle("header stall", 200000.0);
+        end
+      check_all("header stall");
+
+      if (header_probes != 1)
+        note("header stall not measured: no probe bound in this view of the design");
+      else begin
+        note($sformatf("header stall%s: %0d of %0d trials built the sequence, longest stall %0d core cycles (%0d in the sequence), line FIFO level at most %0d",
+                       part ? " after line resets with backing short" : "", header_sequences - built, 4 * header_delays,
+                       header_stall_case_max, header_sequence_stall_max, fifo_level_case_max));
+        if (header_sequences == built)
+          fail($sformatf("header stall%s: no trial built the sequence", part ? " after line reset" : ""));
+      end
+    end
+    if (header_probes == 1)
+      note($sformatf("header stall: %0d trials ended a frame in the cut's fifth cycle without the final read",
+                     header_near_sequences));
+    end_case();
+  endtask
+
+  // Six credits withheld while the host holds 231 pages, then a line reset.
+  // The host gives the pages back one every 16 core cycles.
+  task automatic short_backing();
+    host.hold_returns = 1;
+    for (int n = 0; n < 4; n++)
+      for (int port = 0; port < 2; port++)
+        single(port, MAX_BYTES);
+    wait_ns(25000.0);
+    sender_a.queue.delete();
+    sender_b.queue.delete();
+    check_withheld("header stall, before line reset", 6);
+
+    pause_senders(1);
+    line_reset(300.0);
+    wait_status_bit(STATUS_LINE_UP, 1'b1, 5000.0, "header stall, line reset");
+    wait_ns(500.0);
+    host.return_gap   = 16;
+    host.hold_returns = 0;
+    pause_senders(0);
   endtask
 
   // Both ports take pages from the free list at line rate while the page
@@ -2244,17 +2420,18 @@ module fcrx_tb;
     $display("run %s, core clock %0.3f ns", test_name, core_period);
 
     case (test_name)
-      "workload":   deadline_ns = 200000.0;
-      "dsc_stall":  deadline_ns = 150000.0;
-      "errors":     deadline_ns = 150000.0;
-      "table":      deadline_ns = 800000.0;
-      "segment":    deadline_ns = 1600000.0;
-      "skew":       deadline_ns = 200000.0;
-      "credits":    deadline_ns = 250000.0;
-      "reset_line": deadline_ns = 250000.0;
-      "reset_core": deadline_ns = 250000.0;
-      "reset_apb":  deadline_ns = 500000.0;
-      "apb":        deadline_ns = 150000.0;
+      "workload":      deadline_ns = 200000.0;
+      "long_sequence": deadline_ns = 1000000.0;
+      "dsc_stall":     deadline_ns = 150000.0;
+      "errors":        deadline_ns = 150000.0;
+      "table":         deadline_ns = 800000.0;
+      "segment":       deadline_ns = 3000000.0;
+      "skew":          deadline_ns = 200000.0;
+      "credits":       deadline_ns = 250000.0;
+      "reset_line":    deadline_ns = 250000.0;
+      "reset_core":    deadline_ns = 250000.0;
+      "reset_apb":     deadline_ns = 500000.0;
+      "apb":           deadline_ns = 150000.0;
       default: begin
         fail($sformatf("unknown run %s", test_name));
         finish_run();
@@ -2264,23 +2441,29 @@ module fcrx_tb;
     // Lower limits are the bad inputs that must fail a run
     if ($value$plusargs("fifo_level_limit=%d", fifo_limit))
       note($sformatf("line FIFO level limit lowered to %0d words", fifo_limit));
+    if ($value$plusargs("header_stall_bound=%d", header_stall_bound))
+      note($sformatf("header stall bound lowered to %0d core cycles", header_stall_bound));
+    if ($value$plusargs("header_delays=%d", header_delays))
+      note($sformatf("header stall case with %0d host delays", header_delays));
+    header_trace = $test$plusargs("header_trace");
     if ($value$plusargs("page_wait_bound=%d", page_wait_bound))
       note($sformatf("page wait bound lowered to %0d core cycles", page_wait_bound));
 
     power_on(test_name != "apb");
     probes_armed = 1;
     case (test_name)
-      "workload":   test_workload();
-      "dsc_stall":  test_dsc_stall();
-      "errors":     test_errors();
-      "table":      test_table();
-      "segment":    test_segment();
-      "skew":       test_skew();
-      "credits":    test_credits();
-      "reset_line": test_reset_line();
-      "reset_core": test_reset_core();
-      "reset_apb":  test_reset_apb();
-      "apb":        test_apb();
+      "workload":      test_workload();
+      "long_sequence": test_long_sequence();
+      "dsc_stall":     test_dsc_stall();
+      "errors":        test_errors();
+      "table":         test_table();
+      "segment":       test_segment();
+      "skew":          test_skew();
+      "credits":       test_credits();
+      "reset_line":    test_reset_line();
+      "reset_core":    test_reset_core();
+      "reset_apb":     test_reset_apb();
+      "apb":           test_apb();
       default: ;
     endcase
     note($sformatf("run %s: %0d descriptors, %0d segments, %0d reads, %0d+%0d SOFs",
diff --git a/tb/fcrx_tb_pkg.sv b/tb/fcrx_tb_pkg.sv
index fff8e3f..953ca89 100644
--- a/tb/fcrx_tb_pkg.sv
+++ b/tb/fcrx_tb_pkg.sv
@@ -107,6 +107,20 @@ package fcrx_tb_pkg;
   int          fifo_waived_max[2];
   int          fifo_occupancy_max[2];
 
+  // Longest wait of a header for the context SRAM beyond the pipeline: a cut
+  // and one frame end (Specification, section 3)
+  localparam int HEADER_STALL_BOUND = 5;
+
+  int unsigned header_probes;
+  int          header_stall_bound = HEADER_STALL_BOUND;
+  int          header_stall_max;
+  int          header_stall_case_max;
+  int          header_sequence_stall_max;
+  int          header_sequences;
+  int          header_near_sequences;
+  bit          header_trace;
+  int          fifo_level_case_max;
+
   int unsigned page_probes;
   int          page_wait_bound = PAGE_WAIT_BOUND;
   int          page_wait_max[2];
@@ -127,6 +141,8 @@ package fcrx_tb_pkg;
         fifo_waived_max[port] = level;
       return;
     end
+    if (level > fifo_level_case_max)
+      fifo_level_case_max = level;
     if (level > fifo_level_max[port]) begin
       fifo_level_max[port] = level;
       if (level > fifo_limit)
@@ -135,6 +151,22 @@ package fcrx_tb_pkg;
     end
   endfunction
 
+  // A header that waits through a cut, the other port's frame end in the
+  // cut's fifth cycle and a final descriptor read is counted apart, so that a
+  // run can tell whether it built that sequence.
+  function automatic void header_stall_seen(int port, int cycles, bit in_sequence);
+    if (in_sequence && cycles > header_sequence_stall_max)
+      header_sequence_stall_max = cycles;
+    if (cycles > header_stall_case_max)
+      header_stall_case_max = cycles;
+    if (cycles > header_stall_max) begin
+      header_stall_max = cycles;
+      if (cycles > header_stall_bound)
+        probe_error($sformatf("port %s header waited %0d core cycles for the context SRAM, bound %0d",
+                              port ? "B" : "A", cycles, header_stall_bound));
+    end
+  endfunction
+
   function automatic void fifo_occupancy_seen(int port, int words);
     if (words > fifo_occupancy_max[port]) begin
       fifo_occupancy_max[port] = words;
diff --git a/tb/fcrx_tb_probe.sv b/tb/fcrx_tb_probe.sv
index e545ea4..7ee3c85 100644
--- a/tb/fcrx_tb_probe.sv
+++ b/tb/fcrx_tb_probe.sv
@@ -1,5 +1,5 @@
 // ----------------------------------------------------------------------------
-//  fcrx_tb_probe.sv : line FIFO level and page wait probes
+//  fcrx_tb_probe.sv : line FIFO level, page wait and header stall probes
 // ----------------------------------------------------------------------------
 `timescale 1ns/1ps
 
@@ -97,6 +97,80 @@ module fcrx_tb_page_probe
 
 endmodule
 
+module fcrx_tb_header_probe
+  import fcrx_tb_pkg::*;
+(
+  input logic       core_clk,
+  input logic       core_rst_n,
+  input logic [1:0] lookup_request,
+  input logic [1:0] lookup_grant,
+  input logic [1:0] end_grant,
+  input logic       desc_start,
+  input logic       desc_segment
+);
+
+  longint cycle;
+  longint cut_cycle = -100;
+  longint end_cycle[2] = '{-100, -100};
+  int     waited[2];
+  bit     in_sequence[2];
+
+  initial
+    header_probes++;
+
+  // A header waits in every cycle in which its last word is at the head of
+  // the line FIFO and is not taken. The sequence is a cut read in cycle c,
+  // the other port's frame end in c + 4 and a final descriptor read in c + 5,
+  // with the header still waiting in c + 5.
+  always @(negedge core_clk) begin
+    cycle++;
+    if (core_rst_n !== 1'b1 || $isunknown({lookup_request, lookup_grant, end_grant, desc_start, desc_segment})) begin
+      waited      = '{0, 0};
+      in_sequence = '{0, 0};
+    end else begin
+      if (desc_start && desc_segment)
+        cut_cycle = cycle;
+      for (int p = 0; p < 2; p++)
+        if (end_grant[p]) begin
+          end_cycle[p] = cycle;
+          if (header_trace && cycle - cut_cycle < 40)
+            note($sformatf("header probe: port %s frame end %0d cycles after a cut read", p ? "B" : "A", cycle - cut_cycle));
+        end
+      if (header_trace && desc_start && !desc_segment && cycle - cut_cycle < 40)
+        note($sformatf("header probe: final read %0d cycles after a cut read", cycle - cut_cycle));
+
+      for (int p = 0; p < 2; p++)
+        if (lookup_request[p] && !lookup_grant[p] && cycle == cut_cycle + 5 && end_cycle[1 - p] == cut_cycle + 4) begin
+          if (desc_start && !desc_segment) begin
+            in_sequence[p] = 1;
+            header_sequences++;
+          end else
+            header_near_sequences++;
+        end
+
+      if (header_trace && desc_start && desc_segment)
+        note($sformatf("header probe: cut read; headers waiting A %0d B %0d; last ends A %0d B %0d cycles ago",
+                       lookup_request[0] ? waited[0] + 1 : -1, lookup_request[1] ? waited[1] + 1 : -1,
+                       cycle - end_cycle[0], cycle - end_cycle[1]));
+
+      for (int p = 0; p < 2; p++)
+        if (lookup_request[p] && !lookup_grant[p])
+          waited[p]++;
+        else begin
+          if (lookup_grant[p]) begin
+            if (header_trace && waited[p] > 0)
+              note($sformatf("header probe: port %s header waited %0d cycles, granted %0d cycles after a cut read, other port's end at %0d",
+                             p ? "B" : "A", waited[p], cycle - cut_cycle, end_cycle[1 - p] - cut_cycle));
+            header_stall_seen(p, waited[p], in_sequence[p]);
+          end
+          waited[p]      = 0;
+          in_sequence[p] = 0;
+        end
+    end
+  end
+
+endmodule
+
 // ============================================================================
 //  Binding
 // ============================================================================
@@ -125,3 +199,13 @@ bind fcrx_seq fcrx_tb_page_probe u_page_probe (
   .alloc_grant   (alloc_grant),
   .alloc_wait    (alloc_wait)
 );
+
+bind fcrx_seq fcrx_tb_header_probe u_header_probe (
+  .core_clk       (core_clk),
+  .core_rst_n     (core_rst_n),
+  .lookup_request (lookup_request),
+  .lookup_grant   (lookup_grant),
+  .end_grant      (end_grant),
+  .desc_start     (desc_start),
+  .desc_segment   (desc_segment)
+);
