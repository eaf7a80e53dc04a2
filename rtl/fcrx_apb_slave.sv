// ----------------------------------------------------------------------------
//  fcrx_apb_slave.sv : APB3 slave and register crossing senders
// ----------------------------------------------------------------------------

module fcrx_apb_slave
  import fcrx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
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

  // Configuration and commands towards the core
  output logic        cfg_request,
  output logic [23:0] cfg_timeout_tick,
  output logic [2:0]  cfg_irq_enable,
  output logic [2:0]  cfg_command,
  input  logic        cfg_ack,

  // Core register reads
  output logic        read_request,
  output logic [4:0]  read_index,
  input  logic        read_ack,
  input  logic [31:0] read_data,
  input  logic        core_alive
);

  localparam logic [4:0]  INDEX_ID         = 5'd0;
  localparam logic [4:0]  INDEX_CTRL       = 5'd1;
  localparam logic [4:0]  INDEX_TIMEOUT    = 5'd2;
  localparam logic [4:0]  INDEX_IRQ_ENABLE = 5'd3;

  logic        cfg_ack_sync;
  logic        read_ack_sync;
  logic        core_alive_sync;

  logic        setup;
  logic        finish;
  logic        low_page;
  logic [4:0]  index;
  logic        core_register;
  logic        write_timeout;
  logic        write_irq;
  logic        write_ctrl;
  logic        ctrl_setup;
  logic [31:0] local_data;

  logic [23:0] timeout_value;
  logic [2:0]  irq_value;
  logic        timeout_clock_enable;
  logic        irq_clock_enable;
  logic        transfer_clock_enable;
  logic        timeout_clk;
  logic        irq_clk;
  logic        transfer_clk;
  logic        command_clock_enable;
  logic        command_clk;

  logic        cfg_busy;
  logic        cfg_dirty;
  logic [2:0]  command_pending;
  logic        send;

  logic        read_busy;
  logic        read_wait;
  logic        read_issued;
  logic        read_issue;

  // Crossings from the core
  fcrx_sync #(.WIDTH(2)) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({cfg_ack, read_ack}),
    .q     ({cfg_ack_sync, read_ack_sync})
  );

  // The core state is synchronized through the APB reset, so that the first
  // access after it already sees whether the core is out of reset.
  fcrx_sync u_alive_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_alive),
    .q     (core_alive_sync)
  );

  // Address decode
  assign setup    = apb_psel & !apb_penable;
  assign finish   = apb_psel & apb_penable & apb_pready;
  assign low_page = (apb_paddr[11:7] == 5'd0);
  assign index    = apb_paddr[6:2];

  always_comb begin
    core_register = 1'b0;
    if (low_page) begin
      case (index)
        5'd4, 5'd5, 5'd6:    core_register = 1'b1;
        5'd8, 5'd9, 5'd10:   core_register = 1'b1;
        5'd12, 5'd13, 5'd14: core_register = 1'b1;
        5'd16, 5'd17, 5'd18: core_register = 1'b1;
        default:             core_register = 1'b0;
      endcase
    end
  end

  always_comb begin
    local_data = 32'd0;
    if (low_page) begin
      case (index)
        INDEX_ID:         local_data = REG_ID;
        INDEX_TIMEOUT:    local_data = {8'd0, timeout_value};
        INDEX_IRQ_ENABLE: local_data = {29'd0, irq_value};
        default:          local_data = 32'd0;
      endcase
    end
  end

  // A CTRL write that met the core in reset was answered with an error at
  // its setup and has no effect, even if the core comes out of reset before
  // the access ends.
  assign ctrl_setup    = setup & apb_pwrite & low_page & (index == INDEX_CTRL);
  assign write_ctrl    = finish & apb_pwrite & low_page & (index == INDEX_CTRL) & !apb_pslverr;
  assign write_timeout = finish & apb_pwrite & low_page & (index == INDEX_TIMEOUT);
  assign write_irq     = finish & apb_pwrite & low_page & (index == INDEX_IRQ_ENABLE);

  // Configuration registers. Each gate is also open during reset, so that a
  // simulator that sees no reset edge at time zero still applies the reset.
  assign timeout_clock_enable  = write_timeout | !rst_n;
  assign irq_clock_enable      = write_irq | !rst_n;
  assign transfer_clock_enable = send | !rst_n;

  fcrx_clock_gate u_timeout_gate (
    .clk         (clk),
    .enable      (timeout_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (timeout_clk)
  );

  fcrx_clock_gate u_irq_gate (
    .clk         (clk),
    .enable      (irq_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (irq_clk)
  );

  always_ff @(posedge timeout_clk or negedge rst_n) begin
    if (!rst_n) begin
      timeout_value <= TIMEOUT_DEFAULT;
    end else begin
      timeout_value <= apb_pwdata[23:0];
    end
  end

  always_ff @(posedge irq_clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_value <= IRQ_ENABLE_DEFAULT;
    end else begin
      irq_value <= apb_pwdata[2:0];
    end
  end

  // Configuration transfer, resent after either reset
  assign cfg_busy = cfg_request ^ cfg_ack_sync;
  assign send     = !cfg_busy & core_alive_sync & (cfg_dirty | (command_pending != 3'd0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_request     <= 1'b0;
      cfg_dirty       <= 1'b1;
      command_pending <= 3'd0;
    end else begin
      if (send) begin
        cfg_request <= ~cfg_request;
      end
      if (write_timeout || write_irq || !core_alive_sync) begin
        cfg_dirty <= 1'b1;
      end else if (send) begin
        cfg_dirty <= 1'b0;
      end
      if (!core_alive_sync) begin
        command_pending <= 3'd0;
      end else if (send) begin
        command_pending <= write_ctrl ? apb_pwdata[2:0] : 3'd0;
      end else if (write_ctrl) begin
        command_pending <= command_pending | apb_pwdata[2:0];
      end
    end
  end

  // Held stable while the transfer is in flight
  fcrx_clock_gate u_transfer_gate (
    .clk         (clk),
    .enable      (transfer_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (transfer_clk)
  );

  always_ff @(posedge transfer_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_timeout_tick <= TIMEOUT_DEFAULT;
      cfg_irq_enable   <= IRQ_ENABLE_DEFAULT;
    end else begin
      cfg_timeout_tick <= timeout_value;
      cfg_irq_enable   <= irq_value;
    end
  end

  // Commands are cleared while the core is in reset. Its handshake flop
  // restarts at 0, so the core can take the last transfer again on release,
  // and an old RESUME must not end the hold that follows the reset.
  assign command_clock_enable = send | !core_alive_sync | !rst_n;

  fcrx_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (command_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_command <= 3'd0;
    end else begin
      cfg_command <= core_alive_sync ? command_pending : 3'd0;
    end
  end

  // Core register read by request and acknowledge
  assign read_busy  = read_request ^ read_ack_sync;
  assign read_issue = read_wait & !read_issued & !read_busy & core_alive_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_request <= 1'b0;
      read_wait    <= 1'b0;
      read_issued  <= 1'b0;
    end else begin
      if (read_issue) begin
        read_request <= ~read_request;
      end
      if (setup && !apb_pwrite && core_register && core_alive_sync) begin
        read_wait <= 1'b1;
      end else if (read_wait && (!core_alive_sync || (read_issued && !read_busy))) begin
        read_wait <= 1'b0;
      end
      if (read_issue) begin
        read_issued <= 1'b1;
      end else if (!read_wait) begin
        read_issued <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_index <= index;
    end
  end

  // Bus response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apb_prdata  <= 32'd0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      if (finish) begin
        apb_pready  <= 1'b0;
        apb_pslverr <= 1'b0;
      end else if (setup && !apb_pwrite && core_register) begin
        if (!core_alive_sync) begin
          apb_prdata  <= 32'd0;
          apb_pready  <= 1'b1;
          apb_pslverr <= 1'b1;
        end
      end else if (ctrl_setup && !core_alive_sync) begin
        apb_prdata  <= 32'd0;
        apb_pready  <= 1'b1;
        apb_pslverr <= 1'b1;
      end else if (setup) begin
        apb_prdata <= local_data;
        apb_pready <= 1'b1;
      end else if (read_wait && !core_alive_sync) begin
        apb_prdata  <= 32'd0;
        apb_pready  <= 1'b1;
        apb_pslverr <= 1'b1;
      end else if (read_wait && read_issued && !read_busy) begin
        apb_prdata <= read_data;
        apb_pready <= 1'b1;
      end
    end
  end

endmodule
