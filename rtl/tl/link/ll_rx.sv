// ============================================================================
// ll_rx.sv : receive half of the link layer
// ============================================================================

module ll_rx #(
  parameter logic [2:0] PORT = 3'd0
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  // Link data port
  input  logic                   lk_rx_valid,
  input  logic [26:0]            lk_rx_column,
  input  logic [2:0]             lk_rx_error,
  input  logic                   lk_link_up,
  input  logic                   lk_link_reset,
  input  logic                   lk_recovery,

  // To the transmit half
  input  logic                   tx_fc_active,
  output logic [1:0][11:0]       rx_ack_seq,
  output logic [1:0]             rx_ack_now,
  output logic [1:0]             rx_nak_request,
  output logic                   rx_tlp_good,
  output logic                   rx_tlp_space,
  output logic [12:0]            rx_tlp_bytes,
  output logic                   rx_fc_valid,
  output logic                   rx_fc_init,
  output logic                   rx_fc_second,
  output logic                   rx_fc_vc,
  output logic [1:0]             rx_fc_kind,
  output logic [7:0]             rx_fc_header,
  output logic [11:0]            rx_fc_data,
  output logic                   rx_acknak_valid,
  output logic                   rx_acknak_nak,
  output logic                   rx_acknak_space,
  output logic [11:0]            rx_acknak_seq,
  output logic [1:0][2:0]        rx_finite,
  output logic [1:0][2:0][7:0]   rx_limit_header,
  output logic [1:0][2:0][11:0]  rx_limit_data,
  output logic [1:0][2:0]        rx_limit_moved,
  input  logic [2:0]             tx_limit_type,
  output logic [7:0]             rx_chosen_header,
  output logic [11:0]            rx_chosen_data,
  output logic                   rx_chosen_free,

  // Crossbar input ports, [v] per channel
  output logic [1:0]             xb_valid,
  input  logic [1:0][2:0]        xb_ready,
  output logic [1:0]             xb_sop,
  output logic [1:0]             xb_eop,
  output logic [1:0][1:0]        xb_kind,
  output logic [1:0][145:0]      xb_desc,
  output logic [1:0][31:0]       xb_data,
  input  logic                   vc1_release,

  input  logic                   count_clear,
  input  logic [3:0]             count_select,
  output logic [15:0]            count_value,
  output logic                   lcrc_error
);

  // The core reset clears the receive half synchronously, like the link
  // reset, so the flip-flops take both on their own reset input and no LUT
  // sits in front of them for either. It follows core_rst_n asynchronously
  // and lasts to the first edge after its release.
  logic reset;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) reset <= 1'b1;
    else             reset <= 1'b0;
  end

  // ==========================================================================
  // Framing and LCRC
  // ==========================================================================
  logic        body_valid;
  logic [31:0] body_word;
  logic        body_space;
  logic        tlp_end;
  logic        tlp_frame_ok;
  logic        tlp_lcrc_ok;
  logic        tlp_nullified;
  logic        tlp_space;
  logic [11:0] tlp_sequence;
  logic [12:0] tlp_symbols;
  logic        dllp_valid;
  logic        dllp_frame_ok;
  logic [47:0] dllp_bytes;
  logic        framing_error;

  ll_rx_frame u_frame (
    .core_clk     (core_clk),
    .reset        (reset),
    .lk_rx_valid  (lk_rx_valid),
    .lk_rx_column (lk_rx_column),
    .lk_rx_error  (lk_rx_error),
    .lk_link_up   (lk_link_up),
    .lk_link_reset(lk_link_reset),
    .lk_recovery  (lk_recovery),
    .body_valid   (body_valid),
    .body_word    (body_word),
    .body_space   (body_space),
    .tlp_end      (tlp_end),
    .tlp_frame_ok (tlp_frame_ok),
    .tlp_lcrc_ok  (tlp_lcrc_ok),
    .tlp_nullified(tlp_nullified),
    .tlp_space    (tlp_space),
    .tlp_sequence (tlp_sequence),
    .tlp_symbols  (tlp_symbols),
    .dllp_valid   (dllp_valid),
    .dllp_frame_ok(dllp_frame_ok),
    .dllp_bytes   (dllp_bytes),
    .framing_error(framing_error)
  );

  // ==========================================================================
  // DLLPs
  // ==========================================================================
  logic dllp_error;
  logic dllp_unknown;

  ll_rx_dllp u_dllp (
    .core_clk       (core_clk),
    .reset          (reset),
    .lk_link_reset  (lk_link_reset),
    .dllp_valid     (dllp_valid),
    .dllp_frame_ok  (dllp_frame_ok),
    .dllp_bytes     (dllp_bytes),
    .rx_fc_valid    (rx_fc_valid),
    .rx_fc_init     (rx_fc_init),
    .rx_fc_second   (rx_fc_second),
    .rx_fc_vc       (rx_fc_vc),
    .rx_fc_kind     (rx_fc_kind),
    .rx_fc_header   (rx_fc_header),
    .rx_fc_data     (rx_fc_data),
    .rx_acknak_valid(rx_acknak_valid),
    .rx_acknak_nak  (rx_acknak_nak),
    .rx_acknak_space(rx_acknak_space),
    .rx_acknak_seq  (rx_acknak_seq),
    .dllp_error     (dllp_error),
    .dllp_unknown   (dllp_unknown)
  );

  // ==========================================================================
  // Sequence check, Ack and Nak
  // ==========================================================================
  logic verdict_valid;
  logic verdict_accept;
  logic bad_tlp;
  logic duplicate;
  logic sequence_gap;
  logic nullified;

  ll_rx_seq u_seq (
    .core_clk      (core_clk),
    .reset         (reset),
    .lk_link_reset (lk_link_reset),
    .tx_fc_active  (tx_fc_active),
    .tlp_end       (tlp_end),
    .tlp_frame_ok  (tlp_frame_ok),
    .tlp_lcrc_ok   (tlp_lcrc_ok),
    .tlp_nullified (tlp_nullified),
    .tlp_space     (tlp_space),
    .tlp_sequence  (tlp_sequence),
    .tlp_symbols   (tlp_symbols),
    .verdict_valid (verdict_valid),
    .verdict_accept(verdict_accept),
    .rx_ack_seq    (rx_ack_seq),
    .rx_ack_now    (rx_ack_now),
    .rx_nak_request(rx_nak_request),
    .rx_tlp_good   (rx_tlp_good),
    .rx_tlp_space  (rx_tlp_space),
    .rx_tlp_bytes  (rx_tlp_bytes),
    .bad_tlp       (bad_tlp),
    .duplicate     (duplicate),
    .sequence_gap  (sequence_gap),
    .nullified     (nullified)
  );

  // ==========================================================================
  // Receive queues and credits
  // ==========================================================================
  logic accepted;
  logic ecrc_error;
  logic malformed;
  logic overflow;
  logic vc1_dropped;
  logic vc1_unsupported;
  logic ecc_corrected;
  logic ecc_uncorrectable;
  logic release_unexpected;

  rx_path #(.PORT(PORT)) u_path (
    .core_clk          (core_clk),
    .reset             (reset),
    .lk_link_reset     (lk_link_reset),
    .body_valid        (body_valid),
    .body_word         (body_word),
    .body_space        (body_space),
    .verdict_valid     (verdict_valid),
    .verdict_accept    (verdict_accept),
    .xb_valid          (xb_valid),
    .xb_ready          (xb_ready),
    .xb_sop            (xb_sop),
    .xb_eop            (xb_eop),
    .xb_kind           (xb_kind),
    .xb_desc           (xb_desc),
    .xb_data           (xb_data),
    .vc1_release       (vc1_release),
    .rx_finite         (rx_finite),
    .rx_limit_header   (rx_limit_header),
    .rx_limit_data     (rx_limit_data),
    .rx_limit_moved    (rx_limit_moved),
    .tx_limit_type     (tx_limit_type),
    .rx_chosen_header  (rx_chosen_header),
    .rx_chosen_data    (rx_chosen_data),
    .rx_chosen_free    (rx_chosen_free),
    .accepted          (accepted),
    .ecrc_error        (ecrc_error),
    .malformed         (malformed),
    .overflow          (overflow),
    .vc1_dropped       (vc1_dropped),
    .vc1_unsupported   (vc1_unsupported),
    .ecc_corrected     (ecc_corrected),
    .ecc_uncorrectable (ecc_uncorrectable),
    .release_unexpected(release_unexpected)
  );

  // ==========================================================================
  // Counters
  // ==========================================================================
  // A TLP with intact framing and a bad LCRC, for the link statistics
  always_ff @(posedge core_clk) begin
    if (reset) lcrc_error <= 1'b0;
    else       lcrc_error <= tlp_end && tx_fc_active && !lk_link_reset && !tlp_nullified
                             && tlp_frame_ok && !tlp_lcrc_ok;
  end

`ifndef SYNTHESIS
  always @(posedge core_clk) begin
    if (!reset && lcrc_error) begin
      assert (bad_tlp) else $error("ll_rx: LCRC error without a bad TLP count");
    end
  end
`endif

  rx_counters #(.COUNT(16)) u_counters (
    .core_clk   (core_clk),
    .reset      (reset),
    .clear      (count_clear),
    .event_pulse({release_unexpected, ecc_uncorrectable, ecc_corrected, framing_error,
                  dllp_unknown, dllp_error, vc1_unsupported, vc1_dropped, overflow, malformed,
                  ecrc_error, nullified, sequence_gap, duplicate, bad_tlp, accepted}),
    .read_select(count_select),
    .read_value (count_value)
  );

endmodule
