// ============================================================================
// tx_payload_ram.sv : 72-bit payload buffer in block RAM
// ============================================================================

module tx_payload_ram #(
  parameter int WORDS_LOG2 = 10
) (
  input  logic                  core_clk,

  input  logic                  write_enable,
  input  logic [WORDS_LOG2-1:0] write_word,
  input  logic [71:0]           write_data,

  input  logic                  read_enable,
  input  logic [WORDS_LOG2-1:0] read_word,
  output logic [71:0]           read_data
);

  // Reads and writes never meet on one word, so no collision logic is kept.
  // The VC1 buffer is small enough for LUT RAM, which would cost far more.
  (* ram_style = "block", no_rw_check *)
  logic [71:0] memory [2**WORDS_LOG2];
  logic [71:0] read_raw;
  logic        read_taken;

  always_ff @(posedge core_clk) begin
    if (write_enable) memory[write_word] <= write_data;
  end

  // Registered read, then the output register. The output is zero in every
  // cycle that does not follow a read, so that the outputs of the buffers
  // can be merged in an OR.
  always_ff @(posedge core_clk) begin
    if (read_enable) read_raw <= memory[read_word];
    read_taken <= read_enable;
    read_data  <= read_taken ? read_raw : '0;
  end

endmodule
