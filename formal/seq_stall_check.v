// ----------------------------------------------------------------------------
//  seq_stall_check.v : header-stall property and line FIFO head model
// ----------------------------------------------------------------------------

// Bound into the sequence unit. Written in the formal Verilog subset, since
// the SystemVerilog frontend of the proof reads no property with implication.

module seq_stall_check (
  input wire        clk,
  input wire        rst_n,
  input wire        core_ready,
  input wire        valid_a,
  input wire [37:0] word_a,
  input wire        pop_a,
  input wire        valid_b,
  input wire [37:0] word_b,
  input wire        pop_b,
  input wire [1:0]  lookup_request,
  input wire [1:0]  lookup_grant,
  input wire [1:0]  state_a,
  input wire [1:0]  state_b,
  input wire [1:0]  abort,
  input wire [1:0]  header_open
);

  localparam [1:0] KIND_HEADER  = 2'd0;
  localparam [1:0] PORT_HEADER  = 2'd0;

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

  wire [1:0]  valid = {valid_b, valid_a};
  wire [1:0]  pop   = {pop_b, pop_a};
  wire [37:0] word [0:1];

  assign word[0] = word_a;
  assign word[1] = word_b;

  reg [1:0]  valid_q = 2'b00;
  reg [1:0]  pop_q   = 2'b00;
  reg        run_q   = 1'b0;
  reg [37:0] word_q [0:1];

  always @(posedge clk) begin
    valid_q   <= valid;
    pop_q     <= pop;
    run_q     <= rst_n && core_ready;
    word_q[0] <= word[0];
    word_q[1] <= word[1];
  end

  // ==========================================================================
  //  Line FIFO heads
  // ==========================================================================

  // The read side of each FIFO is held to what its own read side checks state,
  // with read_clear = !core_ready and read_rst_n = core_rst_n. A word is loaded
  // into the head register when the head becomes valid while it was empty or
  // popped. fresh marks a head that has loaded no word since the last reset or
  // clear. That such a first word is never W1 to W5 rests on the FIFO leaving
  // a clear empty, which it checks, and on the front end writing W1 to W5 only
  // in the line cycle after their predecessor with the link up in both of the
  // two cycles before, which the front end asserts.
  reg  [1:0] fresh = 2'b11;
  wire [1:0] loaded;

  genvar p;
  generate
    for (p = 0; p < 2; p = p + 1) begin : g_head
      wire [1:0] kind      = word[p][37:36];
      wire [3:0] info      = word[p][35:32];
      wire [1:0] kind_q    = word_q[p][37:36];
      wire [3:0] info_q    = word_q[p][35:32];
      wire       later_hdr = (kind == KIND_HEADER) && (info >= 4'd1) && (info <= 4'd5);

      assign loaded[p] = valid[p] && (!valid_q[p] || pop_q[p]) && run_q;

      always @(posedge clk) begin
        fresh[p] <= !rst_n || !core_ready || (fresh[p] && !loaded[p]);
      end

      always @* begin
        if (!start) begin
          // reset and clear empty the head
          if (!rst_n || !run_q) begin
            assume (!valid[p]);
          end

          // a valid head stays until popped
          if (valid_q[p] && !pop_q[p] && run_q && rst_n) begin
            assume (valid[p]);
          end

          // the head word changes only on a load
          if (run_q && !loaded[p]) begin
            assume (word[p] == word_q[p]);
          end

          // W1 to W5 are loaded only behind their predecessor
          if (loaded[p] && later_hdr) begin
            assume (kind_q == KIND_HEADER && info_q == info - 4'd1);
          end

          // the first word after a reset or clear starts a frame
          if (loaded[p] && later_hdr) begin
            assume (!fresh[p]);
          end
        end
      end
    end
  endgenerate

  // ==========================================================================
  //  Lemmas for the induction
  // ==========================================================================

  // A port leaves the header state only with W5 popped or an end word at the
  // head, and pops header words only in the header state, where the first one
  // opens the header. So outside an open header its head holds no W1 to W4, a
  // W0 there stays valid, and a W5 there is the one already popped, unless a
  // reset or clear has emptied the head since. The cut rule rests on this.
  wire [1:0] state [0:1];

  assign state[0] = state_a;
  assign state[1] = state_b;

  generate
    for (p = 0; p < 2; p = p + 1) begin : g_lemma
      wire [1:0] kind   = word[p][37:36];
      wire [3:0] info   = word[p][35:32];
      wire       inside = (state[p] == PORT_HEADER) && header_open[p];

      always @* begin
        if (!start && rst_n) begin
          if (state[p] == PORT_HEADER) begin
            assert (!abort[p]);
          end
          if (fresh[p] && valid[p]) begin
            assert (loaded[p]);
          end
          if (!inside && !fresh[p]) begin
            assert (!(kind == KIND_HEADER && info >= 4'd1 && info <= 4'd4));
            if (kind == KIND_HEADER && info == 4'd0) begin
              assert (valid[p]);
            end
            if (kind == KIND_HEADER && info == 4'd5) begin
              assert (!valid[p]);
            end
          end
        end
      end
    end
  endgenerate

  // ==========================================================================
  //  Header stall
  // ==========================================================================

  // Same property as the sequence unit's own header-stall assertion: a header
  // that waited in the previous cycle is granted in this one. A header that
  // waits in two cycles in a row fails it in the second, so the proof also
  // shows the four-wait antecedent of the earlier 4-cycle bound unreachable,
  // and no separate check is kept for it. stall_a and stall_b count the
  // cycles that the header has waited so far, this one included, for the
  // report of a failing trace.
  wire [1:0] header_waiting = lookup_request & ~lookup_grant;
  reg  [1:0] waited = 2'b00;
  reg  [3:0] stall  [0:1];

  (* keep *) wire [3:0] stall_a = header_waiting[0] ? stall[0] + 4'd1 : 4'd0;
  (* keep *) wire [3:0] stall_b = header_waiting[1] ? stall[1] + 4'd1 : 4'd0;

  initial begin
    stall[0] = 4'd0;
    stall[1] = 4'd0;
  end

  always @(posedge clk) begin
    waited <= header_waiting;
  end

  generate
    for (p = 0; p < 2; p = p + 1) begin : g_stall
      wire one_wait = core_ready && lookup_request[p] && waited[p];

      always @(posedge clk) begin
        if (!core_ready || !header_waiting[p]) begin
          stall[p] <= 4'd0;
        end else if (stall[p] != 4'd15) begin
          stall[p] <= stall[p] + 4'd1;
        end
      end

      always @* begin
        if (one_wait) begin
          assert (lookup_grant[p]);
        end
      end

      always @* begin
        cover (one_wait);
      end
    end
  endgenerate

endmodule
