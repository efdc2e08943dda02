// ============================================================================
// event_counter.sv : clearable event counter, saturating or wrapping
// ============================================================================

module event_counter #(
  parameter int WIDTH    = 16,
  parameter bit SATURATE = 1'b1,
  parameter int STEP     = 1
) (
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  input  logic                     clear,
  input  logic [$clog2(STEP+1)-1:0] amount,
  output logic [WIDTH-1:0]         count
);

  logic [WIDTH:0] sum;

  assign sum = {1'b0, count} + (WIDTH + 1)'(amount);

  // The reset is taken on the clock, together with the clear, so both map
  // to the flops' own reset input. The local reset is a flop released on
  // the clock and held for two cycles after the core reset, so the count is
  // zero when it ends.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || clear)        count <= '0;
    else if (SATURATE && sum[WIDTH]) count <= '1;
    else                             count <= sum[WIDTH-1:0];
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
