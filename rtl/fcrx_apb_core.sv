// ----------------------------------------------------------------------------
//  fcrx_apb_core.sv : core side of the registers and event counters
// ----------------------------------------------------------------------------

module fcrx_apb_core
  import fcrx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Configuration and commands from the APB side
  input  logic        cfg_request,
  input  logic [23:0] cfg_timeout_in,
  input  logic [2:0]  cfg_irq_in,
  input  logic [2:0]  cfg_command,
  output logic        cfg_ack,

  // Core register reads
  input  logic        read_request,
  input  logic [4:0]  read_index,
  output logic        read_ack,
  output logic [31:0] read_data,
  output logic        core_alive,

  // To the core units
  output logic [23:0] cfg_timeout_tick,
  output logic [2:0]  cfg_irq_enable,
  output logic        cmd_resume,
  output logic        cmd_clear_status,

  // Events and status from the core units
  input  logic [1:0]  ev_good,
  input  logic [1:0]  ev_rollback,
  input  logic [1:0]  ev_discard,
  input  logic        ev_sequence,
  input  logic        ev_segment,
  input  logic [5:0]  ev_timeout,
  input  logic        st_hold,
  input  logic        st_read_err,
  input  logic        st_return_err,
  input  logic        st_core_ready,
  input  logic [8:0]  st_free_pages,
  input  logic [5:0]  st_free_entries,
  input  logic [1:0]  st_withheld_a,
  input  logic [1:0]  st_withheld_b
);

  localparam int COUNTERS = 9;

  logic                cfg_request_sync;
  logic                read_request_sync;
  logic                cfg_load;
  logic                read_load;
  logic                cfg_clock_enable;
  logic                cfg_clk;
  logic                read_clk;
  logic                cmd_clear_counters;
  logic [COUNTERS-1:0] events;
  logic [5:0]          increment [COUNTERS];
  logic [15:0]         counter [COUNTERS];
  logic [31:0]         selected;

  // Crossings from the APB side
  fcrx_sync #(.WIDTH(2)) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({cfg_request, read_request}),
    .q     ({cfg_request_sync, read_request_sync})
  );

  // The acknowledge flops double as the last request seen
  assign cfg_load  = cfg_request_sync ^ cfg_ack;
  assign read_load = read_request_sync ^ read_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_alive         <= 1'b0;
      cfg_ack            <= 1'b0;
      read_ack           <= 1'b0;
      cmd_resume         <= 1'b0;
      cmd_clear_status   <= 1'b0;
      cmd_clear_counters <= 1'b0;
    end else begin
      core_alive         <= 1'b1;
      cfg_ack            <= cfg_request_sync;
      read_ack           <= read_request_sync;
      cmd_resume         <= cfg_load & cfg_command[0];
      cmd_clear_status   <= cfg_load & cfg_command[1];
      cmd_clear_counters <= cfg_load & cfg_command[2];
    end
  end

  // Configuration copy; the gate is open during reset as on the APB side
  assign cfg_clock_enable = cfg_load | !rst_n;

  fcrx_clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (cfg_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  always_ff @(posedge cfg_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_timeout_tick <= TIMEOUT_DEFAULT;
      cfg_irq_enable   <= IRQ_ENABLE_DEFAULT;
    end else begin
      cfg_timeout_tick <= cfg_timeout_in;
      cfg_irq_enable   <= cfg_irq_in;
    end
  end

  // Event counters; a clear wins over an event in the same cycle. TIMEOUTS
  // adds every entry that the idle timeout closes in the cycle.
  assign events = {(ev_timeout != 6'd0), ev_segment, ev_sequence,
                   ev_discard[1], ev_rollback[1], ev_good[1],
                   ev_discard[0], ev_rollback[0], ev_good[0]};

  always_comb begin
    for (int i = 0; i < COUNTERS - 1; i++) begin
      increment[i] = 6'(events[i]);
    end
    increment[COUNTERS - 1] = ev_timeout;
  end

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic        counter_clk;
    logic [15:0] count;

    fcrx_clock_gate u_gate (
      .clk         (clk),
      .enable      (cmd_clear_counters | events[i]),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= 16'd0;
      end else if (cmd_clear_counters) begin
        count <= 16'd0;
      end else if (events[i]) begin
        count <= count + 16'(increment[i]);
      end
    end

    assign counter[i] = count;
  end

  // Register snapshot for the APB side
  always_comb begin
    case (read_index)
      5'd4:    selected = {28'd0, st_core_ready, st_return_err, st_read_err, st_hold};
      5'd5:    selected = {10'd0, st_free_entries, 7'd0, st_free_pages};
      5'd6:    selected = {22'd0, st_withheld_b, 6'd0, st_withheld_a};
      5'd8:    selected = {16'd0, counter[0]};
      5'd9:    selected = {16'd0, counter[1]};
      5'd10:   selected = {16'd0, counter[2]};
      5'd12:   selected = {16'd0, counter[3]};
      5'd13:   selected = {16'd0, counter[4]};
      5'd14:   selected = {16'd0, counter[5]};
      5'd16:   selected = {16'd0, counter[6]};
      5'd17:   selected = {16'd0, counter[7]};
      5'd18:   selected = {16'd0, counter[8]};
      default: selected = 32'd0;
    endcase
  end

  fcrx_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (read_load) begin
      read_data <= selected;
    end
  end

endmodule
