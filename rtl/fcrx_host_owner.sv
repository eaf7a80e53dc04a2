// ----------------------------------------------------------------------------
//  fcrx_host_owner.sv : host page ownership, returns and read check
// ----------------------------------------------------------------------------

module fcrx_host_owner
  import fcrx_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       hold,

  // Pages of the descriptor being sent, owned once it is accepted
  input  logic       claim_valid,
  input  logic [7:0] claim_page,
  input  logic       dsc_done,

  // Read check
  input  logic       read_valid,
  input  logic [7:0] read_page,
  output logic       read_error,

  // Page return port
  input  logic       host_ret_valid,
  output logic       host_ret_ready,
  input  logic [7:0] host_ret_page,
  output logic       return_error,

  // Returns to the buffer manager
  output logic       page_return_valid,
  output logic [7:0] page_return_page,
  input  logic       page_return_ready
);

  logic [PAGES-1:0] owned;
  logic [PAGES-1:0] pending;
  logic [PAGES-1:0] claim_mask;
  logic [PAGES-1:0] release_mask;

  logic             return_valid;
  logic [7:0]       return_page;
  logic             return_owned;
  logic             return_keep;

  logic             queue_valid [2];
  logic [7:0]       queue_page [2];
  logic [1:0]       queue_count;
  logic [1:0]       queue_count_next;
  logic             push;
  logic             pop;
  logic             accept;

  // Ownership bitmaps
  assign claim_mask   = claim_valid ? (PAGES'(1) << claim_page) : '0;
  assign release_mask = return_keep ? (PAGES'(1) << return_page) : '0;

  // Pages are claimed and returned one at a time, so each group of eight
  // pages gets its own gated clock from the page decode. The enable takes a
  // return before its ownership check, which keeps that check off the
  // gate's early clock.
  for (genvar group = 0; group < PAGES / 8; group++) begin : g_group
    logic group_enable;
    logic group_clk;

    assign group_enable = dsc_done
                        | (claim_valid & (claim_page[7:3] == 5'(group)))
                        | (return_valid & (return_page[7:3] == 5'(group)));

    fcrx_clock_gate u_gate (
      .clk         (clk),
      .enable      (group_enable),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk or negedge rst_n) begin
      if (!rst_n) begin
        pending[8*group +: 8] <= '0;
        owned[8*group +: 8]   <= '0;
      end else begin
        pending[8*group +: 8] <= dsc_done ? '0 : (pending[8*group +: 8] | claim_mask[8*group +: 8]);
        owned[8*group +: 8]   <= (owned[8*group +: 8] & ~release_mask[8*group +: 8])
                               | (dsc_done ? pending[8*group +: 8] : '0);
      end
    end
  end

  // Read check
  assign read_error = read_valid & !owned[read_page];

  // Return input register
  assign accept = host_ret_valid & host_ret_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    return_page <= host_ret_page;
  end

  // Ownership check; a return in hold is dropped without error
  assign return_owned = owned[return_page];
  assign return_keep  = return_valid & !hold & return_owned;
  assign return_error = return_valid & !hold & !return_owned;

  // Queue towards the buffer manager
  assign push              = return_keep;
  assign pop               = page_return_valid & page_return_ready;
  assign page_return_valid = queue_valid[0];
  assign page_return_page  = queue_page[0];
  assign queue_count_next  = queue_count + 2'(push) - 2'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid[0] <= 1'b0;
      queue_valid[1] <= 1'b0;
      queue_count    <= 2'd0;
    end else begin
      queue_count    <= queue_count_next;
      queue_valid[0] <= (queue_count_next != 2'd0);
      queue_valid[1] <= (queue_count_next == 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      queue_page[0] <= queue_valid[1] ? queue_page[1] : return_page;
    end else if (!queue_valid[0]) begin
      queue_page[0] <= return_page;
    end
    if (pop) begin
      queue_page[1] <= return_page;
    end else if (!queue_valid[1]) begin
      queue_page[1] <= return_page;
    end
  end

  // Ready promises room for the return in the input register as well
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_ret_ready <= 1'b0;
    end else begin
      host_ret_ready <= (queue_count_next + 2'(accept)) < 2'd2;
    end
  end

endmodule
