// ----------------------------------------------------------------------------
//  fcrx_xchg.sv : exchange table, one-cycle match and entry state
// ----------------------------------------------------------------------------

module fcrx_xchg
  import fcrx_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  scan_en,

  // Lookup, cycle 0
  input  logic                  lookup_valid,
  input  logic                  lookup_port,
  input  logic [23:0]           lookup_s_id,
  input  logic [15:0]           lookup_ox_id,
  input  logic [7:0]            lookup_seq_id,
  input  logic [31:0]           lookup_offset,
  output logic                  match_valid,
  output logic                  match_hit,
  output logic                  match_full,
  output logic [ENTRY_BITS-1:0] match_index,

  // Entry field read
  input  logic [ENTRY_BITS-1:0] field_index,
  output logic [31:0]           field_seg_start,
  output logic [8:0]            field_page_count,
  output logic                  field_error,
  output logic                  field_timeout,
  output logic                  field_port,
  output logic [23:0]           field_s_id,
  output logic [15:0]           field_ox_id,
  output logic [7:0]            field_seq_id,

  // Frame end
  input  logic                  end_valid,
  input  logic [ENTRY_BITS-1:0] end_index,
  input  logic                  end_commit,
  input  logic                  end_release,
  input  logic                  end_error,
  input  logic                  end_close,
  input  logic [8:0]            end_page_count,
  input  logic                  end_tail_partial,

  // Descriptor selection and updates
  output logic                  final_pending,
  output logic [ENTRY_BITS-1:0] final_index,
  input  logic                  final_issued,
  input  logic [ENTRY_BITS-1:0] final_issued_index,
  output logic                  segment_candidate,
  output logic [ENTRY_BITS-1:0] segment_index,
  output logic                  segment_eligible,
  input  logic                  segment_cut,
  input  logic [ENTRY_BITS-1:0] segment_cut_index,
  input  logic [31:0]           segment_cut_start,

  // Host entry release
  input  logic                  entry_free_valid,
  input  logic [5:0]            entry_free_index,

  // Configuration
  input  logic [23:0]           cfg_timeout_tick,

  // Entry resources
  output logic [5:0]            free_entries,
  output logic                  entries_closing,
  output logic [5:0]            st_free_entries,

  // Events
  output logic [5:0]            ev_timeout
);

  localparam int GROUPS = (EXCHANGES + 7) / 8;

  // ==========================================================================
  //  Entry state
  // ==========================================================================

  logic [EXCHANGES-1:0] valid;
  logic [EXCHANGES-1:0] open;
  logic [EXCHANGES-1:0] in_flight;
  logic [EXCHANGES-1:0] error;
  logic [EXCHANGES-1:0] timed_out;
  logic [EXCHANGES-1:0] final_wait;
  logic [EXCHANGES-1:0] tail_partial;
  logic [1:0]           age        [EXCHANGES];
  logic [8:0]           page_count [EXCHANGES];
  logic [31:0]          seg_start  [EXCHANGES];
  logic                 key_port   [EXCHANGES];
  logic [23:0]          key_s_id   [EXCHANGES];
  logic [15:0]          key_ox_id  [EXCHANGES];
  logic [7:0]           key_seq_id [EXCHANGES];

  // ==========================================================================
  //  Match
  // ==========================================================================

  logic [EXCHANGES-1:0]  hit_vector;
  logic [EXCHANGES-1:0]  free_vector;
  logic [EXCHANGES-1:0]  alloc_vector;
  logic [EXCHANGES-1:0]  timeout_vector;
  logic [ENTRY_BITS-1:0] hit_index;
  logic [ENTRY_BITS-1:0] free_index;
  logic                  hit_any;
  logic                  free_any;
  logic                  allocate;

  always_comb begin
    for (int i = 0; i < EXCHANGES; i++) begin
      hit_vector[i] = valid[i]
                    & open[i]
                    & (key_port[i] == lookup_port)
                    & (key_s_id[i] == lookup_s_id)
                    & (key_ox_id[i] == lookup_ox_id)
                    & (key_seq_id[i] == lookup_seq_id);
    end
  end

  // One-hot to index: an open key never matches twice, so OR the indices
  always_comb begin
    hit_index = '0;
    for (int i = 0; i < EXCHANGES; i++) begin
      if (hit_vector[i]) begin
        hit_index = hit_index | ENTRY_BITS'(i);
      end
    end
  end

  assign hit_any = |hit_vector;

  // Lowest free entry, in parallel with the compare
  assign free_vector = ~valid;

  always_comb begin
    free_index = '0;
    for (int i = EXCHANGES - 1; i >= 0; i--) begin
      if (free_vector[i]) begin
        free_index = ENTRY_BITS'(i);
      end
    end
  end

  assign free_any = |free_vector;
  assign allocate = lookup_valid & ~hit_any & free_any;

  always_comb begin
    for (int i = 0; i < EXCHANGES; i++) begin
      alloc_vector[i] = allocate & (free_index == ENTRY_BITS'(i));
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      match_valid <= 1'b0;
    end else begin
      match_valid <= lookup_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    match_hit   <= hit_any;
    match_full  <= ~hit_any & ~free_any;
    match_index <= hit_any ? hit_index : free_index;
  end

  // ==========================================================================
  //  Idle tick
  // ==========================================================================

  logic [23:0] tick_count;
  logic        tick;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tick_count <= '0;
      tick       <= 1'b0;
    end else if (cfg_timeout_tick == '0) begin
      tick_count <= '0;
      tick       <= 1'b0;
    end else if (tick_count + 24'd1 >= cfg_timeout_tick) begin
      tick_count <= '0;
      tick       <= 1'b1;
    end else begin
      tick_count <= tick_count + 24'd1;
      tick       <= 1'b0;
    end
  end

  // ==========================================================================
  //  Entry updates
  // ==========================================================================

  // Allocation, commit and segment cut never share a cycle, so the gated
  // entry fields take one shared write value each.
  logic [31:0] start_data;
  logic [8:0]  count_data;
  logic        partial_data;
  logic        cut_partial;

  always_comb begin
    cut_partial = 1'b0;
    for (int i = 0; i < EXCHANGES; i++) begin
      if (segment_cut_index == ENTRY_BITS'(i)) begin
        cut_partial = tail_partial[i];
      end
    end
  end

  always_comb begin
    if (segment_cut) begin
      start_data   = segment_cut_start;
      count_data   = {8'd0, cut_partial};
      partial_data = cut_partial;
    end else if (allocate) begin
      start_data   = lookup_offset;
      count_data   = 9'd0;
      partial_data = 1'b0;
    end else begin
      start_data   = lookup_offset;
      count_data   = end_page_count;
      partial_data = end_tail_partial;
    end
  end

  // Entry state changes only on a lookup, a frame end, a final descriptor,
  // an entry free or an idle tick, so one gated clock serves every entry
  logic state_enable;
  logic state_clk;

  assign state_enable = lookup_valid | end_valid | final_issued | entry_free_valid | tick;

  fcrx_clock_gate u_state_gate (
    .clk         (core_clk),
    .enable      (state_enable),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  for (genvar i = 0; i < EXCHANGES; i++) begin : g_entry
    logic end_here;
    logic final_here;
    logic cut_here;
    logic free_here;
    logic timeout_here;
    logic key_clk;
    logic start_clk;
    logic chain_clk;
    logic [8:0]  entry_pages;
    logic        entry_partial;
    logic        entry_port;
    logic [23:0] entry_s_id;
    logic [15:0] entry_ox_id;
    logic [7:0]  entry_seq_id;
    logic [31:0] entry_start;

    assign end_here     = end_valid & (end_index == ENTRY_BITS'(i));
    assign final_here   = final_issued & (final_issued_index == ENTRY_BITS'(i));
    assign cut_here     = segment_cut & (segment_cut_index == ENTRY_BITS'(i));
    assign free_here    = entry_free_valid & (entry_free_index == 6'(i));
    assign timeout_here = tick & valid[i] & open[i] & ~in_flight[i] & ~(lookup_valid & hit_vector[i]) & (age[i] == 2'd3);

    assign timeout_vector[i] = timeout_here;

    always_ff @(posedge state_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        valid[i]        <= 1'b0;
        open[i]         <= 1'b0;
        in_flight[i]    <= 1'b0;
        error[i]        <= 1'b0;
        timed_out[i]    <= 1'b0;
        final_wait[i]   <= 1'b0;
        age[i]          <= '0;
      end else if (alloc_vector[i]) begin
        valid[i]        <= 1'b1;
        open[i]         <= 1'b1;
        in_flight[i]    <= 1'b1;
        error[i]        <= 1'b0;
        timed_out[i]    <= 1'b0;
        final_wait[i]   <= 1'b0;
        age[i]          <= '0;
      end else begin
        // allocation and release
        if ((end_here & end_release) | free_here) begin
          valid[i] <= 1'b0;
        end

        // matching
        if ((end_here & (end_release | end_close)) | timeout_here | free_here) begin
          open[i] <= 1'b0;
        end

        // frame in flight
        if (lookup_valid & hit_vector[i]) begin
          in_flight[i] <= 1'b1;
        end else if (end_here) begin
          in_flight[i] <= 1'b0;
        end

        // sequence status
        if (end_here & end_error) begin
          error[i] <= 1'b1;
        end
        if (timeout_here) begin
          timed_out[i] <= 1'b1;
        end

        // final descriptor owed
        if ((end_here & end_close) | timeout_here) begin
          final_wait[i] <= 1'b1;
        end else if (final_here) begin
          final_wait[i] <= 1'b0;
        end

        // idle age
        if ((lookup_valid & hit_vector[i]) | end_here) begin
          age[i] <= '0;
        end else if (tick & valid[i] & open[i] & ~in_flight[i] & (age[i] != 2'd3)) begin
          age[i] <= age[i] + 2'd1;
        end
      end
    end

    // Key, written only at allocation
    fcrx_clock_gate u_key_gate (
      .clk         (core_clk),
      .enable      (alloc_vector[i]),
      .test_enable (scan_en),
      .gated_clk   (key_clk)
    );

    always_ff @(posedge key_clk) begin
      entry_port   <= lookup_port;
      entry_s_id   <= lookup_s_id;
      entry_ox_id  <= lookup_ox_id;
      entry_seq_id <= lookup_seq_id;
    end

    assign key_port[i]   = entry_port;
    assign key_s_id[i]   = entry_s_id;
    assign key_ox_id[i]  = entry_ox_id;
    assign key_seq_id[i] = entry_seq_id;

    // Segment start, written at allocation and at a segment cut
    fcrx_clock_gate u_start_gate (
      .clk         (core_clk),
      .enable      (alloc_vector[i] | cut_here),
      .test_enable (scan_en),
      .gated_clk   (start_clk)
    );

    always_ff @(posedge start_clk) begin
      entry_start <= start_data;
    end

    assign seg_start[i] = entry_start;

    // Committed chain length, written at allocation, commit and cut
    fcrx_clock_gate u_chain_gate (
      .clk         (core_clk),
      .enable      (alloc_vector[i] | (end_here & end_commit) | cut_here),
      .test_enable (scan_en),
      .gated_clk   (chain_clk)
    );

    always_ff @(posedge chain_clk) begin
      entry_pages   <= count_data;
      entry_partial <= partial_data;
    end

    assign page_count[i]   = entry_pages;
    assign tail_partial[i] = entry_partial;
  end

  // ==========================================================================
  //  Field read
  // ==========================================================================

  always_comb begin
    field_seg_start  = '0;
    field_page_count = '0;
    field_error      = 1'b0;
    field_timeout    = 1'b0;
    field_port       = 1'b0;
    field_s_id       = '0;
    field_ox_id      = '0;
    field_seq_id     = '0;
    for (int i = 0; i < EXCHANGES; i++) begin
      if (field_index == ENTRY_BITS'(i)) begin
        field_seg_start  = seg_start[i];
        field_page_count = page_count[i];
        field_error      = error[i];
        field_timeout    = timed_out[i];
        field_port       = key_port[i];
        field_s_id       = key_s_id[i];
        field_ox_id      = key_ox_id[i];
        field_seq_id     = key_seq_id[i];
      end
    end
  end

  // ==========================================================================
  //  Final descriptor selection
  // ==========================================================================

  always_comb begin
    final_index = '0;
    for (int i = EXCHANGES - 1; i >= 0; i--) begin
      if (final_wait[i]) begin
        final_index = ENTRY_BITS'(i);
      end
    end
  end

  assign final_pending = |final_wait;

  // ==========================================================================
  //  Segment candidate, longest eligible chain
  // ==========================================================================

  // Two registered levels of eight-way maximum trees. The winner may be two
  // cycles old, so segment_eligible rechecks it against the present state.
  logic [EXCHANGES-1:0]  eligible;
  logic [8:0]            group_length [GROUPS];
  logic [ENTRY_BITS-1:0] group_index  [GROUPS];

  always_comb begin
    for (int i = 0; i < EXCHANGES; i++) begin
      eligible[i] = valid[i]
                  & open[i]
                  & ~in_flight[i]
                  & (page_count[i] > {8'd0, tail_partial[i]});
    end
  end

  always_ff @(posedge core_clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      logic [8:0]            length [8];
      logic [ENTRY_BITS-1:0] index  [8];
      for (int k = 0; k < 8; k++) begin
        if (g * 8 + k < EXCHANGES) begin
          length[k] = eligible[g * 8 + k] ? page_count[g * 8 + k] : 9'd0;
        end else begin
          length[k] = 9'd0;
        end
        index[k] = ENTRY_BITS'(g * 8 + k);
      end
      for (int step = 1; step < 8; step = step * 2) begin
        for (int k = 0; k < 8; k = k + 2 * step) begin
          if (length[k + step] > length[k]) begin
            length[k] = length[k + step];
            index[k]  = index[k + step];
          end
        end
      end
      group_length[g] <= length[0];
      group_index[g]  <= index[0];
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      segment_candidate <= 1'b0;
      segment_index     <= '0;
    end else begin
      logic [8:0]            length [8];
      logic [ENTRY_BITS-1:0] index  [8];
      for (int k = 0; k < 8; k++) begin
        if (k < GROUPS) begin
          length[k] = group_length[k];
          index[k]  = group_index[k];
        end else begin
          length[k] = 9'd0;
          index[k]  = '0;
        end
      end
      for (int step = 1; step < 8; step = step * 2) begin
        for (int k = 0; k < 8; k = k + 2 * step) begin
          if (length[k + step] > length[k]) begin
            length[k] = length[k + step];
            index[k]  = index[k + step];
          end
        end
      end
      segment_candidate <= (length[0] != 9'd0);
      segment_index     <= index[0];
    end
  end

  always_comb begin
    segment_eligible = 1'b0;
    for (int i = 0; i < EXCHANGES; i++) begin
      if (segment_index == ENTRY_BITS'(i)) begin
        segment_eligible = eligible[i];
      end
    end
  end

  // ==========================================================================
  //  Entry resources
  // ==========================================================================

  logic [5:0] free_total;

  always_comb begin
    free_total = '0;
    for (int i = 0; i < EXCHANGES; i++) begin
      free_total = free_total + 6'(free_vector[i]);
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      free_entries    <= 6'(EXCHANGES);
      entries_closing <= 1'b0;
    end else begin
      free_entries    <= free_total;
      entries_closing <= |(valid & ~open);
    end
  end

  assign st_free_entries = free_entries;

  // ==========================================================================
  //  Timeout events
  // ==========================================================================

  // Entries that went idle in one tick period close together at one tick,
  // so the event carries how many closed.
  logic [5:0] timeout_total;

  always_comb begin
    timeout_total = '0;
    for (int i = 0; i < EXCHANGES; i++) begin
      timeout_total = timeout_total + 6'(timeout_vector[i]);
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ev_timeout <= '0;
    end else begin
      ev_timeout <= timeout_total;
    end
  end

endmodule
