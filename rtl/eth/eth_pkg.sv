// ============================================================================
// eth_pkg.sv : Ethernet MAC constants and frame check sequence
// ============================================================================

package eth_pkg;

  // ==========================================================================
  // Frame sizes in bytes, FCS included unless named
  // ==========================================================================
  localparam int MAX_FRAME       = 1518;
  localparam int MIN_PAYLOAD_END = 60;
  localparam int MAX_TX_WORDS    = 379;

  localparam logic [47:0] PAUSE_ADDRESS = 48'h0180_C200_0001;
  localparam logic [15:0] HOST_TYPE     = 16'h88B5;
  localparam logic [15:0] CONTROL_TYPE  = 16'h8808;
  localparam logic [7:0]  TRIGGER_KIND  = 8'h01;

  // Residue of the reflected CRC-32 register after a good frame and its FCS
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB_20E3;

  // ==========================================================================
  // Receive outcomes, also the counter index plus one
  // ==========================================================================
  typedef enum logic [3:0] {
    RX_NONE       = 4'd0,
    RX_BULK       = 4'd1,
    RX_TRIGGER    = 4'd2,
    RX_PAUSE      = 4'd3,
    RX_FCS_ERROR  = 4'd4,
    RX_OTHER      = 4'd5,
    RX_RUNT       = 4'd6,
    RX_TOO_LONG   = 4'd7,
    RX_FIFO_FULL  = 4'd8,
    RX_CODE_ERROR = 4'd9
  } rx_outcome_t;

  // Counter slots of the transmit side
  localparam logic [3:0] COUNT_TX_FRAMES   = 4'd9;
  localparam logic [3:0] COUNT_TX_PAUSE    = 4'd10;
  localparam logic [3:0] COUNT_TX_TOO_LONG = 4'd11;

  // ==========================================================================
  // CRC-32, one byte, least significant bit first
  // ==========================================================================
  function automatic logic [31:0] crc32_byte(logic [31:0] crc, logic [7:0] data);
    logic [31:0] next;
    next = crc;
    for (int i = 0; i < 8; i++)
      next = (next >> 1) ^ ((next[0] ^ data[i]) ? 32'hEDB8_8320 : 32'h0);
    return next;
  endfunction

endpackage
