// ============================================================================
// ll_rx_crc_pkg.sv : LCRC, ECRC and DLLP CRC update functions
// ============================================================================

package ll_rx_crc_pkg;

  localparam logic [31:0] CRC32_POLY    = 32'h04C1_1DB7;
  localparam logic [15:0] CRC16_POLY    = 16'h100B;
  localparam logic [31:0] CRC32_SEED    = 32'hFFFF_FFFF;
  localparam logic [15:0] CRC16_SEED    = 16'hFFFF;

  // Two zero bytes take this value to CRC32_SEED, so a word update from it
  // equals a two-byte update from the seed
  localparam logic [31:0] CRC32_SEQUENCE_SEED = 32'h09B9_3859;

  // Register value after the data and its own CRC field have been shifted in
  localparam logic [31:0] CRC32_RESIDUE = 32'hC704_DD7B;
  localparam logic [15:0] CRC16_RESIDUE = 16'hF6AA;

  // Bytes enter first byte first, bit 0 of each byte first
  function automatic logic [31:0] crc32_bytes(input logic [31:0] crc, input logic [31:0] data,
                                              input int count);
    logic [31:0] state;
    logic        feedback;
    state = crc;
    for (int k = 0; k < count; k++) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        feedback = state[31] ^ data[8 * (count - 1 - k) + bit_index];
        state    = {state[30:0], 1'b0} ^ (feedback ? CRC32_POLY : 32'h0);
      end
    end
    return state;
  endfunction

  function automatic logic [31:0] crc32_word(input logic [31:0] crc, input logic [31:0] word);
    return crc32_bytes(crc, word, 4);
  endfunction

  // A word update equals the update from the state XOR the word, with the
  // bits of each byte reversed, and zero data. One XOR per state bit over a
  // constant mask maps to four LUT levels, where the bit-serial form maps to
  // seven or more.
  function automatic logic [31:0][31:0] crc32_masks();
    logic [31:0][31:0] masks;
    logic [31:0]       column;
    for (int j = 0; j < 32; j++) begin
      column = crc32_word(32'(1) << j, 32'h0);
      for (int i = 0; i < 32; i++) masks[i][j] = column[i];
    end
    return masks;
  endfunction

  localparam logic [31:0][31:0] CRC32_MASK = crc32_masks();

  function automatic logic [31:0] crc32_step(input logic [31:0] crc, input logic [31:0] word);
    logic [31:0] state;
    logic [31:0] next;
    for (int j = 0; j < 32; j++) state[j] = crc[j] ^ word[8 * (j / 8) + 7 - j % 8];
    for (int i = 0; i < 32; i++) next[i] = ^(state & CRC32_MASK[i]);
    return next;
  endfunction

  // Six DLLP bytes, byte 0 in bits 47:40
  function automatic logic [15:0] crc16_dllp(input logic [47:0] data);
    logic [15:0] state;
    logic        feedback;
    state = CRC16_SEED;
    for (int k = 0; k < 6; k++) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        feedback = state[15] ^ data[8 * (5 - k) + bit_index];
        state    = {state[14:0], 1'b0} ^ (feedback ? CRC16_POLY : 16'h0);
      end
    end
    return state;
  endfunction

endpackage
