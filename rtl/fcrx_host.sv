// ----------------------------------------------------------------------------
//  fcrx_host.sv : host interface, descriptors, read port and returns
// ----------------------------------------------------------------------------

module fcrx_host (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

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
  output logic        entry_free_valid,
  output logic [5:0]  entry_free_index,
  output logic        segment_done,

  // Buffer manager
  output logic        link_read_valid,
  output logic [7:0]  link_read_page,
  output logic        link_read_chain,
  input  logic        link_read_ready,
  input  logic        link_read_data_valid,
  input  logic [7:0]  link_read_next,
  output logic        page_return_valid,
  output logic [7:0]  page_return_page,
  input  logic        page_return_ready,
  output logic [8:0]  host_pages,
  output logic        hold,

  // Data store read
  output logic        store_read_valid,
  output logic [10:0] store_read_addr,
  input  logic [63:0] store_read_data,

  // Registers
  input  logic [2:0]  cfg_irq_enable,
  input  logic        cmd_resume,
  input  logic        cmd_clear_status,
  output logic        st_read_err,
  output logic        st_return_err,

  // Host ports
  output logic        host_dsc_valid,
  input  logic        host_dsc_ready,
  output logic [63:0] host_dsc_data,
  output logic        host_dsc_last,
  input  logic        host_rd_valid,
  output logic        host_rd_ready,
  input  logic [10:0] host_rd_addr,
  output logic        host_rd_data_valid,
  output logic [63:0] host_rd_data,
  input  logic        host_ret_valid,
  output logic        host_ret_ready,
  input  logic [7:0]  host_ret_page,
  output logic        host_irq
);

  logic       claim_valid;
  logic       dsc_done;
  logic [7:0] claim_page;
  logic       read_error;
  logic       return_error;
  logic       read_stage2;
  logic       read_stage3;
  logic [8:0] pages_added;

  // Descriptor stream
  fcrx_host_sender u_sender (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .hold                 (hold),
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
    .link_read_valid      (link_read_valid),
    .link_read_page       (link_read_page),
    .link_read_chain      (link_read_chain),
    .link_read_ready      (link_read_ready),
    .link_read_data_valid (link_read_data_valid),
    .link_read_next       (link_read_next),
    .host_dsc_valid       (host_dsc_valid),
    .host_dsc_ready       (host_dsc_ready),
    .host_dsc_data        (host_dsc_data),
    .host_dsc_last        (host_dsc_last),
    .claim_valid          (claim_valid),
    .claim_page           (claim_page),
    .dsc_done             (dsc_done),
    .segment_done         (segment_done),
    .entry_free_valid     (entry_free_valid),
    .entry_free_index     (entry_free_index)
  );

  // Page ownership and returns
  fcrx_host_owner u_owner (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .hold              (hold),
    .claim_valid       (claim_valid),
    .claim_page        (claim_page),
    .dsc_done          (dsc_done),
    .read_valid        (store_read_valid),
    .read_page         (store_read_addr[10:3]),
    .read_error        (read_error),
    .host_ret_valid    (host_ret_valid),
    .host_ret_ready    (host_ret_ready),
    .host_ret_page     (host_ret_page),
    .return_error      (return_error),
    .page_return_valid (page_return_valid),
    .page_return_page  (page_return_page),
    .page_return_ready (page_return_ready)
  );

  // Pages queued to the host or owned by it
  assign pages_added = (dsc_req_valid & dsc_req_ready) ? dsc_req_page_count : 9'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_pages <= 9'd0;
    end else begin
      host_pages <= host_pages + pages_added - 9'(page_return_valid & page_return_ready);
    end
  end

  // Read port: accept, macro, capture, bank mux, output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_rd_ready      <= 1'b0;
      store_read_valid   <= 1'b0;
      read_stage2        <= 1'b0;
      read_stage3        <= 1'b0;
      host_rd_data_valid <= 1'b0;
    end else begin
      host_rd_ready      <= 1'b1;
      store_read_valid   <= host_rd_valid & host_rd_ready;
      read_stage2        <= store_read_valid;
      read_stage3        <= read_stage2;
      host_rd_data_valid <= read_stage3;
    end
  end

  always_ff @(posedge clk) begin
    store_read_addr <= host_rd_addr;
    host_rd_data    <= store_read_data;
  end

  // Hold, status and interrupt
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold          <= 1'b1;
      st_read_err   <= 1'b0;
      st_return_err <= 1'b0;
      host_irq      <= 1'b0;
    end else begin
      if (cmd_resume) begin
        hold <= 1'b0;
      end
      if (read_error) begin
        st_read_err <= 1'b1;
      end else if (cmd_clear_status) begin
        st_read_err <= 1'b0;
      end
      if (return_error) begin
        st_return_err <= 1'b1;
      end else if (cmd_clear_status) begin
        st_return_err <= 1'b0;
      end
      host_irq <= |(cfg_irq_enable & {st_return_err, st_read_err, hold});
    end
  end

endmodule
