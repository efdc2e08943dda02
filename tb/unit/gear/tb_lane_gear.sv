// ============================================================================
// tb_lane_gear.sv : lane_gear against a behavioural far end
// ============================================================================

`timescale 1ps / 1ps

// Schedule entries and index arguments are read in part only
/* verilator lint_off UNUSEDSIGNAL */

module tb_lane_gear #(
  parameter bit BRINGUP = 1'b1
);

  // ==========================================================================
  // Settings
  // ==========================================================================
  // +test=track  scan, centring, comma alignment, data through probes and
  //              wraps each way, transmit path, returned clock loss
  // +test=duty   detect of a 55/45 returned clock whose first taps read
  //              a constant word
  // +test=resets core and gear domain resets in mid-traffic, then a new
  //              detect and scan
  // +core_period_ps sets core_clk, 13888 ps (72 MHz) unless given
  localparam int     UI_PS        = 2083;
  localparam int     TAP_PS       = 25;
  localparam longint INSERTION_PS = 100;
  localparam int     SETUP_PS     = 120;
  localparam int     HOLD_PS      = 120;
  localparam int     BODY_NORMAL  = 22;
  localparam int     BODY_LONG    = 93;

  localparam logic [9:0] COM_NEGATIVE = 10'h17C;
  localparam logic [9:0] COM_POSITIVE = 10'h283;
  localparam logic [9:0] ALN_NEGATIVE = 10'h0BC;
  localparam logic [9:0] ALN_POSITIVE = 10'h343;
  localparam logic [9:0] ALX_NEGATIVE = 10'h13C;
  localparam logic [9:0] ALX_POSITIVE = 10'h2C3;

  string       test = "track";
  int unsigned seed = 1;
  int          jitter_ps = 20;
  int          setup_ps = SETUP_PS;
  int          hold_ps = HOLD_PS;
  int          aos_columns = 48;
  real         drift_rate = 5.0;
  real         duty = 0.55;
  int          skew_ps [4];

  // ==========================================================================
  // Clocks, resets and the unit under test
  // ==========================================================================
  logic eclk = 1'b0;
  logic divider_reset = 1'b1;
  logic gear_clk;
  logic core_clk = 1'b0;
  logic gear_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic iologic_reset;

  assign iologic_reset = !gear_rst_n;

  always #(UI_PS) eclk = ~eclk;
  int core_period_ps = 13888;

  initial void'($value$plusargs("core_period_ps=%d", core_period_ps));

  always #(core_period_ps / 2) core_clk = ~core_clk;

  CLKDIVF #(.DIV("2.0")) u_divider (
    .CLKI    (eclk),
    .RST     (divider_reset),
    .ALIGNWD (1'b0),
    .CDIVX   (gear_clk)
  );

  logic [2:0]        pin_rx_data = '0;
  logic              pin_rx_clk = 1'b0;
  logic [2:0]        pin_tx_data;
  logic              pin_tx_clk;
  logic              tx_valid = 1'b0;
  logic [29:0]       tx_column = '0;
  logic              tx_ready;
  logic [2:0]        rx_valid;
  logic [29:0]       rx_symbol;
  logic [2:0]        rx_blind;
  logic [2:0]        rx_ready = 3'b111;
  logic [1:0]        gear_mode = 2'd0;
  logic              clock_alive;
  logic              scan_done;
  logic              scan_fail;
  logic [3:0]        wrap_wanted;
  logic [3:0][6:0]   pair_tap;
  logic [3:0][7:0]   pair_eye_width;
  logic [3:0][7:0]   pair_wraps_up;
  logic [3:0][7:0]   pair_wraps_down;
  logic [3:0][15:0]  pair_probe_moves;
  logic              eye_map_valid;
  logic [3:0]        eye_map_index;
  logic [31:0]       eye_map_word;

  lane_gear #(.LINK(0), .BRINGUP(BRINGUP)) dut (.*);

  // Eye maps and counts inside the pair controller
  // The product image sends neither maps nor counts, so the checks use what
  // the controller records and counts, and the bring-up image must report
  // the same through its ports.
  logic [3:0][127:0] recorded_map = '0;
  int                recorded_taps = 0;
  int                scans_recorded = 0;
  int                seen_up [4] = '{default: 0};
  int                seen_down [4] = '{default: 0};
  int                seen_probe [4] = '{default: 0};

  always @(posedge gear_clk) begin
    if (!dut.link_rst_n) begin
      seen_up    = '{default: 0};
      seen_down  = '{default: 0};
      seen_probe = '{default: 0};
    end else begin
      if (dut.u_pair_ctrl.start_over && dut.u_pair_ctrl.start_scan) recorded_taps = 0;
      if (dut.u_pair_ctrl.map_record) begin
        for (int pair = 0; pair < 4; pair++)
          recorded_map[pair] = {dut.u_pair_ctrl.judged_good[pair], recorded_map[pair][127:1]};
        recorded_taps++;
        if (recorded_taps == 128) scans_recorded++;
      end
      for (int pair = 0; pair < 4; pair++) begin
        if (dut.u_pair_ctrl.wrap_event[pair]) begin
          if (dut.u_pair_ctrl.direction[pair]) seen_down[pair]++;
          else                                 seen_up[pair]++;
        end
        if (dut.u_pair_ctrl.probe_event[pair]) seen_probe[pair]++;
      end
    end
  end

  int wraps_up_count [4];
  int wraps_down_count [4];
  int probe_count [4];

  always_comb begin
    for (int pair = 0; pair < 4; pair++) begin
      wraps_up_count[pair]   = BRINGUP ? int'(pair_wraps_up[pair]) : seen_up[pair];
      wraps_down_count[pair] = BRINGUP ? int'(pair_wraps_down[pair]) : seen_down[pair];
      probe_count[pair]      = BRINGUP ? int'(pair_probe_moves[pair]) : seen_probe[pair];
    end
  end

  // Eye maps as the register block keeps them, or as recorded in the product
  logic [3:0][127:0] pair_eye_map = '0;
  int                map_words = 0;
  int                map_target = 0;
  bit                eye_map_seen = 1'b0;

  always @(posedge core_clk) if (eye_map_valid) eye_map_seen <= 1'b1;

  always @(posedge core_clk) begin
    if (BRINGUP && eye_map_valid) begin
      pair_eye_map[eye_map_index[3:2]][32 * eye_map_index[1:0] +: 32] <= eye_map_word;
      map_words <= map_words + 1;
    end
    if (!BRINGUP && map_words != 16 * scans_recorded) begin
      pair_eye_map <= recorded_map;
      map_words    <= 16 * scans_recorded;
    end
  end

  int errors = 0;

  task automatic fail_check(string text);
    errors++;
    if (errors <= 20) $error("tb_lane_gear: %s", text);
  endtask

  // ==========================================================================
  // Far end: column schedule
  // ==========================================================================
  typedef enum logic [2:0] {
    KIND_TRAIN,
    KIND_DATA,
    KIND_OS_FIRST,
    KIND_OS_SECOND,
    KIND_BODY
  } kind_t;

  typedef struct packed {
    kind_t       kind;
    logic [29:0] symbols;
  } column_t;

  column_t columns [$];
  bit      data_mode = 1'b0;
  int      data_start = -1;
  bit      extended_request = 1'b0;
  int      extended_sent = 0;
  int      normal_sent = 0;
  bit      negative = 1'b1;
  int      os_left = 0;
  bit      os_extended = 1'b0;
  int      since_aos = 0;
  logic [15:0] lfsr [3] = '{16'hACE1, 16'h1D0F, 16'h5A5A};

  function automatic logic [9:0] com_now();
    return negative ? COM_NEGATIVE : COM_POSITIVE;
  endfunction

  function automatic bit special(logic [9:0] value);
    return value == COM_NEGATIVE || value == COM_POSITIVE || value == ALN_NEGATIVE
        || value == ALN_POSITIVE || value == ALX_NEGATIVE || value == ALX_POSITIVE;
  endfunction

  function automatic logic [9:0] data_symbol(int lane);
    logic [9:0] value;
    do begin
      for (int step = 0; step < 10; step++)
        lfsr[lane] = {lfsr[lane][14:0], lfsr[lane][15] ^ lfsr[lane][13] ^ lfsr[lane][12] ^ lfsr[lane][10]};
      value = lfsr[lane][9:0];
    end while (special(value));
    return value;
  endfunction

  function automatic column_t all_lanes(kind_t kind, logic [9:0] value);
    return '{kind: kind, symbols: {3{value}}};
  endfunction

  task automatic extend(int column);
    while (columns.size() <= column) begin
      column_t next;
      if (!data_mode) begin
        next = all_lanes(KIND_TRAIN, com_now());
        negative = !negative;
      end else if (os_left > 0) begin
        if (os_left == (os_extended ? BODY_LONG : BODY_NORMAL) + 1) begin
          next = all_lanes(KIND_OS_SECOND, os_extended ? (negative ? ALX_NEGATIVE : ALX_POSITIVE)
                                                       : (negative ? ALN_NEGATIVE : ALN_POSITIVE));
        end else begin
          next = all_lanes(KIND_BODY, com_now());
          negative = !negative;
        end
        os_left--;
      end else if (extended_request || since_aos >= aos_columns) begin
        os_extended      = extended_request;
        extended_request = 1'b0;
        if (os_extended) extended_sent++;
        else             normal_sent++;
        next      = all_lanes(KIND_OS_FIRST, com_now());
        negative  = !negative;
        os_left   = (os_extended ? BODY_LONG : BODY_NORMAL) + 1;
        since_aos = 0;
      end else begin
        if (data_start < 0) data_start = columns.size();
        next.kind    = KIND_DATA;
        for (int lane = 0; lane < 3; lane++) next.symbols[10*lane +: 10] = data_symbol(lane);
        since_aos++;
      end
      columns.push_back(next);
    end
  endtask

  // ==========================================================================
  // Far end: pins
  // ==========================================================================
  // Bit n of a pair has its nominal edge at n UI plus the pair's skew plus
  // the common drift, and each edge moves by up to jitter_ps either way.
  real drift_ps = 0.0;
  real drift_speed = 0.0;
  bit  far_start = 1'b0;
  bit  clock_running = 1'b1;

  always #10000 drift_ps = drift_ps + drift_speed * 0.01;

  function automatic longint edge_at(longint place, int pair);
    real at;
    at = real'(place) * real'(UI_PS) + real'(skew_ps[pair]) + drift_ps;
    if (jitter_ps > 0) at = at + real'($urandom_range(2 * jitter_ps)) - real'(jitter_ps);
    return longint'(at);
  endfunction

  for (genvar lane = 0; lane < 3; lane++) begin : g_serial
    initial begin
      longint place;
      logic   current;
      current = 1'b0;
      wait (far_start);
      place = longint'($time) / longint'(UI_PS) + 4;
      forever begin
        logic    value;
        longint  at;
        column_t entry;
        int      index;
        int      position;
        index  = int'(place / 10);
        position = int'(place % 10);
        extend(index);
        entry = columns[index];
        value = entry.symbols[10*lane + position];
        if (value != current) begin
          at = edge_at(place, lane);
          if (at > $time) #(at - $time);
          pin_rx_data[lane] = value;
          current           = value;
        end
        place++;
      end
    end
  end

  initial begin : clock_serial
    longint period;
    wait (far_start);
    period = longint'($time) / longint'(2 * UI_PS) + 2;
    forever begin
      longint rise;
      longint fall;
      rise = edge_at(2 * period, 3);
      fall = edge_at(2 * period, 3) + longint'(duty * 2.0 * real'(UI_PS));
      if (rise > $time) #(rise - $time);
      pin_rx_clk = clock_running;
      if (fall > $time) #(fall - $time);
      pin_rx_clk = 1'b0;
      period++;
    end
  end

  // ==========================================================================
  // Receive checks
  // ==========================================================================
  // After scan_done every symbol that is not blind must be COM until the
  // first data symbol, which locks the lane to the schedule. From then on
  // each received symbol is the next scheduled one: blind only inside an
  // AOS body, and equal to what was sent when not blind.
  typedef enum logic [1:0] {WAITING, COMMAS, LOCKED} watch_t;

  watch_t watch [3] = '{WAITING, WAITING, WAITING};

  function automatic logic [9:0] first_data(int lane);
    column_t entry;
    entry = columns[data_start];
    return entry.symbols[10*lane +: 10];
  endfunction
  int     expect_index [3];
  int     checked [3] = '{0, 0, 0};
  int     blind_count [3] = '{0, 0, 0};
  int     comma_count [3] = '{0, 0, 0};

  // Last symbols of each lane, shown with the first error
  logic [10:0] recent [3][8];

  task automatic show_recent(int lane);
    $display("tb_lane_gear: lane %0d last symbols (blind, value), oldest first:", lane);
    for (int index = 0; index < 8; index++)
      $display("tb_lane_gear:   %0d %03h", recent[lane][index][10], recent[lane][index][9:0]);
  endtask

  bit rx_check = 1'b1;

  always @(posedge core_clk) begin
    for (int lane = 0; lane < 3; lane++) begin
      if (rx_check && rx_valid[lane] && rx_ready[lane]) begin
        logic [9:0] value;
        logic       blind;
        value = rx_symbol[10*lane +: 10];
        blind = rx_blind[lane];
        for (int index = 0; index < 7; index++) recent[lane][index] = recent[lane][index + 1];
        recent[lane][7] = {blind, value};
        case (watch[lane])
          WAITING: if (scan_done && gear_mode == 2'd3 && !blind) watch[lane] = COMMAS;
          COMMAS: begin
            if (blind) begin
              fail_check($sformatf("lane %0d: blind symbol before data while on centre", lane));
            end else if (value == COM_NEGATIVE || value == COM_POSITIVE) begin
              comma_count[lane]++;
            end else if (data_start >= 0 && value == first_data(lane)) begin
              watch[lane]        = LOCKED;
              expect_index[lane] = data_start + 1;
              checked[lane]++;
            end else begin
              fail_check($sformatf("lane %0d: %03h received before data, not COM", lane, value));
            end
          end
          LOCKED: begin
            column_t sent;
            sent = columns[expect_index[lane]];
            if (blind) begin
              blind_count[lane]++;
              if (sent.kind != KIND_BODY)
                fail_check($sformatf("lane %0d: column %0d is blind outside an AOS body (kind %0d)",
                                     lane, expect_index[lane], sent.kind));
            end else if (value != sent.symbols[10*lane +: 10]) begin
              if (errors == 0) show_recent(lane);
              fail_check($sformatf("lane %0d: column %0d received %03h, sent %03h (kind %0d)",
                                   lane, expect_index[lane], value, sent.symbols[10*lane +: 10],
                                   sent.kind));
            end else begin
              checked[lane]++;
            end
            expect_index[lane]++;
          end
          default: ;
        endcase
      end
    end
  end

  // ==========================================================================
  // Transmit side
  // ==========================================================================
  // Columns are offered without pause. The pins are sampled in the middle
  // of every bit. Each lane is aligned on its first COM, and after the COM
  // sent before priming the groups must be the offered columns in order,
  // starting in the same bit on all three lanes.
  int tx_offered = 0;

  function automatic logic [29:0] tx_value(int index);
    logic [29:0] value;
    for (int lane = 0; lane < 3; lane++) begin
      value[10*lane +: 10] = 10'((index * 37 + lane * 101 + 5) * 13);
      if (special(value[10*lane +: 10])) value[10*lane +: 10] = value[10*lane +: 10] ^ 10'h100;
    end
    return value;
  endfunction

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      if (tx_valid && tx_ready) tx_offered <= tx_offered + 1;
      tx_valid  <= 1'b1;
      tx_column <= tx_value(tx_valid && tx_ready ? tx_offered + 1 : tx_offered);
    end
  end

  // Only the track test checks the transmit side, because the duty test
  // may run a core_clk too slow to keep the transmit FIFO fed.
  bit         tx_check = 1'b0;
  logic [9:0] tx_window [3];
  int         tx_phase [3] = '{-1, -1, -1};
  int         tx_bits [3] = '{0, 0, 0};
  int         tx_first_bit [3] = '{-1, -1, -1};
  int         tx_next [3] = '{0, 0, 0};
  int         tx_checked [3] = '{0, 0, 0};
  logic       tx_clock_last = 1'b0;
  int         tx_clock_bad = 0;
  int         tx_clock_seen = 0;

  always @(eclk) begin
    #(UI_PS / 2);
    if (gear_rst_n && tx_check) begin
      tx_clock_seen++;
      if (tx_clock_seen > 8 && pin_tx_clk == tx_clock_last) tx_clock_bad++;
      tx_clock_last = pin_tx_clk;
      for (int lane = 0; lane < 3; lane++) begin
        tx_window[lane] = {pin_tx_data[lane], tx_window[lane][9:1]};
        tx_bits[lane]++;
        if (tx_phase[lane] < 0) begin
          if (tx_bits[lane] > 20 && tx_window[lane] == COM_NEGATIVE) tx_phase[lane] = tx_bits[lane] % 10;
        end else if (tx_bits[lane] % 10 == tx_phase[lane]) begin
          logic [29:0] offered;
          offered = tx_value(tx_next[lane]);
          if (tx_first_bit[lane] < 0) begin
            if (!special(tx_window[lane])) begin
              tx_first_bit[lane] = tx_bits[lane];
              if (tx_window[lane] != offered[10*lane +: 10])
                fail_check($sformatf("tx lane %0d: first column %03h, offered %03h", lane,
                                     tx_window[lane], offered[10*lane +: 10]));
              tx_next[lane] = 1;
            end
          end else begin
            if (tx_window[lane] != offered[10*lane +: 10])
              fail_check($sformatf("tx lane %0d: column %0d is %03h, offered %03h", lane,
                                   tx_next[lane], tx_window[lane], offered[10*lane +: 10]));
            else
              tx_checked[lane]++;
            tx_next[lane]++;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Eye checks
  // ==========================================================================
  // The centre must be the middle of the run of good taps, at least 8 wide,
  // whose middle is nearest tap 64 (the lower one on a tie). A tap that is
  // clean by the timing of the models by more than one tap must read good,
  // and one inside the setup and hold window by more than one tap bad.
  function automatic int expected_centre(logic [127:0] map, output int width);
    int best;
    int best_distance;
    int start;
    best          = -1;
    best_distance = 1000;
    width         = 0;
    start         = -1;
    for (int tap = 0; tap <= 128; tap++) begin
      bit good;
      good = tap < 128 && map[tap];
      if (good && start < 0) start = tap;
      if (!good && start >= 0) begin
        int middle;
        int distance;
        middle   = (start + tap - 1) / 2;
        distance = middle > 64 ? middle - 64 : 64 - middle;
        if (tap - start >= 8 && distance < best_distance) begin
          best          = middle;
          best_distance = distance;
          width         = tap - start;
        end
        start = -1;
      end
    end
    return best;
  endfunction

  // Time from the last edge of a pair before a sample to the sample, at tap t
  function automatic int data_offset(int pair, int tap);
    longint edge_time;
    edge_time = longint'(skew_ps[pair]) + longint'(drift_ps) + INSERTION_PS + longint'(tap * TAP_PS);
    return int'(((-edge_time) % longint'(UI_PS) + longint'(UI_PS)) % longint'(UI_PS));
  endfunction

  function automatic int clock_quality(int tap);
    // 1 good, 0 bad, -1 undecided
    int verdict;
    logic [1:0] level;
    verdict = 1;
    for (int parity = 0; parity < 2; parity++) begin
      longint since;
      longint high;
      longint margin;
      since  = ((longint'(parity * UI_PS) - (longint'(skew_ps[3]) + longint'(drift_ps)
                + INSERTION_PS + longint'(tap * TAP_PS))) % longint'(2 * UI_PS) + longint'(2 * UI_PS))
               % longint'(2 * UI_PS);
      high   = longint'(duty * 2.0 * real'(UI_PS));
      level[parity] = since < high;
      margin = since < high ? (since < high - since ? since : high - since)
                            : (since - high < longint'(2 * UI_PS) - since ? since - high
                                                                        : longint'(2 * UI_PS) - since);
      if (margin < longint'(setup_ps) - longint'(jitter_ps) - longint'(TAP_PS)) verdict = 0;
      else if (margin < longint'(setup_ps) + longint'(jitter_ps) + longint'(TAP_PS) && verdict == 1) verdict = -1;
    end
    if (verdict == 1 && level[0] == level[1]) verdict = 0;
    return verdict;
  endfunction

  task automatic check_eyes();
    for (int pair = 0; pair < 4; pair++) begin
      int width;
      int centre;
      int clean;
      int dirty;
      centre = expected_centre(pair_eye_map[pair], width);
      if (centre < 0) fail_check($sformatf("pair %0d: no eye in the map", pair));
      if (centre != int'(pair_tap[pair]))
        fail_check($sformatf("pair %0d: centre %0d, the eye nearest 64 is at %0d", pair, pair_tap[pair], centre));
      if (width != int'(pair_eye_width[pair]))
        fail_check($sformatf("pair %0d: eye width %0d, the map gives %0d", pair, pair_eye_width[pair], width));
      clean = 0;
      dirty = 0;
      for (int tap = 0; tap < 128; tap++) begin
        int verdict;
        if (pair < 3) begin
          int offset;
          offset  = data_offset(pair, tap);
          verdict = -1;
          if (offset > setup_ps + jitter_ps + TAP_PS && UI_PS - offset > hold_ps + jitter_ps + TAP_PS) verdict = 1;
          if (offset < setup_ps - jitter_ps - TAP_PS || UI_PS - offset < hold_ps - jitter_ps - TAP_PS) verdict = 0;
        end else begin
          verdict = clock_quality(tap);
        end
        if (verdict == 1 && !pair_eye_map[pair][tap]) begin
          fail_check($sformatf("pair %0d: tap %0d is clean but marked bad", pair, tap));
        end
        if (verdict == 0 && pair_eye_map[pair][tap]) begin
          fail_check($sformatf("pair %0d: tap %0d samples an edge but is marked good", pair, tap));
        end
        if (verdict == 1) clean++;
        if (verdict == 0) dirty++;
      end
      $display("tb_lane_gear: pair %0d centre %0d width %0d, %0d clean and %0d dirty taps agree, offset at centre %0d ps",
               pair, pair_tap[pair], pair_eye_width[pair], clean, dirty,
               pair < 3 ? data_offset(pair, int'(pair_tap[pair])) : 0);
      if (pair < 3 && width < 128 && pair_eye_map[pair][0] == 1'b0 && pair_eye_map[pair][127] == 1'b0) begin
        int offset;
        offset = data_offset(pair, int'(pair_tap[pair]));
        if (offset < UI_PS / 2 - 3 * TAP_PS || offset > UI_PS / 2 + 3 * TAP_PS)
          fail_check($sformatf("pair %0d: centre samples %0d ps after the edge, not mid-bit", pair, offset));
      end
    end
  endtask

  // ==========================================================================
  // Returned clock watch
  // ==========================================================================
  bit  clock_watch = 1'b0;
  int  clock_drops = 0;

  always @(posedge core_clk) begin
    if (clock_watch && !clock_alive) begin
      clock_drops++;
      if (clock_drops == 1) fail_check("clock_alive fell while the returned clock was running");
    end
  end

  // ==========================================================================
  // Wrap requests, repeated every 20 us while wanted
  // ==========================================================================
  longint last_request = -100_000_000;

  always @(posedge core_clk) begin
    if (data_mode && |wrap_wanted[2:0] && $time - last_request > 20_000_000) begin
      extended_request = 1'b1;
      last_request     = $time;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  // Skew that puts the middle of a data eye at the given tap
  function automatic int skew_for(int tap);
    return ((-int'(INSERTION_PS) - tap * TAP_PS - UI_PS / 2) % UI_PS + UI_PS) % UI_PS;
  endfunction

  task automatic give_up(string what, longint limit_ns);
    fail_check($sformatf("%s not seen within %0d ns", what, limit_ns));
    finish_run();
  endtask

  task automatic finish_run();
    $display("tb_lane_gear: checked %0d/%0d/%0d symbols, blind %0d/%0d/%0d, tx columns %0d/%0d/%0d",
             checked[0], checked[1], checked[2], blind_count[0], blind_count[1], blind_count[2],
             tx_checked[0], tx_checked[1], tx_checked[2]);
    $display("tb_lane_gear: AOS sent %0d, extended %0d; wraps up %0d/%0d/%0d/%0d down %0d/%0d/%0d/%0d; probe moves %0d/%0d/%0d/%0d",
             normal_sent, extended_sent,
             wraps_up_count[0], wraps_up_count[1], wraps_up_count[2], wraps_up_count[3],
             wraps_down_count[0], wraps_down_count[1], wraps_down_count[2], wraps_down_count[3],
             probe_count[0], probe_count[1], probe_count[2], probe_count[3]);
    for (int pair = 0; pair < 4; pair++) begin
      if (BRINGUP && (pair_wraps_up[pair] != 8'(seen_up[pair]) || pair_wraps_down[pair] != 8'(seen_down[pair])
                      || pair_probe_moves[pair] != 16'(seen_probe[pair])))
        fail_check($sformatf("pair %0d: counts %0d/%0d/%0d reported, %0d/%0d/%0d made", pair,
                             pair_wraps_up[pair], pair_wraps_down[pair], pair_probe_moves[pair],
                             seen_up[pair], seen_down[pair], seen_probe[pair]));
      if (BRINGUP && recorded_map[pair] != pair_eye_map[pair])
        fail_check($sformatf("pair %0d: the reported eye map is not the one recorded", pair));
      if (!BRINGUP && (pair_wraps_up[pair] != 0 || pair_wraps_down[pair] != 0 || pair_probe_moves[pair] != 0))
        fail_check($sformatf("pair %0d: the product image reports counts", pair));
    end
    if (!BRINGUP && eye_map_seen) fail_check("the product image sent an eye map word");
    if (errors == 0) $display("tb_lane_gear: PASS test %s seed %0d at %0d ns", test, seed, $time / 1000);
    else             $fatal(1, "tb_lane_gear: FAIL test %s seed %0d with %0d errors", test, seed, errors);
    $finish;
  endtask

  task automatic start_up();
    repeat (20) @(posedge eclk);
    divider_reset = 1'b0;
    repeat (10) @(posedge gear_clk);
    gear_rst_n = 1'b1;
    @(posedge core_clk);
    core_rst_n = 1'b1;
    far_start = 1'b1;
  endtask

  task automatic progress();
    $display("tb_lane_gear: %0d ns drift %0.0f ps taps %0d/%0d/%0d/%0d moves %0d/%0d/%0d/%0d wraps up %0d/%0d/%0d/%0d down %0d/%0d/%0d/%0d",
             $time / 1000, drift_ps, pair_tap[0], pair_tap[1], pair_tap[2], pair_tap[3],
             probe_count[0], probe_count[1], probe_count[2], probe_count[3],
             wraps_up_count[0], wraps_up_count[1], wraps_up_count[2], wraps_up_count[3],
             wraps_down_count[0], wraps_down_count[1], wraps_down_count[2], wraps_down_count[3]);
  endtask

  task automatic run_track();
    bit     ended;
    longint scan_start;

    tx_check = 1'b1;
    start_up();
    gear_mode <= 2'd1;
    fork
      wait (clock_alive);
      #(80_000_000);
    join_any
    disable fork;
    if (!clock_alive) give_up("clock_alive", 80_000);
    gear_mode <= 2'd2;
    scan_start = $time;
    repeat (20) @(posedge core_clk);
    fork
      wait (scan_done || scan_fail);
      #(80_000_000);
    join_any
    disable fork;
    if (!scan_done) give_up("scan_done", 80_000);
    $display("tb_lane_gear: scan done %0d ns after the mode change", ($time - scan_start) / 1000);

    // The words of the new map follow scan_done, one per turn of the ring.
    // The product image's map is recorded by scan_done.
    map_target = BRINGUP ? map_words + 16 : 16 * scans_recorded;
    scan_start = $time;
    fork
      wait (map_words >= map_target);
      #(10_000_000);
    join_any
    disable fork;
    if (map_words < map_target) give_up("the whole eye map", 10_000);
    $display("tb_lane_gear: eye map in %0d ns after scan_done", ($time - scan_start) / 1000);
    if (scan_fail) fail_check("scan_fail with scan_done");
    check_eyes();

    gear_mode <= 2'd3;
    repeat (300) @(posedge core_clk);
    clock_watch = 1'b1;
    data_mode   = 1'b1;
    #(10_000_000);
    for (int lane = 0; lane < 3; lane++) begin
      if (watch[lane] != LOCKED) fail_check($sformatf("lane %0d did not lock to the data", lane));
      if (comma_count[lane] < 20) fail_check($sformatf("lane %0d: only %0d COM seen after alignment",
                                                       lane, comma_count[lane]));
    end

    // Later edges need less delay, so drifting later takes every data pair
    // to the low guard and a wrap up, and drifting earlier to a wrap down.
    // Tracking moves a centre one tap per two AOS at most (8.3 ps/us with an
    // AOS every 72 columns), and the drift stays well below that.
    drift_speed = drift_rate;
    ended = 1'b0;
    for (int step = 0; step < 300 && !ended; step++) begin
      #(2_000_000);
      if (step % 25 == 0) progress();
      ended = wraps_up_count[0] != 0 && wraps_up_count[1] != 0 && wraps_up_count[2] != 0;
    end
    if (!ended) fail_check("not every data pair wrapped up");
    $display("tb_lane_gear: wrapped up at %0d ns, drift %0.0f ps", $time / 1000, drift_ps);
    #(20_000_000);

    drift_speed = -drift_rate;
    ended = 1'b0;
    for (int step = 0; step < 450 && !ended; step++) begin
      #(2_000_000);
      if (step % 25 == 0) progress();
      ended = wraps_down_count[0] != 0 && wraps_down_count[1] != 0 && wraps_down_count[2] != 0;
    end
    if (!ended) fail_check("not every data pair wrapped down");
    $display("tb_lane_gear: wrapped down at %0d ns, drift %0.0f ps", $time / 1000, drift_ps);
    drift_speed = 0.0;
    #(20_000_000);

    for (int lane = 0; lane < 3; lane++) begin
      if (probe_count[lane] == 0) fail_check($sformatf("lane %0d made no probe move", lane));
      if (checked[lane] < 10000) fail_check($sformatf("lane %0d: only %0d symbols checked", lane, checked[lane]));
      if (blind_count[lane] == 0) fail_check($sformatf("lane %0d: no blind symbol seen", lane));
      if (tx_checked[lane] < 10000) fail_check($sformatf("tx lane %0d: only %0d columns checked", lane, tx_checked[lane]));
      if (tx_first_bit[lane] != tx_first_bit[0])
        fail_check($sformatf("tx lane %0d starts in bit %0d, lane 0 in bit %0d", lane, tx_first_bit[lane], tx_first_bit[0]));
    end
    if (tx_clock_bad != 0) fail_check($sformatf("forwarded clock missed %0d toggles", tx_clock_bad));

    // The drift is worth one wrap each way, and more means a pair wrapped back
    for (int pair = 0; pair < 4; pair++)
      if (wraps_up_count[pair] > 2 || wraps_down_count[pair] > 2)
        fail_check($sformatf("pair %0d wrapped %0d times up and %0d down", pair,
                             wraps_up_count[pair], wraps_down_count[pair]));

    // Returned clock loss
    clock_watch   = 1'b0;
    clock_running = 1'b0;
    begin
      longint stopped;
      stopped = $time;
      while (clock_alive && $time - stopped < 5_000_000) @(posedge core_clk);
      if (clock_alive) fail_check("clock_alive still set 5 us after the returned clock stopped");
      else $display("tb_lane_gear: clock_alive fell %0d ns after the returned clock stopped",
                    ($time - stopped) / 1000);
    end
    finish_run();
  endtask

  // Detect, scan and track from the present state of the unit
  task automatic train();
    gear_mode <= 2'd1;
    fork
      wait (clock_alive);
      #(80_000_000);
    join_any
    disable fork;
    if (!clock_alive) give_up("clock_alive", 80_000);
    gear_mode <= 2'd2;
    repeat (20) @(posedge core_clk);
    fork
      wait (scan_done || scan_fail);
      #(80_000_000);
    join_any
    disable fork;
    if (!scan_done) give_up("scan_done", 80_000);
    map_target = BRINGUP ? map_words + 16 : 16 * scans_recorded;
    fork
      wait (map_words >= map_target);
      #(10_000_000);
    join_any
    disable fork;
    if (map_words < map_target) give_up("the whole eye map", 10_000);
    gear_mode <= 2'd3;
  endtask

  // Each domain is reset alone at random points of the traffic, with the
  // design's own checks watching the FIFOs and the status crossing. The
  // symbols themselves are not checked across a reset. The unit must then
  // detect, scan and centre again.
  task automatic run_resets();
    int pulses;
    rx_check = 1'b0;
    start_up();
    train();
    data_mode = 1'b1;
    #(5_000_000);
    pulses = 0;
    repeat (12) begin
      #(longint'($urandom_range(1_000_000, 4_000_000)));
      if (pulses % 2 == 0) begin
        core_rst_n = 1'b0;
        repeat ($urandom_range(1, 20)) @(posedge core_clk);
        core_rst_n = 1'b1;
      end else begin
        gear_rst_n = 1'b0;
        repeat ($urandom_range(1, 20)) @(posedge gear_clk);
        gear_rst_n = 1'b1;
      end
      pulses++;
    end
    #(5_000_000);
    data_mode = 1'b0;
    train();
    check_eyes();
    $display("tb_lane_gear: %0d domain resets in mid-traffic, trained again", pulses);
    finish_run();
  endtask

  task automatic run_duty();
    int constant_words;
    start_up();
    gear_mode <= 2'd1;

    // The premise: at tap 0 the clock reads one constant word
    wait (dut.u_pair_ctrl.window_open);
    constant_words = 0;
    repeat (12) begin
      @(posedge gear_clk);
      if (dut.word[3] == 4'b1111 || dut.word[3] == 4'b0000) constant_words++;
    end
    if (dut.u_pair_ctrl.tap[3] != 7'd0 || constant_words != 12)
      fail_check($sformatf("the clock does not read constant at tap 0 (%0d of 12 words)", constant_words));

    fork
      wait (clock_alive);
      #(60_000_000);
    join_any
    disable fork;
    if (!clock_alive) give_up("clock_alive", 60_000);
    $display("tb_lane_gear: clock alive at tap %0d", dut.u_pair_ctrl.tap[3]);
    finish_run();
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("jitter_ps=%d", jitter_ps));
    void'($value$plusargs("ecp5_iddr_setup_ps=%d", setup_ps));
    void'($value$plusargs("ecp5_iddr_hold_ps=%d", hold_ps));
    void'($value$plusargs("aos_columns=%d", aos_columns));
    void'($value$plusargs("drift_rate=%f", drift_rate));
    void'($urandom(seed));

    // Pair skews: eye middles near taps 25 to 45, so that drift reaches a
    // guard tap soon, with the data pairs one and two bit times apart
    begin
      int middle;
      middle     = 25 + int'($urandom_range(15));
      skew_ps[0] = skew_for(middle);
      skew_ps[1] = skew_for(middle + 10) + UI_PS;
      skew_ps[2] = skew_for(middle + 5) + 2 * UI_PS;
      skew_ps[3] = skew_for(25 + int'($urandom_range(20))) + 67;
      $display("tb_lane_gear: seed %0d, eye middles near %0d, jitter %0d ps, skews %0d %0d %0d %0d ps",
               seed, middle, jitter_ps, skew_ps[0], skew_ps[1], skew_ps[2], skew_ps[3]);
    end

    if (test == "duty") begin
      // Delayed rising edge 104 ps before an even sample at tap 0, so both
      // samples of a period sit in the longer high half
      skew_ps[3] = 2 * UI_PS - int'(INSERTION_PS) - 104;
      run_duty();
    end else if (test == "resets") begin
      run_resets();
    end else begin
      run_track();
    end
  end

  initial begin
    #(64'd3_000_000_000);
    fail_check("time limit");
    finish_run();
  end

endmodule
