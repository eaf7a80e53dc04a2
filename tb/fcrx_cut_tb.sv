// ----------------------------------------------------------------------------
//  fcrx_cut_tb.sv : segment cut cases at set port phases
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module fcrx_cut_tb;

  import fcrx_tb_pkg::*;
  import fcrx_ref_pkg::*;

  // ==========================================================================
  //  Register map
  // ==========================================================================

  localparam logic [11:0] REG_CTRL       = 12'h004;
  localparam logic [11:0] REG_STATUS     = 12'h010;
  localparam logic [11:0] REG_RESOURCES  = 12'h014;
  localparam logic [11:0] REG_CREDITS    = 12'h018;
  localparam logic [11:0] REG_A_GOOD     = 12'h020;
  localparam logic [11:0] REG_A_ROLLBACK = 12'h024;
  localparam logic [11:0] REG_A_DISCARD  = 12'h028;
  localparam logic [11:0] REG_B_GOOD     = 12'h030;
  localparam logic [11:0] REG_B_ROLLBACK = 12'h034;
  localparam logic [11:0] REG_B_DISCARD  = 12'h038;
  localparam logic [11:0] REG_SEQUENCES  = 12'h040;
  localparam logic [11:0] REG_SEGMENTS   = 12'h044;
  localparam logic [11:0] REG_TIMEOUTS   = 12'h048;

  localparam logic [31:0] CTRL_RESUME    = 32'h1;
  localparam int          STATUS_HOLD    = 0;
  localparam int          STATUS_READ    = 1;
  localparam int          STATUS_RETURN  = 2;
  localparam int          STATUS_LINE_UP = 3;

  localparam int          MAX_BYTES      = 2112;

  // Line cycles of a maximum frame with its six idles
  localparam int          MAX_FRAME_LINE = 543;

  // Pass limits: line rate, and two maximum frames a descriptor
  localparam int          RATE_LIMIT_PCT = 100;
  localparam int          PAGE_LIMIT     = 66;

  // ==========================================================================
  //  Clocks and resets
  // ==========================================================================

  real  core_period = 8.368;
  real  line_period = 9.411;
  real  apb_period  = 20.0;
  logic core_clk    = 1'b0;
  logic line_clk    = 1'b0;
  logic apb_clk     = 1'b0;
  logic core_rst_n  = 1'b0;
  logic line_rst_n  = 1'b0;
  logic apb_rst_n   = 1'b0;

  function automatic real high_time(real period);
    return real'(int'(period * 1000.0) / 2) / 1000.0;
  endfunction

  initial begin
    #1.3;
    forever begin
      core_clk = 1'b1;
      #(high_time(core_period));
      core_clk = 1'b0;
      #(core_period - high_time(core_period));
    end
  end

  initial begin
    #3.7;
    forever begin
      line_clk = 1'b1;
      #(high_time(line_period));
      line_clk = 1'b0;
      #(line_period - high_time(line_period));
    end
  end

  initial begin
    #7.1;
    forever begin
      apb_clk = 1'b1;
      #(high_time(apb_period));
      apb_clk = 1'b0;
      #(apb_period - high_time(apb_period));
    end
  end

  // ==========================================================================
  //  Design and bench components
  // ==========================================================================

  logic [31:0] pcs_a_data;
  logic [3:0]  pcs_a_k;
  logic        pcs_a_sync;
  logic        pcs_a_r_rdy;
  logic [31:0] pcs_b_data;
  logic [3:0]  pcs_b_k;
  logic        pcs_b_sync;
  logic        pcs_b_r_rdy;
  logic        host_dsc_valid;
  logic        host_dsc_ready;
  logic [63:0] host_dsc_data;
  logic        host_dsc_last;
  logic        host_rd_valid;
  logic        host_rd_ready;
  logic [10:0] host_rd_addr;
  logic        host_rd_data_valid;
  logic [63:0] host_rd_data;
  logic        host_ret_valid;
  logic        host_ret_ready;
  logic [7:0]  host_ret_page;
  logic        host_irq;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [7:0]  scan_out;

  fcrx dut (
    .line_clk           (line_clk),
    .line_rst_n         (line_rst_n),
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .apb_clk            (apb_clk),
    .apb_rst_n          (apb_rst_n),
    .pcs_a_data         (pcs_a_data),
    .pcs_a_k            (pcs_a_k),
    .pcs_a_sync         (pcs_a_sync),
    .pcs_a_r_rdy        (pcs_a_r_rdy),
    .pcs_b_data         (pcs_b_data),
    .pcs_b_k            (pcs_b_k),
    .pcs_b_sync         (pcs_b_sync),
    .pcs_b_r_rdy        (pcs_b_r_rdy),
    .host_dsc_valid     (host_dsc_valid),
    .host_dsc_ready     (host_dsc_ready),
    .host_dsc_data      (host_dsc_data),
    .host_dsc_last      (host_dsc_last),
    .host_rd_valid      (host_rd_valid),
    .host_rd_ready      (host_rd_ready),
    .host_rd_addr       (host_rd_addr),
    .host_rd_data_valid (host_rd_data_valid),
    .host_rd_data       (host_rd_data),
    .host_ret_valid     (host_ret_valid),
    .host_ret_ready     (host_ret_ready),
    .host_ret_page      (host_ret_page),
    .host_irq           (host_irq),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .scan_en            (1'b0),
    .scan_mode          (1'b0),
    .scan_in            (8'h00),
    .scan_out           (scan_out)
  );

  fcrx_tb_sender sender_a (
    .line_clk   (line_clk),
    .line_rst_n (line_rst_n),
    .port_b     (1'b0),
    .pcs_data   (pcs_a_data),
    .pcs_k      (pcs_a_k),
    .pcs_sync   (pcs_a_sync),
    .pcs_r_rdy  (pcs_a_r_rdy)
  );

  fcrx_tb_sender sender_b (
    .line_clk   (line_clk),
    .line_rst_n (line_rst_n),
    .port_b     (1'b1),
    .pcs_data   (pcs_b_data),
    .pcs_k      (pcs_b_k),
    .pcs_sync   (pcs_b_sync),
    .pcs_r_rdy  (pcs_b_r_rdy)
  );

  fcrx_tb_host host (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .dsc_valid     (host_dsc_valid),
    .dsc_ready     (host_dsc_ready),
    .dsc_data      (host_dsc_data),
    .dsc_last      (host_dsc_last),
    .rd_valid      (host_rd_valid),
    .rd_ready      (host_rd_ready),
    .rd_addr       (host_rd_addr),
    .rd_data_valid (host_rd_data_valid),
    .rd_data       (host_rd_data),
    .ret_valid     (host_ret_valid),
    .ret_ready     (host_ret_ready),
    .ret_page      (host_ret_page)
  );

  fcrx_tb_apb apb (
    .apb_clk   (apb_clk),
    .apb_rst_n (apb_rst_n),
    .psel      (apb_psel),
    .penable   (apb_penable),
    .pwrite    (apb_pwrite),
    .paddr     (apb_paddr),
    .pwdata    (apb_pwdata),
    .prdata    (apb_prdata),
    .pready    (apb_pready),
    .pslverr   (apb_pslverr)
  );

  // ==========================================================================
  //  Run state
  // ==========================================================================

  string   test_name;
  int      exchanges = fcrx_pkg::EXCHANGES;
  int      key_count;
  real     deadline_ns = 2.0e6;

  // Port B's start behind port A in line cycles; a negative value puts
  // port B ahead, so that port A starts later
  int      pair_offsets[$] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 13, 15, 20, 25, 30, 40, 43, 45, 50, 55, 60,
                               -1, -2, -3, -4, -5, -8, -10, -13, -20, -30, -40, -43, -45, -50, -55};
  int      pair_frames     = 8;
  int      pair_sequences  = 3;
  int      starve_phases[$] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14};
  int      starve_frames    = 8;
  int      starve_sequences = 3;
  int      hold_lags[$]     = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14};
  int      hold_frames      = 192;

  // Sequences of port A (and of port B in cut_pair) left out of the line
  // rate. None by default, since a stall in them moves the phase that the
  // trial was set up for.
  int      warm_up          = 0;

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      if (errors > error_limit)
        $display("... %0d further failures not printed", errors - error_limit);
      $display("BENCH FAIL: %0d failures in run %s", errors, test_name);
    end
    $finish;
  endtask

  string   case_name;
  int      case_errors;

  function automatic void begin_case(string name);
    case_name   = name;
    case_errors = errors;
    note($sformatf("case %s", name));
  endfunction

  function automatic void end_case();
    $display("CASE %s: %s", case_name, errors == case_errors ? "pass" :
             $sformatf("FAIL (%0d failures)", errors - case_errors));
  endfunction

  // Watchdog
  initial begin
    forever begin
      #1000;
      if ($realtime > deadline_ns) begin
        fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, deadline_ns));
        report_state();
        finish_run();
      end
    end
  end

  initial begin
    forever begin
      @(posedge core_clk);
      if (errors > 200) begin
        report_state();
        finish_run();
      end
    end
  end

  // Control outputs known once each domain is out of reset
  initial begin
    forever begin
      @(posedge core_clk);
      if (core_rst_n === 1'b1 && $realtime > 2000.0)
        if ($isunknown({host_dsc_valid, host_rd_ready, host_rd_data_valid, host_ret_ready, host_irq}))
          fail("a host control output is unknown");
    end
  end

  initial begin
    forever begin
      @(posedge line_clk);
      if (line_rst_n === 1'b1 && $realtime > 2000.0)
        if ($isunknown({pcs_a_r_rdy, pcs_b_r_rdy}))
          fail("pcs_a_r_rdy or pcs_b_r_rdy is unknown");
    end
  end

  // Line FIFO levels and page waits, where the probes are bound
  function automatic void report_probes();
    if (fifo_probes != 2) begin
      note($sformatf("line FIFO levels not measured: %0d of 2 probes bound in this view of the design", fifo_probes));
      return;
    end
    note($sformatf("line FIFO, most words counted at the write side: A %0d, B %0d (limit %0d)",
                   fifo_level_max[0], fifo_level_max[1], fifo_limit));
    $display("FIGURE line_fifo_level_max %0d", fifo_level_max[0] > fifo_level_max[1] ? fifo_level_max[0] : fifo_level_max[1]);
    if (page_probes == 1)
      note($sformatf("longest page wait in the run: A %0d, B %0d core cycles; cut off A %0d, B %0d",
                     page_wait_run_max[0], page_wait_run_max[1], page_cutoffs_run[0], page_cutoffs_run[1]));
    if (header_probes == 1)
      $display("FIGURE header_stall_max_cycles %0d", header_stall_max);
    if (cutoff_probes == 2)
      $display("FIGURE line_fifo_room_cutoffs %0d", room_cutoffs[0] + room_cutoffs[1]);
  endfunction

  // ==========================================================================
  //  Frames and sequences
  // ==========================================================================

  function automatic int new_key();
    key_count++;
    return key_count;
  endfunction

  function automatic fcrx_tb_frame new_frame(int port, int key, int bytes, bit end_seq = 1);
    fcrx_tb_frame f;
    f = new(port);
    f.s_id    = 24'hC0_0000 + 24'(key);
    f.ox_id   = 16'h0200 + 16'(key);
    f.seq_id  = 8'(key * 5);
    f.end_seq = end_seq;
    f.random_payload(bytes);
    return f;
  endfunction

  function automatic void make_sequence(ref fcrx_tb_frame q[$], input int port, input int key, input int frames,
                                        input int bytes, input bit end_seq = 1);
    fcrx_tb_frame f;
    logic [31:0]  position;
    position = 0;
    for (int i = 0; i < frames; i++) begin
      f         = new_frame(port, key, bytes, end_seq && i == frames - 1);
      f.sof     = i == 0 ? SOF_I3 : SOF_N3;
      f.seq_cnt = 16'(i);
      f.offset  = position;
      position += f.payload.size();
      q.push_back(f);
    end
  endfunction

  function automatic void make_singles(ref fcrx_tb_frame q[$], input int port, input int count);
    for (int i = 0; i < count; i++)
      q.push_back(new_frame(port, new_key(), 0));
  endfunction

  // ==========================================================================
  //  Waiting and checking
  // ==========================================================================

  task automatic wait_ns(real t);
    #(t);
  endtask

  task automatic wait_senders(real limit_ns = 200000.0);
    realtime start;
    start = $realtime;
    while (!(sender_a.idle() && sender_b.idle())) begin
      @(posedge line_clk);
      if ($realtime - start > limit_ns) begin
        fail("senders did not finish their frames");
        report_state();
        return;
      end
    end
  endtask

  function automatic bit quiet();
    return sender_a.idle() && sender_b.idle() && !host.busy() && !host_dsc_valid &&
           model.closed_waiting() == 0 && sender_a.credits == CREDITS && sender_b.credits == CREDITS;
  endfunction

  task automatic settle(string where, real limit_ns = 100000.0);
    realtime start;
    int      stable;
    start  = $realtime;
    stable = 0;
    while (stable < 12) begin
      repeat (8) @(posedge core_clk);
      stable = quiet() ? stable + 1 : 0;
      if ($realtime - start > limit_ns) begin
        fail($sformatf("%s: traffic did not settle within %0.0f ns", where, limit_ns));
        report_state();
        return;
      end
    end
  endtask

  function automatic void report_state();
    note($sformatf("sender A: queued %0d, in frame %0b at word %0d of %0d, credits %0d, SOFs %0d, R_RDYs %0d",
                   sender_a.queue.size(), sender_a.in_frame, sender_a.index, sender_a.words.size(),
                   sender_a.credits, sender_a.sofs, sender_a.r_rdys));
    note($sformatf("sender B: queued %0d, in frame %0b at word %0d of %0d, credits %0d, SOFs %0d, R_RDYs %0d",
                   sender_b.queue.size(), sender_b.in_frame, sender_b.index, sender_b.words.size(),
                   sender_b.credits, sender_b.sofs, sender_b.r_rdys));
    note($sformatf("host: %0d descriptors, %0d jobs, %0d returns queued, receiving %0b",
                   host.descriptors, host.jobs.size(), host.return_queue.size(), host.receiving));
    note($sformatf("model: %0d entries, %0d closed and undelivered, %0d host pages, %0d chain pages",
                   model.entries.size(), model.closed_waiting(), model.host_pages(), model.chain_pages()));
    model.report_entries();
  endfunction

  task automatic compare_counter(logic [11:0] address, string name, int expected, int extra = 0);
    logic [31:0] value;
    logic [15:0] above;
    apb.read_ok(address, value);
    above = value[15:0] - 16'(expected);
    if (value[31:16] != 0 || above > 16'(extra))
      fail($sformatf("%s reads %0d, expected %0d%s", name, value,
                     expected, extra ? $sformatf(" to %0d", expected + extra) : ""));
  endtask

  task automatic check_all(string where);
    logic [31:0] value;
    int          pages;
    int          entries;

    // Senders
    if (sender_a.sofs != sender_a.r_rdys || sender_a.credits != CREDITS)
      fail($sformatf("%s: port A sent %0d SOFs and got %0d R_RDYs, holds %0d credits",
                     where, sender_a.sofs, sender_a.r_rdys, sender_a.credits));
    if (sender_b.sofs != sender_b.r_rdys || sender_b.credits != CREDITS)
      fail($sformatf("%s: port B sent %0d SOFs and got %0d R_RDYs, holds %0d credits",
                     where, sender_b.sofs, sender_b.r_rdys, sender_b.credits));

    // Counters
    compare_counter(REG_A_GOOD,     {where, ": A_GOOD"},     model.good[0]);
    compare_counter(REG_A_ROLLBACK, {where, ": A_ROLLBACK"}, model.rollback[0], model.rollback_extra[0]);
    compare_counter(REG_A_DISCARD,  {where, ": A_DISCARD"},  model.discard[0]);
    compare_counter(REG_B_GOOD,     {where, ": B_GOOD"},     model.good[1]);
    compare_counter(REG_B_ROLLBACK, {where, ": B_ROLLBACK"}, model.rollback[1], model.rollback_extra[1]);
    compare_counter(REG_B_DISCARD,  {where, ": B_DISCARD"},  model.discard[1]);
    compare_counter(REG_SEQUENCES,  {where, ": SEQUENCES"},  model.sequences);
    compare_counter(REG_SEGMENTS,   {where, ": SEGMENTS"},   model.segments);
    compare_counter(REG_TIMEOUTS,   {where, ": TIMEOUTS"},   model.timeouts);

    // Resources
    pages   = PAGES - model.host_pages() - model.chain_pages();
    entries = exchanges - model.entries.size();
    apb.read_ok(REG_RESOURCES, value);
    if (value[8:0] != 9'(pages) || value[21:16] != 6'(entries) || value[15:9] != 0 || value[31:22] != 0)
      fail($sformatf("%s: RESOURCES reads %0d free pages and %0d free entries, expected %0d and %0d",
                     where, value[8:0], value[21:16], pages, entries));
    apb.read_ok(REG_CREDITS, value);
    if (value != 0)
      fail($sformatf("%s: CREDITS reads %08h with the senders back at %0d credits", where, value, CREDITS));

    // Status
    apb.read_ok(REG_STATUS, value);
    if (value[STATUS_HOLD] != model.hold || value[STATUS_READ] || value[STATUS_RETURN] ||
        value[STATUS_LINE_UP] != 1'b1 || value[31:4] != 0)
      fail($sformatf("%s: STATUS reads %08h, expected HOLD %0b, no errors, line up", where, value, model.hold));
  endtask

  task automatic wait_status_bit(int bit_index, bit level, real limit_ns, string what);
    logic [31:0] value;
    realtime     start;
    start = $realtime;
    forever begin
      apb.read_ok(REG_STATUS, value);
      if (value[bit_index] == level)
        return;
      if ($realtime - start > limit_ns) begin
        fail($sformatf("%s: STATUS bit %0d not %0b after %0.0f ns (%08h)", what, bit_index, level, limit_ns, value));
        return;
      end
    end
  endtask

  task automatic power_on();
    logic [31:0] value;
    line_rst_n = 0;
    core_rst_n = 0;
    apb_rst_n  = 0;
    wait_ns(250.0);
    apb_rst_n = 1;
    wait_ns(37.0);
    core_rst_n = 1;
    wait_ns(41.0);
    line_rst_n = 1;
    repeat (8) @(posedge apb_clk);

    wait_status_bit(STATUS_LINE_UP, 1'b1, 5000.0, "power-on");
    apb.read_ok(REG_RESOURCES, value);
    if (value[21:16] != exchanges || value[8:0] != PAGES)
      fail($sformatf("RESOURCES reports %0d free pages and %0d free entries after reset", value[8:0], value[21:16]));
    model.hold = 0;
    apb.write_ok(REG_CTRL, CTRL_RESUME);
    wait_status_bit(STATUS_HOLD, 1'b0, 2000.0, "RESUME");
  endtask

  // ==========================================================================
  //  Phase of the two ports
  // ==========================================================================

  // Both senders are held while their frames are queued and let go on the
  // falling edge of line_clk, so that each takes its first SOF on the next
  // rising edge. A positive offset starts port B that many line cycles after
  // port A, a negative one starts port A later.
  task automatic start_ports(int offset, bit measure_a, bit measure_b);
    sender_a.paused = 1;
    sender_b.paused = 1;
    if (measure_a)
      sender_a.start_measure();
    if (measure_b)
      sender_b.start_measure();
    @(negedge line_clk);
    if (offset >= 0)
      sender_a.paused = 0;
    else
      sender_b.paused = 0;
    repeat (offset >= 0 ? offset : -offset)
      @(negedge line_clk);
    sender_a.paused = 0;
    sender_b.paused = 0;
  endtask

  // Measured from the first frame after the warm-up frames of each port,
  // for a port that was not armed at its start
  task automatic measure_after(int warm_a, int warm_b);
    int sofs_a;
    int sofs_b;
    sofs_a = sender_a.sofs + warm_a;
    sofs_b = sender_b.sofs + warm_b;
    while (sender_a.sofs < sofs_a || sender_b.sofs < sofs_b) begin
      @(posedge line_clk);
      if (sender_a.sofs >= sofs_a && !sender_a.measure && !sender_a.measure_armed)
        sender_a.start_measure();
      if (sender_b.sofs >= sofs_b && !sender_b.measure && !sender_b.measure_armed)
        sender_b.start_measure();
    end
    if (!sender_a.measure && !sender_a.measure_armed)
      sender_a.start_measure();
    if (!sender_b.measure && !sender_b.measure_armed)
      sender_b.start_measure();
  endtask

  function automatic int measured_rate();
    longint ideal;
    longint busy;
    ideal = sender_a.ideal_cycles + sender_b.ideal_cycles;
    busy  = sender_a.busy_cycles + sender_b.busy_cycles;
    sender_a.measure = 0;
    sender_b.measure = 0;
    return busy == 0 ? 0 : int'(100 * ideal / busy);
  endfunction

  // Largest descriptor since the given history index, and its port
  function automatic int pages_max(int first, output int port);
    int most;
    most = 0;
    port = 0;
    for (int i = first; i < host.history.size(); i++)
      if (host.history[i].page_count > most) begin
        most = host.history[i].page_count;
        port = host.history[i].port;
      end
    return most;
  endfunction

  // ==========================================================================
  //  Run: cut_pair (maximum frames on both ports, frame ends close together)
  // ==========================================================================

  task automatic pair_trial(int offset, output int rate, output int pages);
    fcrx_tb_frame qa[$];
    fcrx_tb_frame qb[$];
    string        where;
    int           first_dsc;
    int           segments_before;
    int           port;
    int           warm;
    int           last;

    where           = offset >= 0 ? $sformatf("B %0d behind", offset) : $sformatf("B %0d ahead", -offset);
    first_dsc       = host.history.size();
    segments_before = host.segment_count;
    for (int s = 0; s < pair_sequences; s++) begin
      make_sequence(qa, 0, new_key(), pair_frames, MAX_BYTES);
      make_sequence(qb, 1, new_key(), pair_frames, MAX_BYTES);
    end

    sender_a.paused = 1;
    sender_b.paused = 1;
    foreach (qa[i])
      sender_a.push(qa[i]);
    foreach (qb[i])
      sender_b.push(qb[i]);
    warm = warm_up * pair_frames;
    start_ports(offset, warm == 0, warm == 0);
    if (warm != 0)
      measure_after(warm, warm);
    wait_senders(pair_sequences * pair_frames * MAX_FRAME_LINE * line_period * 1.5);
    rate = measured_rate();
    settle($sformatf("cut pair, %s", where));
    check_all($sformatf("cut pair, %s", where));

    pages = pages_max(first_dsc, port);
    last  = qa.size() - 1;
    note($sformatf("cut pair, %s: line rate %0d%%, largest descriptor %0d pages (port %s), %0d segments, SOF phase B-A %0d at the first frame, %0d at the first measured, %0d at the last",
                   where, rate, pages, port ? "B" : "A", host.segment_count - segments_before,
                   qb[0].sof_cycle - qa[0].sof_cycle, qb[warm].sof_cycle - qa[warm].sof_cycle,
                   qb[last].sof_cycle - qa[last].sof_cycle));
    if (rate < RATE_LIMIT_PCT)
      fail($sformatf("cut pair, %s: maximum frames on both ports ran at %0d%% of line rate", where, rate));
    if (pages > PAGE_LIMIT)
      fail($sformatf("cut pair, %s: a descriptor of port %s held %0d pages, limit %0d",
                     where, port ? "B" : "A", pages, PAGE_LIMIT));
  endtask

  task automatic test_cut_pair();
    int rate;
    int pages;
    int rate_low;
    int pages_most;

    begin_case("cut pair");
    rate_low   = 100;
    pages_most = 0;
    foreach (pair_offsets[i]) begin
      pair_trial(pair_offsets[i], rate, pages);
      if (rate < rate_low)
        rate_low = rate;
      if (pages > pages_most)
        pages_most = pages;
    end
    $display("FIGURE cut_pair_line_rate_pct %0d", rate_low);
    $display("FIGURE cut_pair_descriptor_pages_max %0d", pages_most);
    end_case();
  endtask

  // ==========================================================================
  //  Run: cut_starve (one-frame minimum sequences against a wanted cut)
  // ==========================================================================

  // Port A sends sequences of maximum frames, so its chain wants a cut at
  // every frame end, while port B sends one-frame sequences of minimum
  // frames back to back. Port B's frames come every 15 line cycles against
  // 543 for port A's, so each frame end of port A meets them 3 line cycles
  // later in their period than the one before.
  task automatic starve_trial(int phase, output int rate, output int pages);
    fcrx_tb_frame qa[$];
    fcrx_tb_frame qb[$];
    string        where;
    int           first_dsc;
    int           segments_before;
    int           port;
    int           singles;

    where           = $sformatf("phase %0d", phase);
    first_dsc       = host.history.size();
    segments_before = host.segment_count;
    for (int s = 0; s < starve_sequences; s++)
      make_sequence(qa, 0, new_key(), starve_frames, MAX_BYTES);
    singles = (qa.size() * MAX_FRAME_LINE - phase) / 15;
    make_singles(qb, 1, singles);

    sender_a.paused = 1;
    sender_b.paused = 1;
    foreach (qa[i])
      sender_a.push(qa[i]);
    foreach (qb[i])
      sender_b.push(qb[i]);
    start_ports(phase, warm_up == 0, 1);
    if (warm_up != 0)
      measure_after(warm_up * starve_frames, 0);
    wait_senders(qa.size() * MAX_FRAME_LINE * line_period * 1.5);
    rate = measured_rate();
    settle($sformatf("cut starve, %s", where));
    check_all($sformatf("cut starve, %s", where));

    pages = pages_max(first_dsc, port);
    note($sformatf("cut starve, %s: line rate %0d%%, largest descriptor %0d pages (port %s), %0d segments, %0d minimum frames",
                   where, rate, pages, port ? "B" : "A", host.segment_count - segments_before, singles));
    if (rate < RATE_LIMIT_PCT)
      fail($sformatf("cut starve, %s: ran at %0d%% of line rate", where, rate));
    if (pages > PAGE_LIMIT)
      fail($sformatf("cut starve, %s: a descriptor of port %s held %0d pages, limit %0d",
                     where, port ? "B" : "A", pages, PAGE_LIMIT));
  endtask

  // Port A leaves an open chain of one maximum frame, which the trigger
  // wants cut, and both ports then send one-frame sequences of minimum
  // frames, port B the given number of line cycles behind port A. The chain
  // must be cut while they arrive. The delay is counted in core cycles from
  // the end of the maximum frame on the line to the segment's last word at
  // the host, so it holds the line FIFO, the cut and the chain walk as well.
  task automatic hold_trial(int lag, output int rate, output int delay);
    fcrx_tb_frame qa[$];
    fcrx_tb_frame qb[$];
    fcrx_tb_frame open;
    fcrx_tb_frame close;
    string        where;
    int           first_dsc;
    int           key;
    realtime      cut_time;

    where     = $sformatf("lag %0d", lag);
    first_dsc = host.history.size();
    key       = new_key();
    make_sequence(qa, 0, key, 1, MAX_BYTES, 0);
    open = qa[0];
    make_singles(qa, 0, hold_frames);

    // Port B's minimum frames run through port A's maximum frame, in the
    // phase that they have against port A's minimum frames afterwards
    make_singles(qb, 1, hold_frames + (MAX_FRAME_LINE - 3) / 15);

    close         = new_frame(0, key, 0, 1);
    close.sof     = SOF_N3;
    close.seq_cnt = 16'd1;
    close.offset  = MAX_BYTES;
    qa.push_back(close);

    sender_a.paused = 1;
    sender_b.paused = 1;
    foreach (qa[i])
      sender_a.push(qa[i]);
    foreach (qb[i])
      sender_b.push(qb[i]);
    start_ports(lag + 3, 0, 1);
    measure_after(1, 0);
    wait_senders((qa.size() * 15 + MAX_FRAME_LINE) * line_period * 2.0);
    rate = measured_rate();
    settle($sformatf("cut hold, %s", where));
    check_all($sformatf("cut hold, %s", where));

    cut_time = -1;
    for (int i = first_dsc; i < host.history.size(); i++)
      if (cut_time < 0 && !host.history[i].last && host.history[i].s_id == open.s_id)
        cut_time = host.history[i].accept_time;
    delay = cut_time < 0 ? -1 : int'((cut_time - open.end_time) / core_period);
    note($sformatf("cut hold, %s: line rate %0d%%, open chain of port A %s, closing frame sent %0.0f core cycles after it",
                   where, rate,
                   cut_time < 0 ? "never cut" : $sformatf("delivered as a segment %0d core cycles after its frame ended", delay),
                   (close.end_time - open.end_time) / core_period));
    if (cut_time < 0 || cut_time > close.end_time)
      fail($sformatf("cut hold, %s: the open chain of port A was not cut while %0d minimum frames a port arrived",
                     where, hold_frames));
    if (rate < RATE_LIMIT_PCT)
      fail($sformatf("cut hold, %s: ran at %0d%% of line rate", where, rate));
  endtask

  task automatic test_cut_starve();
    int rate;
    int pages;
    int delay;
    int rate_low;
    int pages_most;
    int delay_most;
    int uncut;

    begin_case("cut starve");
    rate_low   = 100;
    pages_most = 0;
    foreach (starve_phases[i]) begin
      starve_trial(starve_phases[i], rate, pages);
      if (rate < rate_low)
        rate_low = rate;
      if (pages > pages_most)
        pages_most = pages;
    end
    end_case();

    begin_case("cut hold");
    delay_most = 0;
    uncut      = 0;
    foreach (hold_lags[i]) begin
      hold_trial(hold_lags[i], rate, delay);
      if (rate < rate_low)
        rate_low = rate;
      if (delay < 0)
        uncut++;
      else if (delay > delay_most)
        delay_most = delay;
    end
    end_case();

    $display("FIGURE cut_starve_line_rate_pct %0d", rate_low);
    $display("FIGURE cut_starve_descriptor_pages_max %0d", pages_most);
    $display("FIGURE cut_starve_segment_delay_max_cycles %0d", delay_most);
    $display("FIGURE cut_starve_uncut_chains %0d", uncut);
  endtask

  // ==========================================================================
  //  Main
  // ==========================================================================

  function automatic void list_plusarg(string name, ref int values[$]);
    string text;
    int    start;
    if (!$value$plusargs({name, "=%s"}, text))
      return;
    values.delete();
    start = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ",") begin
        if (text[start] == "-")
          values.push_back(-text.substr(start + 1, i - 1).atoi());
        else
          values.push_back(text.substr(start, i - 1).atoi());
        start = i + 1;
      end
    text = "";
    foreach (values[i])
      text = {text, i ? " " : "", $sformatf("%0d", values[i])};
    note($sformatf("%s set to %s", name, text));
  endfunction

  initial begin
    model = new;
    model.core_period = core_period;
    model.exchanges   = exchanges;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "cut_pair";
    $display("run %s, core clock %0.3f ns", test_name, core_period);

    list_plusarg("pair_offsets", pair_offsets);
    list_plusarg("starve_phases", starve_phases);
    list_plusarg("hold_lags", hold_lags);
    void'($value$plusargs("pair_frames=%d", pair_frames));
    void'($value$plusargs("pair_sequences=%d", pair_sequences));
    void'($value$plusargs("starve_frames=%d", starve_frames));
    void'($value$plusargs("starve_sequences=%d", starve_sequences));
    void'($value$plusargs("hold_frames=%d", hold_frames));
    void'($value$plusargs("warm_up=%d", warm_up));
    if (warm_up >= pair_sequences || warm_up >= starve_sequences)
      fail($sformatf("%0d warm-up sequences leave none to measure", warm_up));

    case (test_name)
      "cut_pair":
        deadline_ns = 50000.0 + pair_offsets.size() *
                      (pair_sequences * pair_frames * MAX_FRAME_LINE * line_period * 1.5 + 100000.0);
      "cut_starve":
        deadline_ns = 50000.0 + starve_phases.size() *
                      (starve_sequences * starve_frames * MAX_FRAME_LINE * line_period * 1.5 + 100000.0) +
                      hold_lags.size() * ((hold_frames * 15 + MAX_FRAME_LINE) * line_period * 2.0 + 100000.0);
      default: begin
        fail($sformatf("unknown run %s", test_name));
        finish_run();
      end
    endcase

    power_on();
    probes_armed = 1;
    case (test_name)
      "cut_pair":   test_cut_pair();
      "cut_starve": test_cut_starve();
      default: ;
    endcase
    note($sformatf("run %s: %0d descriptors, %0d segments, %0d reads, %0d+%0d SOFs",
                   test_name, host.descriptors, host.segment_count, host.reads, sender_a.sofs, sender_b.sofs));
    report_probes();
    finish_run();
  end

endmodule
