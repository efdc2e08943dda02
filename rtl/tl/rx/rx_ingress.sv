// ============================================================================
// rx_ingress.sv : TLP checks, ECRC and tentative queue writes
// ============================================================================

module rx_ingress
  import rx_pkg::*;
  import ll_rx_crc_pkg::*;
(
  input  logic              core_clk,
  input  logic              reset,
  input  logic              lk_link_reset,

  // Body words of the TLP being received
  input  logic              body_valid,
  input  logic [31:0]       body_word,
  input  logic              body_space,

  // Link layer verdict, one per TLP end
  input  logic              verdict_valid,
  input  logic              verdict_accept,

  // VC0 queue state and writes
  input  logic [2:0][4:0]   header_slot,
  input  logic [2:0]        header_room,
  input  logic [1:0][9:0]   data_start,
  input  logic [1:0][10:0]  data_free,
  output logic              write_valid,
  output logic [10:0]       write_address,
  output logic [63:0]       write_data,
  output logic              commit_valid,
  output logic [1:0]        commit_kind,
  output logic [6:0]        commit_beats,

  // VC1 store
  input  logic              vc1_posted_free,
  input  logic              vc1_unsupported_free,
  output logic              vc1_store,
  output logic              vc1_store_posted,
  output logic [3:0][31:0]  vc1_header,
  output logic [31:0]       vc1_payload,

  // Credits of TLPs dropped here
  output logic              drop_return,
  output logic              drop_vc,
  output logic [1:0]        drop_kind,
  output logic [8:0]        drop_data,

  output logic              accepted,
  output logic              ecrc_error,
  output logic              malformed,
  output logic              overflow,
  output logic              vc1_dropped,
  output logic              vc1_unsupported
);

  localparam int MAX_PAYLOAD_DW = 64;

  // ==========================================================================
  // First header DW
  // ==========================================================================
  // The kind of a known type follows from two bits, which keeps the room
  // check below short
  logic       first_known;
  logic [1:0] first_kind;
  always_comb begin
    case (body_word[31:24])
      8'h00, 8'h20, 8'h40, 8'h60, 8'h72, 8'h0A, 8'h4A: first_known = 1'b1;
      default:                                         first_known = 1'b0;
    endcase
    first_kind = body_word[27] ? KIND_CPL : body_word[30] ? KIND_P : KIND_NP;
  end

  logic       first_sized;
  logic [6:0] first_beats;
  assign first_sized = body_word[9:0] != 10'd0 && body_word[9:0] <= 10'(MAX_PAYLOAD_DW);
  assign first_beats = body_word[30] && first_sized ? body_word[6:0] : 7'd0;

  // ==========================================================================
  // TLP state
  // ==========================================================================
  logic [6:0]       word_index;
  logic             first_word;
  logic [3:0][31:0] header;
  logic             space;
  logic             known;
  logic [1:0]       kind;
  logic             with_data;
  logic             sized;
  logic [6:0]       beats;
  logic             room;
  logic [4:0]       slot;
  logic [9:0]       data_base;
  logic [31:0]      ecrc;
  logic [31:0]      last_word;
  logic             ecrc_last;

  // Last header word, DW3 or the DW2 of a 3 DW header
  logic [6:0]       header_end;
  assign header_end = header[0][29] ? 7'd3 : 7'd2;

  // beat_index counts the words from the first payload word, negative over
  // the header, and moves with word_index in its own register to keep a
  // subtraction out of the write paths
  logic [7:0]       beat_index;
  logic             in_payload;
  logic             is_payload;
  logic [31:0]      swapped;
  assign in_payload   = !first_word && !beat_index[7];
  assign is_payload   = in_payload && beat_index[6:0] < beats;
  assign swapped      = {body_word[7:0], body_word[15:8], body_word[23:16], body_word[31:24]};

  // Type bit 0 and EP are variant and enter the ECRC as ones. first_word is
  // word_index at zero, kept in its own register to keep the compare out of
  // the ECRC and room paths.
  logic [31:0] ecrc_word;
  assign ecrc_word = first_word ? body_word | 32'h0100_4000 : body_word;

  // Payload goes to RAM only for a VC0 TLP with room
  logic store_vc0;
  assign store_vc0 = !space && known && room && sized;

  // Word count and ECRC restart at every verdict, so they clear with the
  // resets on their own reset input
  always_ff @(posedge core_clk) begin
    if (reset || lk_link_reset || verdict_valid) begin
      word_index <= '0;
      first_word <= 1'b1;
      ecrc       <= CRC32_SEED;
      ecrc_last  <= 1'b0;
    end else if (body_valid) begin
      first_word <= 1'b0;
      if (word_index != 7'h7F) word_index <= word_index + 7'd1;
      ecrc <= crc32_step(ecrc, ecrc_word);

      // The word after the payload is the ECRC, and a well-formed TLP ends
      // with it. The flag keeps the word count compare out of the verdict.
      ecrc_last <= in_payload && beat_index[6:0] == beats;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      beat_index  <= '0;
      header      <= '0;
      space       <= 1'b0;
      known       <= 1'b0;
      kind        <= '0;
      with_data   <= 1'b0;
      sized       <= 1'b0;
      beats       <= '0;
      room        <= 1'b0;
      slot        <= '0;
      data_base   <= '0;
      last_word   <= '0;
      vc1_payload <= '0;
    end else if (body_valid && !lk_link_reset && !verdict_valid) begin
      if (word_index != 7'h7F) beat_index <= beat_index + 8'd1;
      if (first_word) beat_index <= body_word[29] ? 8'hFD : 8'hFE;
      if (word_index < 7'd3) header[word_index[1:0]] <= body_word;
      if (word_index == header_end) header[3] <= body_word;

      if (first_word) begin
        space     <= body_space;
        known     <= first_known;
        kind      <= first_kind;
        with_data <= body_word[30];
        sized     <= !body_word[30] || first_sized;
        beats     <= first_beats;
        slot      <= header_slot[first_kind];
        data_base <= data_start[first_kind == KIND_CPL];
        // Beats up to twice the free words fit, and a length too large
        // for the check makes the TLP malformed anyway
        room      <= header_room[first_kind]
                     && (!body_word[30]
                         || {data_free[body_word[27]], 1'b0} >= 12'(body_word[6:0]));
      end

      last_word <= body_word;
      if (is_payload && beat_index[6:0] == 7'd0) vc1_payload <= swapped;
    end
  end

  // ==========================================================================
  // Tentative writes
  // ==========================================================================
  // Everything lands above the committed write pointers, so a TLP that is
  // refused later leaves nothing behind.
  // Header words and payload words never fall in the same cycle, so they
  // share one write bus into the queue RAM (posted payload at 0, completion
  // payload at 1024, headers at 1536). Each RAM word is the current body
  // word over the last one, both with their bytes reversed as the crossbar
  // carries payload, so headers and payload need no multiplexer. The second
  // header word goes out with the last header DW, so a 3 DW header holds DW2
  // over DW1 and its address sits where a 4 DW header has it. Payload words
  // go out in pairs, and the last beat of an odd count goes with the ECRC
  // word after it, whose bytes fill the unused upper half.
  logic [31:0] last_swapped;
  assign last_swapped = {last_word[7:0], last_word[15:8], last_word[23:16], last_word[31:24]};

  always_ff @(posedge core_clk) write_data <= {swapped, last_swapped};

  // Payload address within the ring of its kind
  logic [9:0] payload_address;
  assign payload_address = data_base + 10'(beat_index[6:1]);

  always_ff @(posedge core_clk) begin
    if (reset) begin
      write_valid   <= 1'b0;
      write_address <= '0;
    end else begin
      write_valid <= 1'b0;

      if (body_valid && !lk_link_reset && !verdict_valid && store_vc0) begin
        if (word_index == 7'd1 || word_index == header_end) begin
          write_valid   <= 1'b1;
          write_address <= {3'b110, kind, slot, word_index != 7'd1};
        end

        if (in_payload && beat_index[0] && beat_index[6:0] <= beats) begin
          write_valid   <= 1'b1;
          write_address <= kind == KIND_CPL ? {2'b10, payload_address[8:0]} : {1'b0, payload_address};
        end
      end
    end
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================
  logic       type_ok;
  logic       words_ok;
  logic       well_formed;
  logic       ecrc_ok;
  logic [8:0] credit_data;

  assign type_ok        = known && header[0][15]
                          && header[0][22:20] == (space ? 3'd7 : 3'd0);
  assign words_ok       = sized && ecrc_last;
  assign well_formed    = type_ok && words_ok;
  assign ecrc_ok        = ecrc == CRC32_RESIDUE;

  // Length 0 stands for 1024 DW, 256 credits
  always_comb begin
    credit_data = '0;
    if (with_data)
      credit_data = header[0][9:0] == 10'd0 ? 9'd256 : 9'((header[0][9:0] + 10'd3) >> 2);
  end

  // VC1 takes posted TLPs of exactly one DW
  logic vc1_fits;
  assign vc1_fits = with_data && header[0][9:0] == 10'd1;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      commit_valid     <= 1'b0;
      commit_kind      <= '0;
      commit_beats     <= '0;
      vc1_store        <= 1'b0;
      vc1_store_posted <= 1'b0;
      vc1_header       <= '0;
      drop_return      <= 1'b0;
      drop_vc          <= 1'b0;
      drop_kind        <= '0;
      drop_data        <= '0;
      accepted         <= 1'b0;
      ecrc_error       <= 1'b0;
      malformed        <= 1'b0;
      overflow         <= 1'b0;
      vc1_dropped      <= 1'b0;
      vc1_unsupported  <= 1'b0;
    end else begin
      commit_valid    <= 1'b0;
      vc1_store       <= 1'b0;
      drop_return     <= 1'b0;
      accepted        <= 1'b0;
      ecrc_error      <= 1'b0;
      malformed       <= 1'b0;
      overflow        <= 1'b0;
      vc1_dropped     <= 1'b0;
      vc1_unsupported <= 1'b0;

      drop_vc   <= space;
      drop_kind <= kind;
      drop_data <= credit_data;

      // Read by the VC1 places only with vc1_store
      vc1_store_posted <= kind == KIND_P;
      vc1_header       <= header;

      if (verdict_valid && verdict_accept && !lk_link_reset) begin
        if (!well_formed) begin
          malformed   <= 1'b1;
          drop_return <= known;
        end else if (!ecrc_ok) begin
          ecrc_error  <= 1'b1;
          drop_return <= 1'b1;
        end else if (space) begin
          if (kind == KIND_P && vc1_fits && vc1_posted_free) begin
            vc1_store        <= 1'b1;
            accepted         <= 1'b1;
          end else if (kind == KIND_NP && vc1_unsupported_free) begin
            vc1_store        <= 1'b1;
            vc1_unsupported  <= 1'b1;
          end else begin
            drop_return <= 1'b1;
            if (kind == KIND_NP || (kind == KIND_P && vc1_fits)) overflow <= 1'b1;
            else vc1_dropped <= 1'b1;
          end
        end else if (!room) begin
          overflow    <= 1'b1;
          drop_return <= 1'b1;
        end else begin
          commit_valid <= 1'b1;
          commit_kind  <= kind;
          commit_beats <= beats;
          accepted     <= 1'b1;
        end
      end
    end
  end

`ifndef SYNTHESIS
  /* verilator lint_off SYNCASYNCNET */
  always @(posedge core_clk) begin
    if (!reset && body_valid)
      assert (crc32_step(ecrc, ecrc_word) == crc32_word(ecrc, ecrc_word))
        else $error("rx_ingress: the ECRC step differs from the bit-serial update");
  end
  /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
