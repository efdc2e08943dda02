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
  // A run of good taps keeps its start, length and centre. The centre moves
  // up one tap on every second tap of the run, so no run needs an adder
  // wider than an increment. Of the earlier eye only the edge that can be
  // measured from is kept, inverted, so that adding one tap to it gives
  // their distance less one. That is its first tap, or its last when it
  // begins at tap 0.
  typedef struct packed {
    logic       in_run;
    logic [6:0] start;
    logic [7:0] length;
    logic [6:0] middle;
    logic       found;
    logic [6:0] best_middle;
    logic [7:0] best_length;
    logic       earlier;
    logic       earlier_clipped;
    logic [6:0] earlier_edge_inverted;
  } context_t;

  // The four contexts rotate through slot 0, where each is updated with
  // the good bit of its own pair, and are back in their own slots after
  // four steps.
  context_t [3:0] slot;
  logic [3:0] pending;
  logic [1:0] steps;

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
      steps   <= steps + 2'd1;
      pending <= {1'b0, pending[3:1]};
      if (steps == 2'd3) busy <= 1'b0;
    end
  end

  // Step of slot 0
  logic [6:0] run_end;
  logic       beyond;
  context_t   now;
  context_t   next;
  logic       closes;
  logic       wide;
  logic       better;
  logic       length_ready;
  logic [6:0] length_seen;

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

  assign now     = slot[0];
  assign closes       = now.in_run && !pending[0];
  assign wide         = reaches(now.length, 8'(MIN_WIDTH));

  // Nearest tap 64
  // Eyes close in rising tap order, so a later centre is nearer tap 64 than
  // the best one exactly when the two centres add up to less than 128.
  assign beyond       = 1'((8'(now.middle) + 8'(now.best_middle)) >> 7);
  assign better       = !now.found || !beyond;

  always_comb begin
    next         = now;
    length_ready = 1'b0;
    length_seen  = (now.earlier_clipped ? run_end : now.start) + now.earlier_edge_inverted;

    if (pending[0]) begin
      if (!now.in_run) begin
        next.in_run = 1'b1;
        next.start  = tap;
        next.length = 8'd1;
        next.middle = tap;
      end else begin
        next.length = now.length + 8'd1;
        if (!now.length[0]) next.middle = now.middle + 7'd1;
      end
    end else if (closes) begin
      next.in_run = 1'b0;
      if (wide) begin
        if (better) begin
          next.found       = 1'b1;
          next.best_middle = now.middle;
          next.best_length = now.length;
        end

        // Bit length from two eyes
        // Starts count when the earlier eye does not begin at tap 0, ends
        // when this eye does not end at tap 127.
        length_ready = now.earlier && (!now.earlier_clipped || run_end != LAST_TAP);

        next.earlier               = 1'b1;
        next.earlier_clipped       = now.start == '0;
        next.earlier_edge_inverted = now.start == '0 ? ~run_end : ~now.start;
      end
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
      slot <= {next, slot[3:1]};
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
