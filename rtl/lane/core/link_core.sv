// ============================================================================
// link_core.sv : lane coding, deskew, training and checkers of one link
// ============================================================================

module link_core
  import lane_pkg::*;
#(
  parameter bit         ROOT        = 1'b1,
  parameter logic [7:0] LINK_NUMBER = 8'd0,
  parameter bit         BRINGUP     = 1'b0
) (
  input  logic                  core_clk,
  input  logic                  core_rst_n,

  // lane_gear, core side
  output logic                  tx_valid,
  output logic [29:0]           tx_column,
  input  logic                  tx_ready,
  input  logic [2:0]            rx_valid,
  input  logic [29:0]           rx_symbol,
  input  logic [2:0]            rx_blind,
  output logic [2:0]            rx_ready,
  output logic [1:0]            gear_mode,
  input  logic                  clock_alive,
  input  logic                  scan_done,
  input  logic                  scan_fail,
  input  logic [3:0]            wrap_wanted,
  input  logic [3:0][6:0]       pair_tap,
  input  logic [3:0][7:0]       pair_eye_width,
  input  logic [3:0][7:0]       pair_wraps_up,
  input  logic [3:0][7:0]       pair_wraps_down,
  input  logic [3:0][15:0]      pair_probe_moves,
  input  logic                  eye_map_valid,
  input  logic [3:0]            eye_map_index,
  input  logic [31:0]           eye_map_word,

  // Slot and bank
  input  logic                  present,
  input  logic                  gear_reset,

  // Register block
  input  logic                  reg_sel,
  input  logic                  reg_write,
  input  logic [5:0]            reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic                  reg_ack,
  output logic [31:0]           reg_rdata,

  // Link data port (Root Card Interfaces, section 3.5)
  input  logic                  lk_tx_valid,
  input  logic [26:0]           lk_tx_column,
  output logic                  lk_tx_ready,
  input  logic                  lk_tx_pending,
  output logic                  lk_tx_set_due,
  output logic                  lk_rx_valid,
  output logic [26:0]           lk_rx_column,
  output logic [2:0]            lk_rx_error,
  output logic                  lk_link_up,
  output logic                  lk_link_reset,
  output logic                  lk_recovery,
  input  logic                  lk_retrain_request,

  // Status
  output logic                  link_up,
  output logic [3:0]            ltssm_state
);

  // ==========================================================================
  // Local reset release
  // ==========================================================================
  // The core reset comes from one register for the whole die, so the link
  // releases its own copy two cycles later and its recovery paths stay short.
  // keep stops Yosys from merging the copies of different blocks.
  logic link_rst_n;
  logic release_meta;

  (* keep *) always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) {link_rst_n, release_meta} <= 2'b00;
    else             {link_rst_n, release_meta} <= {release_meta, 1'b1};
  end

  logic       tracking;
  logic       in_l0;
  logic       pattern_active;

  assign tracking = gear_mode == GEAR_TRACK;
  assign in_l0    = ltssm_state == STATE_L0;
  assign link_up  = in_l0;

  // ==========================================================================
  // Receive lanes
  // ==========================================================================
  logic [2:0]       taken;
  rx_symbol_t [2:0] decoded;
  logic [2:0]       lane_error;
  logic [1:0]       code_errors;

  assign taken = rx_valid & rx_ready;

  for (genvar l = 0; l < 3; l++) begin : g_rx_lane
    logic       k;
    logic [7:0] data;
    logic       code_error;
    logic       disparity_error;

    dec8b10b u_decode (
      .core_clk,
      .core_rst_n (link_rst_n),
      .forget         (!tracking || (taken[l] && rx_blind[l])),
      .advance        (taken[l]),
      .code           (rx_symbol[10*l +: 10]),
      .k,
      .data,
      .code_error,
      .disparity_error
    );

    // A blind symbol stands for the COM it replaced. Its other fields are
    // left as decoded, because every reader tests the blind flag first
    // (is_com, is_k, is_d and the error counts).
    assign decoded[l]    = '{blind: rx_blind[l], error: code_error || disparity_error, k: k,
                             data: data};
    assign lane_error[l] = taken[l] && tracking && decoded[l].error && !rx_blind[l];
  end

  // Counted a cycle later, off the decoder's path
  always_ff @(posedge core_clk or negedge link_rst_n) begin
    if (!link_rst_n) code_errors <= '0;
    else             code_errors <= 2'(lane_error[0]) + 2'(lane_error[1]) + 2'(lane_error[2]);
  end

  // Deskew
  logic             column_valid;
  rx_symbol_t [2:0] column;
  logic             deskew_locked;
  logic             skew_error;

  deskew u_deskew (
    .core_clk,
    .core_rst_n (link_rst_n),
    .enable     (tracking),
    .in_valid   (rx_valid),
    .in_symbol  (decoded),
    .in_ready   (rx_ready),
    .out_valid  (column_valid),
    .out_symbol (column),
    .locked     (deskew_locked),
    .skew_error
  );

  // Ordered sets and DLLPs
  // Pattern columns feed the checkers of the bring-up image alone
  /* verilator lint_off UNUSEDSIGNAL */
  logic             data_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  rx_symbol_t [2:0] data_symbol;
  logic             ts_valid;
  logic             ts_second;
  logic             ts_link_pad;
  logic [7:0]       ts_link;
  logic             ts_lanes_ok;
  logic             ts_pattern;
  logic             ts_recovery;
  logic             request_valid;
  logic             packet_valid;
  logic             com_run;
  logic             error_burst;

  os_rx u_os_rx (
    .core_clk,
    .core_rst_n (link_rst_n),
    .in_valid  (column_valid),
    .in_symbol (column),
    .data_valid,
    .data_symbol,
    .packet_valid,
    .ts_valid,
    .ts_second,
    .ts_link_pad,
    .ts_link,
    .ts_lanes_ok,
    .ts_pattern,
    .ts_recovery,
    .request_valid,
    .com_run,
    .error_burst
  );

  // Pattern checkers, bring-up image only
  // Only lane 0 feeds PRBS_CHECKED, and the product image has no checker
  /* verilator lint_off UNUSEDSIGNAL */
  logic       l0_entry;
  logic [2:0] prbs_checked;
  /* verilator lint_on UNUSEDSIGNAL */
  logic       microsecond;
  logic [2:0] prbs_error;

  if (BRINGUP) begin : g_pattern
    for (genvar l = 0; l < 3; l++) begin : g_check
      prbs_check u_check (
        .core_clk,
        .core_rst_n (link_rst_n),
        .restart (l0_entry),
        .valid   (data_valid && in_l0 && pattern_active),
        .symbol  (data_symbol[l]),
        .checked (prbs_checked[l]),
        .error   (prbs_error[l])
      );
    end
  end else begin : g_no_pattern
    assign prbs_checked = '0;
    assign prbs_error   = '0;
  end

  // Link data port, receive side
  // The link state goes out registered, because it fans out to every flush
  // of the link layer and the assembler.
  logic data_up;
  logic in_recovery;

  assign data_up     = in_l0 && !pattern_active;
  assign in_recovery = ltssm_state == STATE_RECOVERY;

  always_ff @(posedge core_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      lk_link_up    <= 1'b0;
      lk_recovery   <= 1'b0;
      lk_link_reset <= 1'b1;
    end else begin
      lk_link_up    <= data_up;
      lk_recovery   <= in_recovery;
      lk_link_reset <= !(in_l0 || in_recovery) || pattern_active;
    end
  end

  always_comb begin
    lk_rx_valid = packet_valid && data_up && lk_link_up;
    for (int l = 0; l < 3; l++) begin
      lk_rx_column[9*l +: 9] = {data_symbol[l].k, data_symbol[l].data};
      lk_rx_error[l]         = data_symbol[l].error || data_symbol[l].blind;
    end
  end

  // ==========================================================================
  // Transmit lanes
  // ==========================================================================
  logic          advance;
  symbol_t [2:0] tx_symbols;
  tx_mode_t      tx_mode;
  logic          tx_second;
  logic          tx_numbers;
  logic [7:0]    tx_link;
  logic [7:0]    tx_control;
  logic [15:0]   aos_interval;
  logic          aos_restart;
  logic          ts_started;
  logic          ts_started_second;
  logic          aos_started;
  logic          extended_started;
  logic          request_started;
  symbol_t [2:0] packet_column;

  assign advance = !tx_valid || tx_ready;

  for (genvar l = 0; l < 3; l++) begin : g_packet_lane
    assign packet_column[l] = '{k: lk_tx_column[9*l + 8], data: lk_tx_column[9*l +: 8]};
  end

  // The offer is gated with the registered link state of the data port,
  // which follows the LTSSM a cycle late like tx_mode, so a column is taken
  // only while lk_link_up is asserted and the state decode stays off the
  // boundary decision
  os_tx #(.PATTERN(BRINGUP)) u_os_tx (
    .core_clk,
    .core_rst_n (link_rst_n),
    .advance,
    .tick              (microsecond),
    .column_out        (tx_symbols),
    .tx_mode,
    .ts_second         (tx_second),
    .ts_numbers        (tx_numbers),
    .ts_link           (tx_link),
    .ts_control        (tx_control),
    .pattern           (pattern_active),
    .aos_interval,
    .aos_restart,
    .extension_request (request_valid && in_l0),
    .wrap_wanted,
    .packet_valid       (lk_tx_valid && lk_link_up),
    .packet_column,
    .packet_pending     (lk_tx_pending),
    .packet_take        (lk_tx_ready),
    .set_due            (lk_tx_set_due),
    .ts_started,
    .ts_started_second,
    .aos_started,
    .extended_started,
    .request_started
  );

  for (genvar l = 0; l < 3; l++) begin : g_tx_lane
    enc8b10b u_encode (
      .core_clk,
      .core_rst_n (link_rst_n),
      .advance,
      .k    (tx_symbols[l].k),
      .data (tx_symbols[l].data),
      .code (tx_column[10*l +: 10])
    );
  end

  always_ff @(posedge core_clk or negedge link_rst_n) begin
    if (!link_rst_n) tx_valid <= 1'b0;
    else             tx_valid <= 1'b1;
  end

  // ==========================================================================
  // Training
  // ==========================================================================
  logic pattern_request;
  logic retrain;
  logic retrain_any;
  logic hold_detect;
  logic recovery_entry;
  logic detect_entry;

  assign retrain_any = retrain || lk_retrain_request;

  ltssm #(
    .ROOT        (ROOT),
    .LINK_NUMBER (LINK_NUMBER),
    .PATTERN     (BRINGUP)
  ) u_ltssm (
    .core_clk,
    .core_rst_n (link_rst_n),
    .present,
    .gear_reset,
    .hold_detect,
    .retrain         (retrain_any),
    .pattern_request,
    .clock_alive,
    .scan_done,
    .scan_fail,
    .ts_valid,
    .ts_second,
    .ts_link_pad,
    .ts_link,
    .ts_lanes_ok,
    .ts_pattern,
    .ts_recovery,
    .skew_error,
    .error_burst,
    .com_run,
    .ts_started,
    .ts_started_second,
    .state          (ltssm_state),
    .gear_mode,
    .tx_mode,
    .tx_second,
    .tx_numbers,
    .tx_link,
    .tx_control,
    .pattern_active,
    .l0_entry,
    .microsecond,
    .recovery_entry,
    .detect_entry
  );

  // ==========================================================================
  // Registers
  // ==========================================================================
  link_regs #(.BRINGUP(BRINGUP)) u_regs (
    .core_clk,
    .core_rst_n (link_rst_n),
    .reg_sel,
    .reg_write,
    .reg_addr,
    .reg_wdata,
    .reg_ack,
    .reg_rdata,
    .pattern_request,
    .retrain,
    .hold_detect,
    .aos_interval,
    .aos_restart,
    .state            (ltssm_state),
    .link_up,
    .clock_alive,
    .present,
    .deskew_locked,
    .scan_done,
    .scan_fail,
    .wrap_wanted,
    .pair_tap,
    .pair_eye_width,
    .pair_wraps_up,
    .pair_wraps_down,
    .pair_probe_moves,
    .eye_map_valid,
    .eye_map_index,
    .eye_map_word,
    .prbs_error,
    .prbs_checked     (prbs_checked[0]),
    .code_errors,
    .recovery_entry,
    .detect_entry,
    .aos_sent         (aos_started),
    .extended_sent    (extended_started),
    .request_sent     (request_started),
    .request_received (request_valid && in_l0)
  );

endmodule
