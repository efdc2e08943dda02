// ============================================================================
// rx_queue.sv : VC0 receive queues and their crossbar port
// ============================================================================

module rx_queue
  import rx_pkg::*;
#(
  parameter logic [2:0] PORT = 3'd0
) (
  input  logic             core_clk,
  input  logic             reset,
  input  logic             lk_link_reset,

  // Writes and commits from ingress
  input  logic             write_valid,
  input  logic [10:0]      write_address,
  input  logic [63:0]      write_data,
  input  logic             commit_valid,
  input  logic [1:0]       commit_kind,
  input  logic [6:0]       commit_beats,

  output logic [2:0][4:0]  header_slot,
  output logic [2:0]       header_room,
  output logic [1:0][9:0]  data_start,
  output logic [1:0][10:0] data_free,

  // Crossbar input port, VC0
  output logic             xb_valid,
  input  logic [2:0]       xb_ready,
  output logic             xb_sop,
  output logic             xb_eop,
  output logic [1:0]       xb_kind,
  output logic [145:0]     xb_desc,
  output logic [31:0]      xb_data,

  // Entry gone to the crossbar
  output logic             release_valid,
  output logic [1:0]       release_kind,
  output logic [4:0]       release_data,

  output logic             ecc_corrected,
  output logic             ecc_uncorrectable
);

  localparam int HEADER_SLOTS     = 32;
  localparam int POSTED_WORDS     = 1024;
  localparam int COMPLETION_WORDS = 512;

  // ==========================================================================
  // Storage
  // ==========================================================================
  // One RAM of 2048 words holds posted payload at 0, completion payload at
  // 1024 and the headers of the three kinds at 1536, two words a slot
  logic [71:0] write_word;
  assign write_word = secded_encode(write_data);

  logic        header_read;
  logic        data_read;
  logic [10:0] ram_read_address;
  logic [71:0] read_data;

  rx_ram #(.WIDTH(72), .ADDR_WIDTH(11)) u_ram (
    .clk          (core_clk),
    .write_enable (write_valid),
    .write_address(write_address),
    .write_data   (write_word),
    .read_enable  (header_read || data_read),
    .read_address (ram_read_address),
    .read_data    (read_data)
  );

  logic [1:0]  current_kind;

  // Payload beats of posted and completion entries. Each posted entry also
  // keeps the non-posted and completion write pointers of its commit, which
  // mark the entries of those queues committed before it.
  logic [6:0]      posted_beats     [HEADER_SLOTS];
  logic [6:0]      completion_beats [HEADER_SLOTS];
  logic [1:0][5:0] posted_marks     [HEADER_SLOTS];

  // ==========================================================================
  // Pointers
  // ==========================================================================
  // Header pointers carry a wrap bit over 32 slots. Data pointers count
  // words modulo 2048, which is a whole number of turns of either ring.
  logic [2:0][5:0]  header_write_pointer;
  logic [2:0][5:0]  header_read_pointer;
  logic [1:0][10:0] data_write_pointer;
  logic [1:0][10:0] data_read_pointer;

  logic             flush_now;
  logic             flushing;
  logic             entry_done;
  logic [6:0]       current_beats;

  // Next payload word to read and the address after the entry's last word,
  // first for the scan while preparing and again for the fetch while
  // sending. The address carries the wrap bit, so it is the new read
  // pointer when the entry is done. reading is read_address != read_end,
  // kept in its own register to keep the compare out of the read control.
  logic [10:0]      read_address;
  logic [10:0]      read_next;
  logic [10:0]      read_end;
  logic             reading;

  assign read_next = read_address + 11'd1;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      header_slot[k] = header_write_pointer[k][4:0];
      header_room[k] = header_write_pointer[k] != (header_read_pointer[k] ^ 6'(HEADER_SLOTS))
                       && !flushing;
    end
    // Ring size less the words in use, which is the read pointer's lead
    // modulo twice the ring with its top bit flipped
    data_start[0] = data_write_pointer[0][9:0];
    data_start[1] = data_write_pointer[1][9:0];
    data_free[0]  = (data_read_pointer[0] - data_write_pointer[0]) ^ 11'(POSTED_WORDS);
    data_free[1]  = 11'(10'(data_read_pointer[1] - data_write_pointer[1]) ^ 10'(COMPLETION_WORDS));
  end

  // Non-posted and completion entries may leave up to the marks of the
  // oldest posted entry, or all of them when no posted entry waits
  logic       posted_waiting;
  logic [4:0] posted_head;
  assign posted_waiting = header_read_pointer[KIND_P] != header_write_pointer[KIND_P];
  assign posted_head    = header_read_pointer[KIND_P][4:0];

  always_ff @(posedge core_clk) begin
    if (commit_valid && commit_kind == KIND_P) begin
      posted_beats[header_write_pointer[KIND_P][4:0]] <= commit_beats;
      posted_marks[header_write_pointer[KIND_P][4:0]] <= {header_write_pointer[KIND_CPL],
                                                          header_write_pointer[KIND_NP]};
    end
    if (commit_valid && commit_kind == KIND_CPL)
      completion_beats[header_write_pointer[KIND_CPL][4:0]] <= commit_beats;
  end

  always_ff @(posedge core_clk) begin
    if (reset || flush_now) begin
      header_write_pointer <= '0;
      header_read_pointer  <= '0;
      data_write_pointer   <= '0;
      data_read_pointer    <= '0;
    end else begin
      if (commit_valid) begin
        header_write_pointer[commit_kind] <= header_write_pointer[commit_kind] + 6'd1;
        if (commit_kind != KIND_NP)
          data_write_pointer[commit_kind == KIND_CPL] <= data_write_pointer[commit_kind == KIND_CPL]
                                                         + 11'(beat_words(commit_beats));
      end

      if (entry_done) begin
        header_read_pointer[current_kind] <= header_read_pointer[current_kind] + 6'd1;
        if (current_kind != KIND_NP)
          data_read_pointer[current_kind == KIND_CPL] <= read_address;
      end
    end
  end

  logic [2:0] eligible;
  assign eligible[KIND_P]   = posted_waiting;
  assign eligible[KIND_NP]  = posted_waiting ? header_read_pointer[KIND_NP] != posted_marks[posted_head][0]
                                            : header_read_pointer[KIND_NP] != header_write_pointer[KIND_NP];
  assign eligible[KIND_CPL] = posted_waiting ? header_read_pointer[KIND_CPL] != posted_marks[posted_head][1]
                                            : header_read_pointer[KIND_CPL] != header_write_pointer[KIND_CPL];

  // ==========================================================================
  // Reader
  // ==========================================================================
  typedef enum logic [1:0] {R_IDLE, R_PREPARE, R_OFFER, R_SEND} reader_state_t;

  reader_state_t state;
  logic [1:0]    round_robin;
  logic [2:0]    candidates;
  logic          pick_found;
  logic [1:0]    pick_kind;
  logic          flush_pending;

  assign candidates = eligible & xb_ready;
  assign flushing   = flush_pending || lk_link_reset;

  // Round robin from the kind after the last one picked, written out so that
  // no adder sits in the pick
  always_comb begin
    pick_found = |candidates;
    case (round_robin)
      2'd1:    pick_kind = candidates[1] ? 2'd1 : candidates[2] ? 2'd2 : 2'd0;
      2'd2:    pick_kind = candidates[2] ? 2'd2 : candidates[0] ? 2'd0 : candidates[1] ? 2'd1 : 2'd0;
      default: pick_kind = candidates[0] ? 2'd0 : candidates[1] ? 2'd1 : candidates[2] ? 2'd2 : 2'd0;
    endcase
  end

  // RAM read pipeline: issue, RAM output, raw register. Header reads come
  // first, then the payload, so one decoder serves both. Each stage
  // holds its word until the next one takes it, and the RAM output holds
  // while no read is issued, so the payload needs no further buffer.
  typedef enum logic [1:0] {READ_HEADER_LOW, READ_HEADER_HIGH, READ_SCAN, READ_FETCH} read_tag_t;

  logic        stage1;
  read_tag_t   stage1_tag;
  logic        stage2;
  read_tag_t   stage2_tag;
  logic [71:0]     raw;
  logic [7:0][3:0] raw_partial;
  read_tag_t       issue_tag;

  // The first half of the syndrome is taken from the RAM output into its own
  // register beside the raw word, which shortens the path from raw to the
  // port
  secded_result_t decoded;
  assign decoded = secded_correct(raw, secded_syndrome(raw_partial, raw[71:64]));

  logic [1:0]  header_issued;
  logic [1:0]  header_captured;
  logic [4:0]  current_slot;
  logic [63:0] header_low;
  logic [63:0] header_high;
  logic        header_fixed;
  logic        poisoned;

  // The read pointer of the current kind stays put until the entry is done
  assign current_slot = header_read_pointer[current_kind][4:0];

  logic        beat_half;
  logic [6:0]  beats_left;
  logic        beats_any;
  logic        beats_last;
  logic        transfer;
  logic        fetch;
  logic        load_beat;
  logic        raw_taken;
  logic        advance;

  // The raw word is used up in the cycle it arrives while preparing, and
  // after its last beat while sending
  assign transfer  = xb_valid && xb_ready[xb_kind];
  assign load_beat = state == R_SEND && beats_any && stage2 && (!xb_valid || transfer);
  assign raw_taken = state != R_SEND || (load_beat && (beat_half || beats_last));
  assign advance   = stage1 && (!stage2 || raw_taken);
  assign fetch     = state == R_SEND && reading && (!stage1 || advance);

  always_comb begin
    header_read = state == R_PREPARE && header_issued != 2'd2;
    data_read   = (state == R_PREPARE && header_issued == 2'd2 && reading) || fetch;
    if (header_read)                   ram_read_address = {3'b110, current_kind, current_slot, header_issued[0]};
    else if (current_kind == KIND_CPL) ram_read_address = {2'b10, read_address[8:0]};
    else                               ram_read_address = {1'b0, read_address[9:0]};

    issue_tag = READ_FETCH;
    if (header_read) issue_tag = header_issued[0] ? READ_HEADER_HIGH : READ_HEADER_LOW;
    else if (state == R_PREPARE) issue_tag = READ_SCAN;
  end

  logic [6:0] entry_beats;
  always_comb begin
    entry_beats = '0;
    if (current_kind == KIND_P) entry_beats = posted_beats[current_slot];
    if (current_kind == KIND_CPL) entry_beats = completion_beats[current_slot];
  end

  // Descriptor from the stored header, with the stored beat count, which a
  // double-bit error in the header cannot change. Ingress stores DW2 of a
  // 3 DW header in the place of DW3 too, so an address always ends in the
  // fourth place.
  logic [3:0][31:0] stored;
  logic             completion;
  logic             four_dw;
  logic             message;
  logic             load_descriptor;
  descriptor_t      offered;

  assign stored          = {byte_swap(header_high[63:32]), byte_swap(header_high[31:0]),
                            byte_swap(header_low[63:32]), byte_swap(header_low[31:0])};
  assign completion      = current_kind == KIND_CPL;
  assign four_dw         = stored[0][29];
  assign message         = !completion && stored[0][28:24] == 5'b10010;
  assign load_descriptor = state == R_OFFER && !flush_pending && !lk_link_reset && xb_ready[current_kind];
  assign xb_desc         = offered;

  // Fields that do not apply to the form are cleared on the flip-flops' own
  // reset input, which saves a LUT per bit
  always_ff @(posedge core_clk) begin
    if (reset) begin
      offered.vc        <= 1'b0;
      offered.kind      <= '0;
      offered.message   <= 1'b0;
      offered.with_data <= 1'b0;
      offered.poisoned  <= 1'b0;
      offered.length    <= '0;
      offered.requester <= '0;
      offered.tag       <= '0;
      offered.source    <= '0;
    end else if (load_descriptor) begin
      offered.vc        <= 1'b0;
      offered.kind      <= current_kind;
      offered.message   <= message;
      offered.with_data <= current_kind == KIND_NP ? stored[0][30] : current_beats != 0;
      offered.poisoned  <= stored[0][14] || poisoned;
      offered.length    <= current_kind == KIND_NP || current_beats == 0 ? stored[0][9:0]
                                                                         : 10'(current_beats);
      offered.requester <= completion ? stored[3][31:16] : stored[1][31:16];
      offered.tag       <= completion ? stored[3][15:8] : stored[1][15:8];
      offered.source    <= PORT;
    end
  end

  // Request fields
  always_ff @(posedge core_clk) begin
    if (reset || (load_descriptor && (completion || message))) begin
      offered.first_be <= '0;
      offered.last_be  <= '0;
    end else if (load_descriptor) begin
      offered.first_be <= stored[1][3:0];
      offered.last_be  <= stored[1][7:4];
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset || (load_descriptor && (completion || !(message || four_dw))))
      offered.address[63:32] <= '0;
    else if (load_descriptor)
      offered.address[63:32] <= stored[2];
  end

  always_ff @(posedge core_clk) begin
    if (reset || (load_descriptor && completion)) offered.address[31:7] <= '0;
    else if (load_descriptor)                    offered.address[31:7] <= stored[3][31:7];
  end

  always_ff @(posedge core_clk) begin
    if (reset) offered.address[6:2] <= '0;
    else if (load_descriptor) offered.address[6:2] <= stored[3][6:2];
  end

  always_ff @(posedge core_clk) begin
    if (reset || (load_descriptor && !(completion || message))) offered.address[1:0] <= '0;
    else if (load_descriptor)                                   offered.address[1:0] <= stored[3][1:0];
  end

  // Completion fields
  always_ff @(posedge core_clk) begin
    if (reset || (load_descriptor && !completion)) begin
      offered.completer  <= '0;
      offered.status     <= '0;
      offered.byte_count <= '0;
    end else if (load_descriptor) begin
      offered.completer  <= stored[1][31:16];
      offered.status     <= stored[1][15:13];
      offered.byte_count <= stored[1][11:0];
    end
  end

  // Other kind ready while the chosen one is not
  logic give_up;
  assign give_up = state == R_OFFER && !xb_ready[current_kind] && |(candidates & ~(3'b1 << current_kind));

  assign entry_done = transfer && xb_eop;
  assign flush_now  = flush_pending && (state != R_SEND || entry_done);

  always_ff @(posedge core_clk) begin
    if (reset) begin
      state              <= R_IDLE;
      round_robin        <= '0;
      flush_pending      <= 1'b0;
      current_kind       <= '0;
      current_beats      <= '0;
      header_issued      <= '0;
      header_captured    <= '0;
      read_address       <= '0;
      read_end           <= '0;
      reading            <= 1'b0;
      header_low         <= '0;
      header_high        <= '0;
      header_fixed       <= 1'b0;
      poisoned           <= 1'b0;
      stage1             <= 1'b0;
      stage1_tag         <= READ_HEADER_LOW;
      stage2             <= 1'b0;
      stage2_tag         <= READ_HEADER_LOW;
      raw                <= '0;
      raw_partial        <= '0;
      beat_half          <= 1'b0;
      beats_left         <= '0;
      beats_any          <= 1'b0;
      beats_last         <= 1'b0;
      xb_valid           <= 1'b0;
      xb_sop             <= 1'b0;
      xb_eop             <= 1'b0;
      xb_kind            <= '0;
      xb_data            <= '0;
      release_valid      <= 1'b0;
      release_kind       <= '0;
      release_data       <= '0;
      ecc_corrected      <= 1'b0;
      ecc_uncorrectable  <= 1'b0;
    end else begin
      release_valid     <= 1'b0;
      ecc_corrected     <= 1'b0;
      ecc_uncorrectable <= 1'b0;

      if (lk_link_reset) flush_pending <= 1'b1;
      else if (flush_now) flush_pending <= 1'b0;

      // Read pipeline
      if (header_read || data_read) begin
        stage1     <= 1'b1;
        stage1_tag <= issue_tag;
      end else if (advance) begin
        stage1 <= 1'b0;
      end
      if (advance) begin
        stage2     <= 1'b1;
        stage2_tag <= stage1_tag;
        raw         <= read_data;
        raw_partial <= secded_partial(read_data[63:0]);
      end else if (raw_taken) begin
        stage2 <= 1'b0;
      end

      case (state)
        R_IDLE: begin
          // The entry registers follow the pick in every idle cycle, so only
          // the state and the round robin wait for a pick to be found
          current_kind    <= pick_kind;
          header_issued   <= '0;
          header_captured <= '0;
          header_fixed    <= 1'b0;
          poisoned        <= 1'b0;
          if (!flush_pending && !lk_link_reset && pick_found) begin
            state       <= R_PREPARE;
            round_robin <= pick_kind == 2'd2 ? 2'd0 : pick_kind + 2'd1;
          end
        end

        R_PREPARE: begin
          // The entry's payload size, then its words, while its header reads
          // go out. The scan starts with the third cycle.
          if (header_issued == 2'd0) current_beats <= entry_beats;
          if (header_issued == 2'd1) begin
            read_address <= data_read_pointer[current_kind == KIND_CPL];
            read_end     <= data_read_pointer[current_kind == KIND_CPL] + 11'(beat_words(current_beats));
            reading      <= current_beats != 0;
          end

          if (header_read) header_issued <= header_issued + 2'd1;
          if (data_read) begin
            read_address <= read_next;
            reading      <= read_next != read_end;
          end

          if (stage2 && stage2_tag != READ_SCAN) begin
            header_captured <= header_captured + 2'd1;
            if (stage2_tag == READ_HEADER_HIGH) header_high <= decoded.data;
            else header_low <= decoded.data;
            if (decoded.corrected) header_fixed <= 1'b1;
          end
          if (stage2 && decoded.uncorrectable) poisoned <= 1'b1;

          if (header_captured == 2'd2 && !reading && !stage1 && !stage2)
            state <= R_OFFER;

          // Reads still in the pipeline are dropped with the entry
          if (flush_pending || lk_link_reset) begin
            state  <= R_IDLE;
            stage1 <= 1'b0;
            stage2 <= 1'b0;
          end
        end

        R_OFFER: begin
          if (flush_pending || lk_link_reset) begin
            state <= R_IDLE;
          end else if (xb_ready[current_kind]) begin
            state         <= R_SEND;
            xb_valid      <= 1'b1;
            xb_sop        <= 1'b1;
            xb_eop        <= current_beats == 0;
            xb_kind       <= current_kind;
            ecc_corrected     <= header_fixed;
            ecc_uncorrectable <= poisoned;
            read_address  <= data_read_pointer[current_kind == KIND_CPL];
            reading       <= current_beats != 0;
            beats_left    <= current_beats;
            beats_any     <= current_beats != 0;
            beats_last    <= current_beats == 7'd1;
            beat_half     <= 1'b0;
          end else if (give_up) begin
            state <= R_IDLE;
          end
        end

        R_SEND: begin
          if (fetch) begin
            read_address <= read_next;
            reading      <= read_next != read_end;
          end

          // Output register, straight from the decoder. A word counts as
          // corrected once, with its first beat.
          if (transfer) begin
            xb_valid <= 1'b0;
            xb_sop   <= 1'b0;
          end
          if (load_beat) begin
            xb_valid   <= 1'b1;
            xb_sop     <= 1'b0;
            xb_eop     <= beats_last;
            xb_data    <= beat_half ? decoded.data[63:32] : decoded.data[31:0];
            beats_left <= beats_left - 7'd1;
            beats_any  <= !beats_last;
            beats_last <= beats_left == 7'd2;
            beat_half  <= !beat_half;
            if (!beat_half && decoded.corrected) ecc_corrected <= 1'b1;
          end

          if (entry_done) begin
            state         <= R_IDLE;
            release_valid <= !flush_pending && !lk_link_reset;
            release_kind  <= current_kind;
            release_data  <= current_kind == KIND_NP ? 5'd0 : 5'((current_beats + 7'd3) >> 2);
          end
        end

        default: state <= R_IDLE;
      endcase
    end
  end

`ifndef SYNTHESIS
  // The registered flags follow the values that they stand for
  /* verilator lint_off SYNCASYNCNET */
  always @(posedge core_clk) begin
    if (!reset)
      assert (reading == (read_address != read_end) && beats_any == (beats_left != 0)
              && beats_last == (beats_left == 7'd1))
        else $error("rx_queue: a read flag differs from its count");
  end
  /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
