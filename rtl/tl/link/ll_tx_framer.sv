// ============================================================================
// ll_tx_framer.sv : packet choice, LCRC and column framing
// ============================================================================

module ll_tx_framer
  import ll_tx_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  flush,
  input  logic                  link_up,
  input  logic                  recovery,
  input  logic                  dl_up,

  // New TLPs from the transmit assembler
  input  logic                  vc1_grant,
  input  logic [1:0]            tl_valid,
  input  logic [1:0]            tl_start,
  input  logic [1:0]            tl_end,
  input  logic [1:0][31:0]      tl_data,
  output logic [1:0]            tl_ready,

  // Replay buffers, one per space
  input  logic [1:0][11:0]      next_seq,
  output logic [1:0]            write_start,
  output logic [1:0]            write_valid,
  output logic [31:0]           write_data,
  output logic                  write_last,
  input  logic [1:0]            replay_pending,
  input  logic [1:0]            replay_ready,
  input  logic [1:0][11:0]      replay_seq,
  output logic [1:0]            replay_start,
  input  logic                  read_valid,
  input  logic [31:0]           read_data,
  input  logic                  read_last,
  input  logic                  read_error,
  output logic                  read_ready,

  // DLLP schedule
  input  logic                  dllp_valid,
  input  logic [47:0]           dllp_bytes,
  output logic                  dllp_take,

  // Lane unit
  output logic                  lk_tx_valid,
  output logic [26:0]           lk_tx_column,
  input  logic                  lk_tx_ready,
  output logic                  lk_tx_pending,
  input  logic                  lk_tx_set_due,

  // Events
  output logic                  tlp_sent,
  output logic                  tlp_nullified
);

  typedef enum logic [3:0] {
    F_IDLE, F_FIRST, F_HEAD, F_WORDS, F_LCRC, F_END, F_DLLP1, F_DLLP2, F_DLLP3
  } frame_state_t;

  frame_state_t state;
  logic         from_replay;
  logic         space;
  logic [11:0]  seq;
  logic [31:0]  remainder;
  logic         nullify;
  logic [47:0]  dllp;
  logic         vc1_granted;

  // ==========================================================================
  // Column assembly
  // ==========================================================================
  // Chunks of up to four symbols are cut into columns. Up to three symbols
  // are left over in the residue, and a two-column queue feeds the lane.
  logic [2:0][8:0] residue;
  logic [1:0]      residue_count;
  logic [8:0]      column_head [3];
  logic [26:0]     queue [2];
  logic [1:0]      queue_count;
  logic            can_take;
  logic            popped;
  logic [3:0][8:0] chunk;

  assign can_take     = residue_count != 2'd3 && queue_count != 2'd2;
  assign lk_tx_valid  = queue_count != 2'd0;
  assign lk_tx_column = queue[0];
  assign popped       = lk_tx_valid && lk_tx_ready;

  // ==========================================================================
  // Packet choice at a boundary
  // ==========================================================================
  // VC1 first, replay before new; then DLLPs; then VC0, replay before new.
  // A granted VC1 TLP holds the boundary until its first word arrives. No
  // VC0 TLP is chosen while the lane unit has a set due or under way, so
  // the set goes next and a trigger granted during it waits for it alone.
  logic vc1_waiting;
  logic open_for_packets;
  logic choose_replay1;
  logic choose_new1;
  logic choose_dllp;
  logic choose_replay0;
  logic choose_new0;

  assign vc1_waiting      = vc1_granted || vc1_grant || (tl_valid[1] && tl_start[1]);
  assign open_for_packets = state == F_IDLE && link_up && !recovery;

  always_comb begin
    choose_replay1 = 1'b0;
    choose_new1    = 1'b0;
    choose_dllp    = 1'b0;
    choose_replay0 = 1'b0;
    choose_new0    = 1'b0;
    if (open_for_packets) begin
      if (replay_pending[1])                      choose_replay1 = replay_ready[1];
      else if (vc1_waiting && dl_up)              choose_new1    = tl_valid[1] && tl_start[1];
      else if (dllp_valid)                        choose_dllp    = 1'b1;
      else if (replay_pending[0])                 choose_replay0 = replay_ready[0] && !lk_tx_set_due;
      else if (tl_valid[0] && tl_start[0] && dl_up) choose_new0  = !lk_tx_set_due;
    end
  end

  // The column queue holds no STP when a TLP is chosen, because every TLP
  // is longer than the queue, so the first STP taken after a choice is the
  // chosen TLP's
  logic chosen;
  logic chose_tlp;
  logic stp_taken;

  assign chose_tlp = choose_replay1 || choose_new1 || choose_replay0 || choose_new0;
  assign stp_taken = popped && queue[0][8:0] == SYM_STP;

  assign write_start  = {choose_new1, choose_new0};
  assign replay_start = {choose_replay1, choose_replay0};
  assign dllp_take    = choose_dllp;

  // ==========================================================================
  // Word source
  // ==========================================================================
  // A taken word is staged in a register, so the LCRC tree starts from a
  // flip-flop rather than from the replay RAM and the source multiplexer.
  logic        word_valid;
  logic [31:0] word;
  logic        word_last;
  logic        word_error;
  logic        take_word;
  logic        staged_valid;
  logic [31:0] staged_word;
  logic        staged_last;
  logic        staged_error;
  logic        last_taken;
  logic        stage_free;
  logic        taking_state;

  always_comb begin
    if (from_replay) begin
      word_valid = read_valid;
      word       = read_data;
      word_last  = read_last;
      word_error = read_error;
    end else begin
      word_valid = tl_valid[space];
      word       = tl_data[space];
      word_last  = tl_end[space];
      word_error = 1'b0;
    end
  end

  assign taking_state = (state == F_HEAD || state == F_WORDS) && !last_taken;
  assign stage_free   = !staged_valid || (state == F_WORDS && can_take);
  assign take_word    = taking_state && stage_free && word_valid;

  always_comb begin
    tl_ready   = '0;
    read_ready = 1'b0;
    if (taking_state && stage_free) begin
      if (from_replay) read_ready = 1'b1;
      else             tl_ready[space]   = 1'b1;
    end
  end

  assign write_valid = {take_word && !from_replay && space, take_word && !from_replay && !space};
  // Only new TLPs are stored, so the store takes the assembler's word
  // directly and not the replay path
  assign write_data  = tl_data[space];
  assign write_last  = tl_end[space];

  // ==========================================================================
  // Chunk of this cycle
  // ==========================================================================
  logic [15:0] sequence_field;
  logic [31:0] lcrc_field;

  assign sequence_field = {space, 3'b000, seq[11:8], seq[7:0]};
  assign lcrc_field     = crc32_field(remainder);

  // One word-wide CRC step serves the sequence field and the words. Two
  // zero bytes from HEAD_SEED leave the all-ones start value, so the field
  // goes in as the low half of a word.
  localparam logic [31:0] HEAD_SEED = 32'h09B9_3859;

  logic [31:0] crc_next;

  assign crc_next = crc32_word(state == F_HEAD ? HEAD_SEED : remainder,
                               state == F_HEAD ? {16'h0, sequence_field} : staged_word);

  // Only words, the LCRC and END can meet a residue. Packet and DLLP starts
  // come with an empty residue and take the column on their own.
  logic            start_state;
  logic [2:0][8:0] start_chunk;

  always_comb begin
    unique case (state)
      F_LCRC: begin
        chunk = {{1'b0, lcrc_field[7:0]}, {1'b0, lcrc_field[15:8]}, {1'b0, lcrc_field[23:16]},
                 {1'b0, lcrc_field[31:24]}};
      end
      F_END: begin
        // END closes the column, the rest is PAD
        chunk = {SYM_PAD, SYM_PAD, SYM_PAD, nullify ? SYM_EDB : SYM_END};
      end
      default: begin
        chunk = {{1'b0, staged_word[7:0]}, {1'b0, staged_word[15:8]}, {1'b0, staged_word[23:16]},
                 {1'b0, staged_word[31:24]}};
      end
    endcase
  end

  assign start_state = state == F_HEAD || state == F_DLLP1 || state == F_DLLP2 || state == F_DLLP3;

  always_comb begin
    unique case (state)
      F_HEAD:  start_chunk = {{1'b0, sequence_field[7:0]}, {1'b0, sequence_field[15:8]}, SYM_STP};
      F_DLLP1: start_chunk = {{1'b0, dllp[39:32]}, {1'b0, dllp[47:40]}, SYM_SDP};
      F_DLLP2: start_chunk = {{1'b0, dllp[15:8]}, {1'b0, dllp[23:16]}, {1'b0, dllp[31:24]}};
      default: start_chunk = {SYM_PAD, SYM_END, {1'b0, dllp[7:0]}};
    endcase
  end

  // Column out of the residue and the chunk. Every chunk fills at least the
  // column it starts, because a packet starts with an empty residue and its
  // END chunk is cut to close the column, so a taken chunk always emits.
  logic        emit;
  logic        consume;
  logic        chunk_ready;
  logic [26:0] column;

  assign chunk_ready = state == F_WORDS ? staged_valid : state != F_IDLE && state != F_FIRST;
  assign consume     = can_take && chunk_ready;
  assign emit        = queue_count != 2'd2 && (residue_count == 2'd3 || consume);

  always_comb begin
    for (int lane = 0; lane < 3; lane++) begin
      if (lane < int'(residue_count)) column_head[lane] = residue[lane];
      else                            column_head[lane] = chunk[2'(lane - int'(residue_count))];
    end
    column = start_state ? start_chunk : {column_head[2], column_head[1], column_head[0]};
  end

  // ==========================================================================
  // Sequencing
  // ==========================================================================
  always_ff @(posedge core_clk) begin
    if (flush) begin
      state             <= F_IDLE;
      from_replay       <= 1'b0;
      space             <= 1'b0;
      seq               <= '0;
      remainder         <= '1;
      nullify           <= 1'b0;
      dllp              <= '0;
      staged_valid      <= 1'b0;
      staged_word       <= '0;
      staged_last       <= 1'b0;
      staged_error      <= 1'b0;
      last_taken        <= 1'b0;
      vc1_granted       <= 1'b0;
      residue           <= {3{SYM_PAD}};
      residue_count     <= '0;
      queue[0]          <= {3{SYM_PAD}};
      queue[1]          <= {3{SYM_PAD}};
      queue_count       <= '0;
      lk_tx_pending     <= 1'b0;
      chosen            <= 1'b0;
      tlp_sent          <= 1'b0;
      tlp_nullified     <= 1'b0;
    end else begin
      tlp_sent      <= 1'b0;
      tlp_nullified <= 1'b0;

      // Residue
      if (residue_count == 2'd3) begin
        if (emit) residue_count <= '0;
      end else if (consume) begin
        // A word leaves one more symbol over; other chunks close the column
        for (int m = 0; m < 3; m++) residue[m] <= chunk[2'(3 + m - int'(residue_count))];
        residue_count <= state == F_WORDS || state == F_LCRC ? residue_count + 2'd1 : 2'd0;
      end

      // Column queue
      unique case ({emit, popped})
        2'b10: begin
          queue[queue_count[0]] <= column;
          queue_count           <= queue_count + 2'd1;
        end
        2'b01: begin
          queue[0]    <= queue[1];
          queue_count <= queue_count - 2'd1;
        end
        2'b11: begin
          if (queue_count == 2'd1) queue[0] <= column;
          else begin
            queue[0] <= queue[1];
            queue[1] <= column;
          end
        end
        default: ;
      endcase

      // Pending TLP
      // A chosen TLP stays pending until the lane unit takes its STP column,
      // because the lane unit starts a set only at a boundary with nothing
      // pending
      if (vc1_grant) vc1_granted <= 1'b1;
      if (choose_new1) vc1_granted <= 1'b0;
      chosen        <= (chosen || chose_tlp) && !stp_taken;
      lk_tx_pending <= vc1_granted || vc1_grant || (tl_valid[1] && tl_start[1]) || replay_pending[1]
                       || ((chosen || chose_tlp) && !stp_taken);

      // Staged word
      if (take_word) begin
        staged_valid <= 1'b1;
        staged_word  <= word;
        staged_last  <= word_last;
        staged_error <= word_error;
        if (word_last) last_taken <= 1'b1;
      end else if (state == F_WORDS && consume) begin
        staged_valid <= 1'b0;
      end

      unique case (state)
        F_IDLE: begin
          nullify    <= 1'b0;
          last_taken <= 1'b0;
          if (choose_replay1 || choose_replay0) begin
            state       <= F_FIRST;
            from_replay <= 1'b1;
            space       <= choose_replay1;
            seq         <= choose_replay1 ? replay_seq[1] : replay_seq[0];
          end else if (choose_new1 || choose_new0) begin
            state       <= F_HEAD;
            from_replay <= 1'b0;
            space       <= choose_new1;
            seq         <= choose_new1 ? next_seq[1] : next_seq[0];
          end else if (choose_dllp) begin
            state <= F_DLLP1;
            dllp  <= dllp_bytes;
          end
        end
        F_FIRST: if (word_valid) state <= F_HEAD;
        F_HEAD: begin
          if (consume) begin
            state     <= F_WORDS;
            remainder <= crc_next;
          end
        end
        F_WORDS: begin
          if (consume) begin
            // A nullified TLP ends with the LCRC inverted, folded in here
            remainder <= crc_next ^ {32{staged_last && (nullify || staged_error)}};
            if (staged_error) nullify <= 1'b1;
            if (staged_last) state <= F_LCRC;
          end
        end
        F_LCRC: if (consume) state <= F_END;
        F_END: begin
          if (consume) begin
            state         <= F_IDLE;
            tlp_sent      <= !nullify;
            tlp_nullified <= nullify;
          end
        end
        F_DLLP1: if (consume) state <= F_DLLP2;
        F_DLLP2: if (consume) state <= F_DLLP3;
        F_DLLP3: if (consume) state <= F_IDLE;
        default: state <= F_IDLE;
      endcase
    end
  end

endmodule
