// ============================================================================
// sync_bit.sv : multi-flop single-bit synchronizer
// ============================================================================

module sync_bit #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  // Yosys and nextpnr-ecp5 ignore async_reg, and neither keeps logic out of
  // the chain by attribute. The chain has no logic between its flops, so
  // none is added. keep stops Yosys from merging chains with the same input,
  // which would leave one chain driving several links across the die.
  (* async_reg = "true" *) logic [STAGES-1:0] chain;

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) chain <= '0;
    else        chain <= {chain[STAGES-2:0], d};
  end

  assign q = chain[STAGES-1];

endmodule
