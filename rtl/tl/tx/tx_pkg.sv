// ============================================================================
// tx_pkg.sv : transmit assembler types, ECC and CRC functions
// ============================================================================

package tx_pkg;

  // ==========================================================================
  // Transfer kinds
  // ==========================================================================
  localparam logic [1:0] KIND_POSTED     = 2'b00;
  localparam logic [1:0] KIND_NONPOSTED  = 2'b01;
  localparam logic [1:0] KIND_COMPLETION = 2'b10;

  localparam int QUEUE_POSTED     = 0;
  localparam int QUEUE_NONPOSTED  = 1;
  localparam int QUEUE_COMPLETION = 2;

  // Least VC1 posted header and data credits that a card may advertise,
  // unless infinite: the 22 trigger TLPs sent in one VC1 round trip and
  // the one granted
  localparam int VC1_CREDITS_MIN = 23;

  // ==========================================================================
  // Crossbar descriptor, bit for bit as on xb_desc
  // ==========================================================================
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
  } xb_desc_t;

  // ==========================================================================
  // Descriptor store entry, the descriptor without channel and kind
  // ==========================================================================
  typedef struct packed {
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
  } entry_t;

  // ==========================================================================
  // Stored descriptor, 112 bits in two 56-bit halves
  // ==========================================================================
  // A completion uses only the low seven address bits, so its completer,
  // status and byte count take the place of the upper address word. A field
  // that does not apply to a form is zero on the crossbar port, so the two
  // merge in an OR.
  typedef struct packed {
    logic [31:0] upper;
    logic [31:0] address;
    logic [15:0] requester;
    logic [7:0]  tag;
    logic [9:0]  length;
    logic [3:0]  first_be;
    logic [3:0]  last_be;
    logic        message;
    logic        with_data;
    logic        poisoned;
    logic [2:0]  source;
  } stored_t;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic stored_t pack_entry(xb_desc_t desc);
    stored_t stored;
    stored.upper     = desc.address[63:32] | {desc.completer, desc.status, desc.byte_count, 1'b0};
    stored.address   = desc.address[31:0];
    stored.requester = desc.requester;
    stored.tag       = desc.tag;
    stored.length    = desc.length;
    stored.first_be  = desc.first_be;
    stored.last_be   = desc.last_be;
    stored.message   = desc.message;
    stored.with_data = desc.with_data;
    stored.poisoned  = desc.poisoned;
    stored.source    = desc.source;
    return stored;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Every kind reads only its own fields, so the overlaid ones need no select
  function automatic entry_t unpack_entry(stored_t stored);
    entry_t entry;
    entry.message    = stored.message;
    entry.with_data  = stored.with_data;
    entry.poisoned   = stored.poisoned;
    entry.length     = stored.length;
    entry.first_be   = stored.first_be;
    entry.last_be    = stored.last_be;
    entry.requester  = stored.requester;
    entry.tag        = stored.tag;
    entry.address    = {stored.upper, stored.address};
    entry.completer  = stored.upper[31:16];
    entry.status     = stored.upper[15:13];
    entry.byte_count = stored.upper[12:1];
    entry.source     = stored.source;
    return entry;
  endfunction

  // ==========================================================================
  // One granted piece, as handed from a queue head to an output engine
  // ==========================================================================
  // Only the fields that a splitter changes, and the payload position. A
  // write piece gives its byte offset from the start of the write, and a
  // completion piece its Lower Address. Ring positions carry one wrap bit
  // above the ring index.
  typedef struct packed {
    logic [1:0]  kind;
    logic [6:0]  length;
    logic [3:0]  first_be;
    logic [3:0]  last_be;
    logic [11:0] offset;
    logic [6:0]  lower;
    logic [11:0] byte_count;
    logic [10:0] payload_dw;
    logic [6:0]  payload_dws;
    logic        release_ring;
    logic [10:0] release_word;
  } piece_t;

  // Header fields of a granted TLP
  typedef struct packed {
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
  } header_t;

  // ==========================================================================
  // SECDED (72,64), odd-weight columns
  // ==========================================================================
  // Data bit i has the check column ECC_COLUMNS[i]: the 56 columns of weight
  // three first, then the first 8 of weight five.
  function automatic logic [63:0][7:0] ecc_columns();
    logic [63:0][7:0] columns;
    int               found;
    found   = 0;
    columns = '0;
    for (int weight = 3; weight <= 5; weight += 2) begin
      for (int value = 0; value < 256; value++) begin
        if ($countones(value) == weight && found < 64) begin
          columns[found] = 8'(value);
          found++;
        end
      end
    end
    return columns;
  endfunction

  localparam logic [63:0][7:0] ECC_COLUMNS = ecc_columns();

  function automatic logic [7:0][63:0] ecc_rows();
    logic [7:0][63:0] rows;
    for (int row = 0; row < 8; row++)
      for (int bit_index = 0; bit_index < 64; bit_index++)
        rows[row][bit_index] = ECC_COLUMNS[bit_index][row];
    return rows;
  endfunction

  localparam logic [7:0][63:0] ECC_ROWS = ecc_rows();

  function automatic logic [7:0] ecc_check(logic [63:0] data);
    logic [7:0] check;
    for (int row = 0; row < 8; row++) check[row] = ^(data & ECC_ROWS[row]);
    return check;
  endfunction

  // Data bits to flip for a syndrome. Each syndrome nibble is decoded once,
  // and a column match is then one AND, far smaller than 64 full compares.
  function automatic logic [63:0] ecc_flips(logic [7:0] syndrome);
    logic [15:0] high_hot;
    logic [15:0] low_hot;
    logic [63:0] flips;
    for (int n = 0; n < 16; n++) begin
      high_hot[n] = syndrome[7:4] == 4'(n);
      low_hot[n]  = syndrome[3:0] == 4'(n);
    end
    for (int i = 0; i < 64; i++) flips[i] = high_hot[ECC_COLUMNS[i][7:4]] && low_hot[ECC_COLUMNS[i][3:0]];
    return flips;
  endfunction

  // ==========================================================================
  // CRC-32 of the ECRC, one TLP word per call
  // ==========================================================================
  localparam logic [31:0] CRC32_POLY = 32'h04C1_1DB7;

  // The first link byte is word[31:24], and each byte enters bit 0 first.
  function automatic logic [31:0] crc32_word(logic [31:0] crc, logic [31:0] word);
    logic [31:0] next;
    logic        feedback;
    next = crc;
    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        feedback = next[31] ^ word[24 - 8 * byte_index + bit_index];
        next     = {next[30:0], 1'b0} ^ (feedback ? CRC32_POLY : 32'h0);
      end
    end
    return next;
  endfunction

  function automatic logic [7:0] reverse_byte(logic [7:0] value);
    logic [7:0] reversed;
    for (int i = 0; i < 8; i++) reversed[i] = value[7 - i];
    return reversed;
  endfunction

  function automatic logic [31:0] crc32_field(logic [31:0] crc);
    logic [31:0] result;
    result = ~crc;
    return {reverse_byte(result[31:24]), reverse_byte(result[23:16]),
            reverse_byte(result[15:8]), reverse_byte(result[7:0])};
  endfunction

  // Type bit 0 and EP are variant and enter the ECRC as ones
  localparam logic [31:0] ECRC_VARIANT_BITS = 32'h0100_4000;

  // ==========================================================================
  // Header words of a piece
  // ==========================================================================
  // One word at a time, from the held header. Word 3 exists only in the
  // four-DW forms, a message and a request above 4 GB.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [31:0] header_word(header_t header, logic channel, logic poisoned,
                                              logic four_dw, logic [1:0] index);
    logic       completion;
    logic [4:0] tlp_type;
    logic [2:0] fmt;
    logic [31:0] word;

    completion = header.kind == KIND_COMPLETION;
    tlp_type   = completion ? 5'b01010 : header.message ? 5'b10010 : 5'b00000;
    fmt        = {1'b0, header.with_data, four_dw};

    case (index)
      2'd0: word = {fmt, tlp_type, 1'b0, channel ? 3'd7 : 3'd0, 4'b0000, 1'b1, poisoned,
                    4'b0000, header.length};
      2'd1: begin
        if (completion)          word = {header.completer, header.status, 1'b0, header.byte_count};
        else if (header.message) word = {header.requester, header.tag, 8'h7F};
        else                     word = {header.requester, header.tag, header.last_be,
                                         header.first_be};
      end
      2'd2: begin
        if (completion)   word = {header.requester, header.tag, 1'b0, header.address[6:0]};
        else if (four_dw) word = header.address[63:32];
        else              word = {header.address[31:2], 2'b00};
      end
      default: word = {header.address[31:2], header.message ? header.address[1:0] : 2'b00};
    endcase
    return word;
  endfunction

  function automatic logic header_four_dw(header_t header);
    if (header.kind == KIND_COMPLETION) return 1'b0;
    if (header.message) return 1'b1;
    return header.address[63:32] != 32'h0;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

endpackage
