// ============================================================================
// reset_pairs.sv : small designs for the reset path check
// ============================================================================

// The framer is reset by the domain reset, its consumer by the core reset
module pair_async (
  input  logic       clk,
  input  logic       core_rst_n,
  input  logic       domain_rst_n,
  input  logic [3:0] d,
  output logic [3:0] q
);

  logic [3:0] framer;

  always_ff @(posedge clk or negedge domain_rst_n) begin
    if (!domain_rst_n) framer <= '0;
    else               framer <= d;
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) q <= '0;
    else             q <= framer + 4'd1;
  end

endmodule

// The domain reset reaches the framer through a synchronizer
module pair_sync (
  input  logic       clk,
  input  logic       core_rst_n,
  input  logic       domain_rst_n,
  input  logic [3:0] d,
  output logic [3:0] q
);

  logic                                running;
  (* async_reg = "true" *) logic [1:0] chain;
  logic [3:0]                          framer;

  always_ff @(posedge clk or negedge domain_rst_n) begin
    if (!domain_rst_n) running <= 1'b0;
    else               running <= 1'b1;
  end

  always_ff @(posedge clk) begin
    chain <= {chain[0], !running};
    if (chain[1]) framer <= '0;
    else          framer <= d;
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) q <= '0;
    else             q <= framer + 4'd1;
  end

endmodule

// Producer and consumer share the domain reset, and another clock samples it
module pair_shared (
  input  logic       clk,
  input  logic       other_clk,
  input  logic       core_rst_n,
  input  logic       domain_rst_n,
  input  logic [3:0] d,
  output logic [3:0] q,
  output logic [3:0] other_q
);

  logic [3:0] framer;
  logic       both_rst_n;

  assign both_rst_n = domain_rst_n & core_rst_n;

  always_ff @(posedge clk or negedge domain_rst_n) begin
    if (!domain_rst_n) framer <= '0;
    else               framer <= d;
  end

  always_ff @(posedge clk or negedge both_rst_n) begin
    if (!both_rst_n) q <= '0;
    else             q <= framer ^ d;
  end

  always_ff @(posedge other_clk or negedge core_rst_n) begin
    if (!core_rst_n) other_q <= '0;
    else             other_q <= framer;
  end

endmodule
