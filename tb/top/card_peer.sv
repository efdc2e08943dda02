// ============================================================================
// card_peer.sv : peer traffic, completer and stream checks of a card
// ============================================================================

class card_peer;

  // Window of each slot, as set in the crossbar
  localparam logic [63:0] WINDOW_BASE = 64'h0000_0010_0000_0000;
  localparam logic [63:0] WINDOW_SIZE = 64'h0000_0000_0100_0000;
  localparam int          CROSSBAR    = 7;
  localparam int          HOST        = 5;
  localparam int          DEPTH       = 4;
  localparam int          REPORTS     = 20;

  card_link_model model;
  int             link;
  string          name;
  int             mps;
  int             errors;

  // ==========================================================================
  // Send list
  // ==========================================================================
  bit             item_read [$];
  logic [63:0]    item_address [$];
  int             item_bytes [$];
  logic [7:0]     item_tag [$];
  logic [31:0]    item_seed [$];
  int             next_item;
  bit             running;
  bit             ran_dry;
  longint         dry_at;

  // Completions owed by this card, sent ahead of its own list
  card_tlp        owed [$];

  // Reads of this card still owed bytes, by tag
  int             read_left [int];
  logic [63:0]    read_next [int];
  int             read_target [int];

  // Triggers of the test, sent ahead of everything
  card_tlp        triggers [$];

  // ==========================================================================
  // Expected streams, one chain of lines per source, channel and kind
  // ==========================================================================
  string          expect_text [$];
  int             expect_key [$];
  int             expect_link [$];
  int             chain_head [int];
  int             chain_tail [int];
  int             matched_from [int];

  // Sources that were pulled, or every source once this card was, and the
  // streams that may lose one run of TLPs at the present pull
  bit             lenient [8];
  int             gap_allowed [int];
  longint         gap_closes [int];
  int             skipped_from [int];
  bit             completer_on;
  string          mistake;
  longint         credit_due [$];
  int             arrivals;

  // ==========================================================================
  // Counts
  // ==========================================================================
  int             seen_link_ups;
  int             received [8][2][3];
  int             matched;
  int             mismatches;
  int             skipped;
  int             reads_sent;
  int             reads_done;
  int             reads_aborted;
  int             reads_unsupported;
  int             reads_abandoned;
  int             reads_answered;
  int             completions_made;
  int             completions_dropped;
  int             host_arrivals;
  int             log_file;

  // Wire time and payload of every first transmission and arrival
  longint         sent_start [$];
  longint         sent_end [$];
  int             sent_payload [$];
  longint         arrived_start [$];
  longint         arrived_end [$];
  int             arrived_payload [$];

  // Arrival of each trigger at this card: its number and STP time
  logic [31:0]    trigger_number [$];
  int             trigger_source [$];
  longint         trigger_start [$];

  // Each trigger this card sent and the end of its last column
  logic [31:0]    trigger_sent [$];
  longint         trigger_sent_at [$];

  // Destination, channel and kind of every first transmission
  int             sent_target [$];
  int             sent_vc [$];
  int             sent_kind [$];

  // Send time of the n-th read and write to each slot, and the arrivals
  // from each card so far; a write that arrives ahead of an earlier read of
  // its card to the same slot has passed it
  card_peer       cards [5];
  longint         send_time [longint];
  int             send_ordinal [int];
  int             arrival_ordinal [int];
  int             passed_reads;

  function new(card_link_model link_model, int link_number);
    model          = link_model;
    link           = link_number;
    name           = $sformatf("card %0d peer", link_number);
    mps            = 256;
    errors         = 0;
    next_item      = 0;
    running        = 1'b0;
    ran_dry        = 1'b0;
    dry_at         = 0;
    completer_on   = 1'b1;
    mistake        = "";
    arrivals       = 0;
    passed_reads   = 0;
    log_file       = 0;
    for (int source = 0; source < 8; source++) lenient[source] = 1'b0;
    clear_counts();
  endfunction

  function void clear_counts();
    matched             = 0;
    mismatches          = 0;
    skipped             = 0;
    reads_sent          = 0;
    reads_done          = 0;
    reads_aborted       = 0;
    reads_unsupported   = 0;
    reads_abandoned     = 0;
    reads_answered      = 0;
    completions_made    = 0;
    completions_dropped = 0;
    host_arrivals       = 0;
    seen_link_ups       = model.link_ups;
    for (int source = 0; source < 8; source++)
      for (int vc = 0; vc < 2; vc++)
        for (int kind = 0; kind < 3; kind++) received[source][vc][kind] = 0;
  endfunction

  function void error(string message);
    errors++;
    if (errors <= REPORTS) $display("%t   error: %s: %s", $time, name, message);
    if (errors == REPORTS + 1) $display("%t %s: further errors not shown", $time, name);
  endfunction

  static logic [63:0] window_start = WINDOW_BASE;

  static function logic [63:0] window_base(int port);
    return window_start + 64'(port) * WINDOW_SIZE;
  endfunction

  // Same rule as peer_script.py
  static function logic [31:0] completion_seed(int completer, logic [15:0] requester, logic [7:0] tag,
                                               logic [63:0] address);
    return {4'hC, 4'(completer), requester[11:8], tag, address[11:0]};
  endfunction

  static function logic [31:0] trigger_number_of(int round_number, int source);
    return 32'h7100_0000 | {8'h00, 16'(round_number), 8'(source)};
  endfunction

  static function int stream_key(int source, int vc, int kind);
    return (source * 2 + vc) * 4 + kind;
  endfunction

  // ==========================================================================
  // Files
  // ==========================================================================
  static function void words_of(string line, output string words [$]);
    string word;
    words.delete();
    word = "";
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] == " " || line[i] == "\t" || line[i] == "\n" || line[i] == "\r") begin
        if (word.len() > 0) words.push_back(word);
        word = "";
      end else begin
        word = {word, line.substr(i, i)};
      end
    end
    if (word.len() > 0) words.push_back(word);
  endfunction

  function bit load_send(string path);
    int    file;
    int    number;
    string raw;
    string words [$];
    bit    ok;
    file = $fopen(path, "r");
    if (file == 0) begin
      error($sformatf("cannot open the send list %s", path));
      return 1'b0;
    end
    ok     = 1'b1;
    number = 0;
    while (!$feof(file)) begin
      raw = "";
      if ($fgets(raw, file) == 0) break;
      number++;
      words_of(raw, words);
      if (words.size() == 0 || words[0][0] == "#") continue;
      if (!((words[0] == "W" && words.size() == 6) || (words[0] == "R" && words.size() == 5)) ||
          words[1] != "0" || words[2].len() != 16) begin
        error($sformatf("%s line %0d is not a transfer", path, number));
        ok = 1'b0;
        continue;
      end
      item_read.push_back(words[0] == "R");
      item_address.push_back({32'(words[2].substr(0, 7).atohex()), 32'(words[2].substr(8, 15).atohex())});
      item_bytes.push_back(words[3].atoi());
      item_tag.push_back(8'(words[4].atoi()));
      item_seed.push_back(words[0] == "W" ? 32'(words[5].atohex()) : 32'h0);
    end
    $fclose(file);
    if (item_read.size() == 0) begin
      error($sformatf("the send list %s holds no transfer", path));
      ok = 1'b0;
    end
    return ok;
  endfunction

  function bit load_expected(string path);
    int    file;
    int    number;
    int    key;
    string raw;
    string words [$];
    bit    ok;
    file = $fopen(path, "r");
    if (file == 0) begin
      error($sformatf("cannot open the expected streams %s", path));
      return 1'b0;
    end
    ok     = 1'b1;
    number = 0;
    while (!$feof(file)) begin
      raw = "";
      if ($fgets(raw, file) == 0) break;
      number++;
      words_of(raw, words);
      if (words.size() == 0 || words[0][0] == "#") continue;
      if (words.size() != 6 || words[0] != "E" || words[5].len() != 2 * words[4].atoi() ||
          words[1].atoi() > 7 || words[2].atoi() > 1 || words[3].atoi() > 2) begin
        error($sformatf("%s line %0d is not a TLP line", path, number));
        ok = 1'b0;
        continue;
      end
      key = stream_key(words[1].atoi(), words[2].atoi(), words[3].atoi());
      expect_text.push_back(words[5].toupper());
      expect_key.push_back(key);
      expect_link.push_back(-1);
      if (chain_tail.exists(key)) expect_link[chain_tail[key]] = expect_text.size() - 1;
      else                        chain_head[key] = expect_text.size() - 1;
      chain_tail[key] = expect_text.size() - 1;
    end
    $fclose(file);
    return ok;
  endfunction

  function bit open_log(string path);
    log_file = $fopen(path, "w");
    if (log_file == 0) begin
      error($sformatf("cannot write %s", path));
      return 1'b0;
    end
    $fwrite(log_file, "# TLPs received by card %0d: source, channel, kind, then the bytes from header to ECRC\n",
            link);
    return 1'b1;
  endfunction

  function void close_log();
    if (log_file != 0) $fclose(log_file);
    log_file = 0;
  endfunction

  // ==========================================================================
  // Header fields
  // ==========================================================================
  static function string hex_text(logic [7:0] bytes [$]);
    string text;
    text = "";
    foreach (bytes[i]) text = {text, $sformatf("%02X", bytes[i])};
    return text.toupper();
  endfunction

  static function int kind_of(logic [7:0] bytes [$]);
    if (bytes[0][4:0] == 5'b01010) return 2;
    return bytes[0][6] ? 0 : 1;
  endfunction

  static function int length_of(logic [7:0] bytes [$]);
    int length;
    length = int'({bytes[2][1:0], bytes[3]});
    return length == 0 ? 1024 : length;
  endfunction

  static function int payload_of(logic [7:0] bytes [$]);
    return bytes[0][6] ? 4 * length_of(bytes) : 0;
  endfunction

  static function logic [15:0] field16(logic [7:0] bytes [$], int at);
    return {bytes[at], bytes[at + 1]};
  endfunction

  static function logic [31:0] field32(logic [7:0] bytes [$], int at);
    return {bytes[at], bytes[at + 1], bytes[at + 2], bytes[at + 3]};
  endfunction

  // Port that sent a TLP: its requester, or for a completion its completer
  static function int source_of(logic [7:0] bytes [$]);
    logic [15:0] identifier;
    identifier = field16(bytes, 4);
    if (kind_of(bytes) == 2 && identifier == 16'h0000) return CROSSBAR;
    if (identifier[15:8] == 8'h00) return HOST;
    return int'(identifier[15:8]) - 1;
  endfunction

  static function logic [31:0] payload_word(logic [7:0] bytes [$], int header, int index);
    int at;
    at = 4 * header + 4 * index;
    return {bytes[at + 3], bytes[at + 2], bytes[at + 1], bytes[at]};
  endfunction

  // ==========================================================================
  // Arrivals
  // ==========================================================================
  function void arrive(card_tlp tlp);
    int source;
    int kind;
    int key;
    int payload;
    arrivals++;
    if (mistake == "drop" && arrivals == 10) begin
      $display("%t   planted: %s loses a TLP it received", $time, name);
      return;
    end
    source  = source_of(tlp.bytes);
    kind    = kind_of(tlp.bytes);
    payload = payload_of(tlp.bytes);
    key     = stream_key(source, tlp.space, kind);
    received[source][tlp.space][kind]++;
    arrived_start.push_back(tlp.start_time);
    arrived_end.push_back(tlp.end_time);
    arrived_payload.push_back(payload);
    if (log_file != 0) $fwrite(log_file, "%0d %0d %0d %s\n", source, tlp.space, kind, hex_text(tlp.bytes));

    if (tlp.space == 1 && kind == 0 && tlp.bytes[0][4:0] == 5'b10010) begin
      trigger_number.push_back(field32(tlp.bytes, 12));
      trigger_source.push_back(source);
      trigger_start.push_back(tlp.start_time);
      if (mistake == "hold") credit_due.push_back(longint'($time) + 6_000_000);
    end

    // A card with finite VC1 credit returns each one as it takes the TLP
    if (tlp.space == 1 && kind == 0 && mistake != "hold" &&
        (model.initfc_header[1][0] != 0 || model.initfc_data[1][0] != 0))
      credit_due.push_back(longint'($time));
    if (tlp.space == 0 && kind < 2 && source < 5) order_arrived(source, kind);
    if (kind == 2) answer_arrived(tlp, source);
    else if (kind == 1 && tlp.space == 0 && completer_on) read_arrived(tlp);
    else if (kind == 0 && tlp.space == 0) write_arrived(tlp);

    if (source == CROSSBAR) return;
    if (source == HOST && !chain_head.exists(key)) begin
      host_arrivals++;
      return;
    end
    compare(key, hex_text(tlp.bytes), source);
  endfunction

  function void compare(int key, string text, int source);
    int at;
    if (!chain_head.exists(key) || chain_head[key] < 0) begin
      mismatches++;
      error($sformatf("TLP from port %0d channel %0d kind %0d beyond its expected stream: %s", source,
                      key / 4 % 2, key % 4, text.substr(0, 47)));
      return;
    end
    at = chain_head[key];
    if (expect_text[at] == text) begin
      if (gap_allowed.exists(key) && longint'($time) >= gap_closes[key]) gap_allowed[key] = 0;
      chain_head[key] = expect_link[at];
      matched++;
      matched_from[key] = matched_from.exists(key) ? matched_from[key] + 1 : 1;
      return;
    end

    // A stream through a pulled card may lose one run of TLPs at the pull,
    // but what arrives keeps its order
    if (gap_allowed.exists(key) && gap_allowed[key] > 0) begin
      for (int next = expect_link[at]; next >= 0; next = expect_link[next]) begin
        if (expect_text[next] == text) begin
          for (int skip = at; skip != next; skip = expect_link[skip]) begin
            skipped++;
            skipped_from[key] = skipped_from.exists(key) ? skipped_from[key] + 1 : 1;
          end
          gap_allowed[key]--;
          chain_head[key]   = expect_link[next];
          matched++;
          matched_from[key] = matched_from.exists(key) ? matched_from[key] + 1 : 1;
          return;
        end
      end
    end
    mismatches++;
    error($sformatf("TLP from port %0d channel %0d kind %0d differs from its expected stream:\n  expected %s\n  received %s",
                    source, key / 4 % 2, key % 4, expect_text[at].substr(0, 95), text.substr(0, 95)));
  endfunction

  // One more run of TLPs may go missing from the streams of a source, or of
  // every source with -1. The allowance ends at the first TLP of the stream
  // that arrives in order after close_gap, once the pulled card is back.
  function void allow_gap(int source);
    foreach (chain_head[key]) begin
      if (!(source < 0 || key / 8 == source)) continue;
      gap_allowed[key] = gap_allowed.exists(key) ? gap_allowed[key] + 1 : 1;
      gap_closes[key]  = 64'h3FFF_FFFF_FFFF_FFFF;
    end
    if (source >= 0) lenient[source] = 1'b1;
    else for (int port = 0; port < 8; port++) lenient[port] = 1'b1;
  endfunction

  function void close_gap(int source, longint moment);
    foreach (gap_allowed[key])
      if ((source < 0 || key / 8 == source) && gap_closes[key] > moment) gap_closes[key] = moment;
  endfunction

  // TLPs of a stream accounted for: arrived, or lost at a pull
  function int delivered(int key);
    return (matched_from.exists(key) ? matched_from[key] : 0) + (skipped_from.exists(key) ? skipped_from[key] : 0);
  endfunction

  // Every line of every stream has arrived, apart from a pulled card's
  function int missing(output string first);
    int count;
    count = 0;
    first = "";
    foreach (chain_head[key]) begin
      if (lenient[key / 8]) continue;
      for (int at = chain_head[key]; at >= 0; at = expect_link[at]) begin
        if (count == 0) first = $sformatf("port %0d channel %0d kind %0d: %s", key / 8, key / 4 % 2, key % 4,
                                           expect_text[at].substr(0, 47));
        count++;
      end
    end
    return count;
  endfunction

  // Ordinal of this arrival among the reads or writes from its card, and a
  // write that overtook the oldest read of that card still on its way here
  function void order_arrived(int source, int kind);
    int     key;
    int     ordinal;
    longint read_sent;
    longint write_sent;
    key     = source * 2 + kind;
    ordinal = arrival_ordinal.exists(key) ? arrival_ordinal[key] : 0;
    arrival_ordinal[key] = ordinal + 1;
    if (kind != 0 || cards[source] == null || lenient[source] || lenient[link]) return;
    write_sent = cards[source].sent_at(link, 0, ordinal);
    read_sent  = cards[source].sent_at(link, 1, arrival_ordinal.exists(source * 2 + 1) ?
                                                arrival_ordinal[source * 2 + 1] : 0);
    if (read_sent >= 0 && write_sent > read_sent) passed_reads++;
  endfunction

  function longint sent_at(int target, int kind, int ordinal);
    longint key;
    key = ((longint'(target) * 2 + longint'(kind)) << 32) | longint'(ordinal);
    return send_time.exists(key) ? send_time[key] : -1;
  endfunction

  function void write_arrived(card_tlp tlp);
    logic [63:0] address;
    address = tlp.bytes[0][5] ? {field32(tlp.bytes, 8), field32(tlp.bytes, 12)} : {32'h0, field32(tlp.bytes, 8)};
    if (address < window_base(link) || address >= window_base(link) + WINDOW_SIZE)
      error($sformatf("write to %h outside the window of this slot", address));
  endfunction

  // ==========================================================================
  // Completer
  // ==========================================================================
  // The read is answered in pieces of at most the maximum payload, every
  // piece but the last ending on a 64-byte boundary.
  function void read_arrived(card_tlp tlp);
    logic [63:0] address;
    logic [15:0] requester;
    logic [7:0]  tag;
    logic [3:0]  first_be;
    logic [3:0]  last_be;
    logic [63:0] limit;
    int          length;
    int          count;
    int          size;
    int          low;
    int          high;

    requester = field16(tlp.bytes, 4);
    tag       = tlp.bytes[6];
    first_be  = tlp.bytes[7][3:0];
    last_be   = tlp.bytes[7][7:4];
    length    = length_of(tlp.bytes);
    address   = tlp.bytes[0][5] ? {field32(tlp.bytes, 8), field32(tlp.bytes, 12)} : {32'h0, field32(tlp.bytes, 8)};
    address[1:0] = 2'b00;
    if (address < window_base(link) || address >= window_base(link) + WINDOW_SIZE)
      error($sformatf("read of %h outside the window of this slot", address));

    low = 0;
    while (low < 4 && !first_be[low]) low++;
    if (low == 4) low = 0;
    if (length == 1) begin
      high = 3;
      while (high > 0 && !first_be[high]) high--;
      count = first_be == 4'h0 ? 1 : high - low + 1;
    end else begin
      high = 3;
      while (high > 0 && !last_be[high]) high--;
      count = 4 * length - low - (3 - high);
    end
    address += 64'(low);
    reads_answered++;

    while (count > 0) begin
      limit = ((address & ~64'h3) + 64'(mps)) / 64 * 64;
      size  = int'(limit - address) < count ? int'(limit - address) : count;
      owed.push_back(model.completion_tlp(0, requester, tag, address[6:0], count,
                                          (int'(address[1:0]) + size + 3) / 4,
                                          completion_seed(link + 1, requester, tag, address)));
      completions_made++;
      address += 64'(size);
      count   -= size;
    end
  endfunction

  // A completion for a read of this card: from the card that it read, which
  // must carry the next bytes due, or from the crossbar, which ends the read
  function void answer_arrived(card_tlp tlp, int source);
    logic [7:0]  tag;
    logic [2:0]  status;
    int          byte_count;
    int          carried;
    logic [6:0]  lower;
    logic [31:0] seed;
    int          length;
    tag        = tlp.bytes[10];
    status     = tlp.bytes[6][7:5];
    byte_count = int'({tlp.bytes[6][3:0], tlp.bytes[7]});
    if (byte_count == 0) byte_count = 4096;
    lower      = tlp.bytes[11][6:0];
    if (field16(tlp.bytes, 8) != model.card_id()) begin
      error($sformatf("completion for requester %h", field16(tlp.bytes, 8)));
      return;
    end
    if (!read_left.exists(int'(tag))) begin
      error($sformatf("completion from port %0d with tag %0d, which has no read outstanding", source, tag));
      return;
    end
    if (byte_count != read_left[int'(tag)] || lower != read_next[int'(tag)][6:0]) begin
      error($sformatf("completion from port %0d, tag %0d: byte count %0d and lower address %h, the read owes %0d from %h",
                      source, tag, byte_count, lower, read_left[int'(tag)], read_next[int'(tag)][6:0]));
      return;
    end
    if (source == CROSSBAR) begin
      if (status == 3'b100) reads_aborted++;
      else if (status == 3'b001) reads_unsupported++;
      else error($sformatf("crossbar completion with status %b", status));
      if (tlp.bytes[0][6]) error("crossbar completion with data");
      read_left.delete(int'(tag));
      read_next.delete(int'(tag));
      read_target.delete(int'(tag));
      return;
    end
    if (status != 3'b000 || source != read_target[int'(tag)]) begin
      error($sformatf("completion with status %b from port %0d for a read of port %0d", status, source,
                      read_target[int'(tag)]));
      return;
    end

    // The payload follows the seed of the bytes due, so a completion of an
    // older read with the same tag cannot pass
    length  = length_of(tlp.bytes);
    carried = 4 * length - int'(lower[1:0]);
    if (carried > byte_count) carried = byte_count;
    seed = completion_seed(source + 1, model.card_id(), tag, read_next[int'(tag)]);
    for (int k = 0; k < length; k++)
      if (payload_word(tlp.bytes, 3, k) != card_link_model::payload_word(seed, k)) begin
        error($sformatf("completion from port %0d, tag %0d: payload word %0d is %h, the bytes due give %h", source,
                        tag, k, payload_word(tlp.bytes, 3, k), card_link_model::payload_word(seed, k)));
        break;
      end
    read_left[int'(tag)] -= carried;
    read_next[int'(tag)] += 64'(carried);
    if (read_left[int'(tag)] == 0) begin
      reads_done++;
      read_left.delete(int'(tag));
      read_next.delete(int'(tag));
      read_target.delete(int'(tag));
    end
  endfunction

  // ==========================================================================
  // Sending
  // ==========================================================================
  function void link_went_down();
    completions_dropped += owed.size();
    owed.delete();
    reads_abandoned += read_left.size();
    read_left.delete();
    read_next.delete();
    read_target.delete();
    triggers.delete();
  endfunction

  function void queue_item();
    card_tlp     tlp;
    logic [63:0] address;
    int          target;
    address = item_address[next_item];
    target  = int'((address - window_start) / WINDOW_SIZE);
    if (item_read[next_item]) begin
      tlp = model.read_tlp(0, address, item_bytes[next_item], item_tag[next_item]);
      read_left[int'(item_tag[next_item])]   = item_bytes[next_item];
      read_next[int'(item_tag[next_item])]   = address;
      read_target[int'(item_tag[next_item])] = target;
      reads_sent++;
    end else begin
      tlp = model.write_tlp(0, address, item_bytes[next_item], item_tag[next_item], item_seed[next_item]);
    end
    model.send(tlp);
    next_item++;
  endfunction

  // The list ran out before the given time
  function bit dry_before(longint moment);
    return ran_dry && dry_at < moment;
  endfunction

  function void send_trigger(int target, int round_number);
    logic [31:0] number;
    number = trigger_number_of(round_number, link);
    triggers.push_back(model.message_tlp(1, {8'(target + 1), 8'h00}, number, 8'(round_number), number));
  endfunction

  // Keep a few TLPs waiting at the card: triggers first, then the
  // completions it owes, then its own list. A read waits while its tag is
  // still owed bytes.
  function void top_up();
    if (!model.up || !model.root_second_seen) return;
    while (triggers.size() > 0) model.pending.push_front(triggers.pop_front());
    while (owed.size() > 0) model.send(owed.pop_front());
    while (running && model.pending.size() < DEPTH) begin
      if (next_item >= item_read.size()) begin
        if (!ran_dry) dry_at = longint'($time);
        ran_dry = 1'b1;
        return;
      end
      if (item_read[next_item] && read_left.exists(int'(item_tag[next_item]))) return;
      queue_item();
    end
  endfunction

  // Destination of a TLP this card sends: the window of a request, the
  // target of a message, the requester of a completion
  static function int target_of(logic [7:0] bytes [$]);
    logic [63:0] address;
    if (kind_of(bytes) == 2) return bytes[8] == 8'h00 ? HOST : int'(bytes[8]) - 1;
    if (bytes[0][4:0] == 5'b10010) return int'(bytes[8]) - 1;
    address = bytes[0][5] ? {field32(bytes, 8), field32(bytes, 12)} : {32'h0, field32(bytes, 8)};
    return int'((address - window_start) / WINDOW_SIZE);
  endfunction

  function void sent(card_tlp tlp);
    int target;
    int kind;
    int key;
    target = target_of(tlp.bytes);
    kind   = kind_of(tlp.bytes);
    sent_start.push_back(tlp.start_time);
    sent_end.push_back(tlp.end_time);
    sent_payload.push_back(payload_of(tlp.bytes));
    sent_target.push_back(target);
    sent_vc.push_back(tlp.space);
    sent_kind.push_back(kind);
    if (tlp.space == 1 && tlp.bytes[0][4:0] == 5'b10010) begin
      trigger_sent.push_back(field32(tlp.bytes, 12));
      trigger_sent_at.push_back(tlp.end_time);
    end
    if (tlp.space == 0 && kind < 2 && target >= 0 && target < 5) begin
      key = target * 2 + kind;
      send_ordinal[key] = send_ordinal.exists(key) ? send_ordinal[key] + 1 : 1;
      send_time[(longint'(key) << 32) | (longint'(send_ordinal[key]) - 1)] = tlp.start_time;
    end
  endfunction

  function longint trigger_sent_end(logic [31:0] number);
    for (int i = trigger_sent.size() - 1; i >= 0; i--) if (trigger_sent[i] == number) return trigger_sent_at[i];
    return -1;
  endfunction

  function void service();
    while (credit_due.size() > 0 && credit_due[0] <= longint'($time)) begin
      void'(credit_due.pop_front());
      model.credit(1, 0, 1, 1);
    end
    while (model.outbox.size() > 0) sent(model.outbox.pop_front());
    while (model.inbox.size() > 0) arrive(model.inbox.pop_front());
    if (model.link_ups != seen_link_ups) begin
      seen_link_ups = model.link_ups;
      link_went_down();
    end
    if (!model.up && (owed.size() > 0 || read_left.size() > 0 || triggers.size() > 0)) link_went_down();
    top_up();
  endfunction

  // ==========================================================================
  // Rates
  // ==========================================================================
  // Payload in MB/s over a window, each TLP's payload spread over its time
  // on the wire
  static function real spread(longint starts [$], longint ends [$], int payloads [$], longint opened, longint closed);
    real    bytes;
    longint low;
    longint high;
    bytes = 0.0;
    foreach (starts[i]) begin
      if (ends[i] <= opened || starts[i] >= closed || ends[i] <= starts[i]) continue;
      low  = starts[i] < opened ? opened : starts[i];
      high = ends[i] > closed ? closed : ends[i];
      bytes += real'(payloads[i]) * real'(high - low) / real'(ends[i] - starts[i]);
    end
    return bytes * 1.0e6 / real'(closed - opened);
  endfunction

  function real sent_rate(longint opened, longint closed);
    return spread(sent_start, sent_end, sent_payload, opened, closed);
  endfunction

  function real received_rate(longint opened, longint closed);
    return spread(arrived_start, arrived_end, arrived_payload, opened, closed);
  endfunction

endclass
