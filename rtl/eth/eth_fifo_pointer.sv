// ============================================================================
// eth_fifo_pointer.sv : Gray pointer that steps toward its target
// ============================================================================

// A frame FIFO moves its committed and released pointers by whole frames.
// The copy that the other clock samples follows one step a cycle, so its
// Gray code never changes in more than one bit between two edges.
module eth_fifo_pointer #(
  parameter int BITS = 12
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [BITS-1:0] target,
  output logic [BITS-1:0] gray
);

  logic [BITS-1:0] published;
  logic [BITS-1:0] step;

  assign step = published + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      published <= '0;
      gray      <= '0;
    end else if (published != target) begin
      published <= step;
      gray      <= step ^ (step >> 1);
    end
  end

endmodule
