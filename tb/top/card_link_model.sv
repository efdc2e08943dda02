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

  // With credit_delay above zero, each finite VC0 posted credit comes back
  // that long after its TLP arrived, as a slow card returns it
  longint  credit_delay;
  longint  credit_due    [$];
  int      credit_amount [$];
  longint  credit_returned;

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

  // Transmit side: TLPs not yet sent, sent and unacknowledged (both spaces
  // in order of sequence), due for replay, and sent once more as duplicates
  card_tlp pending   [$];
  card_tlp unacked   [$];
  card_tlp resend    [$];
  card_tlp extra     [$];
  card_tlp last_sent;
  int      next_transmit [2];
  int      acked         [2];
  bit      timer_running [2];
  longint  replay_due    [2];
  int      last_stream;
  longint  stream_free_at;
  bit      root_second_seen;

  // Credits of the root, absolute since link-up
  int      root_limit_header [2][3];
  int      root_limit_data   [2][3];
  int      used_header       [2][3];
  int      used_data         [2][3];

  // The root's receive state as the card's transmissions leave it, and what
  // its counters and traffic port sink must show
  int          root_next [2];
  int          expect_count [16];
  int          expect_transfers [2];
  logic [31:0] expect_signature;

  // Transmit counts over the whole run
  int      sent_tlps;
  int      sent_first   [2];
  int      sent_replays [2];
  int      timeouts     [2];
  int      naks_received;
  int      acks_received;
  int      updates_received;
  int      code_errors_sent;

  // One deliberate slip of the card or its record, which a check of the
  // test must catch: sequence, nak, credit, ack, record, count or code
  string   mistake;

  // Peer traffic: TLPs may pass blocked reads and triggers, no gap between
  // streams, and every first transmission and arrival is kept for the test
  bit      pass_blocked;
  longint  stream_gap;
  bit      keep_traffic;
  int      ack_coalesce;
  int      ack_bytes;
  card_tlp inbox  [$];
  card_tlp outbox [$];
  longint  packet_start;

  // Expected streams and the log
  string   expected_vc0 [$];
  string   expected_vc1 [$];
  int      expected_next [2];
  bit      expected_loaded;
  int      mismatches;
  int      log_file;

  function new(int link_number);
    link            = link_number;
    name             = $sformatf("card %0d", link_number);
    errors           = 0;
    link_ups         = 0;
    naks_sent        = 0;
    acks_sent        = 0;
    updates_sent     = 0;
    initfc_sent      = 0;
    cut_packets      = 0;
    last_tlp_time    = 0;
    sent_tlps        = 0;
    naks_received    = 0;
    acks_received    = 0;
    updates_received = 0;
    code_errors_sent = 0;
    mistake          = "";
    credit_delay     = 0;
    credit_returned  = 0;
    pass_blocked     = 1'b0;
    stream_gap       = STREAM_GAP;
    keep_traffic     = 1'b0;
    ack_coalesce     = 0;
    ack_bytes        = 0;
    packet_start     = 0;
    expect_transfers = '{0, 0};
    expect_signature = '0;
    expected_loaded  = 1'b0;
    mismatches       = 0;
    log_file         = 0;
    for (int i = 0; i < 16; i++) expect_count[i] = 0;
    for (int space = 0; space < 2; space++) begin
      tlps[space]          = 0;
      repeats[space]       = 0;
      replays[space]       = 0;
      duplicates[space]    = 0;
      expected_next[space] = 0;
      sent_first[space]    = 0;
      sent_replays[space]  = 0;
      timeouts[space]      = 0;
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
    credit_due.delete();
    credit_amount.delete();
    pending.delete();
    unacked.delete();
    resend.delete();
    extra.delete();
    last_sent        = null;
    last_stream      = -1;
    stream_free_at   = 0;
    ack_bytes        = 0;
    root_second_seen = 1'b0;
    for (int space = 0; space < 2; space++) begin
      next_transmit[space] = 0;
      acked[space]         = 4095;
      timer_running[space] = 1'b0;
      replay_due[space]    = 0;
      root_next[space]     = 0;
      expected[space]      = 0;
      logged[space]        = 0;
      last_arrival[space]  = 4095;
      last_repeat[space]   = 1'b0;
      dropping[space]      = 1'b0;
      nak_pending[space]   = 1'b0;
      ack_pending[space]   = 1'b0;
      ack_due[space]       = 0;
      for (int kind = 0; kind < 3; kind++) begin
        limit_header[space][kind]      = initfc_header[space][kind];
        limit_data[space][kind]        = initfc_data[space][kind];
        consumed_header[space][kind]   = 0;
        consumed_data[space][kind]     = 0;
        update_pending[space][kind]    = 1'b0;
        root_init_seen[space][kind]    = 1'b0;
        root_init_header[space][kind]  = 0;
        root_init_data[space][kind]    = 0;
        root_limit_header[space][kind] = 0;
        root_limit_data[space][kind]   = 0;
        used_header[space][kind]       = 0;
        used_data[space][kind]         = 0;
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

  // Every delayed credit returned, the last one more than settle ago
  function bit credits_settled(longint now, longint settle);
    return credit_due.size() == 0 && now - credit_returned > settle;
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

  // Header to ECRC of the TLP in body, kept for the peer checks
  function void keep_arrival(int space, longint now);
    card_tlp tlp;
    tlp            = new(space, 0);
    tlp.start_time = packet_start;
    tlp.end_time   = now;
    for (int i = 2; i < body.size() - 4; i++) tlp.bytes.push_back(body[i]);
    inbox.push_back(tlp);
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
          packet_start  = now;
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

  // With ack_coalesce set, VC0 is acknowledged once per that many bytes
  // received or 10 us after the first unacknowledged one, as the root does
  function void schedule_ack(int space, longint now);
    if (ack_coalesce > 0 && space == 0) begin
      if (!ack_pending[space]) ack_due[space] = now + 10 * US;
      ack_bytes += body.size();
      if (ack_bytes >= ack_coalesce) ack_due[space] = now;
      ack_pending[space] = 1'b1;
      return;
    end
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
      check_tlp(space, now);
      if (space == 1) vc1_ends.push_back(now);
      if (keep_traffic) keep_arrival(space, now);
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
  function void check_tlp(int space, longint now);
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
    if (credit_delay > 0 && space == 0 && kind == 0) begin
      credit_due.push_back(now + credit_delay);
      credit_amount.push_back(data_credits);
    end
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
      if (bytes[1] != 8'h00 || bytes[2][6:4] != 3'b000)
        error($sformatf("%s with content %h %h %h", bytes[0] == DLLP_ACK ? "Ack" : "Nak", bytes[1], bytes[2],
                        bytes[3]));
      acknowledge(int'(bytes[2][7]), int'({bytes[2][3:0], bytes[3]}), bytes[0] == DLLP_NAK);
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
    if (group == FC_INIT2) root_second_seen = 1'b1;
    if (group == FC_UPDATE) begin
      root_active = 1'b1;
      if ((root_init_seen[vc][kind] && root_init_header[vc][kind] == 0 && header != 0) ||
          (root_init_seen[vc][kind] && root_init_data[vc][kind] == 0 && data != 0))
        error($sformatf("UpdateFC VC%0d %s %0d/%0d for infinite credits", vc, kind_name(kind), header, data));
      else if (root_init_seen[vc][kind]) root_update(vc, kind, header, data);
    end else if (!root_init_seen[vc][kind]) begin
      root_init_seen[vc][kind]    = 1'b1;
      root_init_header[vc][kind]  = header;
      root_init_data[vc][kind]    = data;
      root_limit_header[vc][kind] = header;
      root_limit_data[vc][kind]   = data;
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

    // Delayed posted credits
    while (credit_due.size() > 0 && now >= credit_due[0]) begin
      credit(0, 0, 1, credit_amount[0]);
      credit_returned = now;
      void'(credit_due.pop_front());
      void'(credit_amount.pop_front());
    end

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
        if (space == 0) ack_bytes = 0;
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
  // TLPs of the card
  // ==========================================================================
  localparam logic [31:0] SEED_STEP      = 32'h9E37_79B9;
  localparam longint      COLUMN_PS      = 20_833;
  localparam longint      REPLAY_TIMEOUT = 30 * US;

  // The sink folds the cycles of both channels in the order taken, and the
  // receive queue may let a posted TLP pass a waiting request. A TLP of
  // another channel or kind than the last one therefore waits until the
  // root has delivered what went before, which keeps the sink's order the
  // order of acceptance.
  localparam longint STREAM_GAP = 3 * US;

  function logic [15:0] card_id();
    return {8'(link + 1), 8'h00};
  endfunction

  static function logic [145:0] descriptor(bit vc, int kind, bit message, bit with_data, bit poisoned, int length,
                                           logic [3:0] first_be, logic [3:0] last_be, logic [15:0] requester,
                                           logic [7:0] tag, logic [63:0] address, logic [15:0] completer,
                                           logic [2:0] status, logic [11:0] byte_count, logic [2:0] source);
    return {vc, 2'(kind), message, with_data, poisoned, 10'(length), first_be, last_be, requester, tag, address,
            completer, status, byte_count, source};
  endfunction

  static function logic [31:0] fold(logic [145:0] value);
    return value[31:0] ^ value[63:32] ^ value[95:64] ^ value[127:96] ^ 32'(value[145:128]);
  endfunction

  static function logic [31:0] payload_word(logic [31:0] seed, int index);
    return seed + 32'(index) * SEED_STEP;
  endfunction

  // Header, payload and ECRC; header DWs hold their first link byte in bits 31:24
  static function card_tlp build(int space, int kind, logic [2:0] format, logic [4:0] form, bit poisoned,
                                 int length, logic [31:0] dw1, logic [31:0] dw2, logic [31:0] dw3,
                                 logic [31:0] seed);
    card_tlp     tlp;
    logic [31:0] words [$];
    logic [31:0] word;
    logic [31:0] crc;
    int          payload;
    tlp     = new(space, kind);
    payload = format[1] ? (length == 0 ? 1024 : length) : 0;
    words.push_back({format, form, 1'b0, space == 1 ? 3'd7 : 3'd0, 4'h0, 1'b1, poisoned, 4'h0, 10'(length)});
    words.push_back(dw1);
    words.push_back(dw2);
    if (format[0]) words.push_back(dw3);
    foreach (words[i])
      for (int b = 3; b >= 0; b--) tlp.bytes.push_back(words[i][8*b +: 8]);
    for (int k = 0; k < payload; k++) begin
      word = payload_word(seed, k);
      for (int b = 0; b < 4; b++) tlp.bytes.push_back(word[8*b +: 8]);
    end
    crc = ecrc(tlp.bytes, 0, tlp.bytes.size());
    for (int b = 0; b < 4; b++) tlp.bytes.push_back(crc[8*b +: 8]);
    tlp.data_credits = (payload + 3) / 4;
    return tlp;
  endfunction

  static function void add_payload(card_tlp tlp, logic [31:0] seed, int count);
    for (int k = 0; k < count; k++) tlp.cycles.push_back(payload_word(seed, k));
  endfunction

  // Byte enables of the bytes from an address
  static function void enables(logic [63:0] address, int count, output int length, output logic [3:0] first_be,
                               output logic [3:0] last_be);
    logic [63:0] last;
    last   = address + 64'(count) - 64'd1;
    length = int'(last[63:2] - address[63:2]) + 1;
    if (length == 1) begin
      first_be = 4'(((1 << count) - 1) << address[1:0]);
      last_be  = 4'h0;
    end else begin
      first_be = 4'(4'hF << address[1:0]);
      last_be  = 4'hF >> (2'd3 - last[1:0]);
    end
  endfunction

  function card_tlp write_tlp(int space, logic [63:0] address, int count, logic [7:0] tag, logic [31:0] seed,
                              bit poisoned = 1'b0);
    card_tlp    tlp;
    int         length;
    logic [3:0] first_be;
    logic [3:0] last_be;
    bit         wide;
    enables(address, count, length, first_be, last_be);
    wide = address[63:32] != 0;
    tlp  = build(space, 0, wide ? 3'b011 : 3'b010, 5'b00000, poisoned, length,
                 {card_id(), tag, last_be, first_be}, wide ? address[63:32] : {address[31:2], 2'b00},
                 {address[31:2], 2'b00}, seed);
    tlp.cycles.push_back(fold(descriptor(space[0], 0, 1'b0, 1'b1, poisoned, length, first_be, last_be, card_id(),
                                         tag, {address[63:2], 2'b00}, 16'h0, 3'h0, 12'h0, 3'(link))));
    add_payload(tlp, seed, length);
    if (space == 1 && length != 1) tlp.outcome = card_tlp::OUTCOME_VC1_DROP;
    return tlp;
  endfunction

  // A VC1 read is answered by the root with an Unsupported Request
  // completion of the crossbar (source 7) on VC1
  function card_tlp read_tlp(int space, logic [63:0] address, int count, logic [7:0] tag);
    card_tlp    tlp;
    int         length;
    logic [3:0] first_be;
    logic [3:0] last_be;
    bit         wide;
    enables(address, count, length, first_be, last_be);
    wide = address[63:32] != 0;
    tlp  = build(space, 1, wide ? 3'b001 : 3'b000, 5'b00000, 1'b0, length,
                 {card_id(), tag, last_be, first_be}, wide ? address[63:32] : {address[31:2], 2'b00},
                 {address[31:2], 2'b00}, 32'h0);
    if (space == 1) begin
      tlp.outcome = card_tlp::OUTCOME_UNSUPPORTED;
      tlp.cycles.push_back(fold(descriptor(1'b1, 2, 1'b0, 1'b0, 1'b0, 0, 4'h0, 4'h0, card_id(), tag,
                                           {57'h0, address[6:0]}, 16'h0, 3'b001, 12'(count), 3'd7)));
    end else begin
      tlp.cycles.push_back(fold(descriptor(1'b0, 1, 1'b0, 1'b0, 1'b0, length, first_be, last_be, card_id(), tag,
                                           {address[63:2], 2'b00}, 16'h0, 3'h0, 12'h0, 3'(link))));
    end
    return tlp;
  endfunction

  function card_tlp completion_tlp(int space, logic [15:0] requester, logic [7:0] tag, logic [6:0] lower_address,
                                   int byte_count, int length, logic [31:0] seed, logic [2:0] status = 3'b000);
    card_tlp tlp;
    tlp = build(space, 2, length > 0 ? 3'b010 : 3'b000, 5'b01010, 1'b0, length,
                {card_id(), status, 1'b0, 12'(byte_count)}, {requester, tag, 1'b0, lower_address}, 32'h0, seed);
    tlp.cycles.push_back(fold(descriptor(space[0], 2, 1'b0, length > 0, 1'b0, length, 4'h0, 4'h0, requester, tag,
                                         {57'h0, lower_address}, card_id(), status, 12'(byte_count), 3'(link))));
    add_payload(tlp, seed, length);
    if (space == 1) tlp.outcome = card_tlp::OUTCOME_VC1_DROP;
    return tlp;
  endfunction

  function card_tlp message_tlp(int space, logic [15:0] target, logic [31:0] number, logic [7:0] tag,
                                logic [31:0] seed, int length = 1);
    card_tlp tlp;
    tlp = build(space, 0, 3'b011, 5'b10010, 1'b0, length, {card_id(), tag, 8'h7F}, {target, 16'h0000}, number,
                seed);
    tlp.cycles.push_back(fold(descriptor(space[0], 0, 1'b1, 1'b1, 1'b0, length, 4'h0, 4'h0, card_id(), tag,
                                         {target, 16'h0000, number}, 16'h0, 3'h0, 12'h0, 3'(link))));
    add_payload(tlp, seed, length);
    if (space == 1 && length != 1) tlp.outcome = card_tlp::OUTCOME_VC1_DROP;
    return tlp;
  endfunction

  function void send(card_tlp tlp);
    pending.push_back(tlp);
  endfunction

  // A TLP not yet sent, from the oldest (0), to change before it goes
  function card_tlp waiting(int index);
    if (index >= pending.size()) begin
      error($sformatf("no TLP %0d among the %0d not yet sent", index, pending.size()));
      return null;
    end
    return pending[index];
  endfunction

  function void replace(int index, card_tlp tlp);
    if (index >= pending.size()) error($sformatf("no TLP %0d among the %0d not yet sent", index, pending.size()));
    else pending[index] = tlp;
  endfunction

  // The last TLP sent goes out once more with its own sequence number
  function void send_duplicate();
    if (last_sent == null) error("no TLP sent yet to repeat");
    else extra.push_back(last_sent);
  endfunction

  // ==========================================================================
  // Credits of the root
  // ==========================================================================
  function bit credits_allow(card_tlp tlp);
    if (root_init_header[tlp.space][tlp.kind] != 0 &&
        used_header[tlp.space][tlp.kind] + 1 > root_limit_header[tlp.space][tlp.kind]) return 1'b0;
    if (root_init_data[tlp.space][tlp.kind] != 0 && tlp.data_credits > 0 &&
        used_data[tlp.space][tlp.kind] + tlp.data_credits > root_limit_data[tlp.space][tlp.kind]) return 1'b0;
    return 1'b1;
  endfunction

  function void consume(card_tlp tlp);
    used_header[tlp.space][tlp.kind] += 1;
    used_data[tlp.space][tlp.kind]   += tlp.data_credits;
    if (mistake == "credit" && tlp.data_credits > 0 && root_init_data[tlp.space][tlp.kind] != 0) begin
      mistake = "";
      used_data[tlp.space][tlp.kind]--;
    end
  endfunction

  // An UpdateFC carries the new limit modulo the field; the root returns no
  // credit that the card has not used
  function void root_update(int vc, int kind, int header, int data);
    int step;
    updates_received++;
    if (root_init_header[vc][kind] != 0) begin
      step = (header - root_limit_header[vc][kind] % 256 + 256) % 256;
      if (step >= 128) error($sformatf("UpdateFC VC%0d %s header limit %0d behind %0d", vc, kind_name(kind), header,
                                       root_limit_header[vc][kind] % 256));
      else root_limit_header[vc][kind] += step;
      if (root_limit_header[vc][kind] > root_init_header[vc][kind] + used_header[vc][kind])
        error($sformatf("UpdateFC VC%0d %s returns header credits up to %0d, the card used %0d", vc, kind_name(kind),
                        root_limit_header[vc][kind] - root_init_header[vc][kind], used_header[vc][kind]));
    end
    if (root_init_data[vc][kind] != 0) begin
      step = (data - root_limit_data[vc][kind] % 4096 + 4096) % 4096;
      if (step >= 2048) error($sformatf("UpdateFC VC%0d %s data limit %0d behind %0d", vc, kind_name(kind), data,
                                        root_limit_data[vc][kind] % 4096));
      else root_limit_data[vc][kind] += step;
      if (root_limit_data[vc][kind] > root_init_data[vc][kind] + used_data[vc][kind])
        error($sformatf("UpdateFC VC%0d %s returns data credits up to %0d, the card used %0d", vc, kind_name(kind),
                        root_limit_data[vc][kind] - root_init_data[vc][kind], used_data[vc][kind]));
    end
  endfunction

  // Every finite credit the card used has come back
  function bit credits_returned();
    for (int vc = 0; vc < 2; vc++) begin
      for (int kind = 0; kind < 3; kind++) begin
        if (root_init_header[vc][kind] != 0 &&
            root_limit_header[vc][kind] != root_init_header[vc][kind] + used_header[vc][kind]) return 1'b0;
        if (root_init_data[vc][kind] != 0 &&
            root_limit_data[vc][kind] != root_init_data[vc][kind] + used_data[vc][kind]) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // An early TLP and the next one go together, so both need their credits
  function bit pair_allowed(card_tlp first, card_tlp second);
    int space;
    int kind;
    space = first.space;
    kind  = first.kind;
    if (second.stream() != first.stream()) return 1'b0;
    if (root_init_header[space][kind] != 0 && used_header[space][kind] + 2 > root_limit_header[space][kind])
      return 1'b0;
    return root_init_data[space][kind] == 0 ||
           used_data[space][kind] + first.data_credits + second.data_credits <= root_limit_data[space][kind];
  endfunction

  // The first TLP not yet sent that may go now. With pass_blocked a TLP may
  // pass VC0 reads and VC1 TLPs that wait for credits, never a VC0 posted
  // TLP or completion.
  function int sendable();
    for (int i = 0; i < pending.size(); i++) begin
      if (credits_allow(pending[i]) &&
          (!pending[i].early || (pending.size() > i + 1 && pair_allowed(pending[i], pending[i + 1]))))
        return i;
      if (!pass_blocked || !(pending[i].space == 1 || pending[i].kind == 1)) return -1;
    end
    return -1;
  endfunction

  // The card has a TLP that its credits hold back
  function bit credit_blocked();
    return pending.size() > 0 && !credits_allow(pending[0]);
  endfunction

  // ==========================================================================
  // Acks, Naks and replay
  // ==========================================================================
  function void restart_timer(int space, longint now);
    timer_running[space] = 1'b0;
    foreach (unacked[i]) if (unacked[i].space == space) timer_running[space] = 1'b1;
    replay_due[space] = now + REPLAY_TIMEOUT;
  endfunction

  // Everything unacknowledged in the space goes again, oldest first
  function void schedule_replay(int space, longint now);
    card_tlp kept [$];
    bit      any;
    foreach (resend[i]) if (resend[i].space != space) kept.push_back(resend[i]);
    resend = kept;
    any    = 1'b0;
    foreach (unacked[i]) begin
      if (unacked[i].space == space) begin
        resend.push_back(unacked[i]);
        any = 1'b1;
      end
    end
    if (any) sent_replays[space]++;
    restart_timer(space, now);
  endfunction

  // An Ack or Nak names a sequence number between the last one acknowledged
  // and the last one the root has accepted
  function void acknowledge(int space, int sequence_number, bit nak);
    int      step;
    int      window;
    card_tlp kept [$];
    longint  now;
    now    = longint'($time);
    if (nak && mistake == "nak") begin
      mistake = "";
      return;
    end
    step   = (sequence_number - acked[space] + 4096) % 4096;
    window = (root_next[space] - 1 - acked[space] + 8192) % 4096;
    if (nak) naks_received++;
    else     acks_received++;
    if (step > window) begin
      error($sformatf("%s VC%0d sequence %0d, acknowledged %0d and the root accepted up to %0d", nak ? "Nak" : "Ack",
                      space, sequence_number, acked[space], (root_next[space] + 4095) % 4096));
      return;
    end
    if (step > 0) begin
      acked[space] = sequence_number;
      foreach (unacked[i])
        if (unacked[i].space != space || (sequence_number - unacked[i].sequence_number + 4096) % 4096 >= 2048)
          kept.push_back(unacked[i]);
      unacked = kept;
      kept.delete();
      foreach (resend[i])
        if (resend[i].space != space || (sequence_number - resend[i].sequence_number + 4096) % 4096 >= 2048)
          kept.push_back(resend[i]);
      resend = kept;
      restart_timer(space, now);
    end
    if (nak) schedule_replay(space, now);
  endfunction

  // ==========================================================================
  // The root's view of each transmission
  // ==========================================================================
  function void deliver(card_tlp tlp);
    case (tlp.outcome)
      card_tlp::OUTCOME_ECRC:        begin expect_count[5]++; return; end
      card_tlp::OUTCOME_VC1_DROP:    begin expect_count[8]++; return; end
      card_tlp::OUTCOME_UNSUPPORTED: expect_count[9]++;
      default:                       expect_count[0]++;
    endcase
    expect_transfers[tlp.channel]++;
    if (mistake == "count") begin
      mistake = "";
      expect_count[0]++;
      expect_transfers[tlp.channel]++;
    end
    foreach (tlp.cycles[i]) expect_signature = {expect_signature[30:0], expect_signature[31]} ^ tlp.cycles[i];
    if (mistake == "record") begin
      mistake = "";
      expect_signature[0] = ~expect_signature[0];
    end
  endfunction

  function void mirror(card_tlp tlp, int sequence_number, card_tlp::fault_e fault, bit nullified, int columns);
    int distance;
    if (fault == card_tlp::FAULT_STP) begin
      expect_count[12] += columns;
      return;
    end
    if (nullified) begin
      expect_count[4]++;
      return;
    end
    if (fault != card_tlp::FAULT_NONE) begin
      expect_count[1]++;
      return;
    end
    distance = (sequence_number - root_next[tlp.space] + 4096) % 4096;
    if (distance == 0 && mistake == "ack") begin
      mistake = "";
      expect_count[2]++;
    end else if (distance == 0) begin
      root_next[tlp.space] = (root_next[tlp.space] + 1) % 4096;
      deliver(tlp);
    end else if (distance >= 2048) begin
      expect_count[2]++;
    end else begin
      expect_count[3]++;
    end
  endfunction

  // ==========================================================================
  // Transmission
  // ==========================================================================
  // STP, sequence field, body, LCRC and END, filled to whole columns. A
  // nullified TLP has its LCRC inverted and ends in EDB.
  static function void tlp_columns(card_tlp tlp, int sequence_number, card_tlp::fault_e fault, bit nullified,
                                   output column_t columns [$]);
    logic [7:0]  covered [$];
    symbol_t     symbols [$];
    logic [31:0] crc;
    covered.push_back({tlp.space[0], 3'b000, 4'(sequence_number >> 8)});
    covered.push_back(8'(sequence_number));
    foreach (tlp.bytes[i]) covered.push_back(tlp.bytes[i]);
    crc = crc32(covered, 0, covered.size());
    if (nullified) crc = ~crc;
    if (fault == card_tlp::FAULT_LCRC) crc[0] = ~crc[0];

    symbols.push_back(fault == card_tlp::FAULT_STP ? 9'h000 : STP);
    foreach (covered[i]) symbols.push_back({1'b0, covered[i]});
    for (int b = 0; b < 4; b++) symbols.push_back({1'b0, crc[8*b +: 8]});
    symbols.push_back(fault == card_tlp::FAULT_END ? {1'b0, END[7:0]} : nullified ? EDB : END);
    while (symbols.size() % 3 != 0) symbols.push_back(PAD);
    columns.delete();
    for (int i = 0; i < symbols.size(); i += 3) columns.push_back({symbols[i + 2], symbols[i + 1], symbols[i]});
  endfunction

  function bit transmit_idle();
    return pending.size() == 0 && unacked.size() == 0 && resend.size() == 0 && extra.size() == 0;
  endfunction

  // Next TLP at a packet boundary: a duplicate, a replay, then a new TLP
  // within the root's credits. code_column is the column whose lane 1 code
  // group the card corrupts on the wire, or -1.
  function bit take_tlp(longint now, output column_t columns [$], output int code_column);
    card_tlp          tlp;
    card_tlp          partner;
    int               origin;
    int               pick;
    int               sequence_number;
    bit               nullified;
    card_tlp::fault_e fault;

    columns.delete();
    code_column = -1;
    if (!up || !root_second_seen) return 1'b0;

    for (int space = 0; space < 2; space++) begin
      if (timer_running[space] && now >= replay_due[space]) begin
        timeouts[space]++;
        $display("%t %s: VC%0d replay timer expired", $time, name, space);
        schedule_replay(space, now);
      end
    end

    pick = sendable();
    if (extra.size() > 0) begin
      tlp    = extra[0];
      origin = 0;
    end else if (resend.size() > 0) begin
      tlp    = resend[0];
      origin = 1;
    end else if (pick >= 0) begin
      tlp    = pending[pick];
      origin = 2;
    end else begin
      return 1'b0;
    end
    if (last_stream >= 0 && tlp.stream() != last_stream && now < stream_free_at) return 1'b0;

    fault     = card_tlp::FAULT_NONE;
    nullified = 1'b0;
    case (origin)
      0: begin
        void'(extra.pop_front());
        sequence_number = tlp.sequence_number;
      end
      1: begin
        void'(resend.pop_front());
        sequence_number = tlp.sequence_number;
      end
      default: begin
        if (tlp.nullify_first) begin
          tlp.nullify_first = 1'b0;
          nullified         = 1'b1;
          sequence_number   = next_transmit[tlp.space];
        end else begin
          pending.delete(pick);
          fault     = tlp.fault;
          tlp.fault = card_tlp::FAULT_NONE;

          // An early TLP goes out ahead of the next one and takes the
          // sequence number after it
          if (tlp.early) begin
            partner = pending.pop_front();
            partner.sequence_number = next_transmit[tlp.space];
            consume(partner);
            unacked.push_back(partner);
            extra.push_front(partner);
            sent_first[tlp.space]++;
            next_transmit[tlp.space] = (next_transmit[tlp.space] + 1) % 4096;
          end
          if (mistake == "sequence" && sent_first[tlp.space] == 3) begin
            mistake = "";
            next_transmit[tlp.space] = (next_transmit[tlp.space] + 1) % 4096;
          end
          tlp.sequence_number      = next_transmit[tlp.space];
          next_transmit[tlp.space] = (next_transmit[tlp.space] + 1) % 4096;
          sequence_number          = tlp.sequence_number;
          consume(tlp);
          unacked.push_back(tlp);
          sent_first[tlp.space]++;
          tlp.early = 1'b0;
          if (!timer_running[tlp.space]) begin
            timer_running[tlp.space] = 1'b1;
            replay_due[tlp.space]    = now + REPLAY_TIMEOUT;
          end
        end
      end
    endcase

    tlp_columns(tlp, sequence_number, fault, nullified, columns);
    if (origin == 2 && !nullified && keep_traffic) begin
      tlp.start_time = now;
      tlp.end_time   = now + longint'(columns.size()) * COLUMN_PS;
      outbox.push_back(tlp);
    end
    if (fault == card_tlp::FAULT_CODE) begin
      code_column = 2;
      if (mistake == "code") mistake = "";
      else code_errors_sent++;
    end
    mirror(tlp, sequence_number, fault, nullified, columns.size());
    if (!nullified) last_sent = tlp;
    sent_tlps++;
    last_stream    = tlp.stream();
    stream_free_at = now + longint'(columns.size()) * COLUMN_PS + stream_gap;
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
