// ============================================================================
// tx_engine.sv : waiting place, header build and ECRC of one channel
// ============================================================================

module tx_engine
  import tx_pkg::*;
#(
  parameter bit CHANNEL   = 1'b0,
  parameter int RING_LOG2 = 10
) (
  input  logic                 core_clk,
  // Used both ways, see the stream FIFO
  /* verilator lint_off SYNCASYNCNET */
  input  logic                 core_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                 clear,

  // Grant, with the stored descriptor two cycles later
  input  logic                 grant,
  input  piece_t               grant_piece,
  input  entry_t               grant_entry,
  output logic                 place_busy,
  input  logic                 hold,

  // Payload read, and the word from the shared decoder three cycles later
  output logic                 read_enable,
  output logic                 read_completion,
  output logic [RING_LOG2-1:0] read_word,
  input  logic                 read_hold,
  output logic                 stream_first,
  input  logic [63:0]          fixed_data,
  input  logic                 word_fix,
  input  logic                 word_bad,

  // Link layer
  output logic                 tl_valid,
  input  logic                 tl_ready,
  output logic                 tl_start,
  output logic                 tl_end,
  output logic [31:0]          tl_data,

  // ECRC through the word taken in this cycle, from either channel
  input  logic [31:0]          crc_next,

  // Payload return and events
  output logic                 release_valid,
  output logic                 release_completion,
  output logic [10:0]          release_word,
  output logic                 sent,
  output logic [6:0]           sent_dws,
  output logic                 corrected,
  output logic                 poisoned_word
);

  localparam int FIFO_DEPTH = 4;

  // A VC1 payload is one DW at most, so its first word is all there is.
  // VC0 pieces come from the splitters, VC1 transfers are never split.
  localparam bit STREAM = !CHANNEL;
  localparam bit SPLIT  = !CHANNEL;

  typedef logic [RING_LOG2-1:0] word_t;

  typedef enum logic [1:0] {
    PHASE_HEADER,
    PHASE_PAYLOAD,
    PHASE_ECRC,
    PHASE_DONE
  } phase_t;

  typedef struct packed {
    logic valid;
    logic stream;
  } tag_t;

  // ==========================================================================
  // State
  // ==========================================================================
  // Waiting place
  logic        wait_valid;
  piece_t      wait_piece;
  /* verilator lint_off UNUSEDSIGNAL */
  entry_t      wait_entry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]  wait_entry_due;
  header_t     wait_view;
  word_t       wait_issue_word;
  logic [5:0]  wait_issued;
  // At most 33 words, for 64 DWs that start in the high half of a word
  logic [5:0]  wait_words;
  logic [63:0] wait_first_word;
  logic        wait_first_seen;
  logic        wait_poison;
  logic [1:0]  wait_pending;
  logic        wait_done;

  // Current TLP, its next word and its stream reads
  logic             current_valid;
  logic             current_started;
  phase_t           fill_phase;
  header_t          current_view;
  logic             current_poison;
  logic             current_four_dw;
  logic [1:0]       current_header_last;
  logic [1:0]       fill_header_index;
  logic [6:0]       current_dws;
  logic [6:0]       fill_index;
  logic             fill_half;
  logic             fill_use_first;
  logic [63:0]      current_first_word;
  logic             current_completion;
  logic             current_release;
  logic [10:0]      current_release_word;
  word_t            stream_word;
  logic [5:0]       stream_left;

  // Output register
  logic        out_valid;
  logic        out_start;
  logic        out_end;
  logic [31:0] out_data;

  // Read pipeline and stream FIFO
  tag_t        tag_issue;
  tag_t        tag_ram;
  tag_t        tag_out;
  logic        decode_valid;
  logic        decode_stream;
  logic [63:0] fifo_data [FIFO_DEPTH];
  logic [1:0]  fifo_read;
  logic [1:0]  fifo_write;
  logic [2:0]  fifo_count;
  logic [1:0]  stream_inflight;

  logic take;
  logic finish;
  logic promote;
  logic fill;
  logic stream_want;
  logic stream_issue;
  logic stream_begun;
  logic wait_issue;
  logic deliver_stream;
  logic deliver_wait;
  logic fifo_pop;

  assign place_busy = wait_valid || (current_valid && !current_started);

  // ==========================================================================
  // Waiting piece
  // ==========================================================================
  // A piece carries the fields that its splitter changes, and the rest of
  // the header comes from the stored descriptor. Each kind keeps only its
  // own descriptor fields, as in the queues.
  always_comb begin
    wait_view           = '0;
    wait_view.kind      = wait_piece.kind;
    wait_view.requester = wait_entry.requester;
    wait_view.tag       = wait_entry.tag;
    wait_view.completer = wait_entry.completer;
    wait_view.status    = wait_entry.status;
    wait_view.message   = wait_piece.kind == KIND_POSTED && wait_entry.message;
    wait_view.poisoned  = wait_piece.kind != KIND_NONPOSTED && wait_entry.poisoned;
    wait_view.with_data = wait_piece.kind == KIND_POSTED ||
                          (wait_piece.kind == KIND_COMPLETION && wait_entry.with_data);
    wait_view.address   = SPLIT ? wait_entry.address + 64'(wait_piece.offset) : wait_entry.address;
    if (!SPLIT || wait_piece.kind == KIND_NONPOSTED) begin
      wait_view.length     = wait_entry.length;
      wait_view.first_be   = wait_entry.first_be;
      wait_view.last_be    = wait_entry.last_be;
      wait_view.byte_count = wait_entry.byte_count;
    end else begin
      wait_view.length     = {3'b000, wait_piece.length};
      wait_view.first_be   = wait_piece.first_be;
      wait_view.last_be    = wait_piece.last_be;
      wait_view.byte_count = wait_piece.byte_count;
    end
    if (SPLIT && wait_piece.kind == KIND_COMPLETION) wait_view.address[6:0] = wait_piece.lower;
  end

  // ==========================================================================
  // Payload reads
  // ==========================================================================
  // The stream of the current TLP always wins the port. The waiting TLP
  // reads its whole payload once before its header is built, so that a
  // double-bit error can still set EP.
  //
  // The engines share the decoder and never read in the same cycle. A VC1
  // read goes first, except against the first stream read of a VC0 TLP,
  // which has no slack before the payload is due. A VC1 read thus waits one
  // cycle at most, and a later VC0 stream read one cycle, which the stream
  // FIFO covers.
  assign stream_inflight = 2'(tag_ram.valid && tag_ram.stream) +
                           2'(tag_out.valid && tag_out.stream) +
                           2'(decode_valid && decode_stream);
  assign wait_pending    = 2'(tag_ram.valid && !tag_ram.stream) +
                           2'(tag_out.valid && !tag_out.stream) +
                           2'(decode_valid && !decode_stream);

  assign stream_want  = STREAM && current_valid && stream_left != 6'd0 &&
                        fifo_count + 3'(stream_inflight) < 3'(FIFO_DEPTH);
  assign stream_first = stream_want && !stream_begun;
  assign stream_issue = stream_want && (stream_first || !read_hold);
  assign wait_issue   = wait_valid && wait_issued != wait_words && !stream_issue && !read_hold;
  assign wait_done    = wait_valid && wait_issued == wait_words && wait_pending == 2'd0;

  assign read_enable     = stream_issue || wait_issue;
  assign read_completion = stream_issue ? current_completion : wait_piece.kind == KIND_COMPLETION;
  assign read_word       = stream_issue ? stream_word : wait_issue_word;

  assign tag_issue = '{valid: read_enable, stream: stream_issue};

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tag_ram       <= '0;
      tag_out       <= '0;
      decode_valid  <= 1'b0;
      decode_stream <= 1'b0;
    end else if (clear) begin
      tag_ram      <= '0;
      tag_out      <= '0;
      decode_valid <= 1'b0;
    end else begin
      tag_ram       <= tag_issue;
      tag_out       <= tag_ram;
      decode_valid  <= tag_out.valid;
      decode_stream <= tag_out.stream;
    end
  end

  assign deliver_stream = STREAM && decode_valid && decode_stream;
  assign deliver_wait   = decode_valid && !decode_stream;
  assign corrected      = word_fix && (deliver_stream || (deliver_wait && !wait_first_seen));
  assign poisoned_word  = word_bad && deliver_wait;

  // ==========================================================================
  // Stream FIFO
  // ==========================================================================
  always_ff @(posedge core_clk) begin
    if (deliver_stream) fifo_data[fifo_write] <= fixed_data;
  end

  // The pointers take the core reset synchronously, with their clear, so
  // that the clear costs no LUT in front of each bit
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || clear) begin
      fifo_read  <= '0;
      fifo_write <= '0;
      fifo_count <= '0;
    end else begin
      if (deliver_stream) fifo_write <= fifo_write + 1'b1;
      if (fifo_pop)       fifo_read  <= fifo_read + 1'b1;
      fifo_count <= fifo_count + 3'(deliver_stream) - 3'(fifo_pop);
    end
  end

  // ==========================================================================
  // Waiting place
  // ==========================================================================
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      wait_valid      <= 1'b0;
      wait_piece      <= '0;
      wait_entry_due  <= '0;
      wait_issue_word <= '0;
      wait_words      <= '0;
      wait_issued     <= '0;
      wait_first_word <= '0;
      wait_first_seen <= 1'b0;
      wait_poison     <= 1'b0;
    end else if (clear) begin
      wait_valid     <= 1'b0;
      wait_entry_due <= '0;
    end else if (grant) begin
      wait_valid      <= 1'b1;
      wait_piece      <= grant_piece;
      wait_entry_due  <= 2'b01;
      wait_issue_word <= grant_piece.payload_dw[RING_LOG2:1];
      wait_words      <= 6'((7'(grant_piece.payload_dw[0]) + grant_piece.payload_dws + 7'd1) >> 1);
      wait_issued     <= '0;
      wait_first_seen <= 1'b0;
      wait_poison     <= 1'b0;
    end else begin
      wait_entry_due <= {wait_entry_due[0], 1'b0};
      if (promote) wait_valid <= 1'b0;
      if (wait_issue) begin
        wait_issue_word <= wait_issue_word + 1'b1;
        wait_issued     <= wait_issued + 1'b1;
      end
      if (deliver_wait) begin
        wait_first_seen <= 1'b1;
        if (!wait_first_seen) wait_first_word <= fixed_data;
        if (word_bad) wait_poison <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (wait_entry_due[1]) wait_entry <= grant_entry;
  end

  // ==========================================================================
  // Current TLP
  // ==========================================================================
  // The next word is chosen one cycle ahead into the output register, so the
  // ECRC tree starts from a register. The ECRC word is loaded only in the
  // cycle that its predecessor is taken, so it is built from the CRC that
  // includes that word.
  logic [31:0] payload_dw;
  logic [63:0] payload_word;
  logic        last_dw;
  logic        word_ready;
  logic [31:0] fill_data;

  assign payload_word = fill_use_first ? current_first_word : fifo_data[fifo_read];
  assign payload_dw   = STREAM && fill_half ? payload_word[63:32] : payload_word[31:0];
  assign last_dw      = fill_index == current_dws - 7'd1;

  always_comb begin
    word_ready = current_valid;
    fill_data  = header_word(current_view, CHANNEL, current_poison, current_four_dw,
                             fill_header_index);
    case (fill_phase)
      PHASE_PAYLOAD: begin
        word_ready = current_valid && (fill_use_first || (STREAM && fifo_count != 3'd0));
        fill_data  = {payload_dw[7:0], payload_dw[15:8], payload_dw[23:16], payload_dw[31:24]};
      end
      PHASE_ECRC: fill_data = crc32_field(crc_next);
      PHASE_DONE: word_ready = 1'b0;
      default: ;
    endcase
  end

  assign take     = out_valid && tl_ready;
  assign finish   = take && out_end;
  assign fill     = word_ready && (!out_valid || take);
  assign promote  = wait_done && wait_entry_due == 2'b00 && !hold && (!current_valid || finish);
  assign fifo_pop = fill && fill_phase == PHASE_PAYLOAD && !fill_use_first &&
                    (fill_half || last_dw);

  assign tl_valid = out_valid;
  assign tl_start = out_start;
  assign tl_end   = out_end;
  assign tl_data  = out_data;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      out_valid <= 1'b0;
      out_start <= 1'b0;
      out_end   <= 1'b0;
      out_data  <= '0;
    end else if (clear) begin
      out_valid <= 1'b0;
    end else if (fill) begin
      out_valid <= 1'b1;
      out_start <= fill_phase == PHASE_HEADER && fill_header_index == 2'd0;
      out_end   <= fill_phase == PHASE_ECRC;
      out_data  <= fill_data;
    end else if (take) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      current_valid        <= 1'b0;
      current_started      <= 1'b0;
      fill_phase           <= PHASE_DONE;
      current_view         <= '0;
      current_poison       <= 1'b0;
      current_four_dw      <= 1'b0;
      current_header_last  <= '0;
      fill_header_index    <= '0;
      current_dws          <= '0;
      fill_index           <= '0;
      fill_half            <= 1'b0;
      fill_use_first       <= 1'b0;
      current_first_word   <= '0;
      current_completion   <= 1'b0;
      current_release      <= 1'b0;
      current_release_word <= '0;
      stream_word          <= '0;
      stream_left          <= '0;
      stream_begun         <= 1'b0;
    end else if (clear) begin
      current_valid <= 1'b0;
      fill_phase    <= PHASE_DONE;
      stream_left   <= '0;
    end else if (promote) begin
      current_valid        <= 1'b1;
      current_started      <= 1'b0;
      fill_phase           <= PHASE_HEADER;
      current_view         <= wait_view;
      current_poison       <= wait_view.poisoned || wait_poison;
      current_four_dw      <= header_four_dw(wait_view);
      current_header_last  <= header_four_dw(wait_view) ? 2'd3 : 2'd2;
      fill_header_index    <= '0;
      current_dws          <= wait_piece.payload_dws;
      fill_index           <= '0;
      fill_half            <= wait_piece.payload_dw[0];
      fill_use_first       <= 1'b1;
      current_first_word   <= wait_first_word;
      current_completion   <= wait_piece.kind == KIND_COMPLETION;
      current_release      <= wait_piece.release_ring;
      current_release_word <= wait_piece.release_word;
      stream_word          <= wait_piece.payload_dw[RING_LOG2:1] + 1'b1;
      stream_left          <= wait_words == 6'd0 ? 6'd0 : wait_words - 1'b1;
      stream_begun         <= 1'b0;
    end else begin
      if (finish) current_valid <= 1'b0;
      if (take) current_started <= 1'b1;

      if (stream_issue) begin
        stream_word  <= stream_word + 1'b1;
        stream_left  <= stream_left - 1'b1;
        stream_begun <= 1'b1;
      end

      if (fill) begin
        case (fill_phase)
          PHASE_HEADER: begin
            fill_header_index <= fill_header_index + 1'b1;
            if (fill_header_index == current_header_last)
              fill_phase <= current_dws != 7'd0 ? PHASE_PAYLOAD : PHASE_ECRC;
          end
          PHASE_PAYLOAD: begin
            fill_index <= fill_index + 1'b1;
            fill_half  <= !fill_half;
            if (fill_half || last_dw) fill_use_first <= 1'b0;
            if (last_dw) fill_phase <= PHASE_ECRC;
          end
          default: fill_phase <= PHASE_DONE;
        endcase
      end
    end
  end

  // ==========================================================================
  // Events
  // ==========================================================================
  assign release_valid      = finish && current_release;
  assign release_completion = current_completion;
  assign release_word       = current_release_word;
  assign sent               = finish;
  assign sent_dws           = current_dws;

`ifndef SYNTHESIS
  // Once a TLP has started, its words follow without a gap
  logic checking;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) checking <= 1'b0;
    else             checking <= 1'b1;
  end

  no_gap : assert property (@(posedge core_clk) disable iff (!checking)
                            !clear && current_valid && current_started |-> tl_valid)
    else $error("tx_engine %0d: gap in a started TLP", CHANNEL);

  ecrc_with_take : assert property (@(posedge core_clk) disable iff (!checking)
                                    fill && fill_phase == PHASE_ECRC |-> take)
    else $error("tx_engine %0d: ECRC loaded without its last word taken", CHANNEL);
`endif

endmodule
