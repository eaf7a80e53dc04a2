// ----------------------------------------------------------------------------
//  fcrx_bufmgr.sv : page links, free list and credit accounting
// ----------------------------------------------------------------------------

module fcrx_bufmgr
  import fcrx_pkg::*;
(
  input  logic            core_clk,
  input  logic            core_rst_n,
  input  logic            scan_en,
  input  logic            core_ready,

  // Page allocation, index = port
  input  logic [1:0]      alloc_request,
  input  logic [1:0]      alloc_link,
  input  logic [1:0][7:0] alloc_link_page,
  output logic [1:0]      alloc_grant,
  output logic [7:0]      alloc_page,
  output logic [1:0]      alloc_wait,

  // Frame end
  input  logic            frame_end_valid,
  input  logic            frame_end_port,
  input  logic            frame_end_rollback,
  output logic [1:0]      frame_end_ready,
  output logic [1:0][5:0] frame_pages,
  output logic [1:0][7:0] frame_first_page,

  // Entry resources
  input  logic [5:0]      free_entries,
  input  logic            entries_closing,

  // Segment trigger
  output logic            segment_needed,

  // Host chain walk
  input  logic            link_read_valid,
  input  logic [7:0]      link_read_page,
  input  logic            link_read_chain,
  output logic            link_read_ready,
  output logic            link_read_data_valid,
  output logic [7:0]      link_read_next,

  // Host page return
  input  logic            page_return_valid,
  input  logic [7:0]      page_return_page,
  output logic            page_return_ready,
  input  logic [8:0]      host_pages,

  // Credits
  output logic            credit_release_a,
  output logic            credit_release_b,

  // Status
  output logic [8:0]      st_free_pages,
  output logic [1:0]      st_withheld_a,
  output logic [1:0]      st_withheld_b
);

  // ==========================================================================
  //  Free pages
  // ==========================================================================

  // Pages come from the fill counter until it has handed out all 256, then
  // from the linked free list. Up to four pages wait ready for the ports.
  logic [8:0]      fill_next;
  logic            fill_has;
  logic [8:0]      fill_left;
  logic [7:0]      list_head;
  logic [7:0]      list_tail;
  logic [8:0]      list_count;
  logic            head_pending;
  logic [3:0][7:0] ready_page;
  logic [2:0]      ready_count;
  logic            ready_full;
  logic [9:0]      free_total;

  assign fill_has   = ~fill_next[8];
  assign fill_left  = 9'd256 - fill_next;
  assign ready_full = (ready_count == 3'd4);

  assign free_total = 10'(fill_left) + 10'(list_count) + 10'(ready_count);

  // ==========================================================================
  //  Page grant
  // ==========================================================================

  logic [1:0] link_pending;
  logic [1:0] can_take;
  logic       take;
  logic       grant_last;

  assign can_take = alloc_request & (~alloc_link | ~link_pending);

  always_comb begin
    alloc_grant = 2'b00;
    if (ready_count != 3'd0) begin
      if (can_take == 2'b11) begin
        alloc_grant[~grant_last] = 1'b1;
      end else begin
        alloc_grant = can_take;
      end
    end
  end

  // A port waits only while the other port takes the page bus. With no
  // ready page it is cut off at once, because a wait for the free list would
  // not fit the line FIFO budget.
  assign take       = |alloc_grant;
  assign alloc_page = ready_page[0];
  assign alloc_wait = alloc_request
                    & ~alloc_grant
                    & ((alloc_link & link_pending) | {2{take}});

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      grant_last <= 1'b0;
    end else if (take) begin
      grant_last <= alloc_grant[1];
    end
  end

  // ==========================================================================
  //  Per-port frame pages
  // ==========================================================================

  logic [1:0][7:0] link_from;
  logic [1:0][7:0] link_to;
  logic [1:0]      splice_pending;
  logic [1:0][7:0] splice_first;
  logic [1:0][7:0] splice_last;
  logic [1:0][5:0] splice_count;
  logic [1:0][7:0] frame_last_page;
  logic [1:0]      link_done;
  logic [1:0]      splice_done;

  for (genvar p = 0; p < 2; p++) begin : g_port
    logic end_here;

    assign end_here = frame_end_valid & (frame_end_port == 1'(p));

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        frame_pages[p]    <= '0;
        link_pending[p]   <= 1'b0;
        splice_pending[p] <= 1'b0;
      end else begin
        if (end_here) begin
          frame_pages[p] <= '0;
        end else if (alloc_grant[p]) begin
          frame_pages[p] <= frame_pages[p] + 6'd1;
        end

        if (alloc_grant[p] & alloc_link[p]) begin
          link_pending[p] <= 1'b1;
        end else if (link_done[p]) begin
          link_pending[p] <= 1'b0;
        end

        if (end_here & frame_end_rollback & (frame_pages[p] != 6'd0)) begin
          splice_pending[p] <= 1'b1;
        end else if (splice_done[p]) begin
          splice_pending[p] <= 1'b0;
        end
      end
    end

    // Page registers, clocked on a grant to this port or at its frame end
    logic grant_clk;
    logic end_clk;

    fcrx_clock_gate u_grant_gate (
      .clk         (core_clk),
      .enable      (alloc_grant[p]),
      .test_enable (scan_en),
      .gated_clk   (grant_clk)
    );

    fcrx_clock_gate u_end_gate (
      .clk         (core_clk),
      .enable      (end_here),
      .test_enable (scan_en),
      .gated_clk   (end_clk)
    );

    always_ff @(posedge grant_clk) begin
      if (alloc_grant[p]) begin
        frame_last_page[p] <= alloc_page;
        if (frame_pages[p] == 6'd0) begin
          frame_first_page[p] <= alloc_page;
        end
      end
      if (alloc_grant[p] & alloc_link[p]) begin
        link_from[p] <= alloc_link_page[p];
        link_to[p]   <= alloc_page;
      end
    end

    always_ff @(posedge end_clk) begin
      if (end_here) begin
        splice_first[p] <= frame_first_page[p];
        splice_last[p]  <= frame_last_page[p];
        splice_count[p] <= frame_pages[p];
      end
    end
  end

  assign frame_end_ready = ~splice_pending;

  // ==========================================================================
  //  Link table access
  // ==========================================================================

  // One access a cycle, in this order: chain links, rollback splices, free
  // list pops, page returns, host chain-walk reads. Every change of the free
  // list goes through this slot, so the list has one writer a cycle.
  typedef enum logic [2:0] {
    OP_NONE,
    OP_LINK,
    OP_SPLICE,
    OP_POP,
    OP_RETURN,
    OP_READ
  } link_op_t;

  link_op_t   op;
  logic       op_port;
  logic       pop_ready;
  logic       links_enable;
  logic       links_write;
  logic [7:0] links_addr;
  logic [7:0] links_wdata;
  logic [7:0] links_rdata;
  logic [7:0] read_next;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] links_spare;
  /* verilator lint_on UNUSEDSIGNAL */
  logic       read_stage1;
  logic       read_stage2;
  logic       pop_stage1;
  logic       pop_stage2;
  logic       pop_stage3;

  assign pop_ready = ~fill_has
                   & (list_count != 9'd0)
                   & ~head_pending
                   & ~ready_full;

  always_comb begin
    op      = OP_NONE;
    op_port = 1'b0;
    if (link_pending[0]) begin
      op = OP_LINK;
    end else if (link_pending[1]) begin
      op      = OP_LINK;
      op_port = 1'b1;
    end else if (splice_pending[0]) begin
      op = OP_SPLICE;
    end else if (splice_pending[1]) begin
      op      = OP_SPLICE;
      op_port = 1'b1;
    end else if (pop_ready) begin
      op = OP_POP;
    end else if (page_return_valid) begin
      op = OP_RETURN;
    end else if (link_read_valid | link_read_chain) begin
      op = OP_READ;
    end
  end

  assign link_done         = {op == OP_LINK && op_port, op == OP_LINK && !op_port};
  assign splice_done       = {op == OP_SPLICE && op_port, op == OP_SPLICE && !op_port};
  assign page_return_ready = (op == OP_RETURN);
  assign link_read_ready   = (op == OP_READ);

  // SRAM inputs from flops
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      links_enable <= 1'b0;
      links_write  <= 1'b0;
    end else begin
      links_enable <= (op == OP_LINK)
                    | ((op == OP_SPLICE) & (list_count != 9'd0))
                    | ((op == OP_POP) & (list_count != 9'd1))
                    | ((op == OP_RETURN) & (list_count != 9'd0))
                    | (op == OP_READ);
      links_write  <= (op == OP_LINK) | (op == OP_SPLICE) | (op == OP_RETURN);
    end
  end

  always_ff @(posedge core_clk) begin
    case (op)
      OP_LINK: begin
        links_addr  <= link_from[op_port];
        links_wdata <= link_to[op_port];
      end
      OP_SPLICE: begin
        links_addr  <= list_tail;
        links_wdata <= splice_first[op_port];
      end
      OP_POP: begin
        links_addr  <= list_head;
      end
      OP_RETURN: begin
        links_addr  <= list_tail;
        links_wdata <= page_return_page;
      end
      OP_READ: begin
        links_addr  <= link_read_chain ? read_next : link_read_page;
      end
      default: begin
      end
    endcase
  end

  fcrx_sram_links u_links (
    .clk        (core_clk),
    .enable     (links_enable),
    .write      (links_write),
    .addr       (links_addr),
    .write_data ({8'd0, links_wdata}),
    .read_data  ({links_spare, links_rdata})
  );

  // Read data goes straight into a flop
  always_ff @(posedge core_clk) begin
    read_next <= links_rdata;
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_stage1          <= 1'b0;
      read_stage2          <= 1'b0;
      link_read_data_valid <= 1'b0;
      pop_stage1           <= 1'b0;
      pop_stage2           <= 1'b0;
      pop_stage3           <= 1'b0;
    end else begin
      read_stage1          <= (op == OP_READ);
      read_stage2          <= read_stage1;
      link_read_data_valid <= read_stage2;
      pop_stage1           <= (op == OP_POP) & (list_count != 9'd1);
      pop_stage2           <= pop_stage1;
      pop_stage3           <= pop_stage2;
    end
  end

  assign link_read_next = read_next;

  // ==========================================================================
  //  Free list and ready pages
  // ==========================================================================

  logic [5:0] splice_size;

  assign splice_size = splice_count[op_port];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fill_next    <= '0;
      list_count   <= '0;
      head_pending <= 1'b0;
      ready_count  <= '0;
    end else begin
      logic [2:0] count;
      logic       push;

      // list
      case (op)
        OP_SPLICE: begin
          list_count <= list_count + 9'(splice_size);
        end
        OP_POP: begin
          list_count   <= list_count - 9'd1;
          head_pending <= (list_count != 9'd1);
        end
        OP_RETURN: begin
          list_count <= list_count + 9'd1;
        end
        default: begin
        end
      endcase
      if (pop_stage3) begin
        head_pending <= 1'b0;
      end

      // ready queue
      push  = ~ready_full & (fill_has | (op == OP_POP));
      count = ready_count - 3'(take) + 3'(push);
      ready_count <= count;
      if (fill_has & push) begin
        fill_next <= fill_next + 9'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    logic [3:0][7:0] queue;
    logic [2:0]      count;
    logic [7:0]      push_page;

    // list pointers
    case (op)
      OP_SPLICE: begin
        if (list_count == 9'd0) begin
          list_head <= splice_first[op_port];
        end
        list_tail <= splice_last[op_port];
      end
      OP_RETURN: begin
        if (list_count == 9'd0) begin
          list_head <= page_return_page;
        end
        list_tail <= page_return_page;
      end
      default: begin
      end
    endcase
    if (pop_stage3) begin
      list_head <= read_next;
    end

    // ready queue
    queue     = ready_page;
    count     = ready_count;
    push_page = fill_has ? fill_next[7:0] : list_head;
    if (take) begin
      queue[2:0] = queue[3:1];
      count      = count - 3'd1;
    end
    if (~ready_full & (fill_has | (op == OP_POP))) begin
      queue[count[1:0]] = push_page;
    end
    ready_page <= queue;
  end

  // ==========================================================================
  //  Credits
  // ==========================================================================

  // Backing: 33 pages for every credit that the senders hold or that a frame
  // in flight still uses, less the pages that frame has taken. A release adds
  // one more credit, hence the extra 33 in release_need.
  logic [1:0][1:0] withheld;
  logic [2:0]      held_after;
  logic [9:0]      release_need;
  logic            page_ok;
  logic            entry_ok;
  logic [1:0]      release_want;
  logic [1:0]      release_grant;
  logic            release_last;

  assign held_after   = 3'd7 - 3'(withheld[0]) - 3'(withheld[1]);
  assign release_need = {2'd0, held_after, 5'd0} + 10'(held_after)
                      - 10'(frame_pages[0]) - 10'(frame_pages[1]);
  assign page_ok      = free_total >= release_need;
  assign entry_ok     = ~entries_closing | (free_entries >= 6'(held_after));

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      release_want[p] = core_ready & (withheld[p] != 2'd0) & page_ok & entry_ok;
    end
    release_grant = 2'b00;
    if (release_want == 2'b11) begin
      release_grant[~release_last] = 1'b1;
    end else begin
      release_grant = release_want;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      withheld         <= '0;
      release_last     <= 1'b0;
      credit_release_a <= 1'b0;
      credit_release_b <= 1'b0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (!core_ready) begin
          withheld[p] <= '0;
        end else begin
          withheld[p] <= withheld[p]
                       + 2'(frame_end_valid & (frame_end_port == 1'(p)))
                       - 2'(release_grant[p]);
        end
      end
      if (|release_grant) begin
        release_last <= release_grant[1];
      end
      credit_release_a <= release_grant[0];
      credit_release_b <= release_grant[1];
    end
  end

  // ==========================================================================
  //  Segment trigger and status
  // ==========================================================================

  // Segments are needed while the free pages plus the pages held by the
  // host are short of the backing of all six credits and one more, withheld
  // credits included. Counting the withheld credits keeps cuts going while
  // both ports send long sequences. release_need is left to the releases.
  logic [9:0] segment_need;

  assign segment_need = 10'd231 - 10'(frame_pages[0]) - 10'(frame_pages[1]);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      segment_needed <= 1'b0;
      st_free_pages  <= 9'd256;
    end else begin
      segment_needed <= (free_total + 10'(host_pages)) < segment_need;
      st_free_pages  <= free_total[8:0];
    end
  end

  assign st_withheld_a = withheld[0];
  assign st_withheld_b = withheld[1];

  // ==========================================================================
  //  Page wait
  // ==========================================================================

  // A port that waits for a page is granted or cut off in the next cycle
  for (genvar p = 0; p < 2; p++) begin : g_wait
    assert property (@(posedge core_clk) disable iff (!core_ready)
      alloc_wait[p] |=> !alloc_wait[p]);
  end

endmodule
