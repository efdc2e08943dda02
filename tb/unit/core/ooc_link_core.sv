// ============================================================================
// ooc_link_core.sv : register harness for timing link_core alone
// ============================================================================

module ooc_link_core (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic serial_in,
  output logic serial_out
);

  // Every input of link_core comes from a register of one long shift chain,
  // and every output goes into one folded register, so no logic is trimmed
  // and every path is a register-to-register path in core_clk.
  localparam int INPUTS = 1 + 3 + 30 + 3 + 3 + 4 + 28 + 32 * 3 + 64 + 1 + 4 + 32 + 2 + 2 + 6 + 32 + 30;

  logic [INPUTS-1:0] chain;

  always_ff @(posedge core_clk) chain <= {chain[INPUTS-2:0], serial_in};

  logic              tx_valid;
  logic [29:0]       tx_column;
  logic [2:0]        rx_ready;
  logic [1:0]        gear_mode;
  logic              reg_ack;
  logic [31:0]       reg_rdata;
  logic              link_up;
  logic [3:0]        ltssm_state;
  logic              lk_tx_ready;
  logic              lk_rx_valid;
  logic [26:0]       lk_rx_column;
  logic [2:0]        lk_rx_error;
  logic              lk_link_up;
  logic              lk_link_reset;
  logic              lk_recovery;
  logic              lk_tx_set_due;

  link_core #(.ROOT(1'b1), .LINK_NUMBER(8'd3)) u_core (
    .core_clk,
    .core_rst_n,
    .tx_valid,
    .tx_column,
    .tx_ready         (chain[0]),
    .rx_valid         (chain[3:1]),
    .rx_symbol        (chain[33:4]),
    .rx_blind         (chain[36:34]),
    .rx_ready,
    .gear_mode,
    .clock_alive      (chain[37]),
    .scan_done        (chain[38]),
    .scan_fail        (chain[39]),
    .wrap_wanted      (chain[43:40]),
    .pair_tap         (chain[71:44]),
    .pair_eye_width   (chain[103:72]),
    .pair_wraps_up    (chain[135:104]),
    .pair_wraps_down  (chain[167:136]),
    .pair_probe_moves (chain[231:168]),
    .eye_map_valid    (chain[232]),
    .eye_map_index    (chain[236:233]),
    .eye_map_word     (chain[268:237]),
    .present          (chain[269]),
    .gear_reset       (chain[270]),
    .reg_sel          (chain[271]),
    .reg_write        (chain[272]),
    .reg_addr         (chain[278:273]),
    .reg_wdata        (chain[310:279]),
    .reg_ack,
    .reg_rdata,
    .lk_tx_valid        (chain[311]),
    .lk_tx_column       (chain[338:312]),
    .lk_tx_ready,
    .lk_tx_pending      (chain[339]),
    .lk_tx_set_due,
    .lk_rx_valid,
    .lk_rx_column,
    .lk_rx_error,
    .lk_link_up,
    .lk_link_reset,
    .lk_recovery,
    .lk_retrain_request (chain[340]),
    .link_up,
    .ltssm_state
  );

  always_ff @(posedge core_clk) begin
    serial_out <= ^{tx_valid, tx_column, rx_ready, gear_mode, reg_ack, reg_rdata, link_up,
                    ltssm_state, lk_tx_ready, lk_rx_valid, lk_rx_column, lk_rx_error,
                    lk_link_up, lk_link_reset, lk_recovery, lk_tx_set_due};
  end

endmodule
