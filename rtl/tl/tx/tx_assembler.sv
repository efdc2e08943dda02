// ============================================================================
// tx_assembler.sv : transmit assembler and channel arbiter of one link
// ============================================================================

module tx_assembler
  import tx_pkg::*;
(
  input  logic                 core_clk,
  // Used both ways, see the counters
  /* verilator lint_off SYNCASYNCNET */
  input  logic                 core_rst_n,
  /* verilator lint_on SYNCASYNCNET */

  // Crossbar output port, one per channel
  input  logic [1:0]           xb_valid,
  output logic [1:0][2:0]      xb_ready,
  input  logic [1:0]           xb_sop,
  input  logic [1:0]           xb_eop,
  input  logic [1:0][1:0]      xb_kind,
  input  logic [1:0][145:0]    xb_desc,
  input  logic [1:0][31:0]     xb_data,
  output logic                 accepting,

  // Link layer
  input  logic [1:0]           tl_room,
  output logic [1:0]           tl_grant,
  output logic [1:0]           tl_valid,
  input  logic [1:0]           tl_ready,
  output logic [1:0]           tl_start,
  output logic [1:0]           tl_end,
  output logic [1:0][31:0]     tl_data,
  input  logic                 link_up,
  input  logic                 mps_256,

  // Flow control received from the card
  input  logic                 fc_valid,
  input  logic                 fc_init,
  input  logic                 fc_vc,
  input  logic [1:0]           fc_kind,
  input  logic [7:0]           fc_header,
  input  logic [11:0]          fc_data,

  // Channel weights in TLPs
  input  logic [7:0]           weight_vc0,
  input  logic [7:0]           weight_vc1,

  // VC1 release to the crossbar
  output logic                 vc1_release,
  output logic [2:0]           vc1_release_port,

  // Counters
  input  logic                 counters_clear,
  output logic [31:0]          count_tlps_vc0,
  output logic [31:0]          count_tlps_vc1,
  output logic [31:0]          count_payload_dws,
  output logic [15:0]          count_ecc_corrected,
  output logic [15:0]          count_ecc_poisoned,
  output logic [15:0]          count_discarded,
  output logic [7:0]           count_store_failed,

  // Descriptor store failure, held until the link goes down
  output logic                 link_error,

  // The card advertised too few VC1 posted credits, held until cleared
  output logic                 vc1_credit_short
);

  localparam int VC0_RING_LOG2 = 10;
  localparam int VC1_RING_LOG2 = 4;

  // ==========================================================================
  // Link state and flush
  // ==========================================================================
  // The link runs from the cycle after link_up rises. When it falls, the
  // queues of VC1 are walked entry by entry, because every discarded VC1
  // transfer gives its source's credit back.
  typedef enum logic [1:0] {
    WALK_POSTED,
    WALK_NONPOSTED,
    WALK_COMPLETION,
    WALK_DONE
  } walk_t;

  logic       running;
  logic       flushing;
  logic       flush_start;
  logic       flush_end;
  logic       mps_latched;
  walk_t      walk;
  logic       queue_clear;
  logic [5:0] queue_drain;

  logic taking;
  logic link_start;

  assign link_start  = link_up && !flushing && !running;
  assign flush_start = running && !link_up;
  assign taking      = running && link_up;
  assign accepting   = taking;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      running     <= 1'b0;
      mps_latched <= 1'b0;
    end else if (flush_start) begin
      running <= 1'b0;
    end else if (link_start) begin
      running     <= 1'b1;
      mps_latched <= mps_256;
    end
  end

  // ==========================================================================
  // Queues, index vc * 3 + kind
  // ==========================================================================
  logic [1:0][2:0]       alloc;
  logic [1:0][9:0]       alloc_words;
  logic [1:0][2:0][10:0] ring_position;
  logic [1:0][2:0]       can_take_next;
  logic [1:0][2:0]       commit;
  xb_desc_t [1:0]        commit_desc;
  logic [1:0][5:0]       commit_epoch;
  logic [1:0][5:0]       commit_mark;
  logic [1:0][5:0]       posted_granted;
  logic [1:0][5:0]       nonposted_granted;

  logic [5:0]            head_ready;
  logic [5:0]            head_reached;
  // Only the completion queues keep their order against non-posted requests
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0]            head_before_nonposted;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [5:0][6:0]       head_data_credits;
  logic [5:0]            head_last;
  piece_t [5:0]          head_piece;
  logic [5:0][2:0]       head_source;
  logic [5:0]            head_loaded;
  // Only the VC0 posted and completion counts are read, for the discards
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0][4:0]       queue_entries;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [5:0]            queue_empty;
  logic [5:0]            queue_pop;

  logic                  grant;
  logic                  grant_channel;
  logic [1:0]            grant_kind;
  logic [1:0][1:0]       channel_kind;
  logic [1:0]            place_busy;

  logic [1:0][2:0]       fetch_request;
  logic [1:0][2:0]       fetch_grant;
  logic [1:0][2:0][5:0]  fetch_address;
  logic [1:0][2:0][5:0]  commit_address;

  entry_t                store_entry;
  logic                  store_corrected;
  logic                  store_bad;
  logic                  store_failed;

  logic [1:0]            release_valid;
  logic [1:0]            release_completion;
  logic [1:0][10:0]      release_word;

  for (genvar vc = 0; vc < 2; vc++) begin : g_channel
    for (genvar kind = 0; kind < 3; kind++) begin : g_kind
      localparam int Q          = vc * 3 + kind;
      localparam int DEPTH_LOG2 = vc == 0 ? 4 : kind == QUEUE_POSTED ? 3 : 2;
      localparam int RING_LOG2  = vc == 0 ? VC0_RING_LOG2 : VC1_RING_LOG2;
      localparam int MAX_WORDS  = vc == 0 ? 512 : 1;

      logic [DEPTH_LOG2:0]   entries;
      logic [DEPTH_LOG2-1:0] commit_index;
      logic [DEPTH_LOG2-1:0] fetch_index;

      tx_queue #(
        .KIND       (kind),
        .DEPTH_LOG2 (DEPTH_LOG2),
        .RING_LOG2  (RING_LOG2),
        .MAX_WORDS  (MAX_WORDS),
        .SPLIT      (vc == 0)
      ) u_queue (
        .core_clk,
        .core_rst_n,
        .clear                 (queue_clear || (vc == 0 && flush_start)),
        .mps_256               (mps_latched),
        .alloc                 (alloc[vc][kind]),
        .alloc_words           (alloc_words[vc]),
        .ring_position         (ring_position[vc][kind]),
        .can_take_next         (can_take_next[vc][kind]),
        .commit                (commit[vc][kind]),
        .commit_index          (commit_index),
        .commit_epoch          (commit_epoch[vc]),
        .commit_mark           (commit_mark[vc]),
        .fetch_request         (fetch_request[vc][kind]),
        .fetch_index           (fetch_index),
        .fetch_grant           (fetch_grant[vc][kind]),
        .fetch_entry           (store_entry),
        .posted_granted        (posted_granted[vc]),
        .nonposted_granted     (nonposted_granted[vc]),
        .head_ready            (head_ready[Q]),
        .head_reached          (head_reached[Q]),
        .head_before_nonposted (head_before_nonposted[Q]),
        .head_data_credits     (head_data_credits[Q]),
        .head_last             (head_last[Q]),
        .head_piece            (head_piece[Q]),
        .pop                   (queue_pop[Q]),
        .entries               (entries),
        .empty                 (queue_empty[Q]),
        .head_loaded           (head_loaded[Q]),
        .head_source           (head_source[Q]),
        .drain                 (queue_drain[Q]),
        .release_valid         (release_valid[vc] && kind != QUEUE_NONPOSTED &&
                                release_completion[vc] == (kind == QUEUE_COMPLETION)),
        .release_word          (release_word[vc])
      );

      assign queue_entries[Q] = 5'(entries);

      // VC0 entries sit at kind * 16 + index. The VC1 posted queue takes
      // entries 0 to 7 of its channel, and its other two queues four each
      // above them.
      if (vc == 0) begin : g_vc0_address
        assign commit_address[vc][kind] = {2'(kind), commit_index};
        assign fetch_address[vc][kind]  = {2'(kind), fetch_index};
      end else if (kind == QUEUE_POSTED) begin : g_vc1_posted_address
        assign commit_address[vc][kind] = {3'b000, commit_index};
        assign fetch_address[vc][kind]  = {3'b000, fetch_index};
      end else begin : g_vc1_other_address
        assign commit_address[vc][kind] = {2'b00, 2'(kind + 1), commit_index};
        assign fetch_address[vc][kind]  = {2'b00, 2'(kind + 1), fetch_index};
      end
    end
  end

  // ==========================================================================
  // Descriptor store
  // ==========================================================================
  // Both channels keep their entries in one block RAM under SECDED, VC0 at
  // 0 to 47 and VC1 at 48 to 63, and the entry follows its address by two
  // cycles. One entry is written per cycle, so a VC0 commit waits a cycle
  // behind a VC1 commit. The ports commit at most every other cycle, so it
  // never waits longer. One entry is read per cycle. A grant reads the
  // granted head for its engine, and the head fetches take the other cycles,
  // VC1 first and posted first within a channel.
  //
  // A commit needs accepting, which arrives late from the link layer. The
  // channel select of the store and the VC0 wait take the VC1 commit
  // without it, which is the same whenever either channel commits.
  logic [5:0] store_write_address;
  logic [5:0] store_read_address;
  // Only the VC1 flag is read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0] commit_pending;
  /* verilator lint_on UNUSEDSIGNAL */
  logic       vc1_commit;
  logic       fetching_any;

  assign vc1_commit = commit_pending[1];

  always_comb begin
    store_write_address = '0;
    for (int kind = 0; kind < 3; kind++) begin
      if (commit[0][kind]) store_write_address = commit_address[0][kind];
      if (commit[1][kind]) store_write_address = {2'b11, commit_address[1][kind][3:0]};
    end
  end

  always_comb begin
    store_read_address = fetch_address[0][QUEUE_POSTED];
    fetch_grant        = '0;
    fetching_any       = 1'b0;
    if (grant) begin
      store_read_address = grant_channel ? {2'b11, fetch_address[1][channel_kind[1]][3:0]}
                                         : fetch_address[0][channel_kind[0]];
    end else begin
      for (int vc = 1; vc >= 0; vc--) begin
        for (int kind = 0; kind < 3; kind++) begin
          if (fetch_request[vc][kind] && !fetching_any) begin
            fetching_any       = 1'b1;
            fetch_grant[vc]    = 3'b001 << kind;
            store_read_address = vc == 1 ? {2'b11, fetch_address[1][kind][3:0]}
                                         : fetch_address[0][kind];
          end
        end
      end
    end
  end

  tx_store u_store (
    .core_clk,
    .core_rst_n,
    .write          (commit != '0),
    .write_address  (store_write_address),
    .write_desc     (vc1_commit ? commit_desc[1] : commit_desc[0]),
    .read           (grant || fetching_any),
    .read_address   (store_read_address),
    .read_entry     (store_entry),
    .read_corrected (store_corrected),
    .read_failed    (store_bad)
  );

  // ==========================================================================
  // Descriptor errors
  // ==========================================================================
  // A double-bit error in a stored descriptor cannot be carried to the wire
  // as poison, because the queue has already acted on its length and
  // address. The assembler stops granting and promoting, and holds
  // link_error until the link goes down, which flushes the queues.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)                    store_failed <= 1'b0;
    else if (flush_start)               store_failed <= 1'b0;
    else if (taking && store_bad)       store_failed <= 1'b1;
  end

  assign link_error = store_failed;

  // ==========================================================================
  // Crossbar ports and payload buffers
  // ==========================================================================
  logic [1:0]               write_enable;
  logic [1:0]               write_completion;
  logic [9:0]               write_word_vc0;
  logic [VC1_RING_LOG2-1:0] write_word_vc1;
  logic [1:0][71:0]         write_data;
  logic [1:0]               read_enable;
  logic [1:0]               read_completion;
  logic [9:0]               read_word_vc0;
  logic [VC1_RING_LOG2-1:0] read_word_vc1;
  logic [71:0]              read_data_vc0;
  logic [71:0]              read_data_vc1;
  logic [1:0]               discard;
  logic                     discard_release;
  logic [2:0]               discard_port;
  logic                     release_room;
  logic                     vc0_release_unused;
  logic [2:0]               vc0_release_port_unused;

  tx_ingest #(
    .CHANNEL   (1'b0),
    .RING_LOG2 (VC0_RING_LOG2)
  ) u_ingest_vc0 (
    .core_clk,
    .core_rst_n,
    .clear            (queue_clear || flush_start),
    .accepting        (taking),
    .holding          (flushing),
    .release_room     (1'b1),
    .commit_wait      (vc1_commit),
    .xb_valid         (xb_valid[0]),
    .xb_ready         (xb_ready[0]),
    .xb_sop           (xb_sop[0]),
    .xb_eop           (xb_eop[0]),
    .xb_kind          (xb_kind[0]),
    .xb_desc          (xb_desc[0]),
    .xb_data          (xb_data[0]),
    .can_take_next    (can_take_next[0]),
    .ring_position    (ring_position[0]),
    .alloc            (alloc[0]),
    .alloc_words      (alloc_words[0]),
    .commit           (commit[0]),
    .commit_pending   (commit_pending[0]),
    .commit_desc      (commit_desc[0]),
    .commit_epoch     (commit_epoch[0]),
    .commit_mark      (commit_mark[0]),
    .write_enable     (write_enable[0]),
    .write_completion (write_completion[0]),
    .write_word       (write_word_vc0),
    .write_data       (write_data[0]),
    .discard          (discard[0]),
    .release_valid    (vc0_release_unused),
    .release_port     (vc0_release_port_unused)
  );

  tx_ingest #(
    .CHANNEL   (1'b1),
    .RING_LOG2 (VC1_RING_LOG2)
  ) u_ingest_vc1 (
    .core_clk,
    .core_rst_n,
    .clear            (queue_clear),
    .accepting        (taking),
    .holding          (flushing),
    .release_room     (release_room),
    .commit_wait      (1'b0),
    .xb_valid         (xb_valid[1]),
    .xb_ready         (xb_ready[1]),
    .xb_sop           (xb_sop[1]),
    .xb_eop           (xb_eop[1]),
    .xb_kind          (xb_kind[1]),
    .xb_desc          (xb_desc[1]),
    .xb_data          (xb_data[1]),
    .can_take_next    (can_take_next[1]),
    .ring_position    (ring_position[1]),
    .alloc            (alloc[1]),
    .alloc_words      (alloc_words[1]),
    .commit           (commit[1]),
    .commit_pending   (commit_pending[1]),
    .commit_desc      (commit_desc[1]),
    .commit_epoch     (commit_epoch[1]),
    .commit_mark      (commit_mark[1]),
    .write_enable     (write_enable[1]),
    .write_completion (write_completion[1]),
    .write_word       (write_word_vc1),
    .write_data       (write_data[1]),
    .discard          (discard[1]),
    .release_valid    (discard_release),
    .release_port     (discard_port)
  );

  // Both VC0 rings share one buffer, the completion ring in its upper half
  tx_payload_ram #(.WORDS_LOG2(VC0_RING_LOG2 + 1)) u_ram_vc0 (
    .core_clk,
    .write_enable (write_enable[0]),
    .write_word   ({write_completion[0], write_word_vc0}),
    .write_data   (write_data[0]),
    .read_enable  (read_enable[0]),
    .read_word    ({read_completion[0], read_word_vc0}),
    .read_data    (read_data_vc0)
  );

  // Both VC1 slot sets share one buffer, the completion slots in its upper
  // half
  tx_payload_ram #(.WORDS_LOG2(VC1_RING_LOG2 + 1)) u_ram_vc1 (
    .core_clk,
    .write_enable (write_enable[1]),
    .write_word   ({write_completion[1], write_word_vc1}),
    .write_data   (write_data[1]),
    .read_enable  (read_enable[1]),
    .read_word    ({read_completion[1], read_word_vc1}),
    .read_data    (read_data_vc1)
  );

  // ==========================================================================
  // Payload ECC
  // ==========================================================================
  // Both engines share one decoder. A buffer shows zero unless it was read two
  // cycles before, and the engines never read in the same cycle, so the two
  // outputs merge in an OR. Every column has odd weight, so an odd syndrome
  // is taken as a single-bit error and an even one as a double.

  // VC1 never streams
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]  stream_first;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [71:0] ram_data;
  logic [63:0] decode_data;
  logic [7:0]  decode_syndrome;
  logic [63:0] is_column;
  logic [63:0] fixed_data;
  logic        word_fix;
  logic        word_bad;

  assign ram_data = read_data_vc0 | read_data_vc1;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      decode_data     <= '0;
      decode_syndrome <= '0;
    end else begin
      decode_data     <= ram_data[63:0];
      decode_syndrome <= ram_data[71:64] ^ ecc_check(ram_data[63:0]);
    end
  end

  always_comb begin
    is_column  = ecc_flips(decode_syndrome);
    fixed_data = decode_data ^ is_column;
    word_fix   = ^decode_syndrome;
    word_bad   = decode_syndrome != 8'h00 && !word_fix;
  end

  // ==========================================================================
  // Arbiter and credit pools
  // ==========================================================================
  logic vc1_posted_short;

  tx_arbiter u_arbiter (
    .core_clk,
    .core_rst_n,
    .clear                 (flush_start),
    .running               (taking && !store_failed),
    .fc_valid,
    .fc_init,
    .fc_vc,
    .fc_kind,
    .fc_header,
    .fc_data,
    .weight_vc0,
    .weight_vc1,
    .head_ready,
    .head_reached,
    .completion_before_nonposted ({head_before_nonposted[5], head_before_nonposted[2]}),
    .head_data_credits,
    .head_last,
    .place_busy,
    .tl_room,
    .grant,
    .grant_channel,
    .grant_kind,
    .channel_kind,
    .tl_grant,
    .posted_granted,
    .nonposted_granted,
    .vc1_posted_short
  );

  always_comb begin
    queue_pop = '0;
    if (grant) queue_pop[3 * grant_channel + grant_kind] = 1'b1;
  end

  // ==========================================================================
  // ECRC
  // ==========================================================================
  // The link layer takes the words of one TLP to its end before it takes a
  // word of the other channel, and one word at most per cycle, so one CRC
  // serves both engines. Each engine reads it only when its own word is
  // taken.
  logic [1:0]  word_taken;
  logic [31:0] crc;
  logic [31:0] crc_next;
  logic [31:0] crc_word;
  logic        crc_start;
  logic        crc_end;

  assign word_taken = tl_valid & tl_ready;
  assign crc_word   = word_taken[1] ? tl_data[1] : tl_data[0];
  assign crc_start  = word_taken[1] ? tl_start[1] : tl_start[0];
  assign crc_end    = word_taken[1] ? tl_end[1] : tl_end[0];
  assign crc_next   = crc32_word(crc, crc_start ? crc_word | ECRC_VARIANT_BITS : crc_word);

  // The seed is loaded when a TLP ends or is cut by a flush, so the first
  // word of the next one meets it without a select in the tree. The set
  // takes the core reset synchronously, as the counters do.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || flush_start || (word_taken != 2'b00 && crc_end)) crc <= '1;
    else if (word_taken != 2'b00)                                       crc <= crc_next;
  end

`ifndef SYNTHESIS
  logic checking;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) checking <= 1'b0;
    else             checking <= 1'b1;
  end

  one_word_taken : assert property (@(posedge core_clk) disable iff (!checking)
                                    word_taken != 2'b11)
    else $error("tx_assembler: words of both channels taken in one cycle");

  store_channel_select : assert property (@(posedge core_clk) disable iff (!checking)
                                          commit == '0 || vc1_commit == (commit[1] != 3'b000))
    else $error("tx_assembler: descriptor store select disagrees with the commit");

  one_engine_reading : assert property (@(posedge core_clk) disable iff (!checking)
                                        read_enable != 2'b11)
    else $error("tx_assembler: both engines read their buffers in one cycle");
`endif

  // ==========================================================================
  // Output engines
  // ==========================================================================
  // Each engine takes the head of its own channel's stage-2 choice, so the
  // round robin only enables the load.
  // A VC1 transfer is never split, so its engine takes only the payload
  // fields of the piece.
  piece_t [1:0] grant_piece;

  always_comb begin
    grant_piece[0]              = head_piece[channel_kind[0]];
    grant_piece[1]              = '0;
    grant_piece[1].kind         = head_piece[3 + channel_kind[1]].kind;
    grant_piece[1].payload_dw   = head_piece[3 + channel_kind[1]].payload_dw;
    grant_piece[1].payload_dws  = head_piece[3 + channel_kind[1]].payload_dws;
    grant_piece[1].release_ring = head_piece[3 + channel_kind[1]].release_ring;
    grant_piece[1].release_word = head_piece[3 + channel_kind[1]].release_word;
  end

  logic [1:0] sent;
  logic [1:0] corrected;
  logic [1:0] poisoned_word;
  logic [1:0][6:0] sent_dws;

  tx_engine #(
    .CHANNEL   (1'b0),
    .RING_LOG2 (VC0_RING_LOG2)
  ) u_engine_vc0 (
    .core_clk,
    .core_rst_n,
    .clear                (flush_start),
    .grant                (grant && !grant_channel),
    .grant_piece          (grant_piece[0]),
    .grant_entry          (store_entry),
    .place_busy           (place_busy[0]),
    .hold                 (store_failed),
    .read_enable          (read_enable[0]),
    .read_completion      (read_completion[0]),
    .read_word            (read_word_vc0),
    .read_hold            (read_enable[1]),
    .stream_first         (stream_first[0]),
    .fixed_data,
    .word_fix,
    .word_bad,
    .tl_valid             (tl_valid[0]),
    .tl_ready             (tl_ready[0]),
    .tl_start             (tl_start[0]),
    .tl_end               (tl_end[0]),
    .tl_data              (tl_data[0]),
    .crc_next,
    .release_valid        (release_valid[0]),
    .release_completion   (release_completion[0]),
    .release_word         (release_word[0]),
    .sent                 (sent[0]),
    .sent_dws             (sent_dws[0]),
    .corrected            (corrected[0]),
    .poisoned_word        (poisoned_word[0])
  );

  tx_engine #(
    .CHANNEL   (1'b1),
    .RING_LOG2 (VC1_RING_LOG2)
  ) u_engine_vc1 (
    .core_clk,
    .core_rst_n,
    .clear                (flush_start),
    .grant                (grant && grant_channel),
    .grant_piece          (grant_piece[1]),
    .grant_entry          (store_entry),
    .place_busy           (place_busy[1]),
    .hold                 (store_failed),
    .read_enable          (read_enable[1]),
    .read_completion      (read_completion[1]),
    .read_word            (read_word_vc1),
    .read_hold            (stream_first[0]),
    .stream_first         (stream_first[1]),
    .fixed_data,
    .word_fix,
    .word_bad,
    .tl_valid             (tl_valid[1]),
    .tl_ready             (tl_ready[1]),
    .tl_start             (tl_start[1]),
    .tl_end               (tl_end[1]),
    .tl_data              (tl_data[1]),
    .crc_next,
    .release_valid        (release_valid[1]),
    .release_completion   (release_completion[1]),
    .release_word         (release_word[1]),
    .sent                 (sent[1]),
    .sent_dws             (sent_dws[1]),
    .corrected            (corrected[1]),
    .poisoned_word        (poisoned_word[1])
  );

  // ==========================================================================
  // Flush walk and VC1 releases
  // ==========================================================================
  // Discards of the VC1 port and the flush walk queue their releases here.
  // A grant release takes the output first, and grants are never closer
  // than three cycles, so the queue drains between them.
  logic [2:0] release_fifo [4];
  logic [1:0] release_read;
  logic [1:0] release_write;
  logic [2:0] release_count;
  logic       release_push;
  logic [2:0] release_push_port;
  logic       release_pop;
  logic       walk_step;
  logic [2:0] walk_queue;
  logic       grant_release;

  assign walk_queue    = 3'(3 + walk);
  assign walk_step     = flushing && walk != WALK_DONE && !queue_empty[walk_queue] &&
                         head_loaded[walk_queue] && !discard_release && release_count < 3'd4;
  assign release_push  = discard_release || walk_step;
  assign release_push_port = discard_release ? discard_port : head_source[walk_queue];
  assign release_room  = release_count <= 3'd1;
  assign grant_release = grant && grant_channel;
  assign release_pop   = !grant_release && release_count != 3'd0;
  assign flush_end     = flushing && walk == WALK_DONE;

  always_comb begin
    queue_drain = '0;
    if (walk_step) queue_drain[walk_queue] = 1'b1;
  end

  always_ff @(posedge core_clk) begin
    if (release_push) release_fifo[release_write] <= release_push_port;
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      release_read     <= '0;
      release_write    <= '0;
      release_count    <= '0;
      vc1_release      <= 1'b0;
      vc1_release_port <= '0;
    end else begin
      if (release_push) release_write <= release_write + 1'b1;
      if (release_pop)  release_read  <= release_read + 1'b1;
      release_count    <= release_count + 3'(release_push) - 3'(release_pop);
      vc1_release      <= grant_release || release_pop;
      vc1_release_port <= grant_release ? head_source[3 + channel_kind[1]]
                                        : release_fifo[release_read];
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      flushing    <= 1'b0;
      walk        <= WALK_DONE;
      queue_clear <= 1'b0;
    end else begin
      queue_clear <= flush_end;
      if (flush_start) begin
        flushing <= 1'b1;
        walk     <= WALK_POSTED;
      end else if (flush_end) begin
        flushing <= 1'b0;
      end else if (flushing && walk != WALK_DONE && queue_empty[walk_queue]) begin
        walk <= walk_t'(walk + 1'b1);
      end
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================
  // Events are registered once before they are counted. The two engines
  // never finish a TLP in one cycle, because the link layer takes one word
  // at most per cycle, and never take a decoded payload word in one cycle,
  // because they never read in one cycle.
  logic [1:0] discard_event;
  logic [4:0] flushed_event;
  logic       walk_event;
  logic [1:0] sent_event;
  logic [1:0] corrected_event;
  logic       failed_event;
  logic       poisoned_event;
  logic [7:0] dws_event;
  logic [5:0] discard_count;

  assign discard_count = 6'(discard_event[0]) + 6'(discard_event[1]) + 6'(flushed_event) +
                         6'(walk_event);

  // The addition is clamped near the top, so a counter stops at FFFFh
  // without a select in front of its sixteen bits
  function automatic logic [15:0] saturate(logic [15:0] count, logic [5:0] add);
    logic [5:0] room;
    room = ~count[5:0];
    return count + 16'(&count[15:6] && add > room ? room : add);
  endfunction

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      discard_event   <= '0;
      flushed_event   <= '0;
      walk_event      <= 1'b0;
      sent_event      <= '0;
      corrected_event <= '0;
      failed_event    <= 1'b0;
      poisoned_event  <= 1'b0;
      dws_event       <= '0;
    end else begin
      discard_event   <= discard;
      flushed_event   <= flush_start ? queue_entries[0] + queue_entries[2] : 5'd0;
      walk_event      <= walk_step && walk != WALK_NONPOSTED;
      sent_event      <= sent;
      corrected_event <= {store_corrected, corrected != 2'b00};
      failed_event    <= taking && store_bad && !store_failed;
      poisoned_event  <= poisoned_word != 2'b00;
      dws_event       <= sent[0] ? 8'(sent_dws[0]) : sent[1] ? 8'(sent_dws[1]) : 8'd0;
    end
  end

  // The counters take the core reset synchronously, with their clear, so
  // that the clear costs no LUT in front of each bit. The core reset is held
  // over several core_clk edges, so they are reset before it is released.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || counters_clear) begin
      count_tlps_vc0      <= '0;
      count_tlps_vc1      <= '0;
      count_payload_dws   <= '0;
      count_ecc_corrected <= '0;
      count_ecc_poisoned  <= '0;
      count_discarded     <= '0;
      count_store_failed  <= '0;
    end else begin
      if (sent_event[0]) count_tlps_vc0 <= count_tlps_vc0 + 1'b1;
      if (sent_event[1]) count_tlps_vc1 <= count_tlps_vc1 + 1'b1;
      count_payload_dws   <= count_payload_dws + 32'(dws_event);
      count_ecc_corrected <= saturate(count_ecc_corrected, 6'(corrected_event[0]) +
                                                           6'(corrected_event[1]));
      count_ecc_poisoned  <= saturate(count_ecc_poisoned, 6'(poisoned_event));
      count_discarded     <= saturate(count_discarded, discard_count);
      if (failed_event && count_store_failed != 8'hFF) count_store_failed <= count_store_failed + 1'b1;
    end
  end

  // Card advertisement, judged once flow-control initialization has ended
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || counters_clear) vc1_credit_short <= 1'b0;
    else if (link_start && vc1_posted_short) vc1_credit_short <= 1'b1;
  end

endmodule
