// ============================================================================
// ll_rx_frame.sv : receive column parser, word gearbox and LCRC
// ============================================================================

module ll_rx_frame
  import ll_rx_crc_pkg::*;
(
  input  logic        core_clk,
  input  logic        reset,

  input  logic        lk_rx_valid,
  input  logic [26:0] lk_rx_column,
  input  logic [2:0]  lk_rx_error,
  input  logic        lk_link_up,
  input  logic        lk_link_reset,
  input  logic        lk_recovery,

  // TLP body: header, payload and ECRC, LCRC removed
  output logic        body_valid,
  output logic [31:0] body_word,
  output logic        body_space,

  // TLP end, after its last body word
  output logic        tlp_end,
  output logic        tlp_frame_ok,
  output logic        tlp_lcrc_ok,
  output logic        tlp_nullified,
  output logic        tlp_space,
  output logic [11:0] tlp_sequence,
  output logic [12:0] tlp_symbols,

  output logic        dllp_valid,
  output logic        dllp_frame_ok,
  output logic [47:0] dllp_bytes,

  output logic        framing_error
);

  localparam logic [8:0] SYM_STP = 9'h1FB;
  localparam logic [8:0] SYM_SDP = 9'h15C;
  localparam logic [8:0] SYM_END = 9'h1FD;
  localparam logic [8:0] SYM_EDB = 9'h1FE;
  localparam logic [8:0] SYM_PAD = 9'h1F7;

  // Header, 64 DW of payload, ECRC and LCRC
  localparam int MAX_WORDS = 70;

  typedef enum logic [1:0] {IDLE, IN_TLP, IN_DLLP1, IN_DLLP2} parse_state_t;

  // ==========================================================================
  // Input register
  // ==========================================================================
  // The symbol compares are made ahead of the register, which keeps them
  // out of the parser's paths
  logic        column_valid;
  logic [26:0] column;
  logic [2:0]  column_error;
  logic [2:0]  is_end;
  logic [2:0]  is_edb;
  logic [2:0]  is_pad;
  logic        is_stp;
  logic        is_sdp;
  logic        halt;

  assign halt = lk_link_reset || !lk_link_up || lk_recovery;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      column_valid <= 1'b0;
      column       <= '0;
      column_error <= '0;
      is_end       <= '0;
      is_edb       <= '0;
      is_pad       <= '0;
      is_stp       <= 1'b0;
      is_sdp       <= 1'b0;
    end else begin
      column_valid <= lk_rx_valid && !halt;
      column       <= lk_rx_column;
      column_error <= lk_rx_error;
      for (int lane = 0; lane < 3; lane++) begin
        is_end[lane] <= lk_rx_column[9 * lane +: 9] == SYM_END;
        is_edb[lane] <= lk_rx_column[9 * lane +: 9] == SYM_EDB;
        is_pad[lane] <= lk_rx_column[9 * lane +: 9] == SYM_PAD;
      end
      is_stp       <= lk_rx_column[8:0] == SYM_STP;
      is_sdp       <= lk_rx_column[8:0] == SYM_SDP;
    end
  end

  logic [8:0] symbol [3];
  logic [2:0] is_k;
  always_comb begin
    for (int lane = 0; lane < 3; lane++) begin
      symbol[lane] = column[9 * lane +: 9];
      is_k[lane]   = symbol[lane][8];
    end
  end

  // ==========================================================================
  // Parser
  // ==========================================================================
  parse_state_t state;
  logic [23:0]  gather;
  logic [1:0]   gather_count;
  logic [6:0]   word_count;
  logic [7:0]   column_count;
  logic         tlp_bad;
  logic [15:0]  dllp_head;
  logic [23:0]  dllp_middle;
  logic         dllp_bad;

  // Stage outputs toward the CRC stage
  logic         stage_start;
  logic         stage_word_valid;
  logic [31:0]  stage_word;
  logic         stage_end;
  logic         stage_end_ok;
  logic         stage_end_nullified;

  // Data bytes ahead of the first K symbol
  logic [1:0]   data_bytes;
  logic         terminator_end;
  logic         terminator_edb;
  logic         tail_padded;
  logic         starts_packet;
  logic         any_error;
  always_comb begin
    data_bytes = 2'd3;
    if (is_k[2]) data_bytes = 2'd2;
    if (is_k[1]) data_bytes = 2'd1;
    if (is_k[0]) data_bytes = 2'd0;

    terminator_end = 1'b0;
    terminator_edb = 1'b0;
    tail_padded    = 1'b1;
    if (data_bytes != 2'd3) begin
      terminator_end = is_end[data_bytes];
      terminator_edb = is_edb[data_bytes];
      for (int lane = 0; lane < 3; lane++)
        if (lane > int'(data_bytes) && !is_pad[lane]) tail_padded = 1'b0;
    end

    starts_packet = is_stp || is_sdp;
    any_error     = |column_error;
  end

  // Gearbox of 3 bytes a column into 4-byte words
  logic [47:0] joined;
  logic [2:0]  joined_count;
  logic [23:0] column_bytes;
  always_comb begin
    column_bytes = {symbol[0][7:0], symbol[1][7:0], symbol[2][7:0]};
    case (data_bytes)
      2'd0:    column_bytes = '0;
      2'd1:    column_bytes[15:0] = '0;
      2'd2:    column_bytes[7:0] = '0;
      default: ;
    endcase
    joined       = {gather, 24'h0} | ({column_bytes, 24'h0} >> (8 * gather_count));
    joined_count = 3'(gather_count) + 3'(data_bytes);
  end

  logic word_ready;
  assign word_ready = joined_count >= 3'd4;

  // A TLP ends well only at its terminator in a clean column that leaves no
  // byte behind. This is one flat term, apart from the parser's branches,
  // because it is the deepest logic of the parser.
  // The far end can enter L0 or leave Recovery a few microseconds before
  // this one, so the first columns seen may be the tail of a packet. They
  // are dropped without a framing error until the first STP or SDP. A cut
  // tail holds one END or EDB and no code error, so a terminator after a
  // terminator or a code error of the hunt is a lost packet start, which is
  // counted and ends the hunt.
  logic hunting;
  logic hunt_spent;
  logic terminator_seen;

  assign terminator_seen = |(is_end | is_edb);

  logic ends_well;
  assign ends_well = column_valid && !halt && state == IN_TLP && !(is_k[0] && starts_packet)
                     && (terminator_end || terminator_edb) && !tlp_bad && !any_error && tail_padded
                     && joined_count == (word_ready ? 3'd4 : 3'd0);

  always_ff @(posedge core_clk) begin
    if (reset) begin
      state               <= IDLE;
      gather              <= '0;
      gather_count        <= '0;
      word_count          <= '0;
      column_count        <= '0;
      tlp_bad             <= 1'b0;
      dllp_head           <= '0;
      dllp_middle         <= '0;
      dllp_bad            <= 1'b0;
      stage_start         <= 1'b0;
      stage_word_valid    <= 1'b0;
      stage_word          <= '0;
      stage_end           <= 1'b0;
      stage_end_ok        <= 1'b0;
      stage_end_nullified <= 1'b0;
      dllp_valid          <= 1'b0;
      dllp_frame_ok       <= 1'b0;
      dllp_bytes          <= '0;
      framing_error       <= 1'b0;
      hunting             <= 1'b1;
      hunt_spent          <= 1'b0;
    end else begin
      stage_start      <= 1'b0;
      stage_word_valid <= 1'b0;
      stage_end        <= 1'b0;
      dllp_valid       <= 1'b0;
      framing_error    <= 1'b0;
      stage_end_ok     <= ends_well;

      if (lk_link_reset) begin
        state      <= IDLE;
        hunting    <= 1'b1;
        hunt_spent <= 1'b0;

      // A packet cut by Recovery or a lost link ends bad
      end else if (halt) begin
        hunting    <= 1'b1;
        hunt_spent <= 1'b0;
        if (state == IN_TLP) begin
          stage_end           <= 1'b1;
          stage_end_nullified <= 1'b0;
        end
        state <= IDLE;

      end else if (column_valid) begin
        // Packet in progress, cut by a new start symbol
        if (state != IDLE && is_k[0] && starts_packet) begin
          if (state == IN_TLP) begin
            stage_end           <= 1'b1;
            stage_end_nullified <= 1'b0;
          end else begin
            dllp_valid    <= 1'b1;
            dllp_frame_ok <= 1'b0;
          end
        end

        // Packet start
        if (state == IDLE || (is_k[0] && starts_packet)) begin
          if (is_stp || is_sdp) hunting <= 1'b0;

          if (is_stp) begin
            state          <= IN_TLP;
            stage_start    <= 1'b1;
            stage_word     <= {16'h0, symbol[1][7:0], symbol[2][7:0]};
            gather         <= '0;
            gather_count   <= '0;
            word_count     <= '0;
            column_count   <= 8'd1;
            tlp_bad        <= any_error || is_k[1] || is_k[2];
          end else if (is_sdp) begin
            state     <= IN_DLLP1;
            dllp_head <= {symbol[1][7:0], symbol[2][7:0]};
            dllp_bad  <= any_error || is_k[1] || is_k[2];
          end else begin
            state <= IDLE;
            if (!hunting) begin
              if (is_pad != 3'b111) framing_error <= 1'b1;
            end else begin
              if (terminator_seen && hunt_spent) begin
                framing_error <= 1'b1;
                hunting       <= 1'b0;
              end
              if (terminator_seen || any_error) hunt_spent <= 1'b1;
            end
          end

        end else begin
          case (state)
            IN_TLP: begin
              column_count <= column_count + 8'd1;
              if (word_ready) begin
                stage_word_valid <= 1'b1;
                stage_word       <= joined[47:16];
                word_count       <= word_count + 7'd1;
                gather           <= {joined[15:0], 8'h0};
                gather_count     <= 2'(joined_count - 3'd4);
              end else begin
                gather       <= joined[47:24];
                gather_count <= 2'(joined_count);
              end

              if (terminator_end || terminator_edb) begin
                state               <= IDLE;
                stage_end           <= 1'b1;
                stage_end_nullified <= terminator_edb;
              end else if (data_bytes != 2'd3 || any_error) begin
                tlp_bad <= 1'b1;
              end

              // Longer than any TLP: the terminator was lost
              if (word_ready && word_count == 7'(MAX_WORDS)
                  && !(terminator_end || terminator_edb)) begin
                state               <= IDLE;
                stage_word_valid    <= 1'b0;
                stage_end           <= 1'b1;
                stage_end_nullified <= 1'b0;
              end
            end

            IN_DLLP1: begin
              state       <= IN_DLLP2;
              dllp_middle <= column_bytes;
              if (any_error || data_bytes != 2'd3) dllp_bad <= 1'b1;
            end

            IN_DLLP2: begin
              state         <= IDLE;
              dllp_valid    <= 1'b1;
              dllp_frame_ok <= !dllp_bad && !any_error && !is_k[0]
                               && is_end[1] && is_pad[2];
              dllp_bytes    <= {dllp_head, dllp_middle, symbol[0][7:0]};
            end

            default: state <= IDLE;
          endcase
        end
      end
    end
  end

  // ==========================================================================
  // LCRC and body words
  // ==========================================================================
  // The word before END is the LCRC. Each word is held until the next one
  // arrives, so the body stream stops at the ECRC.
  logic [31:0] crc;
  logic        held_valid;
  logic [31:0] held_word;
  logic        check_pending;
  logic        check_ok;
  logic        check_nullified;
  logic [7:0]  check_columns;
  logic [12:0] check_sequence;
  logic [12:0] current_sequence;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      crc              <= CRC32_SEED;
      held_valid       <= 1'b0;
      held_word        <= '0;
      body_valid       <= 1'b0;
      body_word        <= '0;
      body_space       <= 1'b0;
      check_pending    <= 1'b0;
      check_ok         <= 1'b0;
      check_nullified  <= 1'b0;
      check_columns    <= '0;
      check_sequence   <= '0;
      current_sequence <= '0;
    end else begin
      body_valid    <= 1'b0;
      check_pending <= 1'b0;

      if (lk_link_reset) begin
        held_valid <= 1'b0;
      end else begin
        // The sequence field enters the LCRC as the low half of a word
        if (stage_word_valid || stage_start)
          crc <= crc32_step(stage_start ? CRC32_SEQUENCE_SEED : crc, stage_word);

        if (stage_word_valid) begin
          held_valid <= 1'b1;
          held_word  <= stage_word;
          body_valid <= held_valid;
          body_word  <= held_word;
          body_space <= current_sequence[12];
        end

        // column_count still counts the ended TLP here, terminator included.
        // Its length matters only for a TLP that ended well.
        if (stage_end) begin
          check_pending   <= 1'b1;
          check_ok        <= stage_end_ok;
          check_nullified <= stage_end_nullified;
          check_columns   <= column_count;
          check_sequence  <= current_sequence;
          held_valid      <= 1'b0;
        end

        if (stage_start) begin
          held_valid       <= 1'b0;
          current_sequence <= {stage_word[15], stage_word[11:0]};
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      tlp_end       <= 1'b0;
      tlp_frame_ok  <= 1'b0;
      tlp_lcrc_ok   <= 1'b0;
      tlp_nullified <= 1'b0;
      tlp_space     <= 1'b0;
      tlp_sequence  <= '0;
      tlp_symbols   <= '0;
    end else begin
      tlp_end <= check_pending && !lk_link_reset;
      if (check_pending) begin
        tlp_frame_ok  <= check_ok;
        tlp_lcrc_ok   <= crc == CRC32_RESIDUE;
        tlp_nullified <= check_nullified;
        tlp_space     <= check_sequence[12];
        tlp_sequence  <= check_sequence[11:0];
        tlp_symbols   <= {4'h0, check_columns, 1'b0} + {5'h0, check_columns};
      end
    end
  end

endmodule
