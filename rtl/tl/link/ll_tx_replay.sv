// ============================================================================
// ll_tx_replay.sv : sequence space, replay buffer, Ack/Nak and replay timer
// ============================================================================

module ll_tx_replay
  import ll_tx_pkg::*;
#(
  parameter bit ECC        = 1'b1,
  parameter bit BLOCK_RAM  = 1'b1,
  parameter int WORD_BITS  = 10,
  parameter int ENTRY_BITS = 7,
  parameter int MAX_WORDS  = 35,
  parameter int TIMEOUT_US = 40
) (
  input  logic        core_clk,
  input  logic        flush,
  input  logic        link_active,
  input  logic        enable,
  input  logic        us_tick,

  // Waiting place
  input  logic        grant,
  output logic        room,

  // First transmission
  output logic [11:0] next_seq,
  input  logic        write_start,
  input  logic        write_valid,
  input  logic [31:0] write_data,
  input  logic        write_last,

  // Ack and Nak of this space
  input  logic        acknak_valid,
  input  logic        acknak_nak,
  input  logic [11:0] acknak_seq,

  // Replay stream
  output logic        replay_pending,
  output logic        replay_ready,
  output logic [11:0] replay_seq,
  input  logic        replay_start,
  output logic        read_valid,
  output logic [31:0] read_data,
  output logic        read_last,
  output logic        read_error,
  input  logic        read_ready,

  // Words of the other space's replay, which has no FIFO of its own
  input  logic        guest_start,
  input  logic        guest_valid,
  input  logic [31:0] guest_data,
  input  logic        guest_first,
  input  logic        guest_last,

  // Words read here when this space has no FIFO
  output logic        word_valid,
  output logic [31:0] word_data,
  output logic        word_first,
  output logic        word_last,

  // Events
  output logic        retrain_request,
  output logic        replay_started,
  output logic        ecc_corrected,
  output logic        ecc_poisoned
);

  localparam int BEATS       = ECC ? 2 : 1;
  localparam int DEPTH       = 2 ** WORD_BITS;
  localparam int ENTRIES     = 2 ** ENTRY_BITS;
  localparam int PTR_BITS    = WORD_BITS + 1;
  localparam int FIFO_DEPTH  = 16;
  localparam int SLOT_BITS   = WORD_BITS - ENTRY_BITS;
  localparam int COUNT_BITS  = ENTRY_BITS + 1;
  localparam int WORD_COUNT_BITS = $clog2(MAX_WORDS + 1);

  // A buffer with a slot of the largest TLP per sequence number (VC1, no
  // ECC) keeps no table, because each word carries its TLP's last flag above
  // the data. Its room is the sequence window alone, and its replayed words
  // go to the other space's FIFO.
  localparam bit FIXED_SLOTS = 2 ** SLOT_BITS >= MAX_WORDS;
  localparam int WIDTH       = ECC ? 72 : FIXED_SLOTS ? 33 : 32;
  localparam int TABLE_WIDTH = PTR_BITS + 7;

  typedef logic [PTR_BITS-1:0] pointer_t;

  function automatic pointer_t next_pointer(input pointer_t pointer);
    if (FIXED_SLOTS) return {pointer[PTR_BITS-1:SLOT_BITS], SLOT_BITS'(pointer[SLOT_BITS-1:0] + 1'b1)};
    return pointer + pointer_t'(1);
  endfunction

  function automatic logic [6:0] words_of(input logic [6:0] beats);
    return ECC ? 7'((beats + 7'd1) >> 1) : beats;
  endfunction

  // ==========================================================================
  // Sequence state
  // ==========================================================================
  logic [11:0] ackd;
  logic [ENTRY_BITS-1:0] write_seq;
  logic        writing;
  logic        waiting;
  logic [COUNT_BITS-1:0] unacked;
  logic [COUNT_BITS-1:0] complete;

  // unacked is next_seq - ackd - 1, kept as a register
  assign complete = unacked - COUNT_BITS'(writing);

  // Ack and Nak, registered, checked in the next cycle and applied in the
  // one after. DLLPs come at least three cycles apart, so a check never
  // meets an older Ack still waiting to be applied.
  logic        check_valid;
  logic        check_nak;
  logic [11:0] check_seq;
  logic [11:0] offset;
  logic        check_ok;
  logic        progress;
  logic        progress_nak;
  logic [11:0] progress_seq;
  logic [COUNT_BITS-1:0] progress_offset;
  logic        nak_pending;

  assign offset   = check_seq - ackd;
  assign check_ok = check_valid && offset[11:COUNT_BITS] == '0 && offset[COUNT_BITS-1:0] <= complete;

  // Replay initiation
  logic [TIMEOUT_US-2:0] timer;
  logic                  timeout;
  logic                  initiate;
  logic [1:0]            replay_count;
  logic                  replay_mode;
  logic [11:0]           rp_seq;
  logic [COUNT_BITS:0]   rp_distance;
  logic                  rp_behind;
  logic                  rp_restart;
  logic                  rp_move;

  // The timer counts microsecond ticks, so it fires between TIMEOUT_US - 1
  // and TIMEOUT_US after its last restart
  assign timeout   = timer[TIMEOUT_US-2] && link_active && us_tick;
  assign initiate  = (nak_pending || (timeout && !replay_mode)) && unacked != '0;

  // The window is at most ENTRIES wide, so one bit above the count tells a
  // replay pointer that an Ack has passed from one still ahead
  // rp_seq + ~ackd is rp_seq - ackd - 1 in one carry chain. The result is
  // registered and restarts the replay a cycle later, which only lengthens
  // the time in which an acknowledged TLP can be sent once more, and the
  // far end drops such a TLP as a duplicate.
  assign rp_distance = (COUNT_BITS + 1)'(rp_seq + ~ackd);
  assign rp_restart  = initiate || (replay_mode && rp_behind);
  assign rp_move     = rp_restart || replay_start;

  assign replay_seq = rp_seq;

  // ==========================================================================
  // Storage
  // ==========================================================================
  pointer_t    write_pointer;
  pointer_t    current_start;
  pointer_t    head;
  logic        head_dirty;
  logic [6:0]  write_beats;
  logic [31:0] half;
  logic        half_valid;

  logic                 ram_write;
  logic [WIDTH-1:0]     ram_write_data;
  logic [WORD_BITS-1:0] ram_read_address;
  logic [WIDTH-1:0]     ram_read_data;

  // An odd final beat waits in the half register and is written in the next
  // cycle, so the encoder sees no multiplexer. write_data is zero in that
  // cycle, which pads the upper half.
  logic        pad;
  logic [63:0] write_word;

  assign write_word     = {write_data, half};
  assign ram_write      = ECC ? (write_valid && half_valid) || pad : write_valid;
  assign ram_write_data = ECC ? WIDTH'({secded_check(write_word), write_word}) : WIDTH'({write_last, write_data});

  ll_tx_ram #(
    .WIDTH       (WIDTH),
    .ADDR_BITS   (WORD_BITS),
    .DISTRIBUTED (!BLOCK_RAM)
  ) u_ram (
    .core_clk,
    .write_enable  (ram_write),
    .write_address (write_pointer[WORD_BITS-1:0]),
    .write_data    (ram_write_data),
    .read_enable   (1'b1),
    .read_address  (ram_read_address),
    .read_data     (ram_read_data)
  );

  // Entry table of start and beat count, written when a TLP has been stored
  // whole. Its read takes a cycle. An Ack reads the entry of the last TLP it
  // purges, whose end is the new head, and otherwise the table reads the
  // entry of the next TLP to replay.
  logic [ENTRY_BITS-1:0]  table_address;
  logic [TABLE_WIDTH-1:0] table_read;
  logic [6:0]             table_beats;
  pointer_t               table_start;
  logic                   table_fresh;

  assign table_address = progress ? progress_seq[ENTRY_BITS-1:0] : rp_seq[ENTRY_BITS-1:0];

  if (FIXED_SLOTS) begin : g_slots
    assign table_read = '0;
  end else begin : g_table
    ll_tx_ram #(
      .WIDTH       (TABLE_WIDTH),
      .ADDR_BITS   (ENTRY_BITS),
      .DISTRIBUTED (1'b0)
    ) u_table (
      .core_clk,
      .write_enable  (write_valid && write_last),
      .write_address (write_seq),
      .write_data    ({current_start, 7'(write_beats + 7'd1)}),
      .read_enable   (1'b1),
      .read_address  (table_address),
      .read_data     (table_read)
    );
  end

  assign table_beats = table_read[6:0];
  assign table_start = FIXED_SLOTS ? pointer_t'({rp_seq[ENTRY_BITS-1:0], SLOT_BITS'(0)})
                                   : table_read[TABLE_WIDTH-1:7];

  // Room for one more TLP of the largest size, besides the one being
  // written and the one waiting
  logic [PTR_BITS-1:0] used;
  logic [PTR_BITS-1:0] limit;

  always_comb begin
    unique case ({writing, waiting})
      2'b00:   limit = PTR_BITS'(DEPTH - MAX_WORDS);
      2'b11:   limit = PTR_BITS'(DEPTH - 3 * MAX_WORDS);
      default: limit = PTR_BITS'(DEPTH - 2 * MAX_WORDS);
    endcase
  end

  assign used = current_start - head;
  assign room = enable && (FIXED_SLOTS || used <= limit)
                && (waiting ? unacked < COUNT_BITS'(ENTRIES - 1) : unacked < COUNT_BITS'(ENTRIES));

  // ==========================================================================
  // Read pipeline
  // ==========================================================================
  // Three register stages after the address: the RAM read, its output
  // register and the decoded word. Each read is owned by the fetch or by the
  // scan, and the scan of the next TLP takes the cycles the fetch leaves.
  typedef enum logic [1:0] {SCAN_LOAD, SCAN_READ, SCAN_DONE} scan_state_t;

  scan_state_t scan_state;
  pointer_t    scan_start;
  logic        scan_odd;
  logic [WORD_COUNT_BITS-1:0] scan_words;
  logic [WORD_COUNT_BITS-1:0] scan_issued;
  logic        scan_poison;

  logic        fetch_active;
  pointer_t    fetch_address;
  logic [WORD_COUNT_BITS-1:0] fetch_left;
  logic        fetch_first;
  logic        fetch_poison;
  logic        fetch_odd;

  logic        stage1_valid;
  logic        stage1_scan;
  logic        stage1_first;
  logic        stage1_last;
  logic [1:0]  stage1_beats;
  logic        stage2_valid;
  logic        stage2_scan;
  logic        stage2_first;
  logic        stage2_last;
  logic [1:0]  stage2_beats;
  logic [WIDTH-1:0] stage2_data;
  logic        stage3_valid;
  logic        stage3_scan;
  logic        stage3_first;
  logic        stage3_last;
  logic [1:0]  stage3_beats;
  logic [63:0] stage3_data;
  logic        stage3_single;
  logic        stage3_double;

  logic       fifo_room;

  logic fetch_issue;
  logic scan_issue;
  logic scan_in_flight;

  assign scan_in_flight  = (stage1_valid && stage1_scan) || (stage2_valid && stage2_scan)
                           || (stage3_valid && stage3_scan);
  assign fetch_issue     = fetch_active && fetch_left != '0 && fifo_room;
  assign scan_issue      = ECC && !fetch_issue && scan_state == SCAN_READ && scan_issued != scan_words;

  // The RAM reads every cycle; the stage flags say which reads count
  assign ram_read_address = fetch_issue ? fetch_address[WORD_BITS-1:0]
                                        : WORD_BITS'(scan_start + pointer_t'(scan_issued));

  // Decode
  logic [63:0] decoded;
  logic        single_error;
  logic        double_error;

  logic [71:0] stage2_wide;

  assign stage2_wide = 72'(stage2_data);

  always_comb begin
    logic [65:0] result;

    if (ECC) begin
      result       = secded_decode(stage2_wide[63:0], stage2_wide[71:64]);
      decoded      = result[63:0];
      single_error = result[64];
      double_error = result[65];
    end else begin
      decoded      = 64'(stage2_data);
      single_error = 1'b0;
      double_error = 1'b0;
    end
  end

  assign ecc_corrected = stage3_valid && !stage3_scan && stage3_single;

  // ==========================================================================
  // Replay stream
  // ==========================================================================
  if (FIXED_SLOTS) begin : g_slot_words
    // A slot is read whole, and the words after the last are dropped. The
    // slot is shorter than the other space's FIFO, which is empty when the
    // replay starts, so the fetch never waits for room.
    logic fetch_done;
    logic slot_unused;

    assign fifo_room  = 1'b1;
    assign word_valid = stage2_valid && !stage2_scan && !fetch_done;
    assign word_data  = stage2_data[31:0];
    assign word_first = stage2_first;
    assign word_last  = stage2_data[WIDTH-1];

    always_ff @(posedge core_clk) begin
      if (flush || replay_start)        fetch_done <= 1'b0;
      else if (word_valid && word_last) fetch_done <= 1'b1;
    end

    assign read_valid = 1'b0;
    assign read_data  = '0;
    assign read_last  = 1'b0;
    assign read_error = 1'b0;

    assign slot_unused = ^{read_ready, guest_valid, guest_data, guest_first, guest_last, write_seq, table_address,
                           fetch_poison, stage3_first, stage3_last, stage3_beats, stage3_data};
  end else begin : g_fifo
    // The FIFO holds beats. A word of two beats writes its lower half at once
    // and its upper half from a hold register in the next cycle, so fetches
    // are issued at most every other cycle, which still gives a beat a cycle.
    typedef struct packed {
      logic [31:0] data;
      logic        first;
      logic        last;
      logic        error;
    } fifo_beat_t;

    fifo_beat_t fifo [FIFO_DEPTH];
    logic [$clog2(FIFO_DEPTH)-1:0] fifo_read;
    logic [$clog2(FIFO_DEPTH)-1:0] fifo_write;
    logic [$clog2(FIFO_DEPTH):0]   fifo_count;
    logic                          hold_valid;
    logic [31:0]                   hold_data;
    logic                          hold_last;
    logic                          hold_error;

    // Up to two words in flight and a held beat can still come, so a fetch
    // is issued only while nine beats or fewer wait
    assign fifo_room  = !(stage1_valid && !stage1_scan) && fifo_count <= ($clog2(FIFO_DEPTH)+1)'(FIFO_DEPTH - 7);
    assign word_valid = 1'b0;
    assign word_data  = '0;
    assign word_first = 1'b0;
    assign word_last  = 1'b0;

    // The FIFO takes this space's beats, or the other space's words, never
    // both
    logic       fifo_push;
    fifo_beat_t fifo_entry;

    assign fifo_push = hold_valid || (stage3_valid && !stage3_scan) || guest_valid;

    // The held beat and the other space's word are zero whenever they are
    // not valid, so one OR gives whichever is pushed
    always_comb begin
      fifo_entry = '{data: stage3_data[31:0], first: stage3_first, last: stage3_last && stage3_beats == 2'd1,
                     error: stage3_double};
      if (hold_valid || guest_valid) fifo_entry.data = hold_data | guest_data;
      if (hold_valid) begin
        fifo_entry.first = 1'b0;
        fifo_entry.last  = hold_last;
        fifo_entry.error = hold_error;
      end else if (guest_valid) begin
        fifo_entry.first = guest_first;
        fifo_entry.last  = guest_last;
        fifo_entry.error = 1'b0;
      end
    end

`ifndef SYNTHESIS
    always @(posedge core_clk) begin
      if (!flush) assert (!(hold_valid && guest_valid)) else $error("ll_tx_replay: held beat and guest word at once");
    end
`endif

    // Beat stream
    fifo_beat_t head_beat;
    logic       pop;

    assign head_beat  = fifo[fifo_read];
    assign read_valid = fifo_count != '0;
    assign read_last  = head_beat.last;
    // A word that failed the scan is already covered by the poisoned header
    assign read_error = head_beat.error && !fetch_poison;
    assign pop        = read_valid && read_ready;

    always_comb begin
      read_data = head_beat.data;
      if (head_beat.first && fetch_poison) read_data[EP_BIT] = 1'b1;
    end

    always_ff @(posedge core_clk) begin
      if (flush) begin
        fifo_read  <= '0;
        fifo_write <= '0;
        fifo_count <= '0;
        hold_valid <= 1'b0;
      end else begin
        if (fifo_push) fifo_write <= fifo_write + 1'b1;
        if (pop) fifo_read <= fifo_read + 1'b1;
        fifo_count <= fifo_count + ($clog2(FIFO_DEPTH)+1)'(fifo_push) - ($clog2(FIFO_DEPTH)+1)'(pop);
        hold_valid <= stage3_valid && !stage3_scan && stage3_beats == 2'd2;
      end
    end

    always_ff @(posedge core_clk) begin
      if (fifo_push) fifo[fifo_write] <= fifo_entry;
      hold_data  <= stage3_valid && !stage3_scan && stage3_beats == 2'd2 ? stage3_data[63:32] : '0;
      hold_last  <= stage3_last;
      hold_error <= stage3_double;
    end
  end

  assign replay_ready = replay_pending && scan_state == SCAN_DONE;

  // ==========================================================================
  // Control
  // ==========================================================================
  always_ff @(posedge core_clk) begin
    if (flush) begin
      next_seq        <= '0;
      ackd            <= 12'hFFF;
      unacked         <= '0;
      progress_offset <= '0;
      check_valid     <= 1'b0;
      check_nak       <= 1'b0;
      check_seq       <= '0;
      progress        <= 1'b0;
      progress_nak    <= 1'b0;
      progress_seq    <= '0;
      nak_pending     <= 1'b0;
      write_seq       <= '0;
      writing         <= 1'b0;
      waiting         <= 1'b0;
      write_pointer   <= '0;
      current_start   <= '0;
      head            <= '0;
      head_dirty      <= 1'b0;
      table_fresh     <= 1'b0;
      write_beats     <= '0;
      half            <= '0;
      half_valid      <= 1'b0;
      pad             <= 1'b0;
      replay_count    <= '0;
      replay_mode     <= 1'b0;
      rp_behind       <= 1'b0;
      replay_pending  <= 1'b0;
      rp_seq          <= '0;
      retrain_request <= 1'b0;
      replay_started  <= 1'b0;
      ecc_poisoned    <= 1'b0;
      scan_state      <= SCAN_LOAD;
      scan_start      <= '0;
      scan_odd        <= 1'b0;
      scan_words      <= '0;
      scan_issued     <= '0;
      scan_poison     <= 1'b0;
      fetch_active    <= 1'b0;
      fetch_address   <= '0;
      fetch_left      <= '0;
      fetch_first     <= 1'b0;
      fetch_poison    <= 1'b0;
      fetch_odd       <= 1'b0;
      stage1_valid    <= 1'b0;
      stage1_scan     <= 1'b0;
      stage1_first    <= 1'b0;
      stage1_last     <= 1'b0;
      stage1_beats    <= '0;
      stage2_valid    <= 1'b0;
      stage2_scan     <= 1'b0;
      stage2_first    <= 1'b0;
      stage2_last     <= 1'b0;
      stage2_beats    <= '0;
      stage3_valid    <= 1'b0;
      stage3_scan     <= 1'b0;
      stage3_first    <= 1'b0;
      stage3_last     <= 1'b0;
      stage3_beats    <= '0;
    end else begin
      retrain_request <= 1'b0;
      replay_started  <= 1'b0;
      ecc_poisoned    <= 1'b0;

      // Waiting place
      if (grant) waiting <= 1'b1;
      if (write_start) waiting <= 1'b0;

      // First transmission
      if (write_start) begin
        writing     <= 1'b1;
        write_seq   <= next_seq[ENTRY_BITS-1:0];
        next_seq    <= next_seq + 12'd1;
        write_beats <= '0;
        half_valid  <= 1'b0;
        if (FIXED_SLOTS) write_pointer <= pointer_t'({next_seq[ENTRY_BITS-1:0], SLOT_BITS'(0)});
      end
      if (write_valid) begin
        write_beats <= write_beats + 7'd1;
        if (!ECC || half_valid) begin
          write_pointer <= next_pointer(write_pointer);
          half_valid    <= 1'b0;
        end else begin
          half       <= write_data;
          half_valid <= 1'b1;
        end
        if (write_last) begin
          writing       <= 1'b0;
          current_start <= next_pointer(write_pointer);
        end
      end
      pad <= ECC && write_valid && write_last && !half_valid;
      if (pad) begin
        write_pointer <= next_pointer(write_pointer);
        half_valid    <= 1'b0;
      end

      // Ack and Nak pipeline
      check_valid     <= acknak_valid;
      check_nak       <= acknak_nak;
      check_seq       <= acknak_seq;
      progress        <= check_ok && offset != 12'd0;
      progress_nak    <= check_ok && check_nak;
      progress_seq    <= check_seq;
      progress_offset <= offset[COUNT_BITS-1:0];
      nak_pending     <= progress_nak;
      unacked         <= unacked + COUNT_BITS'(write_start) - (progress ? progress_offset : '0);

      // Purge
      if (progress) begin
        ackd       <= progress_seq;
        head_dirty <= 1'b1;
      end else if (head_dirty) begin
        head_dirty <= 1'b0;
        head       <= table_start + pointer_t'(words_of(table_beats));
      end
      table_fresh <= !progress && !writing && !rp_move;


      // Replay number, rolled over by the fourth replay of one TLP
      if (initiate) begin
        replay_started <= 1'b1;
        if (!progress && replay_count == 2'd3) begin
          replay_count    <= '0;
          retrain_request <= 1'b1;
        end else begin
          replay_count <= progress ? 2'd1 : replay_count + 2'd1;
        end
      end else if (progress) begin
        replay_count <= '0;
      end

      // Scan, so a TLP with an uncorrectable word goes out poisoned
      unique case (scan_state)
        SCAN_LOAD: begin
          if (replay_pending && (FIXED_SLOTS || table_fresh) && !head_dirty && !progress && !writing
              && !scan_in_flight) begin
            scan_start  <= table_start;
            scan_odd    <= table_beats[0];
            scan_words  <= FIXED_SLOTS ? WORD_COUNT_BITS'(MAX_WORDS) : WORD_COUNT_BITS'(words_of(table_beats));
            scan_issued <= '0;
            scan_poison <= 1'b0;
            scan_state  <= ECC ? SCAN_READ : SCAN_DONE;
          end
        end
        SCAN_READ: begin
          if (scan_issue) scan_issued <= scan_issued + WORD_COUNT_BITS'(1);
          if (stage3_valid && stage3_scan && stage3_double) scan_poison <= 1'b1;
          if (scan_issued == scan_words && !scan_in_flight) scan_state <= SCAN_DONE;
        end
        default: ;
      endcase

      // Next TLP to replay, after the scan so that a restart overrides it.
      // Pending is kept as a flip-flop, set from the same events that move
      // rp_seq, so the framer's choice does not wait on a sequence compare.
      if (rp_restart) begin
        replay_mode    <= 1'b1;
        replay_pending <= unacked != '0;
        rp_seq         <= ackd + 12'd1;
        scan_state     <= SCAN_LOAD;
      end else if (replay_start) begin
        replay_pending <= rp_seq + 12'd1 != next_seq;
        rp_seq         <= rp_seq + 12'd1;
        scan_state     <= SCAN_LOAD;
      end else if (!replay_pending) begin
        replay_mode <= 1'b0;
      end

      // Judged a cycle late, so a restart can follow the one before it,
      // which changes nothing
      rp_behind <= rp_distance > (COUNT_BITS + 1)'(unacked);

      // Fetch of the committed TLP
      if (replay_start) begin
        fetch_active  <= 1'b1;
        fetch_address <= scan_start;
        fetch_left    <= scan_words;
        fetch_first   <= 1'b1;
        fetch_poison  <= scan_poison;
        fetch_odd     <= scan_odd;
        ecc_poisoned  <= scan_poison;
      end else if (guest_start) begin
        fetch_poison  <= 1'b0;
      end else if (fetch_issue) begin
        fetch_address <= next_pointer(fetch_address);
        fetch_left    <= fetch_left - WORD_COUNT_BITS'(1);
        fetch_first   <= 1'b0;
        if (fetch_left == WORD_COUNT_BITS'(1)) fetch_active <= 1'b0;
      end

      stage1_valid <= fetch_issue || scan_issue;
      stage1_scan  <= !fetch_issue;
      stage1_first <= fetch_first;
      stage1_last  <= fetch_left == WORD_COUNT_BITS'(1);
      stage1_beats <= (BEATS == 1 || (fetch_left == WORD_COUNT_BITS'(1) && fetch_odd)) ? 2'd1 : 2'd2;
      stage2_valid <= stage1_valid;
      stage2_scan  <= stage1_scan;
      stage2_first <= stage1_first;
      stage2_last  <= stage1_last;
      stage2_beats <= stage1_beats;
      stage3_valid <= stage2_valid;
      stage3_scan  <= stage2_scan;
      stage3_first <= stage2_first;
      stage3_last  <= stage2_last;
      stage3_beats <= stage2_beats;

    end
  end

  // Replay timer, a run of ones in a shift register, held while a replay is
  // under way
  always_ff @(posedge core_clk) begin
    if (flush || progress || initiate || unacked == '0 || replay_mode) timer <= '0;
    else if (link_active && us_tick) timer <= {timer[TIMEOUT_US-3:0], 1'b1};
  end

  always_ff @(posedge core_clk) begin
    // A slot word is zero between fetches, as the other space's FIFO
    // expects of its guest
    stage2_data   <= FIXED_SLOTS && !stage1_valid ? '0 : ram_read_data;
    stage3_data   <= decoded;
    stage3_single <= single_error;
    stage3_double <= double_error;
  end

endmodule
