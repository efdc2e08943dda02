// ============================================================================
// tl_event_counters.sv : transaction block event counters in one RAM
// ============================================================================

module tl_event_counters (
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              counters_clear,

  // Prescalers 0 to 5 belong to slots 2 to 7, 6 to slot 1 low, 7 to slot 1
  // high and 8 to slot 0 high
  input  logic [8:0]        events,

  // Register read port
  input  logic              access_start,
  input  logic              count_read,
  input  logic [2:0]        count_slot,
  output logic [31:0]       counter_value
);

  // The transmit events, the refused pushes and the sink transfers are
  // counted in one block RAM of eight slots, each laid out as the register
  // that reads it. Slot 0 holds SOURCE_STATUS[31:16], slot 1 SINK_TRANSFERS
  // and slots 2 to 7 the registers at 28h to 3Ch. Each event gathers in a
  // prescaler, and two 16-bit adders fold the prescalers of one slot into
  // the RAM each cycle, in turn. A fold reads its slot, registers the RAM
  // output and writes the sum two cycles after the read, because the RAM's
  // clock to output leaves no time for the adders in the same cycle.
  //
  // A register access takes the read port in its first cycle. The fold due
  // to write then waits a cycle, so that no slot is read and written at
  // once, and the fold read a cycle earlier is dropped and read again. With
  // accesses five cycles apart a slot is folded at least every 14 cycles,
  // so four bits hold a prescaler. A half that overflows sets its sticky bit
  // (32 low, 33 high) and reads all ones from then on. A cleared slot reads
  // zero until its next fold, and the read port reads zero after an access
  // that reads no counter.
  localparam int EVENTS = 9;

  logic [EVENTS-1:0][3:0]  prescale;
  logic [EVENTS-1:0]       emptied;
  logic [7:0]              zero;
  logic [2:0]              turn;
  logic [2:0]              read_slot;
  logic [2:0]              read_taken;
  logic                    read_valid;
  logic [2:0]              fold_slot;
  logic                    fold_valid;
  logic                    fold_write;
  logic                    fold_load;
  logic                    read_blank;
  logic [33:0]             tally_value;
  logic [33:0]             fold_base;
  logic [3:0]              low_pick;
  logic [3:0]              high_pick;
  logic [3:0]              low_add;
  logic [3:0]              high_add;
  logic                    low_saturates;
  logic                    high_saturates;
  logic [16:0]             low_sum;
  logic [16:0]             high_sum;
  logic [33:0]             fold_value;

  (* ram_style = "block", no_rw_check *) logic [33:0] tally [8];

  assign read_slot  = access_start ? count_slot : turn;
  assign read_blank = zero[read_slot] || (access_start && !count_read);
  assign fold_write = fold_valid && !access_start && !counters_clear;
  assign fold_load  = !fold_valid || fold_write;

  // The prescalers of a fold are taken when its RAM word is registered, so
  // that the adders start from registers
  always_comb begin
    low_pick  = '0;
    high_pick = '0;
    unique case (read_taken)
      3'd0:    high_pick = prescale[8];
      3'd1:    {high_pick, low_pick} = {prescale[7], prescale[6]};
      default: low_pick = prescale[read_taken - 3'd2];
    endcase
  end

  assign low_sum    = {1'b0, fold_base[15:0]} + 17'(low_add);
  assign high_sum   = {1'b0, fold_base[31:16]} + 17'(high_add);
  assign fold_value = {fold_base[33] || (high_sum[16] && high_saturates),
                       fold_base[32] || (low_sum[16] && low_saturates),
                       high_sum[15:0], low_sum[15:0]};
  assign counter_value = {tally_value[31:16] | {16{tally_value[33]}}, tally_value[15:0] | {16{tally_value[32]}}};

  always_ff @(posedge core_clk) begin
    if (fold_write) tally[fold_slot] <= fold_value;
    if (read_blank) tally_value <= '0;
    else            tally_value <= tally[read_slot];
  end

  // The sink transfers wrap
  always_ff @(posedge core_clk) begin
    if (fold_load) begin
      fold_base      <= tally_value;
      low_add        <= low_pick;
      high_add       <= high_pick;
      low_saturates  <= read_taken != 3'd1;
      high_saturates <= read_taken == 3'd0;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      turn       <= '0;
      read_taken <= '0;
      read_valid <= 1'b0;
      fold_slot  <= '0;
      fold_valid <= 1'b0;
    end else if (counters_clear) begin
      read_valid <= 1'b0;
      fold_valid <= 1'b0;
    end else begin
      if (fold_load) begin
        fold_slot  <= read_taken;
        fold_valid <= read_valid;
      end else if (read_valid) begin
        turn <= read_taken;
      end

      read_valid <= !access_start;
      if (!access_start) begin
        read_taken <= turn;
        turn       <= turn + 1'b1;
      end
    end
  end

  // Prescalers
  // The increment is written out bit by bit, because a four-bit sum would
  // take two carry cells and a LUT per bit besides.
  function automatic logic [3:0] bump(input logic [3:0] value, input logic fire);
    logic carry;
    carry = fire;
    for (int b = 0; b < 4; b++) begin
      bump[b] = value[b] ^ carry;
      carry   = carry && value[b];
    end
  endfunction

  for (genvar e = 0; e < EVENTS; e++) begin : g_prescale
    localparam logic [2:0] SLOT = e < 6 ? 3'(e + 2) : e < 8 ? 3'd1 : 3'd0;

    assign emptied[e] = fold_load && read_valid && read_taken == SLOT;

    always_ff @(posedge core_clk) begin
      if (counters_clear)  prescale[e] <= '0;
      else if (emptied[e]) prescale[e] <= 4'(events[e]);
      else                 prescale[e] <= bump(prescale[e], events[e]);
    end
  end

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < 8; i++) begin
      if (counters_clear)                        zero[i] <= 1'b1;
      else if (fold_write && fold_slot == 3'(i)) zero[i] <= 1'b0;
    end
  end

endmodule
