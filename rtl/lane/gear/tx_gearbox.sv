// ============================================================================
// tx_gearbox.sv : 10-to-4 transmit gearbox for three lanes
// ============================================================================

module tx_gearbox #(
  parameter int PRIME_LEVEL = 6
) (
  input  logic        gear_clk,
  input  logic        gear_rst_n,

  input  logic [29:0] column,
  input  logic [3:0]  column_level,
  input  logic        column_empty,
  output logic        column_take,

  output logic [11:0] lane_word
);

  localparam logic [9:0] COM_NEGATIVE = 10'h17C;
  localparam logic [9:0] COM_POSITIVE = 10'h283;

  // Phase of the 5-cycle pattern
  // Two columns make 20 bits on each lane, which is five 4-bit words sent in
  // phases 0 to 4. The phase is a one-hot ring.
  logic [4:0] phase;
  logic       last_phase;

  always_ff @(posedge gear_clk or negedge gear_rst_n) begin
    if (!gear_rst_n) phase <= 5'b00001;
    else             phase <= {phase[3:0], phase[4]};
  end

  assign last_phase = phase[4];

  // Priming
  // Columns are taken in pairs, the first in phase 3 and the second in
  // phase 4, and a pair is started only with both in the FIFO as seen by
  // this side. The level seen here can only lag the true level, so the
  // second column is always there. Until the FIFO first reaches PRIME_LEVEL,
  // and after any shortfall, a pair of COM with negative then positive
  // disparity is sent instead, so the first column follows a negative
  // running disparity. Both takes are decided a cycle ahead, from the level
  // in phase 2, so that the FIFO read enable comes almost straight from
  // flops. A take is dropped if the FIFO has been emptied by a reset since,
  // and a pair that has lost a column is sent as COM.
  logic primed;
  logic take_first;
  logic take_second;
  logic whole;

  always_ff @(posedge gear_clk or negedge gear_rst_n) begin
    if (!gear_rst_n) begin
      primed      <= 1'b0;
      take_first  <= 1'b0;
      take_second <= 1'b0;
    end else begin
      take_first  <= phase[2] && (primed ? column_level >= 4'd2
                                          : column_level >= 4'(PRIME_LEVEL));
      take_second <= take_first && !column_empty;
      if (phase[3]) primed <= take_first && !column_empty;
    end
  end

  assign column_take = (take_first || take_second) && !column_empty;
  assign whole       = primed && !column_empty;

  // Column pair
  // The first column is held from phase 3 and the second is taken in phase
  // 4. A pair that is not whole is replaced by COM in phase 4 through the
  // flip-flops' set/reset input, which needs no multiplexer in front.
  logic [29:0] first;
  logic [29:0] second;
  logic        send_com;

  assign send_com = last_phase && !whole;

  always_ff @(posedge gear_clk) begin
    if (send_com)        first <= {3{COM_NEGATIVE}};
    else if (take_first) first <= column;
  end

  always_ff @(posedge gear_clk) begin
    if (send_com)        second <= {3{COM_POSITIVE}};
    else if (last_phase) second <= column;
  end

  // Lane words
  // Word k of a lane is bits 4k to 4k + 3 of its 20 bits. The one-hot word
  // select is zero from reset until the first pair is loaded, so the lanes
  // send zero until then.
  logic [4:0] word_select;

  always_ff @(posedge gear_clk or negedge gear_rst_n) begin
    if (!gear_rst_n) word_select <= '0;
    else             word_select <= {word_select[3:0], last_phase};
  end

  for (genvar lane = 0; lane < 3; lane++) begin : g_lane
    logic [19:0] bits;

    assign bits = {second[10*lane +: 10], first[10*lane +: 10]};

    // Bit 0 of each lane word is sent first
    for (genvar position = 0; position < 4; position++) begin : g_bit
      assign lane_word[4*lane + position] = |(word_select & {bits[16 + position], bits[12 + position],
                                                             bits[8 + position], bits[4 + position],
                                                             bits[position]});
    end
  end

endmodule
