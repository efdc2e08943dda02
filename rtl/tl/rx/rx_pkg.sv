// ============================================================================
// rx_pkg.sv : receive path types, SECDED and header decode
// ============================================================================

package rx_pkg;

  localparam logic [1:0] KIND_P   = 2'd0;
  localparam logic [1:0] KIND_NP  = 2'd1;
  localparam logic [1:0] KIND_CPL = 2'd2;

  localparam logic [2:0] STATUS_UR      = 3'b001;
  localparam logic [2:0] SOURCE_CROSSBAR = 3'd7;

  // Crossbar descriptor, most significant field first
  typedef struct packed {
    logic        vc;
    logic [1:0]  kind;
    logic        message;
    logic        with_data;
    logic        poisoned;
    logic [9:0]  length;
    logic [3:0]  first_be;
    logic [3:0]  last_be;
    logic [15:0] requester;
    logic [7:0]  tag;
    logic [63:0] address;
    logic [15:0] completer;
    logic [2:0]  status;
    logic [11:0] byte_count;
    logic [2:0]  source;
  } descriptor_t;

  // --------------------------------------------------------------------------
  // SECDED (72,64)
  // --------------------------------------------------------------------------
  // Data bit j sits at the j-th Hamming position 1..71 that is not a power of
  // two. Check bit i covers the positions with bit i set, and bit 71 is the
  // parity of the other 71 bits.

  function automatic logic [63:0][6:0] position_table();
    logic [63:0][6:0] table_value;
    int               index;
    table_value = '0;
    index       = 0;
    for (int p = 1; p < 72; p++) begin
      if ((p & (p - 1)) != 0) begin
        table_value[index] = 7'(p);
        index++;
      end
    end
    return table_value;
  endfunction

  function automatic logic [6:0][63:0] mask_table();
    logic [63:0][6:0] positions;
    logic [6:0][63:0] masks;
    positions = position_table();
    for (int i = 0; i < 7; i++)
      for (int j = 0; j < 64; j++)
        masks[i][j] = positions[j][i];
    return masks;
  endfunction

  localparam logic [63:0][6:0] DATA_POSITION = position_table();
  localparam logic [6:0][63:0] CHECK_MASK    = mask_table();

  function automatic logic [6:0] secded_checks(input logic [63:0] data);
    logic [6:0] checks;
    for (int i = 0; i < 7; i++) checks[i] = ^(data & CHECK_MASK[i]);
    return checks;
  endfunction

  function automatic logic [71:0] secded_encode(input logic [63:0] data);
    logic [6:0] checks;
    checks = secded_checks(data);
    return {^{checks, data}, checks, data};
  endfunction

  typedef struct packed {
    logic [63:0] data;
    logic        corrected;
    logic        uncorrectable;
  } secded_result_t;

  // The syndrome and parity are split in two stages: each check bit and the
  // parity are first folded over four groups of 16 data bits ([i][g], parity
  // at i = 7), then the groups and the stored check bits are folded
  function automatic logic [7:0][3:0] secded_partial(input logic [63:0] data);
    logic [7:0][3:0] partial;
    for (int g = 0; g < 4; g++) begin
      for (int i = 0; i < 7; i++) partial[i][g] = ^(data[16 * g +: 16] & CHECK_MASK[i][16 * g +: 16]);
      partial[7][g] = ^data[16 * g +: 16];
    end
    return partial;
  endfunction

  // Syndrome in bits 6:0 and the parity error in bit 7
  function automatic logic [7:0] secded_syndrome(input logic [7:0][3:0] partial, input logic [7:0] stored);
    logic [7:0] check;
    for (int i = 0; i < 7; i++) check[i] = ^partial[i] ^ stored[i];
    check[7] = ^partial[7] ^ ^stored;
    return check;
  endfunction

  function automatic secded_result_t secded_correct(input logic [71:0] word, input logic [7:0] check);
    secded_result_t result;
    logic [6:0]     syndrome;
    logic           parity_error;
    logic           single;
    syndrome     = check[6:0];
    parity_error = check[7];
    single       = parity_error && (syndrome < 7'd72);
    result.data  = word[63:0];
    for (int j = 0; j < 64; j++)
      if (single && syndrome == DATA_POSITION[j]) result.data[j] = ~word[j];
    result.corrected     = single;
    result.uncorrectable = (syndrome != 0 && !parity_error) || (parity_error && syndrome >= 7'd72);
    return result;
  endfunction

  // Link byte order to crossbar byte order and back
  function automatic logic [31:0] byte_swap(input logic [31:0] word);
    return {word[7:0], word[15:8], word[23:16], word[31:24]};
  endfunction

  // 72-bit words holding up to 64 payload beats
  function automatic logic [5:0] beat_words(input logic [6:0] beats);
    return beats[6:1] + 6'(beats[0]);
  endfunction

  // --------------------------------------------------------------------------
  // Header fields
  // --------------------------------------------------------------------------
  // Header DWs hold the first link byte in bits 31:24.

  function automatic logic [1:0] first_offset(input logic [3:0] be);
    casez (be)
      4'b???1: return 2'd0;
      4'b??10: return 2'd1;
      4'b?100: return 2'd2;
      4'b1000: return 2'd3;
      default: return 2'd0;
    endcase
  endfunction

  function automatic logic [1:0] last_offset(input logic [3:0] be);
    casez (be)
      4'b1???: return 2'd3;
      4'b01??: return 2'd2;
      4'b001?: return 2'd1;
      default: return 2'd0;
    endcase
  endfunction

  // Bytes a memory read asks for, 4096 as 0
  function automatic logic [11:0] read_byte_count(input logic [9:0] length, input logic [3:0] first_be,
                                                  input logic [3:0] last_be);
    logic [12:0] bytes;
    if (length == 10'd1) begin
      if (first_be == 4'h0) bytes = 13'd1;
      else bytes = 13'(last_offset(first_be)) - 13'(first_offset(first_be)) + 13'd1;
    end else begin
      bytes = (length == 10'd0) ? 13'd4096 : {1'b0, length, 2'b00};
      bytes = bytes - 13'(first_offset(first_be)) - (13'd3 - 13'(last_offset(last_be)));
    end
    return bytes[11:0];
  endfunction

endpackage
