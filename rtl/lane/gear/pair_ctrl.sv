// ============================================================================
// pair_ctrl.sv : delay, scan, tracking and slip control of four pairs
// ============================================================================

module pair_ctrl #(
  parameter bit BRINGUP             = 1'b0,
  parameter int SCAN_SETTLE_CYCLES  = 8,
  parameter int SCAN_WINDOW_CYCLES  = 16,
  parameter int PROBE_OFFSET        = 5,
  parameter int PROBE_SETTLE_CYCLES = 4,
  parameter int PROBE_WINDOW_CYCLES = 8,
  parameter int GATHER_CYCLES       = 6,
  parameter int WRAP_ALIGN_CYCLES   = 20,
  parameter int CLOCK_GAP_CYCLES    = 1000,
  parameter int GUARD_LOW           = 16,
  parameter int GUARD_HIGH          = 111,
  parameter int BIT_TAPS            = 83,
  parameter int MIN_EYE             = 8,
  parameter int LOSS_CYCLES         = 32,
  parameter int ALIGN_SLIPS         = 12
) (
  input  logic              gear_clk,
  input  logic              gear_rst_n,

  input  logic              start_over,
  input  logic              start_detect,
  input  logic              start_scan,
  input  logic              track_mode,

  input  logic [3:0][3:0]   word,
  input  logic [2:0]        group_valid,
  input  logic [2:0][9:0]   group,
  input  logic              map_allowed,
  // The eye map ring turns in the bring-up image alone
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic              map_turn,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic              delay_loadn,
  output logic [3:0]        delay_move,
  output logic [3:0]        delay_direction,
  output logic [2:0]        slip_drop,
  output logic [2:0]        slip_hold,
  output logic [2:0]        lane_blind,

  output logic              map_writing,
  output logic [31:0]       map_window,
  output logic [3:0]        map_index,
  output logic              map_turning,
  output logic [3:0][6:0]   centre,
  output logic [3:0][7:0]   eye_width,
  output logic [3:0][7:0]   wraps_up,
  output logic [3:0][7:0]   wraps_down,
  output logic [3:0][15:0]  probe_moves,
  output logic              counts_moving,
  output logic [3:0]        wrap_wanted,
  output logic              done,
  output logic              fail,
  output logic              alive
);

  // Pairs 0 to 2 carry data, pair 3 is the returned clock
  localparam int CLOCK = 3;

  // Gap, loss and slip counts
  // They run as LFSRs from an all-ones seed and end on the state a fixed
  // number of steps later, which is worked out here.
  function automatic logic [9:0] gap_after(int steps);
    logic [9:0] state;
    state = '1;
    for (int step = 0; step < steps; step++) state = {state[8:0], state[9] ^ state[6]};
    return state;
  endfunction

  function automatic logic [5:0] quiet_after(int steps);
    logic [5:0] state;
    state = '1;
    for (int step = 0; step < steps; step++) state = {state[4:0], state[5] ^ state[4]};
    return state;
  endfunction

  function automatic logic [3:0] slips_after(int steps);
    logic [3:0] state;
    state = '1;
    for (int step = 0; step < steps; step++) state = {state[2:0], state[3] ^ state[2]};
    return state;
  endfunction

  localparam logic [9:0] GAP_LAST   = gap_after(CLOCK_GAP_CYCLES - 1);
  localparam logic [3:0] SLIPS_LAST = slips_after(ALIGN_SLIPS - 1);
  localparam logic [5:0] QUIET_LAST = quiet_after(LOSS_CYCLES - 1);

  if (CLOCK_GAP_CYCLES < 2 || CLOCK_GAP_CYCLES > 1023 || LOSS_CYCLES < 2 || LOSS_CYCLES > 63
      || ALIGN_SLIPS < 1 || ALIGN_SLIPS > 15) begin : g_count_check
    $error("pair_ctrl: CLOCK_GAP_CYCLES must be 2 to 1023, LOSS_CYCLES 2 to 63, ALIGN_SLIPS 1 to 15");
  end

  localparam logic [6:0] LAST_TAP = 7'd127;

  // A step issued from the sequencer reaches MOVE two cycles later
  localparam int MOVE_CYCLES = 2;

  localparam logic [9:0] COM_NEGATIVE = 10'h17C;
  localparam logic [9:0] COM_POSITIVE = 10'h283;
  localparam logic [9:0] ALN_NEGATIVE = 10'h0BC;
  localparam logic [9:0] ALN_POSITIVE = 10'h343;
  localparam logic [9:0] ALX_NEGATIVE = 10'h13C;
  localparam logic [9:0] ALX_POSITIVE = 10'h2C3;

  if (COM_POSITIVE != ~COM_NEGATIVE || ALN_POSITIVE != ~ALN_NEGATIVE || ALX_POSITIVE != ~ALX_NEGATIVE
      || COM_NEGATIVE[5:0] != ALN_NEGATIVE[5:0] || COM_NEGATIVE[5:0] != ALX_NEGATIVE[5:0]
      || COM_NEGATIVE[0]) begin : g_k28_check
    $error("pair_ctrl: the K28 groups must fold onto their negative forms");
  end

  // Tap against a fixed limit
  // Written out bit by bit, because Yosys maps a compare operator to a carry
  // chain even when one side is constant.
  function automatic logic at_least(logic [6:0] value, logic [6:0] limit);
    logic result;
    result = 1'b1;
    for (int i = 0; i < 7; i++) result = limit[i] ? value[i] && result : value[i] || result;
    return result;
  endfunction

  // A timer loaded with wait_for(n) expires n cycles later, for n up to 32
  function automatic logic [5:0] wait_for(int cycles);
    return 6'(cycles - 1);
  endfunction

  if (SCAN_SETTLE_CYCLES + MOVE_CYCLES > 32 || SCAN_WINDOW_CYCLES > 32 || PROBE_SETTLE_CYCLES > 32
      || PROBE_WINDOW_CYCLES > 32 || GATHER_CYCLES > 32 || WRAP_ALIGN_CYCLES > 32) begin : g_wait_check
    $error("pair_ctrl: every wait must be 32 cycles or less");
  end

  // JUDGE and RECORD start the eye finder without asking whether it is idle,
  // because a start is followed by at least a settle and a window before the
  // next judgement, and the finder takes 6 cycles. ROTATE, which follows a
  // start at once, waits for it.
  if (SCAN_SETTLE_CYCLES + MOVE_CYCLES + SCAN_WINDOW_CYCLES < 7) begin : g_finder_check
    $error("pair_ctrl: the eye finder must finish between two judgements");
  end

  typedef enum logic [4:0] {
    IDLE,
    LOAD,
    SETTLE,
    JUDGE,
    RECORD,
    ROTATE,
    STEP,
    WATCH,
    PICK,
    CENTRE,
    CENTRE_SETTLE,
    ALIGN,
    READY,
    TRACK,
    GATHER,
    LAUNCH,
    PROBE_OUT,
    PROBE_SETTLE,
    PROBE_CHECK,
    PROBE_BACK,
    RETURN,
    WRAP_MOVE,
    WRAP_SETTLE,
    WRAP_ALIGN,
    FAIL
  } state_t;

  state_t state;

  // Pairs whose delay is off its centre or not yet settled
  logic [3:0] off_centre;

  // Eye map ring, written by the sequencer
  // Only the bring-up image records a map
  /* verilator lint_off UNUSEDSIGNAL */
  logic              map_record;
  /* verilator lint_on UNUSEDSIGNAL */
  logic              map_step;

  assign lane_blind = off_centre[2:0];

  // ==========================================================================
  // Sample judgement
  // ==========================================================================
  // A data pair is good when its words repeat with the 20-bit period of a
  // COM run and are not constant. The clock pair is good when every word is
  // 1010 or 0101 and equal to the one before. The clock toggles when a word
  // holds both values or differs from the one before, so a clock sampled at
  // a phase where it reads 1111 does not toggle, and a steady 1010 does.
  logic [3:0][3:0] word_1;
  logic [3:0]      periodic;
  logic [3:0]      changed;
  logic [3:0]      window_ok;
  logic [3:0]      window_changed;
  logic [3:0]      window_good;
  logic [3:0]      judged_good;
  logic            window_open;
  logic            window_start;
  logic            toggle;

  for (genvar pair = 0; pair < 4; pair++) begin : g_judge
    always_ff @(posedge gear_clk or negedge gear_rst_n) begin
      if (!gear_rst_n) word_1[pair] <= '0;
      else             word_1[pair] <= word[pair];
    end

    if (pair == CLOCK) begin : g_clock
      assign periodic[pair] = (word[pair] == 4'b1010 || word[pair] == 4'b0101)
                           && word[pair] == word_1[pair];
    end else begin : g_data
      logic [3:0] word_2;
      logic [3:0] word_3;
      logic [3:0] word_4;
      logic [3:0] word_5;

      always_ff @(posedge gear_clk or negedge gear_rst_n) begin
        if (!gear_rst_n) begin
          word_2 <= '0;
          word_3 <= '0;
          word_4 <= '0;
          word_5 <= '0;
        end else begin
          word_2 <= word_1[pair];
          word_3 <= word_2;
          word_4 <= word_3;
          word_5 <= word_4;
        end
      end

      assign periodic[pair] = word[pair] == word_5;
    end

    assign changed[pair]     = word[pair] != word_1[pair];
    assign window_good[pair] = window_ok[pair] && periodic[pair]
                            && (pair == CLOCK || window_changed[pair] || changed[pair]);

    // A window is read only after its start, so it needs no reset
    always_ff @(posedge gear_clk) begin
      if (window_start) begin
        window_ok[pair]      <= 1'b1;
        window_changed[pair] <= 1'b0;
      end else if (window_open) begin
        window_ok[pair]      <= window_ok[pair] && periodic[pair];
        window_changed[pair] <= window_changed[pair] || changed[pair];
      end
    end
  end

  assign toggle = (word[CLOCK] != 4'b0000 && word[CLOCK] != 4'b1111) || changed[CLOCK];

  // ==========================================================================
  // Symbol watch and comma alignment of the data pairs
  // ==========================================================================
  logic [2:0] is_com;
  logic [2:0] symbol_seen;
  logic [2:0] aos_seen;
  logic [2:0] alx_seen;
  logic [2:0] align_start;
  logic       align_run;
  logic [2:0] aligned;
  logic [2:0] exhausted;
  logic [2:0] align_slip;

  for (genvar lane = 0; lane < 3; lane++) begin : g_symbol
    logic [9:0] folded;
    logic       group_k28;
    logic       group_com;
    logic       group_aln;
    logic       group_alx;
    logic       symbol_aln;
    logic       symbol_alx;
    logic       previous_com;
    logic [2:0] progress;
    logic [3:0] slips;
    logic       active;
    logic       advance;
    logic       slip;

    // Groups are classified one cycle after the gearbox, for timing. The
    // positive form of each K28 group is the negative one inverted, and the
    // negative forms end in 111100, so the group is folded onto its negative
    // form by its first bit and compared once.
    assign folded    = group[lane] ^ {10{group[lane][0]}};
    assign group_k28 = folded[5:0] == COM_NEGATIVE[5:0];
    assign group_com = group_k28 && folded[9:6] == COM_NEGATIVE[9:6];
    assign group_aln = group_k28 && folded[9:6] == ALN_NEGATIVE[9:6];
    assign group_alx = group_k28 && folded[9:6] == ALX_NEGATIVE[9:6];

    always_ff @(posedge gear_clk or negedge gear_rst_n) begin
      if (!gear_rst_n) begin
        symbol_seen[lane] <= 1'b0;
        is_com[lane]      <= 1'b0;
        symbol_aln        <= 1'b0;
        symbol_alx        <= 1'b0;
        previous_com      <= 1'b0;
      end else begin
        symbol_seen[lane] <= group_valid[lane];
        if (group_valid[lane]) begin
          is_com[lane] <= group_com;
          symbol_aln   <= group_aln;
          symbol_alx   <= group_alx;
          previous_com <= is_com[lane];
        end
      end
    end

    assign aos_seen[lane] = symbol_seen[lane] && previous_com && (symbol_aln || symbol_alx);
    assign alx_seen[lane] = symbol_seen[lane] && previous_com && symbol_alx;

    // Aligner
    // Two groups are let pass after every slip, then four COM in a row
    // confirm the alignment and any other group slips one more bit. progress
    // counts the groups let pass and then the COM, and slips is an LFSR. Both
    // are cleared by align_start, through the flip-flops' set/reset input,
    // before any group is looked at, so neither needs a reset.
    assign active  = align_run && symbol_seen[lane] && !aligned[lane] && !exhausted[lane];
    assign advance = active && (is_com[lane] || progress < 3'd2);
    assign slip    = active && !(is_com[lane] || progress < 3'd2);

    always_ff @(posedge gear_clk) begin
      if (align_start[lane] || slip) progress <= '0;
      else if (advance)              progress <= progress + 3'd1;
    end

    always_ff @(posedge gear_clk) begin
      if (align_start[lane]) slips <= '1;
      else if (slip)         slips <= {slips[2:0], slips[3] ^ slips[2]};
    end

    always_ff @(posedge gear_clk or negedge gear_rst_n) begin
      if (!gear_rst_n) begin
        aligned[lane]    <= 1'b0;
        exhausted[lane]  <= 1'b0;
        align_slip[lane] <= 1'b0;
      end else begin
        align_slip[lane] <= slip;
        if (align_start[lane]) begin
          aligned[lane]   <= 1'b0;
          exhausted[lane] <= 1'b0;
        end else begin
          if (advance && progress == 3'd5)   aligned[lane]   <= 1'b1;
          if (slip && slips == SLIPS_LAST)   exhausted[lane] <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Delay mover
  // ==========================================================================
  // The sequencer loads a pulse count, and each pair taking part follows the
  // pulses in its own direction. DIRECTION is set with the count, one cycle
  // before MOVE can first rise, and is held until after the last fall. MOVE
  // is high for one cycle and low for at least one, and the tap count
  // follows each rising edge. In the last pulse of a return only the pairs
  // whose probe failed take part, and while centring each pair stops at its
  // own target.
  //
  // move_left holds the pulses still to send less one, so its sign bit says
  // none are left. final_pulse and arrived are a cycle old when a pulse
  // goes out. That is enough, because pulses are two cycles apart and the
  // count rests at all ones between moves, so the first pulse of a move is
  // never taken for its last.
  logic [3:0]      take;
  logic [3:0]      extra;
  logic [3:0]      direction;
  logic [7:0]      move_left;
  logic            moving;
  logic            gate_last;
  logic            centring;
  logic            final_pulse;
  logic [3:0][6:0] tap;
  logic [3:0][6:0] target;
  logic [3:0]      arrived;
  logic [3:0]      at_last;
  logic [3:0]      at_first;
  logic [3:0]      fire;
  logic            pulse;
  logic            mover_busy;
  logic            loading;

  assign pulse      = !move_left[7] && !moving;
  assign mover_busy = !move_left[7] || moving;

  always_ff @(posedge gear_clk or negedge gear_rst_n) begin
    if (!gear_rst_n) final_pulse <= 1'b0;
    else             final_pulse <= move_left == '0;
  end

  for (genvar pair = 0; pair < 4; pair++) begin : g_mover
    assign fire[pair] = pulse && take[pair] && (!gate_last || !final_pulse || extra[pair])
                     && (!centring || !arrived[pair]);

    // loading follows delay_loadn inverted. LOADN acts on the DELAYF without
    // a clock, so the tap count is cleared from this copy of it. loading is
    // set by the reset, so the count needs no reset of its own and its clear
    // goes on the flip-flops' set/reset input.
    always_ff @(posedge gear_clk) begin
      if (loading)         tap[pair] <= '0;
      else if (fire[pair]) tap[pair] <= tap[pair] + {{6{direction[pair]}}, 1'b1};
    end

    always_ff @(posedge gear_clk or negedge gear_rst_n) begin
      if (!gear_rst_n) delay_move[pair] <= 1'b0;
      else             delay_move[pair] <= fire[pair] && !loading;
    end

    always_ff @(posedge gear_clk or negedge gear_rst_n) begin
      if (!gear_rst_n) begin
        arrived[pair]  <= 1'b0;
        at_last[pair]  <= 1'b0;
        at_first[pair] <= 1'b1;
      end else begin
        arrived[pair]  <= tap[pair] == target[pair];
        at_last[pair]  <= tap[pair] == LAST_TAP;
        at_first[pair] <= tap[pair] == '0;
      end
    end
  end

  assign delay_direction = direction;

  // ==========================================================================
  // Eye finder
  // ==========================================================================
  logic            finder_clear;
  logic            finder_start;
  logic            finder_flush;
  logic            finder_busy;
  logic [3:0]      finder_found;
  logic [3:0][6:0] finder_centre;
  logic [3:0][7:0] finder_width;
  logic [6:0]      bit_pulses;
  logic [6:0]      finder_tap;

  eye_finder #(
    .MIN_WIDTH (MIN_EYE),
    .BIT_TAPS  (BIT_TAPS)
  ) u_eye_finder (
    .gear_clk   (gear_clk),
    .gear_rst_n (gear_rst_n),
    .clear      (finder_clear),
    .start      (finder_start),
    .flush      (finder_flush),
    .good       (judged_good),
    .tap        (finder_tap),
    .busy       (finder_busy),
    .found      (finder_found),
    .centre     (finder_centre),
    .width      (finder_width),
    .bit_pulses (bit_pulses)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================
  // The timer expires on its sign bit, and the gap and loss counts end on
  // registered flags, so no wide compare sits in front of the state logic.
  logic [5:0]  timer;
  logic [9:0]  gap;
  logic        gap_restart;
  logic        gap_over;
  logic [5:0]  quiet;
  logic        quiet_clear;
  logic        quiet_count;
  logic        sweep;
  logic        sweep_up;
  logic        side_late;
  logic        flushed;
  logic [2:0]  gathered;
  logic        extended;
  logic        plan_wrap;
  logic [3:0]  plan_take;
  logic        tracking;
  logic        toggle_seen;
  logic        loss_watch;
  logic        lost;
  logic [3:0]  early_room;
  logic [3:0]  late_room;
  logic [3:0]  guard_low;
  logic [3:0]  guard_high;
  logic [2:0]  wrap_drop;
  logic [2:0]  wrap_hold;

  // Centre and its flags
  // The room and guard flags are loaded with centre, from the same tap, so
  // they never lag it and no compare sits in front of the state logic.
  logic [3:0] centre_load;

  assign centre_load = !timer[5]                  ? 4'b0000
                     : state == CENTRE_SETTLE     ? 4'b1111
                     : (state == RETURN || state == WRAP_SETTLE) ? take
                     : 4'b0000;

  for (genvar pair = 0; pair < 4; pair++) begin : g_centre
    always_ff @(posedge gear_clk or negedge gear_rst_n) begin
      if (!gear_rst_n) begin
        centre[pair]     <= '0;
        early_room[pair] <= 1'b0;
        late_room[pair]  <= 1'b0;
        guard_low[pair]  <= 1'b0;
        guard_high[pair] <= 1'b0;
      end else if (centre_load[pair] && !start_over) begin
        centre[pair]     <= tap[pair];
        early_room[pair] <=  at_least(tap[pair], 7'(PROBE_OFFSET + 1));
        late_room[pair]  <= !at_least(tap[pair], 7'(127 - PROBE_OFFSET));
        guard_low[pair]  <= !at_least(tap[pair], 7'(GUARD_LOW + 1));
        guard_high[pair] <=  at_least(tap[pair], 7'(GUARD_HIGH));
      end
    end
  end

  assign tracking = state == TRACK || state == GATHER || state == LAUNCH || state == PROBE_OUT
                 || state == PROBE_SETTLE || state == PROBE_CHECK || state == PROBE_BACK
                 || state == RETURN || state == WRAP_MOVE || state == WRAP_SETTLE
                 || state == WRAP_ALIGN;

  // The loss count runs a cycle behind the samples
  always_ff @(posedge gear_clk or negedge gear_rst_n) begin
    if (!gear_rst_n) begin
      toggle_seen <= 1'b1;
      loss_watch  <= 1'b0;
    end else begin
      toggle_seen <= toggle;
      loss_watch  <= tracking && !off_centre[CLOCK];
    end
  end

  // Clock probe gap
  // The gap restarts where the clock pair returns to its centre, and the
  // seed goes in through the flip-flops' set/reset input. gap_over is set by
  // the reset and the first restart comes before it is read, so the LFSR
  // needs no reset.
  assign gap_restart = !start_over && (state == READY && track_mode
                                       || (state == RETURN || state == WRAP_SETTLE)
                                          && timer[5] && take[CLOCK]);

  always_ff @(posedge gear_clk) begin
    if (gap_restart)   gap <= '1;
    else if (!gap_over) gap <= {gap[8:0], gap[9] ^ gap[6]};
  end

  always_ff @(posedge gear_clk or negedge gear_rst_n) begin
    if (!gear_rst_n) gap_over <= 1'b1;
    else             gap_over <= !gap_restart && (gap_over || gap == GAP_LAST);
  end

  // Loss of the returned clock
  // Counted only while the clock pair sits on centre, in the detect watch
  // and in tracking, and cleared by a toggle and on entry to either.
  assign quiet_count = (loss_watch || state == WATCH) && !toggle_seen && !lost;
  assign quiet_clear = (loss_watch || state == WATCH) && toggle_seen
                    || !start_over && (state == RECORD && sweep && judged_good[CLOCK]
                                       || state == READY && track_mode);

  always_ff @(posedge gear_clk) begin
    if (quiet_clear)      quiet <= '1;
    else if (quiet_count) quiet <= {quiet[4:0], quiet[5] ^ quiet[4]};
  end

  always_ff @(posedge gear_clk or negedge gear_rst_n) begin
    if (!gear_rst_n) lost <= 1'b0;
    else             lost <= !quiet_clear && (lost || quiet_count && quiet == QUIET_LAST);
  end
  assign window_open  = state == JUDGE || state == PROBE_CHECK;
  assign finder_clear = state == LOAD;
  assign align_run    = state == ALIGN || state == WRAP_ALIGN;
  assign slip_drop    = align_slip | wrap_drop;
  assign slip_hold    = wrap_hold;

  always_ff @(posedge gear_clk or negedge gear_rst_n) begin
    if (!gear_rst_n) begin
      state        <= IDLE;
      timer        <= '1;
      delay_loadn  <= 1'b0;
      loading      <= 1'b1;
      sweep        <= 1'b0;
      sweep_up     <= 1'b1;
      side_late    <= 1'b0;
      flushed      <= 1'b0;
      gathered     <= '0;
      extended     <= 1'b0;
      plan_wrap    <= 1'b0;
      plan_take    <= '0;
      window_start <= 1'b0;
      finder_start <= 1'b0;
      finder_flush <= 1'b0;
      judged_good  <= '0;
      finder_tap   <= '0;
      map_writing  <= 1'b0;
      map_record   <= 1'b0;
      take         <= '0;
      extra        <= '0;
      direction    <= '0;
      move_left    <= '1;
      moving       <= 1'b0;
      gate_last    <= 1'b0;
      centring     <= 1'b0;
      target       <= '0;
      off_centre   <= '1;
      align_start  <= '0;
      wrap_drop    <= '0;
      wrap_hold    <= '0;
      eye_width    <= '0;
      done         <= 1'b0;
      fail         <= 1'b0;
      alive        <= 1'b0;
    end else begin
      window_start <= 1'b0;
      finder_start <= 1'b0;
      map_record   <= 1'b0;
      align_start  <= '0;
      wrap_drop    <= '0;
      wrap_hold    <= '0;
      timer        <= timer - 6'd1;

      // Pulses
      if (pulse)       begin moving <= 1'b1; move_left <= move_left - 8'd1; end
      else if (moving) moving <= 1'b0;

      if (loss_watch && lost) alive <= 1'b0;

      if (start_over) begin
        // Detect and scan start over from tap 0
        state       <= LOAD;
        timer       <= wait_for(2);
        delay_loadn <= 1'b0;
        loading     <= 1'b1;
        move_left   <= '1;
        moving      <= 1'b0;
        off_centre  <= '1;
        sweep       <= start_detect;
        sweep_up    <= 1'b1;
        map_writing <= start_scan;
        done        <= 1'b0;
        fail        <= 1'b0;
        if (start_detect) alive <= 1'b0;
      end else begin
        case (state)
          IDLE: ;

          // Scan and detect sweep
          LOAD: begin
            if (timer[5]) begin
              delay_loadn <= 1'b1;
              loading     <= 1'b0;
              timer       <= wait_for(SCAN_SETTLE_CYCLES);
              take        <= sweep ? 4'b1000 : 4'b1111;
              direction   <= '0;
              gate_last   <= 1'b0;
              centring    <= 1'b0;
              flushed     <= 1'b0;
              state       <= SETTLE;
            end
          end

          // The window's last word is judged as it arrives, so its timer
          // runs one cycle short
          SETTLE: begin
            if (timer[5]) begin
              timer        <= wait_for(SCAN_WINDOW_CYCLES - 1);
              window_start <= 1'b1;
              state        <= JUDGE;
            end
          end

          JUDGE: begin
            if (timer[5]) begin
              judged_good <= window_good;
              finder_tap  <= tap[0];
              if (!sweep && map_allowed && !at_last[0]) begin
                // The tap is recorded on the next cycle and the finder works
                // on it while the delay steps on and settles, so the scan
                // loses no cycle per tap.
                map_record   <= 1'b1;
                finder_start <= 1'b1;
                finder_flush <= 1'b0;
                move_left    <= 8'd0;
                timer        <= wait_for(SCAN_SETTLE_CYCLES + MOVE_CYCLES);
                state        <= SETTLE;
              end else begin
                state <= RECORD;
              end
            end
          end

          RECORD: begin
            if (sweep) begin
              if (judged_good[CLOCK]) begin
                alive             <= 1'b1;
                off_centre[CLOCK] <= 1'b0;
                state             <= WATCH;
              end else begin
                move_left        <= 8'd0;
                direction[CLOCK] <= sweep_up ? at_last[CLOCK] : !at_first[CLOCK];
                if (at_last[CLOCK])  sweep_up <= 1'b0;
                if (at_first[CLOCK]) sweep_up <= 1'b1;
                state            <= STEP;
              end
            end else if (map_allowed) begin
              map_record   <= 1'b1;
              finder_start <= 1'b1;
              finder_flush <= 1'b0;
              if (at_last[0]) begin
                state <= ROTATE;
              end else begin
                move_left <= 8'd0;
                timer     <= wait_for(SCAN_SETTLE_CYCLES + MOVE_CYCLES);
                state     <= SETTLE;
              end
            end
          end

          ROTATE: begin
            if (!finder_busy && !finder_start) begin
              if (!flushed) begin
                // A run still open at tap 127 is closed by a step without taps
                flushed      <= 1'b1;
                finder_start <= 1'b1;
                finder_flush <= 1'b1;
              end else begin
                state <= PICK;
              end
            end
          end

          STEP: begin
            if (!mover_busy) begin
              timer <= wait_for(SCAN_SETTLE_CYCLES);
              state <= SETTLE;
            end
          end

          WATCH: begin
            if (lost) begin
              alive             <= 1'b0;
              off_centre[CLOCK] <= 1'b1;
              move_left         <= 8'd0;
              direction[CLOCK]  <= sweep_up ? at_last[CLOCK] : !at_first[CLOCK];
              if (at_last[CLOCK])  sweep_up <= 1'b0;
              if (at_first[CLOCK]) sweep_up <= 1'b1;
              state             <= STEP;
            end
          end

          PICK: begin
            map_writing <= 1'b0;
            if (&finder_found) begin
              eye_width <= finder_width;
              target    <= finder_centre;
              take      <= 4'b1111;
              direction <= 4'b1111;
              centring  <= 1'b1;
              move_left <= 8'(LAST_TAP) - 8'd1;
              state     <= CENTRE;
            end else begin
              fail  <= 1'b1;
              state <= FAIL;
            end
          end

          CENTRE: begin
            if (&arrived && !pulse) begin
              move_left <= '1;
              if (!moving) begin
                centring <= 1'b0;
                timer    <= wait_for(SCAN_SETTLE_CYCLES);
                state    <= CENTRE_SETTLE;
              end
            end
          end

          CENTRE_SETTLE: begin
            if (timer[5]) begin
              align_start <= 3'b111;
              state       <= ALIGN;
            end
          end

          ALIGN: begin
            if (|exhausted) begin
              fail  <= 1'b1;
              state <= FAIL;
            end else if (&aligned && align_start == '0) begin
              done       <= 1'b1;
              off_centre <= '0;
              state      <= READY;
            end
          end

          READY: begin
            if (track_mode) begin
              state <= TRACK;
            end
          end

          // Tracking on centre
          TRACK: begin
            if (!track_mode) begin
              state <= READY;
            end else if (|aos_seen) begin
              gathered <= aos_seen;
              extended <= |alx_seen;
              timer    <= wait_for(GATHER_CYCLES);
              state    <= GATHER;
            end else if (!(|wrap_wanted[2:0]) && (guard_low[CLOCK] || guard_high[CLOCK])) begin
              // The clock pair wraps on its own
              plan_wrap <= 1'b1;
              plan_take <= 4'b1000;
              state     <= LAUNCH;
            end else if (!(|wrap_wanted[2:0]) && gap_over) begin
              plan_wrap <= 1'b0;
              plan_take <= {side_late ? late_room[CLOCK] : early_room[CLOCK], 3'b000};
              state     <= LAUNCH;
            end
          end

          // The lanes see the AOS a few cycles apart, so nothing moves before
          // the last of them has seen it or the gather time is over.
          GATHER: begin
            gathered <= gathered | aos_seen;
            extended <= extended | (|alx_seen);
            if (&gathered || timer[5]) begin
              plan_wrap <= extended && |(gathered & wrap_wanted[2:0]);
              for (int pair = 0; pair < 4; pair++) begin
                if (extended && |(gathered & wrap_wanted[2:0]))
                  plan_take[pair] <= pair != CLOCK && gathered[pair % 3] && wrap_wanted[pair];
                else
                  plan_take[pair] <= (pair == CLOCK || gathered[pair % 3])
                                  && (side_late ? late_room[pair] : early_room[pair]);
              end
              state <= LAUNCH;
            end
          end

          LAUNCH: begin
            take       <= plan_take;
            off_centre <= plan_take;
            gate_last  <= 1'b0;
            if (plan_wrap) begin
              direction <= guard_high;
              move_left <= 8'(bit_pulses);
              state     <= WRAP_MOVE;
            end else begin
              direction <= {4{!side_late}};
              move_left <= 8'(PROBE_OFFSET - 1);
              side_late <= !side_late;
              state     <= PROBE_OUT;
            end
          end

          PROBE_OUT: begin
            if (!mover_busy) begin
              timer <= wait_for(PROBE_SETTLE_CYCLES);
              state <= PROBE_SETTLE;
            end
          end

          PROBE_SETTLE: begin
            if (timer[5]) begin
              timer        <= wait_for(PROBE_WINDOW_CYCLES);
              window_start <= 1'b1;
              state        <= PROBE_CHECK;
            end
          end

          PROBE_CHECK: begin
            if (timer[5]) begin
              extra     <= take & ~window_good;
              direction <= ~direction;
              gate_last <= 1'b1;
              move_left <= 8'(PROBE_OFFSET);
              state     <= PROBE_BACK;
            end
          end

          PROBE_BACK: begin
            if (!mover_busy) begin
              timer <= wait_for(PROBE_SETTLE_CYCLES);
              state <= RETURN;
            end
          end

          RETURN: begin
            if (timer[5]) begin
              off_centre <= '0;
              take       <= '0;
              state      <= TRACK;
            end
          end

          // Wrap by one bit
          WRAP_MOVE: begin
            if (!mover_busy) begin
              timer <= wait_for(PROBE_SETTLE_CYCLES);
              state <= WRAP_SETTLE;
            end
          end

          WRAP_SETTLE: begin
            if (timer[5]) begin
              if (take[CLOCK]) begin
                off_centre <= '0;
                take       <= '0;
                state      <= TRACK;
              end else begin
                // The slip makes up for the bit gained or lost in the move
                wrap_drop   <= take[2:0] & ~direction[2:0];
                wrap_hold   <= take[2:0] & direction[2:0];
                align_start <= take[2:0];
                timer       <= wait_for(WRAP_ALIGN_CYCLES);
                state       <= WRAP_ALIGN;
              end
            end
          end

          // Alignment is checked on what is left of the extended AOS body and
          // given up before the body ends, so data is never slipped.
          WRAP_ALIGN: begin
            if (align_start == '0 && (&(aligned | ~take[2:0]) || timer[5])) begin
              off_centre <= '0;
              take       <= '0;
              state      <= TRACK;
            end
          end

          FAIL: ;

          default: state <= IDLE;
        endcase
      end
    end
  end

  // ==========================================================================
  // Event counters
  // ==========================================================================
  // The counters of the four pairs share one set of incrementers. An event
  // marks its pairs, and four steps then turn the counters through slot 0,
  // where each is counted, and back to their own slots. Events are at least
  // one probe apart, so a turn always ends before the next event.
  logic [3:0] probe_event;
  logic [3:0] wrap_event;

  assign probe_event = state == RETURN && timer[5] && !start_over ? extra : 4'b0000;
  assign wrap_event  = state == WRAP_SETTLE && timer[5] && !start_over ? take : 4'b0000;

  // The counters exist in the bring-up image alone
  if (BRINGUP) begin : g_counts
    logic [3:0] count_probe;
    logic [3:0] count_up;
    logic [3:0] count_down;
    logic [1:0] count_step;

    always_ff @(posedge gear_clk or negedge gear_rst_n) begin
      if (!gear_rst_n) begin
        counts_moving <= 1'b0;
        count_step    <= '0;
        count_probe   <= '0;
        count_up      <= '0;
        count_down    <= '0;
        probe_moves   <= '0;
        wraps_up      <= '0;
        wraps_down    <= '0;
      end else if (counts_moving) begin
        count_step    <= count_step + 2'd1;
        counts_moving <= count_step != 2'd3;
        count_probe   <= {1'b0, count_probe[3:1]};
        count_up      <= {1'b0, count_up[3:1]};
        count_down    <= {1'b0, count_down[3:1]};
        probe_moves   <= {probe_moves[0] + 16'(count_probe[0]), probe_moves[3:1]};
        wraps_up      <= {wraps_up[0] + 8'(count_up[0]), wraps_up[3:1]};
        wraps_down    <= {wraps_down[0] + 8'(count_down[0]), wraps_down[3:1]};
      end else begin
        counts_moving <= |{probe_event, wrap_event};
        count_probe   <= probe_event;
        count_up      <= wrap_event & ~direction;
        count_down    <= wrap_event & direction;
      end
    end
  end else begin : g_no_counts
    assign counts_moving = 1'b0;
    assign probe_moves   = '0;
    assign wraps_up      = '0;
    assign wraps_down    = '0;
  end

  // ==========================================================================
  // Eye maps
  // ==========================================================================
  // The four maps form one 512-bit ring. A scan shifts each pair's good bit
  // in at the top of its own map, so 128 taps leave tap t in bit t. Outside
  // a scan a map_turn pulse turns the ring by 32 bits toward pair 0, one bit
  // a cycle, and its low 32 bits then show map word map_index (pair in bits
  // 3:2, word in bits 1:0).
  // The product image keeps no map
  if (BRINGUP) begin : g_map
    logic [3:0][127:0] eye_map;
    logic [8:0]        map_offset;

    assign map_step = (map_turn || map_turning) && !map_writing && !map_record && !start_over;

    always_ff @(posedge gear_clk or negedge gear_rst_n) begin
      if (!gear_rst_n) begin
        eye_map     <= '0;
        map_offset  <= '0;
        map_turning <= 1'b0;
      end else if (start_over) begin
        if (start_scan) begin
          map_offset  <= '0;
          map_turning <= 1'b0;
        end
      end else if (map_record) begin
        for (int pair = 0; pair < 4; pair++)
          eye_map[pair] <= {judged_good[pair], eye_map[pair][127:1]};
      end else if (map_step) begin
        for (int pair = 0; pair < 4; pair++)
          eye_map[pair] <= {eye_map[(pair + 1) % 4][0], eye_map[pair][127:1]};
        map_offset  <= map_offset + 1'b1;
        map_turning <= map_offset[4:0] != 5'd31;
      end
    end

    assign map_window = eye_map[0][31:0];
    assign map_index  = map_offset[8:5];
  end else begin : g_no_map
    assign map_step    = 1'b0;
    assign map_turning = 1'b0;
    assign map_window  = '0;
    assign map_index   = '0;
  end

  // Wrap requests, data pairs only
  for (genvar pair = 0; pair < 4; pair++) begin : g_wanted
    always_ff @(posedge gear_clk or negedge gear_rst_n) begin
      if (!gear_rst_n) wrap_wanted[pair] <= 1'b0;
      else             wrap_wanted[pair] <= pair != CLOCK && done && track_mode
                                         && (guard_low[pair] || guard_high[pair]);
    end
  end

`ifndef SYNTHESIS
  // The pulse count rests at all ones between moves, and no event comes
  // while the counters turn
  /* verilator lint_off SYNCASYNCNET */
  always @(posedge gear_clk) begin
    if (gear_rst_n && state == TRACK) begin
      assert (move_left == '1 && !moving)
        else $error("pair_ctrl: pulses left over on centre");
    end
    if (gear_rst_n && counts_moving) begin
      assert (probe_event == '0 && wrap_event == '0)
        else $error("pair_ctrl: counter event while the counters turn");
    end
    if (gear_rst_n && finder_start) begin
      assert (!finder_busy) else $error("pair_ctrl: eye finder started while busy");
    end
  end
  /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
