// ============================================================================
// slot_card_model.sv : pin-level slot card for one link
// ============================================================================

module slot_card_model
  import link_code_pkg::*;
#(
  parameter int          LINK                = 0,
  parameter int unsigned SEED                = 1,
  parameter bit          ROOT_ROLE           = 1'b0,
  parameter int          BOARD_DELAY_PS      = 5000,
  parameter int          DRIFT_LIMIT_PS      = 4500,
  parameter int          SAMPLE_DELAY_PS     = 1042,
  parameter int          POWER_GOOD_DELAY_NS = 2000
) (
  // root transmit pins, as received by the card
  input  logic          rx_clk,
  input  logic [2:0]    rx_data,

  // card transmit pins, received by the root
  output logic          tx_clk,
  output logic [2:0]    tx_data,

  // sideband
  output logic          present_n,
  output logic          power_good,
  input  logic          power_en,
  input  logic          reset_n,

  input  card_control_t control,
  input  int            skew_ps [4],
  input  real           drift_ps_per_us [4],
  output int            drift_offset_ps [4],
  output card_status_t  status
);

  timeunit 1ps;
  timeprecision 1ps;

  typedef logic [2:0][8:0] column_t;

  // Training timers in ps
  localparam time US               = 1_000_000;
  localparam time DETECT_MINIMUM   = 5 * US;
  localparam time T_SCAN_TX        = 64 * US;
  localparam time POLLING_LIMIT    = 128 * US;
  localparam time LAST_SCAN_RETRY  = 94 * US;
  localparam time CONFIG_LIMIT     = 100 * US;
  localparam time RECOVERY_LIMIT   = 150 * US;
  localparam time RESCAN_EARLIEST  = 2 * US;
  localparam time RESCAN_LATEST    = 10 * US;
  localparam time EXTENDED_AOS_DUE = 8 * US;
  localparam int  COM_RUN_LIMIT    = 128;

  // Pair controller figures in ps
  // A scan judges 128 taps, each after its settle and over its window, so
  // it ends 25.6 us after it starts. A clock is alive after 16 gear_clk
  // cycles of toggling, which is 64 edges.
  localparam time SCAN_TIME        = 128 * (8 + 16) * US / 120;
  localparam time CLOCK_LOSS_TIME  = 32 * US / 120;
  localparam int  ALIVE_EDGES      = 64;

  localparam time COLUMN_TIME      = 20_833;
  localparam int  HALF_PERIOD_PS   = 2083;
  localparam string SIDE           = ROOT_ROLE ? "root model" : "card";

  code_tables tables = new();

  // ==========================================================================
  // Power and sideband
  // ==========================================================================
  logic power_request;
  logic running;

  assign present_n     = ROOT_ROLE ? 1'b0 : !control.inserted;
  assign power_request = control.inserted && power_en;

  initial power_good = 1'b0;

  always @(power_request) begin
    if (!power_request) begin
      power_good = 1'b0;
    end else begin
      #(POWER_GOOD_DELAY_NS * 1ns);
      if (power_request) power_good = 1'b1;
    end
  end

  assign running = ROOT_ROLE ? 1'b1 : (control.inserted && power_good && reset_n);

  // ==========================================================================
  // State
  // ==========================================================================
  typedef enum int {ANNOUNCE, RESCAN, EXCHANGE} recovery_phase_e;
  typedef enum int {IDLE, OS_SECOND, BODY, TS, DLLP} parse_e;

  // link
  card_state_e     state = CARD_OFF;
  recovery_phase_e recovery_phase = ANNOUNCE;
  time             state_entry;
  time             phase_entry;
  time             last_rx_edge;
  int              rx_edges;
  logic            pattern_mode = 1'b1;
  logic [2:0]      numbers_valid;
  symbol_t         echo_link [3];
  symbol_t         echo_lane [3];
  logic            heard;
  logic            send_second;
  int              matching_ts;
  int              matching_ts2;
  int              ts1_announced;
  int              ts2_sent;

  // scan of the receive pairs
  logic            scanning;
  logic            scan_clean;
  logic            scan_done;
  logic            scan_failed;
  logic            rescan_started;
  time             scan_start;
  int              scan_failures;
  time             next_aos_time;
  time             next_request_time;
  logic            extended_aos_pending;
  logic            request_outstanding;
  time             request_deadline;
  card_status_t    counts;

  // transmitter
  logic            own_clk;
  logic            transmit_clk;
  int              transmit_bit;
  logic [9:0]      transmit_group [3];
  logic            transmit_rd [3] = '{1'b0, 1'b0, 1'b0};
  logic [14:0]     transmit_prbs [3];
  column_t         plan [$];
  int              injected_transmit;
  real             drift_accumulated [4];
  logic [31:0]     noise = SEED | 32'h1;
  int              code_error_countdown = -1;
  logic            pattern_planned = 1'b0;

  // receiver
  logic            rx_clk_late;
  logic [9:0]      window [3];
  int              phase [3];
  logic [2:0]      aligned;
  // Per-lane symbol rings. Verilator 5.046 loses entries of an array of
  // queues on pop_front, so plain rings are used.
  logic [9:0]      ring [3][16];
  int              ring_head [3];
  int              ring_count [3];
  logic            deskew_locked;
  logic            receive_rd [3] = '{1'b0, 1'b0, 1'b0};
  int              injected_receive;

  // parser and checker
  parse_e          parse = IDLE;
  int              parse_index;
  int              body_left;
  int              com_run;
  logic [2:0][2:0][8:0] ts_fields;
  column_t         ts_id;
  logic [7:0]      dllp_bytes [6];
  int              column_count;
  int              error_columns [$];
  logic [14:0]     check_state [3];
  int              check_loaded [3];
  int              check_run [3];

  // link layer, used in L0 outside pattern mode
  card_link_model  link_layer;

  assign status = counts;

  function automatic string state_name(card_state_e value);
    case (value)
      CARD_DETECT:   return "Detect";
      CARD_POLLING:  return "Polling";
      CARD_CONFIG:   return "Config";
      CARD_L0:       return "L0";
      CARD_RECOVERY: return "Recovery";
      default:       return "Off";
    endcase
  endfunction

  function automatic logic packet_mode();
    return !ROOT_ROLE && state == CARD_L0 && !pattern_mode;
  endfunction

  function automatic logic exchanging();
    return state == CARD_CONFIG || (state == CARD_RECOVERY && recovery_phase == EXCHANGE);
  endfunction

  task automatic restart_exchange();
    heard        = 1'b0;
    send_second  = 1'b0;
    matching_ts  = 0;
    matching_ts2 = 0;
    ts2_sent     = 0;
  endtask

  task automatic enter(input card_state_e next);
    if (next == state) return;

    // The link layer keeps its state through Recovery only
    if (!ROOT_ROLE) begin
      if (next == CARD_L0 && state != CARD_RECOVERY && !pattern_mode) link_layer.link_up($time);
      else if (next == CARD_RECOVERY) link_layer.abort_packet();
      else if (next != CARD_L0) link_layer.link_down();
    end

    $display("%t %s %0d: %s to %s", $time, SIDE, LINK, state_name(state), state_name(next));
    if (state == CARD_L0) counts.l0_exits++;
    if (next == CARD_DETECT && state != CARD_OFF) counts.detect_entries++;
    if (next == CARD_RECOVERY) counts.recoveries++;
    if (next == CARD_L0) counts.l0_entries++;
    state          = next;
    counts.state   = next;
    state_entry    = $time;
    phase_entry    = $time;
    recovery_phase = ANNOUNCE;
    ts1_announced  = 0;
    rescan_started = 1'b0;
    scanning       = 1'b0;
    scan_done      = 1'b0;
    scan_failed    = 1'b0;
    restart_exchange();
    extended_aos_pending = 1'b0;
    request_outstanding  = 1'b0;
    if (next != CARD_L0) deskew_locked = 1'b0;
    if (next == CARD_DETECT || next == CARD_POLLING || next == CARD_OFF) numbers_valid = '0;

    // The clock detector starts again in Detect, and the scan with Polling
    if (next == CARD_DETECT) rx_edges = 0;
    if (next == CARD_POLLING) start_scan();
    if (next == CARD_L0) begin
      for (int lane = 0; lane < 3; lane++) begin
        transmit_prbs[lane] = PRBS_SEED;
        check_loaded[lane]  = 0;
        check_run[lane]     = 0;
      end
      next_aos_time     = $time + time'(control.aos_interval_us) * US;
      next_request_time = $time + time'(control.aos_request_interval_us) * US;
      error_columns.delete();
    end
  endtask

  // ==========================================================================
  // Drift and jitter
  // ==========================================================================

  always begin
    #100ns;
    for (int pair = 0; pair < 4; pair++) begin
      drift_accumulated[pair] += drift_ps_per_us[pair] * 0.1;
      if (drift_accumulated[pair] >  real'(DRIFT_LIMIT_PS)) drift_accumulated[pair] =  real'(DRIFT_LIMIT_PS);
      if (drift_accumulated[pair] < -real'(DRIFT_LIMIT_PS)) drift_accumulated[pair] = -real'(DRIFT_LIMIT_PS);
      drift_offset_ps[pair] = int'(drift_accumulated[pair]);
    end
  end

  function automatic int jitter();
    noise ^= noise << 13;
    noise ^= noise >> 17;
    noise ^= noise << 5;
    if (control.jitter_ps <= 0) return 0;
    return int'(noise % (2 * control.jitter_ps + 1)) - control.jitter_ps;
  endfunction

  // A high time above half the period delays every falling edge
  function automatic int duty_offset_ps();
    if (control.clock_high_permille == 0) return 0;
    return (control.clock_high_permille - 500) * 4167 / 1000;
  endfunction

  function automatic int pair_delay(input int pair);
    int value;
    value = BOARD_DELAY_PS + skew_ps[pair] + drift_offset_ps[pair] + jitter();
    return value < 1 ? 1 : value;
  endfunction

  // ==========================================================================
  // Transmitter, one bit per edge of its clock
  // ==========================================================================
  // A card sends on the forwarded clock it receives, so every rx_clk edge
  // starts one bit on every pair and one half period of the returned clock.

  if (ROOT_ROLE) begin : g_own_clock
    always #(HALF_PERIOD_PS * 1ps) own_clk = ~own_clk;
  end

  assign transmit_clk = ROOT_ROLE ? own_clk : rx_clk;

  always @(transmit_clk) begin
    if (running && state != CARD_OFF) begin
      if (transmit_bit == 0) next_column();
      g_pair[0].send(pair_delay(0), transmit_group[0][transmit_bit]);
      g_pair[1].send(pair_delay(1), transmit_group[1][transmit_bit]);
      g_pair[2].send(pair_delay(2), transmit_group[2][transmit_bit]);
      if (control.clock_enabled) begin
        if (transmit_clk) g_pair[3].send(pair_delay(3), 1'b1);
        else              g_pair[3].send(pair_delay(3) + duty_offset_ps(), 1'b0);
      end
      transmit_bit = transmit_bit == 9 ? 0 : transmit_bit + 1;
    end
  end

  // Board delay of each pair. Changes are queued with their arrival time, no
  // change overtakes an earlier one, and one process applies them in order.
  // A delayed nonblocking assignment is not used because the simulator
  // (Verilator 5.046) drops one that matures in the time step in which the
  // next is made, which happens whenever a delay is a multiple of the bit time.
  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    time  pending_at [$];
    logic pending_value [$];
    time  last_at;
    logic last_value;
    logic level;
    event arrived;

    // Only changes are queued: every queued change is a time step of its
    // own for the simulator.
    task automatic send(input int delay_ps, input logic value);
      time at;
      if (value === last_value) return;
      last_value = value;
      at = $time + time'(delay_ps);
      if (at < last_at) at = last_at;
      last_at = at;
      pending_at.push_back(at);
      pending_value.push_back(value);
      -> arrived;
    endtask

    initial begin
      level      = 1'b0;
      last_value = 1'b0;
      last_at    = 0;
      forever begin
        if (pending_at.size() == 0) begin
          @(arrived);
        end else begin
          if (pending_at[0] > $time) #(pending_at[0] - $time);
          level = pending_value.pop_front();
          void'(pending_at.pop_front());
        end
      end
    end
  end

  assign tx_data = {g_pair[2].level, g_pair[1].level, g_pair[0].level};
  assign tx_clk  = g_pair[3].level;

  function automatic column_t same_column(input symbol_t symbol);
    return {symbol, symbol, symbol};
  endfunction

  function automatic symbol_t lane_number(input int lane);
    return {1'b0, 8'(lane)};
  endfunction

  task automatic plan_ts(input logic second, input logic recovery);
    column_t fields [3];
    for (int lane = 0; lane < 3; lane++) begin
      if (ROOT_ROLE) begin
        fields[0][lane] = {1'b0, 8'(LINK)};
        fields[1][lane] = lane_number(lane);
      end else if (numbers_valid[lane]) begin
        fields[0][lane] = echo_link[lane];
        fields[1][lane] = echo_lane[lane];
      end else begin
        fields[0][lane] = PAD;
        fields[1][lane] = PAD;
      end
      fields[2][lane] = {1'b0, 6'b0, recovery, pattern_mode};
    end
    plan.push_back(same_column(COM));
    for (int i = 0; i < 3; i++) plan.push_back(fields[i]);
    for (int i = 0; i < 4; i++) plan.push_back(same_column(second ? TS2_ID : TS1_ID));
  endtask

  task automatic plan_aos(input logic extended);
    plan.push_back(same_column(COM));
    plan.push_back(same_column(extended ? ALX : ALN));
    for (int i = 0; i < (extended ? EXTENDED_AOS_COLUMNS : AOS_COLUMNS) - 2; i++)
      plan.push_back(same_column(COM));
  endtask

  // DLLP symbols are striped like packet bytes, symbol k on lane k mod 3
  task automatic plan_aos_request(input logic [3:0] mask);
    logic [7:0]  bytes [6];
    logic [15:0] crc;
    bytes[0] = DLLP_AOS_REQUEST;
    bytes[1] = {4'h0, mask};
    bytes[2] = 8'h00;
    bytes[3] = 8'h00;
    crc      = dllp_crc({bytes[3], bytes[2], bytes[1], bytes[0]});
    bytes[4] = crc[7:0];
    bytes[5] = crc[15:8];
    plan.push_back({{1'b0, bytes[1]}, {1'b0, bytes[0]}, SDP});
    plan.push_back({{1'b0, bytes[4]}, {1'b0, bytes[3]}, {1'b0, bytes[2]}});
    plan.push_back({PAD, END, {1'b0, bytes[5]}});
  endtask

  // A DLLP goes into the plan whole, so no ordered set can cut it
  task automatic plan_dllp(input card_link_model::dllp_columns_t columns);
    for (int i = 0; i < 3; i++) plan.push_back(columns[i]);
  endtask

  task automatic plan_data();
    column_t     column;
    logic [22:0] step;
    for (int lane = 0; lane < 3; lane++) begin
      if (pattern_mode) begin
        step                = prbs_byte(transmit_prbs[lane]);
        transmit_prbs[lane] = step[22:8];
        column[lane]        = {1'b0, step[7:0]};
      end else begin
        column[lane] = PAD;
      end
    end
    plan.push_back(column);
    pattern_planned = pattern_mode;
  endtask

  // Next unit at a column boundary outside every OS and packet
  task automatic plan_next();
    check_timers();
    case (state)
      CARD_CONFIG: plan_exchange();
      CARD_RECOVERY: begin
        if (recovery_phase == ANNOUNCE && ts1_announced < 8) begin
          plan_ts(1'b0, 1'b1);
          ts1_announced++;
        end else if (recovery_phase == ANNOUNCE) begin
          recovery_phase = RESCAN;
          phase_entry    = $time;
          plan.push_back(same_column(COM));
        end else if (recovery_phase == RESCAN) begin
          plan.push_back(same_column(COM));
        end else begin
          plan_exchange();
        end
      end
      CARD_L0: plan_next_l0();
      default: plan.push_back(same_column(COM));
    endcase
  endtask

  // The root opens every exchange, and the card holds COM until it hears it
  task automatic plan_exchange();
    if (!ROOT_ROLE && !heard) begin
      plan.push_back(same_column(COM));
    end else if (matching_ts2 >= 8 && ts2_sent >= 16) begin
      enter(CARD_L0);
      plan_next_l0();
    end else if (send_second) begin
      plan_ts(1'b1, state == CARD_RECOVERY);
      ts2_sent++;
    end else begin
      plan_ts(1'b0, state == CARD_RECOVERY);
    end
  endtask

  task automatic plan_next_l0();
    card_link_model::dllp_columns_t columns;
    card_link_model::column_t       tlp_columns [$];
    int                             code_column;
    if (packet_mode() && link_layer.take_dllp($time, columns)) begin
      plan_dllp(columns);
    end else if (extended_aos_pending) begin
      extended_aos_pending = 1'b0;
      plan_aos(1'b1);
      counts.extended_aos_sent++;
    end else if ($time >= next_aos_time) begin
      plan_aos(1'b0);
      next_aos_time += time'(control.aos_interval_us) * US;
      if (next_aos_time <= $time) next_aos_time = $time + time'(control.aos_interval_us) * US;
    end else if (control.aos_request_interval_us > 0 && $time >= next_request_time &&
                 !request_outstanding) begin
      plan_aos_request(4'b0001);
      counts.aos_requests_sent++;
      request_outstanding = 1'b1;
      request_deadline    = $time + 3 * COLUMN_TIME + EXTENDED_AOS_DUE + 100_000;
      next_request_time   = $time + time'(control.aos_request_interval_us) * US;
    end else if (packet_mode() && link_layer.take_tlp($time, tlp_columns, code_column)) begin
      foreach (tlp_columns[i]) plan.push_back(tlp_columns[i]);
      code_error_countdown = code_column;
    end else begin
      plan_data();
    end
  endtask

  // Two bits of the 6b sub-block swapped into a group that is valid in
  // neither disparity, so the running disparity and the next symbols stay
  // intact and exactly one code error is seen
  function automatic logic [9:0] invalid_group(input logic [9:0] group);
    logic [9:0] candidate;
    for (int i = 0; i < 6; i++) begin
      for (int j = i + 1; j < 6; j++) begin
        if (group[i] == group[j]) continue;
        candidate    = group;
        candidate[i] = ~candidate[i];
        candidate[j] = ~candidate[j];
        if (!tables.decoded[0][candidate][9] && !tables.decoded[1][candidate][9] && !is_comma_group(candidate))
          return candidate;
      end
    end
    return group ^ 10'h008;
  endfunction

  // Injected errors go into pattern columns only, because a DLLP or ordered
  // set that they hit is lost without a pattern error
  task automatic next_column();
    column_t    column;
    logic [10:0] coded;
    logic        pattern_column;
    pattern_column = 1'b0;
    if (plan.size() == 0) begin
      pattern_planned = 1'b0;
      plan_next();
      pattern_column = pattern_planned;
    end
    column = plan.pop_front();
    for (int lane = 0; lane < 3; lane++) begin
      coded = tables.encoded[transmit_rd[lane]][column[lane]];
      transmit_rd[lane]    = coded[10];
      transmit_group[lane] = coded[9:0];
    end
    if (pattern_column && state == CARD_L0 && injected_transmit != control.inject_transmit_errors) begin
      injected_transmit++;
      transmit_group[0][3] = ~transmit_group[0][3];
    end
    if (code_error_countdown == 0) transmit_group[1] = invalid_group(transmit_group[1]);
    if (code_error_countdown >= 0) code_error_countdown--;
  endtask

  task automatic check_timers();
    time age;
    age = $time - state_entry;
    finish_scan();
    case (state)
      CARD_DETECT: if (rx_edges >= ALIVE_EDGES && age >= DETECT_MINIMUM) enter(CARD_POLLING);

      // A failed scan starts again at once unless it ended too late for
      // another one to finish within the Polling limit
      CARD_POLLING: begin
        if (age >= POLLING_LIMIT || (scan_failed && age >= LAST_SCAN_RETRY)) enter(CARD_DETECT);
        else if (scan_failed) start_scan();
        else if (scan_done && age >= T_SCAN_TX) enter(CARD_CONFIG);
      end

      CARD_CONFIG: if (age >= CONFIG_LIMIT) enter(CARD_DETECT);

      // The rescan waits for the end of the other side's TS1, shown by a
      // COM run, but not beyond its latest start
      CARD_RECOVERY: begin
        if (age >= RECOVERY_LIMIT) begin
          enter(CARD_DETECT);
        end else if (recovery_phase != EXCHANGE) begin
          if (!rescan_started &&
              ((age >= RESCAN_EARLIEST && com_run >= COM_RUN_LIMIT) || age >= RESCAN_LATEST)) begin
            rescan_started = 1'b1;
            start_scan();
          end
          if (recovery_phase == RESCAN && scan_failed) begin
            enter(CARD_DETECT);
          end else if (recovery_phase == RESCAN && scan_done && $time - phase_entry >= T_SCAN_TX) begin
            recovery_phase = EXCHANGE;
            phase_entry    = $time;
            restart_exchange();
          end
        end
      end

      CARD_L0: begin
        if (request_outstanding && $time > request_deadline) begin
          counts.extended_aos_late++;
          request_outstanding = 1'b0;
          $display("%t %s %0d: no extended AOS within 8 us of the AOS request", $time, SIDE, LINK);
        end
      end
      default: ;
    endcase
  endtask

  // ==========================================================================
  // Scan
  // ==========================================================================
  // The sampling point of the model is fixed, so a scan stands for the pair
  // controller's by its length and its need for a clean COM run. It fails
  // when a lane is not comma-aligned at the end or any group after
  // alignment is not COM, which is stricter than an eye search over taps.
  task automatic start_scan();
    flush_receiver();
    scanning    = 1'b1;
    scan_clean  = 1'b1;
    scan_done   = 1'b0;
    scan_failed = 1'b0;
    scan_start  = $time;
  endtask

  task automatic finish_scan();
    if (!scanning || $time - scan_start < SCAN_TIME) return;
    scanning = 1'b0;
    if (scan_clean && &aligned) begin
      scan_done = 1'b1;
    end else begin
      scan_failed = 1'b1;
      scan_failures++;
      $display("%t %s %0d: scan failed in %s", $time, SIDE, LINK, state_name(state));
    end
  endtask

  // ==========================================================================
  // Receiver, sampling a quarter period after each received clock edge
  // ==========================================================================

  assign #(SAMPLE_DELAY_PS * 1ps) rx_clk_late = rx_clk;

  always @(rx_clk_late) begin
    if (running && state != CARD_OFF) begin
      last_rx_edge = $time;
      if (rx_edges < ALIVE_EDGES) rx_edges++;
      receive_bits(rx_data);
    end
  end

  // Power, reset and lost received clock
  // The outputs go constant once the card stops, after the bits already in
  // flight on the board.
  always begin
    #10ns;
    if (!running && state != CARD_OFF) begin
      enter(CARD_OFF);
      plan.delete();
      transmit_bit = 0;
      flush_receiver();
      g_pair[0].send(30_000, 1'b0);
      g_pair[1].send(30_000, 1'b0);
      g_pair[2].send(30_000, 1'b0);
      g_pair[3].send(30_000, 1'b0);
    end else if (running && state == CARD_OFF) begin
      enter(CARD_DETECT);
    end else if (running && $time - last_rx_edge > CLOCK_LOSS_TIME) begin
      rx_edges = 0;
      if (state != CARD_DETECT) begin
        $display("%t %s %0d: received clock lost in %s", $time, SIDE, LINK, state_name(state));
        enter(CARD_DETECT);
        flush_receiver();
      end
    end
  end

  task automatic flush_receiver();
    aligned = '0;
    for (int lane = 0; lane < 3; lane++) begin
      ring_head[lane]  = 0;
      ring_count[lane] = 0;
    end
    parse   = IDLE;
    com_run = 0;
  endtask

  // A full ring drops its oldest entry
  task automatic ring_push(input int lane, input logic [9:0] group);
    if (ring_count[lane] == 16) begin
      ring_head[lane] = (ring_head[lane] + 1) % 16;
      ring_count[lane]--;
    end
    ring[lane][(ring_head[lane] + ring_count[lane]) % 16] = group;
    ring_count[lane]++;
  endtask

  function automatic logic [9:0] ring_pop(input int lane);
    logic [9:0] group;
    group = ring[lane][ring_head[lane]];
    ring_head[lane] = (ring_head[lane] + 1) % 16;
    ring_count[lane]--;
    return group;
  endfunction

  task automatic receive_bits(input logic [2:0] bits);
    column_t    column;
    logic [2:0] bad;
    logic [9:0] group;
    logic [9:0] entry;
    logic [2:0] head_com;

    for (int lane = 0; lane < 3; lane++) begin
      window[lane] = {bits[lane], window[lane][9:1]};
      phase[lane]++;
      if (aligned[lane] && phase[lane] >= 10) begin
        ring_push(lane, window[lane]);
        phase[lane] = 0;
        if (scanning && !is_comma_group(window[lane])) scan_clean = 1'b0;
      end else if (scanning && is_comma_group(window[lane])) begin
        // The decoder takes its running disparity from the comma it aligns on
        if (ring_count[lane] == 0 && !tables.decoded[receive_rd[lane]][window[lane]][9])
          receive_rd[lane] = !receive_rd[lane];
        aligned[lane] = 1'b1;
        phase[lane]   = 0;
        ring_push(lane, window[lane]);
      end
    end

    while (ring_count[0] > 0 && ring_count[1] > 0 && ring_count[2] > 0) begin
      // Deskew on COM: a lane whose head is not COM while another lane's is
      // drops its head and the other lanes wait.
      for (int lane = 0; lane < 3; lane++) head_com[lane] = is_comma_group(ring[lane][ring_head[lane]]);
      if (|head_com && !(&head_com) && (state != CARD_L0 || !deskew_locked)) begin
        deskew_locked = 1'b0;
        for (int lane = 0; lane < 3; lane++)
          if (!head_com[lane]) void'(ring_pop(lane));
        continue;
      end
      if (&head_com) deskew_locked = 1'b1;

      for (int lane = 0; lane < 3; lane++) begin
        group = ring_pop(lane);
        if (lane == 0 && state == CARD_L0 && pattern_mode && parse == IDLE &&
            !tables.decoded[receive_rd[0]][group][8] && injected_receive != control.inject_receive_errors) begin
          injected_receive++;
          group[3] = ~group[3];
        end
        entry = tables.decoded[receive_rd[lane]][group];
        bad[lane]    = !entry[9];
        column[lane] = entry[8:0];
        if (!entry[9]) counts.code_errors++;
        receive_rd[lane] = disparity_after(group, receive_rd[lane]);
      end
      receive_column(column, bad);
    end
  endtask

  // ==========================================================================
  // Received column parser
  // ==========================================================================

  function automatic logic all_lanes(input column_t column, input symbol_t symbol);
    return column[0] == symbol && column[1] == symbol && column[2] == symbol;
  endfunction

  function automatic logic any_lane(input column_t column, input symbol_t symbol);
    return column[0] == symbol || column[1] == symbol || column[2] == symbol;
  endfunction

  task automatic deskew_error();
    counts.deskew_errors++;
    parse = IDLE;
    if (state == CARD_L0) begin
      $display("%t %s %0d: deskew error in L0", $time, SIDE, LINK);
      enter(CARD_RECOVERY);
    end
    deskew_locked = 1'b0;
  endtask

  task automatic receive_column(input column_t column, input logic [2:0] bad);
    column_count++;
    com_run = all_lanes(column, COM) ? com_run + 1 : 0;

    // Four code errors within 64 columns
    if (|bad && state == CARD_L0) begin
      for (int lane = 0; lane < 3; lane++) if (bad[lane]) error_columns.push_back(column_count);
      while (error_columns.size() > 0 && column_count - error_columns[0] >= 64)
        void'(error_columns.pop_front());
      if (error_columns.size() >= 4) begin
        $display("%t %s %0d: four code errors within 64 columns", $time, SIDE, LINK);
        enter(CARD_RECOVERY);
      end
    end

    case (parse)
      IDLE: begin
        if (any_lane(column, COM)) begin
          if (!all_lanes(column, COM)) deskew_error();
          else parse = OS_SECOND;
        end else if (packet_mode()) begin
          if (link_layer.receive(column, bad, $time)) begin
            counts.aos_requests_received++;
            extended_aos_pending = 1'b1;
          end
        end else if (column[0] == SDP) begin
          parse       = DLLP;
          parse_index = 1;
          dllp_bytes[0] = column[1][7:0];
          dllp_bytes[1] = column[2][7:0];
        end else begin
          receive_data(column, bad);
        end
      end

      OS_SECOND: begin
        if (all_lanes(column, COM)) begin
          parse = OS_SECOND;
        end else if (any_lane(column, COM)) begin
          deskew_error();
        end else if (all_lanes(column, ALN) || all_lanes(column, ALX)) begin
          parse     = BODY;
          body_left = (column[0] == ALX ? EXTENDED_AOS_COLUMNS : AOS_COLUMNS) - 2;
          if (packet_mode()) link_layer.alignment_set();
          if (column[0] == ALX) begin
            counts.extended_aos_received++;
            request_outstanding = 1'b0;
          end else begin
            counts.aos_received++;
          end
        end else begin
          parse       = TS;
          parse_index = 2;
          ts_fields[0] = column;
        end
      end

      BODY: begin
        if (!all_lanes(column, COM)) begin
          if (state == CARD_L0) counts.protocol_errors++;
          if (any_lane(column, COM)) deskew_error();
          else parse = IDLE;
        end else begin
          body_left--;
          if (body_left == 0) parse = IDLE;
        end
      end

      TS: begin
        if (any_lane(column, COM)) begin
          deskew_error();
        end else begin
          if (parse_index <= 3) ts_fields[parse_index - 1] = column;
          else if (parse_index == 4) ts_id = column;
          else if (column != ts_id) ts_id = '0;
          parse_index++;
          if (parse_index == TS_COLUMNS) begin
            parse = IDLE;
            receive_ts();
          end
        end
      end

      DLLP: begin
        if (parse_index == 1) begin
          dllp_bytes[2] = column[0][7:0];
          dllp_bytes[3] = column[1][7:0];
          dllp_bytes[4] = column[2][7:0];
          parse_index   = 2;
        end else begin
          dllp_bytes[5] = column[0][7:0];
          parse         = IDLE;
          if (column[1] != END || column[2] != PAD) counts.protocol_errors++;
          else receive_dllp();
        end
      end

      default: parse = IDLE;
    endcase

    check_com_run();
  endtask

  // A COM run longer than any ordered set means the other end has gone back
  // to Detect or Polling
  task automatic check_com_run();
    if (com_run < COM_RUN_LIMIT) return;
    if (state == CARD_L0 || (exchanging() && heard)) begin
      $display("%t %s %0d: COM run in %s, to Detect", $time, SIDE, LINK, state_name(state));
      enter(CARD_DETECT);
    end
  endtask

  // A set matches when every lane carries the root's link number and its
  // own lane number, and on the card the link number that it has taken
  task automatic receive_ts();
    logic second;
    logic matching;

    second = ts_id[0] == TS2_ID;
    if (!((ts_id[0] == TS1_ID || second) && ts_id[1] == ts_id[0] && ts_id[2] == ts_id[0])) begin
      counts.protocol_errors++;
      return;
    end

    matching = 1'b1;
    for (int lane = 0; lane < 3; lane++) begin
      matching &= ts_fields[1][lane] == lane_number(lane) && ts_fields[0][lane] == ts_fields[0][0];
      if (ROOT_ROLE) begin
        matching &= ts_fields[0][lane] == {1'b0, 8'(LINK)};
      end else begin
        matching &= !ts_fields[0][lane][8] && (!numbers_valid[lane] || ts_fields[0][lane] == echo_link[lane]);
        if (ts_fields[0][lane] != PAD &&
            (ts_fields[0][lane] != {1'b0, 8'(LINK)} || ts_fields[1][lane] != lane_number(lane)))
          counts.wrong_numbers++;
      end
    end

    if (state == CARD_L0) begin
      if (!second) begin
        $display("%t %s %0d: TS1 received in L0", $time, SIDE, LINK);
        enter(CARD_RECOVERY);
      end
      return;
    end
    if (!exchanging()) return;

    if (!matching) begin
      matching_ts  = 0;
      matching_ts2 = 0;
      return;
    end

    heard = 1'b1;
    if (!ROOT_ROLE) begin
      for (int lane = 0; lane < 3; lane++) begin
        echo_link[lane] = ts_fields[0][lane];
        echo_lane[lane] = ts_fields[1][lane];
      end
      numbers_valid       = 3'b111;
      pattern_mode        = ts_fields[2][0][0];
      counts.pattern_mode = pattern_mode;
    end

    // A set with the other Recovery mark comes from an end that came back
    // the other way. The root leaves, and the card answers with its own sets
    // until the root's COM run takes it to Detect.
    if (ts_fields[2][0][1] != (state == CARD_RECOVERY)) begin
      $display("%t %s %0d: training set with the other Recovery mark in %s", $time, SIDE, LINK,
               state_name(state));
      matching_ts  = 0;
      matching_ts2 = 0;
      if (ROOT_ROLE) enter(CARD_DETECT);
      return;
    end

    // TS2 follow the eighth matching set until the exchange ends
    if (matching_ts < 8) matching_ts++;
    if (matching_ts == 8) send_second = 1'b1;
    if (!second)               matching_ts2 = 0;
    else if (matching_ts2 < 8) matching_ts2++;
  endtask

  task automatic receive_dllp();
    logic [15:0] crc;
    crc = dllp_crc({dllp_bytes[3], dllp_bytes[2], dllp_bytes[1], dllp_bytes[0]});
    if (crc != {dllp_bytes[5], dllp_bytes[4]}) begin
      counts.dllp_crc_errors++;
      $display("%t %s %0d: DLLP CRC error", $time, SIDE, LINK);
      return;
    end
    if (dllp_bytes[0] == DLLP_AOS_REQUEST) begin
      counts.aos_requests_received++;
      if (dllp_bytes[1][7:4] != 4'h0 || dllp_bytes[2] != 8'h00 || dllp_bytes[3] != 8'h00)
        counts.protocol_errors++;
      if (state == CARD_L0) extended_aos_pending = 1'b1;
    end
  endtask

  // ==========================================================================
  // Pattern checker
  // ==========================================================================

  task automatic receive_data(input column_t column, input logic [2:0] bad);
    logic [7:0]  expected;
    logic [22:0] step;
    if (state != CARD_L0) return;
    if (!pattern_mode) begin
      if (!all_lanes(column, PAD)) counts.protocol_errors++;
      return;
    end
    for (int lane = 0; lane < 3; lane++) begin
      if (check_loaded[lane] < 15) begin
        if (!bad[lane] && !column[lane][8]) begin
          for (int i = 0; i < 8; i++)
            check_state[lane] = {check_state[lane][13:0], column[lane][i]};
          check_loaded[lane] += 8;
        end
      end else begin
        step              = prbs_byte(check_state[lane]);
        check_state[lane] = step[22:8];
        expected          = step[7:0];
        if (lane == 0) counts.prbs_checked++;
        if (bad[lane] || column[lane] != {1'b0, expected}) begin
          counts.prbs_errors[lane]++;
          check_run[lane]++;
          if (check_run[lane] >= 8) begin
            check_loaded[lane] = 0;
            check_run[lane]    = 0;
          end
        end else begin
          check_run[lane] = 0;
        end
      end
    end
  endtask

  initial begin
    link_layer      = new(LINK);
    counts          = '0;
    counts.state    = CARD_OFF;
    aligned         = '0;
    numbers_valid   = '0;
    deskew_locked   = 1'b0;
    transmit_bit    = 0;
    injected_transmit = 0;
    injected_receive  = 0;
    com_run         = 0;
    column_count    = 0;
    last_rx_edge    = 0;
    rx_edges        = 0;
    ts_id           = '0;
    heard           = 1'b0;
    send_second     = 1'b0;
    scanning        = 1'b0;
    scan_clean      = 1'b0;
    scan_done       = 1'b0;
    scan_failed     = 1'b0;
    rescan_started  = 1'b0;
    scan_failures   = 0;
    for (int lane = 0; lane < 3; lane++) begin
      window[lane]        = '0;
      ring_head[lane]     = 0;
      ring_count[lane]    = 0;
      phase[lane]         = 0;
      check_loaded[lane]  = 0;
      check_run[lane]     = 0;
      check_state[lane]   = '0;
      transmit_prbs[lane] = PRBS_SEED;
      transmit_group[lane] = '0;
    end
    for (int pair = 0; pair < 4; pair++) begin
      drift_offset_ps[pair]   = 0;
      drift_accumulated[pair] = 0.0;
    end
    own_clk = 1'b0;
  end

endmodule

