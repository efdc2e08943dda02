// ============================================================================
// tb_card_pair.sv : slot-card model against itself in the root role
// ============================================================================

module tb_card_pair;
  import link_code_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  localparam time US = 1_000_000;

  logic         root_clk;
  logic [2:0]   root_data;
  logic         card_clk;
  logic [2:0]   card_data;

  card_control_t root_control;
  card_control_t card_control;
  int            no_skew [4]  = '{0, 0, 0, 0};
  real           root_drift [4] = '{0.0, 0.0, 0.0, 0.0};
  real           card_drift [4] = '{0.0, 0.0, 0.0, 0.0};
  int            card_offset [4];
  card_status_t  root_status;
  card_status_t  card_status;

  // The root side samples the returned pairs with the returned clock, so
  // the card side runs without skew, and drift moves all its pairs alike.
  slot_card_model #(.LINK(2), .SEED(7), .ROOT_ROLE(1'b1)) u_root (
    .rx_clk          (card_clk),
    .rx_data         (card_data),
    .tx_clk          (root_clk),
    .tx_data         (root_data),
    .present_n       (),
    .power_good      (),
    .power_en        (1'b1),
    .reset_n         (1'b1),
    .control         (root_control),
    .skew_ps         (no_skew),
    .drift_ps_per_us (root_drift),
    .drift_offset_ps (),
    .status          (root_status)
  );

  slot_card_model #(.LINK(2), .SEED(11)) u_card (
    .rx_clk          (root_clk),
    .rx_data         (root_data),
    .tx_clk          (card_clk),
    .tx_data         (card_data),
    .present_n       (),
    .power_good      (),
    .power_en        (1'b1),
    .reset_n         (1'b1),
    .control         (card_control),
    .skew_ps         (no_skew),
    .drift_ps_per_us (card_drift),
    .drift_offset_ps (card_offset),
    .status          (card_status)
  );

  // ==========================================================================
  // Results
  // ==========================================================================
  int    passed;
  int    failed;
  int    errors;
  string name;

  task automatic begin_test(input string title);
    name   = title;
    errors = 0;
  endtask

  task automatic expect_true(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("%t   error: %s", $time, message);
    end
  endtask

  task automatic end_test();
    if (errors == 0) begin
      passed++;
      $display("%t PASS %s", $time, name);
    end else begin
      failed++;
      $display("%t FAIL %s (%0d errors)", $time, name, errors);
    end
  endtask

  function automatic string counts(input card_status_t status);
    return $sformatf("state %0d, L0 entries %0d, pattern errors %0d/%0d/%0d, checked %0d, AOS %0d, extended %0d, requests sent %0d received %0d",
                     status.state, status.l0_entries, status.prbs_errors[0], status.prbs_errors[1],
                     status.prbs_errors[2], status.prbs_checked, status.aos_received,
                     status.extended_aos_received, status.aos_requests_sent, status.aos_requests_received);
  endfunction

  task automatic expect_quiet(input card_status_t status, input string side);
    expect_true(status.code_errors == 0 && status.deskew_errors == 0 && status.protocol_errors == 0 &&
                status.dllp_crc_errors == 0 && status.wrong_numbers == 0 && status.extended_aos_late == 0,
                $sformatf("%s: code %0d, deskew %0d, protocol %0d, CRC %0d, numbers %0d, late %0d", side,
                          status.code_errors, status.deskew_errors, status.protocol_errors,
                          status.dllp_crc_errors, status.wrong_numbers, status.extended_aos_late));
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  card_status_t root_was;
  card_status_t card_was;
  logic [14:0]  prbs_state;
  logic [22:0]  prbs_step;

  localparam logic [7:0] PRBS_START [15] = '{8'h00, 8'h40, 8'h00, 8'h30, 8'h00, 8'h14, 8'h00, 8'h0F,
                                              8'h40, 8'h04, 8'h30, 8'h03, 8'h54, 8'h01, 8'hFF};

  initial begin
    passed = 0;
    failed = 0;
    root_control = '{inserted: 1'b1, clock_enabled: 1'b1, jitter_ps: 40, clock_high_permille: 500,
                     aos_interval_us: 5, aos_request_interval_us: 20, inject_transmit_errors: 0,
                     inject_receive_errors: 0};
    card_control = root_control;
    card_control.aos_interval_us         = 7;
    card_control.aos_request_interval_us = 15;

    // DLLP CRC against the worked examples of the interface specification
    begin_test("DLLP CRC examples");
    expect_true(dllp_crc(32'h0000_0130) == 16'h347A, "AOS request 30 01 00 00");
    expect_true(dllp_crc(32'h2381_0000) == 16'h583A, "Ack 00 00 81 23");
    expect_true(dllp_crc(32'h0001_0880) == 16'h358C, "UpdateFC 80 08 01 00");
    expect_true(dllp_crc(32'h0040_0051) == 16'hAC7C, "InitFC1 51 00 40 00");
    end_test();

    // PRBS-15 from the seed, as the generator rule gives it
    begin_test("PRBS known answer");
    prbs_state = PRBS_SEED;
    for (int i = 0; i < 15; i++) begin
      prbs_step  = prbs_byte(prbs_state);
      prbs_state = prbs_step[22:8];
      expect_true(prbs_step[7:0] == PRBS_START[i],
                  $sformatf("byte %0d is %h, expected %h", i, prbs_step[7:0], PRBS_START[i]));
    end
    end_test();

    begin_test("training and pattern");
    #(200 * US);
    $display("%t   root: %s", $time, counts(root_status));
    $display("%t   card: %s", $time, counts(card_status));
    expect_true(root_status.state == CARD_L0 && card_status.state == CARD_L0, "not both in L0");
    expect_true(root_status.l0_entries == 1 && card_status.l0_entries == 1, "L0 entered more than once");
    for (int lane = 0; lane < 3; lane++)
      expect_true(root_status.prbs_errors[lane] == 0 && card_status.prbs_errors[lane] == 0,
                  $sformatf("pattern errors on lane %0d", lane));
    expect_true(root_status.prbs_checked > 4000 && card_status.prbs_checked > 4000, "pattern not checked");
    expect_true(root_status.aos_requests_sent > 0 &&
                root_status.extended_aos_received + 1 >= root_status.aos_requests_sent &&
                root_status.extended_aos_received <= root_status.aos_requests_sent,
                "requests and extended AOS differ");
    expect_true(root_status.aos_received > 0 && card_status.aos_received > 0, "no AOS");
    expect_quiet(root_status, "root");
    expect_quiet(card_status, "card");
    expect_true(u_root.scan_failures == 0 && u_card.scan_failures == 0,
                $sformatf("scans failed: root %0d, card %0d", u_root.scan_failures, u_card.scan_failures));
    end_test();

    begin_test("drift of every pair alike");
    root_was = root_status;
    card_was = card_status;
    for (int pair = 0; pair < 4; pair++) card_drift[pair] = 20.0;
    #(150 * US);
    for (int pair = 0; pair < 4; pair++) card_drift[pair] = 0.0;
    expect_true(card_offset[0] > 2900, $sformatf("card drifted only %0d ps", card_offset[0]));
    expect_true(root_status.prbs_errors == root_was.prbs_errors && card_status.prbs_errors == card_was.prbs_errors,
                "pattern errors while drifting");
    expect_true(root_status.l0_entries == 1 && card_status.l0_entries == 1, "left L0 while drifting");
    end_test();

    // One corrupted symbol each way, counted once
    begin_test("checker sensitivity");
    root_was = root_status;
    card_was = card_status;
    card_control.inject_transmit_errors = 1;
    card_control.inject_receive_errors  = 2;
    #(20 * US);
    // A flipped bit can also leave the running disparity wrong for the next
    // symbol, so a corrupted symbol counts once or twice.
    expect_true(root_status.prbs_errors[0] - root_was.prbs_errors[0] inside {[1:2]},
                $sformatf("root counted %0d errors for one corrupted symbol",
                          root_status.prbs_errors[0] - root_was.prbs_errors[0]));
    expect_true(card_status.prbs_errors[0] - card_was.prbs_errors[0] inside {[2:4]},
                $sformatf("card counted %0d errors for two corrupted symbols",
                          card_status.prbs_errors[0] - card_was.prbs_errors[0]));
    expect_true(root_status.l0_entries == 1 && card_status.l0_entries == 1, "left L0 on a single error");
    end_test();

    // A burst of code errors takes both ends through Recovery, and the card
    // holds COM in the exchange until the root's training sets arrive
    begin_test("recovery after a burst of code errors");
    root_was = root_status;
    card_was = card_status;
    card_control.inject_transmit_errors += 8;
    #(200 * US);
    expect_true(root_status.state == CARD_L0 && card_status.state == CARD_L0, "not both back in L0");
    expect_true(root_status.recoveries == root_was.recoveries + 1 &&
                card_status.recoveries == card_was.recoveries + 1,
                $sformatf("recoveries: root %0d, card %0d", root_status.recoveries - root_was.recoveries,
                          card_status.recoveries - card_was.recoveries));
    expect_true(root_status.detect_entries == root_was.detect_entries &&
                card_status.detect_entries == card_was.detect_entries, "an end went to Detect");
    expect_true(u_root.scan_failures == 0 && u_card.scan_failures == 0,
                $sformatf("scans failed: root %0d, card %0d", u_root.scan_failures, u_card.scan_failures));
    end_test();

    // Clock loss and return, both ends back to L0
    begin_test("lost returned clock");
    card_control.clock_enabled = 1'b0;
    #(20 * US);
    expect_true(root_status.state == CARD_DETECT, "root did not see the clock go");
    card_control.clock_enabled = 1'b1;
    #(250 * US);
    expect_true(root_status.state == CARD_L0 && card_status.state == CARD_L0, "not both back in L0");
    end_test();

    // With the returned clock gone for 90 us the card reaches Config while
    // the root is still in Detect, so the root scans while the card waits
    begin_test("card holds COM in Config while the root scans");
    root_was = root_status;
    card_was = card_status;
    card_control.clock_enabled = 1'b0;
    #(90 * US);
    card_control.clock_enabled = 1'b1;
    #(150 * US);
    expect_true(root_status.state == CARD_L0 && card_status.state == CARD_L0, "not both back in L0");
    expect_true(card_status.detect_entries == card_was.detect_entries + 1,
                $sformatf("card went to Detect %0d times", card_status.detect_entries - card_was.detect_entries));
    expect_true(u_root.scan_failures == 0 && u_card.scan_failures == 0,
                $sformatf("scans failed: root %0d, card %0d", u_root.scan_failures, u_card.scan_failures));
    end_test();

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_card_pair: %0d tests failed", failed);
    $finish;
  end

endmodule
