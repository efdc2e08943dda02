// ============================================================================
// ll_tx_ram.sv : replay buffer storage, one write and one read port
// ============================================================================

module ll_tx_ram #(
  parameter int WIDTH       = 72,
  parameter int ADDR_BITS   = 10,
  parameter bit DISTRIBUTED = 1'b0
) (
  input  logic                 core_clk,
  input  logic                 write_enable,
  input  logic [ADDR_BITS-1:0] write_address,
  input  logic [WIDTH-1:0]     write_data,
  input  logic                 read_enable,
  input  logic [ADDR_BITS-1:0] read_address,
  output logic [WIDTH-1:0]     read_data
);

  // LUT RAM only where a parameter asks for it
  generate
    if (DISTRIBUTED) begin : g_lut
      // The address is registered and the read is asynchronous, so the LUT
      // RAM's output multiplexer gets a cycle of its own. The two never meet
      // on one word, because a stored TLP is not rewritten while it is read.
      (* ram_style = "distributed" *) logic [WIDTH-1:0] memory [2**ADDR_BITS];
      logic [ADDR_BITS-1:0] address;

      always_ff @(posedge core_clk) begin
        if (write_enable) memory[write_address] <= write_data;
        if (read_enable) address <= read_address;
      end

      assign read_data = memory[address];
    end else begin : g_block
      // No collision logic is kept, because a read that counts never meets
      // a write on its word
      (* ram_style = "block", no_rw_check *) logic [WIDTH-1:0] memory [2**ADDR_BITS];

      always_ff @(posedge core_clk) begin
        if (write_enable) memory[write_address] <= write_data;
        if (read_enable) read_data <= memory[read_address];
      end
    end
  endgenerate

endmodule
