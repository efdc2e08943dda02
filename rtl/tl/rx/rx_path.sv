// ============================================================================
// rx_path.sv : receive queues, VC1 places and credit return
// ============================================================================

module rx_path
  import rx_pkg::*;
#(
  parameter logic [2:0] PORT = 3'd0
) (
  input  logic                   core_clk,
  input  logic                   reset,
  input  logic                   lk_link_reset,

  input  logic                   body_valid,
  input  logic [31:0]            body_word,
  input  logic                   body_space,
  input  logic                   verdict_valid,
  input  logic                   verdict_accept,

  // Crossbar input ports, [v] per channel
  output logic [1:0]             xb_valid,
  input  logic [1:0][2:0]        xb_ready,
  output logic [1:0]             xb_sop,
  output logic [1:0]             xb_eop,
  output logic [1:0][1:0]        xb_kind,
  output logic [1:0][145:0]      xb_desc,
  output logic [1:0][31:0]       xb_data,
  input  logic                   vc1_release,

  output logic [1:0][2:0]        rx_finite,
  output logic [1:0][2:0][7:0]   rx_limit_header,
  output logic [1:0][2:0][11:0]  rx_limit_data,
  output logic [1:0][2:0]        rx_limit_moved,
  input  logic [2:0]             tx_limit_type,
  output logic [7:0]             rx_chosen_header,
  output logic [11:0]            rx_chosen_data,
  output logic                   rx_chosen_free,

  output logic                   accepted,
  output logic                   ecrc_error,
  output logic                   malformed,
  output logic                   overflow,
  output logic                   vc1_dropped,
  output logic                   vc1_unsupported,
  output logic                   ecc_corrected,
  output logic                   ecc_uncorrectable,
  output logic                   release_unexpected
);

  // ==========================================================================
  // Ingress
  // ==========================================================================
  logic [2:0][4:0]  header_slot;
  logic [2:0]       header_room;
  logic [1:0][9:0]  data_start;
  logic [1:0][10:0] data_free;
  logic             write_valid;
  logic [10:0]      write_address;
  logic [63:0]      write_data;
  logic             commit_valid;
  logic [1:0]       commit_kind;
  logic [6:0]       commit_beats;
  logic             vc1_posted_free;
  logic             vc1_unsupported_free;
  logic             vc1_store;
  logic             vc1_store_posted;
  logic [3:0][31:0] vc1_header;
  logic [31:0]      vc1_payload;
  logic             drop_return;
  logic             drop_vc;
  logic [1:0]       drop_kind;
  logic [8:0]       drop_data;

  rx_ingress u_ingress (
    .core_clk            (core_clk),
    .reset               (reset),
    .lk_link_reset       (lk_link_reset),
    .body_valid          (body_valid),
    .body_word           (body_word),
    .body_space          (body_space),
    .verdict_valid       (verdict_valid),
    .verdict_accept      (verdict_accept),
    .header_slot         (header_slot),
    .header_room         (header_room),
    .data_start          (data_start),
    .data_free           (data_free),
    .write_valid         (write_valid),
    .write_address       (write_address),
    .write_data          (write_data),
    .commit_valid        (commit_valid),
    .commit_kind         (commit_kind),
    .commit_beats        (commit_beats),
    .vc1_posted_free     (vc1_posted_free),
    .vc1_unsupported_free(vc1_unsupported_free),
    .vc1_store           (vc1_store),
    .vc1_store_posted    (vc1_store_posted),
    .vc1_header          (vc1_header),
    .vc1_payload         (vc1_payload),
    .drop_return         (drop_return),
    .drop_vc             (drop_vc),
    .drop_kind           (drop_kind),
    .drop_data           (drop_data),
    .accepted            (accepted),
    .ecrc_error          (ecrc_error),
    .malformed           (malformed),
    .overflow            (overflow),
    .vc1_dropped         (vc1_dropped),
    .vc1_unsupported     (vc1_unsupported)
  );

  // ==========================================================================
  // VC0 queues
  // ==========================================================================
  logic       queue_return;
  logic [1:0] queue_kind;
  logic [4:0] queue_data;

  rx_queue #(.PORT(PORT)) u_queue (
    .core_clk         (core_clk),
    .reset            (reset),
    .lk_link_reset    (lk_link_reset),
    .write_valid      (write_valid),
    .write_address    (write_address),
    .write_data       (write_data),
    .commit_valid     (commit_valid),
    .commit_kind      (commit_kind),
    .commit_beats     (commit_beats),
    .header_slot      (header_slot),
    .header_room      (header_room),
    .data_start       (data_start),
    .data_free        (data_free),
    .xb_valid         (xb_valid[0]),
    .xb_ready         (xb_ready[0]),
    .xb_sop           (xb_sop[0]),
    .xb_eop           (xb_eop[0]),
    .xb_kind          (xb_kind[0]),
    .xb_desc          (xb_desc[0]),
    .xb_data          (xb_data[0]),
    .release_valid    (queue_return),
    .release_kind     (queue_kind),
    .release_data     (queue_data),
    .ecc_corrected    (ecc_corrected),
    .ecc_uncorrectable(ecc_uncorrectable)
  );

  // ==========================================================================
  // VC1 places
  // ==========================================================================
  logic vc1_posted_return;
  logic vc1_request_return;

  rx_vc1 #(.PORT(PORT)) u_vc1 (
    .core_clk          (core_clk),
    .reset             (reset),
    .lk_link_reset     (lk_link_reset),
    .store             (vc1_store),
    .store_posted      (vc1_store_posted),
    .store_header      (vc1_header),
    .store_payload     (vc1_payload),
    .posted_free       (vc1_posted_free),
    .unsupported_free  (vc1_unsupported_free),
    .xb_valid          (xb_valid[1]),
    .xb_ready          (xb_ready[1]),
    .xb_sop            (xb_sop[1]),
    .xb_eop            (xb_eop[1]),
    .xb_kind           (xb_kind[1]),
    .xb_desc           (xb_desc[1]),
    .xb_data           (xb_data[1]),
    .vc1_release       (vc1_release),
    .return_posted     (vc1_posted_return),
    .return_request    (vc1_request_return),
    .release_unexpected(release_unexpected)
  );

  // ==========================================================================
  // Credit limits
  // ==========================================================================
  rx_credits u_credits (
    .core_clk          (core_clk),
    .reset             (reset),
    .lk_link_reset     (lk_link_reset),
    .queue_return      (queue_return),
    .queue_kind        (queue_kind),
    .queue_data        (queue_data),
    .drop_return       (drop_return),
    .drop_vc           (drop_vc),
    .drop_kind         (drop_kind),
    .drop_data         (drop_data),
    .vc1_posted_return (vc1_posted_return),
    .vc1_request_return(vc1_request_return),
    .rx_finite         (rx_finite),
    .rx_limit_header   (rx_limit_header),
    .rx_limit_data     (rx_limit_data),
    .rx_limit_moved    (rx_limit_moved),
    .tx_limit_type     (tx_limit_type),
    .rx_chosen_header  (rx_chosen_header),
    .rx_chosen_data    (rx_chosen_data),
    .rx_chosen_free    (rx_chosen_free)
  );

endmodule
