// ============================================================================
// rx_ram.sv : simple dual-port block RAM, registered read
// ============================================================================

module rx_ram #(
  parameter int WIDTH      = 72,
  parameter int ADDR_WIDTH = 10
) (
  input  logic                  clk,

  input  logic                  write_enable,
  input  logic [ADDR_WIDTH-1:0] write_address,
  input  logic [WIDTH-1:0]      write_data,

  input  logic                  read_enable,
  input  logic [ADDR_WIDTH-1:0] read_address,
  output logic [WIDTH-1:0]      read_data
);

  // A word is never read in the cycle it is written, because writes land
  // above the committed write pointer and reads stay below it. Telling
  // synthesis so keeps it from adding a bypass around every block.
  (* no_rw_check *) logic [WIDTH-1:0] memory [2**ADDR_WIDTH];

  always_ff @(posedge clk) begin
    if (write_enable) memory[write_address] <= write_data;
  end

  always_ff @(posedge clk) begin
    if (read_enable) read_data <= memory[read_address];
  end

endmodule
