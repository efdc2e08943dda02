// ============================================================================
// eye_finder.sv : eye nearest mid-range, four pairs in turn
// ============================================================================

module eye_finder #(
  parameter int MIN_WIDTH = 8,
  parameter int BIT_TAPS  = 83,
  parameter int BIT_MIN   = 72,
  parameter int BIT_MAX   = 92
) (
  input  logic            gear_clk,
  input  logic            gear_rst_n,

  input  logic            clear,
  input  logic            start,
  input  logic            flush,
  input  logic [3:0]      good,
  input  logic [6:0]      tap,
  output logic            busy,

  output logic [3:0]      found,
  output logic [3:0][6:0] centre,
  output logic [3:0][7:0] width,
  output logic [6:0]      bit_pulses
);

  localparam logic [6:0] LAST_TAP = 7'd127;

  // Compare with a fixed limit, bit by bit to keep it off a carry chain
  function automatic logic reaches(logic [7:0] value, logic [7:0] limit);
    logic result;
    result = 1'b1;
    for (int i = 0; i < 8; i++) result = limit[i] ? value[i] && result : value[i] || result;
    return result;
  endfunction

  // Context of one pair
  // A run of good taps keeps only its start. Its width and centre are worked
  // out once, when it closes, from the start and the last tap, which every
  // pair shares because the taps step together. Of the earlier eye only the
  // edge that can be measured from is kept, inverted, so that adding one tap
  // to it gives their distance less one. That is its first tap, or its last
  // when it begins at tap 0.
  typedef struct packed {
    logic       in_run;
    logic [6:0] start;
    logic       found;
    logic [6:0] best_middle;
    logic [7:0] best_length;
    logic       earlier;
    logic       earlier_clipped;
    logic [6:0] earlier_edge_inverted;
  } context_t;

  // The four contexts and one spare place form a ring of five. Each context
  // is updated with the good bit of its own pair in slot 0, passes the
  // spare place, where its best eye is chosen a cycle later for timing, and
  // is back in its own slot after five steps. The spare place carries no
  // pair, so its step in slot 0 is void.
  context_t [3:0] slot;
  context_t   held;
  logic [3:0] pending;
  logic [2:0] steps;
  logic       step_valid;

  assign step_valid = busy && steps != 3'd4;

  always_ff @(posedge gear_clk or negedge gear_rst_n) begin
    if (!gear_rst_n) begin
      busy     <= 1'b0;
      steps    <= '0;
      pending  <= '0;
    end else if (start) begin
      busy     <= 1'b1;
      steps    <= '0;
      pending  <= flush ? 4'b0000 : good;
    end else if (busy) begin
      steps   <= steps + 3'd1;
      pending <= {1'b0, pending[3:1]};
      if (steps == 3'd4) busy <= 1'b0;
    end
  end

  // Step of slot 0
  // Only runs opening and closing are followed here. The width and centre
  // of a closing run are worked out from its start and the shared last tap,
  // and are used in the spare place.
  logic [6:0] run_end;
  context_t   now;
  context_t   next;
  logic       closes;
  logic [7:0] run_length;
  logic [6:0] run_middle;

  // Last tap of a closing run
  // The scan gives the taps one by one from tap 0, so the tap before the
  // current one is that of the last step and needs no subtracter. A flush
  // closes at tap 127, which is set through the flip-flops' set/reset
  // input. Neither register is read before a run has opened, so neither
  // needs a reset.
  logic [6:0] tap_latest;

  always_ff @(posedge gear_clk) begin
    if (start && !flush) tap_latest <= tap;
  end

  always_ff @(posedge gear_clk) begin
    if (start && flush) run_end <= LAST_TAP;
    else if (start)     run_end <= tap_latest;
  end

  assign now        = slot[0];
  assign closes     = now.in_run && !pending[0];
  assign run_length = 8'(run_end) - 8'(now.start) + 8'd1;
  assign run_middle = 7'((8'(now.start) + 8'(run_end)) >> 1);

  always_comb begin
    next = now;
    if (pending[0] && !now.in_run) begin
      next.in_run = 1'b1;
      next.start  = tap;
    end else if (closes) begin
      next.in_run = 1'b0;
    end
  end

  // Step of the spare place
  // held_close is cleared before every scan and is set only by a step of a
  // pair, so the spare context never counts.
  logic       held_close;
  logic [6:0] held_middle;
  logic [7:0] held_length;
  logic       wide;
  logic       beyond;
  logic       better;
  logic       length_ready;
  logic [6:0] length_seen;
  context_t   chosen;

  always_ff @(posedge gear_clk) begin
    if (clear) held_close <= 1'b0;
    else if (busy) held_close <= step_valid && closes;
  end

  always_ff @(posedge gear_clk) begin
    if (busy) begin
      held        <= next;
      held_middle <= run_middle;
      held_length <= run_length;
    end
  end

  assign wide = reaches(held_length, 8'(MIN_WIDTH));

  // Nearest tap 64
  // Eyes close in rising tap order, so a later centre is nearer tap 64 than
  // the best one exactly when the two centres add up to less than 128.
  assign beyond = 1'((8'(held_middle) + 8'(held.best_middle)) >> 7);
  assign better = !held.found || !beyond;

  always_comb begin
    chosen       = held;
    length_ready = 1'b0;
    length_seen  = (held.earlier_clipped ? run_end : held.start) + held.earlier_edge_inverted;

    if (held_close && wide) begin
      if (better) begin
        chosen.found       = 1'b1;
        chosen.best_middle = held_middle;
        chosen.best_length = held_length;
      end

      // Bit length from two eyes
      // Starts count when the earlier eye does not begin at tap 0, ends
      // when this eye does not end at tap 127.
      length_ready = held.earlier && (!held.earlier_clipped || run_end != LAST_TAP);

      chosen.earlier               = 1'b1;
      chosen.earlier_clipped       = held.start == '0;
      chosen.earlier_edge_inverted = held.start == '0 ? ~run_end : ~held.start;
    end
  end

  always_ff @(posedge gear_clk) begin
    if (clear) begin
      slot[0].in_run  <= 1'b0;
      slot[0].found   <= 1'b0;
      slot[0].earlier <= 1'b0;
      slot[1].in_run  <= 1'b0;
      slot[1].found   <= 1'b0;
      slot[1].earlier <= 1'b0;
      slot[2].in_run  <= 1'b0;
      slot[2].found   <= 1'b0;
      slot[2].earlier <= 1'b0;
      slot[3].in_run  <= 1'b0;
      slot[3].found   <= 1'b0;
      slot[3].earlier <= 1'b0;
    end else if (busy) begin
      slot <= {chosen, slot[3:1]};
    end
  end

  // Link bit length
  // The first believable measure of any pair stands until the next scan. It
  // is checked two cycles after the step that made it, for timing. Measures
  // are kept less one, which is the pulse count of a one-bit move.
  logic       measured;
  logic [6:0] measure;
  logic       candidate_ready;
  logic [6:0] candidate;
  logic       believable;
  logic [6:0] believed;

  // The clear at the start of every scan comes before any measure, so
  // these need no reset.
  always_ff @(posedge gear_clk) begin
    if (clear) begin
      candidate_ready <= 1'b0;
      believable      <= 1'b0;
      measured        <= 1'b0;
    end else begin
      candidate_ready <= busy && length_ready;
      candidate       <= length_seen;
      believable      <= candidate_ready && reaches(8'(candidate), 8'(BIT_MIN - 1))
                                         && !reaches(8'(candidate), 8'(BIT_MAX));
      believed        <= candidate;
      if (believable && !measured) measured <= 1'b1;
    end
  end

  // The measure is preset by the clear at the start of every scan, before
  // any wrap can use it, so it needs no reset and the preset goes on the
  // flip-flops' set/reset input.
  always_ff @(posedge gear_clk) begin
    if (clear)                         measure <= 7'(BIT_TAPS - 1);
    else if (believable && !measured)  measure <= believed;
  end

  assign bit_pulses = measure;

`ifndef SYNTHESIS
  // Taps come in order, one step each
  /* verilator lint_off SYNCASYNCNET */
  always @(posedge gear_clk) begin
    if (gear_rst_n && start && !flush && tap != '0) begin
      assert (tap == tap_latest + 7'd1)
        else $error("eye_finder: tap %0d follows tap %0d", tap, tap_latest);
    end
  end
  /* verilator lint_on SYNCASYNCNET */
`endif

  // Results
  for (genvar pair = 0; pair < 4; pair++) begin : g_result
    assign found[pair]  = slot[pair].found;
    assign centre[pair] = slot[pair].best_middle;
    assign width[pair]  = slot[pair].best_length;
  end

endmodule
