// ============================================================================
// ltssm.sv : link training and status state machine
// ============================================================================

module ltssm
  import lane_pkg::*;
#(
  parameter bit         ROOT          = 1'b1,
  parameter logic [7:0] LINK_NUMBER   = 8'd0,
  parameter bit         PATTERN       = 1'b1,
  parameter int         CYCLES_PER_US = 72
) (
  input  logic       core_clk,
  input  logic       core_rst_n,

  // Conditions
  input  logic       present,
  input  logic       gear_reset,
  input  logic       hold_detect,
  input  logic       retrain,
  input  logic       pattern_request,
  input  logic       clock_alive,
  input  logic       scan_done,
  input  logic       scan_fail,

  // Receive events
  input  logic       ts_valid,
  input  logic       ts_second,
  input  logic       ts_link_pad,
  input  logic [7:0] ts_link,
  input  logic       ts_lanes_ok,
  input  logic       ts_pattern,
  input  logic       ts_recovery,
  input  logic       skew_error,
  input  logic       error_burst,
  input  logic       com_run,

  // Transmit events
  input  logic       ts_started,
  input  logic       ts_started_second,

  // Control
  output logic [3:0] state,
  output logic [1:0] gear_mode,
  output tx_mode_t   tx_mode,
  output logic       tx_second,
  output logic       tx_numbers,
  output logic [7:0] tx_link,
  output logic [7:0] tx_control,
  output logic       pattern_active,
  output logic       l0_entry,
  output logic       microsecond,
  output logic       recovery_entry,
  output logic       detect_entry
);

  // Timer limits in core_clk cycles
  localparam int SETTLE         = 2 * CYCLES_PER_US;
  localparam int DETECT_MIN     = 5 * CYCLES_PER_US;
  localparam int RESCAN         = 2 * CYCLES_PER_US;
  localparam int RESCAN_LATE    = 10 * CYCLES_PER_US;
  localparam int T_SCAN_TX      = 64 * CYCLES_PER_US;
  localparam int POLL_LIMIT     = 128 * CYCLES_PER_US;
  localparam int SCAN_LONGEST   = 34 * CYCLES_PER_US;
  localparam int RETRY_LAST     = POLL_LIMIT - SCAN_LONGEST;
  localparam int CONFIG_LIMIT   = 100 * CYCLES_PER_US;
  localparam int RECOVERY_LIMIT = 150 * CYCLES_PER_US;
  localparam int CW             = $clog2(CYCLES_PER_US);
  localparam int TW             = $clog2(RECOVERY_LIMIT / CYCLES_PER_US + 1);
  localparam int SCAN_TX_US     = T_SCAN_TX / CYCLES_PER_US;
  localparam int PW             = $clog2(SCAN_TX_US + 2);
  localparam int SW             = $clog2(SETTLE + 1);

  // Timer counts
  // The four timers run as LFSRs from an all-ones seed, which keeps them off
  // carry chains, and a count is compared with the state that many steps
  // after the seed. The taps are maximal for 7 and 8 bits.
  function automatic logic [7:0] advance_lfsr(input logic [7:0] value, input int width);
    return width == 7 ? {1'b0, value[5:0], value[6] ^ value[5]}
                      : {value[6:0], value[7] ^ value[5] ^ value[4] ^ value[3]};
  endfunction

  function automatic logic [7:0] lfsr_after(input int width, input int steps);
    logic [7:0] value;
    value = width == 7 ? 8'h7F : 8'hFF;
    for (int step = 0; step < steps; step++) value = advance_lfsr(value, width);
    return value;
  endfunction

  if (CW < 7 || CW > 8 || TW < 7 || TW > 8 || PW < 7 || PW > 8 || SW < 7 || SW > 8) begin : g_width_check
    $error("ltssm: every timer must be 7 or 8 bits wide");
  end

  localparam logic [CW-1:0] CYCLE_LAST = CW'(lfsr_after(CW, CYCLES_PER_US - 1));
  localparam logic [TW-1:0] TIME_TOP   = TW'(lfsr_after(TW, RECOVERY_LIMIT / CYCLES_PER_US));
  localparam logic [PW-1:0] PHASE_SCAN = PW'(lfsr_after(PW, SCAN_TX_US));
  localparam logic [PW-1:0] PHASE_TOP  = PW'(lfsr_after(PW, SCAN_TX_US + 1));
  localparam logic [SW-1:0] AGE_HOLD   = SW'(lfsr_after(SW, 16));
  localparam logic [SW-1:0] AGE_SETTLE = SW'(lfsr_after(SW, SETTLE - 1));

  typedef enum logic [1:0] {ANNOUNCE, RESCANNING, EXCHANGE} phase_t;

  // The state time counts whole microseconds and the cycles within one.
  // Every state limit is a whole number of microseconds, so a limit is met
  // in the last cycle of a microsecond.
  phase_t        phase;
  logic [CW-1:0] state_cycle;
  logic          state_tick;
  logic [TW-1:0] state_time;
  logic [PW-1:0] phase_time;
  logic [SW-1:0] mode_age;
  logic          state_change;
  logic          phase_change;
  logic          mode_change;
  logic          state_moved;
  logic          mode_moved;
  logic          tick;
  logic          rescanning;

  // Timer flags
  // Each flag is set as its timer reaches the limit and cleared with the
  // timer, so the state logic reads flops rather than wide compares. A flag
  // is set on the cycle the compare would first have been true.
  logic settled;
  logic detect_over;
  logic scan_tx_over;
  logic retry_over;
  logic poll_over;
  logic config_over;
  logic recovery_over;
  logic rescan_early;
  logic rescan_late;
  logic phase_scan_over;

  // Mode settling
  // scan_done, scan_fail and clock_alive come back through a handshake, so
  // they are trusted only 2 us after gear_mode last changed.

  // Exchange of training sets
  logic [3:0] matched;
  logic [3:0] matched_second;
  logic [4:0] sent_second;
  logic       send_second;
  logic       heard;
  logic       adopted;
  logic [7:0] adopted_link;
  logic       pattern_from_root;
  logic [3:0] announced;
  logic       exchanging;
  logic       numbered;
  logic       matching;
  logic       crossed;
  logic       exchange_done;

  assign exchanging = state == STATE_CONFIG || (state == STATE_RECOVERY && phase == EXCHANGE);
  assign numbered   = ts_valid && !ts_link_pad && ts_lanes_ok &&
                      (ROOT ? ts_link == LINK_NUMBER : (!adopted || ts_link == adopted_link));
  assign matching   = numbered && ts_recovery == (state == STATE_RECOVERY);

  // Recovery mark
  // A set with the right numbers and the other mark comes from an end whose
  // link layer was cleared while this one's was kept, or the reverse. The
  // root leaves at once. The card answers, so that a root which has not yet
  // heard it leaves too, and then follows the root's COM run to Detect.
  assign crossed    = ROOT && numbered && !matching;

  // A flop, a cycle behind the counts, and clear outside an exchange
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) exchange_done <= 1'b0;
    else             exchange_done <= exchanging && matched_second == 4'd8 && sent_second == 5'd16;
  end

  // Rescan in Recovery
  // The other end enters Recovery up to an extended AOS plus the link
  // latency after this one, and its eight TS1 follow, so a scan started 2 us
  // after entry can still sample TS1. The scan starts at 2 us, but not before
  // a COM run shows that the other end has finished its TS1, and at 10 us at
  // the latest.
  logic rescan;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)                                       rescan <= 1'b0;
    else if (state != STATE_RECOVERY || phase == EXCHANGE) rescan <= 1'b0;
    else if ((rescan_early && com_run) || rescan_late)     rescan <= 1'b1;
  end

  // Scan retry in Polling
  // A failed scan is repeated at once rather than through Detect, so that a
  // scan hit by the other end's TS1 is followed by a clean one within the
  // other end's next stretch of COM. The mode drops to hold for 16 cycles,
  // long enough for the mode handshake to carry it, and the scan starts
  // again on the return to scan mode. A scan that fails too late for
  // another one to end within the Polling limit (SCAN_LONGEST, the longest
  // scan) goes to Detect at once instead, so the next scan starts as early
  // as it can.
  logic retrying;
  logic failed;

  assign failed = state == STATE_POLLING && gear_mode == GEAR_SCAN && settled && scan_fail;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      retrying <= 1'b0;
    end else if (state != STATE_POLLING) begin
      retrying <= 1'b0;
    end else if (!retrying) begin
      retrying <= failed && !retry_over;
    end else begin
      retrying <= !(gear_mode == GEAR_HOLD && mode_age == AGE_HOLD && !mode_moved);
    end
  end

  // Next state
  logic       leave;
  logic [3:0] next_state;
  phase_t     next_phase;
  logic [1:0] next_gear_mode;

  assign leave = !present || gear_reset || hold_detect || !clock_alive;

  always_comb begin
    next_state = state;
    next_phase = phase;
    unique case (state)
      // Detect lasts long enough for the other end to see a COM run, leave
      // L0 or Config, and stop sending anything but COM before this end's
      // scan starts.
      STATE_DETECT: begin
        if (present && !gear_reset && !hold_detect && settled && clock_alive && detect_over)
          next_state = STATE_POLLING;
      end

      STATE_POLLING: begin
        if (leave || poll_over || (failed && retry_over))
          next_state = STATE_DETECT;
        else if (scan_tx_over && settled && scan_done && !retrying)
          next_state = STATE_CONFIG;
      end

      // Once the other end's training sets have been heard, a COM run means
      // it has restarted, and it must not receive training sets in its scan
      STATE_CONFIG: begin
        if (leave || config_over || (heard && com_run) || crossed) next_state = STATE_DETECT;
        else if (exchange_done)                                    next_state = STATE_L0;
      end

      STATE_L0: begin
        // A COM run means the other end is back in Detect or Polling
        if (leave || com_run) begin
          next_state = STATE_DETECT;
        end else if ((ts_valid && !ts_second) || skew_error || error_burst || retrain) begin
          next_state = STATE_RECOVERY;
          next_phase = ANNOUNCE;
        end
      end

      STATE_RECOVERY: begin
        if (leave || recovery_over) begin
          next_state = STATE_DETECT;
        end else begin
          unique case (phase)
            ANNOUNCE: if (announced == 4'd8) next_phase = RESCANNING;
            RESCANNING: begin
              if (gear_mode == GEAR_SCAN && settled && scan_fail)
                next_state = STATE_DETECT;
              else if (gear_mode == GEAR_SCAN && settled && scan_done && phase_scan_over)
                next_phase = EXCHANGE;
            end
            default: begin
              if ((heard && com_run) || crossed) next_state = STATE_DETECT;
              else if (exchange_done)            next_state = STATE_L0;
            end
          endcase
        end
      end

      default: next_state = STATE_DETECT;
    endcase

    // The mode follows the next state, so a timer on the settled mode never
    // sees the mode of the state being left
    unique case (next_state)
      STATE_DETECT:   next_gear_mode = hold_detect ? GEAR_HOLD : GEAR_DETECT;
      STATE_POLLING:  next_gear_mode = (state == STATE_POLLING && retrying) ? GEAR_HOLD
                                                                             : GEAR_SCAN;
      STATE_RECOVERY: next_gear_mode = (state == STATE_RECOVERY && next_phase != EXCHANGE &&
                                        rescan) ? GEAR_SCAN : GEAR_TRACK;
      default:        next_gear_mode = GEAR_TRACK;
    endcase
  end

  // State register and timers
  assign state_change = next_state != state;
  assign state_tick   = state_cycle == CYCLE_LAST;
  assign tick         = state_tick && !state_moved;
  assign rescanning   = state == STATE_RECOVERY && phase == RESCANNING;
  assign phase_change = next_phase != phase;
  assign mode_change  = next_gear_mode != gear_mode;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state          <= STATE_DETECT;
      phase          <= ANNOUNCE;
      gear_mode      <= GEAR_DETECT;
      l0_entry       <= 1'b0;
      microsecond    <= 1'b0;
      recovery_entry <= 1'b0;
      detect_entry   <= 1'b0;
      state_moved    <= 1'b0;
      mode_moved     <= 1'b0;
    end else begin
      state          <= next_state;
      phase          <= next_phase;
      state_moved    <= state_change;
      mode_moved     <= mode_change;
      l0_entry       <= state_change && next_state == STATE_L0;
      microsecond    <= tick;
      recovery_entry <= state_change && next_state == STATE_RECOVERY;
      detect_entry   <= state_change && next_state == STATE_DETECT;
      gear_mode      <= next_gear_mode;
    end
  end

  // Timers
  // The reset is taken on the clock with the other clears, so that they all
  // map to the flops' own reset input. The local reset is a flop released on
  // the clock, so the timers start from their seed in the first cycle after
  // it. A state or mode change restarts its timer one cycle late, from a
  // flop, which keeps the next-state logic off the reset inputs. Every limit
  // is one cycle later for it, and the stale count of that cycle is masked
  // (tick, and the mode_moved terms).
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || state_moved || state_tick) state_cycle <= '1;
    else                                          state_cycle <= CW'(advance_lfsr(8'(state_cycle), CW));

    if (!core_rst_n || state_moved)         state_time <= '1;
    else if (tick && state_time != TIME_TOP) state_time <= TW'(advance_lfsr(8'(state_time), TW));

    // The phase counts whole microseconds of the state time, so the scan
    // phase of Recovery lasts between T_SCAN_TX and 1 us more
    if (!core_rst_n || !rescanning)          phase_time <= '1;
    else if (tick && phase_time != PHASE_TOP) phase_time <= PW'(advance_lfsr(8'(phase_time), PW));

    if (!core_rst_n || mode_moved) mode_age <= '1;
    else if (!settled)             mode_age <= SW'(advance_lfsr(8'(mode_age), SW));
  end
  /* verilator lint_on SYNCASYNCNET */

  // Last cycle of a state limit given in cycles
  function automatic logic at_limit(input int limit);
    return tick && state_time == TW'(lfsr_after(TW, limit / CYCLES_PER_US - 1));
  endfunction

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      settled         <= 1'b0;
      detect_over     <= 1'b0;
      scan_tx_over    <= 1'b0;
      retry_over      <= 1'b0;
      poll_over       <= 1'b0;
      config_over     <= 1'b0;
      recovery_over   <= 1'b0;
      rescan_early    <= 1'b0;
      rescan_late     <= 1'b0;
      phase_scan_over <= 1'b0;
    end else begin
      settled <= !mode_change && !mode_moved && (settled || mode_age == AGE_SETTLE);

      detect_over   <= !state_change && (detect_over   || at_limit(DETECT_MIN));
      scan_tx_over  <= !state_change && (scan_tx_over  || at_limit(T_SCAN_TX));
      retry_over    <= !state_change && (retry_over    || at_limit(RETRY_LAST));
      poll_over     <= !state_change && (poll_over     || at_limit(POLL_LIMIT));
      config_over   <= !state_change && (config_over   || at_limit(CONFIG_LIMIT));
      recovery_over <= !state_change && (recovery_over || at_limit(RECOVERY_LIMIT));
      rescan_early  <= !state_change && (rescan_early  || at_limit(RESCAN));
      rescan_late   <= !state_change && (rescan_late   || at_limit(RESCAN_LATE));

      // Read in the scan phase alone, so it may lag the phase's end
      phase_scan_over <= rescanning && (phase_scan_over || tick && phase_time == PHASE_SCAN);
    end
  end

  // Training set exchange
  logic restart_exchange;

  assign restart_exchange = (state_change && next_state == STATE_CONFIG) ||
                            (phase_change && next_phase == EXCHANGE);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      matched           <= '0;
      matched_second    <= '0;
      sent_second       <= '0;
      send_second       <= 1'b0;
      heard             <= 1'b0;
      adopted           <= 1'b0;
      adopted_link      <= '0;
      pattern_from_root <= 1'b0;
      announced         <= '0;
      pattern_active    <= 1'b0;
    end else begin
      if (restart_exchange) begin
        matched        <= '0;
        matched_second <= '0;
        sent_second    <= '0;
        send_second    <= 1'b0;
        heard          <= 1'b0;
      end else if (exchanging) begin
        if (numbered) heard <= 1'b1;
        if (ts_valid) begin
          if (matching) begin
            if (matched != 4'd8) matched <= matched + 1'b1;
            if (matched == 4'd7) send_second <= 1'b1;
            if (!ts_second)                  matched_second <= '0;
            else if (matched_second != 4'd8) matched_second <= matched_second + 1'b1;
          end else begin
            matched        <= '0;
            matched_second <= '0;
          end
        end
        if (ts_started_second && sent_second != 5'd16) sent_second <= sent_second + 1'b1;
      end

      // The card takes the root's numbers and pattern mode
      if (!ROOT) begin
        if (state == STATE_DETECT) begin
          adopted           <= 1'b0;
          pattern_from_root <= pattern_request;
        end else if (exchanging && numbered) begin
          adopted           <= 1'b1;
          adopted_link      <= ts_link;
          pattern_from_root <= ts_pattern;
        end
      end

      if (state_change && next_state == STATE_RECOVERY) announced <= '0;
      else if (phase == ANNOUNCE && ts_started && announced != 4'd8) announced <= announced + 1'b1;

      if (state_change && next_state == STATE_L0)
        pattern_active <= PATTERN && (ROOT ? pattern_request : pattern_from_root);
    end
  end

  // Transmit request
  // The root alone opens an exchange. The card sends COM until it has
  // received a training set from the root, so its own TS1 never reaches the
  // root while the root is still scanning. The request is registered, a
  // cycle behind the state, so the column sequencer starts from flops.
  logic speak;

  assign speak = ROOT || heard;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tx_mode    <= TX_COM;
      tx_second  <= 1'b0;
      tx_numbers <= 1'b0;
      tx_link    <= '0;
      tx_control <= '0;
    end else begin
      unique case (state)
        STATE_CONFIG:   tx_mode <= speak ? TX_TS : TX_COM;
        STATE_L0:       tx_mode <= TX_DATA;
        STATE_RECOVERY: tx_mode <= (phase == RESCANNING || (phase == EXCHANGE && !speak)) ? TX_COM
                                                                                         : TX_TS;
        default:        tx_mode <= TX_COM;
      endcase
      tx_second  <= exchanging && send_second;
      tx_numbers <= ROOT ? 1'b1 : adopted;
      tx_link    <= ROOT ? LINK_NUMBER : adopted_link;
      tx_control <= {6'b0, state == STATE_RECOVERY,
                     PATTERN && (ROOT ? pattern_request : pattern_from_root)};
    end
  end

endmodule
