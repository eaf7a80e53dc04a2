// ----------------------------------------------------------------------------
//  fcrx_port_frame.sv : frame parser, CRC check and FIFO writes
// ----------------------------------------------------------------------------

module fcrx_port_frame
  import fcrx_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            link_up,
  input  logic                            is_data,
  input  logic                            is_sof,
  input  logic                            is_eof,
  input  logic                            is_break,
  input  logic                            is_sync_loss,
  input  logic [3:0]                      eof_code,
  input  logic [31:0]                     value,
  input  logic                            credit_full,
  input  logic [LINE_FIFO_LEVEL_BITS-1:0] fifo_level,
  output logic                            sof_accepted,
  output logic                            frame_dropped,
  output logic                            write_valid,
  output fifo_word_t                      write_word
);

  localparam int COUNT_BITS = 10;
  localparam int LEVEL_BITS = LINE_FIFO_LEVEL_BITS + 1;

  localparam logic [COUNT_BITS-1:0] HEADER_END  = COUNT_BITS'(HEADER_WORDS);
  localparam logic [COUNT_BITS-1:0] PAYLOAD_END = COUNT_BITS'(HEADER_WORDS + MAX_PAYLOAD);

  // One entry stays free for the end word, so a frame cut off on a full FIFO can always close
  localparam logic [LEVEL_BITS-1:0] DATA_LEVEL_LIMIT = LEVEL_BITS'(LINE_FIFO_DEPTH - 2);

  // ==========================================================================
  //  Frame state
  // ==========================================================================

  logic                  frame_open;
  logic                  frame_forward;
  logic                  held_valid;
  logic [31:0]           held_value;
  logic [COUNT_BITS-1:0] word_count;
  logic [31:0]           checksum;

  // ==========================================================================
  //  Word handling
  // ==========================================================================

  logic                  frame_stop;
  logic                  forwarding;
  logic                  commit;
  logic                  in_header;
  logic                  too_long;
  logic [LEVEL_BITS-1:0] fifo_used;
  logic                  fifo_room;
  logic                  words_written;
  logic                  commit_write;
  logic                  commit_cut;
  logic                  stop_forward;
  logic                  end_write;
  logic                  crc_good;
  logic [3:0]            eof_outcome;
  logic [3:0]            end_outcome;
  fifo_word_t            write_word_next;

  // Frame boundaries
  assign frame_stop = frame_open && (is_sof || is_eof || is_break || is_sync_loss);
  assign forwarding = frame_open && frame_forward && link_up;

  // A data word commits the word held back from the previous one
  assign commit        = forwarding && is_data && held_valid;
  assign in_header     = word_count < HEADER_END;
  assign too_long      = word_count == PAYLOAD_END;
  assign words_written = word_count != '0;

  // FIFO space, counting the write still in the register
  assign fifo_used = LEVEL_BITS'(fifo_level) + LEVEL_BITS'(write_valid);
  assign fifo_room = fifo_used <= DATA_LEVEL_LIMIT;

  // Commit, cut-off and frame end
  assign commit_write = commit && !too_long && fifo_room;
  assign commit_cut   = commit && (too_long || !fifo_room);
  assign stop_forward = forwarding && frame_stop;
  assign end_write    = (commit_cut || stop_forward) && words_written;

  // The line FIFO budget keeps at least one word of margin below the limit
  // at every commit, so compliant traffic is never cut off for lack of room
  // (DR20). The read pointer synchronizer restarts with the line, so the
  // check waits two cycles after a line reset.
  assert property (@(posedge clk) disable iff (!rst_n)
    ($past(rst_n, 1) && $past(rst_n, 2) && commit && !too_long)
    |-> (fifo_used < DATA_LEVEL_LIMIT));

  // A header word after the first is written in the cycle after the word
  // ahead of it, with the link open for both, so a line FIFO that a clear
  // has emptied never starts at W1 to W5. The header-stall proof of the
  // sequence unit assumes this of the FIFO head.
  assert property (@(posedge clk) disable iff (!rst_n)
    (write_valid && write_word.kind == KIND_HEADER && write_word.info != 4'd0)
    |-> ($past(write_valid) && $past(write_word.kind) == KIND_HEADER
         && $past(write_word.info) == write_word.info - 4'd1
         && $past(link_up, 1) && $past(link_up, 2)));

  // Credit events
  assign sof_accepted  = is_sof && !credit_full;
  assign frame_dropped = (commit_cut || stop_forward) && !words_written;

  // ==========================================================================
  //  CRC check
  // ==========================================================================

  fcrx_crc32 u_crc (
    .clk      (clk),
    .clear    (is_sof),
    .enable   (commit_write),
    .data     (held_value),
    .checksum (checksum)
  );

  assign crc_good = held_value == checksum;

  // ==========================================================================
  //  End outcome
  // ==========================================================================

  // The sender's own abort verdict is reported ahead of a runt or CRC failure
  always_comb begin
    if (eof_code == END_EOFA || eof_code == END_EOFNI) begin
      eof_outcome = eof_code;
    end else if (in_header) begin
      eof_outcome = END_RUNT;
    end else if (!crc_good) begin
      eof_outcome = END_CRC;
    end else begin
      eof_outcome = eof_code;
    end
  end

  always_comb begin
    if (commit_cut) begin
      end_outcome = too_long ? END_TOO_LONG : END_CUTOFF;
    end else if (is_eof) begin
      end_outcome = eof_outcome;
    end else if (is_sync_loss) begin
      end_outcome = END_SYNC;
    end else begin
      end_outcome = END_CUTOFF;
    end
  end

  // ==========================================================================
  //  FIFO write register
  // ==========================================================================

  // The data field of an end word is unused and carries the held word
  always_comb begin
    write_word_next.data = held_value;
    if (end_write) begin
      write_word_next.kind = KIND_END;
      write_word_next.info = end_outcome;
    end else if (in_header) begin
      write_word_next.kind = KIND_HEADER;
      write_word_next.info = word_count[3:0];
    end else begin
      write_word_next.kind = KIND_PAYLOAD;
      write_word_next.info = 4'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= commit_write || end_write;
    end
  end

  always_ff @(posedge clk) begin
    write_word <= write_word_next;
  end

  // ==========================================================================
  //  State update
  // ==========================================================================

  // Forwarding stops for good when the link closes, so the rest of that frame is dropped
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open    <= 1'b0;
      frame_forward <= 1'b0;
      held_valid    <= 1'b0;
      word_count    <= '0;
    end else if (is_sof) begin
      frame_open    <= 1'b1;
      frame_forward <= link_up && !credit_full;
      held_valid    <= 1'b0;
      word_count    <= '0;
    end else begin
      if (frame_stop) begin
        frame_open <= 1'b0;
      end
      if (frame_stop || commit_cut || !link_up) begin
        frame_forward <= 1'b0;
      end
      if (forwarding && is_data) begin
        held_valid <= 1'b1;
      end
      if (commit_write) begin
        word_count <= word_count + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (forwarding && is_data) begin
      held_value <= value;
    end
  end

endmodule
