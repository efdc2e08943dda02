// ============================================================================
// prbs_check.sv : self-synchronizing PRBS-15 lane checker
// ============================================================================

module prbs_check
  import lane_pkg::*;
(
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       restart,
  input  logic       valid,
  input  rx_symbol_t symbol,
  output logic       checked,
  output logic       error
);

  logic [14:0] state;
  logic [1:0]  loaded;
  logic [2:0]  misses;
  logic [22:0] step;
  logic [7:0]  expected;
  logic        mismatch;
  logic [7:0]  received;

  assign step     = prbs_byte(state);
  assign expected = step[7:0];
  assign mismatch = symbol.k || symbol.error || symbol.blind || symbol.data != expected;

  // Bit 0 of a byte is the oldest of its eight bits
  always_comb begin
    for (int i = 0; i < 8; i++) received[i] = symbol.data[7 - i];
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state   <= '0;
      loaded  <= '0;
      misses  <= '0;
      checked <= 1'b0;
      error   <= 1'b0;
    end else begin
      checked <= 1'b0;
      error   <= 1'b0;
      if (restart) begin
        loaded <= '0;
        misses <= '0;
      end else if (valid) begin
        if (loaded != 2'd2) begin
          state  <= {state[6:0], received};
          loaded <= (symbol.k || symbol.error) ? 2'd0 : loaded + 1'b1;
        end else begin
          state   <= step[22:8];
          checked <= 1'b1;
          error   <= mismatch;
          if (!mismatch) begin
            misses <= '0;
          end else if (misses == 3'd7) begin
            misses <= '0;
            loaded <= '0;
          end else begin
            misses <= misses + 1'b1;
          end
        end
      end
    end
  end

endmodule
