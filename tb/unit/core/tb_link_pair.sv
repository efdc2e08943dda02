// ============================================================================
// tb_link_pair.sv : root and card link_core back to back
// ============================================================================

module tb_link_pair #(
  parameter bit BRINGUP = 1'b1
);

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
  logic [2:0][3:0]   lane_delay [2];
  logic              skew_off [2];
  int                underflows [2];
  int                overflows [2];
  int                wraps_done [2];
  int                blinds_sent [2];
  int                fail_scans [2];
  int                scans_failed [2];
  bit                script_on [2];
  logic [29:0]       script_column [2];
  logic [29:0]       received_column [2];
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

    // An end under a scripted far end hears the script instead of the other
    // link_core
    assign received_column[s] = script_on[s] ? script_column[s] : wire_column[1 - s];

    gear_stub #(.SEED(s + 11), .INJECT_PAD(!BRINGUP)) u_gear (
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
      .partner_column (received_column[s]),
      .partner_clock  (clock_running[1 - s]),
      .gear_reset     (gear_reset[s]),
      .blind_enable   (blind_enable[s]),
      .jitter_enable  (jitter_enable[s]),
      .want_wrap      (want_wrap[s]),
      .wrap_stuck     (wrap_stuck[s]),
      .inject         (inject[s]),
      .slip           (slip[s]),
      .lane_delay     (lane_delay[s]),
      .skew_off       (skew_off[s]),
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

  // Link data port
  logic        lk_tx_valid        [2] = '{default: 1'b0};
  logic [26:0] lk_tx_column       [2] = '{default: '0};
  logic        lk_tx_ready        [2];
  logic        lk_tx_pending      [2] = '{default: 1'b0};
  logic        lk_tx_set_due      [2];
  logic        lk_rx_valid        [2];
  logic [26:0] lk_rx_column       [2];
  logic [2:0]  lk_rx_error        [2];
  logic        lk_link_up         [2];
  logic        lk_link_reset      [2];
  logic        lk_recovery        [2];
  logic        lk_retrain_request [2] = '{default: 1'b0};

  link_core #(.ROOT(1'b1), .LINK_NUMBER(8'd2), .BRINGUP(BRINGUP)) u_root (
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
    .lk_tx_valid      (lk_tx_valid[ROOT]),
    .lk_tx_column     (lk_tx_column[ROOT]),
    .lk_tx_ready      (lk_tx_ready[ROOT]),
    .lk_tx_pending    (lk_tx_pending[ROOT]),
    .lk_tx_set_due    (lk_tx_set_due[ROOT]),
    .lk_rx_valid      (lk_rx_valid[ROOT]),
    .lk_rx_column     (lk_rx_column[ROOT]),
    .lk_rx_error      (lk_rx_error[ROOT]),
    .lk_link_up       (lk_link_up[ROOT]),
    .lk_link_reset    (lk_link_reset[ROOT]),
    .lk_recovery      (lk_recovery[ROOT]),
    .lk_retrain_request(lk_retrain_request[ROOT]),
    .link_up          (link_up[ROOT]),
    .ltssm_state      (ltssm_state[ROOT])
  );

  link_core #(.ROOT(1'b0), .BRINGUP(BRINGUP)) u_card (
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
    .lk_tx_valid      (lk_tx_valid[CARD]),
    .lk_tx_column     (lk_tx_column[CARD]),
    .lk_tx_ready      (lk_tx_ready[CARD]),
    .lk_tx_pending    (lk_tx_pending[CARD]),
    .lk_tx_set_due    (lk_tx_set_due[CARD]),
    .lk_rx_valid      (lk_rx_valid[CARD]),
    .lk_rx_column     (lk_rx_column[CARD]),
    .lk_rx_error      (lk_rx_error[CARD]),
    .lk_link_up       (lk_link_up[CARD]),
    .lk_link_reset    (lk_link_reset[CARD]),
    .lk_recovery      (lk_recovery[CARD]),
    .lk_retrain_request(lk_retrain_request[CARD]),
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

  // Link layers in step
  // Two ends that meet in L0 must both have passed through Detect since they
  // last met there, or neither, because the link layer clears its sequence
  // numbers and credits in Detect and keeps them through Recovery. A core
  // reset counts as Detect. Not checked against a scripted far end.
  bit cleared [2];

  function automatic string way_back(input bit through_detect);
    return through_detect ? "Detect" : "Recovery";
  endfunction

  always @(posedge clk) begin
    for (int s = 0; s < 2; s++)
      if (!own_rst_n[s] || (ltssm_state[s] != STATE_L0 && ltssm_state[s] != STATE_RECOVERY))
        cleared[s] = 1'b1;
    if (own_rst_n[ROOT] && own_rst_n[CARD] && ltssm_state[ROOT] == STATE_L0 &&
        ltssm_state[CARD] == STATE_L0) begin
      if (cleared[ROOT] != cleared[CARD] && !script_on[ROOT] && !script_on[CARD])
        fail($sformatf("link layers out of step: root back in L0 through %s, card through %s",
                       way_back(cleared[ROOT]), way_back(cleared[CARD])));
      cleared[ROOT] = 1'b0;
      cleared[CARD] = 1'b0;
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
  // Link layer models
  // ==========================================================================
  localparam int PACKET_AOS_US = 4;

  localparam logic [8:0] S_COM = {1'b1, K_COM};
  localparam logic [8:0] S_ALN = {1'b1, K_ALN};
  localparam logic [8:0] S_ALX = {1'b1, K_ALX};
  localparam logic [8:0] S_STP = {1'b1, K_STP};
  localparam logic [8:0] S_SDP = {1'b1, K_SDP};
  localparam logic [8:0] S_END = {1'b1, K_END};
  localparam logic [8:0] S_EDB = {1'b1, K_EDB};
  localparam logic [8:0] S_PAD = {1'b1, K_PAD};
  localparam logic [8:0] S_REQUEST_TYPE = {1'b0, AOS_REQUEST_TYPE};

  // What the link layer offered at the boundary before a packet, weakest first
  localparam int OFFER_NONE = 0;
  localparam int OFFER_VC0  = 1;
  localparam int OFFER_DLLP = 2;
  localparam int OFFER_VC1  = 3;

  /* verilator lint_off DECLFILENAME */
  /* verilator lint_off UNUSEDSIGNAL */
  class packet;
    int         number;
    bit         vc1;
    bit         dllp;
    int         offer;
    longint     ready_at;
    logic [8:0] symbols [$];

    function logic [26:0] column(input int index);
      return {symbols[3 * index + 2], symbols[3 * index + 1], symbols[3 * index]};
    endfunction

    function int columns();
      return symbols.size() / 3;
    endfunction
  endclass
  /* verilator lint_on UNUSEDSIGNAL */
  /* verilator lint_on DECLFILENAME */

  bit port_checks = 1'b0;
  bit traffic_on  = 1'b0;

  // A stream keeps two triggers waiting, and a staged write is offered ahead
  // of waiting VC1 TLPs, as a link layer does with a TLP already framed
  bit vc1_stream [2] = '{default: 1'b0};
  bit stage_vc0 [2]  = '{default: 1'b0};

  // Late offers: each short write is followed by a burst of triggers, and
  // each trigger is granted as the packet ahead ends but framed late_delay
  // cycles after that (later ones of a burst 1 to 3 cycles after)
  bit late_on [2]         = '{default: 1'b0};
  int late_delay [2]      = '{default: 0};
  int late_burst_most [2] = '{default: 1};
  int late_left [2]       = '{default: 0};

  // A broken port rule is reported once per end, not in every cycle
  bit rule_reported [string];

  task automatic port_fault(input int side, input string rule, input string detail);
    string key;
    key = {side_name(side), " ", rule};
    if (!rule_reported.exists(key)) fail({key, detail});
    rule_reported[key] = 1'b1;
  endtask

  // Packets as the link layer builds them
  function automatic packet make_packet(input int number);
    packet      made;
    int         pick;
    int         words;
    logic [7:0] dllp_type;

    made        = new;
    made.number = number;
    pick        = $urandom_range(0, 99);
    if (pick < 30) begin
      // Type 30h belongs to the lane unit
      do dllp_type = 8'($urandom); while (dllp_type == AOS_REQUEST_TYPE);
      made.dllp = 1'b1;
      made.symbols.push_back(S_SDP);
      made.symbols.push_back({1'b0, dllp_type});
      repeat (5) made.symbols.push_back({1'b0, 8'($urandom)});
      made.symbols.push_back(S_END);
    end else begin
      // Sequence field, 5 to 70 DW of header, payload, ECRC and LCRC
      made.vc1 = pick >= 80;
      words    = ($urandom_range(0, 9) < 4) ? $urandom_range(5, 9) : $urandom_range(5, 70);
      made.symbols.push_back(S_STP);
      // Bit 7 of the first sequence byte names the sequence space
      made.symbols.push_back({1'b0, made.vc1, 7'($urandom)});
      repeat (4 * words + 1) made.symbols.push_back({1'b0, 8'($urandom)});
      made.symbols.push_back(($urandom_range(0, 19) == 0) ? S_EDB : S_END);
    end
    while (made.symbols.size() % 3 != 0) made.symbols.push_back(S_PAD);
    return made;
  endfunction

  // A trigger message: a VC1 TLP of 30 symbols, ten columns
  function automatic packet make_trigger(input int number);
    packet made;
    made        = new;
    made.number = number;
    made.vc1    = 1'b1;
    made.symbols.push_back(S_STP);
    made.symbols.push_back({1'b0, 1'b1, 7'($urandom)});
    repeat (27) made.symbols.push_back({1'b0, 8'($urandom)});
    made.symbols.push_back(S_END);
    return made;
  endfunction

  function automatic packet make_write(input int number);
    packet made;
    made        = new;
    made.number = number;
    made.symbols.push_back(S_STP);
    made.symbols.push_back({1'b0, 1'b0, 7'($urandom)});
    repeat (4 * 70 + 1) made.symbols.push_back({1'b0, 8'($urandom)});
    made.symbols.push_back(S_END);
    while (made.symbols.size() % 3 != 0) made.symbols.push_back(S_PAD);
    return made;
  endfunction

  // A short VC0 write of twelve columns
  function automatic packet make_short_write(input int number);
    packet made;
    made        = new;
    made.number = number;
    made.symbols.push_back(S_STP);
    made.symbols.push_back({1'b0, 1'b0, 7'($urandom)});
    repeat (33) made.symbols.push_back({1'b0, 8'($urandom)});
    made.symbols.push_back(S_END);
    return made;
  endfunction

  function automatic int gap_cycles();
    int pick;
    pick = $urandom_range(0, 9);
    if (pick < 5) return 0;
    if (pick < 8) return $urandom_range(1, 20);
    return $urandom_range(21, 300);
  endfunction

  // --------------------------------------------------------------------------
  // Sources
  // --------------------------------------------------------------------------
  packet  vc0_waiting [2][$];
  packet  vc1_waiting [2][$];
  packet  dllp_waiting [2][$];
  packet  to_far [2][$];
  packet  to_wire [2][$];
  packet  current [2];
  packet  offered [2];
  packet  chosen [2];
  bit     sending [2];
  int     column_index [2];
  bit     boundary_known [2];
  int     boundary_offer [2];
  longint next_arrival [2];
  int     numbered [2];
  int     packets_sent [2];
  int     vc1_sent [2];
  int     dllps_sent [2];

  // AOS behind VC1: while an AOS is due no VC0 TLP starts and at most six
  // VC1 TLPs go ahead of it, and the time from due to start is kept
  logic [1:0] aos_waiting;
  logic [1:0] aos_due;
  logic [1:0] extension_due;
  logic [1:0] aos_start;
  logic [1:0] extension_start;

  assign aos_due         = {u_card.u_os_tx.aos_due, u_root.u_os_tx.aos_due};
  assign extension_due   = {u_card.u_os_tx.extension_pending, u_root.u_os_tx.extension_pending};
  assign aos_waiting     = aos_due | extension_due;
  assign aos_start       = {u_card.aos_started, u_root.aos_started};
  assign extension_start = {u_card.extended_started, u_root.extended_started};

  int     vc1_ahead_seen [2];
  bit     aos_was_due [2];
  bit     extension_was_due [2];
  longint aos_due_since [2];
  longint extension_due_since [2];
  longint aos_wait_most [2];
  longint extension_wait_most [2];

  always @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (!own_rst_n[s] || !aos_waiting[s] || aos_start[s] || extension_start[s])
        vc1_ahead_seen[s] = 0;
      if (aos_due[s] && !aos_was_due[s]) aos_due_since[s] = now;
      if (extension_due[s] && !extension_was_due[s]) extension_due_since[s] = now;
      if (aos_start[s] && now - aos_due_since[s] > aos_wait_most[s])
        aos_wait_most[s] = now - aos_due_since[s];
      if (extension_start[s] && now - extension_due_since[s] > extension_wait_most[s])
        extension_wait_most[s] = now - extension_due_since[s];
      aos_was_due[s]       = aos_due[s] && !aos_start[s];
      extension_was_due[s] = extension_due[s] && !extension_start[s];
    end
  end

  // Window of a due set
  // A set that starts at a boundary with a TLP pending must have let six
  // VC1 TLPs through in its window, unless the lane unit's own AOS request
  // went at a boundary of the window with nothing pending, which ends it.
  // The start pulses are a cycle behind the boundary, so the pending flag is
  // compared a cycle late.
  logic [1:0] set_start;
  bit         pending_before [2];
  int         window_taken [2];
  int         late_boundaries [2][2][4];
  int         window_most [2];
  bit         window_ended [2];

  assign set_start = aos_start | extension_start;

  logic [1:0] request_pulse;

  assign request_pulse = {u_card.u_os_tx.request_started, u_root.u_os_tx.request_started};

  always @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (set_start[s] && pending_before[s] && window_taken[s] < 6 && !window_ended[s])
        port_fault(s, "ordered set ahead of a pending TLP",
                   $sformatf(", %0d VC1 TLPs taken in its window", window_taken[s]));
      if (!own_rst_n[s] || !aos_waiting[s] || set_start[s]) begin
        window_taken[s] = 0;
        window_ended[s] = 1'b0;
      end
      if (request_pulse[s] && aos_waiting[s]) window_ended[s] = 1'b1;
      if (aos_waiting[s] && lk_tx_valid[s] && lk_tx_ready[s] && lk_tx_column[s][8:0] == S_STP &&
          lk_tx_column[s][16]) begin
        window_taken[s]++;
        if (late_on[s] && window_taken[s] > window_most[s]) window_most[s] = window_taken[s];
      end
      pending_before[s] = lk_tx_pending[s];
    end

    // Boundaries with a set due and a VC1 TLP granted but not yet offered
    if (late_on[ROOT] && u_root.u_os_tx.starting && !u_root.u_os_tx.in_packet &&
        u_root.u_os_tx.aos_waiting && u_root.u_os_tx.packet_pending &&
        !u_root.u_os_tx.tlp_offered)
      late_boundaries[ROOT][int'(u_root.u_os_tx.extension_pending)][late_delay[ROOT]]++;
  end

  // A TLP offered under lk_tx_pending goes first whatever its channel
  function automatic int offer_of(input logic valid, input logic pending,
                                  input logic [8:0] lane0);
    if (!valid)          return OFFER_NONE;
    if (pending)         return OFFER_VC1;
    if (lane0 == S_SDP)  return OFFER_DLLP;
    return OFFER_VC0;
  endfunction

  always @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      packet head;
      int    offer;

      if (lk_tx_ready[s] && !lk_tx_valid[s])
        port_fault(s, "lk_tx_ready without lk_tx_valid", "");
      if (lk_tx_ready[s] && !lk_link_up[s])
        port_fault(s, "lk_tx_ready outside L0", "");

      // Column taken in the cycle that ends
      offer = offer_of(lk_tx_valid[s], lk_tx_pending[s], lk_tx_column[s][8:0]);
      if (!sending[s] && offer < boundary_offer[s]) boundary_offer[s] = offer;
      if (lk_tx_valid[s] && lk_tx_ready[s]) begin
        if (!sending[s]) begin
          if (offered[s].vc1)       current[s] = vc1_waiting[s].pop_front();
          else if (offered[s].dllp) current[s] = dllp_waiting[s].pop_front();
          else                      current[s] = vc0_waiting[s].pop_front();
          if (current[s] != offered[s])
            fail($sformatf("%s source took a packet it did not offer", side_name(s)));
          chosen[s] = null;
          if (aos_waiting[s] && current[s].vc1) begin
            vc1_ahead_seen[s]++;
            if (vc1_ahead_seen[s] > 6)
              port_fault(s, "more than six VC1 TLPs taken ahead of a due AOS", "");
          end
          current[s].offer = boundary_known[s] ? boundary_offer[s] : OFFER_NONE;
          if (!(current[s].dllp && current[s].symbols[1] == S_REQUEST_TYPE)) to_far[s].push_back(current[s]);
          to_wire[s].push_back(current[s]);
          packets_sent[s]++;
          if (current[s].vc1) vc1_sent[s]++;
          if (current[s].dllp) dllps_sent[s]++;
          sending[s]      = 1'b1;
          column_index[s] = 0;
        end
        column_index[s]++;
        if (column_index[s] == current[s].columns()) begin
          sending[s]        = 1'b0;
          boundary_known[s] = 1'b1;
          boundary_offer[s] = OFFER_VC1;
          if (late_on[s] && !current[s].dllp) begin
            if (!current[s].vc1) begin
              late_left[s] = $urandom_range(1, late_burst_most[s]) - 1;
              head          = make_trigger(numbered[s]++);
              head.ready_at = now + longint'(late_delay[s]);
              vc1_waiting[s].push_back(head);
            end else if (late_left[s] > 0) begin
              late_left[s]--;
              head          = make_trigger(numbered[s]++);
              head.ready_at = now + longint'($urandom_range(1, 3));
              vc1_waiting[s].push_back(head);
            end else begin
              vc0_waiting[s].push_back(make_short_write(numbered[s]++));
            end
          end
        end
      end

      if (!own_rst_n[s] || !lk_link_up[s]) begin
        if (own_rst_n[s] && sending[s])
          fail($sformatf("%s left L0 inside packet %0d", side_name(s), current[s].number));
        sending[s]        = 1'b0;
        boundary_known[s] = 1'b0;
      end
      if (!own_rst_n[s]) begin
        vc0_waiting[s].delete();
        vc1_waiting[s].delete();
        dllp_waiting[s].delete();
      end

      // Stream arrivals
      if (vc1_stream[s] && lk_link_up[s] && vc1_waiting[s].size() < 2)
        vc1_waiting[s].push_back(make_trigger(numbered[s]++));
      if (stage_vc0[s] && lk_link_up[s] && vc0_waiting[s].size() == 0)
        vc0_waiting[s].push_back(make_write(numbered[s]++));

      // Arrivals, at most three waiting
      if (traffic_on && lk_link_up[s] && now >= next_arrival[s] &&
          vc0_waiting[s].size() + vc1_waiting[s].size() + dllp_waiting[s].size() < 3) begin
        head = make_packet(numbered[s]++);
        if (head.vc1)       vc1_waiting[s].push_back(head);
        else if (head.dllp) dllp_waiting[s].push_back(head);
        else                vc0_waiting[s].push_back(head);
        next_arrival[s] = now + longint'(gap_cycles());
      end

      // Offer for the next cycle: the packet under way, else VC1, DLLP, VC0.
      // lk_tx_pending stays up while a VC1 TLP waits behind a packet, and a
      // granted VC1 TLP that is not yet framed holds back the others. A TLP
      // once offered is chosen and stays pending until it is taken, and no
      // VC0 TLP is chosen while the lane unit has a set due.
      head = null;
      if (!own_rst_n[s] || !lk_link_up[s]) chosen[s] = null;
      if (!sending[s] && lk_link_up[s]) begin
        if (chosen[s] != null) head = chosen[s];
        else if (stage_vc0[s] && vc0_waiting[s].size() > 0 && !lk_tx_set_due[s]) head = vc0_waiting[s][0];
        else if (vc1_waiting[s].size() > 0) begin
          if (now >= vc1_waiting[s][0].ready_at) head = vc1_waiting[s][0];
        end
        else if (dllp_waiting[s].size() > 0) head = dllp_waiting[s][0];
        else if (vc0_waiting[s].size() > 0 && !lk_tx_set_due[s]) head = vc0_waiting[s][0];
      end
      if (head != null) begin
        if (!head.dllp) chosen[s] = head;
      end
      offered[s] = head;
      lk_tx_valid[s]   <= sending[s] || head != null;
      lk_tx_column[s]  <= sending[s]     ? current[s].column(column_index[s]) :
                          (head != null) ? head.column(0) : '0;
      lk_tx_pending[s] <= lk_link_up[s] && (vc1_waiting[s].size() > 0 || chosen[s] != null);
    end
  end

  // --------------------------------------------------------------------------
  // Wire monitors
  // --------------------------------------------------------------------------
  `include "code_tables.svh"

  function automatic int ones(input logic [5:0] bits);
    int n;
    n = 0;
    for (int i = 0; i < 6; i++) n += int'(bits[i]);
    return n;
  endfunction

  // Code group of a symbol for either running disparity, bit 0 = a
  function automatic logic [9:0] reference_code(input logic k, input logic [7:0] value,
                                                input logic positive);
    int         x;
    int         y;
    logic [5:0] row;
    logic [5:0] six;
    logic [3:0] four;
    logic       middle;

    x      = int'(value[4:0]);
    y      = int'(value[7:5]);
    row    = (k && x == 28) ? 6'd32 : 6'(x);
    six    = positive ? six_pos[row] : six_neg[row];
    middle = (ones(six) > 3) ? 1'b1 : (ones(six) < 3) ? 1'b0 : positive;
    if (k) begin
      four = middle ? four_k_pos[y] : four_k_neg[y];
    end else begin
      row = 6'(y);
      if (y == 7 && ((!middle && (x == 17 || x == 18 || x == 20)) ||
                     (middle && (x == 11 || x == 13 || x == 14)))) row = 6'd8;
      four = middle ? four_d_pos[row[3:0]] : four_d_neg[row[3:0]];
    end
    return {four[0], four[1], four[2], four[3], six[0], six[1], six[2], six[3], six[4], six[5]};
  endfunction

  function automatic logic valid_k(input logic [7:0] value);
    return value[4:0] == 5'd28 ||
           (value[7:5] == 3'd7 && (value[4:0] == 5'd23 || value[4:0] == 5'd27 ||
                                   value[4:0] == 5'd29 || value[4:0] == 5'd30));
  endfunction

  // Decode table: known flag, then the nine-bit symbol
  logic [9:0] wire_table [1024];

  initial begin
    for (int code = 0; code < 1024; code++) wire_table[code] = '0;
    for (int positive = 0; positive < 2; positive++) begin
      for (int k = 0; k < 2; k++) begin
        for (int value = 0; value < 256; value++) begin
          if (k == 0 || valid_k(8'(value)))
            wire_table[reference_code(1'(k), 8'(value), 1'(positive))] = {1'b1, 1'(k), 8'(value)};
        end
      end
    end
  end

  localparam int PARSE_IDLE   = 0;
  localparam int PARSE_OPENED = 1;
  localparam int PARSE_SET    = 2;
  localparam int PARSE_BODY   = 3;
  localparam int PARSE_PACKET = 4;

  int         wire_parse [2];
  int         wire_left [2];
  bit         wire_stopped [2];
  bit         wire_request [2];
  packet      wire_packet [2];
  logic [8:0] wire_symbols [2][$];

  // Columns since the last packet of the link layer
  int         gap_columns [2];
  int         gap_idle [2];
  int         gap_sets [2];
  bit         gap_training [2];
  int         last_offer [2];

  int         wire_aos [2];
  int         wire_extended [2];
  int         wire_requests [2];
  int         wire_packets [2];
  int         vc1_boundaries [2];
  int         dllp_boundaries [2];
  int         aos_after_vc1 [2];
  int         sets_before_vc0 [2];

  task automatic wire_fault(input int side, input string text);
    fail($sformatf("%s wire: %s", side_name(side), text));
    wire_stopped[side] = 1'b1;
  endtask

  task automatic wire_start(input int side, input logic [8:0] symbol [3]);
    packet expected;

    wire_symbols[side].delete();
    wire_request[side] = symbol[0] == S_SDP && symbol[1] == S_REQUEST_TYPE;
    wire_parse[side]   = PARSE_PACKET;
    if (wire_request[side]) return;

    if (to_wire[side].size() == 0) begin
      wire_fault(side, "packet that the lane unit never took");
      return;
    end
    expected          = to_wire[side].pop_front();
    wire_packet[side] = expected;

    // Boundary order: a waiting VC1 TLP goes first, except behind a due AOS
    // once its window has closed, a DLLP follows only the lane unit's own AOS
    // request, and an offered column is never held by idle
    if (expected.offer == OFFER_VC1) begin
      vc1_boundaries[side]++;
      if (gap_columns[side] != gap_sets[side] || gap_training[side])
        wire_fault(side, $sformatf("VC1 packet %0d behind %0d columns (%0d ordered-set, %0d idle)",
                                   expected.number, gap_columns[side], gap_sets[side],
                                   gap_idle[side]));
    end
    if (expected.offer == OFFER_DLLP) begin
      dllp_boundaries[side]++;
      if (gap_sets[side] != 0 || gap_idle[side] != 0)
        wire_fault(side, $sformatf("DLLP %0d sent behind %0d ordered-set and %0d idle columns",
                                   expected.number, gap_sets[side], gap_idle[side]));
    end
    if (!expected.vc1 && !expected.dllp && gap_sets[side] != 0) sets_before_vc0[side]++;
    if (expected.offer == OFFER_VC0) begin
      if (gap_idle[side] != 0 || gap_training[side])
        wire_fault(side, $sformatf("packet %0d sent behind %0d idle columns", expected.number,
                                   gap_idle[side]));
    end
  endtask

  task automatic wire_collect(input int side, input logic [8:0] symbol [3]);
    bit ended;
    bit same;

    ended = 1'b0;
    for (int l = 0; l < 3; l++) begin
      wire_symbols[side].push_back(symbol[l]);
      if (symbol[l] == S_END || symbol[l] == S_EDB) ended = 1'b1;
    end

    if (wire_request[side]) begin
      gap_columns[side]++;
      if (wire_symbols[side].size() > 9) wire_fault(side, "AOS request longer than a DLLP");
      if (ended) begin
        if (wire_symbols[side].size() != 9 || wire_symbols[side][7] != S_END)
          wire_fault(side, "malformed AOS request");
        wire_requests[side]++;
        wire_parse[side] = PARSE_IDLE;
      end
      return;
    end

    if (wire_symbols[side].size() > wire_packet[side].symbols.size()) begin
      wire_fault(side, $sformatf("packet %0d longer than sent", wire_packet[side].number));
      return;
    end
    if (ended) begin
      same = wire_symbols[side].size() == wire_packet[side].symbols.size();
      for (int i = 0; i < wire_symbols[side].size() && same; i++)
        if (wire_symbols[side][i] != wire_packet[side].symbols[i]) same = 1'b0;
      if (!same) wire_fault(side, $sformatf("packet %0d differs from the columns taken",
                                               wire_packet[side].number));
      wire_packets[side]++;
      last_offer[side]   = wire_packet[side].offer;
      gap_columns[side]  = 0;
      gap_idle[side]     = 0;
      gap_sets[side]     = 0;
      gap_training[side] = 1'b0;
      wire_parse[side]   = PARSE_IDLE;
    end
  endtask

  always @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      logic [8:0] symbol [3];
      logic [9:0] entry;
      bit         known;
      bit         idle;
      bit         all_com;
      bit         any_com;

      known   = 1'b1;
      idle    = 1'b1;
      all_com = 1'b1;
      any_com = 1'b0;
      for (int l = 0; l < 3; l++) begin
        entry     = wire_table[wire_column[s][10*l +: 10]];
        known     = known && entry[9];
        symbol[l] = entry[8:0];
        idle      = idle && symbol[l] == S_PAD;
        all_com   = all_com && symbol[l] == S_COM;
        any_com   = any_com || symbol[l] == S_COM;
      end

      if (!port_checks || !own_rst_n[s] || wire_stopped[s] || !wire_strobe[s]) begin
      end else if (!known) begin
        wire_fault(s, $sformatf("invalid code group in column %h", wire_column[s]));
      end else begin
        unique case (wire_parse[s])
          PARSE_IDLE: begin
            if (symbol[0] == S_STP || symbol[0] == S_SDP) begin
              wire_start(s, symbol);
              if (!wire_stopped[s]) wire_collect(s, symbol);
            end else begin
              gap_columns[s]++;
              if (idle) begin
                gap_idle[s]++;
              end else if (all_com) begin
                gap_sets[s]++;
                wire_parse[s] = PARSE_OPENED;
              end else begin
                wire_fault(s, $sformatf("column %03h %03h %03h between packets", symbol[0],
                                        symbol[1], symbol[2]));
              end
            end
          end

          PARSE_OPENED: begin
            gap_columns[s]++;
            gap_sets[s]++;
            if (symbol[0] == S_COM) begin
              gap_training[s] = 1'b1;
            end else if (symbol[0] == S_ALN || symbol[0] == S_ALX) begin
              wire_parse[s] = PARSE_BODY;
              wire_left[s]  = (symbol[0] == S_ALN) ? AOS_COLUMNS - 2 : EXT_AOS_COLUMNS - 2;
              if (symbol[0] == S_ALN) wire_aos[s]++;
              else                    wire_extended[s]++;
              if (symbol[0] == S_ALN && gap_columns[s] == 2 && last_offer[s] == OFFER_VC1)
                aos_after_vc1[s]++;
            end else begin
              gap_training[s] = 1'b1;
              wire_parse[s]   = PARSE_SET;
              wire_left[s]    = TS_COLUMNS - 2;
            end
          end

          PARSE_SET, PARSE_BODY: begin
            gap_columns[s]++;
            gap_sets[s]++;
            if (wire_parse[s] == PARSE_BODY && !all_com)
              wire_fault(s, $sformatf("column %03h %03h %03h inside an AOS body", symbol[0],
                                      symbol[1], symbol[2]));
            if (--wire_left[s] == 0) wire_parse[s] = PARSE_IDLE;
          end

          PARSE_PACKET: begin
            if (any_com) wire_fault(s, $sformatf("ordered set inside packet %0d",
                                                 wire_request[s] ? -1 : wire_packet[s].number));
            else         wire_collect(s, symbol);
          end

          default: wire_fault(s, "parser lost");
        endcase
      end
    end
  end

  // Recovery mark on the wire
  // CTRL bit 1 of every training set sent in Recovery is set and of every
  // set sent in Config clear. A set is judged only once its sender has been
  // in one state for 64 cycles, which covers the transmit pipeline.
  localparam int MARK_SETTLE = 64;

  int         set_column [2];
  longint     state_since [2];
  logic [3:0] mark_state [2];
  int         sets_marked [2];
  int         sets_unmarked [2];
  bit         mark_reported [2];

  always @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      logic [9:0] entry;
      bit         all_com;
      bit         expected;

      if (ltssm_state[s] != mark_state[s] || !own_rst_n[s]) state_since[s] = now;
      mark_state[s] = ltssm_state[s];

      if (!own_rst_n[s]) begin
        set_column[s] = 0;
      end else if (wire_strobe[s]) begin
        all_com = 1'b1;
        for (int l = 0; l < 3; l++) begin
          entry   = wire_table[wire_column[s][10*l +: 10]];
          all_com = all_com && entry[9] && entry[8:0] == S_COM;
        end
        entry = wire_table[wire_column[s][9:0]];
        if (all_com) begin
          set_column[s] = 1;
        end else if (set_column[s] == 1) begin
          set_column[s] = (entry[8:0] == S_ALN || entry[8:0] == S_ALX || !entry[9]) ? 0 : 2;
        end else if (set_column[s] == 2) begin
          set_column[s] = 3;
        end else if (set_column[s] == 3) begin
          set_column[s] = 0;
          if (entry[9] && !entry[8] &&
              (ltssm_state[s] == STATE_CONFIG || ltssm_state[s] == STATE_RECOVERY) &&
              now - state_since[s] >= longint'(MARK_SETTLE)) begin
            expected = ltssm_state[s] == STATE_RECOVERY;
            if (entry[1]) sets_marked[s]++;
            else          sets_unmarked[s]++;
            if (entry[1] != expected && !mark_reported[s]) begin
              mark_reported[s] = 1'b1;
              fail($sformatf("%s sent a training set with CTRL %02h in %s", side_name(s),
                             entry[7:0], expected ? "Recovery" : "Config"));
            end
          end
        end else begin
          set_column[s] = 0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Scripted far end
  // --------------------------------------------------------------------------
  // Columns queued by a test go first. An empty queue takes one more unit of
  // the fill, a whole training set or a single column, so a queued run always
  // starts on a set boundary.
  localparam int FILL_COM  = 0;
  localparam int FILL_TS1  = 1;
  localparam int FILL_TS2  = 2;
  localparam int FILL_IDLE = 3;

  localparam logic [7:0] SCRIPT_LINK = 8'd2;

  int          script_fill [2] = '{default: FILL_COM};
  logic [7:0]  script_control [2] = '{default: 8'h00};
  logic [26:0] script_queue [2][$];
  logic        script_disparity [2][3];
  longint      script_columns [2];

  // A side only indexes the arrays
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [26:0] same_column(input logic [8:0] symbol);
    return {symbol, symbol, symbol};
  endfunction

  function automatic void script_set(input int side, input logic [7:0] id);
    script_queue[side].push_back(same_column(S_COM));
    script_queue[side].push_back(same_column({1'b0, SCRIPT_LINK}));
    script_queue[side].push_back({9'h002, 9'h001, 9'h000});
    script_queue[side].push_back(same_column({1'b0, script_control[side]}));
    repeat (4) script_queue[side].push_back(same_column({1'b0, id}));
  endfunction

  function automatic void script_aos(input int side);
    script_queue[side].push_back(same_column(S_COM));
    script_queue[side].push_back(same_column(S_ALN));
    repeat (AOS_COLUMNS - 2) script_queue[side].push_back(same_column(S_COM));
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic running_disparity(input logic [9:0] code, input logic positive);
    int count;
    count = 0;
    for (int i = 0; i < 10; i++) count += int'(code[i]);
    return (count > 5) ? 1'b1 : (count < 5) ? 1'b0 : positive;
  endfunction

  initial begin
    for (int s = 0; s < 2; s++) begin
      for (int l = 0; l < 3; l++) script_disparity[s][l] = 1'b0;
      script_column[s]  = '0;
      script_columns[s] = 0;
    end
  end

  // A column is taken at every strobe of the far end's gear side
  always @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (wire_strobe[1 - s]) begin
        logic [26:0] next;
        logic [29:0] coded;

        if (script_queue[s].size() == 0) begin
          unique case (script_fill[s])
            FILL_TS1:  script_set(s, TS1_ID);
            FILL_TS2:  script_set(s, TS2_ID);
            FILL_IDLE: script_queue[s].push_back(same_column(S_PAD));
            default:   script_queue[s].push_back(same_column(S_COM));
          endcase
        end
        next = script_queue[s].pop_front();
        for (int l = 0; l < 3; l++) begin
          coded[10*l +: 10] = reference_code(next[9*l + 8], next[9*l +: 8],
                                             script_disparity[s][l]);
          script_disparity[s][l] = running_disparity(coded[10*l +: 10], script_disparity[s][l]);
        end
        script_column[s] <= coded;
        script_columns[s]++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Receive checkers
  // --------------------------------------------------------------------------
  bit         rx_in_packet [2];
  bit         rx_stopped [2];
  bit         rx_request [2];
  packet      rx_packet [2];
  logic [8:0] rx_symbols [2][$];
  int         rx_packets [2];
  int         rx_requests [2];

  task automatic rx_fault(input int side, input string text);
    fail($sformatf("%s lk_rx: %s", side_name(side), text));
    rx_stopped[side] = 1'b1;
  endtask

  task automatic rx_column(input int side);
    logic [8:0] symbol [3];
    bit         idle;
    bit         ended;
    bit         same;

    idle  = 1'b1;
    ended = 1'b0;
    for (int l = 0; l < 3; l++) begin
      symbol[l] = lk_rx_column[side][9*l +: 9];
      idle      = idle && symbol[l] == S_PAD;
    end

    // Start of a packet
    if (!rx_in_packet[side]) begin
      if (idle) return;
      if (symbol[0] != S_STP && symbol[0] != S_SDP) begin
        rx_fault(side, $sformatf("column %03h %03h %03h between packets", symbol[0], symbol[1],
                                 symbol[2]));
        return;
      end
      rx_in_packet[side] = 1'b1;
      rx_symbols[side].delete();
      rx_request[side] = symbol[0] == S_SDP && symbol[1] == S_REQUEST_TYPE;
      if (!rx_request[side]) begin
        if (to_far[1 - side].size() == 0) begin
          rx_fault(side, "packet that was never sent");
          return;
        end
        rx_packet[side] = to_far[1 - side].pop_front();
      end
    end

    // Symbols up to END or EDB
    for (int l = 0; l < 3; l++) begin
      if (rx_symbols[side].size() > 0 && symbol[l][8] && symbol[l] != S_END &&
          symbol[l] != S_EDB && symbol[l] != S_PAD) begin
        rx_fault(side, $sformatf("control symbol %03h inside packet %0d", symbol[l],
                                 rx_request[side] ? -1 : rx_packet[side].number));
        return;
      end
      rx_symbols[side].push_back(symbol[l]);
      if (symbol[l] == S_END || symbol[l] == S_EDB) ended = 1'b1;
    end

    if (rx_request[side]) begin
      if (rx_symbols[side].size() > 9) rx_fault(side, "AOS request longer than a DLLP");
      if (ended) begin
        rx_requests[side]++;
        rx_in_packet[side] = 1'b0;
      end
      return;
    end

    if (rx_symbols[side].size() > rx_packet[side].symbols.size()) begin
      rx_fault(side, $sformatf("packet %0d longer than sent", rx_packet[side].number));
      return;
    end
    if (ended) begin
      same = rx_symbols[side].size() == rx_packet[side].symbols.size();
      for (int i = 0; i < rx_symbols[side].size() && same; i++)
        if (rx_symbols[side][i] != rx_packet[side].symbols[i]) same = 1'b0;
      if (!same) rx_fault(side, $sformatf("packet %0d differs from the one sent",
                                             rx_packet[side].number));
      rx_packets[side]++;
      rx_in_packet[side] = 1'b0;
    end
  endtask

  // The link-state outputs follow the LTSSM state a cycle late
  logic [3:0] state_before [2];

  always @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (port_checks && own_rst_n[s]) begin
        // Link state as the link layer sees it, pattern mode being off
        if (lk_link_up[s] != (state_before[s] == STATE_L0))
          port_fault(s, "lk_link_up", $sformatf(" %0d after state %0d", lk_link_up[s],
                                                  state_before[s]));
        if (lk_recovery[s] != (state_before[s] == STATE_RECOVERY))
          port_fault(s, "lk_recovery", $sformatf(" %0d after state %0d", lk_recovery[s],
                                                   state_before[s]));
        if (lk_link_reset[s] != !(state_before[s] == STATE_L0 || state_before[s] == STATE_RECOVERY))
          port_fault(s, "lk_link_reset", $sformatf(" %0d after state %0d", lk_link_reset[s],
                                                     state_before[s]));
      end
      state_before[s] <= own_rst_n[s] ? ltssm_state[s] : STATE_DETECT;

      if (!port_checks || !own_rst_n[s] || rx_stopped[s]) begin
      end else if (lk_rx_valid[s] && !lk_link_up[s]) begin
        rx_fault(s, "column outside L0");
      end else if (!lk_link_up[s] && rx_in_packet[s]) begin
        rx_fault(s, "link left L0 inside a packet");
      end else if (lk_rx_valid[s] && lk_rx_error[s] != '0) begin
        rx_fault(s, $sformatf("error flags %b", lk_rx_error[s]));
      end else if (lk_rx_valid[s]) begin
        rx_column(s);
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
      // The other end can take the TS1 that this end sends on its way to
      // Detect into Recovery, and the exchanges then cross, which takes this
      // end to Detect once more
      expect_reg_range(s, LINK_DOWNS, downs[s] + 1, downs[s] + 2);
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

  // Link layer traffic both ways until each end has received its share
  task automatic run_traffic(input string what, input int packets, input int limit_us);
    int     elapsed_us;
    int     window_us;
    longint started;
    int     earlier [2];
    int     busy;
    logic   side;

    for (int s = 0; s < 2; s++) begin
      clear_counters(s);
      wire_aos[s]        = 0;
      wire_extended[s]   = 0;
      wire_requests[s]   = 0;
      wire_packets[s]    = 0;
      vc1_boundaries[s]  = 0;
      dllp_boundaries[s] = 0;
      aos_after_vc1[s]   = 0;
      sets_before_vc0[s] = 0;
      rx_packets[s]      = 0;
      rx_requests[s]     = 0;
      packets_sent[s]    = 0;
      vc1_sent[s]        = 0;
      dllps_sent[s]      = 0;
    end
    earlier    = drops;
    started    = now;
    traffic_on = 1'b1;

    // Wrap requests on random pairs keep extended AOS and requests coming
    elapsed_us = 0;
    while ((rx_packets[ROOT] < packets || rx_packets[CARD] < packets) && elapsed_us < limit_us &&
           errors == 0) begin
      cycles(US);
      elapsed_us++;
      if (elapsed_us % 37 == 0) begin
        side = 1'($urandom_range(0, 1));
        want_wrap[side] = 3'b001 << $urandom_range(0, 2);
        cycles(1);
        want_wrap[side] = 3'b000;
      end
    end

    // Drain
    traffic_on = 1'b0;
    busy = 1;
    for (int i = 0; i < 20 * US && busy != 0; i++) begin
      cycles(1);
      busy = 0;
      for (int s = 0; s < 2; s++)
        busy += vc0_waiting[s].size() + vc1_waiting[s].size() + dllp_waiting[s].size() +
                int'(sending[s]) + to_far[s].size() + to_wire[s].size() + int'(rx_in_packet[s]);
    end
    if (busy != 0) fail($sformatf("%s: packets still on their way 20 us after the sources stopped",
                                  what));

    // Outstanding wrap requests are answered within 8 us
    cycles(30 * US);
    window_us = int'((now - started) / longint'(US));
    for (int s = 0; s < 2; s++) begin
      $display("%s, %s sent %0d packets (%0d VC1, %0d DLLP) in %0d us, far end received %0d",
               what, side_name(s), packets_sent[s], vc1_sent[s], dllps_sent[s], elapsed_us,
               rx_packets[1 - s]);
      $display("%s, %s wire: %0d AOS, %0d extended, %0d requests", what, side_name(s),
               wire_aos[s], wire_extended[s], wire_requests[s]);
      $display("%s, %s boundaries: %0d VC1, %0d DLLP, %0d VC0 behind sets, %0d AOS after a VC1",
               what, side_name(s), vc1_boundaries[s], dllp_boundaries[s], sets_before_vc0[s],
               aos_after_vc1[s]);
      if (drops[s] != earlier[s]) fail($sformatf("%s left L0 during %s", side_name(s), what));
      check_range($sformatf("%s packets received by the %s", what, side_name(1 - s)),
                  rx_packets[1 - s], packets, packets + 1000);
      check($sformatf("%s packets on the %s wire", what, side_name(s)), 32'(wire_packets[s]),
            32'(packets_sent[s]));
      check_range($sformatf("%s AOS on the %s wire", what, side_name(s)), wire_aos[s],
                  window_us / (2 * PACKET_AOS_US), window_us / PACKET_AOS_US + 1);
      check_range($sformatf("%s ordered sets in front of a waiting VC0 TLP on the %s wire", what,
                            side_name(s)), sets_before_vc0[s], 10, packets);
      check_range($sformatf("%s VC1 boundaries on the %s wire", what, side_name(s)),
                  vc1_boundaries[s], 10, packets);
      check_range($sformatf("%s DLLP boundaries on the %s wire", what, side_name(s)),
                  dllp_boundaries[s], 10, packets);
      check_range($sformatf("%s extended AOS on the %s wire", what, side_name(s)),
                  wire_extended[s], 1, 1000);

      // Registers agree with the wire within the clearing skew, and read zero
      // in the product image, which has no such counters
      if (BRINGUP) begin
        expect_reg_range(s, AOS_SENT, wire_aos[s] - 1, wire_aos[s] + 1);
        expect_reg_range(s, EXT_AOS_SENT, wire_extended[s] - 1, wire_extended[s] + 1);
        expect_reg_range(s, AOS_REQUESTS_SENT, wire_requests[s] - 1, wire_requests[s] + 1);
        expect_reg_range(s, AOS_REQUESTS_RECEIVED, rx_requests[s] - 1, rx_requests[s] + 1);
      end else begin
        for (int offset = int'(AOS_SENT); offset <= int'(AOS_REQUESTS_RECEIVED); offset += 4)
          expect_reg(s, 8'(offset), 0);
      end
      check_range($sformatf("%s AOS requests received by the %s", what, side_name(1 - s)),
                  rx_requests[1 - s], wire_requests[s] - 1, wire_requests[s] + 1);
      expect_reg(s, RECOVERIES, 0);
      expect_reg(s, LINK_DOWNS, 0);
      expect_clean(s);
    end
  endtask

  // The link layer's retrain request takes both ends through Recovery
  task automatic retrain_from(input int side);
    bit recovered [2];
    bit reset_seen [2];
    int entry;
    int waited;

    for (int s = 0; s < 2; s++) begin
      clear_counters(s);
      recovered[s]  = 1'b0;
      reset_seen[s] = 1'b0;
    end

    lk_retrain_request[side] = 1'b1;
    cycles(1);
    lk_retrain_request[side] = 1'b0;
    entry = -1;
    for (waited = 0; waited < 300 * US; waited++) begin
      for (int s = 0; s < 2; s++) begin
        if (lk_recovery[s]) recovered[s] = 1'b1;
        if (lk_link_reset[s]) reset_seen[s] = 1'b1;
        if (!lk_link_up[s] && !lk_recovery[s]) reset_seen[s] = 1'b1;
      end
      if (entry < 0 && lk_recovery[side]) entry = waited;
      if (recovered[ROOT] && recovered[CARD] && lk_link_up[ROOT] && lk_link_up[CARD]) break;
      cycles(1);
    end
    $display("lk_retrain_request from the %s: Recovery after %0d cycles, L0 again after %0d us",
             side_name(side), entry, waited / US);
    check_range($sformatf("%s cycles to Recovery", side_name(side)), entry, 0, US);
    for (int s = 0; s < 2; s++) begin
      if (!recovered[s]) fail($sformatf("%s lk_recovery never rose", side_name(s)));
      if (reset_seen[s]) fail($sformatf("%s lk_link_reset rose during retraining", side_name(s)));
      if (!lk_link_up[s]) fail($sformatf("%s not back in L0", side_name(s)));
      expect_reg(s, RECOVERIES, 1);
      expect_reg(s, LINK_DOWNS, 0);
    end
  endtask

  task automatic test_packets();
    int took;

    rst_n = 1'b0;
    cycles(5);
    rst_n = 1'b1;
    cycles(2);
    port_checks = 1'b1;
    for (int s = 0; s < 2; s++) begin
      write_reg(s, CONTROL, 32'h0);
      write_reg(s, AOS_INTERVAL, PACKET_AOS_US);
      expect_reg(s, CONTROL, 32'h0);
      if (lk_link_up[s] || !lk_link_reset[s])
        fail($sformatf("%s link data port up before training", side_name(s)));
    end

    wait_up(300, took);
    $display("trained in %0d us", took);
    for (int s = 0; s < 2; s++) begin
      expect_reg(s, STATUS, 32'h1F3);
      if (!lk_link_up[s] || lk_link_reset[s] || lk_recovery[s])
        fail($sformatf("%s link data port not up in L0", side_name(s)));
    end

    run_traffic("first run", 3000, 8000);
    retrain_from(ROOT);
    retrain_from(CARD);
    run_traffic("after retraining", 1000, 3000);
  endtask

  // AOS behind a stream of VC1 TLPs
  // Triggers wait back to back on the root while its AOS falls due every
  // 10 us, the card then asks for an extended AOS, and last the root's link
  // layer offers a framed write ahead of the triggers. Every AOS and extended
  // AOS must start within one large item and six triggers of falling due,
  // and no write may start while one is due.
  localparam int AOS_WAIT_LIMIT = 34 * US / 10;

  task automatic test_aos();
    int took;
    int aos_before;
    int extended_before;

    rst_n = 1'b0;
    cycles(5);
    rst_n = 1'b1;
    cycles(2);
    port_checks = 1'b1;
    for (int s = 0; s < 2; s++) begin
      write_reg(s, CONTROL, 32'h0);
      write_reg(s, AOS_INTERVAL, 10);
    end
    wait_up(300, took);
    $display("trained in %0d us", took);
    for (int s = 0; s < 2; s++) begin
      aos_wait_most[s]       = 0;
      extension_wait_most[s] = 0;
    end

    aos_before = wire_aos[ROOT];
    vc1_stream[ROOT] = 1'b1;
    hold_up(80);
    $display("trigger stream: %0d AOS, longest wait %0d ns", wire_aos[ROOT] - aos_before,
             int'(aos_wait_most[ROOT]) * 1000 / US);
    check_range("AOS in 80 us of triggers", wire_aos[ROOT] - aos_before, 6, 9);
    check_range("AOS wait behind triggers (cycles)", int'(aos_wait_most[ROOT]), 0, AOS_WAIT_LIMIT);

    extended_before = wire_extended[ROOT];
    want_wrap[CARD] = 3'b001;
    hold_up(30);
    want_wrap[CARD] = 3'b000;
    hold_up(10);
    $display("trigger stream with wrap requests: %0d extended AOS, longest wait %0d ns",
             wire_extended[ROOT] - extended_before, int'(extension_wait_most[ROOT]) * 1000 / US);
    check_range("extended AOS in the trigger stream", wire_extended[ROOT] - extended_before, 1, 20);
    check_range("extended AOS wait behind triggers (cycles)", int'(extension_wait_most[ROOT]), 0,
                AOS_WAIT_LIMIT);

    aos_wait_most[ROOT] = 0;
    aos_before = wire_aos[ROOT];
    stage_vc0[ROOT] = 1'b1;
    hold_up(60);
    $display("writes framed ahead of triggers: %0d AOS, longest wait %0d ns",
             wire_aos[ROOT] - aos_before, int'(aos_wait_most[ROOT]) * 1000 / US);
    check_range("AOS with writes framed ahead", wire_aos[ROOT] - aos_before, 4, 7);
    check_range("AOS wait behind a write and triggers (cycles)", int'(aos_wait_most[ROOT]), 0,
                AOS_WAIT_LIMIT);

    stage_vc0[ROOT]  = 1'b0;
    vc1_stream[ROOT] = 1'b0;
    hold_up(20);
    for (int s = 0; s < 2; s++) expect_reg(s, RECOVERIES, 0);
  endtask

  // Due sets behind late VC1 offers
  // Short writes alternate with triggers whose STP is framed 0 to 3 cycles
  // after lk_tx_pending rises, singly and in bursts of up to eight with
  // gaps, while the root's AOS falls due every 2 us, first alone and then
  // with the card asking for extended AOS. No set may start ahead of a
  // pending trigger before six have gone in its window.
  task automatic test_aos_late();
    int took;

    rst_n = 1'b0;
    cycles(5);
    rst_n = 1'b1;
    cycles(2);
    port_checks = 1'b1;
    for (int s = 0; s < 2; s++) begin
      write_reg(s, CONTROL, 32'h0);
      write_reg(s, AOS_INTERVAL, (s == ROOT) ? 2 : 10);
    end
    wait_up(300, took);
    $display("trained in %0d us", took);
    aos_wait_most[ROOT]       = 0;
    extension_wait_most[ROOT] = 0;

    late_on[ROOT] = 1'b1;
    vc0_waiting[ROOT].push_back(make_short_write(numbered[ROOT]++));
    for (int delay = 0; delay < 4; delay++) begin
      late_delay[ROOT] = delay;
      for (int wrap = 0; wrap < 2; wrap++) begin
        want_wrap[CARD] = (wrap != 0) ? 3'b001 : 3'b000;
        late_burst_most[ROOT] = 1;
        hold_up(30);
        late_burst_most[ROOT] = 8;
        hold_up(30);
      end
      $display("STP %0d cycles late: %0d AOS and %0d extended AOS boundaries with a trigger pending",
               delay, late_boundaries[ROOT][0][delay], late_boundaries[ROOT][1][delay]);
      if (delay > 0) begin
        check_range($sformatf("AOS boundaries, STP %0d cycles late", delay),
                    late_boundaries[ROOT][0][delay], 1, 1_000_000);
        check_range($sformatf("extended AOS boundaries, STP %0d cycles late", delay),
                    late_boundaries[ROOT][1][delay], 1, 1_000_000);
      end
    end
    want_wrap[CARD] = 3'b000;
    late_on[ROOT]   = 1'b0;
    hold_up(20);

    $display("late offers: %0d triggers sent, at most %0d in one window, longest waits %0d ns (AOS) and %0d ns (extended AOS)",
             vc1_sent[ROOT], window_most[ROOT], int'(aos_wait_most[ROOT]) * 1000 / US,
             int'(extension_wait_most[ROOT]) * 1000 / US);
    check_range("most triggers in one window", window_most[ROOT], 6, 6);
    check_range("AOS wait behind late triggers (cycles)", int'(aos_wait_most[ROOT]), 0,
                AOS_WAIT_LIMIT);
    check_range("extended AOS wait behind late triggers (cycles)",
                int'(extension_wait_most[ROOT]), 0, AOS_WAIT_LIMIT);
    for (int s = 0; s < 2; s++) expect_reg(s, RECOVERIES, 0);
  endtask

  // AOS requests with a bad mask
  // The card's link layer sends type 30h DLLPs with a good CRC. Only the one
  // with a mask in bits 3:0 of byte 1 and every other bit zero may start an
  // extended AOS at the root, within 8 us of its END.
  function automatic packet make_request(input logic [7:0] mask_byte, input logic [7:0] byte2,
                                         input logic [7:0] byte3);
    packet       made;
    logic [15:0] crc;
    made      = new;
    made.dllp = 1'b1;
    crc       = dllp_crc({byte3, byte2, mask_byte, AOS_REQUEST_TYPE});
    made.symbols.push_back(S_SDP);
    made.symbols.push_back(S_REQUEST_TYPE);
    made.symbols.push_back({1'b0, mask_byte});
    made.symbols.push_back({1'b0, byte2});
    made.symbols.push_back({1'b0, byte3});
    made.symbols.push_back({1'b0, crc[15:8]});
    made.symbols.push_back({1'b0, crc[7:0]});
    made.symbols.push_back(S_END);
    made.symbols.push_back(S_PAD);
    return made;
  endfunction

  task automatic test_request_mask();
    int          took;
    int          extended_before;
    logic [23:0] contents [5];
    bit          answered [5];

    contents = '{24'h00_00_00, 24'h00_00_11, 24'h00_01_01, 24'h01_00_01, 24'h00_00_01};
    answered = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b1};
    rst_n = 1'b0;
    cycles(5);
    rst_n = 1'b1;
    cycles(2);
    port_checks = 1'b1;
    for (int s = 0; s < 2; s++) write_reg(s, CONTROL, 32'h0);
    wait_up(300, took);
    $display("trained in %0d us", took);
    hold_up(10);
    for (int i = 0; i < 5; i++) begin
      extended_before = wire_extended[ROOT];
      dllp_waiting[CARD].push_back(make_request(contents[i][7:0], contents[i][15:8],
                                                contents[i][23:16]));
      hold_up(12);
      $display("request %02h %02h %02h: %0d extended AOS", contents[i][7:0], contents[i][15:8],
               contents[i][23:16], wire_extended[ROOT] - extended_before);
      check($sformatf("extended AOS after a request of %02h %02h %02h", contents[i][7:0],
                      contents[i][15:8], contents[i][23:16]),
            32'(wire_extended[ROOT] - extended_before), 32'(answered[i]));
    end
    for (int s = 0; s < 2; s++) expect_reg(s, RECOVERIES, 0);
  endtask

  // Product image registers
  // Pattern mode, the eye maps, the wrap and probe counts and the bring-up
  // counters are absent and read zero. Code errors, recoveries and link-downs
  // count as in the bring-up image.
  task automatic test_product();
    int          took;
    logic [31:0] value;

    rst_n = 1'b0;
    cycles(5);
    rst_n = 1'b1;
    cycles(80);

    for (int s = 0; s < 2; s++) begin
      for (int word = 0; word < 64; word++) begin
        logic [7:0]  offset;
        logic [31:0] want;
        offset = 8'(4 * word);
        want   = '0;
        if (offset == AOS_INTERVAL) want = 32'd256;
        if (offset >= PAIR_STATUS && offset < PAIR_STATUS + 16)
          want = pair_word(s, (int'(offset) - int'(PAIR_STATUS)) / 4) & 32'h0000_FF7F;
        if (offset != STATUS) expect_reg(s, offset, want);
      end
    end

    // The pattern bit stays zero
    for (int s = 0; s < 2; s++) begin
      write_reg(s, CONTROL, 32'h1);
      expect_reg(s, CONTROL, 32'h0);
      write_reg(s, AOS_INTERVAL, 20);
    end
    wait_up(300, took);
    $display("trained in %0d us", took);
    for (int s = 0; s < 2; s++) expect_reg(s, STATUS, 32'h1F3);
    check("root pattern mode", 32'(u_root.pattern_active), 0);
    check("card pattern mode", 32'(u_card.pattern_active), 0);
    if (u_card.u_ltssm.tx_control[0] || u_root.u_ltssm.tx_control[0])
      fail("pattern bit sent in a training set");
    hold_up(20);
    for (int s = 0; s < 2; s++) begin
      expect_reg(s, PRBS_CHECKED, 0);
      expect_reg(s, AOS_SENT, 0);
      expect_reg(s, EYE_MAP, 0);
    end

    // Counters
    clear_counters(ROOT);
    for (int i = 0; i < 3; i++) begin
      inject[ROOT] = 3'b010;
      cycles(1);
      inject[ROOT] = 3'b000;
      hold_up(5);
    end
    expect_reg(ROOT, CODE_ERRORS, 3);
    inject[ROOT] = 3'b111;
    cycles(1);
    inject[ROOT] = 3'b000;
    hold_up(5);
    expect_reg(ROOT, CODE_ERRORS, 6);
    expect_reg(ROOT, PRBS_ERRORS + 8'h4, 0);
    write_reg(ROOT, CONTROL, 32'h2);
    wait_state(ROOT, STATE_RECOVERY, 1);
    wait_up(300, took);
    expect_reg(ROOT, RECOVERIES, 1);
    expect_reg(ROOT, LINK_DOWNS, 0);
    present[CARD] = 1'b0;
    cycles(20 * US);
    present[CARD] = 1'b1;
    wait_up(RELINK_US, took);
    expect_reg(ROOT, LINK_DOWNS, 1);
    write_reg(ROOT, CONTROL, 32'h8);
    for (int offset = int'(CODE_ERRORS); offset <= int'(LINK_DOWNS); offset += 4) begin
      read_reg(ROOT, 8'(offset), value);
      if (value != 0) fail($sformatf("register %02h reads %0d after the clear", offset, value));
    end
  endtask

  // Columns of a scripted far end
  /* verilator lint_off UNUSEDSIGNAL */
  task automatic script_wait(input int side, input int count);
    longint last;
    last = script_columns[side] + longint'(count);
    while (script_columns[side] < last) cycles(1);
  endtask

  task automatic script_drain(input int side);
    while (script_queue[side].size() != 0) cycles(1);
  endtask
  /* verilator lint_on UNUSEDSIGNAL */

  // Deskew at the limit of its range and beyond
  // The card trains against a scripted root. The root's TS1 already run when
  // the card enters Config, and their start moves by one column from run to
  // run, so the card's deskew starts once in every column of a set. One lane
  // is late by the lead under test, or two lanes are, and nothing else moves
  // the lanes. The limit is one symbol of comma alignment, the connector skew
  // and one symbol of crossing jitter, 3 symbols in all. A lead of 4 to 7
  // symbols cannot be told from one of the other sign in a run of training
  // sets, so the card may reach L0 with it, but it must leave L0 at the first
  // ordered set that ends the run.
  localparam int DESKEW_LIMIT = 3;
  localparam int DESKEW_MOST  = TS_COLUMNS - 1;
  localparam int DESKEW_AOS   = 4;

  task automatic deskew_run(input int lead, input int phase, input logic [2:0] late);
    bit    carried;
    bit    flagged;
    string what;

    what = $sformatf("lanes %b late by %0d symbols, sets from column %0d", late, lead, phase);
    for (int l = 0; l < 3; l++) lane_delay[CARD][l] = late[l] ? 4'(lead) : 4'd0;
    script_fill[CARD] = FILL_COM;
    start(20);

    // TS1 from the root once the card's scan is over
    wait_state(CARD, STATE_POLLING, 20);
    cycles(50 * US);
    script_wait(CARD, phase);
    script_fill[CARD] = FILL_TS1;
    wait_state(CARD, STATE_CONFIG, 30);
    script_wait(CARD, 16 * TS_COLUMNS);
    script_fill[CARD] = FILL_TS2;
    for (int i = 0; i < 20 * US && ltssm_state[CARD] != STATE_L0; i++) cycles(1);
    carried = ltssm_state[CARD] == STATE_L0;

    // Idle columns with an AOS every 2 us
    script_fill[CARD] = FILL_IDLE;
    flagged = 1'b0;
    for (int i = 0; i < DESKEW_AOS && carried && !flagged; i++) begin
      cycles(2 * US);
      script_aos(CARD);
      script_drain(CARD);
      cycles(US);
      flagged = ltssm_state[CARD] != STATE_L0;
    end

    if (lead <= DESKEW_LIMIT) begin
      if (!carried) fail($sformatf("deskew at the limit: card not in L0, %s", what));
      else if (flagged) fail($sformatf("deskew at the limit: card left L0 at an ordered set, %s",
                                       what));
      else expect_reg(CARD, RECOVERIES, 0);
    end else if (carried && !flagged) begin
      fail($sformatf("deskew beyond the limit: not flagged by the first ordered set, %s", what));
    end else if (carried && ltssm_state[CARD] != STATE_RECOVERY) begin
      fail($sformatf("deskew beyond the limit: card left L0 for state %0d, %s",
                     ltssm_state[CARD], what));
    end
    if (trace) $display("%s: carried %0d, flagged %0d", what, carried, flagged);
  endtask

  task automatic test_deskew();
    for (int s = 0; s < 2; s++) begin
      skew_off[s]      = 1'b1;
      jitter_enable[s] = 1'b0;
      blind_enable[s]  = 1'b0;
    end
    script_on[CARD] = 1'b1;

    // One lane late, and one lane early, in every column of a set
    for (int lead = DESKEW_LIMIT; lead <= DESKEW_MOST; lead++) begin
      for (int phase = 0; phase < TS_COLUMNS; phase++) begin
        deskew_run(lead, phase, 3'b001 << (phase % 3));
        deskew_run(lead, phase, ~(3'b001 << ((phase + 1) % 3)));
      end
    end
  endtask

  // COM run in Config
  // An end in Config that has heard the other end goes to Detect on a run of
  // 128 COM columns, and stays in Config on a run one column shorter. The run
  // ends with the COM that opens the next TS1, which counts as one of its
  // columns.
  localparam int COM_RUN_COLUMNS = 128;
  localparam int COM_RUN_REACTION = US;

  task automatic config_com_run(input int side, input int length);
    int    waited;
    string what;

    what = $sformatf("%s, COM run of %0d columns", side_name(side), length);
    script_fill[side] = FILL_COM;
    start(20);
    wait_state(side, STATE_CONFIG, 200);

    // COM from a far end that has not yet spoken, then its TS1 and the run
    cycles(4 * US);
    script_fill[side] = FILL_TS1;
    script_wait(side, 8 * TS_COLUMNS);
    if (ltssm_state[side] != STATE_CONFIG) begin
      fail($sformatf("%s left Config before the run (state %0d)", side_name(side),
                     ltssm_state[side]));
      return;
    end
    repeat (length - 1) script_queue[side].push_back(same_column(S_COM));
    script_drain(side);
    script_wait(side, 2);

    if (length >= COM_RUN_COLUMNS) begin
      for (waited = 0; waited < COM_RUN_REACTION && ltssm_state[side] != STATE_DETECT; waited++)
        cycles(1);
      if (ltssm_state[side] != STATE_DETECT)
        fail($sformatf("%s stayed in Config after a COM run of %0d columns (state %0d)",
                       side_name(side), length, ltssm_state[side]));
      else
        $display("%s: Detect %0d cycles after the run", what, waited);
    end else begin
      for (int i = 0; i < 10 * US; i++) begin
        cycles(1);
        if (ltssm_state[side] != STATE_CONFIG) begin
          fail($sformatf("%s left Config on a COM run of %0d columns (state %0d)",
                         side_name(side), length, ltssm_state[side]));
          return;
        end
      end
      script_fill[side] = FILL_TS2;
      for (waited = 0; waited < 20 * US && ltssm_state[side] == STATE_CONFIG; waited++) cycles(1);
      if (ltssm_state[side] != STATE_L0)
        fail($sformatf("%s did not reach L0 after a COM run of %0d columns (state %0d)",
                       side_name(side), length, ltssm_state[side]));
      else
        $display("%s: L0 %0d cycles after the first TS2", what, waited);
    end
  endtask

  task automatic test_com_run();
    script_on[ROOT] = 1'b1;
    script_on[CARD] = 1'b1;
    for (int s = 0; s < 2; s++) begin
      config_com_run(s, COM_RUN_COLUMNS - 1);
      config_com_run(s, COM_RUN_COLUMNS);
    end
  endtask


  // ==========================================================================
  // Recovery mark
  // ==========================================================================
  // Each case brings one end back through Detect while the other is in
  // Recovery or enters it. The link layer check fails if the two meet in L0
  // having come back different ways.
  task automatic settle_pair(input string what);
    relink(what);
    clear_counters(ROOT);
    clear_counters(CARD);
    hold_up(20);
    expect_clean(ROOT);
    expect_clean(CARD);
  endtask

  // A pulse of the hold-in-Detect bit, two register writes long
  task automatic hold_pulse(input int side);
    write_reg(side, CONTROL, 32'h5);
    write_reg(side, CONTROL, 32'h1);
  endtask

  // Retrain from one end, and wait until both are past their TS1
  task automatic both_in_recovery(input int side);
    write_reg(side, CONTROL, 32'h3);
    wait_state(side, STATE_RECOVERY, 1);
    wait_state(1 - side, STATE_RECOVERY, 5);
    cycles(5 * US);
    for (int s = 0; s < 2; s++)
      if (ltssm_state[s] != STATE_RECOVERY)
        fail($sformatf("%s left Recovery within 5 us (state %0d)", side_name(s), ltssm_state[s]));
  endtask

  // A gear domain reset holds the end's data pins low, so the other end
  // sees code errors and enters Recovery before any COM run. The reset
  // lasts 320 ns, as DOMAIN_RESET sets it.
  task automatic test_mark_gear(input int side);
    start(20);
    relink("first training");
    for (int i = 0; i < 3; i++) begin
      cycles($urandom_range(5, 60) * US + $urandom_range(0, US));
      gear_reset[side] = 1'b1;
      cycles(23);
      gear_reset[side] = 1'b0;
      wait_state(1 - side, STATE_RECOVERY, 2);
      settle_pair($sformatf("%s gear reset %0d", side_name(side), i));
    end
  endtask

  // In L0 the card sees the root's COM run and follows it to Detect. In
  // Recovery it does not watch for one before its exchange.
  task automatic test_mark_hold();
    start(20);
    relink("first training");
    hold_pulse(ROOT);
    settle_pair("hold-in-Detect pulse at the root in L0");
    for (int s = 0; s < 2; s++) begin
      both_in_recovery(s);
      hold_pulse(ROOT);
      settle_pair($sformatf("hold-in-Detect pulse at the root in a Recovery from the %s",
                            side_name(s)));
    end
  endtask

  // The root sees the slot empty and its returned clock stop, and the card
  // starts again from power-up
  task automatic pull_card(input int length_us);
    present[ROOT]       = 1'b0;
    clock_running[CARD] = 1'b0;
    restart[CARD]       = 1'b1;
    cycles(length_us * US);
    present[ROOT]       = 1'b1;
    clock_running[CARD] = 1'b1;
    restart[CARD]       = 1'b0;
  endtask

  task automatic test_mark_pull();
    start(20);
    relink("first training");
    pull_card(50);
    settle_pair("card pulled in L0");
    both_in_recovery(ROOT);
    pull_card(50);
    settle_pair("card pulled in Recovery");
    pull_card(2);
    settle_pair("card pulled for 2 us");
  endtask

  // The card enters Recovery on errors as the root's core restarts
  task automatic test_mark_restart_root();
    start(20);
    relink("first training");
    for (int i = 0; i < 3; i++) begin
      cycles($urandom_range(5, 60) * US);
      inject[CARD] = 3'b111;
      cycles(1);
      inject[CARD] = 3'b001;
      cycles(1);
      inject[CARD] = 3'b000;
      wait_state(CARD, STATE_RECOVERY, 2);
      restart_end(ROOT, 2);
      settle_pair($sformatf("root restart %0d with the card in Recovery", i));
    end
  endtask

  // The card's core restarts while the root is in Recovery
  task automatic test_mark_restart_card();
    start(20);
    relink("first training");
    for (int s = 0; s < 2; s++) begin
      both_in_recovery(s);
      restart_end(CARD, 2);
      settle_pair($sformatf("card restart in a Recovery from the %s", side_name(s)));
    end
  endtask

  // Both ends in Recovery keep their link layers, and their sets carry the
  // mark
  task automatic test_mark_both();
    int marked [2];

    start(20);
    relink("first training");
    for (int s = 0; s < 2; s++) marked[s] = sets_marked[s];
    for (int s = 0; s < 2; s++) begin
      clear_counters(ROOT);
      clear_counters(CARD);
      both_in_recovery(s);
      relink($sformatf("Recovery from the %s", side_name(s)));
      for (int t = 0; t < 2; t++) begin
        expect_reg(t, LINK_DOWNS, 0);
        expect_reg(t, RECOVERIES, 1);
      end
    end
    for (int s = 0; s < 2; s++)
      check_range($sformatf("%s training sets with the mark", side_name(s)),
                  sets_marked[s] - marked[s], 2 * 16, 1000);
  endtask

  // Scripted far end with the other mark
  // The script stands for an end that reached the exchange the other way.
  // The root must go to Detect within a few sets of the first one. The card
  // must not reach L0 on such sets, must answer with sets of its own mark,
  // and must go to Detect on the COM run that follows.
  localparam logic [7:0] MARK = 8'h02;
  localparam int CROSS_US     = 10;

  function automatic bit in_exchange(input int side);
    return ltssm_state[side] == STATE_RECOVERY &&
           (side == ROOT ? u_root.u_ltssm.phase == 2'd2 : u_card.u_ltssm.phase == 2'd2);
  endfunction

  // Sets of the given mark until the end leaves its exchange state
  /* verilator lint_off UNUSEDSIGNAL */
  task automatic script_sets(input int side, input logic [7:0] control, input logic [3:0] state,
                             output logic [3:0] left_to, output int took);
    script_control[side] = control;
    script_fill[side]    = FILL_TS1;
    for (took = 0; took < CROSS_US * US && ltssm_state[side] == state; took++) begin
      if (took == 8 * TS_COLUMNS * 3 / 2) script_fill[side] = FILL_TS2;
      cycles(1);
    end
    left_to = ltssm_state[side];
  endtask
  /* verilator lint_on UNUSEDSIGNAL */

  task automatic expect_crossed(input int side, input string what, input logic [3:0] left_to,
                                input int took, input int answered);
    int waited;
    if (left_to == STATE_L0) begin
      fail($sformatf("%s reached L0 on sets with the other mark, %s", side_name(side), what));
    end else if (side == ROOT) begin
      if (left_to != STATE_DETECT)
        fail($sformatf("root in state %0d after %0d cycles of sets with the other mark, %s",
                       left_to, took, what));
      else
        check_range($sformatf("root cycles to Detect, %s", what), took, 0, 2 * US);
    end else begin
      if (answered == 0) fail($sformatf("card did not answer the other mark, %s", what));
      script_fill[side] = FILL_COM;
      for (waited = 0; waited < 4 * US && ltssm_state[side] != STATE_DETECT; waited++) cycles(1);
      if (ltssm_state[side] != STATE_DETECT)
        fail($sformatf("card not in Detect after the COM run, %s", what));
    end
    $display("%s, %s: left for state %0d after %0d cycles", side_name(side), what, left_to, took);
  endtask

  // Train to L0 against the script, then idle
  task automatic script_train(input int side);
    script_control[side] = 8'h00;
    script_fill[side]    = FILL_COM;
    start(20);
    wait_state(side, STATE_CONFIG, 200);
    cycles(4 * US);
    script_fill[side] = FILL_TS1;
    script_wait(side, 8 * TS_COLUMNS);
    script_fill[side] = FILL_TS2;
    wait_state(side, STATE_L0, 20);
    script_fill[side] = FILL_IDLE;
  endtask

  // Eight TS1 with the mark take the end to Recovery, and COM covers its
  // rescan
  task automatic script_to_exchange(input int side);
    int waited;
    cycles(5 * US);
    script_control[side] = MARK;
    repeat (8) script_set(side, TS1_ID);
    script_fill[side] = FILL_COM;
    wait_state(side, STATE_RECOVERY, 5);
    for (waited = 0; waited < 100 * US && !in_exchange(side); waited++) cycles(1);
    if (!in_exchange(side)) fail($sformatf("%s not in the Recovery exchange", side_name(side)));
    cycles(2 * US);
  endtask

  task automatic test_mark_script();
    logic [3:0] left_to;
    int         took;
    int         answered;
    int         downs;

    script_on[ROOT] = 1'b1;
    script_on[CARD] = 1'b1;
    for (int s = 0; s < 2; s++) begin
      // Config against sets with the mark
      script_control[s] = MARK;
      script_fill[s]    = FILL_COM;
      start(20);
      wait_state(s, STATE_CONFIG, 200);
      cycles(4 * US);
      answered = sets_unmarked[s];
      script_sets(s, MARK, STATE_CONFIG, left_to, took);
      expect_crossed(s, "Config", left_to, took, sets_unmarked[s] - answered);

      // Recovery exchange against sets without the mark
      script_train(s);
      script_to_exchange(s);
      answered = sets_marked[s];
      script_sets(s, 8'h00, STATE_RECOVERY, left_to, took);
      expect_crossed(s, "Recovery", left_to, took, sets_marked[s] - answered);

      // Recovery exchange against sets with the mark ends in L0
      script_train(s);
      read_reg(s, LINK_DOWNS, downs);
      script_to_exchange(s);
      script_sets(s, MARK, STATE_RECOVERY, left_to, took);
      if (left_to != STATE_L0)
        fail($sformatf("%s in state %0d after a Recovery exchange with the mark", side_name(s),
                       left_to));
      expect_reg(s, LINK_DOWNS, downs);
      script_fill[s] = FILL_IDLE;
    end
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
      lane_delay[s]    = '0;
      skew_off[s]      = 1'b0;
      script_on[s]     = 1'b0;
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
      "packets":  test_packets();
      "product":  test_product();
      "aos":      test_aos();
      "aos_late": test_aos_late();
      "request_mask": test_request_mask();
      "deskew":   test_deskew();
      "com_run":  test_com_run();
      "mark_gear_root":    test_mark_gear(ROOT);
      "mark_gear_card":    test_mark_gear(CARD);
      "mark_hold":         test_mark_hold();
      "mark_pull":         test_mark_pull();
      "mark_restart_root": test_mark_restart_root();
      "mark_restart_card": test_mark_restart_card();
      "mark_both":         test_mark_both();
      "mark_script":       test_mark_script();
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
