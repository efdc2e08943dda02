// ============================================================================
// link_layer.sv : data link layer of one slot link
// ============================================================================

module link_layer #(
  parameter logic [2:0] PORT          = 3'd0,
  parameter int         CYCLES_PER_US = 72
) (
  input  logic                  core_clk,
  input  logic                  core_rst_n,

  // Lane unit
  output logic                  lk_tx_valid,
  output logic [26:0]           lk_tx_column,
  input  logic                  lk_tx_ready,
  output logic                  lk_tx_pending,
  input  logic                  lk_tx_set_due,
  input  logic                  lk_rx_valid,
  input  logic [26:0]           lk_rx_column,
  input  logic [2:0]            lk_rx_error,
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

  // Crossbar input ports, one per channel
  output logic [1:0]            xb_valid,
  input  logic [1:0][2:0]       xb_ready,
  output logic [1:0]            xb_sop,
  output logic [1:0]            xb_eop,
  output logic [1:0][1:0]       xb_kind,
  output logic [1:0][145:0]     xb_desc,
  output logic [1:0][31:0]      xb_data,
  input  logic                  vc1_release,

  // Counters and events
  input  logic                  count_clear,
  input  logic [3:0]            count_select,
  output logic [15:0]           count_value,
  output logic                  ev_tlp_sent,
  output logic                  ev_tlp_nullified,
  output logic [1:0]            ev_replay,
  output logic                  ev_nak_received,
  output logic                  ev_nak_sent,
  output logic                  ev_ecc_corrected,
  output logic                  ev_ecc_poisoned,
  output logic                  ev_lcrc_error
);

  // Receive half to transmit half
  logic [1:0][11:0]      rx_ack_seq;
  logic [1:0]            rx_ack_now;
  logic [1:0]            rx_nak_request;
  logic                  rx_tlp_good;
  logic                  rx_tlp_space;
  logic [12:0]           rx_tlp_bytes;
  logic                  rx_fc_valid;
  logic                  rx_fc_init;
  logic                  rx_fc_second;
  logic                  rx_fc_vc;
  logic [1:0]            rx_fc_kind;
  logic [7:0]            rx_fc_header;
  logic [11:0]           rx_fc_data;
  logic                  rx_acknak_valid;
  logic                  rx_acknak_nak;
  logic                  rx_acknak_space;
  logic [11:0]           rx_acknak_seq;
  logic [1:0][2:0]       rx_finite;
  logic [1:0][2:0]       rx_limit_moved;
  logic [7:0]            rx_chosen_header;
  logic [11:0]           rx_chosen_data;
  logic                  rx_chosen_free;

  // Transmit half to receive half
  logic                  tx_fc_active;
  logic [2:0]            tx_limit_type;

  ll_tx #(
    .CYCLES_PER_US (CYCLES_PER_US)
  ) u_tx (
    .core_clk,
    .core_rst_n,
    .lk_tx_valid,
    .lk_tx_column,
    .lk_tx_ready,
    .lk_tx_pending,
    .lk_tx_set_due,
    .lk_link_up,
    .lk_link_reset,
    .lk_recovery,
    .lk_retrain_request,
    .tl_room,
    .tl_grant,
    .tl_valid,
    .tl_ready,
    .tl_start,
    .tl_end,
    .tl_data,
    .link_up,
    .fc_valid,
    .fc_init,
    .fc_vc,
    .fc_kind,
    .fc_header,
    .fc_data,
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
    .rx_acknak_valid,
    .rx_acknak_nak,
    .rx_acknak_space,
    .rx_acknak_seq,
    .rx_finite,
    .tx_limit_type,
    .rx_chosen_header,
    .rx_chosen_data,
    .rx_chosen_free,
    .rx_limit_moved,
    .tx_fc_active,
    .ev_tlp_sent,
    .ev_tlp_nullified,
    .ev_replay,
    .ev_nak_received,
    .ev_nak_sent,
    .ev_ecc_corrected,
    .ev_ecc_poisoned
  );

  // The receive half's full limits are for its testbench
  /* verilator lint_off PINCONNECTEMPTY */
  ll_rx #(
    .PORT (PORT)
  ) u_rx (
    .core_clk,
    .core_rst_n,
    .lk_rx_valid,
    .lk_rx_column,
    .lk_rx_error,
    .lk_link_up,
    .lk_link_reset,
    .lk_recovery,
    .tx_fc_active,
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
    .rx_acknak_valid,
    .rx_acknak_nak,
    .rx_acknak_space,
    .rx_acknak_seq,
    .rx_finite,
    .rx_limit_header   (),
    .rx_limit_data     (),
    .rx_limit_moved,
    .tx_limit_type,
    .rx_chosen_header,
    .rx_chosen_data,
    .rx_chosen_free,
    .xb_valid,
    .xb_ready,
    .xb_sop,
    .xb_eop,
    .xb_kind,
    .xb_desc,
    .xb_data,
    .vc1_release,
    .count_clear,
    .count_select,
    .count_value,
    .lcrc_error        (ev_lcrc_error)
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
