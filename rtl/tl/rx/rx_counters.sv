// ============================================================================
// rx_counters.sv : saturating event counters in block RAM
// ============================================================================

module rx_counters #(
  parameter int COUNT = 16
) (
  input  logic             core_clk,
  input  logic             reset,
  input  logic             clear,
  input  logic [COUNT-1:0] event_pulse,
  input  logic [3:0]       read_select,
  output logic [15:0]      read_value
);

  // Each event gathers in a small prescaler, and one adder folds the
  // prescalers into the RAM in turn. A prescaler is taken, together with the
  // event of that cycle, a cycle before its fold, and gathers for the 15
  // cycles between, so four bits never overflow. A value read lags its events
  // by at most 18 cycles. The counters sit in block RAM, one copy for the
  // fold and one for reads.
  localparam int SLOTS = 16;

  // Each prescaler steps through a 16-state de Bruijn sequence, a shift
  // register whose feedback takes one LUT where a 4-bit adder takes four.
  // The count is decoded once, after the prescaler is taken.
  function automatic logic [3:0] prescale_next(input logic [3:0] state);
    return {state[2:0], state[3] ^ state[2] ^ (state[2:0] == 3'b000)};
  endfunction

  // Events gathered, by prescaler state
  function automatic logic [3:0] prescale_count(input logic [3:0] state);
    logic [15:0][3:0] counts;
    counts = {4'd12, 4'd13, 4'd7, 4'd14, 4'd10, 4'd8, 4'd4, 4'd15,
              4'd11, 4'd6, 4'd9, 4'd3, 4'd5, 4'd2, 4'd1, 4'd0};
    return counts[state];
  endfunction

  logic [SLOTS-1:0][3:0] prescale;
  logic [SLOTS-1:0]      fired;
  logic [SLOTS-1:0]      zero;
  logic [3:0]            turn;
  logic [3:0]            reading;
  logic [3:0]            folding;
  logic [SLOTS-1:0]      reading_slot;
  logic [SLOTS-1:0]      folding_slot;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) fired[i] = i < COUNT && event_pulse[i % COUNT];
  end

  // ==========================================================================
  // Storage
  // ==========================================================================
  // The RAM is read at turn and written two cycles later at folding, after a
  // register that keeps the RAM output out of the adder path, so the fold
  // port never reads the word being written. The register port can, and then
  // takes the folded value instead of the RAM output.
  (* no_rw_check, ram_style = "block" *) logic [15:0] memory [SLOTS];

  logic [15:0] fold_word;
  logic [15:0] fold_held;
  logic [15:0] select_word;
  logic [15:0] folded;
  logic [15:0] folded_before;
  logic        select_folded;
  logic        select_zero;

  always_ff @(posedge core_clk) begin
    memory[folding] <= folded;
    fold_word       <= memory[turn];
    select_word     <= memory[read_select];
  end

  assign read_value = select_zero ? 16'h0 : select_folded ? folded_before : select_word;

  // ==========================================================================
  // Fold
  // ==========================================================================
  // A clear empties the taken prescaler and marks its word as zero, so the
  // fold in the next cycle writes a cleared counter.
  logic [3:0]  taken;
  logic        taken_event;
  logic [16:0] sum;
  assign sum    = 17'(fold_held) + 17'(prescale_count(taken)) + 17'(taken_event);
  assign folded = sum[16] ? 16'hFFFF : sum[15:0];

  // Slot being taken, picked by the one-hot reading_slot, which maps to fewer
  // gates than a multiplexer on reading
  logic [3:0] reading_prescale;
  logic       reading_fired;
  logic       reading_zero;
  always_comb begin
    reading_prescale = '0;
    reading_fired    = 1'b0;
    reading_zero     = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      reading_prescale |= reading_slot[i] ? prescale[i] : 4'd0;
      reading_fired    |= reading_slot[i] && fired[i];
      reading_zero     |= reading_slot[i] && zero[i];
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      turn          <= 4'd2;
      reading       <= 4'd1;
      folding       <= '0;
      reading_slot  <= SLOTS'(2);
      folding_slot  <= SLOTS'(1);
      taken         <= '0;
      taken_event   <= 1'b0;
      folded_before <= '0;
      select_folded <= 1'b0;
      select_zero   <= 1'b1;
    end else begin
      turn          <= turn + 4'd1;
      reading       <= turn;
      folding       <= reading;
      reading_slot  <= {reading_slot[SLOTS-2:0], reading_slot[SLOTS-1]};
      folding_slot  <= reading_slot;
      taken         <= clear ? 4'd0 : reading_prescale;
      taken_event   <= !clear && reading_fired;
      folded_before <= folded;
      select_folded <= read_select == folding;
      select_zero   <= clear || (zero[read_select] && read_select != folding);
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset || clear || reading_zero) fold_held <= '0;
    else                                 fold_held <= fold_word;
  end

  // Prescalers and zero marks, each clear on the reset input of its own
  // flip-flops
  always_ff @(posedge core_clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (reset || clear || reading_slot[i]) prescale[i] <= '0;
      else if (fired[i])                     prescale[i] <= prescale_next(prescale[i]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset || clear) zero <= '1;
    else                zero <= zero & ~folding_slot;
  end

endmodule
