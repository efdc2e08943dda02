// ============================================================================
// rx_gearbox.sv : 4-to-10 receive gearbox with bit slip
// ============================================================================

module rx_gearbox (
  input  logic       gear_clk,
  input  logic       gear_rst_n,

  input  logic [3:0] word,
  input  logic       word_blind,
  input  logic       slip_drop,
  input  logic       slip_hold,

  output logic       group_valid,
  output logic [9:0] group,
  output logic       group_blind
);

  // Bit history
  // New words enter at the top, so bit 0 of the history is the oldest bit
  // and a code group is read out with its first wire bit in bit 0.
  logic [13:0] history;
  logic [3:0]  blind_history;

  always_ff @(posedge gear_clk or negedge gear_rst_n) begin
    if (!gear_rst_n) begin
      history       <= '0;
      blind_history <= '0;
    end else begin
      history       <= {word, history[13:4]};
      blind_history <= {word_blind, blind_history[3:1]};
    end
  end

  // Bit accounting
  // waiting counts the history bits not yet used by a group. A drop slip
  // skips the oldest of them, and a hold slip takes back the newest bit
  // already used, which is still in the history because at most 14 bits are
  // ever needed. The read position is settled one cycle before the read.
  logic [3:0] waiting;
  logic [3:0] available;
  logic       emit;
  logic [2:0] offset;

  always_comb begin
    available = waiting + 4'd4;
    if (slip_drop) available = available - 4'd1;
    if (slip_hold) available = available + 4'd1;
  end

  always_ff @(posedge gear_clk or negedge gear_rst_n) begin
    if (!gear_rst_n) begin
      waiting <= '0;
      emit    <= 1'b0;
      offset  <= '0;
    end else if (available >= 4'd10) begin
      waiting <= available - 4'd10;
      emit    <= 1'b1;
      offset  <= 3'(4'd14 - available);
    end else begin
      waiting <= available;
      emit    <= 1'b0;
    end
  end

  // Group output
  // The read is split by the parity of the offset and then by its upper
  // bits, which shares the first level between output bits.
  logic [13:0] parity_aligned;
  logic [9:0]  picked;

  always_comb begin
    for (int bit_index = 0; bit_index < 14; bit_index++)
      parity_aligned[bit_index] = offset[0] && bit_index < 13 ? history[bit_index + 1]
                                                              : history[bit_index];
    for (int bit_index = 0; bit_index < 10; bit_index++)
      picked[bit_index] = offset[2] ? parity_aligned[bit_index + 4]
                        : offset[1] ? parity_aligned[bit_index + 2]
                        :             parity_aligned[bit_index];
  end

  always_ff @(posedge gear_clk or negedge gear_rst_n) begin
    if (!gear_rst_n) begin
      group_valid <= 1'b0;
      group       <= '0;
      group_blind <= 1'b0;
    end else begin
      group_valid <= emit;
      if (emit) begin
        group       <= picked;
        group_blind <= |blind_history;
      end
    end
  end

`ifndef SYNTHESIS
  // Slip requests are single pulses, one kind at a time
  /* verilator lint_off SYNCASYNCNET */
  always @(posedge gear_clk) begin
    if (gear_rst_n) begin
      assert (!(slip_drop && slip_hold))
        else $error("rx_gearbox: drop and hold slip in the same cycle");
    end
  end
  /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
