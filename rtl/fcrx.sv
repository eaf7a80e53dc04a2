// ----------------------------------------------------------------------------
//  fcrx.sv : FCRX dual-port Fibre Channel receive block, top level
// ----------------------------------------------------------------------------

module fcrx
  import fcrx_pkg::*;
(
  // Line clock and PCS ports
  input  logic                   line_clk,
  input  logic                   line_rst_n,
  input  logic [31:0]            pcs_a_data,
  input  logic [3:0]             pcs_a_k,
  input  logic                   pcs_a_sync,
  output logic                   pcs_a_r_rdy,
  input  logic [31:0]            pcs_b_data,
  input  logic [3:0]             pcs_b_k,
  input  logic                   pcs_b_sync,
  output logic                   pcs_b_r_rdy,

  // Core clock and host ports
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  output logic                   host_dsc_valid,
  input  logic                   host_dsc_ready,
  output logic [63:0]            host_dsc_data,
  output logic                   host_dsc_last,
  input  logic                   host_rd_valid,
  output logic                   host_rd_ready,
  input  logic [10:0]            host_rd_addr,
  output logic                   host_rd_data_valid,
  output logic [63:0]            host_rd_data,
  input  logic                   host_ret_valid,
  output logic                   host_ret_ready,
  input  logic [7:0]             host_ret_page,
  output logic                   host_irq,

  // APB clock and bus
  input  logic                   apb_clk,
  input  logic                   apb_rst_n,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,

  // Scan, stitched by the flow
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // ==========================================================================
  //  Resets and link handshake
  // ==========================================================================

  logic line_rst_sync_n;
  logic core_rst_sync_n;
  logic apb_rst_sync_n;
  logic line_ready;
  logic line_ready_core;
  logic core_ready;
  logic core_ready_line;
  logic link_open;

  fcrx_reset_sync u_line_reset (
    .clk        (line_clk),
    .rst_n      (line_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (line_rst_sync_n)
  );

  fcrx_reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_rst_sync_n)
  );

  fcrx_reset_sync u_apb_reset (
    .clk        (apb_clk),
    .rst_n      (apb_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (apb_rst_sync_n)
  );

  always_ff @(posedge line_clk or negedge line_rst_sync_n) begin
    if (!line_rst_sync_n) begin
      line_ready <= 1'b0;
    end else begin
      line_ready <= 1'b1;
    end
  end

  fcrx_sync u_line_ready_sync (
    .clk   (core_clk),
    .rst_n (core_rst_sync_n),
    .d     (line_ready),
    .q     (line_ready_core)
  );

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= line_ready_core;
    end
  end

  fcrx_sync u_core_ready_sync (
    .clk   (line_clk),
    .rst_n (line_rst_sync_n),
    .d     (core_ready),
    .q     (core_ready_line)
  );

  assign link_open = line_ready & core_ready_line;

  assign scan_out = '0;

  // ==========================================================================
  //  Interconnect
  // ==========================================================================

  // Line FIFOs and credits
  logic                  word_valid_a;
  fifo_word_t            word_a;
  logic                  word_pop_a;
  logic                  word_valid_b;
  fifo_word_t            word_b;
  logic                  word_pop_b;
  logic                  credit_release_a;
  logic                  credit_release_b;

  // Exchange lookup and fields
  logic                  lookup_valid;
  logic                  lookup_port;
  logic [23:0]           lookup_s_id;
  logic [15:0]           lookup_ox_id;
  logic [7:0]            lookup_seq_id;
  logic [31:0]           lookup_offset;
  logic                  match_valid;
  logic                  match_hit;
  logic                  match_full;
  logic [ENTRY_BITS-1:0] match_index;
  logic [ENTRY_BITS-1:0] field_index;
  logic [31:0]           field_seg_start;
  logic [8:0]            field_page_count;
  logic                  field_error;
  logic                  field_timeout;
  logic                  field_port;
  logic [23:0]           field_s_id;
  logic [15:0]           field_ox_id;
  logic [7:0]            field_seq_id;

  // Exchange updates and descriptor selection
  logic                  end_valid;
  logic [ENTRY_BITS-1:0] end_index;
  logic                  end_commit;
  logic                  end_release;
  logic                  end_error;
  logic                  end_close;
  logic [8:0]            end_page_count;
  logic                  end_tail_partial;
  logic                  final_pending;
  logic [ENTRY_BITS-1:0] final_index;
  logic                  final_issued;
  logic [ENTRY_BITS-1:0] final_issued_index;
  logic                  segment_candidate;
  logic [ENTRY_BITS-1:0] segment_index;
  logic                  segment_eligible;
  logic                  segment_cut;
  logic [ENTRY_BITS-1:0] segment_cut_index;
  logic [31:0]           segment_cut_start;
  logic [5:0]            free_entries;
  logic                  entries_closing;

  // Page allocation and frame ends
  logic [1:0]            alloc_request;
  logic [1:0]            alloc_link;
  logic [1:0][7:0]       alloc_link_page;
  logic [1:0]            alloc_grant;
  logic [7:0]            alloc_page;
  logic [1:0]            alloc_wait;
  logic                  frame_end_valid;
  logic                  frame_end_port;
  logic                  frame_end_rollback;
  logic [1:0]            frame_end_ready;
  logic [1:0][5:0]       frame_pages;
  logic [1:0][7:0]       frame_first_page;
  logic                  segment_needed;

  // Store path
  logic [1:0]            pay_valid;
  logic [1:0][31:0]      pay_data;
  logic [1:0][7:0]       pay_page;
  logic [1:0][2:0]       pay_word;
  logic [1:0]            pay_half;
  logic [1:0]            pay_alone;
  logic [1:0]            pay_flush;
  logic [1:0]            pack_ready;
  logic [1:0]            pack_idle;
  logic                  store_write_valid;
  logic [7:0]            store_write_page;
  logic [2:0]            store_write_word;
  logic [63:0]           store_write_data;
  logic [1:0]            store_write_half;
  logic                  store_read_valid;
  logic [10:0]           store_read_addr;
  logic [63:0]           store_read_data;

  // Host interface
  logic                  dsc_req_valid;
  logic                  dsc_req_ready;
  logic [23:0]           dsc_req_s_id;
  logic [15:0]           dsc_req_ox_id;
  logic [7:0]            dsc_req_seq_id;
  logic                  dsc_req_port;
  logic                  dsc_req_last;
  logic                  dsc_req_error;
  logic                  dsc_req_timeout;
  logic [15:0]           dsc_req_byte_count;
  logic [8:0]            dsc_req_page_count;
  logic [31:0]           dsc_req_offset;
  logic [7:0]            dsc_req_head_page;
  logic [5:0]            dsc_req_entry;
  logic                  entry_free_valid;
  logic [5:0]            entry_free_index;
  logic                  link_read_valid;
  logic [7:0]            link_read_page;
  logic                  link_read_chain;
  logic                  link_read_ready;
  logic                  link_read_data_valid;
  logic [7:0]            link_read_next;
  logic                  page_return_valid;
  logic [7:0]            page_return_page;
  logic                  page_return_ready;
  logic [8:0]            host_pages;
  logic                  hold;

  // Registers
  logic [23:0]           cfg_timeout_tick;
  logic [2:0]            cfg_irq_enable;
  logic                  cmd_resume;
  logic                  cmd_clear_status;
  logic [1:0]            ev_good;
  logic [1:0]            ev_rollback;
  logic [1:0]            ev_discard;
  logic                  ev_sequence;
  logic                  ev_segment;
  logic [5:0]            ev_timeout;
  logic                  segment_done;
  logic                  st_read_err;
  logic                  st_return_err;
  logic [8:0]            st_free_pages;
  logic [5:0]            st_free_entries;
  logic [1:0]            st_withheld_a;
  logic [1:0]            st_withheld_b;

  // ==========================================================================
  //  Port front ends
  // ==========================================================================

  fcrx_port u_port_a (
    .line_clk       (line_clk),
    .line_rst_n     (line_rst_sync_n),
    .link_open      (link_open),
    .pcs_data       (pcs_a_data),
    .pcs_k          (pcs_a_k),
    .pcs_sync       (pcs_a_sync),
    .pcs_r_rdy      (pcs_a_r_rdy),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .core_ready     (core_ready),
    .word_valid     (word_valid_a),
    .word           (word_a),
    .word_pop       (word_pop_a),
    .credit_release (credit_release_a),
    .scan_en        (scan_en)
  );

  fcrx_port u_port_b (
    .line_clk       (line_clk),
    .line_rst_n     (line_rst_sync_n),
    .link_open      (link_open),
    .pcs_data       (pcs_b_data),
    .pcs_k          (pcs_b_k),
    .pcs_sync       (pcs_b_sync),
    .pcs_r_rdy      (pcs_b_r_rdy),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .core_ready     (core_ready),
    .word_valid     (word_valid_b),
    .word           (word_b),
    .word_pop       (word_pop_b),
    .credit_release (credit_release_b),
    .scan_en        (scan_en)
  );

  // ==========================================================================
  //  Core units
  // ==========================================================================

  fcrx_seq u_seq (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_sync_n),
    .core_ready         (core_ready),
    .scan_en            (scan_en),
    .hold               (hold),
    .word_valid_a       (word_valid_a),
    .word_a             (word_a),
    .word_pop_a         (word_pop_a),
    .word_valid_b       (word_valid_b),
    .word_b             (word_b),
    .word_pop_b         (word_pop_b),
    .lookup_valid       (lookup_valid),
    .lookup_port        (lookup_port),
    .lookup_s_id        (lookup_s_id),
    .lookup_ox_id       (lookup_ox_id),
    .lookup_seq_id      (lookup_seq_id),
    .lookup_offset      (lookup_offset),
    .match_valid        (match_valid),
    .match_hit          (match_hit),
    .match_full         (match_full),
    .match_index        (match_index),
    .field_index        (field_index),
    .field_seg_start    (field_seg_start),
    .field_page_count   (field_page_count),
    .field_error        (field_error),
    .field_timeout      (field_timeout),
    .field_port         (field_port),
    .field_s_id         (field_s_id),
    .field_ox_id        (field_ox_id),
    .field_seq_id       (field_seq_id),
    .end_valid          (end_valid),
    .end_index          (end_index),
    .end_commit         (end_commit),
    .end_release        (end_release),
    .end_error          (end_error),
    .end_close          (end_close),
    .end_page_count     (end_page_count),
    .end_tail_partial   (end_tail_partial),
    .final_pending      (final_pending),
    .final_index        (final_index),
    .final_issued       (final_issued),
    .final_issued_index (final_issued_index),
    .segment_candidate  (segment_candidate),
    .segment_index      (segment_index),
    .segment_eligible   (segment_eligible),
    .segment_cut        (segment_cut),
    .segment_cut_index  (segment_cut_index),
    .segment_cut_start  (segment_cut_start),
    .alloc_request      (alloc_request),
    .alloc_link         (alloc_link),
    .alloc_link_page    (alloc_link_page),
    .alloc_grant        (alloc_grant),
    .alloc_page         (alloc_page),
    .alloc_wait         (alloc_wait),
    .frame_end_valid    (frame_end_valid),
    .frame_end_port     (frame_end_port),
    .frame_end_rollback (frame_end_rollback),
    .frame_end_ready    (frame_end_ready),
    .frame_pages        (frame_pages),
    .frame_first_page   (frame_first_page),
    .segment_needed     (segment_needed),
    .pay_valid          (pay_valid),
    .pay_data           (pay_data),
    .pay_page           (pay_page),
    .pay_word           (pay_word),
    .pay_half           (pay_half),
    .pay_alone          (pay_alone),
    .pay_flush          (pay_flush),
    .pack_ready         (pack_ready),
    .pack_idle          (pack_idle),
    .store_write_valid  (store_write_valid),
    .store_write_page   (store_write_page),
    .dsc_req_valid      (dsc_req_valid),
    .dsc_req_ready      (dsc_req_ready),
    .dsc_req_s_id       (dsc_req_s_id),
    .dsc_req_ox_id      (dsc_req_ox_id),
    .dsc_req_seq_id     (dsc_req_seq_id),
    .dsc_req_port       (dsc_req_port),
    .dsc_req_last       (dsc_req_last),
    .dsc_req_error      (dsc_req_error),
    .dsc_req_timeout    (dsc_req_timeout),
    .dsc_req_byte_count (dsc_req_byte_count),
    .dsc_req_page_count (dsc_req_page_count),
    .dsc_req_offset     (dsc_req_offset),
    .dsc_req_head_page  (dsc_req_head_page),
    .dsc_req_entry      (dsc_req_entry),
    .ev_good            (ev_good),
    .ev_rollback        (ev_rollback),
    .ev_discard         (ev_discard)
  );

  fcrx_xchg u_xchg (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_sync_n),
    .scan_en            (scan_en),
    .lookup_valid       (lookup_valid),
    .lookup_port        (lookup_port),
    .lookup_s_id        (lookup_s_id),
    .lookup_ox_id       (lookup_ox_id),
    .lookup_seq_id      (lookup_seq_id),
    .lookup_offset      (lookup_offset),
    .match_valid        (match_valid),
    .match_hit          (match_hit),
    .match_full         (match_full),
    .match_index        (match_index),
    .field_index        (field_index),
    .field_seg_start    (field_seg_start),
    .field_page_count   (field_page_count),
    .field_error        (field_error),
    .field_timeout      (field_timeout),
    .field_port         (field_port),
    .field_s_id         (field_s_id),
    .field_ox_id        (field_ox_id),
    .field_seq_id       (field_seq_id),
    .end_valid          (end_valid),
    .end_index          (end_index),
    .end_commit         (end_commit),
    .end_release        (end_release),
    .end_error          (end_error),
    .end_close          (end_close),
    .end_page_count     (end_page_count),
    .end_tail_partial   (end_tail_partial),
    .final_pending      (final_pending),
    .final_index        (final_index),
    .final_issued       (final_issued),
    .final_issued_index (final_issued_index),
    .segment_candidate  (segment_candidate),
    .segment_index      (segment_index),
    .segment_eligible   (segment_eligible),
    .segment_cut        (segment_cut),
    .segment_cut_index  (segment_cut_index),
    .segment_cut_start  (segment_cut_start),
    .entry_free_valid   (entry_free_valid),
    .entry_free_index   (entry_free_index),
    .cfg_timeout_tick   (cfg_timeout_tick),
    .free_entries       (free_entries),
    .entries_closing    (entries_closing),
    .st_free_entries    (st_free_entries),
    .ev_timeout         (ev_timeout)
  );

  fcrx_bufmgr u_bufmgr (
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_sync_n),
    .scan_en              (scan_en),
    .core_ready           (core_ready),
    .alloc_request        (alloc_request),
    .alloc_link           (alloc_link),
    .alloc_link_page      (alloc_link_page),
    .alloc_grant          (alloc_grant),
    .alloc_page           (alloc_page),
    .alloc_wait           (alloc_wait),
    .frame_end_valid      (frame_end_valid),
    .frame_end_port       (frame_end_port),
    .frame_end_rollback   (frame_end_rollback),
    .frame_end_ready      (frame_end_ready),
    .frame_pages          (frame_pages),
    .frame_first_page     (frame_first_page),
    .free_entries         (free_entries),
    .entries_closing      (entries_closing),
    .segment_needed       (segment_needed),
    .link_read_valid      (link_read_valid),
    .link_read_page       (link_read_page),
    .link_read_chain      (link_read_chain),
    .link_read_ready      (link_read_ready),
    .link_read_data_valid (link_read_data_valid),
    .link_read_next       (link_read_next),
    .page_return_valid    (page_return_valid),
    .page_return_page     (page_return_page),
    .page_return_ready    (page_return_ready),
    .host_pages           (host_pages),
    .credit_release_a     (credit_release_a),
    .credit_release_b     (credit_release_b),
    .st_free_pages        (st_free_pages),
    .st_withheld_a        (st_withheld_a),
    .st_withheld_b        (st_withheld_b)
  );

  fcrx_store u_store (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_sync_n),
    .pay_valid         (pay_valid),
    .pay_data          (pay_data),
    .pay_page          (pay_page),
    .pay_word          (pay_word),
    .pay_half          (pay_half),
    .pay_alone         (pay_alone),
    .pay_flush         (pay_flush),
    .pack_ready        (pack_ready),
    .pack_idle         (pack_idle),
    .store_write_valid (store_write_valid),
    .store_write_page  (store_write_page),
    .store_write_word  (store_write_word),
    .store_write_data  (store_write_data),
    .store_write_half  (store_write_half)
  );

  // ==========================================================================
  //  Data store, host interface and registers
  // ==========================================================================

  fcrx_dstore u_dstore (
    .clk               (core_clk),
    .store_write_valid (store_write_valid),
    .store_write_page  (store_write_page),
    .store_write_word  (store_write_word),
    .store_write_data  (store_write_data),
    .store_write_half  (store_write_half),
    .read_valid        (store_read_valid),
    .read_addr         (store_read_addr),
    .read_data         (store_read_data)
  );

  fcrx_host u_host (
    .clk                  (core_clk),
    .rst_n                (core_rst_sync_n),
    .scan_en              (scan_en),
    .dsc_req_valid        (dsc_req_valid),
    .dsc_req_ready        (dsc_req_ready),
    .dsc_req_s_id         (dsc_req_s_id),
    .dsc_req_ox_id        (dsc_req_ox_id),
    .dsc_req_seq_id       (dsc_req_seq_id),
    .dsc_req_port         (dsc_req_port),
    .dsc_req_last         (dsc_req_last),
    .dsc_req_error        (dsc_req_error),
    .dsc_req_timeout      (dsc_req_timeout),
    .dsc_req_byte_count   (dsc_req_byte_count),
    .dsc_req_page_count   (dsc_req_page_count),
    .dsc_req_offset       (dsc_req_offset),
    .dsc_req_head_page    (dsc_req_head_page),
    .dsc_req_entry        (dsc_req_entry),
    .entry_free_valid     (entry_free_valid),
    .entry_free_index     (entry_free_index),
    .segment_done         (segment_done),
    .link_read_valid      (link_read_valid),
    .link_read_page       (link_read_page),
    .link_read_chain      (link_read_chain),
    .link_read_ready      (link_read_ready),
    .link_read_data_valid (link_read_data_valid),
    .link_read_next       (link_read_next),
    .page_return_valid    (page_return_valid),
    .page_return_page     (page_return_page),
    .page_return_ready    (page_return_ready),
    .host_pages           (host_pages),
    .hold                 (hold),
    .store_read_valid     (store_read_valid),
    .store_read_addr      (store_read_addr),
    .store_read_data      (store_read_data),
    .cfg_irq_enable       (cfg_irq_enable),
    .cmd_resume           (cmd_resume),
    .cmd_clear_status     (cmd_clear_status),
    .st_read_err          (st_read_err),
    .st_return_err        (st_return_err),
    .host_dsc_valid       (host_dsc_valid),
    .host_dsc_ready       (host_dsc_ready),
    .host_dsc_data        (host_dsc_data),
    .host_dsc_last        (host_dsc_last),
    .host_rd_valid        (host_rd_valid),
    .host_rd_ready        (host_rd_ready),
    .host_rd_addr         (host_rd_addr),
    .host_rd_data_valid   (host_rd_data_valid),
    .host_rd_data         (host_rd_data),
    .host_ret_valid       (host_ret_valid),
    .host_ret_ready       (host_ret_ready),
    .host_ret_page        (host_ret_page),
    .host_irq             (host_irq)
  );

  // Descriptors count once the host has taken their last word
  assign ev_sequence = entry_free_valid;
  assign ev_segment  = segment_done;

  fcrx_apb u_apb (
    .apb_clk            (apb_clk),
    .apb_rst_n          (apb_rst_sync_n),
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_sync_n),
    .scan_en            (scan_en),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .cfg_timeout_tick   (cfg_timeout_tick),
    .cfg_irq_enable     (cfg_irq_enable),
    .cmd_resume         (cmd_resume),
    .cmd_clear_status   (cmd_clear_status),
    .ev_good            (ev_good),
    .ev_rollback        (ev_rollback),
    .ev_discard         (ev_discard),
    .ev_sequence        (ev_sequence),
    .ev_segment         (ev_segment),
    .ev_timeout         (ev_timeout),
    .st_hold            (hold),
    .st_read_err        (st_read_err),
    .st_return_err      (st_return_err),
    .st_core_ready      (core_ready),
    .st_free_pages      (st_free_pages),
    .st_free_entries    (st_free_entries),
    .st_withheld_a      (st_withheld_a),
    .st_withheld_b      (st_withheld_b)
  );

endmodule
