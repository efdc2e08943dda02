// ============================================================================
// tb_link_pair.sv : root and card link_core back to back
// ============================================================================

module tb_link_pair;

  import lane_pkg::*;

  localparam int US   = 72;
  localparam int ROOT = 0;
  localparam int CARD = 1;

  // Longest time from a restart of either end to both ends in L0
  localparam int RELINK_US = 500;

  // Register offsets
  localparam logic [7:0] CONTROL               = 8'h00;
  localparam logic [7:0] STATUS                = 8'h04;
  localparam logic [7:0] AOS_INTERVAL          = 8'h08;
  localparam logic [7:0] PAIR_STATUS           = 8'h10;
  localparam logic [7:0] PRBS_ERRORS           = 8'h20;
  localparam logic [7:0] CODE_ERRORS           = 8'h2C;
  localparam logic [7:0] RECOVERIES            = 8'h30;
  localparam logic [7:0] LINK_DOWNS            = 8'h34;
  localparam logic [7:0] PRBS_CHECKED          = 8'h38;
  localparam logic [7:0] AOS_SENT              = 8'h3C;
  localparam logic [7:0] EXT_AOS_SENT          = 8'h40;
  localparam logic [7:0] AOS_REQUESTS_SENT     = 8'h44;
  localparam logic [7:0] AOS_REQUESTS_RECEIVED = 8'h48;
  localparam logic [7:0] PROBE_MOVES           = 8'h50;
  localparam logic [7:0] EYE_MAP               = 8'h80;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // Each end also has a core reset of its own
  logic restart [2];
  logic own_rst_n [2];

  assign own_rst_n[ROOT] = rst_n && !restart[ROOT];
  assign own_rst_n[CARD] = rst_n && !restart[CARD];

  initial forever #7 clk = ~clk;

  // ==========================================================================
  // Two ends
  // ==========================================================================
  logic              tx_valid [2];
  logic [29:0]       tx_column [2];
  logic              tx_ready [2];
  logic [2:0]        rx_valid [2];
  logic [29:0]       rx_symbol [2];
  logic [2:0]        rx_blind [2];
  logic [2:0]        rx_ready [2];
  logic [1:0]        gear_mode [2];
  logic              clock_alive [2];
  logic              scan_done [2];
  logic              scan_fail [2];
  logic [3:0]        wrap_wanted [2];
  logic [3:0][6:0]   pair_tap [2];
  logic [3:0][7:0]   pair_eye_width [2];
  logic [3:0][7:0]   pair_wraps_up [2];
  logic [3:0][7:0]   pair_wraps_down [2];
  logic [3:0][15:0]  pair_probe_moves [2];
  logic              eye_map_valid [2];
  logic [3:0]        eye_map_index [2];
  logic [31:0]       eye_map_word [2];
  bit                map_feed [2];
  logic              present [2];
  logic              gear_reset [2];
  logic              reg_sel [2];
  logic              reg_write [2];
  logic [5:0]        reg_addr [2];
  logic [31:0]       reg_wdata [2];
  logic              reg_ack [2];
  logic [31:0]       reg_rdata [2];
  logic              link_up [2];
  logic [3:0]        ltssm_state [2];

  logic              wire_strobe [2];
  logic [29:0]       wire_column [2];
  logic              clock_running [2];
  logic              blind_enable [2];
  logic              jitter_enable [2];
  logic [2:0]        want_wrap [2];
  logic              wrap_stuck [2];
  logic [2:0]        inject [2];
  logic [2:0]        slip [2];
  int                underflows [2];
  int                overflows [2];
  int                wraps_done [2];
  int                blinds_sent [2];
  int                fail_scans [2];
  int                scans_failed [2];
  int                scans_forced [2];
  int                sets_in_scan [2];

  // Status values read back through the register block
  function automatic logic [31:0] eye_word(int side, int pair, int word);
    return 32'hA500_0000 | (32'(pair) << 16) | (32'(word) << 8) | 32'(side);
  endfunction

  function automatic logic [31:0] pair_word(int side, int pair);
    return {8'(160 + pair + 16 * side), 8'(pair + 1 + 16 * side), 8'(30 + pair + 8 * side),
            1'b0, 7'(16 + 20 * pair + side)};
  endfunction

  function automatic logic [31:0] probe_word(int side, int pair);
    return {16'b0, 16'(4660 + 4369 * pair + side)};
  endfunction

  for (genvar s = 0; s < 2; s++) begin : g_side
    always_comb begin
      for (int p = 0; p < 4; p++) begin
        pair_tap[s][p]         = pair_word(s, p)[6:0];
        pair_eye_width[s][p]   = pair_word(s, p)[15:8];
        pair_wraps_up[s][p]    = pair_word(s, p)[23:16];
        pair_wraps_down[s][p]  = pair_word(s, p)[31:24];
        pair_probe_moves[s][p] = probe_word(s, p)[15:0];
      end
    end

    // Eye map words in turn, one every fourth cycle while fed
    logic [5:0] feed_count;

    always @(posedge clk) begin
      if (!own_rst_n[s]) begin
        feed_count       <= '0;
        eye_map_valid[s] <= 1'b0;
        eye_map_index[s] <= '0;
        eye_map_word[s]  <= '0;
      end else begin
        eye_map_valid[s] <= 1'b0;
        if (map_feed[s]) begin
          feed_count <= feed_count + 1'b1;
          if (feed_count[1:0] == 2'd3) begin
            eye_map_valid[s] <= 1'b1;
            eye_map_index[s] <= feed_count[5:2];
            eye_map_word[s]  <= eye_word(s, int'(feed_count[5:4]), int'(feed_count[3:2]));
          end
        end
      end
    end

    gear_stub #(.SEED(s + 11)) u_gear (
      .core_clk       (clk),
      .core_rst_n     (own_rst_n[s]),
      .tx_valid       (tx_valid[s]),
      .tx_column      (tx_column[s]),
      .tx_ready       (tx_ready[s]),
      .rx_valid       (rx_valid[s]),
      .rx_symbol      (rx_symbol[s]),
      .rx_blind       (rx_blind[s]),
      .rx_ready       (rx_ready[s]),
      .gear_mode      (gear_mode[s]),
      .clock_alive    (clock_alive[s]),
      .scan_done      (scan_done[s]),
      .scan_fail      (scan_fail[s]),
      .wrap_wanted    (wrap_wanted[s]),
      .wire_strobe    (wire_strobe[s]),
      .wire_column    (wire_column[s]),
      .partner_strobe (wire_strobe[1 - s]),
      .partner_column (wire_column[1 - s]),
      .partner_clock  (clock_running[1 - s]),
      .gear_reset     (gear_reset[s]),
      .blind_enable   (blind_enable[s]),
      .jitter_enable  (jitter_enable[s]),
      .want_wrap      (want_wrap[s]),
      .wrap_stuck     (wrap_stuck[s]),
      .inject         (inject[s]),
      .slip           (slip[s]),
      .underflows     (underflows[s]),
      .overflows      (overflows[s]),
      .wraps_done     (wraps_done[s]),
      .blinds_sent    (blinds_sent[s]),
      .fail_scans     (fail_scans[s]),
      .scans_failed   (scans_failed[s]),
      .scans_forced   (scans_forced[s]),
      .sets_in_scan   (sets_in_scan[s])
    );
  end

  // Link data port, idle in these tests
  /* verilator lint_off UNUSEDSIGNAL */
  logic        unused_lk_tx_ready   [2];
  logic        unused_lk_rx_valid   [2];
  logic [26:0] unused_lk_rx_column  [2];
  logic [2:0]  unused_lk_rx_error   [2];
  logic        unused_lk_link_up    [2];
  logic        unused_lk_link_reset [2];
  logic        unused_lk_recovery   [2];
  /* verilator lint_on UNUSEDSIGNAL */

  link_core #(.ROOT(1'b1), .LINK_NUMBER(8'd2)) u_root (
    .core_clk         (clk),
    .core_rst_n       (own_rst_n[ROOT]),
    .tx_valid         (tx_valid[ROOT]),
    .tx_column        (tx_column[ROOT]),
    .tx_ready         (tx_ready[ROOT]),
    .rx_valid         (rx_valid[ROOT]),
    .rx_symbol        (rx_symbol[ROOT]),
    .rx_blind         (rx_blind[ROOT]),
    .rx_ready         (rx_ready[ROOT]),
    .gear_mode        (gear_mode[ROOT]),
    .clock_alive      (clock_alive[ROOT]),
    .scan_done        (scan_done[ROOT]),
    .scan_fail        (scan_fail[ROOT]),
    .wrap_wanted      (wrap_wanted[ROOT]),
    .pair_tap         (pair_tap[ROOT]),
    .pair_eye_width   (pair_eye_width[ROOT]),
    .pair_wraps_up    (pair_wraps_up[ROOT]),
    .pair_wraps_down  (pair_wraps_down[ROOT]),
    .pair_probe_moves (pair_probe_moves[ROOT]),
    .eye_map_valid    (eye_map_valid[ROOT]),
    .eye_map_index    (eye_map_index[ROOT]),
    .eye_map_word     (eye_map_word[ROOT]),
    .present          (present[ROOT]),
    .gear_reset       (gear_reset[ROOT]),
    .reg_sel          (reg_sel[ROOT]),
    .reg_write        (reg_write[ROOT]),
    .reg_addr         (reg_addr[ROOT]),
    .reg_wdata        (reg_wdata[ROOT]),
    .reg_ack          (reg_ack[ROOT]),
    .reg_rdata        (reg_rdata[ROOT]),
    .lk_tx_valid      (1'b0),
    .lk_tx_column     ('0),
    .lk_tx_ready      (unused_lk_tx_ready[ROOT]),
    .lk_tx_vc1_pending(1'b0),
    .lk_rx_valid      (unused_lk_rx_valid[ROOT]),
    .lk_rx_column     (unused_lk_rx_column[ROOT]),
    .lk_rx_error      (unused_lk_rx_error[ROOT]),
    .lk_link_up       (unused_lk_link_up[ROOT]),
    .lk_link_reset    (unused_lk_link_reset[ROOT]),
    .lk_recovery      (unused_lk_recovery[ROOT]),
    .lk_retrain_request(1'b0),
    .link_up          (link_up[ROOT]),
    .ltssm_state      (ltssm_state[ROOT])
  );

  link_core #(.ROOT(1'b0)) u_card (
    .core_clk         (clk),
    .core_rst_n       (own_rst_n[CARD]),
    .tx_valid         (tx_valid[CARD]),
    .tx_column        (tx_column[CARD]),
    .tx_ready         (tx_ready[CARD]),
    .rx_valid         (rx_valid[CARD]),
    .rx_symbol        (rx_symbol[CARD]),
    .rx_blind         (rx_blind[CARD]),
    .rx_ready         (rx_ready[CARD]),
    .gear_mode        (gear_mode[CARD]),
    .clock_alive      (clock_alive[CARD]),
    .scan_done        (scan_done[CARD]),
    .scan_fail        (scan_fail[CARD]),
    .wrap_wanted      (wrap_wanted[CARD]),
    .pair_tap         (pair_tap[CARD]),
    .pair_eye_width   (pair_eye_width[CARD]),
    .pair_wraps_up    (pair_wraps_up[CARD]),
    .pair_wraps_down  (pair_wraps_down[CARD]),
    .pair_probe_moves (pair_probe_moves[CARD]),
    .eye_map_valid    (eye_map_valid[CARD]),
    .eye_map_index    (eye_map_index[CARD]),
    .eye_map_word     (eye_map_word[CARD]),
    .present          (present[CARD]),
    .gear_reset       (gear_reset[CARD]),
    .reg_sel          (reg_sel[CARD]),
    .reg_write        (reg_write[CARD]),
    .reg_addr         (reg_addr[CARD]),
    .reg_wdata        (reg_wdata[CARD]),
    .reg_ack          (reg_ack[CARD]),
    .reg_rdata        (reg_rdata[CARD]),
    .lk_tx_valid      (1'b0),
    .lk_tx_column     ('0),
    .lk_tx_ready      (unused_lk_tx_ready[CARD]),
    .lk_tx_vc1_pending(1'b0),
    .lk_rx_valid      (unused_lk_rx_valid[CARD]),
    .lk_rx_column     (unused_lk_rx_column[CARD]),
    .lk_rx_error      (unused_lk_rx_error[CARD]),
    .lk_link_up       (unused_lk_link_up[CARD]),
    .lk_link_reset    (unused_lk_link_reset[CARD]),
    .lk_recovery      (unused_lk_recovery[CARD]),
    .lk_retrain_request(1'b0),
    .link_up          (link_up[CARD]),
    .ltssm_state      (ltssm_state[CARD])
  );

  // ==========================================================================
  // Checks
  // ==========================================================================
  int    errors = 0;
  string test_name;

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0t: %s", $time, text);
  endtask

  task automatic check(input string what, input logic [31:0] got, input logic [31:0] want);
    if (got !== want) fail($sformatf("%s: got %0h, expected %0h", what, got, want));
  endtask

  task automatic check_range(input string what, input int got, input int low, input int high);
    if (got < low || got > high)
      fail($sformatf("%s: got %0d, expected %0d to %0d", what, got, low, high));
  endtask

  function automatic string side_name(int side);
    return side == ROOT ? "root" : "card";
  endfunction

  // Register bus rules: one acknowledge per request, data only with it
  logic was_selected [2];

  always @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (own_rst_n[s] && reg_ack[s] && !was_selected[s])
        fail($sformatf("%s acknowledged without a request", side_name(s)));
      if (own_rst_n[s] && !reg_ack[s] && reg_rdata[s] != '0)
        fail($sformatf("%s read data %0h outside an acknowledge", side_name(s), reg_rdata[s]));
      was_selected[s] <= reg_sel[s] && !reg_ack[s];
    end
  end

  // Extended AOS answers a request within 8 us of its end
  longint now;
  longint requested [2][$];

  always @(posedge clk) begin
    now++;
    if (u_root.u_os_tx.request_started) requested[ROOT].push_back(now);
    if (u_card.u_os_tx.request_started) requested[CARD].push_back(now);
    if (u_card.u_os_tx.extended_started && requested[ROOT].size() > 0)
      check_range("extended AOS delay (cycles) after a root request",
                  int'(now - requested[ROOT].pop_front()), 0, 9 * US);
    if (u_root.u_os_tx.extended_started && requested[CARD].size() > 0)
      check_range("extended AOS delay (cycles) after a card request",
                  int'(now - requested[CARD].pop_front()), 0, 9 * US);
    if (!link_up[ROOT] || !link_up[CARD]) begin
      requested[ROOT].delete();
      requested[CARD].delete();
    end
  end

  // Link drops seen from outside
  int drops [2];

  always @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (own_rst_n[s] && link_up[s] && ltssm_state[s] != STATE_L0) fail("link_up outside L0");
    end
  end

  logic was_up [2];
  // State changes and receive events, printed with +trace
  logic [3:0] last_state [2];
  bit   trace;

  initial trace = $test$plusargs("trace");

  always @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      last_state[s] <= ltssm_state[s];
      if (trace && ltssm_state[s] != last_state[s])
        $display("%0d us: %s state %0d", now / longint'(US), side_name(s), ltssm_state[s]);
    end
    if (trace && link_up[ROOT] && (u_root.skew_error || u_root.error_burst || u_root.com_run))
      $display("%0d: root L0 exit cause skew %0d burst %0d com run %0d", now, u_root.skew_error,
               u_root.error_burst, u_root.com_run);
    if (trace && link_up[CARD] && (u_card.skew_error || u_card.error_burst || u_card.com_run))
      $display("%0d: card L0 exit cause skew %0d burst %0d com run %0d", now, u_card.skew_error,
               u_card.error_burst, u_card.com_run);
    if (trace && u_root.u_ltssm.state == STATE_CONFIG && u_root.u_ltssm.next_state == STATE_DETECT)
      $display("%0d: root Config exit heard %0d com run %0d leave %0d over %0d", now,
               u_root.u_ltssm.heard, u_root.com_run, u_root.u_ltssm.leave, u_root.u_ltssm.config_over);
    if (trace && u_card.u_ltssm.state == STATE_CONFIG && u_card.u_ltssm.next_state == STATE_DETECT)
      $display("%0d: card Config exit heard %0d com run %0d leave %0d over %0d", now,
               u_card.u_ltssm.heard, u_card.com_run, u_card.u_ltssm.leave, u_card.u_ltssm.config_over);
    if (trace && u_root.u_os_rx.ts_valid)
      $display("%0d: root ts second %0d pad %0d link %0d lanes %0d", now, u_root.ts_second,
               u_root.ts_link_pad, u_root.ts_link, u_root.ts_lanes_ok);
    if (trace && u_card.u_os_rx.ts_valid)
      $display("%0d: card ts second %0d pad %0d link %0d lanes %0d", now, u_card.ts_second,
               u_card.ts_link_pad, u_card.ts_link, u_card.ts_lanes_ok);
    for (int l = 0; l < 3; l++) begin
      if (trace && u_root.lane_error[l])
        $display("%0d: root code error lane %0d code %b", now, l, rx_symbol[ROOT][10*l +: 10]);
    end
  end

  always @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      was_up[s] <= link_up[s];
      if (was_up[s] && !link_up[s]) drops[s]++;
    end
  end

  // A scan that fails in Polling is started again within 3 us
  longint     failed_at [2];
  bit         retry_due [2];
  logic [1:0] last_mode [2];
  logic       last_fail [2];

  always @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      last_mode[s] <= gear_mode[s];
      last_fail[s] <= scan_fail[s];
      if (!own_rst_n[s] || ltssm_state[s] != STATE_POLLING) begin
        retry_due[s] = 1'b0;
      end else if (!retry_due[s] && scan_fail[s] && !last_fail[s] && gear_mode[s] == GEAR_SCAN) begin
        retry_due[s] = 1'b1;
        failed_at[s] = now;
      end else if (retry_due[s] && gear_mode[s] == GEAR_SCAN && last_mode[s] != GEAR_SCAN) begin
        retry_due[s] = 1'b0;
      end else if (retry_due[s] && now - failed_at[s] > 3 * US) begin
        fail($sformatf("%s scan failure not repeated within 3 us", side_name(s)));
        retry_due[s] = 1'b0;
      end
    end
  end

  // Training timers as seen from outside: Detect lasts 5 us at least, Polling
  // holds COM for 64 us before Config and gives up at 128 us, Config at
  // 100 us and Recovery at 150 us. A cycle of slack covers the registered
  // state.
  longint entered [2];

  always @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (!own_rst_n[s]) begin
        entered[s] = now;
      end else if (ltssm_state[s] != last_state[s]) begin
        longint spent;
        spent = now - entered[s];
        if (last_state[s] == STATE_DETECT && spent < 5 * US)
          fail($sformatf("%s left Detect after %0d cycles", side_name(s), spent));
        if (last_state[s] == STATE_POLLING && ltssm_state[s] == STATE_CONFIG && spent < 64 * US)
          fail($sformatf("%s left Polling for Config after %0d cycles", side_name(s), spent));
        if (last_state[s] == STATE_POLLING && spent > 128 * US + 2)
          fail($sformatf("%s stayed in Polling for %0d cycles", side_name(s), spent));
        if (last_state[s] == STATE_CONFIG && spent > 100 * US + 2)
          fail($sformatf("%s stayed in Config for %0d cycles", side_name(s), spent));
        if (last_state[s] == STATE_RECOVERY && spent > 150 * US + 2)
          fail($sformatf("%s stayed in Recovery for %0d cycles", side_name(s), spent));
        entered[s] = now;
      end
    end
  end

  // ==========================================================================
  // Tasks
  // ==========================================================================
  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  task automatic access(input int side, input logic write, input logic [7:0] offset,
                        input logic [31:0] wdata, output logic [31:0] rdata);
    int waited;
    reg_sel[side]   = 1'b1;
    reg_write[side] = write;
    reg_addr[side]  = offset[7:2];
    reg_wdata[side] = wdata;
    waited = 0;
    do begin
      @(posedge clk);
      #1;
      waited++;
    end while (!reg_ack[side] && waited < 8);
    if (!reg_ack[side]) fail($sformatf("%s offset %0h: no acknowledge", side_name(side), offset));
    else if (waited > 4) fail($sformatf("%s offset %0h: acknowledge after %0d cycles",
                                        side_name(side), offset, waited));
    rdata = reg_rdata[side];
    reg_sel[side] = 1'b0;
  endtask

  task automatic write_reg(input int side, input logic [7:0] offset, input logic [31:0] value);
    logic [31:0] unused;
    access(side, 1'b1, offset, value, unused);
  endtask

  task automatic read_reg(input int side, input logic [7:0] offset, output logic [31:0] value);
    access(side, 1'b0, offset, '0, value);
  endtask

  task automatic expect_reg(input int side, input logic [7:0] offset, input logic [31:0] want);
    logic [31:0] value;
    read_reg(side, offset, value);
    check($sformatf("%s register %02h", side_name(side), offset), value, want);
  endtask

  task automatic expect_reg_range(input int side, input logic [7:0] offset, input int low,
                                  input int high);
    logic [31:0] value;
    read_reg(side, offset, value);
    check_range($sformatf("%s register %02h", side_name(side), offset), int'(value), low, high);
  endtask

  task automatic wait_up(input int limit_us, output int took_us);
    int waited;
    waited = 0;
    while (!(link_up[ROOT] && link_up[CARD]) && waited < limit_us * US) begin
      cycles(1);
      waited++;
    end
    took_us = waited / US;
    if (!(link_up[ROOT] && link_up[CARD]))
      fail($sformatf("link not up after %0d us (root state %0d, card state %0d)", limit_us,
                     ltssm_state[ROOT], ltssm_state[CARD]));
  endtask

  task automatic wait_state(input int side, input logic [3:0] state, input int limit_us);
    int waited;
    waited = 0;
    while (ltssm_state[side] != state && waited < limit_us * US) begin
      cycles(1);
      waited++;
    end
    if (ltssm_state[side] != state)
      fail($sformatf("%s did not reach state %0d within %0d us", side_name(side), state,
                     limit_us));
  endtask

  // Hold both in L0 for a while and require no drop
  task automatic hold_up(input int duration_us);
    int earlier [2];
    earlier = drops;
    cycles(duration_us * US);
    for (int s = 0; s < 2; s++)
      if (drops[s] != earlier[s]) fail($sformatf("%s left L0 during a quiet run", side_name(s)));
  endtask

  task automatic clear_counters(input int side);
    logic [31:0] control;
    read_reg(side, CONTROL, control);
    write_reg(side, CONTROL, control | 32'h8);
  endtask

  task automatic expect_clean(input int side);
    for (int l = 0; l < 3; l++) expect_reg(side, PRBS_ERRORS + 8'(4 * l), 0);
    expect_reg(side, CODE_ERRORS, 0);
  endtask

  task automatic start(input int interval_us);
    rst_n = 1'b0;
    cycles(5);
    rst_n = 1'b1;
    cycles(2);
    for (int s = 0; s < 2; s++) write_reg(s, AOS_INTERVAL, interval_us);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  task automatic test_train();
    int          took;
    logic [31:0] value;
    int          sent;

    start(20);
    wait_up(300, took);
    $display("trained in %0d us", took);
    for (int s = 0; s < 2; s++) begin
      expect_reg(s, STATUS, 32'h1F3);
      clear_counters(s);
    end

    // Pattern run with blind AOS bodies and skew
    hold_up(150);
    for (int s = 0; s < 2; s++) begin
      expect_clean(s);
      expect_reg(s, RECOVERIES, 0);
      expect_reg(s, LINK_DOWNS, 0);
      expect_reg_range(s, PRBS_CHECKED, 150 * 48 * 9 / 10, 150 * 48);
      expect_reg_range(s, AOS_SENT, 7, 8);
      if (blinds_sent[s] == 0) fail("no blind symbols were delivered");
    end

    // One wrap on a card pair
    want_wrap[CARD] = 3'b010;
    cycles(1);
    want_wrap[CARD] = 3'b000;
    cycles(30 * US);
    check("card wraps", 32'(wraps_done[CARD]), 1);
    expect_reg(CARD, AOS_REQUESTS_SENT, 1);
    expect_reg(ROOT, AOS_REQUESTS_RECEIVED, 1);
    expect_reg(ROOT, EXT_AOS_SENT, 1);
    check("card wrap_wanted", 32'(wrap_wanted[CARD]), 0);

    // A wrap that is not done at once is asked for every 20 us
    wrap_stuck[ROOT] = 1'b1;
    want_wrap[ROOT] = 3'b001;
    cycles(1);
    want_wrap[ROOT] = 3'b000;
    cycles(70 * US);
    expect_reg(ROOT, STATUS, 32'h11F3);
    expect_reg(ROOT, AOS_REQUESTS_SENT, 4);
    expect_reg(CARD, AOS_REQUESTS_RECEIVED, 4);
    expect_reg(CARD, EXT_AOS_SENT, 4);
    wrap_stuck[ROOT] = 1'b0;
    cycles(25 * US);
    check("root wraps", 32'(wraps_done[ROOT]), 1);
    read_reg(ROOT, AOS_REQUESTS_SENT, value);
    sent = int'(value);
    cycles(45 * US);
    expect_reg(ROOT, AOS_REQUESTS_SENT, 32'(sent));

    for (int s = 0; s < 2; s++) begin
      expect_clean(s);
      expect_reg(s, RECOVERIES, 0);
      expect_reg(s, LINK_DOWNS, 0);
    end
  endtask

  task automatic test_retrain();
    int took;

    start(20);
    wait_up(300, took);
    for (int s = 0; s < 2; s++) begin
      clear_counters(s);
      hold_up(20);

      // Retrain from this end; the other end follows its TS1
      write_reg(s, CONTROL, 32'h3);
      wait_state(s, STATE_RECOVERY, 1);
      wait_state(1 - s, STATE_RECOVERY, 5);
      wait_up(300, took);
      $display("%s retrain took %0d us", side_name(s), took);
      for (int t = 0; t < 2; t++) begin
        expect_reg(t, RECOVERIES, 1);
        expect_reg(t, LINK_DOWNS, 0);
        clear_counters(t);
      end
      hold_up(50);
      expect_clean(ROOT);
      expect_clean(CARD);
      expect_reg_range(ROOT, PRBS_CHECKED, 50 * 48 * 9 / 10, 50 * 48);
    end
  endtask

  task automatic test_errors();
    int took;

    start(20);
    wait_up(300, took);
    clear_counters(ROOT);
    clear_counters(CARD);
    hold_up(10);

    // Isolated errors are counted once each
    for (int i = 0; i < 3; i++) begin
      inject[ROOT] = 3'b010;
      cycles(1);
      inject[ROOT] = 3'b000;
      hold_up(5);
    end
    expect_reg(ROOT, CODE_ERRORS, 3);
    expect_reg(ROOT, PRBS_ERRORS + 8'h0, 0);
    expect_reg(ROOT, PRBS_ERRORS + 8'h4, 3);
    expect_reg(ROOT, PRBS_ERRORS + 8'h8, 0);
    expect_reg(ROOT, RECOVERIES, 0);
    expect_clean(CARD);

    // Three in one column stay below the limit
    inject[ROOT] = 3'b111;
    cycles(1);
    inject[ROOT] = 3'b000;
    hold_up(5);
    expect_reg(ROOT, CODE_ERRORS, 6);
    expect_reg(ROOT, RECOVERIES, 0);

    // Four within 64 columns start Recovery
    inject[ROOT] = 3'b111;
    cycles(1);
    inject[ROOT] = 3'b001;
    cycles(1);
    inject[ROOT] = 3'b000;
    wait_state(ROOT, STATE_RECOVERY, 2);
    wait_up(300, took);
    $display("recovered from the error burst in %0d us", took);
    expect_reg(ROOT, RECOVERIES, 1);
    expect_reg(CARD, RECOVERIES, 1);
    expect_reg(ROOT, LINK_DOWNS, 0);
    clear_counters(ROOT);
    clear_counters(CARD);
    hold_up(50);
    expect_clean(ROOT);
    expect_clean(CARD);

    // A pair that loses a symbol is caught at the next ordered set
    slip[CARD] = 3'b100;
    cycles(1);
    slip[CARD] = 3'b000;
    wait_state(CARD, STATE_RECOVERY, 25);
    wait_up(300, took);
    $display("recovered from a lost symbol in %0d us", took);
    expect_reg(CARD, RECOVERIES, 1);
    clear_counters(CARD);
    hold_up(50);
    expect_clean(CARD);
  endtask

  task automatic test_clock();
    int took;
    int downs [2];

    start(20);
    wait_up(300, took);
    for (int s = 0; s < 2; s++) begin
      for (int t = 0; t < 2; t++) read_reg(t, LINK_DOWNS, downs[t]);

      // The end that loses its clock drops to Detect, the other leaves L0
      clock_running[1 - s] = 1'b0;
      wait_state(s, STATE_DETECT, 2);
      for (int i = 0; i < 10 * US && link_up[1 - s]; i++) cycles(1);
      if (link_up[1 - s]) fail($sformatf("%s stayed in L0", side_name(1 - s)));
      cycles(10 * US);
      clock_running[1 - s] = 1'b1;
      wait_up(2000, took);
      $display("%s clock loss: back up in %0d us", side_name(s), took);
      expect_reg(s, LINK_DOWNS, downs[s] + 1);
      clear_counters(ROOT);
      clear_counters(CARD);
      hold_up(50);
      expect_clean(ROOT);
      expect_clean(CARD);
    end
  endtask

  task automatic test_present();
    int took;

    start(20);
    wait_up(300, took);
    clear_counters(ROOT);

    // Root stays in Detect while the slot is empty
    present[ROOT] = 1'b0;
    cycles(2);
    check("root state with the slot empty", 32'(ltssm_state[ROOT]), 32'(STATE_DETECT));
    for (int i = 0; i < 60 * US; i++) begin
      cycles(1);
      if (ltssm_state[ROOT] != STATE_DETECT) begin
        fail("root left Detect with the slot empty");
        break;
      end
    end
    present[ROOT] = 1'b1;
    wait_up(2000, took);
    $display("present restored: up in %0d us", took);
    expect_reg_range(ROOT, LINK_DOWNS, 1, 100);

    // Gear domain reset of either end
    for (int s = 0; s < 2; s++) begin
      gear_reset[s] = 1'b1;
      cycles(3);
      check($sformatf("%s state in gear reset", side_name(s)), 32'(ltssm_state[s]),
            32'(STATE_DETECT));
      cycles(2 * US);
      gear_reset[s] = 1'b0;
      wait_up(2000, took);
      $display("%s gear reset: up in %0d us", side_name(s), took);
    end
    clear_counters(ROOT);
    clear_counters(CARD);
    hold_up(50);
    expect_clean(ROOT);
    expect_clean(CARD);
  endtask

  task automatic test_regs();
    int          took;
    logic [31:0] value;
    logic [31:0] checked;
    logic [31:0] checked_card;

    // The map RAM keeps its words through a reset, and they must not show
    rst_n = 1'b0;
    cycles(5);
    rst_n = 1'b1;
    cycles(100);
    map_feed[ROOT] = 1'b0;
    map_feed[CARD] = 1'b0;
    rst_n = 1'b0;
    cycles(5);
    rst_n = 1'b1;
    cycles(2);

    // Eye map words read 0 until they arrive
    for (int s = 0; s < 2; s++) expect_reg(s, STATUS, 32'h40);
    for (int s = 0; s < 2; s++) begin
      for (int word = 0; word < 16; word++) expect_reg(s, EYE_MAP + 8'(4 * word), 0);
      map_feed[s] = 1'b1;
    end
    cycles(80);

    // Reset values of every word
    for (int s = 0; s < 2; s++) begin
      for (int word = 0; word < 64; word++) begin
        logic [7:0]  offset;
        logic [31:0] want;
        offset = 8'(4 * word);
        want   = '0;
        if (offset == CONTROL) want = 32'h1;
        if (offset == AOS_INTERVAL) want = 32'd256;
        if (offset >= PAIR_STATUS && offset < PAIR_STATUS + 16)
          want = pair_word(s, (int'(offset) - int'(PAIR_STATUS)) / 4);
        if (offset >= PROBE_MOVES && offset < PROBE_MOVES + 16)
          want = probe_word(s, (int'(offset) - int'(PROBE_MOVES)) / 4);
        if (offset >= EYE_MAP && offset < EYE_MAP + 64)
          want = eye_word(s, (int'(offset) - int'(EYE_MAP)) / 16,
                          ((int'(offset) - int'(EYE_MAP)) / 4) % 4);
        if (offset != STATUS) expect_reg(s, offset, want);
      end
    end

    // Read-only and unused words ignore writes
    for (int word = 1; word < 64; word++) begin
      if (word != 2) write_reg(ROOT, 8'(4 * word), 32'hFFFF_FFFF);
    end
    expect_reg(ROOT, PAIR_STATUS + 8'h8, pair_word(ROOT, 2));
    expect_reg(ROOT, PRBS_ERRORS + 8'h4, 0);
    expect_reg(ROOT, 8'h0C, 0);
    expect_reg(ROOT, 8'h4C, 0);
    expect_reg(ROOT, 8'hC0, 0);
    expect_reg(ROOT, 8'hFC, 0);
    expect_reg(ROOT, EYE_MAP + 8'h34, eye_word(ROOT, 3, 1));

    // Interval keeps 16 bits
    write_reg(ROOT, AOS_INTERVAL, 32'h0001_2345);
    expect_reg(ROOT, AOS_INTERVAL, 32'h2345);
    write_reg(ROOT, AOS_INTERVAL, 20);
    write_reg(CARD, AOS_INTERVAL, 20);

    // Hold in Detect
    write_reg(ROOT, CONTROL, 32'h5);
    expect_reg(ROOT, CONTROL, 32'h5);
    cycles(8);
    check("gear mode while held", 32'(gear_mode[ROOT]), 32'(GEAR_HOLD));
    for (int i = 0; i < 100 * US; i++) begin
      cycles(1);
      if (ltssm_state[ROOT] != STATE_DETECT) begin
        fail("root left Detect while held");
        break;
      end
    end
    write_reg(ROOT, CONTROL, 32'h1);
    wait_up(2000, took);
    $display("released from Detect: up in %0d us", took);
    expect_reg(ROOT, STATUS, 32'h1F3);
    expect_reg(CARD, STATUS, 32'h1F3);

    // Counters clear and count again
    cycles(20 * US);
    read_reg(ROOT, PRBS_CHECKED, value);
    if (value < 32'd800) fail($sformatf("PRBS_CHECKED %0d after 20 us", value));
    write_reg(ROOT, CONTROL, 32'h9);
    expect_reg(ROOT, CONTROL, 32'h1);
    expect_reg_range(ROOT, PRBS_CHECKED, 0, 40);
    expect_reg(ROOT, LINK_DOWNS, 0);

    // Idle columns when the root turns pattern mode off; the card follows
    write_reg(ROOT, CONTROL, 32'h2);
    wait_state(ROOT, STATE_RECOVERY, 1);
    wait_up(300, took);
    check("card pattern mode", 32'(u_card.pattern_active), 0);
    read_reg(ROOT, PRBS_CHECKED, checked);
    read_reg(CARD, PRBS_CHECKED, checked_card);
    hold_up(20);
    expect_reg(ROOT, PRBS_CHECKED, checked);
    expect_reg(CARD, PRBS_CHECKED, checked_card);
    write_reg(ROOT, CONTROL, 32'h3);
    wait_state(ROOT, STATE_RECOVERY, 1);
    wait_up(300, took);
    check("card pattern mode", 32'(u_card.pattern_active), 1);
    hold_up(20);
    expect_reg_range(CARD, PRBS_CHECKED, int'(checked_card) + 800, int'(checked_card) + 2000);
    expect_reg(ROOT, RECOVERIES, 2);
    expect_reg(CARD, RECOVERIES, 2);
    expect_clean(ROOT);
    expect_clean(CARD);
  endtask

  // One end's core domain alone is reset, the other end carries on
  task automatic restart_end(input int side, input int length_us);
    restart[side % 2] = 1'b1;
    cycles(length_us * US);
    restart[side % 2] = 1'b0;
  endtask

  // Both ends in L0 within the relink bound of the last restart
  task automatic relink(input string what);
    int took;
    wait_up(RELINK_US, took);
    $display("%s: up in %0d us", what, took);
  endtask

  task automatic test_restart();
    int delay_us;

    start(20);
    relink("first training");

    // Restarts of either end from L0, at random points of the AOS schedule
    for (int i = 0; i < 6; i++) begin
      delay_us = $urandom_range(5, 120);
      cycles(delay_us * US + $urandom_range(0, US));
      restart_end(i % 2, 2);
      relink($sformatf("%s restart %0d us after link-up", side_name(i % 2), delay_us));
    end

    // A restart of one end while the other is still training after its own
    for (int i = 0; i < 6; i++) begin
      delay_us = $urandom_range(5, 150);
      restart_end(i % 2, 2);
      cycles(delay_us * US);
      restart_end(1 - i % 2, 2);
      relink($sformatf("%s restart %0d us into training after a %s restart",
                       side_name(1 - i % 2), delay_us, side_name(i % 2)));
    end

    // The card never sends a training set into the root's scan
    $display("scans failed: root %0d, card %0d", scans_failed[ROOT], scans_failed[CARD]);
    check("training sets in root scans", 32'(sets_in_scan[ROOT]), 0);
    clear_counters(ROOT);
    clear_counters(CARD);
    hold_up(50);
    expect_clean(ROOT);
    expect_clean(CARD);
  endtask

  task automatic test_scanfail();
    // The card's first scan fails
    fail_scans[CARD] = 1;
    start(20);
    relink("card scan failed once at start");
    check("card scans failed on purpose", 32'(scans_forced[CARD]), 1);

    // The card's scan fails after the root restarts
    fail_scans[CARD] = 2;
    restart_end(ROOT, 2);
    relink("card scan failed once after a root restart");
    check("card scans failed on purpose", 32'(scans_forced[CARD]), 2);

    // The card's scan fails after its own restart, and the root's once
    fail_scans[CARD] = 3;
    fail_scans[ROOT] = 1;
    restart_end(CARD, 2);
    relink("both scans failed once after a card restart");
    check("card scans failed on purpose", 32'(scans_forced[CARD]), 3);
    check("root scans failed on purpose", 32'(scans_forced[ROOT]), 1);

    $display("scans failed: root %0d, card %0d", scans_failed[ROOT], scans_failed[CARD]);
    check("training sets in root scans", 32'(sets_in_scan[ROOT]), 0);
    clear_counters(ROOT);
    clear_counters(CARD);
    hold_up(50);
    expect_clean(ROOT);
    expect_clean(CARD);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    for (int s = 0; s < 2; s++) begin
      present[s]       = 1'b1;
      gear_reset[s]    = 1'b0;
      reg_sel[s]       = 1'b0;
      reg_write[s]     = 1'b0;
      reg_addr[s]      = '0;
      reg_wdata[s]     = '0;
      clock_running[s] = 1'b1;
      restart[s]       = 1'b0;
      fail_scans[s]    = 0;
      map_feed[s]      = 1'b1;
      blind_enable[s]  = 1'b1;
      jitter_enable[s] = 1'b1;
      want_wrap[s]     = '0;
      wrap_stuck[s]    = 1'b0;
      inject[s]        = '0;
      slip[s]          = '0;
      drops[s]         = 0;
    end
    now = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "train";

    case (test_name)
      "train":   test_train();
      "retrain": test_retrain();
      "errors":  test_errors();
      "clock":   test_clock();
      "present": test_present();
      "regs":    test_regs();
      "restart": test_restart();
      "scanfail": test_scanfail();
      default:   fail($sformatf("unknown test %s", test_name));
    endcase

    for (int s = 0; s < 2; s++) begin
      if (underflows[s] != 0) fail($sformatf("%s transmit FIFO underflowed", side_name(s)));
      if (overflows[s] != 0) fail($sformatf("%s receive FIFO overflowed", side_name(s)));
    end
    if (errors == 0) $display("PASS tb_link_pair %s", test_name);
    else $fatal(1, "FAIL tb_link_pair %s: %0d errors", test_name, errors);
    $finish;
  end

  // Watchdog
  initial begin
    #30ms;
    $fatal(1, "FAIL tb_link_pair %s: watchdog", test_name);
  end

endmodule
