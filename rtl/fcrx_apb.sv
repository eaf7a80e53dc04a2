// ----------------------------------------------------------------------------
//  fcrx_apb.sv : APB3 registers across the APB and core clocks
// ----------------------------------------------------------------------------

module fcrx_apb (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // APB3
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Configuration and commands, core clock
  output logic [23:0] cfg_timeout_tick,
  output logic [2:0]  cfg_irq_enable,
  output logic        cmd_resume,
  output logic        cmd_clear_status,

  // Events and status, core clock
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

  logic        cfg_request;
  logic [23:0] cfg_timeout_transfer;
  logic [2:0]  cfg_irq_transfer;
  logic [2:0]  cfg_command;
  logic        cfg_ack;
  logic        read_request;
  logic [4:0]  read_index;
  logic        read_ack;
  logic [31:0] read_data;
  logic        core_alive;

  // APB clock side
  fcrx_apb_slave u_slave (
    .clk              (apb_clk),
    .rst_n            (apb_rst_n),
    .scan_en          (scan_en),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .cfg_request      (cfg_request),
    .cfg_timeout_tick (cfg_timeout_transfer),
    .cfg_irq_enable   (cfg_irq_transfer),
    .cfg_command      (cfg_command),
    .cfg_ack          (cfg_ack),
    .read_request     (read_request),
    .read_index       (read_index),
    .read_ack         (read_ack),
    .read_data        (read_data),
    .core_alive       (core_alive)
  );

  // Core clock side
  fcrx_apb_core u_core (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .cfg_request        (cfg_request),
    .cfg_timeout_in     (cfg_timeout_transfer),
    .cfg_irq_in         (cfg_irq_transfer),
    .cfg_command        (cfg_command),
    .cfg_ack            (cfg_ack),
    .read_request       (read_request),
    .read_index         (read_index),
    .read_ack           (read_ack),
    .read_data          (read_data),
    .core_alive         (core_alive),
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
    .st_hold            (st_hold),
    .st_read_err        (st_read_err),
    .st_return_err      (st_return_err),
    .st_core_ready      (st_core_ready),
    .st_free_pages      (st_free_pages),
    .st_free_entries    (st_free_entries),
    .st_withheld_a      (st_withheld_a),
    .st_withheld_b      (st_withheld_b)
  );

endmodule
