// ============================================================================
// tb_rootcard.sv : root card top level against five slot-card models
// ============================================================================

module tb_rootcard;
  import link_code_pkg::*;
  import register_map_pkg::*;
  import host_frame_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  localparam time US = 1_000_000;

  // Slot reset release shortened from 1 ms to 10 us of core_clk
  localparam int RESET_RELEASE_CYCLES = 720;

  // ==========================================================================
  // Options
  // ==========================================================================
  string tests_option;
  bit    long_run;
  int    timeout_us;
  int    aos_interval_us;
  int    prbs_run_us;
  int    settle_us;
  int    drift_ps_per_us;
  int    inject_errors;

  initial begin
    if (!$value$plusargs("tests=%s", tests_option)) tests_option = "all";
    long_run = $test$plusargs("long");
    if (!$value$plusargs("timeout_us=%d", timeout_us)) timeout_us = long_run ? 60_000 : 8_000;
    if (!$value$plusargs("aos_interval_us=%d", aos_interval_us)) aos_interval_us = 2;
    if (!$value$plusargs("prbs_run_us=%d", prbs_run_us)) prbs_run_us = long_run ? 1000 : 100;
    if (!$value$plusargs("settle_us=%d", settle_us)) settle_us = long_run ? 200 : 30;
    if (!$value$plusargs("drift_ps_per_us=%d", drift_ps_per_us)) drift_ps_per_us = 4;
    if (!$value$plusargs("inject_errors=%d", inject_errors)) inject_errors = 0;
  end

  // ==========================================================================
  // Clocks and the design
  // ==========================================================================
  logic ref_clk;

  initial ref_clk = 1'b0;

  always #20ns ref_clk = ~ref_clk;

  wire [14:0] link_tx_data;
  wire [4:0]  link_tx_clk;
  wire [14:0] link_rx_data;
  wire [4:0]  link_rx_clk;
  wire        eth_rxc;
  wire        eth_rx_ctl;
  wire [3:0]  eth_rxd;
  wire        eth_txc;
  wire        eth_tx_ctl;
  wire [3:0]  eth_txd;
  wire        eth_mdc;
  wire        eth_mdio;
  wire        eth_reset_n;
  wire [4:0]  slot_present_n;
  wire [4:0]  slot_reset_n;
  wire [4:0]  slot_power_en;
  wire [4:0]  slot_power_good;
  wire        flash_cs_n;
  wire        flash_mosi;
  wire        flash_wp_n;
  wire        flash_hold_n;
  wire [3:0]  led;

  pullup (eth_mdio);

  // The flash and LED pins have no model in this testbench
  wire unused_outputs = &{1'b0, flash_cs_n, flash_mosi, flash_wp_n, flash_hold_n, led};

  // Host and PHY on the RGMII and MDIO pins. The product holds the PHY in
  // reset for 14.6 ms after a core reset, so the host runs let the PHY
  // models work through it.
  wire phy_mdio_drive;
  wire phy_mdio_value;
  bit  phy_reset_ignored = 1'b0;

  assign eth_mdio = phy_mdio_drive ? phy_mdio_value : 1'bz;

  host_model u_host (
    .rxc         (eth_rxc),
    .rx_ctl      (eth_rx_ctl),
    .rxd         (eth_rxd),
    .txc         (eth_txc),
    .tx_ctl      (eth_tx_ctl),
    .txd         (eth_txd),
    .phy_reset_n (eth_reset_n)
  );

  mdio_phy_model u_mdio (
    .mdc          (eth_mdc),
    .mdio         (eth_mdio),
    .master_drive (1'b0),
    .phy_reset_n  (eth_reset_n || phy_reset_ignored),
    .drive        (phy_mdio_drive),
    .value        (phy_mdio_value)
  );

  // The design's assertions sit in `ifndef SYNTHESIS blocks, so a build
  // with SYNTHESIS defined would drop them without a word
`ifdef SYNTHESIS
  initial $fatal(1, "tb_rootcard: SYNTHESIS is defined, which leaves out the design's assertions");
`endif

  // The netlist has no parameters left and keeps the 1 ms slot reset release
`ifdef GATE_LEVEL
  `define DUT_PARAMETERS
`else
  `define DUT_PARAMETERS #(.SLOT_RESET_RELEASE_CYCLES(RESET_RELEASE_CYCLES))
`endif

  rootcard_top `DUT_PARAMETERS dut (
    .ref_clk         (ref_clk),
    .link_tx_data    (link_tx_data),
    .link_tx_clk     (link_tx_clk),
    .link_rx_data    (link_rx_data),
    .link_rx_clk     (link_rx_clk),
    .eth_rxc         (eth_rxc),
    .eth_rx_ctl      (eth_rx_ctl),
    .eth_rxd         (eth_rxd),
    .eth_txc         (eth_txc),
    .eth_tx_ctl      (eth_tx_ctl),
    .eth_txd         (eth_txd),
    .eth_mdc         (eth_mdc),
    .eth_mdio        (eth_mdio),
    .eth_reset_n     (eth_reset_n),
    .eth_int_n       (1'b1),
    .slot_present_n  (slot_present_n),
    .slot_reset_n    (slot_reset_n),
    .slot_power_en   (slot_power_en),
    .slot_power_good (slot_power_good),
    .flash_cs_n      (flash_cs_n),
    .flash_mosi      (flash_mosi),
    .flash_miso      (1'b1),
    .flash_wp_n      (flash_wp_n),
    .flash_hold_n    (flash_hold_n),
    .led             (led)
  );

  // ==========================================================================
  // Slot cards
  // ==========================================================================
  card_control_t control [5];
  int            skew [5][4];
  real           drift [5][4];
  int            drift_offset [5][4];
  card_status_t  card [5];
  card_link_model link_model [5];

  for (genvar link = 0; link < 5; link++) begin : g_card
    slot_card_model #(.LINK(link), .SEED(32'(1 + 7 * link))) u_card (
      .rx_clk          (link_tx_clk[link]),
      .rx_data         (link_tx_data[3*link +: 3]),
      .tx_clk          (link_rx_clk[link]),
      .tx_data         (link_rx_data[3*link +: 3]),
      .present_n       (slot_present_n[link]),
      .power_good      (slot_power_good[link]),
      .power_en        (slot_power_en[link]),
      .reset_n         (slot_reset_n[link]),
      .control         (control[link]),
      .skew_ps         (skew[link]),
      .drift_ps_per_us (drift[link]),
      .drift_offset_ps (drift_offset[link]),
      .status          (card[link])
    );

    initial begin
      #1;
      link_model[link] = u_card.link_layer;
    end
  end

  // ==========================================================================
  // Results
  // ==========================================================================
  int    tests_passed;
  int    tests_failed;
  int    test_errors;
  string test_name;

  task automatic test_error(input string message);
    test_errors++;
    $display("%t   error: %s", $time, message);
  endtask

  task automatic expect_true(input bit condition, input string message);
    if (!condition) test_error(message);
  endtask

  task automatic begin_test(input string name);
    test_name   = name;
    test_errors = 0;
    $display("%t ==== %s", $time, name);
  endtask

  task automatic end_test();
    if (test_errors == 0) begin
      tests_passed++;
      $display("%t PASS %s", $time, test_name);
    end else begin
      tests_failed++;
      $display("%t FAIL %s (%0d errors)", $time, test_name, test_errors);
    end
  endtask

  function automatic bit selected(input string name);
    string padded;
    string option;
    if (tests_option == "all") return 1'b1;
    padded = {",", tests_option, ","};
    option = {",", name, ","};
    for (int i = 0; i + option.len() <= padded.len(); i++)
      if (padded.substr(i, i + option.len() - 1) == option) return 1'b1;
    return 1'b0;
  endfunction

  // ==========================================================================
  // Register access
  // ==========================================================================
  tb_jtag_master u_jtag ();

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    bit ok;
    u_jtag.read(address, data, ok);
    if (!ok) test_error($sformatf("JTAG read of %h did not complete (last ER1 capture %h)", address,
                                  u_jtag.last_status));
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    bit ok;
    u_jtag.write(address, data, ok);
    if (!ok) test_error($sformatf("JTAG write of %h did not complete (last ER1 capture %h)", address,
                                  u_jtag.last_status));
  endtask

  // ==========================================================================
  // Check windows
  // ==========================================================================
  // A window opens by clearing a link's counters (CONTROL[3]) and taking the
  // card's status. Its check reads the root's counters: the lean check the
  // seven that show pattern errors and L0 exits, the full check also the
  // alignment set counters, each read together with the card's matching one.
  typedef struct {
    logic [31:0]  status;
    logic [31:0]  prbs_errors [3];
    logic [31:0]  recoveries;
    logic [31:0]  link_downs;
    logic [31:0]  prbs_checked;
    logic [31:0]  code_errors;
    logic [31:0]  extended_aos_sent;
    logic [31:0]  requests_sent;
    logic [31:0]  requests_received;
    logic [31:0]  aos_sent;
    card_status_t card_then;
  } root_counts_t;

  card_status_t card_opened [5];
  time          opened_at [5];

  task automatic read_counts(input int link, input bit full, output root_counts_t counts);
    logic [15:0] addresses [16];
    logic [31:0] values [16];
    bit          ok;
    for (int i = 0; i < 16; i++) addresses[i] = '0;
    addresses[0]  = link_register(link, LINK_STATUS);
    addresses[1]  = link_register(link, LINK_PRBS_ERRORS);
    addresses[2]  = link_register(link, LINK_PRBS_ERRORS + 8'h04);
    addresses[3]  = link_register(link, LINK_PRBS_ERRORS + 8'h08);
    addresses[4]  = link_register(link, LINK_RECOVERIES);
    addresses[5]  = link_register(link, LINK_LINK_DOWNS);
    addresses[6]  = link_register(link, LINK_PRBS_CHECKED);
    addresses[7]  = link_register(link, LINK_CODE_ERRORS);
    addresses[8]  = link_register(link, LINK_EXT_AOS_SENT);
    addresses[9]  = link_register(link, LINK_REQUESTS_SENT);
    addresses[10] = link_register(link, LINK_REQUESTS_RECEIVED);
    addresses[11] = link_register(link, LINK_AOS_SENT);
    u_jtag.read_block(addresses, full ? 12 : 7, values, ok);
    counts.card_then = card[link];
    if (!ok) test_error($sformatf("JTAG reads of link %0d counters did not complete", link));
    counts.status            = values[0];
    counts.prbs_errors[0]    = values[1];
    counts.prbs_errors[1]    = values[2];
    counts.prbs_errors[2]    = values[3];
    counts.recoveries        = values[4];
    counts.link_downs        = values[5];
    counts.prbs_checked      = values[6];
    counts.code_errors       = values[7];
    counts.extended_aos_sent = values[8];
    counts.requests_sent     = values[9];
    counts.requests_received = values[10];
    counts.aos_sent          = values[11];
  endtask

  task automatic open_window(input logic [4:0] mask);
    for (int link = 0; link < 5; link++) begin
      if (!mask[link]) continue;
      write_register(link_register(link, LINK_CONTROL), CONTROL_PATTERN | CONTROL_CLEAR);
      card_opened[link] = card[link];
      opened_at[link]   = $time;
    end
  endtask

  function automatic bit close_to(input int a, input int b, input int slack);
    return a - b <= slack && b - a <= slack;
  endfunction

  // Both ends stayed in L0, checked pattern all along and saw no error
  task automatic do_check_window(input logic [4:0] mask, input string context_name, input bit full);
    root_counts_t now;
    card_status_t was;
    card_status_t is;
    card_status_t then;
    int           window_us;
    int           minimum;
    int           expected_aos;
    string        where;

    for (int link = 0; link < 5; link++) begin
      if (!mask[link]) continue;
      read_counts(link, full, now);
      was       = card_opened[link];
      is        = card[link];
      then      = now.card_then;
      where     = $sformatf("%s, link %0d", context_name, link);
      window_us = int'(($time - opened_at[link]) / US);

      // Half the data columns left between alignment sets
      minimum = window_us * (48 - 24 / aos_interval_us - 5) / 2;

      // root end
      expect_true(now.status[3:0] == 4'(LTSSM_L0) && now.status[4],
                  $sformatf("%s: root not in L0 (STATUS %h)", where, now.status));
      for (int lane = 0; lane < 3; lane++)
        expect_true(now.prbs_errors[lane] == 0,
                    $sformatf("%s: root counted %0d pattern errors on lane %0d", where,
                              now.prbs_errors[lane], lane));
      expect_true(now.recoveries == 0 && now.link_downs == 0,
                  $sformatf("%s: root left L0 (%0d recoveries, %0d link downs)", where,
                            now.recoveries, now.link_downs));
      expect_true(int'(now.prbs_checked) >= minimum,
                  $sformatf("%s: root checked only %0d pattern symbols in %0d us", where,
                            now.prbs_checked, window_us));

      // card end
      for (int lane = 0; lane < 3; lane++)
        expect_true(is.prbs_errors[lane] == was.prbs_errors[lane],
                    $sformatf("%s: card counted %0d pattern errors on lane %0d", where,
                              is.prbs_errors[lane] - was.prbs_errors[lane], lane));
      expect_true(is.state == CARD_L0 && is.l0_exits == was.l0_exits,
                  $sformatf("%s: card left L0 (state %0d, %0d exits)", where, is.state,
                            is.l0_exits - was.l0_exits));
      expect_true(is.code_errors == was.code_errors && is.deskew_errors == was.deskew_errors,
                  $sformatf("%s: card saw %0d code and %0d deskew errors", where,
                            is.code_errors - was.code_errors, is.deskew_errors - was.deskew_errors));
      expect_true(is.prbs_checked - was.prbs_checked >= minimum,
                  $sformatf("%s: card checked only %0d pattern symbols in %0d us", where,
                            is.prbs_checked - was.prbs_checked, window_us));
      expect_true(is.protocol_errors == was.protocol_errors && is.dllp_crc_errors == was.dllp_crc_errors &&
                  is.wrong_numbers == was.wrong_numbers,
                  $sformatf("%s: card saw %0d protocol, %0d DLLP CRC and %0d link number errors", where,
                            is.protocol_errors - was.protocol_errors,
                            is.dllp_crc_errors - was.dllp_crc_errors, is.wrong_numbers - was.wrong_numbers));
      expect_true(is.extended_aos_late == was.extended_aos_late,
                  $sformatf("%s: root answered %0d AOS requests late or not at all", where,
                            is.extended_aos_late - was.extended_aos_late));
      if (!full) continue;

      // alignment sets and their requests
      expect_true(now.code_errors == 0, $sformatf("%s: root counted %0d code errors", where, now.code_errors));
      expected_aos = window_us / aos_interval_us;
      expect_true(is.aos_received - was.aos_received >= expected_aos * 7 / 10 &&
                  is.aos_received - was.aos_received <= expected_aos * 11 / 10 + 2,
                  $sformatf("%s: card received %0d AOS in %0d us at a %0d us interval", where,
                            is.aos_received - was.aos_received, window_us, aos_interval_us));
      expect_true(close_to(int'(now.aos_sent), then.aos_received - was.aos_received, 3),
                  $sformatf("%s: root counted %0d AOS sent, card received %0d", where,
                            now.aos_sent, then.aos_received - was.aos_received));
      expect_true(close_to(int'(now.requests_received), then.aos_requests_sent - was.aos_requests_sent, 1),
                  $sformatf("%s: root counted %0d AOS requests, card sent %0d", where,
                            now.requests_received, then.aos_requests_sent - was.aos_requests_sent));
      expect_true(close_to(int'(now.extended_aos_sent), then.extended_aos_received - was.extended_aos_received, 1),
                  $sformatf("%s: root counted %0d extended AOS sent, card received %0d", where,
                            now.extended_aos_sent, then.extended_aos_received - was.extended_aos_received));
      expect_true(close_to(int'(now.requests_sent), then.aos_requests_received - was.aos_requests_received, 1),
                  $sformatf("%s: root counted %0d AOS requests sent, card received %0d", where,
                            now.requests_sent, then.aos_requests_received - was.aos_requests_received));
    end
  endtask

  // Checks run in one process of their own, so the check has one call site.
  // The simulator inlines a task at every call site, and the test sequence
  // would otherwise compile into one very large function.
  logic [4:0] check_mask;
  string      check_name;
  bit         check_full;
  bit         check_busy;

  initial begin
    check_busy = 1'b0;
    forever begin
      wait (check_busy);
      do_check_window(check_mask, check_name, check_full);
      check_busy = 1'b0;
    end
  end

  task automatic check_window(input logic [4:0] mask, input string context_name, input bit full);
    check_mask = mask;
    check_name = context_name;
    check_full = full;
    check_busy = 1'b1;
    wait (!check_busy);
  endtask

  // ==========================================================================
  // Link helpers
  // ==========================================================================
  task automatic wait_links(input logic [4:0] mask, input bit up_wanted, input int limit_us, output bit reached);
    logic [31:0] status;
    time         deadline;
    deadline = $time + time'(limit_us) * US;
    reached  = 1'b0;
    while ($time < deadline) begin
      read_register(GLOBAL_STATUS, status);
      if ((status[12:8] & mask) == (up_wanted ? mask : 5'h00)) begin
        reached = 1'b1;
        return;
      end
      #((up_wanted ? 10 : 2) * US);
    end
  endtask

  task automatic set_aos_interval(input logic [4:0] mask);
    for (int link = 0; link < 5; link++) begin
      if (mask[link]) begin
        write_register(link_register(link, LINK_AOS_INTERVAL), 32'(aos_interval_us));
        control[link].aos_interval_us = aos_interval_us;
      end
    end
  endtask

  task automatic report_pairs(input int link);
    logic [31:0] value;
    string       line;
    line = $sformatf("link %0d pairs (tap/width/up/down):", link);
    for (int pair = 0; pair < 4; pair++) begin
      read_register(link_register(link, LINK_PAIR_STATUS + 8'(4 * pair)), value);
      line = {line, $sformatf(" %0d/%0d/%0d/%0d", value[6:0], value[15:8], value[23:16], value[31:24])};
    end
    $display("%t   %s", $time, line);
  endtask

  task automatic run_for(input int microseconds);
    #(time'(microseconds) * US);
  endtask

  // ==========================================================================
  // Bring-up: every link trains to L0 through skew and jitter
  // ==========================================================================
  task automatic bring_up(output bit up);
    logic [31:0] id_value;
    bit          ok;
    begin_test("bring-up");
    id_value = '0;
    ok       = 1'b0;
    while (!(ok && id_value == ID_VALUE) && $time < 200 * US) begin
      #(5 * US);
      u_jtag.read(GLOBAL_ID, id_value, ok);
    end
    expect_true(id_value == ID_VALUE, $sformatf("ID register read %h", id_value));
    up = 1'b0;
    if (id_value == ID_VALUE) begin
      set_aos_interval(5'h1F);
      wait_links(5'h1F, 1'b1, 1500, up);
      expect_true(up, "not every link reached L0 within 1500 us");
      if (up) $display("%t   every link in L0", $time);

      // The training ordered sets come before any check window
      for (int link = 0; link < 5; link++)
        expect_true(card[link].wrong_numbers == 0 && card[link].dllp_crc_errors == 0,
                    $sformatf("card %0d saw %0d wrong link or lane numbers and %0d DLLP CRC errors",
                              link, card[link].wrong_numbers, card[link].dllp_crc_errors));
    end
    end_test();
  endtask

  // ==========================================================================
  // Test 1: pattern both ways on every link
  // ==========================================================================
  task automatic test_train();
    begin_test("pattern on all links");
    for (int link = 0; link < 5; link++) report_pairs(link);
    open_window(5'h1F);
    if (inject_errors > 0) control[0].inject_transmit_errors += inject_errors;
    run_for(prbs_run_us);
    check_window(5'h1F, "pattern run", 1'b1);
    end_test();
  endtask

  // ==========================================================================
  // Test 2: drift through delay wraps in both directions
  // ==========================================================================
  // Every pair of a drifting link walks one way until its PAIR_STATUS shows a
  // wrap, then the other way until it shows a wrap in the other direction,
  // then holds. Pairs move independently, so their skew changes.
  task automatic test_drift(input logic [4:0] mask);
    logic [31:0] value;
    int          base_up [5][4];
    int          base_down [5][4];
    int          phase [5][4];
    int          pending;
    int          walk_us;
    time         deadline;

    begin_test($sformatf("drift (links %b)", mask));
    open_window(5'h1F);
    for (int link = 0; link < 5; link++) begin
      if (!mask[link]) continue;
      for (int pair = 0; pair < 4; pair++) begin
        read_register(link_register(link, LINK_PAIR_STATUS + 8'(4 * pair)), value);
        base_up[link][pair]   = int'(value[23:16]);
        base_down[link][pair] = int'(value[31:24]);
        phase[link][pair]     = 0;
        drift[link][pair]     = real'((pair % 2 == 0) ? drift_ps_per_us : -drift_ps_per_us);
      end
    end

    // A bit time and the guard band each way, with margin
    walk_us  = 2 * 5200 / drift_ps_per_us;
    deadline = $time + time'(walk_us) * US + 200 * US;
    pending  = 1;
    while (pending > 0 && $time < deadline) begin
      #(20 * US);
      pending = 0;
      for (int link = 0; link < 5; link++) begin
        if (!mask[link]) continue;
        for (int pair = 0; pair < 4; pair++) begin
          if (phase[link][pair] == 2) continue;
          read_register(link_register(link, LINK_PAIR_STATUS + 8'(4 * pair)), value);
          if (phase[link][pair] == 0 &&
              (int'(value[23:16]) != base_up[link][pair] || int'(value[31:24]) != base_down[link][pair])) begin
            phase[link][pair] = 1;
            drift[link][pair] = -drift[link][pair];
            $display("%t   link %0d pair %0d wrapped %s at drift %0d ps, reversing", $time, link, pair,
                     int'(value[23:16]) != base_up[link][pair] ? "up" : "down", drift_offset[link][pair]);
          end else if (phase[link][pair] == 1 &&
                       int'(value[23:16]) != base_up[link][pair] && int'(value[31:24]) != base_down[link][pair]) begin
            phase[link][pair] = 2;
            drift[link][pair] = 0.0;
            $display("%t   link %0d pair %0d wrapped both ways, holding at drift %0d ps", $time, link,
                     pair, drift_offset[link][pair]);
          end
          if (phase[link][pair] != 2) pending++;
        end
      end
    end

    for (int link = 0; link < 5; link++) begin
      if (!mask[link]) continue;
      report_pairs(link);
      for (int pair = 0; pair < 4; pair++) begin
        expect_true(phase[link][pair] == 2,
                    $sformatf("link %0d pair %0d did not wrap both ways (drift now %0d ps)", link, pair,
                              drift_offset[link][pair]));
        drift[link][pair] = 0.0;
      end
    end
    check_window(5'h1F, "drift", 1'b1);
    end_test();
  endtask

  // ==========================================================================
  // Tests 3, 4 and the power cycle: one link disturbed, the others clean
  // ==========================================================================
  typedef enum int {LOSE_CLOCK, PULL_CARD, POWER_CYCLE} disturbance_e;

  task automatic test_disturb(input disturbance_e kind, input int victim);
    bit          down;
    bit          up;
    logic [31:0] value;
    string       name;

    case (kind)
      LOSE_CLOCK: name = "lost returned clock";
      PULL_CARD:  name = "pulled card";
      default:    name = "slot power cycle";
    endcase
    begin_test($sformatf("%s on link %0d", name, victim));
    open_window(5'h1F);

    case (kind)
      LOSE_CLOCK: control[victim].clock_enabled = 1'b0;
      PULL_CARD:  control[victim].inserted = 1'b0;
      default:    write_register(GLOBAL_SLOT_CONTROL, SLOT_CONTROL_RESET & ~(32'h1 << victim));
    endcase
    wait_links(5'h01 << victim, 1'b0, 100, down);
    expect_true(down, $sformatf("link %0d stayed up", victim));
    if (kind == PULL_CARD) begin
      read_register(GLOBAL_SLOT_STATUS, value);
      expect_true(!value[victim] && !value[8 + victim],
                  $sformatf("SLOT_STATUS %h still shows the pulled card", value));
    end
    run_for(30);

    case (kind)
      LOSE_CLOCK: control[victim].clock_enabled = 1'b1;
      PULL_CARD:  control[victim].inserted = 1'b1;
      default:    write_register(GLOBAL_SLOT_CONTROL, SLOT_CONTROL_RESET);
    endcase
    wait_links(5'h01 << victim, 1'b1, 1000, up);
    expect_true(up, $sformatf("link %0d did not return to L0", victim));
    read_register(link_register(victim, LINK_LINK_DOWNS), value);
    expect_true(value != 0, $sformatf("link %0d LINK_DOWNS did not count", victim));

    // The link's own window restarts once it is back
    open_window(5'h01 << victim);
    run_for(settle_us);
    check_window(5'h1F, name, 1'b0);
    end_test();
  endtask

  // ==========================================================================
  // Retrain by register: Recovery at both ends, back to L0, others clean
  // ==========================================================================
  task automatic test_retrain(input int victim);
    bit           up;
    logic [31:0]  value;
    card_status_t was;
    begin_test($sformatf("retrain of link %0d", victim));
    open_window(5'h1F);
    was = card[victim];
    write_register(link_register(victim, LINK_CONTROL), CONTROL_PATTERN | CONTROL_RETRAIN);
    run_for(5);
    wait_links(5'h01 << victim, 1'b1, 500, up);
    expect_true(up, $sformatf("link %0d did not return to L0", victim));
    read_register(link_register(victim, LINK_RECOVERIES), value);
    expect_true(value >= 1, $sformatf("link %0d RECOVERIES is %0d", victim, value));
    read_register(link_register(victim, LINK_LINK_DOWNS), value);
    expect_true(value == 0, $sformatf("link %0d went to Detect %0d times", victim, value));
    read_register(link_register(victim, LINK_CONTROL), value);
    expect_true(value == CONTROL_PATTERN, $sformatf("CONTROL %h, the retrain bit did not clear", value));
    expect_true(card[victim].recoveries > was.recoveries, "the card did not enter Recovery");
    open_window(5'h01 << victim);
    run_for(settle_us);
    check_window(5'h1F, "retrain", 1'b0);
    end_test();
  endtask

  // ==========================================================================
  // Test 5: each clock domain reset alone
  // ==========================================================================
  // The reset nets are read inside the design, so the gate-level netlist,
  // whose internal names differ, leaves this test out. They are polled every
  // nanosecond under a time limit, so a missing pulse fails the test rather
  // than stalling the run.
  function automatic logic reset_net(input int bit_index);
`ifndef GATE_LEVEL
    case (bit_index)
      RESET_CORE:    return dut.core_rst_n;
      RESET_GEAR_B2: return dut.gear_rst_n[0];
      RESET_GEAR_B3: return dut.gear_rst_n[1];
      RESET_GEAR_B6: return dut.gear_rst_n[2];
      RESET_GEAR_B7: return dut.gear_rst_n[3];
      RESET_ETH_RX:  return dut.eth_rx_rst_n;
      default:       return dut.eth_tx_rst_n;
    endcase
`else
    return 1'b1;
`endif
  endfunction

  task automatic wait_reset_end(input int bit_index, output bit seen);
    time deadline;
    deadline = $time + 100 * US;
    seen     = 1'b0;
`ifndef GATE_LEVEL
    while (reset_net(bit_index) !== 1'b0 && $time < deadline) #1ns;
    while (reset_net(bit_index) !== 1'b1 && $time < deadline) #1ns;
    seen = $time < deadline;
`endif
  endtask

  task automatic test_domain_reset(input int bit_index, input string name);
    logic [4:0]  hit;
    bit          up;
    bit          ok;
    bit          reset_seen;
    bit          reset_done;
    time         reset_end;
    logic [31:0] value;
    logic [15:0] first_address;
    logic [31:0] first_expected;
    logic [15:0] addresses [16];
    logic [31:0] values [16];

    begin_test($sformatf("domain reset %s", name));
    hit = '0;
    for (int link = 0; link < 5; link++)
      if (bit_index == RESET_CORE || LINK_RESET_BIT[link] == bit_index) hit[link] = 1'b1;
    open_window(5'h1F);

    // The first access after the reset reads a register behind the domain
    first_address  = GLOBAL_ID;
    first_expected = ID_VALUE;
    if (bit_index == RESET_CORE) begin
      first_address  = GLOBAL_SCRATCH;
      first_expected = 32'h0;
      write_register(GLOBAL_SCRATCH, 32'h5A5A_0F0F);
    end else if (hit != '0) begin
      for (int link = 4; link >= 0; link--) if (hit[link]) first_address = link_register(link, LINK_AOS_INTERVAL);
      first_expected = 32'(aos_interval_us);
    end

    // Issue the reset, park a read in Pause-DR, and update it on the first
    // TCK cycle after the reset ends
    reset_seen = 1'b0;
    reset_done = 1'b0;
    reset_end  = 0;
    fork
      begin
        wait_reset_end(bit_index, reset_seen);
        reset_end  = $time;
        reset_done = 1'b1;
      end
    join_none
    u_jtag.write_issue(GLOBAL_DOMAIN_RESET, 32'h1 << bit_index);
    u_jtag.park_read(first_address);
    expect_true(!reset_done, $sformatf("the %s reset ended before the read was parked", name));
    wait (reset_done);
    expect_true(reset_seen, $sformatf("no %s reset pulse within 100 us", name));
    u_jtag.release_read(value, ok);
    $display("%t   read of %h issued %0d ps after the reset ended", $time, first_address,
             u_jtag.released_at - reset_end);
    expect_true(ok, $sformatf("access at the end of the %s reset did not complete (last ER1 capture %h)",
                              name, u_jtag.last_status));
    expect_true(value == first_expected,
                $sformatf("access at the end of the %s reset read %h, expected %h", name, value, first_expected));

    // Reset values. The pattern counters come first, in one run of reads
    // that ends well inside the 40 us in which no link can be back in L0.
    if (bit_index == RESET_CORE) begin
      for (int i = 0; i < 16; i++) addresses[i] = '0;
      for (int link = 0; link < 5; link++) addresses[link] = link_register(link, LINK_PRBS_CHECKED);
      u_jtag.read_block(addresses, 5, values, ok);
      expect_true(ok, "reads of PRBS_CHECKED after the core reset did not complete");
      for (int link = 0; link < 5; link++)
        expect_true(values[link] == 32'h0,
                    $sformatf("link %0d PRBS_CHECKED %0d after core reset", link, values[link]));
      read_register(GLOBAL_SCRATCH, value);
      expect_true(value == 32'h0, $sformatf("SCRATCH %h after core reset", value));
      read_register(GLOBAL_SLOT_CONTROL, value);
      expect_true(value == SLOT_CONTROL_RESET, $sformatf("SLOT_CONTROL %h after core reset", value));
      for (int link = 0; link < 5; link++) begin
        read_register(link_register(link, LINK_CONTROL), value);
        expect_true(value == CONTROL_PATTERN, $sformatf("link %0d CONTROL %h after core reset", link, value));
        read_register(link_register(link, LINK_AOS_INTERVAL), value);
        expect_true(value == 32'd256, $sformatf("link %0d AOS_INTERVAL %0d after core reset", link, value));
      end
      set_aos_interval(5'h1F);
    end

    if (hit != '0) begin
      wait_links(hit, 1'b1, 1500, up);
      expect_true(up, $sformatf("links %b did not return to L0 after the %s reset", hit, name));

      // Every link behind the reset retrains, which its card sees. The root
      // went through Detect, so after a gear reset the card must have too,
      // or its link layer would keep what the root's has cleared.
      for (int link = 0; link < 5; link++)
        if (hit[link]) begin
          expect_true(card[link].l0_exits != card_opened[link].l0_exits,
                      $sformatf("card %0d stayed in L0 through the %s reset", link, name));
          if (bit_index != RESET_CORE)
            expect_true(card[link].detect_entries != card_opened[link].detect_entries,
                        $sformatf("card %0d came back without Detect after the %s reset", link, name));
        end
      open_window(hit);
    end
    run_for(settle_us);
    check_window(5'h1F, {name, " reset"}, 1'b0);
    end_test();
  endtask

  // ==========================================================================
  // Test 6: a 55/45 returned clock that reads constant at one tap
  // ==========================================================================
  // With a 55/45 clock, the two samples of a period both land in the high
  // time when the sampling point sits less than 5% of the period after a
  // rising edge. The returned clock is placed so that this happens at the
  // given tap of the root's clock pair delay, 104 ps into the 208 ps window.
  localparam real HALF_PERIOD_PS      = 1.0e6 / 480.0;
  localparam int  CARD_BOARD_DELAY_PS = 5000;

  int delay_insertion_ps;
  int delay_tap_ps;

  initial begin
    if (!$value$plusargs("ecp5_delay_insertion_ps=%d", delay_insertion_ps)) delay_insertion_ps = 100;
    if (!$value$plusargs("ecp5_delay_tap_ps=%d", delay_tap_ps)) delay_tap_ps = 25;
  end

  function automatic int constant_phase_skew(input int tap);
    real wanted;
    wanted = -104.0 - real'(delay_insertion_ps) - real'(tap * delay_tap_ps) - real'(CARD_BOARD_DELAY_PS);
    while (wanted < 0.0) wanted += HALF_PERIOD_PS;
    return int'(wanted);
  endfunction

  // Phase of the sampling point after the last rising edge of the returned
  // clock as seen through the given tap, measured at the pins
  task automatic measure_phase(input int link, input int tap, output real phase);
    time forwarded;
    time returned;
    real sum;
    sum = 0.0;
    for (int i = 0; i < 64; i++) begin
      @(posedge link_tx_clk[link]);
      forwarded = $time;
      @(posedge link_rx_clk[link]);
      returned = $time + time'(delay_insertion_ps) + time'(tap * delay_tap_ps);
      phase = real'(forwarded) - real'(returned);
      while (phase < 0.0) phase += HALF_PERIOD_PS;
      while (phase >= HALF_PERIOD_PS) phase -= HALF_PERIOD_PS;
      sum += phase;
    end
    phase = sum / 64.0;
  endtask

  task automatic test_duty(input int link, input int tap);
    bit         down;
    bit         up;
    real        phase;

    begin_test($sformatf("55/45 returned clock constant at tap %0d on link %0d", tap, link));
    open_window(5'h1F);
    control[link].inserted = 1'b0;
    wait_links(5'h01 << link, 1'b0, 100, down);
    expect_true(down, $sformatf("link %0d stayed up with its card pulled", link));
    control[link].clock_high_permille = 550;
    skew[link][3] = constant_phase_skew(tap);
    run_for(10);
    control[link].inserted = 1'b1;
    wait (card[link].state == CARD_DETECT || card[link].state == CARD_POLLING);
    measure_phase(link, tap, phase);
    $display("%t   returned clock skew %0d ps, sampling %0.0f ps after the rising edge at tap %0d",
             $time, skew[link][3], phase, tap);
    expect_true(phase >= 40.0 && phase <= 168.0,
                $sformatf("sampling phase %0.0f ps is outside the constant window", phase));
    wait_links(5'h01 << link, 1'b1, 1000, up);
    expect_true(up, $sformatf("link %0d did not leave Detect with a 55/45 clock at this phase", link));
    open_window(5'h01 << link);
    run_for(settle_us);
    check_window(5'h1F, "55/45 returned clock", 1'b0);
    end_test();
  endtask

  // ==========================================================================
  // Checker sensitivity: one corrupted symbol each way must be counted
  // ==========================================================================
  task automatic test_checkers();
    logic [31:0]  value;
    card_status_t was;
    begin_test("checker sensitivity");
    open_window(5'h01);
    was = card[0];
    control[0].inject_transmit_errors += 1;
    control[0].inject_receive_errors  += 1;
    run_for(5);

    // A flipped bit can also leave the running disparity wrong for the next
    // symbol, so a corrupted symbol counts once or twice.
    read_register(link_register(0, LINK_PRBS_ERRORS), value);
    expect_true(value inside {[1:2]}, $sformatf("root counted %0d errors for one corrupted symbol", value));
    expect_true(card[0].prbs_errors[0] - was.prbs_errors[0] inside {[1:2]},
                $sformatf("card counted %0d errors for one corrupted symbol",
                          card[0].prbs_errors[0] - was.prbs_errors[0]));
    read_register(link_register(0, LINK_STATUS), value);
    expect_true(value[3:0] == 4'(LTSSM_L0), "one corrupted symbol took link 0 out of L0");
    open_window(5'h01);
    read_register(link_register(0, LINK_PRBS_ERRORS), value);
    expect_true(value == 0, $sformatf("CONTROL clear left PRBS_ERRORS at %0d", value));
    end_test();
  endtask

  // ==========================================================================
  // Register map basics
  // ==========================================================================
  task automatic test_registers();
    logic [31:0] value;
    begin_test("registers");
    read_register(GLOBAL_ID, value);
    expect_true(value == ID_VALUE, $sformatf("ID %h", value));
    write_register(GLOBAL_SCRATCH, 32'hC3A5_5A3C);
    read_register(GLOBAL_SCRATCH, value);
    expect_true(value == 32'hC3A5_5A3C, $sformatf("SCRATCH %h", value));
    read_register(UNMAPPED, value);
    expect_true(value == UNMAPPED_VALUE, $sformatf("unmapped address read %h", value));
    read_register(GLOBAL_STATUS, value);
    expect_true(value[2:0] == 3'b111, $sformatf("STATUS %h: PLL lock or edge clocks missing", value));
    read_register(GLOBAL_SLOT_STATUS, value);
    expect_true(value[4:0] == 5'h1F && value[12:8] == 5'h1F, $sformatf("SLOT_STATUS %h", value));
    end_test();
  endtask

  // ==========================================================================
  // Shared units of the product, reached through the register arbiter
  // ==========================================================================
  // Reset values, a window written and read back, the statistics of a clean
  // bring-up and the first address past the shared range
  task automatic test_shared();
    logic [31:0] value;
    begin_test("shared units");
    read_register(XB_STATUS, value);
    expect_true(value[4:0] == 5'h1F, $sformatf("XB_STATUS %h: not every link up at the crossbar", value));
    write_register(XB_WINDOW_BASE_LOW, 32'h1234_5678);
    read_register(XB_WINDOW_BASE_LOW, value);
    expect_true(value == 32'h1234_5000, $sformatf("WINDOW_BASE_LOW 0 reads %h after 12345678h", value));
    write_register(XB_WINDOW_BASE_LOW, 32'h0);
    read_register(MAC_ADDRESS_LOW, value);
    expect_true(value == 32'h0000_0001, $sformatf("MAC_ADDRESS low %h", value));
    read_register(MAC_ADDRESS_HIGH, value);
    expect_true(value == 32'h0000_0200, $sformatf("MAC_ADDRESS high %h", value));
    read_register(MAC_STATUS, value);
    expect_true(value[1:0] == 2'b11 && !value[3],
                $sformatf("MAC_STATUS %h: Ethernet sides not running or PHY out of reset", value));
    read_register(HOST_ADDRESS_LOW, value);
    expect_true(value == 32'hFFFF_FFFF, $sformatf("HOST_ADDRESS_LOW %h", value));
    read_register(HOST_ADDRESS_HIGH, value);
    expect_true(value == 32'h0000_FFFF, $sformatf("HOST_ADDRESS_HIGH %h", value));
    read_register(FLASH_GOLDEN_END, value);
    expect_true(value == 32'h0040_0000, $sformatf("GOLDEN_END %h", value));
    for (int link = 0; link < 5; link++) begin
      for (int offset = 4; offset < 16; offset += 4) begin
        read_register(STATS_BASE + 16'(link * 'h40 + offset), value);
        expect_true(value == 32'h0, $sformatf("statistics of link %0d at %0h: %0d events", link, offset, value));
      end
    end
    read_register(SHARED_END, value);
    expect_true(value == UNMAPPED_VALUE, $sformatf("read of %h past the shared units gave %h", SHARED_END, value));
    end_test();
  endtask

  // ==========================================================================
  // VC1 credits advertised by a card
  // ==========================================================================
  // TL_STATUS bits 2 and 0 of every link
  task automatic read_vc1_flags(output logic [4:0] flags, output logic [4:0] flow_up);
    logic [31:0] value;
    for (int link = 0; link < 5; link++) begin
      read_register(tl_register(link, TL_STATUS), value);
      flags[link]   = value[TL_STATUS_VC1_SHORT];
      flow_up[link] = value[TL_STATUS_FLOW_UP];
    end
  endtask

  // Card 2 trains again advertising one VC1 posted header and data credit,
  // below the minimum of Root Card Specification section 6.1, so its link
  // flags it in TL_STATUS. The other cards advertise infinite credits.
  task automatic test_vc1_credits();
    localparam int SHORT_CARD = 2;
    bit          ready;
    bit          reached;
    logic [4:0]  flags;
    logic [4:0]  flow_up;
    logic [31:0] value;
    begin_test("VC1 credits advertised by a card");
    wait_flow_control(5'h1F, ready);
    expect_true(ready, "flow control not initialized on every link within 200 us");
    read_vc1_flags(flags, flow_up);
    $display("%t   VC1 credit flags %b with every card infinite", $time, flags);
    expect_true(flags == 5'h00, $sformatf("VC1 credit flags %b with every card advertising infinite credits", flags));

    // Through Detect, so that flow control is initialized again
    link_model[SHORT_CARD].set_initfc(1, 0, 1, 1);
    write_register(link_register(SHORT_CARD, LINK_CONTROL), CONTROL_HOLD);
    wait_links(5'h01 << SHORT_CARD, 1'b0, 100, reached);
    expect_true(reached, $sformatf("link %0d stayed up while held in Detect", SHORT_CARD));
    write_register(link_register(SHORT_CARD, LINK_CONTROL), 32'h0);
    wait_links(5'h01 << SHORT_CARD, 1'b1, 1500, reached);
    expect_true(reached, $sformatf("link %0d did not return to L0", SHORT_CARD));
    wait_flow_control(5'h01 << SHORT_CARD, ready);
    expect_true(ready, $sformatf("link %0d flow control not initialized after its return", SHORT_CARD));
    read_vc1_flags(flags, flow_up);
    $display("%t   VC1 credit flags %b with card %0d advertising 1/1", $time, flags, SHORT_CARD);
    expect_true(flags == 5'h01 << SHORT_CARD,
                $sformatf("VC1 credit flags %b with card %0d advertising 1/1, expected %b", flags, SHORT_CARD,
                          5'h01 << SHORT_CARD));
    expect_true(flow_up == 5'h1F, $sformatf("flow control up on links %b only", flow_up));

    // The flag clears with the counters and the link keeps its setting
    read_register(tl_register(SHORT_CARD, TL_CONTROL), value);
    write_register(tl_register(SHORT_CARD, TL_CONTROL), value | TL_CONTROL_CLEAR);
    read_vc1_flags(flags, flow_up);
    expect_true(flags == 5'h00, $sformatf("VC1 credit flags %b after the clear of link %0d", flags, SHORT_CARD));
    link_model[SHORT_CARD].set_initfc(1, 0, 0, 0);
    end_test();
  endtask

  // ==========================================================================
  // Clock monitors, one count per 1 ms window of ref_clk
  // ==========================================================================
  // The first window opens at the end of the power-on reset, before the edge
  // clocks start, so its gear clock counts may fall short by up to 0.5%.
  task automatic test_clock_counts();
    logic [31:0] value;
    int          expected [7];
    int          shortfall;
    string       names [7];
    begin_test("clock counts");
    expected = '{72_000, 120_000, 120_000, 120_000, 120_000, 125_000, 125_000};
    names    = '{"core", "gear b2", "gear b3", "gear b6", "gear b7", "eth_tx", "eth_rx"};
    if ($time < 1100 * US) run_for(1100 - int'($time / US));
    for (int k = 0; k < 7; k++) begin
      read_register(GLOBAL_CLOCK_COUNT + 16'(4 * k), value);
      shortfall = $time < 2100 * US ? expected[k] / 200 : expected[k] / 1000;
      expect_true(int'(value) <= expected[k] + expected[k] / 1000 + 2 &&
                  int'(value) >= expected[k] - shortfall - 2,
                  $sformatf("CLOCK_COUNT %s is %0d, expected %0d", names[k], value, expected[k]));
    end
    end_test();
  endtask


  // ==========================================================================
  // Traffic: script of Root Card Interfaces, section 8.3
  // ==========================================================================
  localparam int  TRAFFIC_AOS_INTERVAL_US = 50;
  localparam time QUIET_TIME              = 10 * US;

  typedef struct {
    string  name;
    int     line;
    string  text;
    longint value [7];
  } command_t;

  command_t commands [$];
  string    words [$];
  string    script_path;
  string    expect_dir;
  string    log_dir;

  // Commands, their argument count, and how many of them are leading
  // decimal fields (the rest are eight hex digits)
  function automatic int arguments(input string name, output int decimal);
    decimal = 0;
    case (name)
      "mps":          decimal = 2;
      "initfc":       decimal = 5;
      "weights":      decimal = 3;
      "step":         decimal = 1;
      "push":         begin decimal = 1; return 7; end
      "credit":       decimal = 5;
      "nak":          decimal = 3;
      "release":      decimal = 0;
      "await_replay": decimal = 1;
      "trigger":      decimal = 2;
      "quiet":        decimal = 0;
      "linkdown":     decimal = 1;
      "linkup":       decimal = 1;
      "upset":        decimal = 3;
      "store_failure": decimal = 1;
      default:        return -1;
    endcase
    return decimal;
  endfunction

  function automatic void split_words(input string line);
    string word;
    words.delete();
    word = "";
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] == "#") break;
      if (line[i] == " " || line[i] == "\t" || line[i] == "\n" || line[i] == "\r") begin
        if (word.len() > 0) words.push_back(word);
        word = "";
      end else begin
        word = {word, line.substr(i, i)};
      end
    end
    if (word.len() > 0) words.push_back(word);
  endfunction

  function automatic bit digits_only(input string word, input bit hex);
    if (word.len() == 0 || word.len() > (hex ? 8 : 9) || (hex && word.len() != 8)) return 1'b0;
    for (int i = 0; i < word.len(); i++) begin
      if (word[i] >= "0" && word[i] <= "9") continue;
      if (hex && ((word[i] >= "a" && word[i] <= "f") || (word[i] >= "A" && word[i] <= "F"))) continue;
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Ranges of the decimal fields
  function automatic bit fields_valid(input command_t command);
    case (command.name)
      "mps":     return command.value[1] inside {128, 256};
      "initfc", "credit":
                 return command.value[1] <= 1 && command.value[2] <= 2 && command.value[3] <= 255 &&
                        command.value[4] <= 4095;
      "weights": return command.value[1] inside {[1:255]} && command.value[2] inside {[1:255]};
      "nak":     return command.value[1] <= 1;
      "trigger": return command.value[1] >= 1;
      "upset":   return command.value[1] <= 2 && command.value[2] <= 127;
      default:   return 1'b1;
    endcase
  endfunction

  task automatic read_script(output bit ok);
    int       file;
    int       number;
    int       count;
    int       decimal;
    string    raw;
    command_t command;

    ok   = 1'b1;
    file = $fopen(script_path, "r");
    if (file == 0) begin
      test_error($sformatf("cannot open the script %s", script_path));
      ok = 1'b0;
      return;
    end
    number = 0;
    while (!$feof(file)) begin
      raw = "";
      if ($fgets(raw, file) == 0) break;
      number++;
      split_words(raw);
      if (words.size() == 0) continue;
      command.name = words[0];
      command.line = number;
      command.text = raw.substr(0, raw.len() - (raw[raw.len() - 1] == "\n" ? 2 : 1));
      count = arguments(command.name, decimal);
      if (count < 0 || words.size() != count + 1) begin
        test_error($sformatf("script line %0d not understood: %s", number, command.text));
        ok = 1'b0;
        continue;
      end
      for (int i = 0; i < 7; i++) command.value[i] = 0;
      for (int i = 0; i < count; i++) begin
        if (!digits_only(words[i + 1], i >= decimal)) begin
          test_error($sformatf("script line %0d, field %0d is not %s: %s", number, i + 1,
                               i >= decimal ? "eight hex digits" : "a decimal number", command.text));
          ok = 1'b0;
          break;
        end
        command.value[i] = i >= decimal ? longint'(words[i + 1].atohex()) & 64'hFFFF_FFFF
                                        : longint'(words[i + 1].atoi());
      end
      if (decimal > 0 && command.name != "step" && command.value[0] > 4) begin
        test_error($sformatf("script line %0d names no link: %s", number, command.text));
        ok = 1'b0;
      end else if (!fields_valid(command)) begin
        test_error($sformatf("script line %0d has a field out of range: %s", number, command.text));
        ok = 1'b0;
      end
      commands.push_back(command);
    end
    $fclose(file);
    if (commands.size() == 0) begin
      test_error($sformatf("the script %s holds no command", script_path));
      ok = 1'b0;
    end
  endtask

  // Traffic state per link
  card_status_t traffic_start [5];
  int           replay_mark [5];
  bit           trigger_armed [5];
  int           trigger_limit_ns [5];
  logic [31:0]  source_words [5][6];
  bit           source_known [5][6];

  task automatic wait_flow_control(input logic [4:0] mask, output bit ready);
    logic [31:0] value;
    time         deadline;
    deadline = $time + 200 * US;
    ready    = 1'b0;
    while ($time < deadline) begin
      ready = 1'b1;
      for (int link = 0; link < 5; link++) begin
        if (!mask[link]) continue;
        read_register(tl_register(link, TL_STATUS), value);
        ready &= value[0];
      end
      if (ready) return;
      #(5 * US);
    end
  endtask

  task automatic apply_setup(input command_t command);
    int port;
    port = int'(command.value[0]);
    case (command.name)
      "mps":     write_register(tl_register(port, TL_CONTROL), command.value[1] == 256 ? TL_CONTROL_MPS_256 : 32'h0);
      "weights": write_register(tl_register(port, TL_WEIGHTS),
                                {16'h0, 8'(command.value[2]), 8'(command.value[1])});
      default:   link_model[port].set_initfc(int'(command.value[1]), int'(command.value[2]),
                                             int'(command.value[3]), int'(command.value[4]));
    endcase
  endtask

  // Writes in a row are issued without collecting each one, which halves
  // their time. A bus write ends within a few cycles of its Update-DR, long
  // before the next scan, and the full write that closes the row checks
  // the bridge.
  task automatic write_sources(input logic [31:0] value);
    for (int link = 0; link < 4; link++) u_jtag.write_issue(tl_register(link, TL_SOURCE_CONTROL), value);
    write_register(tl_register(4, TL_SOURCE_CONTROL), value);
  endtask

  // Descriptor and seed registers keep their values, so only changed words
  // are written
  task automatic push(input command_t command);
    int          port;
    int          vc1_count;
    logic [31:0] value;
    longint      push_end;
    longint      arrived;
    time         deadline;

    port = int'(command.value[0]);
    for (int w = 0; w < 6; w++) begin
      value = 32'(command.value[w == 5 ? 6 : 5 - w]);
      if (source_known[port][w] && source_words[port][w] == value) continue;
      u_jtag.write_issue(tl_register(port, w == 5 ? TL_SOURCE_SEED : TL_SOURCE_DESC + 8'(4 * w)), value);
      source_words[port][w] = value;
      source_known[port][w] = 1'b1;
    end
    if (!trigger_armed[port]) begin
      write_register(tl_register(port, TL_SOURCE_PUSH), 32'h0);
      return;
    end

    // The push takes effect at the Update-DR of its scan, which ends the
    // issue. The read that follows confirms the bus.
    trigger_armed[port] = 1'b0;
    vc1_count = link_model[port].tlps[1];
    u_jtag.write_issue(tl_register(port, TL_SOURCE_PUSH), 32'h0);
    push_end = longint'($time);
    read_register(tl_register(port, TL_SOURCE_STATUS), value);
    deadline = $time + time'(trigger_limit_ns[port]) * 1000 + 200 * US;
    while (link_model[port].vc1_end(vc1_count) < 0 && $time < deadline) #(100ns);
    arrived = link_model[port].vc1_end(vc1_count);
    if (arrived < 0) begin
      test_error($sformatf("trigger on link %0d: no VC1 TLP reached the card", port));
      return;
    end
    $display("%t   trigger on link %0d: %0d ns from the end of the push to END at the card, limit %0d ns",
             $time, port, (arrived - push_end) / 1000, trigger_limit_ns[port]);
    expect_true(arrived - push_end <= longint'(trigger_limit_ns[port]) * 1000 && arrived > push_end,
                $sformatf("trigger on link %0d took %0d ns, limit %0d ns", port, (arrived - push_end) / 1000,
                          trigger_limit_ns[port]));
  endtask

  function automatic int repeats_of(input int link);
    return link_model[link].repeats[0] + link_model[link].repeats[1];
  endfunction

  task automatic await_replay(input int port);
    time deadline;
    deadline = $time + 500 * US;
    while (repeats_of(port) <= replay_mark[port] && $time < deadline) #(1 * US);
    expect_true(repeats_of(port) > replay_mark[port],
                $sformatf("card %0d received no repeated TLP within 500 us", port));
    replay_mark[port] = repeats_of(port);
  endtask

  // No TLP at any card for 10 us, counted from the command at the earliest
  task automatic quiet();
    time start;
    time deadline;
    bit  silent;
    start    = $time;
    deadline = $time + 5000 * US;
    silent   = 1'b0;
    while (!silent && $time < deadline) begin
      #(1 * US);
      silent = $time - start >= QUIET_TIME;
      for (int link = 0; link < 5; link++) silent &= link_model[link].quiet_for(longint'($time), QUIET_TIME);
    end
    expect_true(silent, "the cards still received TLPs after 5 ms");
    write_sources(SOURCE_HOLD);
  endtask

  task automatic link_event(input string name, input int port);
    bit  reached;
    bit  ready;
    time deadline;
    control[port].inserted = name == "linkup";
    wait_links(5'h01 << port, name == "linkup", name == "linkup" ? 1000 : 100, reached);
    expect_true(reached, $sformatf("link %0d did not %s", port, name == "linkup" ? "return to L0" : "go down"));
    if (name == "linkup" && reached) begin
      wait_flow_control(5'h01 << port, ready);
      expect_true(ready, $sformatf("link %0d flow control not initialized after its return", port));
    end else if (name == "linkdown") begin
      deadline = $time + 100 * US;
      while (card[port].state != CARD_OFF && card[port].state != CARD_DETECT && $time < deadline) #(1 * US);
      expect_true(card[port].state == CARD_OFF || card[port].state == CARD_DETECT,
                  $sformatf("card %0d did not leave L0", port));
    end
  endtask

  task automatic run_command(input command_t command);
    int port;
    port = int'(command.value[0]);
    case (command.name)
      "step":         $display("%t   step %0d", $time, command.value[0]);
      "mps", "weights", "initfc":
                      apply_setup(command);
      "push":         push(command);
      "credit":       link_model[port].credit(int'(command.value[1]), int'(command.value[2]),
                                              int'(command.value[3]), int'(command.value[4]));
      "nak": begin
        link_model[port].arm_nak(int'(command.value[1]), int'(command.value[2]));
        replay_mark[port] = repeats_of(port);
      end
      "release":      write_sources(32'h0);
      "await_replay": await_replay(port);
      "trigger": begin
        trigger_armed[port]    = 1'b1;
        trigger_limit_ns[port] = int'(command.value[1]);
      end
      "quiet":        quiet();
      "upset":        upset(port, int'(command.value[1]), int'(command.value[2]));
      "store_failure": store_failure(port);
      default:        link_event(command.name, port);
    endcase
  endtask

  // What the card saw against the root's counters
  task automatic traffic_results(input int link);
    logic [15:0]  addresses [16];
    logic [31:0]  values [16];
    bit           ok;
    card_link_model model;
    card_status_t was;
    card_status_t is;

    model = link_model[link];
    model.finish_compare();
    model.close_log();
    $display("%t   link %0d: %0d and %0d TLPs on VC0 and VC1, %0d and %0d replays (%0d repeated TLPs), %0d Naks, %0d of %0d and %0d of %0d expected lines, %0d mismatches",
             $time, link, model.tlps[0], model.tlps[1], model.replays[0], model.replays[1],
             model.repeats[0] + model.repeats[1], model.naks_sent, model.expected_next[0], model.expected_count(0),
             model.expected_next[1], model.expected_count(1), model.mismatches);
    $display("%t   link %0d card: %0d link-ups, %0d Acks, %0d UpdateFCs and %0d InitFCs sent, %0d duplicates, %0d packets cut",
             $time, link, model.link_ups, model.acks_sent, model.updates_sent, model.initfc_sent,
             model.duplicates[0] + model.duplicates[1], model.cut_packets);
    expect_true(model.errors == 0, $sformatf("card %0d link layer counted %0d errors", link, model.errors));

    for (int i = 0; i < 16; i++) addresses[i] = '0;
    addresses[0] = tl_register(link, TL_TLPS_VC0);
    addresses[1] = tl_register(link, TL_TLPS_VC1);
    addresses[2] = tl_register(link, TL_REPLAYS_VC0);
    addresses[3] = tl_register(link, TL_REPLAYS_VC1);
    addresses[4] = tl_register(link, TL_NAKS_RECEIVED);
    addresses[5] = rx_count_register(link, RX_DLLP_CRC);
    addresses[6] = rx_count_register(link, RX_DLLP_UNKNOWN);
    addresses[7] = rx_count_register(link, RX_FRAMING);
    addresses[8] = tl_register(link, TL_SOURCE_STATUS);
    u_jtag.read_block(addresses, 9, values, ok);
    expect_true(ok, $sformatf("JTAG reads of link %0d transaction counters did not complete", link));
    $display("%t   link %0d root: TLPS_VC0 %0d, TLPS_VC1 %0d, REPLAYS_VC0 %0d, REPLAYS_VC1 %0d, NAKS_RECEIVED %0d, SOURCE_STATUS %h",
             $time, link, values[0], values[1], values[2], values[3], values[4], values[8]);
    expect_true(values[0] == 32'(model.tlps[0]) && values[1] == 32'(model.tlps[1]),
                $sformatf("link %0d root granted %0d and %0d TLPs, card received %0d and %0d", link, values[0],
                          values[1], model.tlps[0], model.tlps[1]));
    expect_true(values[2] == 32'(model.replays[0]) && values[3] == 32'(model.replays[1]),
                $sformatf("link %0d root started %0d and %0d replays, card saw %0d and %0d", link, values[2],
                          values[3], model.replays[0], model.replays[1]));
    expect_true(values[4] == 32'(model.naks_sent),
                $sformatf("link %0d root received %0d Naks, card sent %0d", link, values[4], model.naks_sent));
    expect_true(values[5] == 0 && values[6] == 0 && values[7] == 0,
                $sformatf("link %0d root counted %0d DLLP CRC errors, %0d unknown DLLPs and %0d framing errors",
                          link, values[5], values[6], values[7]));
    expect_true(values[8][31:16] == 16'h0, $sformatf("link %0d refused %0d pushes", link, values[8][31:16]));

    // Lane level, both ends of a clean wire
    was = traffic_start[link];
    is  = card[link];
    expect_true(is.code_errors == was.code_errors && is.deskew_errors == was.deskew_errors &&
                is.protocol_errors == was.protocol_errors && is.dllp_crc_errors == was.dllp_crc_errors &&
                is.recoveries == was.recoveries && is.extended_aos_late == was.extended_aos_late,
                $sformatf("card %0d saw %0d code, %0d deskew, %0d protocol, %0d DLLP CRC errors, %0d recoveries, %0d late extended AOS",
                          link, is.code_errors - was.code_errors, is.deskew_errors - was.deskew_errors,
                          is.protocol_errors - was.protocol_errors, is.dllp_crc_errors - was.dllp_crc_errors,
                          is.recoveries - was.recoveries, is.extended_aos_late - was.extended_aos_late));
  endtask

  // The root advertises 32 headers per VC0 class, 8 KB for posted data and
  // 4 KB for completions, and one VC1 posted TLP of one DW (Root Card
  // Specification, section 6.1)
  task automatic check_root_initfc(input int link);
    card_link_model model;
    string          line;
    model = link_model[link];
    line  = $sformatf("link %0d root InitFC (header/data):", link);
    for (int vc = 0; vc < 2; vc++)
      for (int kind = 0; kind < 3; kind++)
        line = {line, $sformatf(" VC%0d %s %0d/%0d", vc, card_link_model::kind_name(kind),
                                model.root_init_header[vc][kind], model.root_init_data[vc][kind])};
    $display("%t   %s", $time, line);
    expect_true(model.root_initfc_complete(), $sformatf("card %0d did not receive every InitFC of the root", link));
    expect_true(model.root_init_header[0][0] == 32 && model.root_init_header[0][1] == 32 &&
                model.root_init_header[0][2] == 32 && model.root_init_data[0][0] == 512 &&
                model.root_init_data[0][2] == 256 && model.root_init_header[1][0] == 1 &&
                model.root_init_data[1][0] == 1, $sformatf("link %0d root InitFC values differ from the specification", link));
  endtask

  task automatic test_traffic();
    bit          ok;
    bit          read_ok;
    bit          up;
    bit          ready;
    int          first_step;
    int          expected_lines;
    logic [31:0] id_value;
    string       name;

    // Setup before the links train
    begin_test("traffic bring-up");
    for (int link = 0; link < 5; link++) wait (link_model[link] != null);
    expect_true(card_link_model::self_test() == 0, "card link model fails the worked examples");
    if (!$value$plusargs("script=%s", script_path)) script_path = "";
    if (!$value$plusargs("expect=%s", expect_dir)) expect_dir = "";
    if (!$value$plusargs("tlp_log=%s", log_dir)) log_dir = expect_dir;
    expect_true(script_path != "" && expect_dir != "", "a traffic run needs +script and +expect");
    ok = 1'b0;
    if (script_path != "" && expect_dir != "") read_script(ok);
    expected_lines = 0;
    for (int link = 0; link < 5 && ok; link++) begin
      ok &= link_model[link].load_expected($sformatf("%s/link%0d.tlp", expect_dir, link));
      ok &= link_model[link].open_log($sformatf("%s/card%0d.tlp", log_dir, link));
      expected_lines += link_model[link].expected_count(0) + link_model[link].expected_count(1);
    end
    expect_true(ok, "the traffic run has no valid script or expected streams");
    expect_true(!ok || expected_lines > 0, "the expected streams hold no TLP");
    ok &= expected_lines > 0;

    id_value = '0;
    read_ok  = 1'b0;
    while (ok && !(read_ok && id_value == ID_VALUE) && $time < 200 * US) begin
      #(5 * US);
      u_jtag.read(GLOBAL_ID, id_value, read_ok);
    end
    expect_true(!ok || id_value == ID_VALUE, $sformatf("ID register read %h", id_value));
    ok &= id_value == ID_VALUE;

    first_step = commands.size();
    for (int i = 0; i < commands.size(); i++) begin
      if (commands[i].name == "step") begin
        first_step = i;
        break;
      end
    end
    up = 1'b0;
    if (ok) begin
      for (int link = 0; link < 5; link++) begin
        write_register(link_register(link, LINK_CONTROL), 32'h0);
        write_register(link_register(link, LINK_AOS_INTERVAL), 32'(TRAFFIC_AOS_INTERVAL_US));
        write_register(tl_register(link, TL_CONTROL), TL_CONTROL_MPS_256 | TL_CONTROL_CLEAR);
        control[link].aos_interval_us = TRAFFIC_AOS_INTERVAL_US;
        replay_mark[link]   = 0;
        trigger_armed[link] = 1'b0;
        for (int w = 0; w < 6; w++) source_known[link][w] = 1'b0;
      end
      for (int i = 0; i < first_step; i++) apply_setup(commands[i]);
      for (int link = 0; link < 5; link++) control[link].inserted = 1'b1;
      wait_links(5'h1F, 1'b1, 1500, up);
      expect_true(up, "not every link reached L0 within 1500 us");
    end
    if (up) begin
      wait_flow_control(5'h1F, ready);
      expect_true(ready, "flow control not initialized on every link within 200 us");
      up = ready;
      for (int link = 0; link < 5; link++) begin
        expect_true(!card[link].pattern_mode, $sformatf("card %0d trained in pattern mode", link));
        check_root_initfc(link);
      end
    end
    end_test();
    if (!up) return;

    // Steps
    name = script_path;
    for (int i = name.len() - 1; i > 0; i--) begin
      if (name[i] == "/") begin
        name = name.substr(0, i - 1);
        break;
      end
    end
    for (int i = name.len() - 1; i > 0; i--) begin
      if (name[i] == "/") begin
        name = name.substr(i + 1, name.len() - 1);
        break;
      end
    end
    begin_test($sformatf("traffic %s", name));
    for (int link = 0; link < 5; link++) traffic_start[link] = card[link];
    for (int i = first_step; i < commands.size(); i++) run_command(commands[i]);
    for (int link = 0; link < 5; link++) traffic_results(link);
    store_results();
    end_test();
  endtask

  // ==========================================================================
  // Traffic: descriptor store upsets
  // ==========================================================================
  // An upset inverts bits of a stored entry in the block RAM array of the
  // link's descriptor store. The entry stays wrong until it is written again
  // and every read sees it, as after a struck EBR cell, which a force on one
  // read would not show. The netlist has no such array, so a gate-level run
  // fails an upset.
  localparam logic [7:0] STORE_ECC_CORRECTED = 8'h1C;

  int upsets_planted [5];
  int store_failures [5];

  // The store exists only where the transaction layer does
`ifndef GATE_LEVEL
`ifndef BRINGUP_IMAGE
  `define TB_STORE_ACCESS
`endif
`endif

`ifdef TB_STORE_ACCESS
  `define TB_ASSEMBLER(link) dut.g_link[link].g_tl.u_tl_link.u_assembler
  `define TB_UPSET(link) begin \
      loaded  = `TB_ASSEMBLER(link).head_loaded[kind]; \
      address = `TB_ASSEMBLER(link).fetch_address[0][kind]; \
      if (loaded) `TB_ASSEMBLER(link).u_store.memory[address] = \
                    `TB_ASSEMBLER(link).u_store.memory[address] ^ (128'h1 << bit_index); \
    end
`endif

  // The head of a VC0 queue has been fetched and waits for credits, so the
  // upset is first read at its grant
  task automatic upset(input int port, input int kind, input int bit_index);
    logic       loaded;
    logic [5:0] address;
    loaded  = 1'b0;
    address = '0;
`ifdef TB_STORE_ACCESS
    case (port)
      0:       `TB_UPSET(0)
      1:       `TB_UPSET(1)
      2:       `TB_UPSET(2)
      3:       `TB_UPSET(3)
      default: `TB_UPSET(4)
    endcase
`endif
    expect_true(loaded, $sformatf("link %0d has no waiting VC0 %s head to upset", port,
                                  card_link_model::kind_name(kind)));
    if (!loaded) return;
    upsets_planted[port]++;
    $display("%t   upset of link %0d VC0 %s head, store entry %0d bit %0d", $time, port,
             card_link_model::kind_name(kind), address, bit_index);
  endtask

`ifdef TB_STORE_ACCESS
  `undef TB_UPSET
  `undef TB_ASSEMBLER
`endif

  // Watch the card for a TLP start and the root for the fall of link_up
  bit  store_watching;
  bit  store_tlp_started;
  time store_down_at;
  int  store_received_at_down [5];

  task automatic watch_store_failure(input int port);
    store_tlp_started = 1'b0;
    store_down_at     = 0;
    while (store_watching) begin
      if (link_model[port].parse == card_link_model::IN_TLP) store_tlp_started = 1'b1;
`ifndef GATE_LEVEL
      if (store_down_at == 0 && !dut.link_up[port]) begin
        store_down_at = $time;
        for (int link = 0; link < 5; link++)
          store_received_at_down[link] = link_model[link].tlps[0] + link_model[link].tlps[1];
      end
`endif
      #(50ns);
    end
  endtask

  // The credits of the step have just been given, and the only TLP that
  // they release on this link is the one whose entry was hit. The link must
  // go down by itself with no TLP started at its card.
  task automatic store_failure(input int port);
    logic [31:0] status;
    int          exits;
    int          received [5];
    int          passing;
    bit          reached;
    time         start;
    time         deadline;
    string       line;

    start = $time;
    exits = card[port].l0_exits;
    for (int link = 0; link < 5; link++) begin
      received[link]               = link_model[link].tlps[0] + link_model[link].tlps[1];
      store_received_at_down[link] = received[link];
    end
    store_watching = 1'b1;
    fork
      watch_store_failure(port);
    join_none

    wait_links(5'h01 << port, 1'b0, 100, reached);
    deadline = $time + 100 * US;
    while (card[port].l0_exits == exits && $time < deadline) #(100ns);
    store_watching = 1'b0;
    #(100ns);
    store_failures[port]++;

    // The other links must still be sending when this one goes down, or
    // the run no longer shows that they lose nothing
    line    = store_down_at == 0 ? "never" : $sformatf("%0d ns", (store_down_at - start) / 1000);
    line    = $sformatf("link %0d down at the root %s after its credit, its card out of L0 after %0d ns, TLPs at the other cards before and after:",
                        port, line, ($time - start) / 1000);
    passing = 0;
    for (int link = 0; link < 5; link++) begin
      if (link == port) continue;
      line = {line, $sformatf(" %0d/%0d", store_received_at_down[link] - received[link],
                              link_model[link].tlps[0] + link_model[link].tlps[1] - store_received_at_down[link])};
      passing += link_model[link].tlps[0] + link_model[link].tlps[1] - store_received_at_down[link];
    end
    $display("%t   %s", $time, line);
    expect_true(store_down_at != 0, $sformatf("link_up of link %0d did not fall", port));
    expect_true(store_down_at == 0 || passing > 0,
                $sformatf("no other card received a TLP while link %0d went down", port));
    expect_true(reached, $sformatf("link %0d did not go down within 100 us of a double-bit upset", port));
    expect_true(card[port].l0_exits != exits, $sformatf("card %0d did not leave L0", port));
    expect_true(!store_tlp_started, $sformatf("a TLP started at card %0d after the double-bit upset", port));
    read_register(tl_register(port, TL_STATUS), status);
    expect_true(status[15:8] == 8'(store_failures[port]),
                $sformatf("link %0d TL_STATUS counts %0d store failures, %0d planted", port, status[15:8],
                          store_failures[port]));
  endtask

  // Store counters of every link. A link with a single-bit upset counts at
  // least one correction, because its entry was read at least at its grant.
  // A link that the script never takes down keeps its card in L0.
  task automatic store_results();
    logic [15:0] addresses [16];
    logic [31:0] values [16];
    bit          ok;
    bit          linked;
    int          single;

    for (int i = 0; i < 16; i++) addresses[i] = '0;
    for (int link = 0; link < 5; link++) begin
      addresses[2 * link]     = tl_register(link, TL_STATUS);
      addresses[2 * link + 1] = tl_register(link, STORE_ECC_CORRECTED);
    end
    u_jtag.read_block(addresses, 10, values, ok);
    expect_true(ok, "JTAG reads of the store counters did not complete");
    for (int link = 0; link < 5; link++) begin
      single = upsets_planted[link] - 2 * store_failures[link];
      $display("%t   link %0d store: %0d upsets, %0d failures, TL_STATUS %h, ECC_CORRECTED %0d", $time, link,
               upsets_planted[link], store_failures[link], values[2 * link], values[2 * link + 1]);
      expect_true(values[2 * link][15:8] == 8'(store_failures[link]),
                  $sformatf("link %0d counted %0d store failures, %0d planted", link, values[2 * link][15:8],
                            store_failures[link]));
      expect_true(single > 0 ? values[2 * link + 1] >= 32'(single) : values[2 * link + 1] == 0,
                  $sformatf("link %0d counted %0d ECC corrections after %0d single-bit upsets", link,
                            values[2 * link + 1], single));
      linked = 1'b0;
      foreach (commands[i])
        if (commands[i].name inside {"linkdown", "linkup", "store_failure"} && commands[i].value[0] == longint'(link))
          linked = 1'b1;
      if (!linked)
        expect_true(card[link].l0_exits == traffic_start[link].l0_exits,
                    $sformatf("card %0d left L0 %0d times", link, card[link].l0_exits - traffic_start[link].l0_exits));
    end
  endtask

  // ==========================================================================
  // Receive path: TLPs from the cards
  // ==========================================================================
  // The cards send TLPs within the root's credits and play the faults of one
  // case. Each card keeps what the root's receive path must make of every
  // transmission, and the run ends with the root's counters, its traffic
  // port sink and its credit returns compared with that.
  string receive_case;
  string receive_mistake;
  int    receive_mps [5];
  int    code_errors_start [5];

  // Small generator of each card's choices, the same on every run
  logic [31:0] choice_state [5];

  function automatic int choose(input int link, input int range);
    logic [31:0] value;
    value = choice_state[link];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    choice_state[link] = value;
    return int'(value % 32'(range));
  endfunction

  task automatic receive_bring_up(output bit up);
    bit          ok;
    bit          ready;
    logic [31:0] id_value;
    logic [31:0] value;

    begin_test("receive bring-up");
    for (int link = 0; link < 5; link++) wait (link_model[link] != null);
    expect_true(card_link_model::self_test() == 0, "card link model fails the worked examples");
    id_value = '0;
    ok       = 1'b0;
    while (!(ok && id_value == ID_VALUE) && $time < 200 * US) begin
      #(5 * US);
      u_jtag.read(GLOBAL_ID, id_value, ok);
    end
    expect_true(id_value == ID_VALUE, $sformatf("ID register read %h", id_value));
    up = 1'b0;
    if (id_value == ID_VALUE) begin
      for (int link = 0; link < 5; link++) begin
        receive_mps[link]  = link % 2 == 0 ? 256 : 128;
        choice_state[link] = 32'h9E37_79B9 * 32'(link + 1);
        write_register(link_register(link, LINK_CONTROL), 32'h0);
        write_register(link_register(link, LINK_AOS_INTERVAL), 32'(TRAFFIC_AOS_INTERVAL_US));
        write_register(tl_register(link, TL_CONTROL),
                       (receive_mps[link] == 256 ? TL_CONTROL_MPS_256 : 32'h0) | TL_CONTROL_CLEAR);
        control[link].aos_interval_us = TRAFFIC_AOS_INTERVAL_US;
        control[link].inserted        = 1'b1;
      end
      wait_links(5'h1F, 1'b1, 1500, up);
      expect_true(up, "not every link reached L0 within 1500 us");
    end
    if (up) begin
      wait_flow_control(5'h1F, ready);
      expect_true(ready, "flow control not initialized on every link within 200 us");
      up = ready;
      for (int link = 0; link < 5; link++) begin
        expect_true(!card[link].pattern_mode, $sformatf("card %0d trained in pattern mode", link));
        check_root_initfc(link);
        read_register(link_register(link, LINK_CODE_ERRORS), value);
        code_errors_start[link] = int'(value);
      end
    end
    end_test();
  endtask

  // --------------------------------------------------------------------------
  // TLPs of the cases
  // --------------------------------------------------------------------------
  // A write of up to the link's maximum payload at a byte offset
  function automatic card_tlp random_write(input int link, input int space, input logic [7:0] tag);
    card_link_model model;
    logic [63:0]    address;
    int             offset;
    model   = link_model[link];
    offset  = choose(link, 4);
    address = (choose(link, 2) == 0 ? 64'h0000_0000_3000_0000 : 64'h0000_0012_3000_0000)
              + 64'(choose(link, 64) * 64) + 64'(offset);
    return model.write_tlp(space, address, 1 + choose(link, receive_mps[link] - offset), tag,
                           32'(link) << 24 | 32'(tag) << 8 | 32'(choose(link, 256)));
  endfunction

  function automatic card_tlp random_read(input int link, input int space, input logic [7:0] tag);
    card_link_model model;
    logic [63:0]    address;
    model   = link_model[link];
    address = (choose(link, 2) == 0 ? 64'h0000_0000_4000_0000 : 64'h0000_0001_4000_0000)
              + 64'(choose(link, 4096));
    return model.read_tlp(space, address, 1 + choose(link, 4096 - int'(address[11:0])), tag);
  endfunction

  // A completion of up to the maximum payload to a host read
  function automatic card_tlp random_completion(input int link, input logic [7:0] tag);
    card_link_model model;
    int             length;
    model  = link_model[link];
    length = choose(link, receive_mps[link] / 4 + 1);
    return model.completion_tlp(0, 16'h0000, tag, 7'(choose(link, 128)), length == 0 ? 4 : 4 * length + choose(link, 64),
                                length, 32'(link) << 28 | 32'(tag) << 12 | 32'h5C3);
  endfunction

  function automatic card_tlp trigger_tlp(input int link, input logic [7:0] tag);
    card_link_model model;
    model = link_model[link];
    return model.message_tlp(1, {8'(choose(link, 5) + 1), 8'h00}, 32'h7100_0000 | 32'(tag), tag,
                             32'hC0DE_0000 | 32'(link) << 8 | 32'(tag));
  endfunction

  // Runs of one kind, so that the ordering gap of the card stays rare
  task automatic queue_mixed(input int link, input int count);
    card_link_model model;
    card_tlp        tlp;
    int             run;
    int             pick;
    int             tag;
    model = link_model[link];
    tag   = 0;

    // Full payloads at both header sizes first
    model.send(model.write_tlp(0, 64'h0000_0000_2000_0000, receive_mps[link], 8'(tag++), 32'hA000_0000 + 32'(link)));
    model.send(model.write_tlp(0, 64'h0000_0010_2000_0100, receive_mps[link], 8'(tag++), 32'hB000_0000 + 32'(link)));
    model.send(model.completion_tlp(0, 16'h0000, 8'(tag++), 7'h00, 4096, receive_mps[link] / 4, 32'hC000_0000));
    while (tag < count) begin
      pick = choose(link, 8);
      run  = 1 + choose(link, 4);
      for (int i = 0; i < run && tag < count; i++) begin
        case (pick)
          0, 1:    tlp = random_write(link, 0, 8'(tag));
          2:       tlp = random_read(link, 0, 8'(tag));
          3, 4:    tlp = random_completion(link, 8'(tag));
          5:       tlp = model.message_tlp(0, {8'(choose(link, 5) + 1), 8'h00}, 32'(tag), 8'(tag), 32'h3300_0000);
          6:       tlp = trigger_tlp(link, 8'(tag));
          default: tlp = model.write_tlp(0, 64'h0000_0000_5000_0000 + 64'(4 * tag), 4, 8'(tag),
                                         32'h5500_0000 | 32'(tag), tag % 7 == 0);
        endcase
        model.send(tlp);
        tag++;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Waits and results
  // --------------------------------------------------------------------------
  // Every TLP acknowledged and every credit returned on the links of a mask
  task automatic receive_settle(input logic [4:0] mask, input int limit_us);
    time deadline;
    bit  settled;
    deadline = $time + time'(limit_us) * US;
    settled  = 1'b0;
    while (!settled && $time < deadline) begin
      #(2 * US);
      settled = 1'b1;
      for (int link = 0; link < 5; link++)
        if (mask[link]) settled &= link_model[link].transmit_idle() && link_model[link].credits_returned();
    end
    for (int link = 0; link < 5; link++) begin
      if (!mask[link]) continue;
      expect_true(link_model[link].transmit_idle(),
                  $sformatf("card %0d: %0d TLPs unsent and %0d unacknowledged after %0d us", link,
                            link_model[link].pending.size(), link_model[link].unacked.size(), limit_us));
      expect_true(link_model[link].credits_returned(),
                  $sformatf("card %0d: the root has not returned every credit after %0d us", link, limit_us));
    end
  endtask

  // Held sinks: every TLP that the credits allow is accepted and acknowledged
  task automatic receive_fill_wait(input int limit_us);
    time deadline;
    bit  full;
    deadline = $time + time'(limit_us) * US;
    full     = 1'b0;
    while (!full && $time < deadline) begin
      #(2 * US);
      full = 1'b1;
      for (int link = 0; link < 5; link++)
        full &= link_model[link].credit_blocked() && link_model[link].unacked.size() == 0 &&
                link_model[link].resend.size() == 0;
    end
    for (int link = 0; link < 5; link++)
      expect_true(link_model[link].credit_blocked() && link_model[link].unacked.size() == 0,
                  $sformatf("card %0d did not fill the root's credits within %0d us (%0d TLPs unsent)", link,
                            limit_us, link_model[link].pending.size()));
  endtask

  // Nothing delivered, no credit of the held kinds returned and no overflow
  // while the sinks hold
  int held_transfers [5];
  int held_header [5][3];
  int held_data [5][3];

  task automatic hold_sinks();
    for (int link = 0; link < 5; link++) begin
      held_transfers[link] = link_model[link].expect_transfers[0];
      for (int kind = 0; kind < 3; kind++) begin
        held_header[link][kind] = link_model[link].root_limit_header[0][kind];
        held_data[link][kind]   = link_model[link].root_limit_data[0][kind];
      end
    end
    set_sinks(SINK_HOLD);

    // The sensitivity of the held checks: one sink left running
    if (receive_mistake == "hold") write_register(tl_register(2, TL_SINK_CONTROL), 32'h0);
  endtask

  task automatic receive_check_held(input logic [2:0] kinds);
    card_link_model model;
    logic [15:0]    addresses [16];
    logic [31:0]    values [16];
    bit             ok;
    for (int link = 0; link < 5; link++) begin
      model = link_model[link];
      for (int i = 0; i < 16; i++) addresses[i] = '0;
      addresses[0] = tl_register(link, TL_SINK_TRANSFERS);
      addresses[1] = rx_count_register(link, RX_ACCEPTED);
      addresses[2] = rx_count_register(link, RX_OVERFLOW);
      addresses[3] = tl_register(link, TL_SINK_CONTROL);
      u_jtag.read_block(addresses, 4, values, ok);
      expect_true(ok, $sformatf("JTAG reads of link %0d did not complete", link));
      $display("%t   link %0d held: SINK_TRANSFERS %h, %0d accepted, %0d overflows, %0d TLPs waiting for credit",
               $time, link, values[0], values[1], values[2], model.pending.size());
      expect_true(values[0][15:0] == 16'(held_transfers[link]),
                  $sformatf("link %0d sink took %0d VC0 transfers with its hold set", link,
                            int'(values[0][15:0]) - held_transfers[link]));
      expect_true(values[1] == 32'(model.expect_count[RX_ACCEPTED]) && values[2] == 0,
                  $sformatf("link %0d accepted %0d TLPs (expected %0d) with %0d overflows", link, values[1],
                            model.expect_count[RX_ACCEPTED], values[2]));
      expect_true(values[3] == SINK_HOLD, $sformatf("link %0d SINK_CONTROL %h", link, values[3]));
      for (int kind = 0; kind < 3; kind++)
        if (kinds[kind])
          expect_true(model.root_limit_header[0][kind] == held_header[link][kind] &&
                      model.root_limit_data[0][kind] == held_data[link][kind],
                      $sformatf("link %0d root returned %s credits while its sink held", link,
                                card_link_model::kind_name(kind)));
    end
  endtask

  task automatic set_sinks(input logic [31:0] value);
    for (int link = 0; link < 5; link++) write_register(tl_register(link, TL_SINK_CONTROL), value);
  endtask

  // The root's counters, sink and acknowledgements against the card's record
  task automatic receive_results(input int link);
    card_link_model model;
    logic [15:0]    addresses [16];
    logic [31:0]    values [16];
    logic [31:0]    extra_values [16];
    logic [31:0]    expected;
    bit             ok;
    string          line;

    model = link_model[link];
    $display("%t   link %0d card: %0d and %0d TLPs sent new, %0d transmissions, %0d and %0d replays (%0d and %0d on timeout), %0d Acks and %0d Naks received, %0d UpdateFCs",
             $time, link, model.sent_first[0], model.sent_first[1], model.sent_tlps, model.sent_replays[0],
             model.sent_replays[1], model.timeouts[0], model.timeouts[1], model.acks_received, model.naks_received,
             model.updates_received);
    expect_true(model.errors == 0, $sformatf("card %0d link layer counted %0d errors", link, model.errors));
    for (int space = 0; space < 2; space++)
      expect_true(model.root_next[space] == model.next_transmit[space] &&
                  model.acked[space] == (model.next_transmit[space] + 4095) % 4096,
                  $sformatf("link %0d VC%0d: sent up to %0d, root accepted up to %0d, acknowledged %0d", link,
                            space, model.next_transmit[space] - 1, model.root_next[space] - 1, model.acked[space]));

    for (int i = 0; i < 16; i++) addresses[i] = rx_count_register(link, i);
    u_jtag.read_block(addresses, RX_COUNTS, values, ok);
    expect_true(ok, $sformatf("JTAG reads of link %0d receive counters did not complete", link));
    for (int i = 0; i < 16; i++) addresses[i] = '0;
    addresses[0] = tl_register(link, TL_SINK_TRANSFERS);
    addresses[1] = tl_register(link, TL_SINK_SIGNATURE);
    addresses[2] = tl_register(link, TL_NAKS_SENT);
    addresses[3] = link_register(link, LINK_CODE_ERRORS);
    u_jtag.read_block(addresses, 4, extra_values, ok);
    expect_true(ok, $sformatf("JTAG reads of link %0d sink registers did not complete", link));

    line = $sformatf("link %0d RX_COUNT:", link);
    for (int i = 0; i < RX_COUNTS; i++) line = {line, $sformatf(" %0d", values[i])};
    $display("%t   %s", $time, line);
    for (int i = 0; i < RX_COUNTS; i++) begin
      expected = model.expect_count[i] > 65535 ? 32'hFFFF : 32'(model.expect_count[i]);
      expect_true(values[i] == expected, $sformatf("link %0d RX_COUNT %0d is %0d, the card's record gives %0d",
                                                   link, i, values[i], expected));
    end

    $display("%t   link %0d sink: SINK_TRANSFERS %h, SINK_SIGNATURE %h, NAKS_SENT %0d, CODE_ERRORS %0d",
             $time, link, extra_values[0], extra_values[1], extra_values[2], extra_values[3] - code_errors_start[link]);
    expected = {16'(model.expect_transfers[1]), 16'(model.expect_transfers[0])};
    expect_true(extra_values[0] == expected,
                $sformatf("link %0d SINK_TRANSFERS %h, the card's record gives %h", link, extra_values[0], expected));
    expect_true(extra_values[1] == model.expect_signature,
                $sformatf("link %0d SINK_SIGNATURE %h, the card's record gives %h", link, extra_values[1],
                          model.expect_signature));
    expect_true(extra_values[2] == 32'(model.naks_received),
                $sformatf("link %0d root sent %0d Naks, card received %0d", link, extra_values[2], model.naks_received));
    expect_true(extra_values[3] - code_errors_start[link] == 32'(model.code_errors_sent),
                $sformatf("link %0d root counted %0d code errors, the card sent %0d", link,
                          extra_values[3] - code_errors_start[link], model.code_errors_sent));
  endtask

  // --------------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------------
  // Mixed TLPs of every kind at both payload sizes on every link
  task automatic receive_mixed();
    for (int link = 0; link < 5; link++) queue_mixed(link, 40);
    receive_settle(5'h1F, 1500);
  endtask

  // Symbols broken on the wire: a bad LCRC, a code error and a broken END
  // each draw a Nak, and an STP lost on the last TLP leaves the replay to
  // the card's timer
  task automatic receive_wire();
    card_link_model model;
    card_tlp        tlp;
    for (int link = 0; link < 5; link++) begin
      model = link_model[link];
      queue_mixed(link, 12);
      tlp = model.waiting(4);
      case (link)
        0: tlp.fault = card_tlp::FAULT_LCRC;
        1: tlp.fault = card_tlp::FAULT_CODE;
        2: tlp.fault = card_tlp::FAULT_END;
        3: tlp.fault = card_tlp::FAULT_STP;
        default: begin
          tlp.fault = card_tlp::FAULT_END;
          tlp       = model.waiting(9);
          tlp.fault = card_tlp::FAULT_LCRC;
        end
      endcase
    end
    tlp       = link_model[3].waiting(11);
    tlp.fault = card_tlp::FAULT_STP;
    receive_settle(5'h1F, 1500);
    expect_true(link_model[3].timeouts[0] + link_model[3].timeouts[1] > 0, "card 3 replayed on no timeout");
    for (int link = 0; link < 5; link++)
      expect_true(link_model[link].sent_replays[0] + link_model[link].sent_replays[1] > 0,
                  $sformatf("card %0d replayed nothing", link));
  endtask

  // Sequence faults: a duplicate, a TLP ahead of its turn and a nullified TLP
  task automatic receive_sequence();
    card_link_model model;
    card_tlp        tlp;
    for (int link = 0; link < 5; link++) queue_mixed(link, 10);
    model = link_model[1];
    model.replace(3, random_write(1, 0, 8'hE1));
    model.replace(4, random_write(1, 0, 8'hE0));
    tlp       = model.waiting(3);
    tlp.early = 1'b1;
    tlp               = link_model[2].waiting(5);
    tlp.nullify_first = 1'b1;
    model = link_model[3];
    model.replace(2, random_completion(3, 8'hE2));
    model.replace(3, random_completion(3, 8'hE3));
    tlp       = model.waiting(2);
    tlp.early = 1'b1;
    receive_settle(5'h1F, 1000);

    // Duplicates of the last TLP, on VC0 and on VC1
    link_model[0].send_duplicate();
    link_model[4].send(trigger_tlp(4, 8'hE4));
    receive_settle(5'h1F, 200);
    link_model[4].send_duplicate();
    link_model[2].send_duplicate();
    receive_settle(5'h1F, 200);
  endtask

  // VC1 ingress rules: larger than one DW, a completion, and requests
  // answered with Unsupported Request; an ECRC error on VC0
  task automatic receive_vc1();
    card_link_model model;
    card_tlp        tlp;
    for (int link = 0; link < 5; link++) begin
      model = link_model[link];
      queue_mixed(link, 6);
      model.send(trigger_tlp(link, 8'hF0));
      case (link)
        0: model.send(model.write_tlp(1, 64'h0000_0000_6000_0000, 8, 8'hF1, 32'h6100_0000));
        1: model.send(model.message_tlp(1, 16'h0100, 32'h7200_0001, 8'hF1, 32'h6200_0000, 3));
        2: model.send(model.completion_tlp(1, 16'h0000, 8'hF1, 7'h04, 4, 1, 32'h6300_0000));
        3: model.send(model.read_tlp(1, 64'h0000_0000_6400_0006, 6, 8'hF1));
        default: begin
          model.send(model.read_tlp(1, 64'h0000_0002_6500_0041, 1, 8'hF1));
          model.send(model.read_tlp(1, 64'h0000_0000_6500_0100, 64, 8'hF2));
        end
      endcase
      model.send(trigger_tlp(link, 8'hF3));
      tlp = random_write(link, 0, 8'hF4);
      tlp.spoil_ecrc();
      model.send(tlp);
      model.send(random_write(link, 0, 8'hF5));
      model.send(model.write_tlp(1, 64'h0000_0000_6600_0000, 4, 8'hF6, 32'h6600_0000));
    end
    receive_settle(5'h1F, 1000);
  endtask

  // The receive queues filled to their credits while the sink holds, then
  // drained: posted writes and reads first, then completions. One more TLP
  // of the last kind waits for its credit.
  task automatic receive_fill();
    card_link_model model;
    hold_sinks();
    for (int link = 0; link < 5; link++) begin
      model = link_model[link];
      for (int i = 0; i < 32; i++)
        model.send(model.write_tlp(0, 64'h0000_0000_7000_0000 + 64'(i * receive_mps[link]), receive_mps[link],
                                   8'(i), 32'h7000_0000 | 32'(link << 16) | 32'(i)));
      for (int i = 0; i < 33; i++) model.send(random_read(link, 0, 8'(32 + i)));
    end
    receive_fill_wait(400);
    receive_check_held(3'b011);
    set_sinks(32'h0);
    receive_settle(5'h1F, 400);

    hold_sinks();
    for (int link = 0; link < 5; link++) begin
      model = link_model[link];
      for (int i = 0; i < 33; i++)
        model.send(model.completion_tlp(0, 16'h0000, 8'(i), 7'(i), 4096 - (i % 16) * receive_mps[link],
                                        receive_mps[link] / 4, 32'h7800_0000 | 32'(link << 16) | 32'(i)));
    end
    receive_fill_wait(400);
    receive_check_held(3'b100);
    set_sinks(32'h0);
    receive_settle(5'h1F, 400);
  endtask

  task automatic test_receive();
    bit up;
    receive_bring_up(up);
    if (!up) return;
    if (!$value$plusargs("receive_case=%s", receive_case)) receive_case = "";

    // A slip of every card, which a check must catch, for the sensitivity runs
    if (!$value$plusargs("receive_mistake=%s", receive_mistake)) receive_mistake = "";
    for (int link = 0; link < 5; link++) link_model[link].mistake = receive_mistake;
    begin_test($sformatf("receive %s", receive_case));
    for (int link = 0; link < 5; link++) write_register(tl_register(link, TL_CONTROL),
                                                        (receive_mps[link] == 256 ? TL_CONTROL_MPS_256 : 32'h0) |
                                                        TL_CONTROL_CLEAR);
    case (receive_case)
      "mixed":    receive_mixed();
      "wire":     receive_wire();
      "sequence": receive_sequence();
      "vc1":      receive_vc1();
      "fill":     receive_fill();
      default:    test_error($sformatf("no receive case %s", receive_case));
    endcase
    for (int link = 0; link < 5; link++) receive_results(link);
    end_test();
  endtask

  // ==========================================================================
  // System runs
  // ==========================================================================
`include "system_peer.svh"
`include "system_host.svh"

  // ==========================================================================
  // Sequence
  // ==========================================================================
  bit linked;

  initial begin
    tests_passed = 0;
    tests_failed = 0;

    // Skew up to two bit times between the pairs of a link, and link 4 with
    // a 55/45 returned clock
    for (int link = 0; link < 5; link++) begin
      control[link] = '{inserted: 1'b1, clock_enabled: 1'b1, jitter_ps: 40, clock_high_permille: 500,
                        aos_interval_us: 2, aos_request_interval_us: 20, inject_transmit_errors: 0,
                        inject_receive_errors: 0};
      for (int pair = 0; pair < 4; pair++) begin
        skew[link][pair]  = int'($urandom_range(0, 4166));
        drift[link][pair] = 0.0;
      end
    end
    skew[0] = '{0, 4166, 2083, 1000};
    skew[3] = '{4166, 0, 1500, 3000};
    control[4].clock_high_permille = 550;
    #1;
    for (int link = 0; link < 5; link++) control[link].aos_interval_us = aos_interval_us;

    // A traffic run trains every link without pattern mode, so the cards
    // stay out until the setup is written
    if (tests_option == "peer" || tests_option == "host") begin
      if (tests_option == "peer") test_peer();
      else                        test_host();
    end else if (tests_option == "receive") begin
      for (int link = 0; link < 5; link++) control[link].inserted = 1'b0;
      test_receive();
    end else if (tests_option != "all" && selected("traffic")) begin
      for (int link = 0; link < 5; link++) control[link].inserted = 1'b0;
      if (tests_option == "traffic") begin
        test_traffic();
      end else begin
        begin_test("traffic");
        test_error($sformatf("the traffic test runs alone, not with %s", tests_option));
        end_test();
      end
    end else begin
      bring_up(linked);
      if (linked) begin
        if (selected("train"))       test_train();
        if (selected("registers"))   test_registers();
        if (selected("shared"))      test_shared();
        if (selected("vc1_credits")) test_vc1_credits();
        if (selected("checkers"))    test_checkers();
        if (selected("drift"))       test_drift(long_run ? 5'h1F : 5'b10001);
        if (selected("clocks"))      test_clock_counts();
        if (selected("lost_clock"))  test_disturb(LOSE_CLOCK, 2);
        if (selected("pull_card"))   test_disturb(PULL_CARD, 0);
        if (selected("power_cycle")) test_disturb(POWER_CYCLE, 3);
        if (selected("retrain"))     test_retrain(1);
        if (selected("duty")) begin
          test_duty(4, 0);
          test_duty(4, 64);
        end
        if (selected("core_reset")) test_domain_reset(RESET_CORE, "core");
        if (selected("resets")) begin
          test_domain_reset(RESET_ETH_RX, "eth_rx");
          test_domain_reset(RESET_ETH_TX, "eth_tx");
          test_domain_reset(RESET_GEAR_B6, "gear bank 6");
          test_domain_reset(RESET_GEAR_B7, "gear bank 7");
          test_domain_reset(RESET_GEAR_B2, "gear bank 2");
          test_domain_reset(RESET_GEAR_B3, "gear bank 3");
          test_domain_reset(RESET_CORE, "core");
        end
      end
    end
    finish();
  end

  task automatic finish();
    $display("%t simulated %0d us, %0d JTAG scans", $time, $time / US, u_jtag.scans);
    $display("%0d passed, %0d failed", tests_passed, tests_failed);

    // $fatal leaves no coverage file, so a coverage run ends with $finish and
    // its summary line above carries the failure
    if (tests_failed != 0 && !$test$plusargs("verilator+coverage+file+"))
      $fatal(1, "tb_rootcard: %0d tests failed", tests_failed);
    $finish;
  endtask

  // Global time limit
  initial begin
    #1;
    #(time'(timeout_us) * US);
    $display("%t FAIL %s: time limit of %0d us reached", $time, test_name, timeout_us);
    tests_failed++;
    finish();
  end

endmodule
