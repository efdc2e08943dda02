// ============================================================================
// tx_queue.sv : one egress queue with its splitter and epoch scan
// ============================================================================

module tx_queue
  import tx_pkg::*;
#(
  parameter int KIND       = QUEUE_POSTED,
  parameter int DEPTH_LOG2 = 4,
  parameter int RING_LOG2  = 10,
  parameter int MAX_WORDS  = 512,
  parameter bit SPLIT      = 1'b1
) (
  // Every kind of queue uses its own part of the descriptor, of the ring
  // ports and of the ordering counts, so the rest is left unread.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                  core_clk,
  // Used both ways, see the pointers
  /* verilator lint_off SYNCASYNCNET */
  input  logic                  core_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                  clear,
  input  logic                  mps_256,

  // Ingest
  input  logic                  alloc,
  input  logic [9:0]            alloc_words,
  output logic [10:0]           ring_position,
  output logic                  can_take_next,
  input  logic                  commit,
  output logic [DEPTH_LOG2-1:0] commit_index,
  input  logic [5:0]            commit_epoch,
  input  logic [5:0]            commit_mark,

  // Head fetch from the descriptor store of the channel
  output logic                  fetch_request,
  output logic [DEPTH_LOG2-1:0] fetch_index,
  input  logic                  fetch_grant,
  input  entry_t                fetch_entry,

  // Ordering counts of the channel
  input  logic [5:0]            posted_granted,
  input  logic [5:0]            nonposted_granted,

  // Head piece
  output logic                  head_ready,
  output logic                  head_reached,
  output logic                  head_before_nonposted,
  output logic [6:0]            head_data_credits,
  output logic                  head_last,
  output piece_t                head_piece,
  input  logic                  pop,

  // Flush
  output logic [DEPTH_LOG2:0]   entries,
  output logic                  empty,
  output logic                  head_loaded,
  output logic [2:0]            head_source,
  input  logic                  drain,

  // Payload return
  input  logic                  release_valid,
  input  logic [10:0]           release_word
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam int DEPTH      = 1 << DEPTH_LOG2;
  localparam int RING_WORDS = 1 << RING_LOG2;

  // A ring that holds every queued transfer and the two in the engine at
  // their largest never runs out of room, so its room is not checked.
  localparam bit RING_CHECK = (DEPTH + 2) * MAX_WORDS > RING_WORDS - MAX_WORDS;

  typedef logic [DEPTH_LOG2:0] pointer_t;
  typedef logic [RING_LOG2:0]  ring_t;

  // ==========================================================================
  // Head entry
  // ==========================================================================
  // The descriptors live in the store of the channel. The head entry is
  // fetched into registers once it has been committed, two cycles after its
  // read is granted, and each kind reads only its own fields of it. The
  // store writes an entry one cycle after its commit, so the fetch compares
  // the head with the tail of the cycle before.
  function automatic xb_desc_t kind_view(entry_t entry);
    xb_desc_t desc;
    desc = '0;
    if (KIND == QUEUE_POSTED) begin
      desc.kind      = KIND_POSTED;
      desc.with_data = 1'b1;
      desc.message   = entry.message;
      desc.poisoned  = entry.poisoned;
      desc.first_be  = entry.first_be;
      desc.last_be   = entry.last_be;
      desc.address   = entry.address;
    end else if (KIND == QUEUE_NONPOSTED) begin
      desc.kind      = KIND_NONPOSTED;
      desc.first_be  = entry.first_be;
      desc.last_be   = entry.last_be;
      desc.address   = entry.address;
    end else begin
      desc.kind          = KIND_COMPLETION;
      desc.with_data     = entry.with_data;
      desc.poisoned      = entry.poisoned;
      desc.address[6:0]  = entry.address[6:0];
      desc.completer     = entry.completer;
      desc.status        = entry.status;
      desc.byte_count    = entry.byte_count;
    end
    desc.length    = entry.length;
    desc.requester = entry.requester;
    desc.tag       = entry.tag;
    desc.source    = entry.source;
    return desc;
  endfunction

  entry_t   head_entry;
  /* verilator lint_off UNUSEDSIGNAL */
  xb_desc_t head_desc;
  xb_desc_t fetch_desc;
  /* verilator lint_on UNUSEDSIGNAL */
  ring_t    head_word;

  pointer_t head;
  pointer_t tail;
  pointer_t written;
  pointer_t allocated;
  logic     entry_pop;
  logic     fetched;
  logic     fetching;
  logic     capture;

  assign head_desc  = kind_view(head_entry);
  assign fetch_desc = kind_view(fetch_entry);

  assign commit_index  = tail[DEPTH_LOG2-1:0];
  assign fetch_index   = head[DEPTH_LOG2-1:0];
  assign fetch_request = !fetched && !fetching && !capture && written != head;
  assign head_loaded   = fetched;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || clear) begin
      fetched  <= 1'b0;
      fetching <= 1'b0;
      capture  <= 1'b0;
    end else begin
      fetching <= fetch_request && fetch_grant;
      capture  <= fetching;
      if (entry_pop || drain) fetched <= 1'b0;
      else if (capture)       fetched <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (capture) head_entry <= fetch_entry;
  end

  // ==========================================================================
  // Pointers and room
  // ==========================================================================
  // The room seen by the next descriptor. A transfer with data allocates its
  // ring words at least one cycle before its port can show another
  // descriptor, so the ring room leaves this cycle's allocation out. A
  // descriptor-only transfer can follow in the next cycle, so the entry
  // count takes this cycle's allocation into account. The count never
  // exceeds the depth, so its top bit alone tells a full queue.
  logic     ring_room;
  pointer_t allocated_next;

  assign allocated_next = allocated + pointer_t'(alloc) - pointer_t'(entry_pop || drain);
  assign can_take_next  = ring_room && !allocated_next[DEPTH_LOG2];
  assign entries        = tail - head;
  assign empty          = tail == head;
  assign head_source    = head_desc.source;

  // Registers that also have a clear take the core reset synchronously. An
  // ECP5 flip-flop has one kind of reset, and a clear beside an asynchronous
  // reset costs a LUT per bit. The core reset is held over several core_clk
  // edges, so they are reset before it is released.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || clear) begin
      head      <= '0;
      tail      <= '0;
      written   <= '0;
      allocated <= '0;
    end else begin
      allocated <= allocated_next;
      written   <= tail;
      if (commit) tail <= tail + 1'b1;
      if (entry_pop || drain) head <= head + 1'b1;
    end
  end

  // Payload ring. Every transfer committed to the queue holds the ring words
  // from the end of the one before, so the head word is a running sum. It
  // follows the stored with_data bit, as the ingest allocation does.
  logic [10:0] transfer_words;
  ring_t       head_word_next;

  assign head_word_next = head_word + ring_t'(KIND != QUEUE_NONPOSTED && head_entry.with_data ?
                                               transfer_words : 11'd0);

  if (KIND == QUEUE_NONPOSTED) begin : g_no_ring
    assign ring_room     = 1'b1;
    assign ring_position = '0;
    assign head_word     = '0;
  end else if (MAX_WORDS == 1) begin : g_slots
    // One word a transfer, so every entry owns the slot of its pointer. The
    // pointer keeps its wrap bit, which gives twice the depth in slots and
    // covers the two transfers that the engine may still be reading. The
    // commit of the same cycle is added, so the slot is right whichever
    // cycle the descriptor arrives in.
    assign ring_room     = 1'b1;
    assign ring_position = 11'(tail + pointer_t'(commit));
    assign head_word     = ring_t'(head);
  end else begin : g_ring
    ring_t ring_write;
    ring_t ring_free;
    ring_t ring_write_next;
    ring_t ring_free_next;
    ring_t ring_used_next;

    assign ring_write_next = ring_write + (alloc ? ring_t'(alloc_words) : ring_t'(0));
    assign ring_free_next  = release_valid ? release_word[RING_LOG2:0] : ring_free;
    assign ring_used_next  = ring_write - ring_free_next;
    assign ring_room       = !RING_CHECK || ring_used_next <= ring_t'(RING_WORDS - MAX_WORDS);
    assign ring_position   = 11'(ring_write);

    always_ff @(posedge core_clk) begin
      if (!core_rst_n || clear) begin
        ring_write <= '0;
        ring_free  <= '0;
        head_word  <= '0;
      end else begin
        ring_write <= ring_write_next;
        ring_free  <= ring_free_next;
        if (entry_pop || drain) head_word <= head_word_next;
      end
    end
  end

  // ==========================================================================
  // Posted epoch and non-posted order scans
  // ==========================================================================
  // The scan pointer stops at the first entry whose count has not been
  // reached. Counts only grow, so an entry passed once stays passed, and the
  // six-bit difference never sees more than the queue depth either way.
  if (KIND == QUEUE_POSTED) begin : g_no_scan
    assign head_reached          = 1'b1;
    assign head_before_nonposted = 1'b0;
  end else begin : g_scan
    logic [5:0] epoch_store [DEPTH];
    pointer_t   reach;
    logic [5:0] epoch_gap;

    always_ff @(posedge core_clk) begin
      if (commit) epoch_store[tail[DEPTH_LOG2-1:0]] <= commit_epoch;
    end

    assign epoch_gap    = posted_granted - epoch_store[reach[DEPTH_LOG2-1:0]];
    assign head_reached = reach != head;

    always_ff @(posedge core_clk) begin
      if (!core_rst_n || clear)                     reach <= '0;
      else if (reach != tail && epoch_gap < 6'd32)  reach <= reach + 1'b1;
    end

    if (KIND == QUEUE_COMPLETION) begin : g_order_scan
      logic [5:0] mark_store [DEPTH];
      pointer_t   passed;
      logic [5:0] mark_gap;

      always_ff @(posedge core_clk) begin
        if (commit) mark_store[tail[DEPTH_LOG2-1:0]] <= commit_mark;
      end

      assign mark_gap              = nonposted_granted - mark_store[passed[DEPTH_LOG2-1:0]];
      assign head_before_nonposted = passed != head;

      always_ff @(posedge core_clk) begin
        if (!core_rst_n || clear)                     passed <= '0;
        else if (passed != tail && mark_gap < 6'd32)  passed <= passed + 1'b1;
      end
    end else begin : g_no_order_scan
      assign head_before_nonposted = 1'b0;
    end
  end

  // ==========================================================================
  // Head piece
  // ==========================================================================
  // The piece position is loaded from the head entry, and the piece fields
  // are derived from it in registered steps. Every change clears piece_valid
  // first, so the credit check never sees the fields of a piece already
  // granted.
  logic        loaded;
  logic        piece_valid;
  logic [6:0]  piece_length;
  logic        piece_last;
  logic [10:0] transfer_dws;
  logic [11:0] split_offset;
  logic [6:0]  split_lower;
  logic [3:0]  split_first_be;
  logic [3:0]  split_last_be;
  logic [11:0] split_byte_count;
  ring_t       piece_dw;

  assign head_ready     = loaded && piece_valid;
  assign head_last      = piece_last;
  assign entry_pop      = pop && piece_last;
  assign transfer_dws   = head_desc.length == 10'd0 ? 11'd1024 : {1'b0, head_desc.length};
  assign transfer_words = MAX_WORDS == 1 ? 11'd1 : (transfer_dws + 11'd1) >> 1;

  // The piece carries what the splitter sets. The engine takes every other
  // field from the store, read again at the grant.
  always_comb begin
    head_piece              = '0;
    head_piece.kind         = head_desc.kind;
    head_piece.payload_dw   = 11'(piece_dw);
    head_piece.payload_dws  = head_desc.with_data ? piece_length : 7'd0;
    head_piece.release_ring = piece_last && KIND != QUEUE_NONPOSTED;
    head_piece.release_word = 11'(head_word_next);
    if (KIND == QUEUE_POSTED && SPLIT) begin
      head_piece.length   = piece_length;
      head_piece.offset   = split_offset;
      head_piece.first_be = split_first_be;
      head_piece.last_be  = split_last_be;
    end
    if (KIND == QUEUE_COMPLETION && SPLIT) begin
      head_piece.length     = piece_length;
      head_piece.lower      = split_lower;
      head_piece.byte_count = split_byte_count;
    end
  end

  if (KIND == QUEUE_POSTED && SPLIT) begin : g_posted_split
    logic [9:0]  piece_offset;
    logic [5:0]  piece_low;
    logic [10:0] piece_remaining;
    logic        piece_first;
    logic [1:0]  settle;
    logic [6:0]  room;
    logic        room_last;
    logic [6:0]  length_next;
    logic [3:0]  first_be_next;
    logic [3:0]  last_be_next;
    logic [3:0]  piece_first_be;
    logic [3:0]  piece_last_be;

    assign piece_valid = settle == 2'd3;

    // Room up to the next multiple of the maximum payload, then the length
    always_comb begin
      length_next = room_last ? piece_remaining[6:0] : room;

      if (head_desc.length == 10'd1) begin
        first_be_next = head_desc.first_be;
        last_be_next  = 4'b0000;
      end else if (length_next == 7'd1) begin
        first_be_next = piece_first ? head_desc.first_be : head_desc.last_be;
        last_be_next  = 4'b0000;
      end else begin
        first_be_next = piece_first ? head_desc.first_be : 4'hF;
        last_be_next  = room_last   ? head_desc.last_be  : 4'hF;
      end
    end

    // The transfer is loaded straight from the fetched entry
    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        loaded            <= 1'b0;
        settle            <= '0;
        piece_offset      <= '0;
        piece_low         <= '0;
        piece_remaining   <= '0;
        piece_dw          <= '0;
        piece_first       <= 1'b0;
        room              <= '0;
        room_last         <= 1'b0;
        piece_length      <= '0;
        piece_last        <= 1'b0;
        piece_first_be    <= '0;
        piece_last_be     <= '0;
        head_data_credits <= '0;
      end else if (clear || drain) begin
        loaded <= 1'b0;
        settle <= '0;
      end else if (pop) begin
        settle <= '0;
        if (piece_last) begin
          loaded <= 1'b0;
        end else begin
          piece_offset    <= piece_offset + {3'b000, piece_length};
          piece_low       <= piece_low + piece_length[5:0];
          piece_remaining <= piece_remaining - {4'b0000, piece_length};
          piece_dw        <= piece_dw + ring_t'(piece_length);
          piece_first     <= 1'b0;
        end
      end else if (!loaded) begin
        if (capture) begin
          loaded          <= 1'b1;
          settle          <= '0;
          piece_offset    <= '0;
          piece_low       <= fetch_desc.address[7:2];
          piece_remaining <= fetch_desc.length == 10'd0 ? 11'd1024 : {1'b0, fetch_desc.length};
          piece_dw        <= {head_word[RING_LOG2-1:0], 1'b0};
          piece_first     <= 1'b1;
        end
      end else begin
        case (settle)
          2'd0: begin
            room      <= mps_256 ? 7'd64 - {1'b0, piece_low}
                                 : 7'd32 - {2'b00, piece_low[4:0]};
            room_last <= piece_remaining <= (mps_256 ? 11'd64 - {5'd0, piece_low}
                                                     : 11'd32 - {6'd0, piece_low[4:0]});
          end
          2'd1: begin
            piece_length   <= length_next;
            piece_last     <= room_last;
            piece_first_be <= first_be_next;
            piece_last_be  <= last_be_next;
          end
          2'd2: head_data_credits <= (piece_length + 7'd3) >> 2;
          default: ;
        endcase
        if (settle != 2'd3) settle <= settle + 1'b1;
      end
    end

    assign split_offset     = {piece_offset, 2'b00};
    assign split_lower      = '0;
    assign split_first_be   = piece_first_be;
    assign split_last_be    = piece_last_be;
    assign split_byte_count = '0;

  end else if (KIND == QUEUE_COMPLETION && SPLIT) begin : g_completion_split
    logic [6:0]  piece_lower;
    logic [12:0] piece_remaining;
    logic [12:0] piece_count;
    logic [8:0]  piece_size;
    logic [12:0] request_bytes;
    logic [12:0] carried_bytes;
    logic [1:0]  settle;
    logic [8:0]  span;
    logic        span_last;
    logic [8:0]  limit;
    logic [8:0]  size_next;

    assign piece_valid   = settle == 2'd3;
    assign request_bytes = head_desc.byte_count == 12'd0 ? 13'd4096 : {1'b0, head_desc.byte_count};
    assign carried_bytes = {transfer_dws, 2'b00} - {11'd0, head_desc.address[1:0]};

    // Every piece but the last ends on a 64-byte boundary
    assign limit     = ({2'b00, piece_lower[6:2], 2'b00} + (mps_256 ? 9'd256 : 9'd128)) & 9'h1C0;
    assign size_next = span_last ? piece_remaining[8:0] : span;

    // The transfer is loaded from the head registers, a cycle after the fetch
    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        loaded            <= 1'b0;
        settle            <= '0;
        piece_lower       <= '0;
        piece_remaining   <= '0;
        piece_count       <= '0;
        piece_dw          <= '0;
        span              <= '0;
        span_last         <= 1'b0;
        piece_size        <= '0;
        piece_length      <= '0;
        piece_last        <= 1'b0;
        head_data_credits <= '0;
      end else if (clear || drain) begin
        loaded <= 1'b0;
        settle <= '0;
      end else if (pop) begin
        settle <= '0;
        if (piece_last) begin
          loaded <= 1'b0;
        end else begin
          piece_lower     <= 7'(piece_lower + piece_size[6:0]);
          piece_remaining <= piece_remaining - {4'b0000, piece_size};
          piece_count     <= piece_count - {4'b0000, piece_size};
          piece_dw        <= piece_dw + ring_t'(piece_length);
        end
      end else if (!loaded) begin
        if (fetched) begin
          loaded          <= 1'b1;
          settle          <= '0;
          piece_lower     <= head_desc.address[6:0];
          piece_count     <= request_bytes;
          piece_remaining <= !head_desc.with_data          ? 13'd0 :
                             request_bytes < carried_bytes ? request_bytes : carried_bytes;
          piece_dw        <= {head_word[RING_LOG2-1:0], 1'b0};
        end
      end else begin
        case (settle)
          2'd0: begin
            span      <= limit - {2'b00, piece_lower};
            span_last <= piece_remaining <= {4'b0000, limit - {2'b00, piece_lower}};
          end
          2'd1: begin
            piece_size   <= head_desc.with_data ? size_next : 9'd0;
            piece_last   <= !head_desc.with_data || span_last;
            piece_length <= !head_desc.with_data ? 7'd0 :
                            7'(({7'd0, piece_lower[1:0]} + size_next + 9'd3) >> 2);
          end
          2'd2: head_data_credits <= (piece_length + 7'd3) >> 2;
          default: ;
        endcase
        if (settle != 2'd3) settle <= settle + 1'b1;
      end
    end

    assign split_offset     = '0;
    assign split_lower      = piece_lower;
    assign split_first_be   = '0;
    assign split_last_be    = '0;
    assign split_byte_count = piece_count[11:0];

  end else begin : g_whole
    // One piece per transfer. Non-posted requests carry no data, and a VC1
    // transfer that carries data has exactly one DW, because the ingest
    // discards longer ones.
    logic [6:0] whole_length;

    assign whole_length = MAX_WORDS == 1 ? 7'd1 : head_desc.length[6:0];

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        loaded            <= 1'b0;
        piece_valid       <= 1'b0;
        piece_length      <= '0;
        head_data_credits <= '0;
      end else if (clear || drain || pop) begin
        loaded      <= 1'b0;
        piece_valid <= 1'b0;
      end else if (!loaded) begin
        loaded <= capture;
      end else begin
        piece_valid       <= 1'b1;
        piece_length      <= whole_length;
        head_data_credits <= head_desc.with_data ? (whole_length + 7'd3) >> 2 : 7'd0;
      end
    end

    assign piece_dw         = {head_word[RING_LOG2-1:0], 1'b0};
    assign piece_last       = 1'b1;
    assign split_offset     = '0;
    assign split_lower      = '0;
    assign split_first_be   = '0;
    assign split_last_be    = '0;
    assign split_byte_count = '0;
  end

endmodule
