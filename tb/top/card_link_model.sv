// ============================================================================
// card_link_model.sv : data link layer of a slot card
// ============================================================================

class card_link_model;

  typedef logic [8:0]           symbol_t;
  typedef logic [2:0][8:0]      column_t;
  typedef logic [2:0][2:0][8:0] dllp_columns_t;

  localparam symbol_t STP = 9'h1FB;
  localparam symbol_t SDP = 9'h15C;
  localparam symbol_t END = 9'h1FD;
  localparam symbol_t EDB = 9'h1FE;
  localparam symbol_t PAD = 9'h1F7;

  localparam logic [7:0] DLLP_ACK    = 8'h00;
  localparam logic [7:0] DLLP_NAK    = 8'h10;
  localparam logic [7:0] DLLP_EXTEND = 8'h30;
  localparam logic [1:0] FC_INIT1    = 2'b01;
  localparam logic [1:0] FC_UPDATE   = 2'b10;
  localparam logic [1:0] FC_INIT2    = 2'b11;

  // Times are in ps, taken from the caller
  localparam longint US            = 1_000_000;
  localparam longint ACK_DELAY     = 400_000;
  localparam longint INITFC_REPEAT = 2 * US;

  // STP, sequence, 4-DW header, 1024 DW, ECRC, LCRC, END and PAD
  localparam int LONGEST_TLP   = 1 + 2 + 16 + 4096 + 8 + 3;
  localparam int ERROR_REPORTS = 20;

  typedef enum int {IDLE, IN_TLP, IN_DLLP} parse_e;

  // ==========================================================================
  // State
  // ==========================================================================
  int      link;
  string   name;
  int      errors;
  bit      up;

  // InitFC values of the card, 0 for infinite
  int      initfc_header [2][3];
  int      initfc_data   [2][3];

  // Credits the card advertises and the root uses, absolute since link-up
  int      limit_header    [2][3];
  int      limit_data      [2][3];
  int      consumed_header [2][3];
  int      consumed_data   [2][3];
  bit      update_pending  [2][3];

  // Flow control of the root
  bit      root_init_seen   [2][3];
  int      root_init_header [2][3];
  int      root_init_data   [2][3];
  bit      root_active;
  bit      initfc_second;
  bit      initfc_done;
  int      initfc_index;
  longint  initfc_round;

  // Receive parser
  parse_e     parse;
  symbol_t    packet [$];
  logic [7:0] body [$];
  bit         packet_bad;
  bit         packet_broken;

  // Sequence spaces
  int      expected     [2];
  int      logged       [2];
  int      last_arrival [2];
  bit      last_repeat  [2];
  bit      dropping     [2];
  bit      nak_armed    [2];
  int      nak_after    [2];
  bit      nak_pending  [2];
  bit      ack_pending  [2];
  longint  ack_due      [2];
  string   first_copy   [int];

  // Counts over the whole run
  int      link_ups;
  int      tlps         [2];
  int      repeats      [2];
  int      replays      [2];
  int      duplicates   [2];
  int      naks_sent;
  int      acks_sent;
  int      updates_sent;
  int      initfc_sent;
  int      cut_packets;
  longint  last_tlp_time;
  longint  vc1_ends [$];

  // Expected streams and the log
  string   expected_vc0 [$];
  string   expected_vc1 [$];
  int      expected_next [2];
  bit      expected_loaded;
  int      mismatches;
  int      log_file;

  function new(int link_number);
    link            = link_number;
    name            = $sformatf("card %0d", link_number);
    errors          = 0;
    link_ups        = 0;
    naks_sent       = 0;
    acks_sent       = 0;
    updates_sent    = 0;
    initfc_sent     = 0;
    cut_packets     = 0;
    last_tlp_time   = 0;
    expected_loaded = 1'b0;
    mismatches      = 0;
    log_file        = 0;
    for (int space = 0; space < 2; space++) begin
      tlps[space]          = 0;
      repeats[space]       = 0;
      replays[space]       = 0;
      duplicates[space]    = 0;
      expected_next[space] = 0;
      nak_armed[space]     = 1'b0;
      nak_after[space]     = 0;
      for (int kind = 0; kind < 3; kind++) begin
        initfc_header[space][kind] = 0;
        initfc_data[space][kind]   = 0;
      end
    end
    reset_link();
  endfunction

  function void error(string message);
    errors++;
    if (errors <= ERROR_REPORTS) $display("%t   error: %s: %s", $time, name, message);
    if (errors == ERROR_REPORTS + 1) $display("%t %s: further errors not shown", $time, name);
  endfunction

  // ==========================================================================
  // Link state
  // ==========================================================================
  function void reset_link();
    up            = 1'b0;
    parse         = IDLE;
    root_active   = 1'b0;
    initfc_second = 1'b0;
    initfc_done   = 1'b0;
    initfc_index  = 0;
    initfc_round  = 0;
    packet.delete();
    body.delete();
    first_copy.delete();
    for (int space = 0; space < 2; space++) begin
      expected[space]     = 0;
      logged[space]       = 0;
      last_arrival[space] = 4095;
      last_repeat[space]  = 1'b0;
      dropping[space]     = 1'b0;
      nak_pending[space]  = 1'b0;
      ack_pending[space]  = 1'b0;
      ack_due[space]      = 0;
      for (int kind = 0; kind < 3; kind++) begin
        limit_header[space][kind]     = initfc_header[space][kind];
        limit_data[space][kind]       = initfc_data[space][kind];
        consumed_header[space][kind]  = 0;
        consumed_data[space][kind]    = 0;
        update_pending[space][kind]   = 1'b0;
        root_init_seen[space][kind]   = 1'b0;
        root_init_header[space][kind] = 0;
        root_init_data[space][kind]   = 0;
      end
    end
  endfunction

  // L0 entered from Detect: sequence numbers and credits start again
  function void link_up(longint now);
    reset_link();
    up           = 1'b1;
    initfc_round = now;
    link_ups++;
  endfunction

  function void link_down();
    if (parse != IDLE) cut_packets++;
    reset_link();
  endfunction

  // Recovery ends a packet in flight, which the root then replays
  function void abort_packet();
    if (parse != IDLE) cut_packets++;
    parse = IDLE;
  endfunction

  // An alignment set may only start at a packet boundary
  function void alignment_set();
    if (parse != IDLE) begin
      error($sformatf("alignment set inside a %s", parse == IN_TLP ? "TLP" : "DLLP"));
      parse = IDLE;
    end
  endfunction

  // ==========================================================================
  // Commands of the test
  // ==========================================================================
  function void set_initfc(int vc, int kind, int header, int data);
    initfc_header[vc][kind] = header;
    initfc_data[vc][kind]   = data;
  endfunction

  // An infinite field stays infinite, its UpdateFC field 0
  function void credit(int vc, int kind, int header, int data);
    if (initfc_header[vc][kind] != 0) limit_header[vc][kind] += header;
    if (initfc_data[vc][kind] != 0)   limit_data[vc][kind] += data;
    update_pending[vc][kind] = 1'b1;
  endfunction

  function void arm_nak(int space, int after);
    nak_armed[space] = 1'b1;
    nak_after[space] = after;
  endfunction

  // ==========================================================================
  // CRCs
  // ==========================================================================
  // The LCRC and ECRC are the reflected CRC-32 of IEEE 802.3, sent least
  // significant byte first (Root Card Interfaces, section 1.2).
  static function logic [31:0] crc32(logic [7:0] bytes [$], int first, int count);
    logic [31:0] state;
    logic [7:0]  data;
    state = 32'hFFFF_FFFF;
    for (int i = first; i < first + count; i++) begin
      data = bytes[i];
      for (int b = 0; b < 8; b++) begin
        if (state[0] ^ data[b]) state = (state >> 1) ^ 32'hEDB8_8320;
        else                    state = state >> 1;
      end
    end
    return ~state;
  endfunction

  static function bit crc_matches(logic [31:0] crc, logic [7:0] bytes [$], int at);
    return bytes[at] == crc[7:0] && bytes[at + 1] == crc[15:8] && bytes[at + 2] == crc[23:16] &&
           bytes[at + 3] == crc[31:24];
  endfunction

  // ECRC input: Type bit 0 and EP count as ones
  static function logic [31:0] ecrc(logic [7:0] bytes [$], int first, int count);
    logic [7:0] covered [$];
    for (int i = first; i < first + count; i++) covered.push_back(bytes[i]);
    covered[0] |= 8'h01;
    covered[2] |= 8'h40;
    return crc32(covered, 0, count);
  endfunction

  // ==========================================================================
  // Text of the expected streams
  // ==========================================================================
  static function byte hex_digit(logic [3:0] value);
    return value < 10 ? 8'("0") + 8'(value) : 8'("A") + 8'(value) - 8'd10;
  endfunction

  static function string symbol_text(symbol_t symbol);
    string text;
    text = "000";
    text.putc(0, hex_digit({3'b000, symbol[8]}));
    text.putc(1, hex_digit(symbol[7:4]));
    text.putc(2, hex_digit(symbol[3:0]));
    return text;
  endfunction

  static function string kind_name(int kind);
    return kind == 0 ? "P" : kind == 1 ? "NP" : "Cpl";
  endfunction

  function string tlp_line(int space, int sequence_number);
    string line;
    line = $sformatf("%0d %0d %0d", space, sequence_number, packet.size());
    foreach (packet[i]) line = {line, " ", symbol_text(packet[i])};
    return line;
  endfunction

  static function bit is_hex(byte character);
    return (character >= "0" && character <= "9") || (character >= "A" && character <= "F") ||
           (character >= "a" && character <= "f");
  endfunction

  static function bit is_decimal(string token);
    if (token.len() == 0) return 1'b0;
    for (int i = 0; i < token.len(); i++) if (token[i] < "0" || token[i] > "9") return 1'b0;
    return 1'b1;
  endfunction

  // Lines are kept with single spaces and upper-case digits
  function bit load_expected(string path);
    int    file;
    int    number;
    string raw;
    string token;
    string tokens [$];
    string line;
    bit    ok;

    file = $fopen(path, "r");
    if (file == 0) begin
      error($sformatf("cannot open the expected stream %s", path));
      return 1'b0;
    end
    ok     = 1'b1;
    number = 0;
    while (!$feof(file)) begin
      raw = "";
      if ($fgets(raw, file) == 0) break;
      number++;
      tokens.delete();
      token = "";
      for (int i = 0; i < raw.len(); i++) begin
        if (raw[i] == " " || raw[i] == "\t" || raw[i] == "\n" || raw[i] == "\r") begin
          if (token.len() > 0) tokens.push_back(token);
          token = "";
        end else begin
          token = {token, raw.substr(i, i)};
        end
      end
      if (token.len() > 0) tokens.push_back(token);
      if (tokens.size() == 0 || tokens[0][0] == "#") continue;

      if (tokens.size() < 4 || !(tokens[0] == "0" || tokens[0] == "1") || !is_decimal(tokens[1]) ||
          !is_decimal(tokens[2]) || tokens[2].atoi() != tokens.size() - 3) begin
        error($sformatf("%s line %0d is not a TLP line", path, number));
        ok = 1'b0;
        continue;
      end
      line = {tokens[0], " ", tokens[1], " ", tokens[2]};
      for (int i = 3; i < tokens.size(); i++) begin
        if (tokens[i].len() != 3 || !is_hex(tokens[i][0]) || !is_hex(tokens[i][1]) || !is_hex(tokens[i][2])) begin
          error($sformatf("%s line %0d: symbol %0d is not three hex digits", path, number, i - 3));
          ok = 1'b0;
          break;
        end
        line = {line, " ", tokens[i].toupper()};
      end
      if (tokens[0] == "0") expected_vc0.push_back(line);
      else                  expected_vc1.push_back(line);
    end
    $fclose(file);
    expected_loaded = ok;
    return ok;
  endfunction

  function bit open_log(string path);
    log_file = $fopen(path, "w");
    if (log_file == 0) begin
      error($sformatf("cannot write the TLP log %s", path));
      return 1'b0;
    end
    $fwrite(log_file, "# TLPs received by the slot-card model of link %0d, first transmissions\n", link);
    return 1'b1;
  endfunction

  function void close_log();
    if (log_file != 0) $fclose(log_file);
    log_file = 0;
  endfunction

  function void compare_expected(int space, string line);
    string wanted;
    if (!expected_loaded) return;
    if (expected_next[space] >= (space == 0 ? expected_vc0.size() : expected_vc1.size())) begin
      mismatches++;
      error($sformatf("VC%0d TLP beyond the expected stream:\n  received %s", space, line));
      return;
    end
    wanted = space == 0 ? expected_vc0[expected_next[space]] : expected_vc1[expected_next[space]];
    expected_next[space]++;
    if (wanted != line) begin
      mismatches++;
      error($sformatf("VC%0d TLP %0d differs from the expected stream:\n  expected %s\n  received %s",
                      space, expected_next[space] - 1, wanted, line));
    end
  endfunction

  // Every expected line must have arrived
  function void finish_compare();
    int count;
    for (int space = 0; space < 2; space++) begin
      count = space == 0 ? expected_vc0.size() : expected_vc1.size();
      if (expected_loaded && expected_next[space] < count) begin
        mismatches++;
        error($sformatf("%0d of %0d expected VC%0d TLPs never arrived, the first: %s", count - expected_next[space],
                        count, space, space == 0 ? expected_vc0[expected_next[space]]
                                                 : expected_vc1[expected_next[space]]));
      end
    end
  endfunction

  // ==========================================================================
  // Status for the test
  // ==========================================================================
  function bit quiet_for(longint now, longint span);
    return now - last_tlp_time >= span;
  endfunction

  // Time of the END of VC1 TLP number count (from 0), or -1
  function longint vc1_end(int count);
    return vc1_ends.size() > count ? vc1_ends[count] : -1;
  endfunction

  function int expected_count(int space);
    return space == 0 ? expected_vc0.size() : expected_vc1.size();
  endfunction

  // ==========================================================================
  // Receive
  // ==========================================================================
  // Returns 1 for an AOS extension request from the root
  function bit receive(column_t column, logic [2:0] bad, longint now);
    bit ended;
    bit request;
    request = 1'b0;
    case (parse)
      IDLE: begin
        if (column[0] == STP || column[0] == SDP) begin
          parse         = column[0] == STP ? IN_TLP : IN_DLLP;
          packet.delete();
          packet_bad    = 1'b0;
          packet_broken = 1'b0;
          for (int lane = 0; lane < 3; lane++) packet.push_back(column[lane]);
          packet_bad = |bad;
          for (int lane = 1; lane < 3; lane++) if (column[lane][8]) packet_broken = 1'b1;
        end else if (column != {PAD, PAD, PAD} || |bad) begin
          error($sformatf("column %h %h %h outside a packet", column[0], column[1], column[2]));
        end
      end

      IN_DLLP: begin
        for (int lane = 0; lane < 3; lane++) packet.push_back(column[lane]);
        packet_bad |= |bad;
        if (packet.size() == 9) begin
          parse   = IDLE;
          request = finish_dllp();
        end
      end

      default: begin
        ended = 1'b0;
        packet_bad |= |bad;
        for (int lane = 0; lane < 3; lane++) begin
          if (ended) begin
            if (column[lane] != PAD) packet_broken = 1'b1;
          end else begin
            packet.push_back(column[lane]);
            if (column[lane] == END || column[lane] == EDB) ended = 1'b1;
            else if (column[lane][8]) packet_broken = 1'b1;
          end
        end
        if (ended) begin
          while (packet.size() % 3 != 0) packet.push_back(PAD);
          parse = IDLE;
          finish_tlp(now);
        end else if (packet.size() > LONGEST_TLP) begin
          error("TLP without END");
          parse = IDLE;
          bad_tlp(int'(packet[1][7]));
        end
      end
    endcase
    return request;
  endfunction

  function void bad_tlp(int space);
    if (!dropping[space]) begin
      schedule_nak(space);
      dropping[space] = 1'b1;
    end
  endfunction

  function void schedule_nak(int space);
    nak_pending[space] = 1'b1;
    ack_pending[space] = 1'b0;
  endfunction

  function void schedule_ack(int space, longint now);
    if (!ack_pending[space]) ack_due[space] = now + ACK_DELAY;
    ack_pending[space] = 1'b1;
  endfunction

  // ==========================================================================
  // TLPs
  // ==========================================================================
  function void finish_tlp(longint now);
    int         last;
    int         count;
    int         space;
    int         sequence_number;
    string      line;
    logic [31:0] crc;

    // Bytes from the sequence field to the LCRC
    last = packet.size() - 1;
    while (packet[last] == PAD) last--;
    body.delete();
    for (int i = 1; i < last; i++) body.push_back(packet[i][7:0]);
    count = body.size();
    space = int'(packet[1][7]);
    last_tlp_time = now;

    if (packet_bad || packet_broken) begin
      error($sformatf("TLP with %s", packet_bad ? "a code error" : "broken framing"));
      bad_tlp(space);
      return;
    end
    if (packet[last] == EDB) begin
      error("nullified TLP");
      return;
    end
    if (count < 2 + 12 + 4 + 4) begin
      error($sformatf("TLP of only %0d symbols", packet.size()));
      bad_tlp(space);
      return;
    end
    crc = crc32(body, 0, count - 4);
    if (!crc_matches(crc, body, count - 4)) begin
      error($sformatf("LCRC error in a TLP of %0d symbols", packet.size()));
      bad_tlp(space);
      return;
    end
    if (body[0][6:4] != 3'b000) error($sformatf("sequence field %h%h has bits 6:4 set", body[0], body[1]));
    root_active = 1'b1;

    sequence_number = int'({body[0][3:0], body[1]});
    line            = tlp_line(space, sequence_number);
    arrival(space, sequence_number, line, now);
    accept(space, sequence_number, now);
  endfunction

  // Logging, comparison and replays follow the first transmission of each
  // sequence number, apart from what the card accepts
  function void arrival(int space, int sequence_number, string line, longint now);
    int fresh;
    int ahead;
    int key;
    fresh = logged[space] % 4096;
    ahead = (sequence_number - fresh + 4096) % 4096;
    key   = space * 4096 + sequence_number;

    if (ahead == 0) begin
      logged[space]++;
      tlps[space]++;
      first_copy[key] = line;
      if (log_file != 0) $fwrite(log_file, "%s\n", line);
      compare_expected(space, line);
      check_tlp(space);
      if (space == 1) vc1_ends.push_back(now);
      last_repeat[space] = 1'b0;
    end else if (ahead >= 2048 && 4096 - ahead <= logged[space]) begin
      repeats[space]++;
      if (!(last_repeat[space] && sequence_number == (last_arrival[space] + 1) % 4096)) replays[space]++;
      if (first_copy[key] != line)
        error($sformatf("VC%0d sequence %0d repeated with other symbols:\n  first  %s\n  repeat %s", space,
                        sequence_number, first_copy[key], line));
      last_repeat[space] = 1'b1;
    end else begin
      error($sformatf("VC%0d sequence %0d received, the next new sequence is %0d", space, sequence_number, fresh));
      last_repeat[space] = 1'b0;
    end
    last_arrival[space] = sequence_number;
  endfunction

  function void accept(int space, int sequence_number, longint now);
    int distance;
    distance = (sequence_number - expected[space] + 4096) % 4096;
    if (distance == 0) begin
      if (nak_armed[space] && nak_after[space] == 0) begin
        nak_armed[space] = 1'b0;
        dropping[space]  = 1'b1;
        schedule_nak(space);
        $display("%t %s: VC%0d sequence %0d dropped, Nak sent", $time, name, space, sequence_number);
        return;
      end
      if (nak_armed[space]) nak_after[space]--;
      expected[space] = (expected[space] + 1) % 4096;
      dropping[space] = 1'b0;
      schedule_ack(space, now);
    end else if (distance >= 2048) begin
      duplicates[space]++;
      schedule_ack(space, now);
    end else if (!dropping[space]) begin
      bad_tlp(space);
    end
  endfunction

  // Header, length, ECRC and credits of a first transmission
  function void check_tlp(int space);
    int         count;
    logic [2:0] format;
    logic [4:0] form;
    int         header_dws;
    int         length;
    int         kind;
    int         data_credits;
    int         wanted;
    logic [31:0] crc;

    count      = body.size() - 2 - 4;
    format     = body[2][7:5];
    form       = body[2][4:0];
    header_dws = format[0] ? 4 : 3;
    length     = int'({body[4][1:0], body[5]});
    if (length == 0) length = 1024;

    case ({format, form})
      {3'b000, 5'b00000}, {3'b001, 5'b00000}: kind = 1;
      {3'b010, 5'b00000}, {3'b011, 5'b00000}, {3'b011, 5'b10010}: kind = 0;
      {3'b000, 5'b01010}, {3'b010, 5'b01010}: kind = 2;
      default: begin
        error($sformatf("VC%0d TLP with Fmt %b and Type %b", space, format, form));
        return;
      end
    endcase
    if (body[3][6:4] != (space == 1 ? 3'd7 : 3'd0))
      error($sformatf("VC%0d TLP with TC %0d", space, body[3][6:4]));
    if (!body[4][7]) error($sformatf("VC%0d TLP without TD", space));

    wanted = 4 * header_dws + (format[1] ? 4 * length : 0) + 4;
    if (count != wanted) begin
      error($sformatf("VC%0d TLP of %0d header, payload and ECRC bytes, its header gives %0d", space, count,
                      wanted));
      return;
    end
    crc = ecrc(body, 2, count - 4);
    if (!crc_matches(crc, body, 2 + count - 4)) error($sformatf("ECRC error in a VC%0d TLP", space));

    // The root may use no more than the card advertised
    data_credits = format[1] ? (length + 3) / 4 : 0;
    consumed_header[space][kind] += 1;
    consumed_data[space][kind]   += data_credits;
    if (initfc_header[space][kind] != 0 && consumed_header[space][kind] > limit_header[space][kind])
      error($sformatf("VC%0d %s TLP takes header credit %0d, %0d advertised", space, kind_name(kind),
                      consumed_header[space][kind], limit_header[space][kind]));
    if (initfc_data[space][kind] != 0 && consumed_data[space][kind] > limit_data[space][kind])
      error($sformatf("VC%0d %s TLP takes data credits to %0d, %0d advertised", space, kind_name(kind),
                      consumed_data[space][kind], limit_data[space][kind]));
  endfunction

  // ==========================================================================
  // DLLPs received
  // ==========================================================================
  function bit finish_dllp();
    logic [7:0]  bytes [6];
    logic [15:0] crc;
    logic [1:0]  group;
    int          vc;
    int          kind;
    int          header;
    int          data;

    for (int i = 0; i < 6; i++) begin
      bytes[i] = packet[1 + i][7:0];
      if (packet[1 + i][8]) packet_broken = 1'b1;
    end
    if (packet_bad || packet_broken || packet[7] != END || packet[8] != PAD) begin
      error("DLLP with a code error or broken framing");
      return 1'b0;
    end
    crc = link_code_pkg::dllp_crc({bytes[3], bytes[2], bytes[1], bytes[0]});
    if (crc != {bytes[5], bytes[4]}) begin
      error($sformatf("DLLP CRC error, type %h", bytes[0]));
      return 1'b0;
    end

    if (bytes[0] == DLLP_EXTEND) begin
      if (bytes[1][7:3] != 5'b0 || bytes[1][2:0] == 3'b0 || bytes[2] != 8'h00 || bytes[3] != 8'h00) begin
        error($sformatf("AOS extension request %h %h %h", bytes[1], bytes[2], bytes[3]));
        return 1'b0;
      end
      return 1'b1;
    end
    if (bytes[0] == DLLP_ACK || bytes[0] == DLLP_NAK) begin
      error($sformatf("%s received, the card sends no TLPs", bytes[0] == DLLP_ACK ? "Ack" : "Nak"));
      return 1'b0;
    end

    group  = bytes[0][7:6];
    vc     = int'(bytes[0][2:0]);
    kind   = int'(bytes[0][5:4]);
    header = int'({bytes[1][5:0], bytes[2][7:6]});
    data   = int'({bytes[2][3:0], bytes[3]});
    if (group == 2'b00 || bytes[0][3] || vc > 1 || kind == 3) begin
      error($sformatf("DLLP of unknown type %h", bytes[0]));
      return 1'b0;
    end
    if (bytes[1][7:6] != 2'b00 || bytes[2][5:4] != 2'b00) error($sformatf("flow control DLLP with scale bits %h %h",
                                                                          bytes[1], bytes[2]));
    if (group == FC_UPDATE) begin
      root_active = 1'b1;
      if ((root_init_seen[vc][kind] && root_init_header[vc][kind] == 0 && header != 0) ||
          (root_init_seen[vc][kind] && root_init_data[vc][kind] == 0 && data != 0))
        error($sformatf("UpdateFC VC%0d %s %0d/%0d for infinite credits", vc, kind_name(kind), header, data));
    end else if (!root_init_seen[vc][kind]) begin
      root_init_seen[vc][kind]   = 1'b1;
      root_init_header[vc][kind] = header;
      root_init_data[vc][kind]   = data;
    end else if (root_init_header[vc][kind] != header || root_init_data[vc][kind] != data) begin
      error($sformatf("InitFC VC%0d %s changed from %0d/%0d to %0d/%0d", vc, kind_name(kind),
                      root_init_header[vc][kind], root_init_data[vc][kind], header, data));
    end
    return 1'b0;
  endfunction

  function bit root_initfc_complete();
    for (int vc = 0; vc < 2; vc++)
      for (int kind = 0; kind < 3; kind++)
        if (!root_init_seen[vc][kind]) return 1'b0;
    return 1'b1;
  endfunction

  // ==========================================================================
  // DLLPs sent
  // ==========================================================================
  static function dllp_columns_t dllp(logic [7:0] type_byte, logic [23:0] content);
    logic [7:0]  bytes [6];
    logic [15:0] crc;
    bytes[0] = type_byte;
    bytes[1] = content[23:16];
    bytes[2] = content[15:8];
    bytes[3] = content[7:0];
    crc      = link_code_pkg::dllp_crc({bytes[3], bytes[2], bytes[1], bytes[0]});
    bytes[4] = crc[7:0];
    bytes[5] = crc[15:8];
    return {{PAD, END, {1'b0, bytes[5]}},
            {{1'b0, bytes[4]}, {1'b0, bytes[3]}, {1'b0, bytes[2]}},
            {{1'b0, bytes[1]}, {1'b0, bytes[0]}, SDP}};
  endfunction

  static function logic [23:0] sequence_content(int space, int sequence_number);
    return {8'h00, space[0], 3'b000, 12'(sequence_number)};
  endfunction

  static function logic [23:0] credit_content(int header, int data);
    return {2'b00, 8'(header), 2'b00, 12'(data)};
  endfunction

  // Next DLLP at a packet boundary: Nak, Ack, UpdateFC, then InitFC
  function bit take_dllp(longint now, output dllp_columns_t columns);
    int vc;
    int kind;
    columns = '0;
    if (!up) return 1'b0;

    for (int space = 0; space < 2; space++) begin
      if (nak_pending[space]) begin
        nak_pending[space] = 1'b0;
        naks_sent++;
        columns = dllp(DLLP_NAK, sequence_content(space, (expected[space] + 4095) % 4096));
        return 1'b1;
      end
    end
    for (int space = 0; space < 2; space++) begin
      if (ack_pending[space] && now >= ack_due[space]) begin
        ack_pending[space] = 1'b0;
        acks_sent++;
        columns = dllp(DLLP_ACK, sequence_content(space, (expected[space] + 4095) % 4096));
        return 1'b1;
      end
    end
    for (int channel = 0; channel < 2; channel++) begin
      for (int pool = 0; pool < 3; pool++) begin
        if (update_pending[channel][pool]) begin
          update_pending[channel][pool] = 1'b0;
          updates_sent++;
          columns = dllp({FC_UPDATE, pool[1:0], 1'b0, 3'(channel)},
                         credit_content(limit_header[channel][pool] % 256, limit_data[channel][pool] % 4096));
          return 1'b1;
        end
      end
    end

    // InitFC1 of the six pools until the root's six values are recorded,
    // then InitFC2 until a whole set is out and a TLP or UpdateFC has
    // arrived, each set repeated every 2 us. InitFC2 waits for the root's
    // values because the root stops sending InitFCs once it has the
    // card's InitFC2.
    if (initfc_done) return 1'b0;
    if (initfc_second && initfc_index == 6 && root_active) begin
      initfc_done = 1'b1;
      return 1'b0;
    end
    if (!initfc_second && root_initfc_complete()) begin
      initfc_second = 1'b1;
      initfc_index  = 0;
      initfc_round  = now;
    end
    if (initfc_index == 6) begin
      if (now < initfc_round + INITFC_REPEAT) return 1'b0;
      initfc_index = 0;
      initfc_round = now;
    end
    vc   = initfc_index / 3;
    kind = initfc_index % 3;
    columns = dllp({initfc_second ? FC_INIT2 : FC_INIT1, 2'(kind), 1'b0, 3'(vc)},
                   credit_content(initfc_header[vc][kind], initfc_data[vc][kind]));
    initfc_index++;
    initfc_sent++;
    return 1'b1;
  endfunction

  // ==========================================================================
  // Known answers of Root Card Interfaces, section 1.6
  // ==========================================================================
  static function int self_test();
    logic [7:0]    bytes [$];
    logic [31:0]   crc;
    dllp_columns_t columns;
    int            failures;
    failures = 0;

    bytes = '{8'h00, 8'h05, 8'h40, 8'h00, 8'h80, 8'h01, 8'h01, 8'h00, 8'h12, 8'h0F, 8'h20, 8'h00, 8'h00,
              8'h40, 8'h01, 8'h02, 8'h03, 8'h04, 8'h0D, 8'h21, 8'h4B, 8'h22, 8'h72, 8'h39, 8'h71, 8'hD4};
    crc = ecrc(bytes, 2, 16);
    if (!crc_matches(crc, bytes, 18)) failures++;
    crc = crc32(bytes, 0, 22);
    if (!crc_matches(crc, bytes, 22)) failures++;

    columns = dllp(DLLP_ACK, sequence_content(1, 'h123));
    if (columns != {{PAD, END, 9'h058}, {9'h03A, 9'h023, 9'h081}, {9'h000, 9'h000, SDP}}) failures++;
    columns = dllp({FC_UPDATE, 2'd0, 1'b0, 3'd0}, credit_content('h20, 'h100));
    if (columns[1] != {9'h08C, 9'h000, 9'h001} || columns[2][0] != 9'h035) failures++;
    columns = dllp({FC_INIT1, 2'd1, 1'b0, 3'd1}, credit_content(1, 0));
    if (columns[1] != {9'h07C, 9'h000, 9'h040} || columns[2][0] != 9'h0AC) failures++;
    return failures;
  endfunction

endclass
