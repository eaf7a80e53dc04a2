// ----------------------------------------------------------------------------
//  fcrx_seq.sv : header pipeline and sequence context
// ----------------------------------------------------------------------------

module fcrx_seq
  import fcrx_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  core_ready,
  input  logic                  scan_en,
  input  logic                  hold,

  // Line FIFO read sides
  input  logic                  word_valid_a,
  input  fifo_word_t            word_a,
  output logic                  word_pop_a,
  input  logic                  word_valid_b,
  input  fifo_word_t            word_b,
  output logic                  word_pop_b,

  // Exchange lookup
  output logic                  lookup_valid,
  output logic                  lookup_port,
  output logic [23:0]           lookup_s_id,
  output logic [15:0]           lookup_ox_id,
  output logic [7:0]            lookup_seq_id,
  output logic [31:0]           lookup_offset,
  input  logic                  match_valid,
  input  logic                  match_hit,
  input  logic                  match_full,
  input  logic [ENTRY_BITS-1:0] match_index,

  // Exchange entry fields
  output logic [ENTRY_BITS-1:0] field_index,
  input  logic [31:0]           field_seg_start,
  input  logic [8:0]            field_page_count,
  input  logic                  field_error,
  input  logic                  field_timeout,
  input  logic                  field_port,
  input  logic [23:0]           field_s_id,
  input  logic [15:0]           field_ox_id,
  input  logic [7:0]            field_seq_id,

  // Exchange frame end
  output logic                  end_valid,
  output logic [ENTRY_BITS-1:0] end_index,
  output logic                  end_commit,
  output logic                  end_release,
  output logic                  end_error,
  output logic                  end_close,
  output logic [8:0]            end_page_count,
  output logic                  end_tail_partial,

  // Exchange descriptor selection
  input  logic                  final_pending,
  input  logic [ENTRY_BITS-1:0] final_index,
  output logic                  final_issued,
  output logic [ENTRY_BITS-1:0] final_issued_index,
  input  logic                  segment_candidate,
  input  logic [ENTRY_BITS-1:0] segment_index,
  input  logic                  segment_eligible,
  output logic                  segment_cut,
  output logic [ENTRY_BITS-1:0] segment_cut_index,
  output logic [31:0]           segment_cut_start,

  // Buffer manager
  output logic [1:0]            alloc_request,
  output logic [1:0]            alloc_link,
  output logic [1:0][7:0]       alloc_link_page,
  input  logic [1:0]            alloc_grant,
  input  logic [7:0]            alloc_page,
  input  logic [1:0]            alloc_wait,
  output logic                  frame_end_valid,
  output logic                  frame_end_port,
  output logic                  frame_end_rollback,
  input  logic [1:0]            frame_end_ready,
  input  logic [1:0][5:0]       frame_pages,
  input  logic [1:0][7:0]       frame_first_page,
  input  logic                  segment_needed,

  // Store path
  output logic [1:0]            pay_valid,
  output logic [1:0][31:0]      pay_data,
  output logic [1:0][7:0]       pay_page,
  output logic [1:0][2:0]       pay_word,
  output logic [1:0]            pay_half,
  output logic [1:0]            pay_alone,
  output logic [1:0]            pay_flush,
  input  logic [1:0]            pack_ready,
  input  logic [1:0]            pack_idle,
  input  logic                  store_write_valid,
  input  logic [7:0]            store_write_page,

  // Descriptor requests
  output logic                  dsc_req_valid,
  input  logic                  dsc_req_ready,
  output logic [23:0]           dsc_req_s_id,
  output logic [15:0]           dsc_req_ox_id,
  output logic [7:0]            dsc_req_seq_id,
  output logic                  dsc_req_port,
  output logic                  dsc_req_last,
  output logic                  dsc_req_error,
  output logic                  dsc_req_timeout,
  output logic [15:0]           dsc_req_byte_count,
  output logic [8:0]            dsc_req_page_count,
  output logic [31:0]           dsc_req_offset,
  output logic [7:0]            dsc_req_head_page,
  output logic [5:0]            dsc_req_entry,

  // Events
  output logic [1:0]            ev_good,
  output logic [1:0]            ev_rollback,
  output logic [1:0]            ev_discard
);

  typedef enum logic [1:0] {
    PORT_HEADER,
    PORT_LOOKUP,
    PORT_BODY,
    PORT_ENDING
  } port_state_t;

  // ==========================================================================
  //  Line words
  // ==========================================================================

  logic [1:0]  word_valid;
  fifo_word_t  word [2];
  logic [1:0]  word_pop;
  logic [1:0]  head_header;
  logic [1:0]  head_last;
  logic [1:0]  head_payload;
  logic [1:0]  head_end;
  logic [1:0]  head_good_end;

  assign word_valid = {word_valid_b, word_valid_a};
  assign word[0]    = word_a;
  assign word[1]    = word_b;
  assign word_pop_a = word_pop[0];
  assign word_pop_b = word_pop[1];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      head_header[p]   = core_ready & word_valid[p] & (word[p].kind == KIND_HEADER);
      head_last[p]     = head_header[p] & (word[p].info == 4'd5);
      head_payload[p]  = core_ready & word_valid[p] & (word[p].kind == KIND_PAYLOAD);
      head_end[p]      = core_ready & word_valid[p] & (word[p].kind == KIND_END);
      head_good_end[p] = head_end[p] & ((word[p].info == END_EOFN) | (word[p].info == END_EOFT));
    end
  end

  // ==========================================================================
  //  Per-port state
  // ==========================================================================

  port_state_t           state         [2];
  logic [1:0]            abort;
  logic [23:0]           hdr_s_id      [2];
  logic [1:0]            hdr_end_seq;
  logic [1:0]            hdr_fill      [2];
  logic [7:0]            hdr_seq_id    [2];
  logic [15:0]           hdr_seq_cnt   [2];
  logic [15:0]           hdr_ox_id     [2];
  logic [31:0]           hdr_offset    [2];
  logic [1:0]            has_entry;
  logic [1:0]            first_frame;
  logic [1:0]            discard;
  logic [1:0]            header_discard;
  logic [1:0]            seq_error;
  logic [1:0]            cut;
  logic [1:0]            fresh;
  logic [1:0]            first_word;
  logic [ENTRY_BITS-1:0] entry         [2];
  logic [12:0]           position      [2];
  logic [7:0]            page          [2];
  logic [7:0]            head          [2];
  logic [8:0]            chain_pages   [2];
  logic [9:0]            words         [2];
  logic [1:0]            drop;
  logic [1:0]            new_page;
  logic [1:0]            no_page;
  logic [1:0]            lookup_request;
  logic [1:0]            lookup_grant;
  logic [1:0]            end_request;
  logic [1:0]            end_grant;
  logic [1:0]            load_frame;

  // Stage 3 result, shared by both ports
  logic                  s3_valid;
  logic                  s3_port;
  logic                  s3_hit;
  logic                  s3_full;
  logic [ENTRY_BITS-1:0] s3_index;
  logic [14:0]           s3_seg_start;
  logic [8:0]            s3_page_count;
  context_row_t          row;
  logic                  sequence_ok;
  logic [14:0]           chain_bytes;

  for (genvar p = 0; p < 2; p++) begin : g_port
    logic        in_header;
    logic        in_body;
    logic        need_pair;
    logic        pair_ok;
    logic        accept;
    logic        to_ending;
    logic        runt;
    logic [31:0] data;
    logic [3:0]  index;
    logic        w1_clk;
    logic        w2_clk;
    logic        w3_clk;
    logic        w4_clk;
    logic        w5_clk;
    logic [23:0] w1_s_id;
    logic        w2_end_seq;
    logic [1:0]  w2_fill;
    logic [7:0]  w3_seq_id;
    logic [15:0] w3_seq_cnt;
    logic [15:0] w4_ox_id;
    logic [31:0] w5_offset;

    assign data      = word[p].data;
    assign index     = word[p].info;
    assign in_header = (state[p] == PORT_HEADER);
    assign in_body   = (state[p] == PORT_BODY);
    assign load_frame[p] = s3_valid & (s3_port == 1'(p));

    // header collection
    assign lookup_request[p] = in_header & head_last[p];
    assign runt              = in_header & head_end[p];

    // payload placement
    assign drop[p]     = discard[p] | cut[p];
    assign new_page[p] = (position[p][3:0] == 4'd0);
    assign need_pair   = position[p][0] | first_word[p];
    assign pair_ok     = ~need_pair | pack_ready[p];

    assign alloc_request[p]   = in_body & ~abort[p] & head_payload[p] & ~drop[p] & new_page[p] & pair_ok;
    assign alloc_link[p]      = (position[p] != 13'd0);
    assign alloc_link_page[p] = page[p];
    assign no_page[p]         = alloc_request[p] & ~alloc_grant[p] & ~alloc_wait[p];

    assign accept = in_body & ~abort[p] & head_payload[p] & ~drop[p] & pair_ok & (~new_page[p] | alloc_grant[p]);

    assign pay_valid[p] = accept;
    assign pay_data[p]  = data;
    assign pay_page[p]  = new_page[p] ? alloc_page : page[p];
    assign pay_word[p]  = position[p][3:1];
    assign pay_half[p]  = position[p][0];
    assign pay_alone[p] = first_word[p] & ~position[p][0];

    // The packer's low half is flushed before the frame may end
    assign to_ending    = in_body & (abort[p] | head_end[p]) & pack_ready[p];
    assign pay_flush[p] = to_ending;

    assign end_request[p] = (state[p] == PORT_ENDING)
                          & pack_idle[p]
                          & frame_end_ready[p]
                          & (abort[p] | head_end[p]);

    always_comb begin
      word_pop[p] = 1'b0;
      if (in_header) begin
        word_pop[p] = (head_header[p] & ~head_last[p]) | head_payload[p] | lookup_grant[p];
      end else if (in_body) begin
        word_pop[p] = accept | no_page[p] | (~abort[p] & head_payload[p] & drop[p]);
      end else if (state[p] == PORT_ENDING) begin
        word_pop[p] = end_grant[p] & ~abort[p];
      end
    end

    // state
    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        state[p] <= PORT_HEADER;
        abort[p] <= 1'b0;
      end else begin
        case (state[p])
          PORT_HEADER: begin
            if (lookup_grant[p]) begin
              state[p] <= PORT_LOOKUP;
            end else if (runt) begin
              state[p] <= PORT_ENDING;
            end
          end
          PORT_LOOKUP: begin
            if (load_frame[p]) begin
              state[p] <= PORT_BODY;
            end
          end
          PORT_BODY: begin
            if (to_ending) begin
              state[p] <= PORT_ENDING;
            end
          end
          default: begin
            if (end_grant[p]) begin
              state[p] <= PORT_HEADER;
            end
          end
        endcase

        // A line reset cuts off the frame in flight
        if (end_grant[p]) begin
          abort[p] <= 1'b0;
        end else if (!core_ready && !in_header) begin
          abort[p] <= 1'b1;
        end
      end
    end

    // frame context
    always_ff @(posedge core_clk) begin
      if (runt) begin
        has_entry[p]      <= 1'b0;
        first_frame[p]    <= 1'b0;
        discard[p]        <= 1'b1;
        header_discard[p] <= 1'b0;
        seq_error[p]      <= 1'b0;
        cut[p]            <= 1'b0;
        words[p]          <= '0;
      end else if (load_frame[p]) begin
        has_entry[p]      <= ~s3_full;
        first_frame[p]    <= ~s3_hit & ~s3_full;
        discard[p]        <= s3_full | ~sequence_ok;
        header_discard[p] <= s3_full | ~sequence_ok;
        seq_error[p]      <= s3_hit & ~sequence_ok;
        cut[p]            <= 1'b0;
        entry[p]          <= s3_index;
        position[p]       <= chain_bytes[14:2];
        fresh[p]          <= (chain_bytes[14:2] == 13'd0);
        page[p]           <= row.tail_page;
        head[p]           <= row.head_page;
        chain_pages[p]    <= s3_page_count;
        first_word[p]     <= 1'b1;
        words[p]          <= '0;
      end else if (accept) begin
        position[p]       <= position[p] + 13'd1;
        page[p]           <= pay_page[p];
        first_word[p]     <= 1'b0;
        words[p]          <= words[p] + 10'd1;
      end else if (no_page[p]) begin
        cut[p]            <= 1'b1;
      end
    end

    // header registers, one gated group per header word
    fcrx_clock_gate u_w1_gate (
      .clk         (core_clk),
      .enable      (in_header & head_header[p] & (index == 4'd1)),
      .test_enable (scan_en),
      .gated_clk   (w1_clk)
    );

    fcrx_clock_gate u_w2_gate (
      .clk         (core_clk),
      .enable      (in_header & head_header[p] & (index == 4'd2)),
      .test_enable (scan_en),
      .gated_clk   (w2_clk)
    );

    fcrx_clock_gate u_w3_gate (
      .clk         (core_clk),
      .enable      (in_header & head_header[p] & (index == 4'd3)),
      .test_enable (scan_en),
      .gated_clk   (w3_clk)
    );

    fcrx_clock_gate u_w4_gate (
      .clk         (core_clk),
      .enable      (in_header & head_header[p] & (index == 4'd4)),
      .test_enable (scan_en),
      .gated_clk   (w4_clk)
    );

    fcrx_clock_gate u_w5_gate (
      .clk         (core_clk),
      .enable      (lookup_grant[p]),
      .test_enable (scan_en),
      .gated_clk   (w5_clk)
    );

    always_ff @(posedge w1_clk) begin
      w1_s_id <= data[23:0];
    end

    always_ff @(posedge w2_clk) begin
      w2_end_seq <= data[19];
      w2_fill    <= data[1:0];
    end

    always_ff @(posedge w3_clk) begin
      w3_seq_id  <= data[31:24];
      w3_seq_cnt <= data[15:0];
    end

    always_ff @(posedge w4_clk) begin
      w4_ox_id <= data[31:16];
    end

    always_ff @(posedge w5_clk) begin
      w5_offset <= data;
    end

    assign hdr_s_id[p]    = w1_s_id;
    assign hdr_end_seq[p] = w2_end_seq;
    assign hdr_fill[p]    = w2_fill;
    assign hdr_seq_id[p]  = w3_seq_id;
    assign hdr_seq_cnt[p] = w3_seq_cnt;
    assign hdr_ox_id[p]   = w4_ox_id;
    assign hdr_offset[p]  = w5_offset;
  end

  // ==========================================================================
  //  Context slot arbitration
  // ==========================================================================

  // One context SRAM access a cycle: a segment's row write first, then frame
  // ends, then lookups, then descriptor reads. A header's lookup request
  // cancels a cut anywhere from its row read to its row write, so that no
  // frame starts on a chain that is being cut and no header ever waits for
  // a cut. A descriptor starts only in a cycle in which no header waits. A
  // header then waits at most for one access of the other port.
  logic                  d1_valid;
  logic                  d1_segment;
  logic [ENTRY_BITS-1:0] d1_index;
  logic                  d2_valid;
  logic                  d2_segment;
  logic [ENTRY_BITS-1:0] d2_index;
  logic                  d3_valid;
  logic                  d3_segment;
  logic [ENTRY_BITS-1:0] d3_index;
  logic                  segment_write;
  logic                  segment_busy;
  logic                  cut_cancel;
  logic                  cut_write;
  logic                  cut_wanted;
  logic                  cut_turn;
  logic [1:0]            end_held;
  logic [1:0]            end_guard;
  logic                  desc_start;
  logic                  desc_segment;
  logic                  segment_go;
  logic [1:0]            segment_guard;
  logic                  end_last;
  logic                  lookup_last;

  assign segment_write = d3_valid & d3_segment;
  assign segment_busy  = (d1_valid & d1_segment) | (d2_valid & d2_segment) | segment_write;
  assign cut_cancel    = |lookup_request;
  assign cut_write     = segment_write & ~cut_cancel;

  always_comb begin
    end_grant = 2'b00;
    if (!segment_write) begin
      if (end_request == 2'b11) begin
        end_grant[~end_last] = 1'b1;
      end else begin
        end_grant = end_request;
      end
    end
  end

  // A cut starts whenever the trigger wants one and the guard has run out,
  // except while a port carries the frame after one whose end word waited
  // for a cut's row write, so that no row write falls on the end words of
  // two frames in a row of one port (line FIFO budget).
  assign cut_wanted = segment_needed & segment_candidate & segment_eligible;

  assign segment_go = cut_wanted
                    & (segment_guard == 2'd0)
                    & ~(|end_guard);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      end_held  <= 2'b00;
      end_guard <= 2'b00;
    end else begin
      for (int p = 0; p < 2; p++) begin
        end_held[p]  <= (segment_write & end_request[p]) | (end_held[p] & ~load_frame[p]);
        end_guard[p] <= (end_held[p] & load_frame[p]) | (end_guard[p] & ~end_grant[p]);
      end
    end
  end

  // Once a final descriptor has gone ahead of a wanted cut, the cut goes
  // before any further final until it writes its row or is no longer wanted
  assign desc_start = ~hold
                    & ~dsc_req_valid
                    & ~d1_valid
                    & ~d2_valid
                    & ~d3_valid
                    & ((final_pending & ~(cut_turn & cut_wanted)) | segment_go)
                    & ~(|end_grant)
                    & ~(|lookup_request);

  assign desc_segment = ~final_pending | (cut_turn & cut_wanted);

  // The key mux select comes from the requests alone, so the match path
  // does not wait for the slot decision.
  logic lookup_allowed;

  assign lookup_allowed = ~(segment_busy & ~cut_cancel) & (end_grant == 2'b00);
  assign lookup_port    = lookup_request[1] & (~lookup_request[0] | ~lookup_last);
  assign lookup_valid   = lookup_allowed & (|lookup_request);

  always_comb begin
    lookup_grant = 2'b00;
    lookup_grant[lookup_port] = lookup_valid;
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      end_last    <= 1'b0;
      lookup_last <= 1'b0;
    end else begin
      if (|end_grant) begin
        end_last <= end_grant[1];
      end
      if (|lookup_grant) begin
        lookup_last <= lookup_grant[1];
      end
    end
  end

  // ==========================================================================
  //  Lookup, cycle 0
  // ==========================================================================

  assign lookup_s_id   = hdr_s_id[lookup_port];
  assign lookup_ox_id  = hdr_ox_id[lookup_port];
  assign lookup_seq_id = hdr_seq_id[lookup_port];
  assign lookup_offset = word[lookup_port].data;

  // ==========================================================================
  //  Frame end
  // ==========================================================================

  logic         end_any;
  logic         end_port;
  logic         end_good;
  logic         end_committed;
  logic [11:0]  frame_bytes;
  context_row_t commit_row;

  assign end_any       = |end_grant;
  assign end_port      = end_grant[1];
  assign end_good      = ~abort[end_port] & head_good_end[end_port] & ~cut[end_port];
  assign end_committed = end_good & has_entry[end_port] & ~discard[end_port];

  assign end_valid        = end_any & has_entry[end_port];
  assign end_index        = entry[end_port];
  assign end_commit       = end_committed;
  assign end_release      = first_frame[end_port] & ~end_committed;
  assign end_error        = end_good & seq_error[end_port];
  assign end_close        = (end_committed | (end_good & seq_error[end_port])) & hdr_end_seq[end_port];
  assign end_page_count   = chain_pages[end_port] + 9'(frame_pages[end_port]);
  assign end_tail_partial = (position[end_port][3:0] != 4'd0)
                          | ((words[end_port] != 10'd0) & (hdr_fill[end_port] != 2'd0));

  assign frame_end_valid    = end_any;
  assign frame_end_port     = end_port;
  assign frame_end_rollback = ~end_committed;

  assign frame_bytes = (words[end_port] == 10'd0) ? 12'd0 : {words[end_port], 2'b00} - 12'(hdr_fill[end_port]);

  always_comb begin
    commit_row.seq_cnt     = hdr_seq_cnt[end_port];
    commit_row.next_offset = hdr_offset[end_port] + 32'(frame_bytes);
    commit_row.tail_page   = page[end_port];
    if (fresh[end_port] && frame_pages[end_port] != 6'd0) begin
      commit_row.head_page = frame_first_page[end_port];
    end else begin
      commit_row.head_page = head[end_port];
    end
  end

  // ==========================================================================
  //  Exchange context SRAM
  // ==========================================================================

  // A lookup's address is the exchange table's registered match index, so the
  // row read starts in cycle 1 without another register stage.
  logic                  ctx_enable;
  logic                  ctx_write;
  logic                  ctx_use_match;
  logic [ENTRY_BITS-1:0] ctx_index;
  context_row_t          ctx_wdata;
  logic [ENTRY_BITS-1:0] ctx_addr;
  context_row_t          ctx_rdata;
  context_row_t          segment_row;

  always_comb begin
    segment_row           = row;
    segment_row.head_page = row.tail_page;
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ctx_enable    <= 1'b0;
      ctx_write     <= 1'b0;
      ctx_use_match <= 1'b0;
    end else begin
      ctx_enable    <= cut_write | (end_committed & end_any) | desc_start | lookup_valid;
      ctx_write     <= cut_write | (end_committed & end_any);
      ctx_use_match <= lookup_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (segment_write) begin
      ctx_index <= d3_index;
    end else if (end_any) begin
      ctx_index <= entry[end_port];
    end else if (desc_start) begin
      ctx_index <= desc_segment ? segment_index : final_index;
    end
  end

  // Write data, clocked only for a row write
  logic wdata_clk;

  fcrx_clock_gate u_wdata_gate (
    .clk         (core_clk),
    .enable      (segment_write | end_any),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    if (segment_write) begin
      ctx_wdata <= segment_row;
    end else if (end_any) begin
      ctx_wdata <= commit_row;
    end
  end

  assign ctx_addr    = ctx_use_match ? match_index : ctx_index;
  assign field_index = ctx_addr;

  fcrx_sram_context u_context (
    .clk        (core_clk),
    .enable     (ctx_enable),
    .write      (ctx_write),
    .addr       (6'(ctx_addr)),
    .write_data (ctx_wdata),
    .read_data  (ctx_rdata)
  );

  // ==========================================================================
  //  Header pipeline, cycles 1 to 3
  // ==========================================================================

  logic                  s1_port;
  logic                  s2_valid;
  logic                  s2_port;
  logic                  s2_hit;
  logic                  s2_full;
  logic [ENTRY_BITS-1:0] s2_index;
  logic [14:0]           s2_seg_start;
  logic [8:0]            s2_page_count;
  logic                  row_clk;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s2_valid <= match_valid;
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    s1_port       <= lookup_port;
    s2_port       <= s1_port;
    s2_hit        <= match_hit;
    s2_full       <= match_full;
    s2_index      <= match_index;
    s2_seg_start  <= field_seg_start[14:0];
    s2_page_count <= field_page_count;
    s3_port       <= s2_port;
    s3_hit        <= s2_hit;
    s3_full       <= s2_full;
    s3_index      <= s2_index;
    s3_seg_start  <= s2_seg_start;
    s3_page_count <= s2_page_count;
  end

  // Row register, loaded only in the cycle after a row read
  fcrx_clock_gate u_row_gate (
    .clk         (core_clk),
    .enable      (s2_valid | d2_valid),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row <= ctx_rdata;
  end

  // Cycle 3: SEQ_CNT and offset checks on a hit
  assign chain_bytes = s3_hit ? row.next_offset[14:0] - s3_seg_start : 15'd0;
  assign sequence_ok = ~s3_hit
                     | ((hdr_seq_cnt[s3_port] == row.seq_cnt + 16'd1)
                      & (hdr_offset[s3_port] == row.next_offset)
                      & (chain_bytes[1:0] == 2'd0));

  // ==========================================================================
  //  Descriptor requests
  // ==========================================================================

  logic [15:0] desc_bytes;
  logic        dsc_accept;

  assign desc_bytes = row.next_offset[15:0] - dsc_req_offset[15:0];
  assign dsc_accept = dsc_req_valid & dsc_req_ready;

  assign segment_cut        = cut_write;
  assign segment_cut_index  = d3_index;
  assign segment_cut_start  = dsc_req_offset + {17'd0, desc_bytes[14:6], 6'd0};
  assign final_issued       = dsc_accept & dsc_req_last;
  assign final_issued_index = ENTRY_BITS'(dsc_req_entry);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      d1_valid      <= 1'b0;
      d2_valid      <= 1'b0;
      d3_valid      <= 1'b0;
      dsc_req_valid <= 1'b0;
      segment_guard <= '0;
      cut_turn      <= 1'b0;
    end else begin
      d1_valid <= desc_start;
      d2_valid <= d1_valid & ~(d1_segment & cut_cancel);
      d3_valid <= d2_valid & ~(d2_segment & cut_cancel);
      if (d3_valid & ~(d3_segment & cut_cancel)) begin
        dsc_req_valid <= 1'b1;
      end else if (dsc_accept) begin
        dsc_req_valid <= 1'b0;
      end

      // host_pages follows an accepted segment one cycle later, and the
      // longest-chain choice follows a frame end two cycles later
      if (end_any | (dsc_accept & ~dsc_req_last)) begin
        segment_guard <= 2'd2;
      end else if (segment_guard != 2'd0) begin
        segment_guard <= segment_guard - 2'd1;
      end

      // turn of a waiting cut, kept through a cancelled cut
      if (cut_write | ~cut_wanted) begin
        cut_turn <= 1'b0;
      end else if (desc_start & ~desc_segment) begin
        cut_turn <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    d1_segment <= desc_segment;
    d1_index   <= desc_segment ? segment_index : final_index;
    d2_segment <= d1_segment;
    d2_index   <= d1_index;
    d3_segment <= d2_segment;
    d3_index   <= d2_index;
    if (d1_valid) begin
      dsc_req_last <= ~d1_segment;
    end
  end

  // Request fields, clocked only in the two cycles that load them. The
  // header-stall proof reads dsc_req_last and dsc_req_valid, which stay on
  // the free clock.
  logic dsc_clk;

  fcrx_clock_gate u_dsc_gate (
    .clk         (core_clk),
    .enable      (d1_valid | d3_valid),
    .test_enable (scan_en),
    .gated_clk   (dsc_clk)
  );

  always_ff @(posedge dsc_clk) begin
    // entry fields, cycle a+1
    if (d1_valid) begin
      dsc_req_s_id       <= field_s_id;
      dsc_req_ox_id      <= field_ox_id;
      dsc_req_seq_id     <= field_seq_id;
      dsc_req_port       <= field_port;
      dsc_req_error      <= field_error & ~d1_segment;
      dsc_req_timeout    <= field_timeout & ~d1_segment;
      dsc_req_offset     <= field_seg_start;
      dsc_req_page_count <= field_page_count;
      dsc_req_entry      <= 6'(d1_index);
    end

    // chain from the row, cycle a+3
    if (d3_valid) begin
      dsc_req_head_page <= row.head_page;
      if (d3_segment) begin
        dsc_req_byte_count <= {1'b0, desc_bytes[14:6], 6'd0};
        dsc_req_page_count <= desc_bytes[14:6];
      end else begin
        dsc_req_byte_count <= desc_bytes;
      end
    end
  end

  // ==========================================================================
  //  Events
  // ==========================================================================

  // A frame discarded at its header counts as a discard whatever its end. A
  // runt never reaches its lookup and counts as a rollback.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ev_good     <= '0;
      ev_rollback <= '0;
      ev_discard  <= '0;
    end else begin
      ev_good     <= end_grant & {2{end_committed}};
      ev_discard  <= end_grant & {2{header_discard[end_port]}};
      ev_rollback <= end_grant & {2{~end_committed & ~header_discard[end_port]}};
    end
  end

  // ==========================================================================
  //  Header-to-store latency
  // ==========================================================================

  // Cycle 0 pops the last header word, cycle 4 packs the first payload word
  // and cycle 6 writes it. The check applies when the word and a page are
  // there at cycle 4 and the other port's pair slot is empty at cycle 5.
  for (genvar p = 0; p < 2; p++) begin : g_latency
    assert property (@(posedge core_clk) disable iff (!core_ready)
      $past(lookup_grant[p], 4) |-> (state[p] == PORT_BODY));

    assert property (@(posedge core_clk) disable iff (!core_ready)
      ($past(lookup_grant[p], 6)
       && $past(head_payload[p] & ~abort[p] & ~drop[p] & ~alloc_wait[p] & ~no_page[p], 2)
       && $past(pack_ready[1 - p], 1))
      |-> (store_write_valid && store_write_page == $past(pay_page[p], 2)));
  end

  // ==========================================================================
  //  Header stall
  // ==========================================================================

  // A header that has waited a cycle for its row read is granted in the
  // next one, since no cut can hold it and the other port takes at most one
  // access ahead of it. The line FIFO budget counts on this bound.
  logic [1:0] header_waiting;

  assign header_waiting = lookup_request & ~lookup_grant;

  for (genvar p = 0; p < 2; p++) begin : g_stall
    assert property (@(posedge core_clk) disable iff (!core_ready)
      (lookup_request[p] && $past(header_waiting[p], 1))
      |-> lookup_grant[p]);
  end

  // ==========================================================================
  //  Cut waits
  // ==========================================================================

  // A wanted cut starts and writes its row within CUT_HOLD_BOUND cycles,
  // counted over the cycles in which only frames hold it: no descriptor is
  // pending, under way or refused, no final may go first and no end guard
  // runs. At most one final descriptor goes ahead of it. A header never
  // waits for a cut.
  localparam int CUT_HOLD_BOUND = 48;

  logic       cut_waiting;
  logic       frames_hold;
  logic [7:0] cut_hold;
  logic [1:0] finals_ahead;

  assign cut_waiting = cut_wanted | (d1_valid & d1_segment) | (d2_valid & d2_segment) | segment_write;
  assign frames_hold = cut_wanted
                     & ~(|end_guard)
                     & ~(final_pending & ~cut_turn)
                     & ~hold
                     & ~dsc_req_valid
                     & ~d1_valid
                     & ~d2_valid
                     & ~d3_valid
                     & ~desc_start;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cut_hold     <= '0;
      finals_ahead <= '0;
    end else if (cut_write | ~cut_waiting) begin
      cut_hold     <= '0;
      finals_ahead <= '0;
    end else begin
      if (frames_hold && cut_hold != 8'hff) begin
        cut_hold <= cut_hold + 8'd1;
      end
      if (desc_start && !desc_segment && cut_wanted && finals_ahead != 2'd3) begin
        finals_ahead <= finals_ahead + 2'd1;
      end
    end
  end

  assert property (@(posedge core_clk) disable iff (!core_ready)
    cut_hold <= 8'(CUT_HOLD_BOUND));

  assert property (@(posedge core_clk) disable iff (!core_ready)
    finals_ahead <= 2'd1);

  assert property (@(posedge core_clk) disable iff (!core_ready)
    (|lookup_request) |-> ((|lookup_grant) | (|end_grant)));

endmodule
