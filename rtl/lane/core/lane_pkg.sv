// ============================================================================
// lane_pkg.sv : link symbols, code tables, PRBS-15 and DLLP CRC
// ============================================================================

package lane_pkg;

  // Control symbols
  localparam logic [7:0] K_COM = 8'hBC;  // K28.5
  localparam logic [7:0] K_ALN = 8'h1C;  // K28.0
  localparam logic [7:0] K_ALX = 8'h9C;  // K28.4
  localparam logic [7:0] K_SDP = 8'h5C;  // K28.2
  localparam logic [7:0] K_END = 8'hFD;  // K29.7
  localparam logic [7:0] K_PAD = 8'hF7;  // K23.7
  localparam logic [7:0] K_STP = 8'hFB;  // K27.7
  localparam logic [7:0] K_EDB = 8'hFE;  // K30.7

  // Data symbols
  localparam logic [7:0] TS1_ID = 8'h4A;  // D10.2
  localparam logic [7:0] TS2_ID = 8'h45;  // D5.2

  // Ordered set lengths in columns
  localparam int TS_COLUMNS       = 8;
  localparam int AOS_COLUMNS      = 24;
  localparam int EXT_AOS_COLUMNS  = 95;
  localparam int DLLP_COLUMNS     = 3;

  localparam logic [7:0] AOS_REQUEST_TYPE = 8'h30;

  // Training states as reported
  localparam logic [3:0] STATE_DETECT   = 4'd0;
  localparam logic [3:0] STATE_POLLING  = 4'd1;
  localparam logic [3:0] STATE_CONFIG   = 4'd2;
  localparam logic [3:0] STATE_L0       = 4'd3;
  localparam logic [3:0] STATE_RECOVERY = 4'd4;

  // Receive pair controller modes
  localparam logic [1:0] GEAR_HOLD   = 2'd0;
  localparam logic [1:0] GEAR_DETECT = 2'd1;
  localparam logic [1:0] GEAR_SCAN   = 2'd2;
  localparam logic [1:0] GEAR_TRACK  = 2'd3;

  // Transmit content requested by training
  typedef enum logic [1:0] {
    TX_COM  = 2'd0,
    TX_TS   = 2'd1,
    TX_DATA = 2'd2
  } tx_mode_t;

  // Symbol before encoding
  typedef struct packed {
    logic       k;
    logic [7:0] data;
  } symbol_t;

  // Symbol after decoding
  typedef struct packed {
    logic       blind;
    logic       error;
    logic       k;
    logic [7:0] data;
  } rx_symbol_t;

  function automatic logic is_com(input rx_symbol_t symbol);
    return symbol.blind || (!symbol.error && symbol.k && symbol.data == K_COM);
  endfunction

  function automatic logic is_k(input rx_symbol_t symbol, input logic [7:0] code);
    return !symbol.blind && !symbol.error && symbol.k && symbol.data == code;
  endfunction

  function automatic logic is_d(input rx_symbol_t symbol, input logic [7:0] value);
    return !symbol.blind && !symbol.error && !symbol.k && symbol.data == value;
  endfunction

  // ==========================================================================
  // 8b/10b sub-block tables
  // ==========================================================================
  // Codes are written in the order of the standard's tables (a first for
  // abcdei, f first for fghj) for the negative running disparity. The
  // positive form is the complement whenever the negative form is unbalanced,
  // and for D.07 and D.x.3.

  function automatic logic [5:0] six_minus(input logic [4:0] x);
    case (x)
      5'd0:  return 6'b100111;
      5'd1:  return 6'b011101;
      5'd2:  return 6'b101101;
      5'd3:  return 6'b110001;
      5'd4:  return 6'b110101;
      5'd5:  return 6'b101001;
      5'd6:  return 6'b011001;
      5'd7:  return 6'b111000;
      5'd8:  return 6'b111001;
      5'd9:  return 6'b100101;
      5'd10: return 6'b010101;
      5'd11: return 6'b110100;
      5'd12: return 6'b001101;
      5'd13: return 6'b101100;
      5'd14: return 6'b011100;
      5'd15: return 6'b010111;
      5'd16: return 6'b011011;
      5'd17: return 6'b100011;
      5'd18: return 6'b010011;
      5'd19: return 6'b110010;
      5'd20: return 6'b001011;
      5'd21: return 6'b101010;
      5'd22: return 6'b011010;
      5'd23: return 6'b111010;
      5'd24: return 6'b110011;
      5'd25: return 6'b100110;
      5'd26: return 6'b010110;
      5'd27: return 6'b110110;
      5'd28: return 6'b001110;
      5'd29: return 6'b101110;
      5'd30: return 6'b011110;
      default: return 6'b101011;
    endcase
  endfunction

  localparam logic [5:0] SIX_K28_MINUS = 6'b001111;

  // D.x.y for y = 0..6, then P7 and A7
  function automatic logic [3:0] four_minus(input logic [2:0] y, input logic alternate);
    if (alternate) return 4'b0111;
    case (y)
      3'd0:    return 4'b1011;
      3'd1:    return 4'b1001;
      3'd2:    return 4'b0101;
      3'd3:    return 4'b1100;
      3'd4:    return 4'b1101;
      3'd5:    return 4'b1010;
      3'd6:    return 4'b0110;
      default: return 4'b1110;
    endcase
  endfunction

  // K28.y and Kx.7 after a negative sub-block disparity
  function automatic logic [3:0] four_k_minus(input logic [2:0] y);
    case (y)
      3'd0:    return 4'b1011;
      3'd1:    return 4'b0110;
      3'd2:    return 4'b1010;
      3'd3:    return 4'b1100;
      3'd4:    return 4'b1101;
      3'd5:    return 4'b0101;
      3'd6:    return 4'b1001;
      default: return 4'b0111;
    endcase
  endfunction

  function automatic logic [2:0] ones6(input logic [5:0] bits);
    return 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]) + 3'(bits[4]) + 3'(bits[5]);
  endfunction

  function automatic logic [2:0] ones4(input logic [3:0] bits);
    return 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]);
  endfunction

  // D.x.A7 replaces D.x.P7 where P7 would make a run of five
  function automatic logic alternate_seven(input logic [4:0] x, input logic positive);
    if (positive) return x == 5'd11 || x == 5'd13 || x == 5'd14;
    else          return x == 5'd17 || x == 5'd18 || x == 5'd20;
  endfunction

  // ==========================================================================
  // PRBS-15
  // ==========================================================================
  // Returns {next state, byte}; the first output bit lands in byte bit 0.
  function automatic logic [22:0] prbs_byte(input logic [14:0] state);
    logic [14:0] s;
    logic [7:0]  value;
    logic        bit_out;

    s = state;
    for (int i = 0; i < 8; i++) begin
      bit_out  = s[14] ^ s[13];
      s        = {s[13:0], bit_out};
      value[i] = bit_out;
    end
    return {s, value};
  endfunction

  localparam logic [14:0] PRBS_SEED = 15'h7FFF;

  // ==========================================================================
  // DLLP CRC
  // ==========================================================================
  // Bytes 0..3 in content[31:0] with byte 0 in bits 7:0. Returns {byte 4,
  // byte 5} of the DLLP.
  function automatic logic [15:0] dllp_crc(input logic [31:0] content);
    logic [15:0] remainder;
    logic [15:0] field;
    logic        feedback;

    remainder = 16'hFFFF;
    for (int i = 0; i < 32; i++) begin
      feedback  = remainder[15] ^ content[i];
      remainder = {remainder[14:0], 1'b0} ^ (feedback ? 16'h100B : 16'h0000);
    end
    remainder = ~remainder;
    for (int k = 0; k < 2; k++) begin
      for (int j = 0; j < 8; j++) field[8*k + 7 - j] = remainder[8*k + j];
    end
    return field;
  endfunction

  // CRC of every AOS request, indexed by its pair mask
  function automatic logic [15:0][15:0] request_crc_table();
    logic [15:0][15:0] crcs;
    for (int mask = 0; mask < 16; mask++)
      crcs[mask] = dllp_crc({16'h0000, 4'h0, 4'(mask), AOS_REQUEST_TYPE});
    return crcs;
  endfunction

  localparam logic [15:0][15:0] REQUEST_CRC = request_crc_table();

endpackage
