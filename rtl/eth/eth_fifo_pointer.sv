// ============================================================================
// eth_fifo_pointer.sv : Gray pointer that steps toward its target
// ============================================================================

// A frame FIFO moves its committed and released pointers by whole frames.
// The copy that the other clock samples follows one step every other cycle,
// so its Gray code never changes in more than one bit between two edges.
// The comparison with the target is registered, and the idle cycle after
// each step keeps it from stepping past the target.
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
  logic            behind;
  logic            stepped;

  assign step = published + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      published <= '0;
      gray      <= '0;
      behind    <= 1'b0;
      stepped   <= 1'b0;
    end else begin
      behind  <= published != target;
      stepped <= behind && !stepped;
      if (behind && !stepped) begin
        published <= step;
        gray      <= step ^ (step >> 1);
      end
    end
  end

endmodule
