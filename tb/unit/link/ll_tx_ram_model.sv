// ============================================================================
// ll_tx_ram_model.sv : replay RAM with injected bit errors
// ============================================================================

// Stands in for ll_tx_ram in the ECC run. It behaves as the RTL memory and
// applies the flips queued in ll_tx_ram_faults to its stored words.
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

  // Named as in the RTL, so the testbench finds the entry table
  if (1) begin : g_block
    logic [WIDTH-1:0] memory [2**ADDR_BITS];
    int               applied = 0;

    always @(posedge core_clk) begin
      if (write_enable) memory[write_address] <= write_data;
      if (read_enable) read_data <= memory[read_address];
      if (WIDTH == 72 && !DISTRIBUTED && applied < ll_tx_ram_faults::requests) begin
        memory[ll_tx_ram_faults::address[applied]] <=
          memory[ll_tx_ram_faults::address[applied]] ^ WIDTH'(ll_tx_ram_faults::mask[applied]);
        applied <= applied + 1;
      end
    end
  end

endmodule
