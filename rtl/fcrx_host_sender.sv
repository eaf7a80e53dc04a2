// ----------------------------------------------------------------------------
//  fcrx_host_sender.sv : descriptor queue, chain walk and stream
// ----------------------------------------------------------------------------

module fcrx_host_sender (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        hold,

  // Descriptor requests from the core
  input  logic        dsc_req_valid,
  output logic        dsc_req_ready,
  input  logic [23:0] dsc_req_s_id,
  input  logic [15:0] dsc_req_ox_id,
  input  logic [7:0]  dsc_req_seq_id,
  input  logic        dsc_req_port,
  input  logic        dsc_req_last,
  input  logic        dsc_req_error,
  input  logic        dsc_req_timeout,
  input  logic [15:0] dsc_req_byte_count,
  input  logic [8:0]  dsc_req_page_count,
  input  logic [31:0] dsc_req_offset,
  input  logic [7:0]  dsc_req_head_page,
  input  logic [5:0]  dsc_req_entry,

  // Link table reads
  output logic        link_read_valid,
  output logic [7:0]  link_read_page,
  output logic        link_read_chain,
  input  logic        link_read_ready,
  input  logic        link_read_data_valid,
  input  logic [7:0]  link_read_next,

  // Descriptor stream
  output logic        host_dsc_valid,
  input  logic        host_dsc_ready,
  output logic [63:0] host_dsc_data,
  output logic        host_dsc_last,

  // Page ownership and completion
  output logic        claim_valid,
  output logic [7:0]  claim_page,
  output logic        dsc_done,
  output logic        segment_done,
  output logic        entry_free_valid,
  output logic [5:0]  entry_free_index
);

  typedef struct packed {
    logic [51:0] header;
    logic [31:0] offset;
    logic [8:0]  page_count;
    logic [15:0] byte_count;
    logic [7:0]  head_page;
    logic [5:0]  entry;
  } request_t;

  typedef enum logic [2:0] {
    IDLE,
    HEADER0,
    HEADER1,
    PAGES,
    DONE
  } phase_t;

  request_t    queue [2];
  logic        write_pointer;
  logic        read_pointer;
  logic [1:0]  count;
  request_t    head;
  logic        push;
  logic        pop;

  phase_t      phase;
  logic        load_ok;
  logic        stream_end;
  logic        accept;

  logic [7:0]  walk_page;
  logic [8:0]  walk_count;
  logic [8:0]  walk_count_next;
  logic        walk_wait;
  logic        walk_issue;
  logic        walk_chain;
  logic        walk_chain_ok;
  logic        walk_place;
  logic [2:0]  slot;
  logic [63:0] assembly;
  logic        assembly_full;
  logic        assembly_last;

  // Request queue
  assign dsc_req_ready = (count != 2'd2);
  assign push          = dsc_req_valid & dsc_req_ready;
  assign pop           = (phase == DONE) & dsc_done;
  assign head          = queue[read_pointer];

  // Each entry is clocked only when a request is written into it
  for (genvar index = 0; index < 2; index++) begin : g_queue
    logic entry_write;
    logic entry_clk;

    assign entry_write = push & (write_pointer == 1'(index));

    fcrx_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    request_t entry;

    always_ff @(posedge entry_clk) begin
      if (entry_write) begin
        entry <= '{
          header:     {dsc_req_timeout, dsc_req_error, dsc_req_last, dsc_req_port,
                       dsc_req_seq_id, dsc_req_ox_id, dsc_req_s_id},
          offset:     dsc_req_offset,
          page_count: dsc_req_page_count,
          byte_count: dsc_req_byte_count,
          head_page:  dsc_req_head_page,
          entry:      dsc_req_entry
        };
      end
    end

    assign queue[index] = entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      count         <= 2'd0;
    end else begin
      if (push) begin
        write_pointer <= ~write_pointer;
      end
      if (pop) begin
        read_pointer <= ~read_pointer;
      end
      count <= count + 2'(push) - 2'(pop);
    end
  end

  // Chain walk, one link read in flight
  assign slot            = walk_count[2:0];
  assign walk_count_next = walk_count + 9'd1;
  assign walk_place      = walk_wait & link_read_data_valid;
  assign walk_issue      = (phase inside {HEADER0, HEADER1, PAGES})
                         & (walk_count != 9'd0)
                         & (walk_count != head.page_count)
                         & !walk_wait
                         & !assembly_full;

  // A returned link is read on in the cycle it arrives, while the word has
  // room for it. The condition is registered during the wait, so the request
  // to the link table comes from two flops.
  assign walk_chain      = walk_place & walk_chain_ok;
  assign link_read_chain = walk_chain;

  always_ff @(posedge clk) begin
    walk_chain_ok <= (walk_count_next != head.page_count) & (slot != 3'd7);
  end

  // A chained read that the link table cannot take at once waits as a request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_read_valid <= 1'b0;
      walk_wait       <= 1'b0;
    end else begin
      if (walk_issue || (walk_chain && !link_read_ready)) begin
        link_read_valid <= 1'b1;
      end else if (link_read_ready) begin
        link_read_valid <= 1'b0;
      end
      if (walk_issue || walk_chain) begin
        walk_wait <= 1'b1;
      end else if (link_read_data_valid) begin
        walk_wait <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (walk_chain) begin
      link_read_page <= link_read_next;
    end else if (walk_issue) begin
      link_read_page <= walk_page;
    end
  end

  // Page-list word assembly
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_count    <= 9'd0;
      assembly_full <= 1'b0;
      assembly_last <= 1'b0;
      claim_valid   <= 1'b0;
    end else begin
      claim_valid <= 1'b0;
      if (phase == IDLE && count != 2'd0 && !hold) begin
        walk_count    <= (head.page_count != 9'd0) ? 9'd1 : 9'd0;
        assembly_full <= (head.page_count == 9'd1);
        assembly_last <= (head.page_count == 9'd1);
        claim_valid   <= (head.page_count != 9'd0);
      end else if (walk_place) begin
        walk_count    <= walk_count_next;
        assembly_full <= (slot == 3'd7) | (walk_count_next == head.page_count);
        assembly_last <= (walk_count_next == head.page_count);
        claim_valid   <= 1'b1;
      end else if (phase == PAGES && load_ok) begin
        assembly_full <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase == IDLE) begin
      walk_page  <= head.head_page;
      assembly   <= {56'd0, head.head_page};
      claim_page <= head.head_page;
    end else if (walk_place) begin
      walk_page  <= link_read_next;
      claim_page <= link_read_next;
      // Each byte lane is written under its own slot compare. A variable
      // part-select comes out of synthesis as a partly out-of-range select,
      // which one simulator reads as zero.
      if (slot == 3'd0) begin
        assembly <= {56'd0, link_read_next};
      end else begin
        for (int k = 1; k < 8; k++) begin
          if (slot == 3'(k)) begin
            assembly[8*k +: 8] <= link_read_next;
          end
        end
      end
    end
  end

  // Stream output register, loaded whenever the port can take a word
  assign load_ok = !host_dsc_valid | host_dsc_ready;
  assign accept  = host_dsc_valid & host_dsc_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase            <= IDLE;
      host_dsc_valid   <= 1'b0;
      host_dsc_last    <= 1'b0;
      stream_end       <= 1'b0;
      dsc_done         <= 1'b0;
      segment_done     <= 1'b0;
      entry_free_valid <= 1'b0;
    end else begin
      dsc_done         <= accept & stream_end;
      segment_done     <= accept & stream_end & ~host_dsc_last;
      entry_free_valid <= accept & stream_end & host_dsc_last;
      case (phase)
        IDLE: begin
          if (count != 2'd0 && !hold) begin
            phase <= HEADER0;
          end
        end
        HEADER0: begin
          if (load_ok) begin
            phase          <= HEADER1;
            host_dsc_valid <= 1'b1;
            host_dsc_last  <= head.header[49];
            stream_end     <= 1'b0;
          end
        end
        HEADER1: begin
          if (load_ok) begin
            phase          <= (head.page_count == 9'd0) ? DONE : PAGES;
            host_dsc_valid <= 1'b1;
            stream_end     <= (head.page_count == 9'd0);
          end
        end
        PAGES: begin
          if (load_ok) begin
            host_dsc_valid <= assembly_full;
            if (assembly_full) begin
              stream_end <= assembly_last;
            end
            if (assembly_full && assembly_last) begin
              phase <= DONE;
            end
          end
        end
        default: begin
          if (load_ok) begin
            host_dsc_valid <= 1'b0;
          end
          if (dsc_done) begin
            phase <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    entry_free_index <= head.entry;
  end

  // Stream data register, clocked only in the phases that load it
  logic data_load;
  logic data_clk;

  assign data_load = load_ok & (phase inside {HEADER0, HEADER1, PAGES});

  fcrx_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (load_ok) begin
      case (phase)
        HEADER0: host_dsc_data <= {12'd0, head.header};
        HEADER1: host_dsc_data <= {head.offset, 7'd0, head.page_count, head.byte_count};
        PAGES:   host_dsc_data <= assembly;
        default: host_dsc_data <= host_dsc_data;
      endcase
    end
  end

endmodule
