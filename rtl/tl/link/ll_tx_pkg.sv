// ============================================================================
// ll_tx_pkg.sv : link-layer symbols, CRCs and SECDED code
// ============================================================================

package ll_tx_pkg;

  // Symbols as {K flag, byte}
  localparam logic [8:0] SYM_STP = 9'h1FB;
  localparam logic [8:0] SYM_SDP = 9'h15C;
  localparam logic [8:0] SYM_END = 9'h1FD;
  localparam logic [8:0] SYM_EDB = 9'h1FE;
  localparam logic [8:0] SYM_PAD = 9'h1F7;

  // DLLP types
  localparam logic [7:0] DLLP_ACK      = 8'h00;
  localparam logic [7:0] DLLP_NAK      = 8'h10;
  localparam logic [7:0] DLLP_INITFC1  = 8'h40;
  localparam logic [7:0] DLLP_UPDATEFC = 8'h80;
  localparam logic [7:0] DLLP_INITFC2  = 8'hC0;

  // Header DW0 bit of EP when the first link byte is in bits 31:24
  localparam int EP_BIT = 14;

  function automatic logic [7:0] reverse8(input logic [7:0] value);
    logic [7:0] result;
    for (int i = 0; i < 8; i++) result[i] = value[7 - i];
    return result;
  endfunction

  // ==========================================================================
  // LCRC
  // ==========================================================================
  // The remainder is kept uncomplemented. Bytes go in link order, bit 0 of
  // each byte first; the first link byte is in the top byte of the word.
  function automatic logic [31:0] crc32_bytes(input logic [31:0] remainder, input logic [31:0] data,
                                              input int count);
    logic [31:0] r;
    logic [7:0]  b;
    logic        feedback;

    r = remainder;
    for (int k = 0; k < 4; k++) begin
      if (k < count) begin
        b = data[31 - 8*k -: 8];
        for (int j = 0; j < 8; j++) begin
          feedback = r[31] ^ b[j];
          r        = {r[30:0], 1'b0} ^ (feedback ? 32'h04C1_1DB7 : 32'h0);
        end
      end
    end
    return r;
  endfunction

  // With as many data bits as remainder bits the data can be folded into
  // the remainder first, which keeps the XOR trees shallow.
  function automatic logic [31:0] crc32_word(input logic [31:0] remainder, input logic [31:0] word);
    logic [31:0] r;

    r = remainder;
    for (int k = 0; k < 32; k++) r[31 - k] ^= word[31 - 8*(k/8) - 7 + (k%8)];
    for (int k = 0; k < 32; k++) r = {r[30:0], 1'b0} ^ (r[31] ? 32'h04C1_1DB7 : 32'h0);
    return r;
  endfunction

  // Field bytes, first link byte in bits 31:24
  function automatic logic [31:0] crc32_field(input logic [31:0] remainder);
    logic [31:0] result;

    result = ~remainder;
    return {reverse8(result[31:24]), reverse8(result[23:16]), reverse8(result[15:8]),
            reverse8(result[7:0])};
  endfunction

  // ==========================================================================
  // DLLP CRC
  // ==========================================================================
  // Bytes 0..3 with byte 0 in bits 31:24; returns bytes 4 and 5 as {4, 5}
  function automatic logic [15:0] dllp_crc(input logic [31:0] content);
    logic [15:0] r;
    logic [7:0]  b;
    logic        feedback;

    r = 16'hFFFF;
    for (int k = 0; k < 4; k++) begin
      b = content[31 - 8*k -: 8];
      for (int j = 0; j < 8; j++) begin
        feedback = r[15] ^ b[j];
        r        = {r[14:0], 1'b0} ^ (feedback ? 16'h100B : 16'h0);
      end
    end
    r = ~r;
    return {reverse8(r[15:8]), reverse8(r[7:0])};
  endfunction

  // ==========================================================================
  // SECDED (72,64)
  // ==========================================================================
  // Extended Hamming code. Data bits sit at the codeword positions 3..71
  // that are not powers of two, the Hamming checks at 1, 2, 4 .. 64, and
  // bit 0 of the check byte is the overall parity.
  function automatic logic [6:0] data_position(input int index);
    if (index == 0) return 7'd3;
    if (index < 4)  return 7'(index + 4);
    if (index < 11) return 7'(index + 5);
    if (index < 26) return 7'(index + 6);
    if (index < 57) return 7'(index + 7);
    return 7'(index + 8);
  endfunction

  function automatic logic [7:0] secded_check(input logic [63:0] data);
    logic [6:0] syndrome;
    logic [7:0] check;

    syndrome = '0;
    for (int i = 0; i < 64; i++) begin
      if (data[i]) syndrome ^= data_position(i);
    end
    check = {syndrome, 1'b0};
    check[0] = ^data ^ ^syndrome;
    return check;
  endfunction

  // Returns {double error, single error corrected, corrected data}
  function automatic logic [65:0] secded_decode(input logic [63:0] data, input logic [7:0] check);
    logic [6:0]  syndrome;
    logic        parity;
    logic [63:0] corrected;

    syndrome  = check[7:1];
    for (int i = 0; i < 64; i++) begin
      if (data[i]) syndrome ^= data_position(i);
    end
    parity    = ^data ^ ^check;
    corrected = data;
    for (int i = 0; i < 64; i++) begin
      if (parity && syndrome == data_position(i)) corrected[i] = ~data[i];
    end

    // Every syndrome up to 71 names a data or check bit, and a check bit in
    // error leaves the data alone. A syndrome outside the codeword or
    // without a parity error is uncorrectable.
    if (!parity && syndrome == '0) return {2'b00, data};
    if (parity && syndrome <= 7'd71) return {2'b01, corrected};
    return {2'b10, data};
  endfunction

endpackage
