// ============================================================================
// ll_tx.sv : link-layer transmit side
// ============================================================================

module ll_tx #(
  parameter int CYCLES_PER_US  = 72,
  parameter int REPLAY_VC0_US  = 40,
  parameter int REPLAY_VC1_US  = 12,
  parameter int QUIET_US        = 10,
  parameter int REFRESH_TICK_US = 16,
  parameter int REFRESH_TICKS   = 7,
  parameter int INIT_GAP_US     = 2,
  parameter bit VC1_BLOCK_RAM  = 1'b1
) (
  input  logic                  core_clk,
  input  logic                  core_rst_n,

  // Lane unit
  output logic                  lk_tx_valid,
  output logic [26:0]           lk_tx_column,
  input  logic                  lk_tx_ready,
  output logic                  lk_tx_pending,
  input  logic                  lk_tx_set_due,
  input  logic                  lk_link_up,
  input  logic                  lk_link_reset,
  input  logic                  lk_recovery,
  output logic                  lk_retrain_request,

  // Transmit assembler
  output logic [1:0]            tl_room,
  input  logic [1:0]            tl_grant,
  input  logic [1:0]            tl_valid,
  output logic [1:0]            tl_ready,
  input  logic [1:0]            tl_start,
  input  logic [1:0]            tl_end,
  input  logic [1:0][31:0]      tl_data,
  output logic                  link_up,
  output logic                  fc_valid,
  output logic                  fc_init,
  output logic                  fc_vc,
  output logic [1:0]            fc_kind,
  output logic [7:0]            fc_header,
  output logic [11:0]           fc_data,

  // Receive side
  input  logic [1:0][11:0]      rx_ack_seq,
  input  logic [1:0]            rx_ack_now,
  input  logic [1:0]            rx_nak_request,
  input  logic                  rx_tlp_good,
  input  logic                  rx_tlp_space,
  input  logic [12:0]           rx_tlp_bytes,
  input  logic                  rx_fc_valid,
  input  logic                  rx_fc_init,
  input  logic                  rx_fc_second,
  input  logic                  rx_fc_vc,
  input  logic [1:0]            rx_fc_kind,
  input  logic [7:0]            rx_fc_header,
  input  logic [11:0]           rx_fc_data,
  input  logic                  rx_acknak_valid,
  input  logic                  rx_acknak_nak,
  input  logic                  rx_acknak_space,
  input  logic [11:0]           rx_acknak_seq,
  input  logic [1:0][2:0]       rx_finite,
  output logic [2:0]            tx_limit_type,
  input  logic [7:0]            rx_chosen_header,
  input  logic [11:0]           rx_chosen_data,
  input  logic                  rx_chosen_free,
  input  logic [1:0][2:0]       rx_limit_moved,
  output logic                  tx_fc_active,

  // Events, one cycle each
  output logic                  ev_tlp_sent,
  output logic                  ev_tlp_nullified,
  output logic [1:0]            ev_replay,
  output logic                  ev_nak_received,
  output logic                  ev_nak_sent,
  output logic                  ev_ecc_corrected,
  output logic                  ev_ecc_poisoned
);

  logic in_reset;
  logic flush;
  logic dl_up;

  // The core reset and the link reset clear the link layer as one
  // synchronous flush, so that no LUT sits in front of a flip-flop for
  // either. The flush follows core_rst_n asynchronously and lasts to the
  // first edge after its release.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) in_reset <= 1'b1;
    else             in_reset <= 1'b0;
  end

  assign flush    = in_reset || lk_link_reset;
  assign link_up  = dl_up;

  // ==========================================================================
  // Microsecond tick
  // ==========================================================================
  // The replay timers, the InitFC gap and the UpdateFC refresh count it
  localparam int TICK_BITS = $clog2(CYCLES_PER_US);

  logic [TICK_BITS-1:0] tick_count;
  logic                 us_tick;

  assign us_tick = tick_count == TICK_BITS'(CYCLES_PER_US - 1);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) tick_count <= '0;
    else             tick_count <= us_tick ? '0 : tick_count + TICK_BITS'(1);
  end

  // ==========================================================================
  // Replay buffers
  // ==========================================================================
  logic [1:0][11:0] next_seq;
  logic [1:0]       write_start;
  logic [1:0]       write_valid;
  logic [31:0]      write_data;
  logic             write_last;
  logic [1:0]       store_start;
  logic [1:0]       store_valid;
  logic [31:0]      store_data;
  logic             store_last;
  logic [1:0]       replay_pending;
  logic [1:0]       replay_ready;
  logic [1:0][11:0] replay_seq;
  logic [1:0]       replay_start;
  logic             read_valid;
  logic [31:0]      read_data;
  logic             read_last;
  logic             read_error;
  logic             read_ready;
  logic             vc1_word_valid;
  logic [31:0]      vc1_word_data;
  logic             vc1_word_first;
  logic             vc1_word_last;
  logic [1:0]       retrain;
  logic [1:0]       corrected;
  logic [1:0]       poisoned;

  /* verilator lint_off PINCONNECTEMPTY */
  // VC0: 8 KB in block RAM as 1024 SECDED words, 128 TLPs in the window
  ll_tx_replay #(
    .ECC        (1'b1),
    .BLOCK_RAM  (1'b1),
    .WORD_BITS  (10),
    .ENTRY_BITS (7),
    .MAX_WORDS  (35),
    .TIMEOUT_US (REPLAY_VC0_US)
  ) u_replay0 (
    .core_clk,
    .flush,
    .link_active     (lk_link_up),
    .enable          (dl_up),
    .us_tick,
    .grant           (tl_grant[0]),
    .room            (tl_room[0]),
    .next_seq        (next_seq[0]),
    .write_start     (store_start[0]),
    .write_valid     (store_valid[0]),
    .write_data      (store_data),
    .write_last      (store_last),
    .acknak_valid    (rx_acknak_valid && !rx_acknak_space),
    .acknak_nak      (rx_acknak_nak),
    .acknak_seq      (rx_acknak_seq),
    .replay_pending  (replay_pending[0]),
    .replay_ready    (replay_ready[0]),
    .replay_seq      (replay_seq[0]),
    .replay_start    (replay_start[0]),
    .read_valid,
    .read_data,
    .read_last,
    .read_error,
    .read_ready,
    .guest_start     (replay_start[1]),
    .guest_valid     (vc1_word_valid),
    .guest_data      (vc1_word_data),
    .guest_first     (vc1_word_first),
    .guest_last      (vc1_word_last),
    .word_valid      (),
    .word_data       (),
    .word_first      (),
    .word_last       (),
    .retrain_request (retrain[0]),
    .replay_started  (ev_replay[0]),
    .ecc_corrected   (corrected[0]),
    .ecc_poisoned    (poisoned[0])
  );

  // VC1: 32 TLPs of at most six words in one EBR, a slot of eight each. Its
  // replayed words go through the VC0 read FIFO.
  ll_tx_replay #(
    .ECC        (1'b0),
    .BLOCK_RAM  (VC1_BLOCK_RAM),
    .WORD_BITS  (8),
    .ENTRY_BITS (5),
    .MAX_WORDS  (6),
    .TIMEOUT_US (REPLAY_VC1_US)
  ) u_replay1 (
    .core_clk,
    .flush,
    .link_active     (lk_link_up),
    .enable          (dl_up),
    .us_tick,
    .grant           (tl_grant[1]),
    .room            (tl_room[1]),
    .next_seq        (next_seq[1]),
    .write_start     (store_start[1]),
    .write_valid     (store_valid[1]),
    .write_data      (store_data),
    .write_last      (store_last),
    .acknak_valid    (rx_acknak_valid && rx_acknak_space),
    .acknak_nak      (rx_acknak_nak),
    .acknak_seq      (rx_acknak_seq),
    .replay_pending  (replay_pending[1]),
    .replay_ready    (replay_ready[1]),
    .replay_seq      (replay_seq[1]),
    .replay_start    (replay_start[1]),
    .read_valid      (),
    .read_data       (),
    .read_last       (),
    .read_error      (),
    .read_ready      (1'b0),
    .guest_start     (1'b0),
    .guest_valid     (1'b0),
    .guest_data      (32'h0),
    .guest_first     (1'b0),
    .guest_last      (1'b0),
    .word_valid      (vc1_word_valid),
    .word_data       (vc1_word_data),
    .word_first      (vc1_word_first),
    .word_last       (vc1_word_last),
    .retrain_request (retrain[1]),
    .replay_started  (ev_replay[1]),
    .ecc_corrected   (corrected[1]),
    .ecc_poisoned    (poisoned[1])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ==========================================================================
  // DLLP schedule
  // ==========================================================================
  logic        dllp_valid;
  logic [47:0] dllp_bytes;
  logic        dllp_take;

  ll_tx_dllp #(
    .QUIET_US        (QUIET_US),
    .REFRESH_TICK_US (REFRESH_TICK_US),
    .REFRESH_TICKS   (REFRESH_TICKS),
    .INIT_GAP_US     (INIT_GAP_US)
  ) u_dllp (
    .core_clk,
    .flush,
    .link_up         (lk_link_up),
    .us_tick,
    .rx_ack_seq,
    .rx_ack_now,
    .rx_nak_request,
    .rx_tlp_good,
    .rx_tlp_space,
    .rx_tlp_bytes,
    .rx_fc_valid,
    .rx_fc_init,
    .rx_fc_second,
    .rx_fc_vc,
    .rx_fc_kind,
    .rx_fc_header,
    .rx_fc_data,
    .rx_finite,
    .tx_limit_type,
    .rx_chosen_header,
    .rx_chosen_data,
    .rx_chosen_free,
    .rx_limit_moved,
    .dllp_valid,
    .dllp_bytes,
    .dllp_take,
    .fc_active       (tx_fc_active),
    .dl_up,
    .fc_valid,
    .fc_init,
    .fc_vc,
    .fc_kind,
    .fc_header,
    .fc_data,
    .nak_sent        (ev_nak_sent)
  );

  // ==========================================================================
  // Framing
  // ==========================================================================
  ll_tx_framer u_framer (
    .core_clk,
    .flush,
    .link_up           (lk_link_up),
    .recovery          (lk_recovery),
    .dl_up,
    .vc1_grant         (tl_grant[1]),
    .tl_valid,
    .tl_start,
    .tl_end,
    .tl_data,
    .tl_ready,
    .next_seq,
    .write_start,
    .write_valid,
    .write_data,
    .write_last,
    .replay_pending,
    .replay_ready,
    .replay_seq,
    .replay_start,
    .read_valid,
    .read_data,
    .read_last,
    .read_error,
    .read_ready,
    .dllp_valid,
    .dllp_bytes,
    .dllp_take,
    .lk_tx_valid,
    .lk_tx_column,
    .lk_tx_ready,
    .lk_tx_pending,
    .lk_tx_set_due,
    .tlp_sent          (ev_tlp_sent),
    .tlp_nullified     (ev_tlp_nullified)
  );

  // ==========================================================================
  // Replay store, one cycle behind the framer
  // ==========================================================================
  // The register keeps the framer's take decision off the RAM write enables.
  always_ff @(posedge core_clk) begin
    if (flush) begin
      store_start <= '0;
      store_valid <= '0;
    end else begin
      store_start <= write_start;
      store_valid <= write_valid;
      store_last  <= write_last;
    end
  end

  // The data is zero between stored beats, which the replay RAM takes as
  // the pad of an odd final beat. It is a synchronous clear, so it costs
  // no LUT.
  always_ff @(posedge core_clk) begin
    store_data <= |write_valid ? write_data : '0;
  end

  // ==========================================================================
  // Events
  // ==========================================================================
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lk_retrain_request <= 1'b0;
      ev_nak_received    <= 1'b0;
      ev_ecc_corrected   <= 1'b0;
      ev_ecc_poisoned    <= 1'b0;
    end else begin
      lk_retrain_request <= |retrain;
      ev_nak_received    <= rx_acknak_valid && rx_acknak_nak;
      ev_ecc_corrected   <= |corrected;
      ev_ecc_poisoned    <= |poisoned;
    end
  end

endmodule
