// ----------------------------------------------------------------------------
//  fcrx_count_tb.sv : counter, segment flag and CTRL reset cases
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module fcrx_count_tb;

  import fcrx_tb_pkg::*;
  import fcrx_ref_pkg::*;

  // ==========================================================================
  //  Register map
  // ==========================================================================

  localparam logic [11:0] REG_CTRL       = 12'h004;
  localparam logic [11:0] REG_TIMEOUT    = 12'h008;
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
  localparam int          ERROR_BIT      = 50;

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
  int      seed = 15;
  real     deadline_ns = 400000.0;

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

  // ==========================================================================
  //  Descriptor words taken at the host port
  // ==========================================================================

  int          dsc_words_taken;
  int          dsc_word_index;
  int          dsc_words_needed;
  bit          dsc_first_last;

  always @(posedge core_clk)
    if (core_rst_n !== 1'b1)
      dsc_word_index = 0;
    else if (host_dsc_valid === 1'b1 && host_dsc_ready === 1'b1) begin
      dsc_words_taken++;
      if (dsc_word_index == 0)
        dsc_first_last = host_dsc_last;
      if (dsc_word_index == 1)
        dsc_words_needed = 2 + (int'(host_dsc_data[24:16]) + 7) / 8;
      dsc_word_index++;
      if (dsc_word_index >= 2 && dsc_word_index == dsc_words_needed)
        dsc_word_index = 0;
    end

  // The host holds host_dsc_ready low while host.stall is set, and takes its
  // value at the next rising edge. Stall is set on the falling edge so that
  // exactly the given total of words is taken and no more.
  task automatic take_words(int total, string where, real limit_ns = 20000.0);
    realtime start;
    bit      pending;
    start = $realtime;
    forever begin
      @(negedge core_clk);
      pending    = host_dsc_valid === 1'b1 && host_dsc_ready === 1'b1;
      host.stall = dsc_words_taken + int'(pending) >= total;
      if (dsc_words_taken >= total && !pending)
        return;
      if ($realtime - start > limit_ns) begin
        fail($sformatf("%s: the host took %0d descriptor words, the design offered no more within %0.0f ns (wanted %0d)",
                       where, dsc_words_taken, limit_ns, total));
        return;
      end
    end
  endtask

  task automatic wait_offer(string where, real limit_ns = 5000.0);
    realtime start;
    start = $realtime;
    while (host_dsc_valid !== 1'b1) begin
      @(posedge core_clk);
      if ($realtime - start > limit_ns) begin
        fail($sformatf("%s: no descriptor word on offer within %0.0f ns", where, limit_ns));
        return;
      end
    end
  endtask

  // ==========================================================================
  //  Frames
  // ==========================================================================

  function automatic int new_key();
    key_count++;
    return key_count;
  endfunction

  function automatic fcrx_tb_frame new_frame(int port, int key, int bytes, bit end_seq = 1);
    fcrx_tb_frame f;
    f = new(port);
    f.s_id    = 24'hD0_0000 + 24'(key);
    f.ox_id   = 16'h0300 + 16'(key);
    f.seq_id  = 8'(key * 3);
    f.end_seq = end_seq;
    f.random_payload(bytes);
    return f;
  endfunction

  // A later frame of the sequence that first opened
  function automatic fcrx_tb_frame next_frame(fcrx_tb_frame first, int bytes, logic [15:0] seq_cnt,
                                              logic [31:0] offset, bit end_seq);
    fcrx_tb_frame f;
    f         = new_frame(first.port, 0, bytes, end_seq);
    f.s_id    = first.s_id;
    f.ox_id   = first.ox_id;
    f.seq_id  = first.seq_id;
    f.sof     = SOF_N3;
    f.seq_cnt = seq_cnt;
    f.offset  = offset;
    return f;
  endfunction

  function automatic void send(fcrx_tb_frame f);
    if (f.port == 0)
      sender_a.push(f);
    else
      sender_b.push(f);
  endfunction

  function automatic void pause_senders(bit on);
    sender_a.paused = on;
    sender_b.paused = on;
  endfunction

  // Payload bytes in whole words, so that no fill byte upsets the offset check
  function automatic int word_bytes(int low_words, int high_words);
    return 4 * $urandom_range(high_words, low_words);
  endfunction

  // ==========================================================================
  //  Waiting and checking
  // ==========================================================================

  task automatic wait_ns(real t);
    #(t);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_senders(real limit_ns = 100000.0);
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
    note($sformatf("host: %0d descriptors, %0d jobs, %0d returns queued, receiving %0b, stall %0b",
                   host.descriptors, host.jobs.size(), host.return_queue.size(), host.receiving, host.stall));
    note($sformatf("model: %0d entries, %0d closed and undelivered, %0d host pages, %0d chain pages",
                   model.entries.size(), model.closed_waiting(), model.host_pages(), model.chain_pages()));
    model.report_entries();
  endfunction

  task automatic read_counter(logic [11:0] address, string name, output int value);
    logic [31:0] data;
    apb.read_ok(address, data);
    if (data[31:16] != 0)
      fail($sformatf("%s reads %08h, bits 31:16 set", name, data));
    value = data[15:0];
  endtask

  task automatic expect_counter(logic [11:0] address, string name, int expected, string where);
    int value;
    read_counter(address, name, value);
    if (value != expected)
      fail($sformatf("%s: %s reads %0d, expected %0d", where, name, value, expected));
  endtask

  // Counters read as the change since a reading taken before the case
  task automatic expect_delta(logic [11:0] address, string name, int start_counts, int delta, string where,
                              output int seen);
    int value;
    read_counter(address, name, value);
    seen = int'(16'(value - start_counts));
    if (seen != delta)
      fail($sformatf("%s: %s went up by %0d (%0d to %0d), expected %0d", where, name, seen, start_counts, value, delta));
  endtask

  task automatic model_counters(string where);
    expect_counter(REG_A_GOOD,     "A_GOOD",     model.good[0],   where);
    expect_counter(REG_B_GOOD,     "B_GOOD",     model.good[1],   where);
    expect_counter(REG_A_DISCARD,  "A_DISCARD",  model.discard[0], where);
    expect_counter(REG_B_DISCARD,  "B_DISCARD",  model.discard[1], where);
    expect_counter(REG_SEQUENCES,  "SEQUENCES",  model.sequences, where);
    expect_counter(REG_SEGMENTS,   "SEGMENTS",   model.segments,  where);
    expect_counter(REG_TIMEOUTS,   "TIMEOUTS",   model.timeouts,  where);
  endtask

  // Senders, free resources, withheld credits and status once traffic is quiet
  task automatic check_quiet(string where);
    logic [31:0] value;
    int          pages;
    int          entries;
    if (sender_a.sofs != sender_a.r_rdys || sender_a.credits != CREDITS)
      fail($sformatf("%s: port A sent %0d SOFs and got %0d R_RDYs, holds %0d credits",
                     where, sender_a.sofs, sender_a.r_rdys, sender_a.credits));
    if (sender_b.sofs != sender_b.r_rdys || sender_b.credits != CREDITS)
      fail($sformatf("%s: port B sent %0d SOFs and got %0d R_RDYs, holds %0d credits",
                     where, sender_b.sofs, sender_b.r_rdys, sender_b.credits));
    pages   = PAGES - model.host_pages() - model.chain_pages();
    entries = exchanges - model.entries.size();
    apb.read_ok(REG_RESOURCES, value);
    if (value[8:0] != 9'(pages) || value[21:16] != 6'(entries) || value[15:9] != 0 || value[31:22] != 0)
      fail($sformatf("%s: RESOURCES reads %0d free pages and %0d free entries, expected %0d and %0d",
                     where, value[8:0], value[21:16], pages, entries));
    apb.read_ok(REG_CREDITS, value);
    if (value != 0)
      fail($sformatf("%s: CREDITS reads %08h with the senders back at %0d credits", where, value, CREDITS));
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

  task automatic resume();
    model.hold = 0;
    apb.write_ok(REG_CTRL, CTRL_RESUME);
    wait_status_bit(STATUS_HOLD, 1'b0, 2000.0, "RESUME");
  endtask

  task automatic power_on(bit do_resume);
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
    if (do_resume)
      resume();
  endtask

  // ==========================================================================
  //  Run: count_accept (SEQUENCES and SEGMENTS at the last word taken)
  // ==========================================================================

  task automatic check_accept_counts(int sequences, int segments, string moment);
    int seen_sequences;
    int seen_segments;
    read_counter(REG_SEQUENCES, "SEQUENCES", seen_sequences);
    read_counter(REG_SEGMENTS,  "SEGMENTS",  seen_segments);
    note($sformatf("count accept, %s: SEQUENCES %0d SEGMENTS %0d", moment, seen_sequences, seen_segments));
    if (seen_sequences != sequences)
      fail($sformatf("count accept, %s: SEQUENCES reads %0d, expected %0d", moment, seen_sequences, sequences));
    if (seen_segments != segments)
      fail($sformatf("count accept, %s: SEGMENTS reads %0d, expected %0d", moment, seen_segments, segments));
  endtask

  task automatic test_count_accept();
    fcrx_tb_frame first;
    fcrx_tb_frame close;
    int           tail_words;
    int           taken;
    int           needed;
    int           sequences;
    int           segments;
    int           index;
    bit           is_final;
    string        kind;
    int           seen_sequences;
    int           seen_segments;

    begin_case("count accept");
    host.stall = 1;
    wait_core(4);

    tail_words    = $urandom_range(363, 64);
    first         = new_frame(0, new_key(), MAX_BYTES, 0);
    close         = next_frame(first, 4 * tail_words, 16'd1, MAX_BYTES, 1);
    close.eof     = EOF_N;
    send(first);
    send(close);
    note($sformatf("count accept: one sequence on port A, 528 and %0d payload words", tail_words));
    wait_senders();
    wait_core(300);

    // Nothing taken yet
    wait_offer("count accept, first descriptor");
    if (dsc_words_taken != 0)
      fail($sformatf("count accept: %0d descriptor words taken while host_dsc_ready was held low", dsc_words_taken));
    read_counter(REG_SEQUENCES, "SEQUENCES", seen_sequences);
    read_counter(REG_SEGMENTS,  "SEGMENTS",  seen_segments);
    $display("FIGURE count_accept_sequences_before_host %0d", seen_sequences);
    $display("FIGURE count_accept_segments_before_host %0d", seen_segments);
    if (seen_sequences != 0 || seen_segments != 0)
      fail($sformatf("count accept: with host_dsc_ready held low and no descriptor word taken, SEQUENCES reads %0d and SEGMENTS %0d, expected 0 and 0",
                     seen_sequences, seen_segments));

    // Each descriptor in turn: all but its last word, then the last word
    taken     = 0;
    sequences = 0;
    segments  = 0;
    index     = 0;
    is_final  = 0;
    while (!is_final && errors < 100) begin
      take_words(taken + 2, "count accept");
      if (dsc_words_taken != taken + 2)
        break;
      is_final = dsc_first_last;
      kind     = is_final ? "final" : "segment";
      needed   = dsc_words_needed;
      if (index == 0 && is_final)
        fail("count accept: the first descriptor is a final, expected a segment of the 528-word frame");
      take_words(taken + needed - 1, "count accept");
      wait_offer($sformatf("count accept, last word of %s %0d", kind, index));
      wait_core(12);
      check_accept_counts(sequences, segments,
                          $sformatf("%s %0d of %0d words with all but its last word taken", kind, index, needed));
      take_words(taken + needed, "count accept");
      taken += needed;
      if (is_final)
        sequences++;
      else
        segments++;
      wait_core(12);
      check_accept_counts(sequences, segments, $sformatf("%s %0d with its last word taken", kind, index));
      index++;
    end
    $display("FIGURE count_accept_segments %0d", segments);
    $display("FIGURE count_accept_sequences %0d", sequences);

    host.stall = 0;
    settle("count accept");
    model_counters("count accept");
    check_quiet("count accept");
    end_case();
  endtask

  // ==========================================================================
  //  Run: count_timeout (TIMEOUTS when the entry closes)
  // ==========================================================================

  // The finals of this run are taken long after their entries closed, since
  // the core sits in HOLD or the host stalls. The model checks the idle time
  // at the descriptor, so its idle clock is restarted when the host is let go.
  function automatic void restart_idle(int unsigned tick);
    foreach (model.entries[i])
      if (!model.entries[i].closed)
        model.entries[i].last_activity = $realtime - 3.0 * tick * core_period;
  endfunction

  // Three one-frame sequences whose ends lie within less than one tick
  // period: a frame on each port, sent together, then a short one on port A.
  // At most one tick falls between their ends, so at least two of the three
  // entries go idle in the same tick period and close in the same cycle.
  task automatic send_trio(int unsigned tick, ref fcrx_tb_frame sent[$], output realtime first_end,
                           output realtime last_end);
    fcrx_tb_frame fa;
    fcrx_tb_frame fb;
    fcrx_tb_frame fc;
    int           words;
    int           short_words;
    real          span;

    // The third frame ends 15 line cycles plus its payload after the first
    short_words = int'((tick - 4) / 1.125) - 16;
    if (short_words > 19)
      short_words = 19;
    if (short_words < 0)
      short_words = 0;
    words = $urandom_range(19, 0);
    fa = new_frame(0, new_key(), 4 * words, 0);
    fb = new_frame(1, new_key(), 4 * words, 0);
    fc = new_frame(0, new_key(), 4 * $urandom_range(short_words, 0), 0);
    pause_senders(1);
    sender_a.push(fa);
    sender_b.push(fb);
    sender_a.push(fc);
    @(negedge line_clk);
    pause_senders(0);
    wait_senders();
    sent.push_back(fa);
    sent.push_back(fb);
    sent.push_back(fc);

    first_end = fa.end_time < fb.end_time ? fa.end_time : fb.end_time;
    last_end  = fc.end_time;
    span      = (last_end - first_end) / core_period;
    note($sformatf("count timeout: frames of %0d, %0d and %0d payload words end within %0.1f core cycles",
                   fa.payload_words(), fb.payload_words(), fc.payload_words(), span));
    if (span + 4.0 > tick)
      fail($sformatf("test error: frame ends span %0.1f core cycles, not under one tick of %0d", span, tick));
  endtask

  task automatic test_count_timeout();
    fcrx_tb_frame sent[$];
    int unsigned  tick;
    realtime      first_end;
    realtime      last_end;
    int           seen;
    int           sequences;
    int           timeouts;

    begin_case("count timeout in HOLD");
    tick = $urandom_range(100, 40);
    apb.write_ok(REG_TIMEOUT, tick);
    model.timeout_tick = tick;
    wait_ns(20.0 * apb_period);
    note($sformatf("count timeout: TIMEOUT %0d core cycles", tick));
    send_trio(tick, sent, first_end, last_end);

    // No entry may close before 3T after its last activity
    if ($realtime < first_end + 3.0 * tick * core_period - 400.0)
      wait_ns(first_end + 3.0 * tick * core_period - 400.0 - $realtime);
    read_counter(REG_TIMEOUTS, "TIMEOUTS", seen);
    if (seen != 0)
      fail($sformatf("count timeout: TIMEOUTS reads %0d less than 3T after the first EOF, expected 0", seen));

    wait_ns(last_end + (4.0 * tick + 400.0) * core_period - $realtime);
    read_counter(REG_TIMEOUTS,  "TIMEOUTS",  timeouts);
    read_counter(REG_SEQUENCES, "SEQUENCES", sequences);
    $display("FIGURE count_timeout_timeouts_in_hold %0d", timeouts);
    $display("FIGURE count_timeout_sequences_in_hold %0d", sequences);
    if (timeouts != sent.size())
      fail($sformatf("count timeout: in HOLD, 4T+400 core cycles after the last EOF, TIMEOUTS reads %0d, expected %0d (one per sequence, at least two closing in one tick)",
                     timeouts, sent.size()));
    if (sequences != 0)
      fail($sformatf("count timeout: in HOLD SEQUENCES reads %0d, expected 0", sequences));
    if (host.descriptors != 0 || dsc_words_taken != 0)
      fail($sformatf("count timeout: %0d descriptor words taken in HOLD", dsc_words_taken));

    restart_idle(tick);
    resume();
    settle("count timeout after RESUME");
    if (host.timeout_count != sent.size())
      fail($sformatf("count timeout: %0d timeout finals after RESUME, expected %0d", host.timeout_count, sent.size()));
    expect_counter(REG_TIMEOUTS,  "TIMEOUTS",  sent.size(), "count timeout after RESUME");
    expect_counter(REG_SEQUENCES, "SEQUENCES", sent.size(), "count timeout after RESUME");
    end_case();

    // Outside HOLD, with host_dsc_ready held low
    begin_case("count timeout, host stalled");
    host.stall = 1;
    wait_core(4);
    send_trio(tick, sent, first_end, last_end);
    wait_ns(last_end + (4.0 * tick + 400.0) * core_period - $realtime);
    read_counter(REG_TIMEOUTS,  "TIMEOUTS",  timeouts);
    read_counter(REG_SEQUENCES, "SEQUENCES", sequences);
    $display("FIGURE count_timeout_timeouts_host_stalled %0d", timeouts);
    if (host_dsc_valid !== 1'b1)
      fail("count timeout: no timeout final on offer to the stalled host");
    if (timeouts != sent.size())
      fail($sformatf("count timeout: host stalled, 4T+400 core cycles after the last EOF, TIMEOUTS reads %0d, expected %0d",
                     timeouts, sent.size()));
    if (sequences != 3)
      fail($sformatf("count timeout: host stalled, SEQUENCES reads %0d, expected 3", sequences));

    restart_idle(tick);
    host.stall = 0;
    settle("count timeout, host let go");
    if (host.timeout_count != sent.size())
      fail($sformatf("count timeout: %0d timeout finals, expected %0d", host.timeout_count, sent.size()));
    expect_counter(REG_TIMEOUTS,  "TIMEOUTS",  sent.size(), "count timeout, host let go");
    expect_counter(REG_SEQUENCES, "SEQUENCES", sent.size(), "count timeout, host let go");
    apb.write_ok(REG_TIMEOUT, 0);
    model_counters("count timeout");
    check_quiet("count timeout");
    end_case();
  endtask

  // ==========================================================================
  //  Run: segment_error (sequence error flag in segments)
  // ==========================================================================

  task automatic test_segment_error();
    fcrx_tb_frame first;
    fcrx_tb_frame f;
    logic [31:0]  position;
    int           frames;
    int           first_dsc;
    int           segments;
    int           flagged;
    int           finals;
    fcrx_tb_dsc   d;

    begin_case("segment error");
    first_dsc = host.history.size();
    frames    = 4;
    first     = new_frame(0, new_key(), MAX_BYTES, 0);
    send(first);

    // SEQ_CNT 5 ahead with a good end: discarded, the sequence in error
    f     = next_frame(first, word_bytes(16, 200), 16'd5, MAX_BYTES, 0);
    f.eof = EOF_N;
    send(f);

    position = MAX_BYTES;
    for (int i = 1; i <= frames; i++) begin
      send(next_frame(first, MAX_BYTES, 16'(i), position, 0));
      position += MAX_BYTES;
    end
    send(next_frame(first, $urandom_range(800, 1), 16'(frames + 1), position, 1));
    settle("segment error");

    segments = 0;
    flagged  = 0;
    finals   = 0;
    for (int i = first_dsc; i < host.history.size(); i++) begin
      d = host.history[i];
      if (d.s_id != first.s_id)
        continue;
      if (!d.last) begin
        segments++;
        if (d.words[0][ERROR_BIT]) begin
          flagged++;
          fail($sformatf("segment error: segment %0d word 0 is %016h, bit 50 (sequence error) is 1, expected 0 in a segment",
                         segments, d.words[0]));
        end
      end else begin
        finals++;
        if (!d.words[0][ERROR_BIT])
          fail($sformatf("segment error: final word 0 is %016h, bit 50 (sequence error) is 0, expected 1", d.words[0]));
      end
    end
    $display("FIGURE segment_error_segments %0d", segments);
    $display("FIGURE segment_error_segments_flagged %0d", flagged);
    if (segments == 0)
      fail("segment error: no segment descriptor was cut from the sequence");
    if (finals != 1)
      fail($sformatf("segment error: %0d final descriptors, expected 1", finals));
    model_counters("segment error");
    expect_counter(REG_A_ROLLBACK, "A_ROLLBACK", 0, "segment error");
    check_quiet("segment error");
    end_case();
  endtask

  // ==========================================================================
  //  Run: discard_end (header discards count in x_DISCARD whatever the end)
  // ==========================================================================

  typedef enum int {END_EOFA, END_EOFNI, END_CRC, END_IDLE, END_LONG, END_GOOD} discard_end_t;

  function automatic string end_name(discard_end_t kind);
    case (kind)
      END_EOFA:  return "EOFa";
      END_EOFNI: return "EOFni";
      END_CRC:   return "bad CRC";
      END_IDLE:  return "Idle cut-off";
      END_LONG:  return "536th data word";
      default:   return "good EOFn";
    endcase
  endfunction

  function automatic void set_end(fcrx_tb_frame f, discard_end_t kind);
    case (kind)
      END_EOFA:  f.eof = EOF_A;
      END_EOFNI: f.eof = EOF_NI;
      END_CRC: begin
        f.eof     = EOF_N;
        f.crc_bad = 1;
      end
      END_IDLE: begin
        f.cut    = CUT_IDLE;
        f.cut_at = 7 + $urandom_range(f.payload_words() - 1, 1);
      end
      END_LONG:  f.random_payload(4 * (MAX_WORDS + 20));
      default:   f.eof = EOF_N;
    endcase
  endfunction

  function automatic void shuffle_ends(ref discard_end_t kinds[$]);
    discard_end_t swap;
    int           j;
    for (int i = kinds.size() - 1; i > 0; i--) begin
      j        = $urandom_range(i, 0);
      swap     = kinds[i];
      kinds[i] = kinds[j];
      kinds[j] = swap;
    end
  endfunction

  typedef struct {
    int good;
    int rollback;
    int discard;
    int sequences;
  } port_counts_t;

  task automatic read_port(int port, output port_counts_t c);
    read_counter(port ? REG_B_GOOD : REG_A_GOOD,         "GOOD",      c.good);
    read_counter(port ? REG_B_ROLLBACK : REG_A_ROLLBACK, "ROLLBACK",  c.rollback);
    read_counter(port ? REG_B_DISCARD : REG_A_DISCARD,   "DISCARD",   c.discard);
    read_counter(REG_SEQUENCES,                           "SEQUENCES", c.sequences);
  endtask

  task automatic expect_port(int port, port_counts_t start_counts, int good, int rollback, int discard, int sequences,
                             string where, string figure);
    string prefix;
    int    seen;
    prefix = port ? "B_" : "A_";
    expect_delta(port ? REG_B_DISCARD : REG_A_DISCARD, {prefix, "DISCARD"}, start_counts.discard, discard, where, seen);
    $display("FIGURE %s_discard %0d", figure, seen);
    expect_delta(port ? REG_B_ROLLBACK : REG_A_ROLLBACK, {prefix, "ROLLBACK"}, start_counts.rollback, rollback, where, seen);
    $display("FIGURE %s_rollback %0d", figure, seen);
    expect_delta(port ? REG_B_GOOD : REG_A_GOOD, {prefix, "GOOD"}, start_counts.good, good, where, seen);
    expect_delta(REG_SEQUENCES, "SEQUENCES", start_counts.sequences, sequences, where, seen);
  endtask

  // Case a: a header discard inside each of 12 sequences, ended every way
  task automatic discard_case_a();
    discard_end_t kinds[$];
    fcrx_tb_frame first;
    fcrx_tb_frame f;
    port_counts_t start_counts;
    string        list;

    begin_case("discard end, case a");
    read_port(0, start_counts);
    kinds = '{END_EOFA, END_EOFNI, END_CRC, END_IDLE, END_LONG, END_EOFA, END_EOFNI, END_CRC, END_IDLE, END_LONG,
              END_GOOD, END_GOOD};
    shuffle_ends(kinds);
    list = "";
    foreach (kinds[i]) begin
      first = new_frame(0, new_key(), word_bytes(1, 100), 0);
      send(first);
      f = next_frame(first, word_bytes(16, 300), 16'd5, first.payload.size(), 0);
      set_end(f, kinds[i]);
      send(f);
      send(next_frame(first, $urandom_range(200, 0), 16'd1, first.payload.size(), 1));
      list = {list, i ? ", " : "", end_name(kinds[i])};
    end

    // A runt stays in x_ROLLBACK
    f              = new_frame(0, new_key(), 0);
    f.header_words = 3;
    send(f);
    note($sformatf("discard end, case a: 12 sequences on port A, discarded frames end in %s; then a runt", list));
    settle("discard end, case a");
    expect_port(0, start_counts, 24, 1, 12, 12, "discard end, case a (12 header discards, 10 bad ends, 1 runt)",
                "discard_end_a");
    check_quiet("discard end, case a");
    end_case();
  endtask

  // Case b: the table is full and new first frames end badly
  task automatic discard_case_b();
    discard_end_t kinds[$];
    fcrx_tb_frame opened[$];
    fcrx_tb_frame f;
    port_counts_t start_counts;
    logic [31:0]  value;
    string        list;

    begin_case("discard end, case b");
    read_port(1, start_counts);
    for (int i = 0; i < exchanges; i++) begin
      f = new_frame(1, new_key(), 0, 0);
      send(f);
      opened.push_back(f);
    end
    wait_senders();
    wait_ns(2000.0);
    apb.read_ok(REG_RESOURCES, value);
    if (value[21:16] != 0)
      fail($sformatf("discard end, case b: RESOURCES reports %0d free entries with %0d sequences open, expected 0",
                     value[21:16], exchanges));

    kinds = '{END_EOFA, END_EOFA, END_CRC, END_CRC, END_IDLE, END_IDLE};
    shuffle_ends(kinds);
    list = "";
    foreach (kinds[i]) begin
      f = new_frame(1, new_key(), word_bytes(16, 300), 1);
      set_end(f, kinds[i]);
      send(f);
      list = {list, i ? ", " : "", end_name(kinds[i])};
    end
    note($sformatf("discard end, case b: %0d open sequences on port B, then first frames ending in %s",
                   exchanges, list));
    settle("discard end, case b");
    expect_port(1, start_counts, exchanges, 0, 6, 0, "discard end, case b (table full, 6 bad ends)", "discard_end_b");

    foreach (opened[i])
      send(next_frame(opened[i], 8, 16'd1, 0, 1));
    settle("discard end, case b closed");
    check_quiet("discard end, case b closed");
    end_case();
  endtask

  // A header discard cut inside its payload by a line reset
  task automatic discard_line_reset();
    fcrx_tb_frame first;
    fcrx_tb_frame bad;
    port_counts_t start_counts;

    begin_case("discard end, line reset");
    read_port(0, start_counts);
    first = new_frame(0, new_key(), word_bytes(16, 100), 0);
    bad   = next_frame(first, MAX_BYTES, 16'd5, first.payload.size(), 0);
    send(first);
    send(bad);
    while (!(sender_a.in_frame && sender_a.current == bad && sender_a.index >= 120))
      @(posedge line_clk);
    pause_senders(1);
    @(posedge line_clk);
    #2;
    line_rst_n = 0;
    note($sformatf("discard end, line reset: line reset at word %0d of the discarded frame", sender_a.index));
    wait_ns(300.0);
    @(posedge line_clk);
    #1;
    line_rst_n = 1;
    wait_status_bit(STATUS_LINE_UP, 1'b1, 5000.0, "discard end, line reset");
    wait_ns(200.0);
    pause_senders(0);
    send(next_frame(first, $urandom_range(200, 0), 16'd1, first.payload.size(), 1));
    settle("discard end, line reset");
    expect_port(0, start_counts, 2, 0, 1, 1, "discard end, line reset (a header discard cut by the reset)",
                "discard_end_line_reset");
    check_quiet("discard end, line reset");
    end_case();
  endtask

  task automatic test_discard_end();
    discard_case_a();
    discard_case_b();
    discard_line_reset();
  endtask

  // ==========================================================================
  //  Run: ctrl_reset (CTRL write while the core is in reset)
  // ==========================================================================

  realtime core_released_at;

  task automatic assert_core_reset();
    @(posedge core_clk);
    #1;
    core_rst_n = 0;
    model.core_reset();
  endtask

  task automatic release_core_reset();
    @(posedge core_clk);
    #1;
    core_rst_n       = 1;
    core_released_at = $realtime;
  endtask

  // CTRL write with its setup phase after the given apb_clk edge since the
  // core reset was released; returns PSLVERR
  task automatic ctrl_write_after(int edges, logic [31:0] data, output bit error, output int waits);
    logic [31:0] unused;
    bit          done;
    repeat (edges) @(posedge apb_clk);
    apb.setup_phase(1'b1, REG_CTRL, data);
    @(posedge apb_clk);
    apb.access_phase(unused, error, done);
    waits = apb.last_waits;
    if (!done)
      fail($sformatf("CTRL write after apb_clk edge %0d of the core reset release did not complete", edges));
  endtask

  task automatic test_ctrl_reset();
    logic [31:0] value;
    bit          error;
    bit          read_error;
    int          waits;
    int          lost;

    begin_case("CTRL write in core reset");
    assert_core_reset();
    repeat (6) @(posedge apb_clk);
    apb.read(REG_STATUS, value, error);
    if (!error || value != 0)
      fail($sformatf("ctrl reset: STATUS read in core reset gave PSLVERR %0b data %08h, expected PSLVERR 1 and 0", error, value));
    apb.write(REG_CTRL, CTRL_RESUME, error);
    waits = apb.last_waits;
    $display("FIGURE ctrl_reset_write_pslverr %0d", error);
    if (!error)
      fail($sformatf("ctrl reset: CTRL write (RESUME) in core reset completed after %0d wait states with PSLVERR 0, expected PSLVERR 1",
                     waits));
    wait_ns(200.0);
    release_core_reset();
    repeat (20) @(posedge apb_clk);
    apb.read(REG_STATUS, value, error);
    if (error || value[STATUS_HOLD] !== 1'b1)
      fail($sformatf("ctrl reset: STATUS 20 apb_clk cycles after the core reset reads %08h with PSLVERR %0b, expected HOLD 1 (the write must have no effect)",
                     value, error));
    end_case();

    // Setup phase in the first apb_clk cycle after the APB side must see the core
    begin_case("CTRL write as the core is seen out of reset");
    assert_core_reset();
    wait_ns(200.0);
    release_core_reset();
    @(posedge apb_clk);
    while ($realtime < core_released_at + 6.0 * apb_period)
      @(posedge apb_clk);
    ctrl_write_after(0, CTRL_RESUME, error, waits);
    if (error)
      fail($sformatf("ctrl reset: CTRL write (RESUME) %0.1f ns after the core reset rose completed with PSLVERR 1, expected 0",
                     $realtime - core_released_at));
    repeat (20) @(posedge apb_clk);
    apb.read(REG_STATUS, value, error);
    if (error || value[STATUS_HOLD] !== 1'b0)
      fail($sformatf("ctrl reset: STATUS after the RESUME write reads %08h with PSLVERR %0b, expected HOLD 0", value, error));
    end_case();

    // Inside the first six cycles a write may still see the reset, but one
    // that completes without PSLVERR must act
    begin_case("CTRL writes across the release");
    lost = 0;
    for (int edge_count = 0; edge_count < 6; edge_count++) begin
      assert_core_reset();
      wait_ns(200.0);
      release_core_reset();
      ctrl_write_after(edge_count, CTRL_RESUME, error, waits);
      repeat (24) @(posedge apb_clk);
      apb.read(REG_STATUS, value, read_error);
      note($sformatf("ctrl reset: write after edge %0d of the release: PSLVERR %0b, HOLD then %0b",
                     edge_count, error, value[STATUS_HOLD]));
      if (read_error)
        fail("ctrl reset: STATUS read 24 apb_clk cycles after the write gave PSLVERR");
      else if (!error && value[STATUS_HOLD] !== 1'b0) begin
        lost++;
        fail($sformatf("ctrl reset: CTRL write (RESUME) after apb_clk edge %0d of the release completed with PSLVERR 0, but STATUS reads %08h (HOLD still 1), so it was taken and dropped",
                       edge_count, value));
      end else if (error && value[STATUS_HOLD] !== 1'b1)
        fail($sformatf("ctrl reset: CTRL write after apb_clk edge %0d of the release gave PSLVERR 1, but STATUS reads %08h (HOLD cleared)",
                       edge_count, value));
    end
    $display("FIGURE ctrl_reset_writes_taken_and_dropped %0d", lost);
    end_case();

    // Traffic after the last reset
    begin_case("traffic after the core resets");
    model.hold = 1;
    resume();
    send(new_frame(0, new_key(), 300));
    send(new_frame(1, new_key(), 40));
    settle("ctrl reset traffic");
    model_counters("ctrl reset traffic");
    check_quiet("ctrl reset traffic");
    end_case();
  endtask

  // ==========================================================================
  //  Main
  // ==========================================================================

  initial begin
    model = new;
    model.core_period = core_period;
    model.exchanges   = exchanges;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "count_accept";
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("run %s, core clock %0.3f ns, seed %0d", test_name, core_period, seed);

    case (test_name)
      "count_accept":  deadline_ns = 100000.0;
      "count_timeout": deadline_ns = 100000.0;
      "segment_error": deadline_ns = 150000.0;
      "discard_end":   deadline_ns = 300000.0;
      "ctrl_reset":    deadline_ns = 60000.0;
      default: begin
        fail($sformatf("unknown run %s", test_name));
        finish_run();
      end
    endcase

    power_on(test_name != "count_timeout");
    probes_armed = 1;
    case (test_name)
      "count_accept":  test_count_accept();
      "count_timeout": test_count_timeout();
      "segment_error": test_segment_error();
      "discard_end":   test_discard_end();
      "ctrl_reset":    test_ctrl_reset();
      default: ;
    endcase
    note($sformatf("run %s: %0d descriptors, %0d segments, %0d+%0d SOFs",
                   test_name, host.descriptors, host.segment_count, sender_a.sofs, sender_b.sofs));
    finish_run();
  end

endmodule
