// ============================================================================
// system_host.svh : host system runs of the root card testbench
// ============================================================================

  // ==========================================================================
  // Host API
  // ==========================================================================
  // Tags 00h to 7Fh belong to the host load and C0h to EFh to these tasks.
  // Every task waits for its answer, up to 2 ms.
  logic [7:0] host_api_tag = 8'hC0;

  function automatic logic [7:0] host_next_tag();
    host_api_tag = host_api_tag == 8'hEF ? 8'hC0 : host_api_tag + 8'd1;
    return host_api_tag;
  endfunction

  // Open a 16 MB window for every slot at 1000_0000h + 100_0000h x link
  task automatic host_open_windows();
    logic [31:0] value;
    bit          ok;
    for (int link = 0; link < 5; link++) begin
      host_register_write(16'h3010 + 16'(16 * link), 32'(slot_window(link)));
      host_register_write(16'h3014 + 16'(16 * link), 32'h0);
      host_register_write(16'h3018 + 16'(16 * link), 32'h0100_0000);
      host_register_write(16'h301C + 16'(16 * link), 32'h0);
    end
    host_register_read(16'h3058, value, ok);
    expect_true(ok && value == 32'h0100_0000, $sformatf("window size of slot 4 reads %h through the host", value));
  endtask

  // Register write through the host
  task automatic host_register_write(input logic [15:0] address, input logic [31:0] data);
    void'(u_host.send_records(SPACE_BULK, '{record_header(REC_REG_WRITE, host_next_tag(), 4'h0, 4'h0, 8'd1),
                                            32'(address), data}));
  endtask

  // Register read through the host
  task automatic host_register_read(input logic [15:0] address, output logic [31:0] data, output bit ok);
    host_record answer;
    logic [7:0] tag;
    tag = host_next_tag();
    void'(u_host.send_records(SPACE_BULK, '{record_header(REC_REG_READ, tag, 4'h0, 4'h0, 8'd1), 32'(address)}));
    host_wait_answer(tag, REC_REG_DATA, 2000, answer);
    ok   = answer != null;
    data = ok ? answer.words[2] : 32'h0;
  endtask

  // Memory write of bytes of the payload pattern from seed to a slot window
  task automatic host_memory_write(input logic [63:0] address, input int bytes, input logic [31:0] seed);
    void'(u_host.send_records(SPACE_BULK, host_write_words(host_next_tag(), address, bytes, seed), bytes));
  endtask

  // Memory read from a slot window, each answer checked against the slot memory
  task automatic host_memory_read(input logic [63:0] address, input int bytes, output bit ok);
    logic [7:0] tag;
    tag = host_next_tag();
    void'(u_host.send_records(SPACE_BULK, host_read_words(tag, address, bytes)));
    host_check_read(tag, address, bytes, ok);
  endtask

  // Trigger record to the slot of link target, with its pin-to-pin latency
  task automatic host_trigger(input int target, input logic [31:0] number, input logic [31:0] data,
                              output longint latency_ps);
    host_frame frame;
    frame = u_host.send_records(SPACE_TRIGGER, '{record_header(REC_TRIGGER, host_next_tag(), 4'h0, 4'h0, 8'd1),
                                                 {8'(target + 1), 16'h0000, 8'h7F}, number, data});
    host_trigger_latency(frame, target, number, latency_ps);
  endtask

  // Host load at line rate both ways: 1 KB writes to every slot and 1 KB
  // reads from every slot, each answer checked against the slot memory
  task automatic host_load_start();
    host_load_on = 1'b1;
  endtask

  // Stop the host load and wait until its last read is answered
  task automatic host_load_stop();
    host_load_on = 1'b0;
    wait (!host_load_busy);
  endtask

  // ==========================================================================
  // Records
  // ==========================================================================
  localparam logic [31:0] SLOT_SEED_BASE = 32'h1357_9BDF;
  localparam logic [31:0] SLOT_SEED_LINK = 32'h0101_0101;
  localparam logic [31:0] PATTERN_STEP   = 32'h9E37_79B9;

  function automatic logic [63:0] slot_window(input int link);
    return 64'h1000_0000 + 64'(link) * 64'h0100_0000;
  endfunction

  function automatic logic [31:0] slot_word(input int link, input logic [63:0] address);
    return SLOT_SEED_BASE + SLOT_SEED_LINK * 32'(link) + 32'(address[31:2]) * PATTERN_STEP;
  endfunction

  function automatic void host_span(input logic [63:0] address, input int bytes, output int length,
                                    output logic [3:0] first_be, output logic [3:0] last_be);
    logic [63:0] last;
    last   = address + 64'(bytes) - 64'd1;
    length = int'(last[63:2] - address[63:2]) + 1;
    first_be = 4'(4'hF << address[1:0]);
    last_be  = 4'hF >> (2'd3 - last[1:0]);
    if (length == 1) begin
      first_be = first_be & last_be;
      last_be  = 4'h0;
    end
  endfunction

  function automatic host_words_t host_write_words(input logic [7:0] tag, input logic [63:0] address,
                                                   input int bytes, input logic [31:0] seed);
    host_words_t content;
    int          length;
    logic [3:0]  first_be;
    logic [3:0]  last_be;
    logic [31:0] value;
    host_span(address, bytes, length, first_be, last_be);
    content.push_back(record_header(REC_MEM_WRITE, tag, last_be, first_be, 8'(length)));
    content.push_back(address[63:32]);
    content.push_back({address[31:2], 2'b00});
    for (int k = 0; k < length; k++) begin
      value = seed + 32'(k) * PATTERN_STEP;
      content.push_back({value[7:0], value[15:8], value[23:16], value[31:24]});
    end
    return content;
  endfunction

  function automatic host_words_t host_read_words(input logic [7:0] tag, input logic [63:0] address,
                                                  input int bytes);
    host_words_t content;
    int          length;
    logic [3:0]  first_be;
    logic [3:0]  last_be;
    host_span(address, bytes, length, first_be, last_be);
    content.push_back(record_header(REC_MEM_READ, tag, last_be, first_be, 8'(length)));
    content.push_back(address[63:32]);
    content.push_back({address[31:2], 2'b00});
    return content;
  endfunction

  // Answers are taken in arrival order, each one once
  int host_answer_scan = 0;

  task automatic host_wait_answer(input logic [7:0] tag, input logic [7:0] kind, input int limit_us,
                                  output host_record answer);
    time        deadline;
    int         index;
    host_record record;
    deadline = $time + time'(limit_us) * US;
    answer   = null;
    while ($time < deadline) begin
      while (host_answer_scan < u_host.records.size() && u_host.records[host_answer_scan].used) host_answer_scan++;
      for (index = host_answer_scan; index < u_host.records.size(); index++) begin
        record = u_host.records[index];
        if (!record.used && record.tag() == tag && record.space == SPACE_BULK &&
            (record.kind() == kind || record.kind() == REC_ERROR)) begin
          record.used = 1'b1;
          answer      = record;
          if (answer.kind() != kind) test_error($sformatf("host tag %h answered with %s", tag, answer.text()));
          return;
        end
      end
      #(1000ns);
    end
    if (!host_load_lossy) test_error($sformatf("no answer to host tag %h within %0d us", tag, limit_us));
  endtask

  // The answers of one read: MEM_DATA records of the slot memory pattern
  // until the Byte Count is covered
  task automatic host_check_read(input logic [7:0] tag, input logic [63:0] address, input int bytes, output bit ok);
    host_record  answer;
    int          link;
    int          carried;
    logic [31:0] expected;
    logic [63:0] at;
    ok   = 1'b1;
    link = int'(address[31:24]) - 16;
    at   = address;
    while (bytes > 0) begin
      host_wait_answer(tag, REC_MEM_DATA, host_load_lossy ? 150 : 2000, answer);
      if (answer == null || answer.kind() != REC_MEM_DATA) begin
        ok = 1'b0;
        return;
      end
      carried = 4 * (answer.words.size() - 2) - int'(answer.words[1][1:0]);

      // A root frame lost on the wire takes answers with it, and the read
      // goes on from the next answer that arrives
      if (host_load_lossy && int'(answer.words[1][27:16]) < bytes && answer.words[1][31:29] == 0) begin
        at    += 64'(bytes - int'(answer.words[1][27:16]));
        bytes  = int'(answer.words[1][27:16]);
        ok     = 1'b0;
      end
      if (answer.words[1][27:16] != 12'(bytes) || answer.words[1][6:0] != at[6:0] || answer.words[1][31:29] != 0) begin
        test_error($sformatf("read %h: completion word %h for %0d bytes at %h", tag, answer.words[1], bytes, at));
        ok = 1'b0;
      end
      for (int k = 2; k < answer.words.size(); k++) begin
        expected = slot_word(link, {at[63:2], 2'b00} + 64'(4 * k) - 64'd8);
        if (answer.words[k] != expected) begin
          test_error($sformatf("read %h: data word %0d is %h, slot %0d holds %h", tag, k - 2, answer.words[k],
                               link, expected));
          ok = 1'b0;
          break;
        end
      end
      if (carried <= 0) return;
      at    += 64'(carried);
      bytes -= carried;
    end
  endtask

  // Pin-to-pin latency of a host trigger: from the last symbol of its frame
  // at the RGMII receive pins to the first symbol of its TLP at the slot.
  // The card model times the END column, so the TLP's columns before it are
  // taken off, and the board delay is left in.
  // With from_host set, the latency runs from the moment the host had the
  // trigger instead, which also covers a frame sent again.
  task automatic host_trigger_latency(input host_frame frame, input int target, input logic [31:0] number,
                                      output longint latency_ps, input bit from_host = 1'b0);
    time    deadline;
    longint first_ps;
    longint start_ps;
    int     found;
    int     columns;
    int     k;
    string  line;
    latency_ps = -1;
    deadline   = $time + 200 * US;
    while (frame.end_ps < 0 && $time < deadline) #(100ns);
    start_ps = from_host ? frame.queued_ps : frame.end_ps;
    found = -1;
    while (found < 0 && $time < deadline) begin
      for (int n = 0; n < link_model[target].vc1_ends.size() && found < 0; n++) begin
        k    = from_host ? n : link_model[target].vc1_ends.size() - 1 - n;
        line = link_model[target].first_copy[4096 + k % 4096];
        if (host_line_word(line, 15) == number && link_model[target].vc1_ends[k] > start_ps) found = k;
      end
      if (found < 0) #(100ns);
    end
    if (found < 0) begin
      test_error($sformatf("trigger %h: no VC1 TLP at slot %0d within 200 us", number, target));
      return;
    end
    columns    = (host_line_count(line) + 2) / 3;
    first_ps   = link_model[target].vc1_ends[found] - 64'(columns - 1) * 64'd20_833;
    latency_ps = first_ps - start_ps;
  endtask

  // ==========================================================================
  // TLP lines of the card model
  // ==========================================================================
  function automatic logic [3:0] host_nibble(input byte character);
    byte value;
    if (character >= "a")      value = character - 8'd87;
    else if (character >= "A") value = character - 8'd55;
    else                       value = character - 8'd48;
    return value[3:0];
  endfunction

  // A line holds the channel, sequence number and symbol count, then the
  // symbols as three hex digits each
  function automatic int host_symbols_start(input string line);
    int spaces;
    spaces = 0;
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] == " ") spaces++;
      if (spaces == 3) return i + 1;
    end
    return line.len();
  endfunction

  function automatic int host_line_count(input string line);
    int value;
    int spaces;
    value  = 0;
    spaces = 0;
    for (int i = 0; i < line.len() && spaces < 3; i++) begin
      if (line[i] == " ") spaces++;
      else if (spaces == 2) value = value * 10 + int'(line[i]) - 48;
    end
    return value;
  endfunction

  function automatic logic [7:0] host_line_byte(input string line, input int index);
    int          at;
    logic [7:0]  value;
    byte         character;
    at    = host_symbols_start(line) + 4 * index + 1;
    value = 0;
    for (int i = 0; i < 2; i++) begin
      if (at + i >= line.len()) return 8'h00;
      character = line[at + i];
      value = {value[3:0], host_nibble(character)};
    end
    return value;
  endfunction

  // Symbol index counts from STP, so header DW n starts at symbol 3 + 4n
  function automatic logic [31:0] host_line_word(input string line, input int index);
    return {host_line_byte(line, index), host_line_byte(line, index + 1), host_line_byte(line, index + 2),
            host_line_byte(line, index + 3)};
  endfunction

  // ==========================================================================
  // Slot memories
  // ==========================================================================
  // Every card answers each read in its window with the pattern of
  // slot_word, cut at its maximum payload, apart from the last megabyte of
  // the window, which never answers, and the megabyte below it, which
  // answers after address bits 19:12 times 10 us. The card-side completer
  // of the peer runs is not used here.
  int  host_mps [5] = '{256, 256, 256, 256, 256};
  int  slot_seen [5];
  int  slot_reads [5];
  int  slot_silent [5];

  task automatic slot_answer(input int link, input string line);
    logic [7:0]  format;
    int          length;
    logic [3:0]  first_be;
    logic [3:0]  last_be;
    logic [15:0] requester;
    logic [7:0]  tag;
    logic [63:0] address;
    int          bytes;
    int          low;
    int          high;

    format = host_line_byte(line, 3);
    if (format != 8'h00 && format != 8'h20) return;
    length    = int'({host_line_byte(line, 5)[1:0], host_line_byte(line, 6)});
    length    = length == 0 ? 1024 : length;
    requester = {host_line_byte(line, 7), host_line_byte(line, 8)};
    tag       = host_line_byte(line, 9);
    {last_be, first_be} = host_line_byte(line, 10);
    address = format == 8'h20 ? {host_line_word(line, 11), host_line_word(line, 15)} : {32'h0, host_line_word(line, 11)};
    address[1:0] = 2'b00;
    low  = 0;
    high = 3;
    while (low < 3 && !first_be[low]) low++;
    if (length == 1) begin
      while (high > 0 && !first_be[high]) high--;
      bytes = high - low + 1;
    end else begin
      while (high > 0 && !last_be[high]) high--;
      bytes = 4 * length - low - (3 - high);
    end
    address += 64'(low);
    slot_reads[link]++;
    if (address[23:20] == 4'hF) begin
      slot_silent[link]++;
      return;
    end
    if (address[23:20] == 4'hE) begin
      fork
        begin
          automatic int          late_link      = link;
          automatic logic [15:0] late_requester = requester;
          automatic logic [7:0]  late_tag       = tag;
          automatic logic [63:0] late_address   = address;
          automatic int          late_bytes     = bytes;
          #(time'(late_address[19:12]) * 10 * US);
          slot_send(late_link, late_requester, late_tag, late_address, late_bytes);
        end
      join_none
      return;
    end
    slot_send(link, requester, tag, address, bytes);
  endtask

  task automatic slot_send(input int link, input logic [15:0] requester, input logic [7:0] tag,
                           input logic [63:0] address, input int bytes);
    int chunk;
    int dws;
    while (bytes > 0) begin
      chunk = host_mps[link] - int'(address % 64'(host_mps[link]));
      if (chunk > bytes) chunk = bytes;
      dws = (int'(address[1:0]) + chunk + 3) / 4;
      link_model[link].send(link_model[link].completion_tlp(0, requester, tag, address[6:0], bytes, dws,
                                                            slot_word(link, address)));
      address += 64'(chunk);
      bytes   -= chunk;
    end
  endtask

  task automatic slot_memories();
    for (int link = 0; link < 5; link++) slot_seen[link] = 0;
    forever begin
      #(50ns);
      for (int link = 0; link < 5; link++) begin
        if (link_model[link].logged[0] < slot_seen[link]) slot_seen[link] = 0;
        while (slot_seen[link] < link_model[link].logged[0]) begin
          slot_answer(link, link_model[link].first_copy[slot_seen[link] % 4096]);
          slot_seen[link]++;
        end
      end
    end
  endtask

  // ==========================================================================
  // Host load
  // ==========================================================================
  bit     host_load_on    = 1'b0;
  bit     host_load_lossy = 1'b0;
  bit     host_load_busy = 1'b0;
  int     host_load_reads;
  int     host_load_writes;
  int     host_load_errors;

  task automatic host_load();
    logic [7:0]  tag;
    logic [63:0] address;
    int          link;
    int          outstanding [$];
    logic [63:0] read_at [256];
    bit          ok;
    tag = 8'h00;
    forever begin
      wait (host_load_on);
      host_load_busy = 1'b1;
      while (host_load_on) begin
        // keep two frames queued at the host, so it sends at line rate
        while (u_host.outgoing.size() >= 2) #(1000ns);
        link    = int'($urandom_range(0, 4));
        address = slot_window(link) + 64'($urandom_range(0, 8191)) * 64'd1024;
        void'(u_host.send_records(SPACE_BULK, host_write_words(tag, address, 1024, $urandom), 1024));
        host_load_writes++;
        tag = tag == 8'h7F ? 8'h00 : tag + 8'd1;
        link    = int'($urandom_range(0, 4));
        address = slot_window(link) + 64'($urandom_range(0, 2047)) * 64'd4096;
        void'(u_host.send_records(SPACE_BULK, host_read_words(tag, address, 1024)));
        read_at[tag] = address;
        outstanding.push_back(int'(tag));
        host_load_reads++;
        tag = tag == 8'h7F ? 8'h00 : tag + 8'd1;
        if (outstanding.size() > 8) begin
          host_check_read(8'(outstanding[0]), read_at[outstanding[0]], 1024, ok);
          if (!ok) host_load_errors++;
          void'(outstanding.pop_front());
        end
      end
      while (outstanding.size() > 0) begin
        host_check_read(8'(outstanding[0]), read_at[outstanding[0]], 1024, ok);
        if (!ok) host_load_errors++;
        void'(outstanding.pop_front());
      end
      host_load_busy = 1'b0;
    end
  endtask

  // ==========================================================================
  // Scripts of host_script.py
  // ==========================================================================
  string host_lines [$];

  task automatic host_read_script(input string path, output bit ok);
    int    file;
    string line;
    ok   = 1'b0;
    file = $fopen(path, "r");
    if (file == 0) begin
      test_error($sformatf("cannot open the host script %s", path));
      return;
    end
    while (!$feof(file)) begin
      line = "";
      if ($fgets(line, file) == 0) break;
      while (line.len() > 0 && (line[line.len() - 1] == "\n" || line[line.len() - 1] == "\r"))
        line = line.substr(0, line.len() - 2);
      if (line.len() == 0 || line[0] == "#") continue;
      host_lines.push_back(line);
    end
    $fclose(file);
    ok = host_lines.size() > 0;
    if (!ok) test_error($sformatf("the host script %s holds no command", path));
  endtask

  function automatic void host_split(input string line, output string fields[$]);
    string word;
    fields.delete();
    word = "";
    for (int i = 0; i <= line.len(); i++) begin
      if (i == line.len() || line[i] == " ") begin
        if (word.len() > 0) fields.push_back(word);
        word = "";
      end else begin
        word = {word, line.substr(i, i)};
      end
    end
  endfunction

  function automatic logic [31:0] host_hex(input string word);
    logic [31:0] value;
    byte         character;
    value = 0;
    for (int i = 0; i < word.len(); i++) begin
      character = word[i];
      value = {value[27:0], host_nibble(character)};
    end
    return value;
  endfunction

  // Setup commands before the first step: maximum payload and card InitFC
  task automatic host_setup(output bit ok);
    string fields[$];
    ok = 1'b1;
    foreach (host_lines[i]) begin
      host_split(host_lines[i], fields);
      if (fields[0] == "mps") begin
        host_mps[fields[1].atoi()] = fields[2].atoi();
      end else if (fields[0] == "initfc") begin
        link_model[fields[1].atoi()].set_initfc(fields[2].atoi(), fields[3].atoi(), fields[4].atoi(), fields[5].atoi());
      end else if (fields[0] == "slow") begin
        link_model[fields[1].atoi()].set_initfc(0, 0, fields[2].atoi(), fields[3].atoi());
        link_model[fields[1].atoi()].credit_delay = longint'(fields[4].atoi()) * US;
      end else if (fields[0] == "step" || fields[0] == "stream") begin
        continue;
      end else if (!(fields[0] inside {"frame", "delay_us", "message", "credit", "ahead"})) begin
        test_error($sformatf("host script: unknown command %s", host_lines[i]));
        ok = 1'b0;
      end
    end
  endtask

  host_frame host_trigger_frames [$];
  int        host_trigger_targets [$];
  logic [31:0] host_trigger_numbers [$];

  // The next frame goes ahead of the queued ones, given to the host at the
  // end of a frame on its line or while the line is idle
  bit        host_ahead = 1'b0;

  task automatic host_frame_command(input string fields[$]);
    host_words_t records;
    host_frame   frame;
    int          space;
    int          sequence_number;
    space = fields[1] == "bulk" ? SPACE_BULK : fields[1] == "trigger" ? SPACE_TRIGGER : SPACE_ACK;
    sequence_number = fields[2].atoi();
    for (int i = 5; i < fields.size(); i++) records.push_back(host_hex(fields[i]));
    for (int i = 0; i < records.size(); i += 1 + record_words(records[i])) begin
      if (record_words(records[i]) < 0) break;
      if (records[i][31:24] == REC_MEM_READ && records[i + 2][23:20] != 4'hF) host_reads_sent++;
    end
    if (host_ahead) wait (!u_host.sending);
    if (space != SPACE_ACK && sequence_number == u_host.next_send[space])
      frame = u_host.send_records(space, records, fields[4].atoi(), host_ahead);
    else
      frame = u_host.send_other(space, sequence_number, records);
    if (space == SPACE_TRIGGER)
      for (int i = 0; i + 3 < records.size(); i += 4) begin
        if (records[i + 1][7:0] != 8'h7F) continue;
        host_trigger_frames.push_back(frame);
        host_trigger_targets.push_back(int'(records[i + 1][31:24]) - 1);
        host_trigger_numbers.push_back(records[i + 2]);
      end
    host_ahead = 1'b0;
  endtask

  // Reads that the slot memories answer, and those that have ended with
  // their last MEM_DATA or an ERROR record
  int host_reads_sent  = 0;
  int host_reads_ended = 0;
  int host_read_scan   = 0;

  function automatic void host_count_reads();
    host_record record;
    for (; host_read_scan < u_host.records.size(); host_read_scan++) begin
      record = u_host.records[host_read_scan];
      if (record.kind() == REC_MEM_DATA &&
          int'(record.words[1][27:16]) <= 4 * (record.words.size() - 2) - int'(record.words[1][1:0]))
        host_reads_ended++;
      if (record.kind() == REC_ERROR && record.words[1][7:0] == REC_MEM_READ) host_reads_ended++;
    end
  endfunction

  // Quiet: the host has sent and seen acknowledged every frame and every
  // answered read has ended, no card has a TLP to send or a credit still to
  // return, none has received a TLP or returned a credit for 5 us, and no
  // root frame has arrived for 10 us
  task automatic host_quiet(input int limit_us);
    time deadline;
    bit  idle;
    deadline = $time + time'(limit_us) * US;
    idle     = 1'b0;
    while (!idle && $time < deadline) begin
      #(2 * US);
      host_count_reads();
      idle = u_host.outgoing.size() == 0 && !u_host.sending && u_host.all_acknowledged() &&
             host_reads_ended >= host_reads_sent &&
              longint'($time) - u_host.last_root_frame_ps > 10 * US;
      for (int link = 0; link < 5; link++)
        idle &= link_model[link].pending.size() == 0 && link_model[link].credits_settled(longint'($time), 5 * US) &&
                link_model[link].quiet_for(longint'($time), 5 * US);
    end
    if (!idle) test_error($sformatf("host run not quiet within %0d us (%0d frames unacknowledged, %0d of %0d reads ended)",
                                     limit_us, u_host.unacknowledged(), host_reads_ended, host_reads_sent));
  endtask

  task automatic host_play(input bit stream);
    string fields[$];
    foreach (host_lines[i]) begin
      host_split(host_lines[i], fields);
      case (fields[0])
        "step":     if (!stream && i > 0) host_quiet(2000);
        "frame":    host_frame_command(fields);
        "delay_us": run_for(fields[1].atoi());
        "ahead":    host_ahead = 1'b1;
        "message":  link_model[fields[1].atoi()].send(link_model[fields[1].atoi()].message_tlp(
                      1, {8'(fields[2].atoi()), 8'h00}, 32'(fields[3].atoi()), 8'(fields[4].atoi()), host_hex(fields[5])));
        "credit":   begin
          host_quiet(2000);
          $display("%t   slot %0d gets credit back after %0d VC0 and %0d VC1 TLPs", $time, fields[1].atoi(),
                   link_model[fields[1].atoi()].tlps[0], link_model[fields[1].atoi()].tlps[1]);
          link_model[fields[1].atoi()].credit(fields[2].atoi(), fields[3].atoi(), fields[4].atoi(), fields[5].atoi());
        end
        default:    ;
      endcase
    end
    host_quiet(3000);
  endtask

  // ==========================================================================
  // Checks against the model
  // ==========================================================================
  task automatic host_load_records(input string path, output string lines[$]);
    int    file;
    string line;
    lines.delete();
    file = $fopen(path, "r");
    if (file == 0) begin
      test_error($sformatf("cannot open the expected records %s", path));
      return;
    end
    while (!$feof(file)) begin
      line = "";
      if ($fgets(line, file) == 0) break;
      while (line.len() > 0 && (line[line.len() - 1] == "\n" || line[line.len() - 1] == "\r"))
        line = line.substr(0, line.len() - 2);
      if (line.len() == 0 || line[0] == "#") continue;
      lines.push_back(line);
    end
    $fclose(file);
  endtask

  // Records of one space in the model's order, or per tag where reads of
  // several slots overlap; lost root frames are allowed in the reset run
  task automatic host_compare(input int space, input string expected[$], input bit by_tag, input int allowed_missing);
    string queues [256][$];
    int    missing;
    int    shown;
    string got;
    logic [31:0] header;
    shown = 0;
    if (!by_tag) begin
      for (int i = 0; i < u_host.stream[space].size() || i < expected.size(); i++) begin
        got = i < u_host.stream[space].size() ? u_host.stream[space][i].text() : "(none)";
        if (i >= expected.size() || got != expected[i]) begin
          test_error($sformatf("%s record %0d differs from the model:\n  model %s\n  root  %s",
                               space == 0 ? "bulk" : "trigger", i, i < expected.size() ? expected[i] : "(none)",
                               got));
          if (++shown >= 5) break;
        end
      end
    end else begin
      foreach (expected[i]) begin
        header = host_hex(expected[i].substr(0, 7));
        queues[header[23:16]].push_back(expected[i]);
      end
      foreach (u_host.stream[space][i]) begin
        got = u_host.stream[space][i].text();
        while (queues[u_host.stream[space][i].tag()].size() > 0 && allowed_missing > 0 &&
               queues[u_host.stream[space][i].tag()][0] != got) begin
          void'(queues[u_host.stream[space][i].tag()].pop_front());
          allowed_missing--;
        end
        if (queues[u_host.stream[space][i].tag()].size() == 0 ||
            queues[u_host.stream[space][i].tag()][0] != got) begin
          test_error($sformatf("%s record %0d (tag %h) differs from the model:\n  model %s\n  root  %s",
                               space == 0 ? "bulk" : "trigger", i, u_host.stream[space][i].tag(),
                               queues[u_host.stream[space][i].tag()].size() > 0 ?
                               queues[u_host.stream[space][i].tag()][0] : "(none)", got));
          if (++shown >= 5) break;
          continue;
        end
        void'(queues[u_host.stream[space][i].tag()].pop_front());
      end
      missing = 0;
      for (int t = 0; t < 256; t++) missing += queues[t].size();
      if (missing > allowed_missing)
        test_error($sformatf("%0d %s records of the model never reached the host", missing,
                             space == 0 ? "bulk" : "trigger"));
    end
    $display("%t   %s records: %0d received, %0d in the model", $time, space == 0 ? "bulk" : "trigger",
             u_host.stream[space].size(), expected.size());
  endtask

  task automatic host_results(input string expect_path, input bit by_tag, input int allowed_missing);
    string expected[$];
    string dump_path;
    int    dump;
    if ($value$plusargs("host_dump=%s", dump_path)) begin
      dump = $fopen(dump_path, "w");
      foreach (u_host.records[i])
        $fwrite(dump, "%0d %0d %s\n", u_host.records[i].space, u_host.records[i].arrival_ps / 1000,
                u_host.records[i].text());
      $fclose(dump);
    end
    host_load_records({expect_path, "/host_bulk.rec"}, expected);
    host_compare(SPACE_BULK, expected, by_tag, allowed_missing);
    host_load_records({expect_path, "/host_trigger.rec"}, expected);
    host_compare(SPACE_TRIGGER, expected, by_tag, allowed_missing);
    for (int link = 0; link < 5; link++) begin
      link_model[link].finish_compare();
      $display("%t   slot %0d: %0d and %0d TLPs on VC0 and VC1, %0d of %0d and %0d of %0d expected lines, %0d reads, %0d mismatches",
               $time, link, link_model[link].tlps[0], link_model[link].tlps[1], link_model[link].expected_next[0],
               link_model[link].expected_count(0), link_model[link].expected_next[1],
               link_model[link].expected_count(1), slot_reads[link], link_model[link].mismatches);
      expect_true(link_model[link].errors == 0,
                  $sformatf("card %0d link layer counted %0d errors", link, link_model[link].errors));
    end
    $display("%t   host: %0d frames sent, %0d resent, %0d bulk, %0d trigger and %0d acknowledge-only frames received, %0d cut, %0d lost, bulk window peak %0d bytes",
             $time, u_host.frames_to_root, u_host.frames_resent, u_host.root_frames[0], u_host.root_frames[1],
             u_host.root_frames[2], u_host.frames_cut, u_host.root_lost, u_host.window_peak);
    expect_true(u_host.errors == 0, $sformatf("host model counted %0d errors", u_host.errors));
    expect_true(u_mdio.errors == 0, $sformatf("MDIO PHY model counted %0d errors", u_mdio.errors));
  endtask

  // ==========================================================================
  // Bring-up of the host runs
  // ==========================================================================
  task automatic host_bring_up(output bit up);
    bit          ok;
    bit          ready;
    logic [31:0] id_value;

    begin_test("host bring-up");
    for (int link = 0; link < 5; link++) wait (link_model[link] != null);
    id_value = '0;
    ok       = 1'b0;
    while (!(ok && id_value == ID_VALUE) && $time < 200 * US) begin
      #(5 * US);
      u_jtag.read(GLOBAL_ID, id_value, ok);
    end
    expect_true(id_value == ID_VALUE, $sformatf("ID register read %h", id_value));
    up = 1'b0;
    if (id_value == ID_VALUE) begin
      for (int link = 0; link < 5; link++) begin
        write_register(link_register(link, LINK_CONTROL), 32'h0);
        write_register(link_register(link, LINK_AOS_INTERVAL), 32'(TRAFFIC_AOS_INTERVAL_US));
        write_register(tl_register(link, TL_CONTROL), (host_mps[link] == 256 ? TL_CONTROL_MPS_256 : 32'h0) |
                                                      TL_CONTROL_CLEAR);
        control[link].aos_interval_us = TRAFFIC_AOS_INTERVAL_US;
        control[link].inserted        = 1'b1;
      end
      wait_links(5'h1F, 1'b1, 1500, up);
      expect_true(up, "not every link reached L0 within 1500 us");
    end
    if (up) begin
      wait_flow_control(5'h1F, ready);
      expect_true(ready, "flow control not initialized on every link within 200 us");
      up = ready;
    end

    // The PHY leaves reset by itself
    while (up && eth_reset_n !== 1'b1 && !u_host.ignore_phy_reset) #(10 * US);
    end_test();
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================
  // Each direction is measured from the start of its first frame to the end
  // of the gap after its last frame with records, and the host's side leaves
  // out the time that the root held it paused
  task automatic host_figures(input string name, input longint payload_in, input longint payload_out,
                              input longint wire_in, input longint paused,
                              input int minimum_percent);
    real in_window;
    real out_window;
    real in_rate;
    real out_rate;
    real in_busy;
    real out_busy;
    in_window  = real'(u_host.last_to_root_ps - u_host.first_to_root_ps + 96_000);
    out_window = real'(u_host.last_from_root_ps - u_host.first_from_root_ps + 96_000);
    in_rate    = real'(u_host.payload_to_root - payload_in) / in_window * 1.0e6;
    out_rate   = real'(u_host.payload_from_root - payload_out) / out_window * 1.0e6;
    in_busy    = 100.0 * real'(u_host.wire_to_root_ps - wire_in) / (in_window - real'(u_host.paused_ps - paused));
    out_busy   = 100.0 * real'(u_host.window_wire_at_last_ps) / (out_window - real'(u_host.root_paused_ps));
    $display("%t   %s: to the root %.1f MB/s of payload in %.1f us (wire %.1f%% of unpaused time), from the root %.1f MB/s in %.1f us (wire %.1f%% of unpaused time), host paused %.1f us by %0d pause frames, root paused %.1f us by %0d",
             $time, name, in_rate, in_window / 1.0e6, in_busy, out_rate, out_window / 1.0e6, out_busy,
             real'(u_host.paused_ps - paused) / 1.0e6, u_host.pause_received, real'(u_host.root_paused_ps) / 1.0e6,
             u_host.pause_frames_sent);
    expect_true(in_busy >= real'(minimum_percent) && out_busy >= real'(minimum_percent),
                $sformatf("%s: the host link was not at line rate (%.1f%% and %.1f%% of the wire against %0d%%)", name,
                          in_busy, out_busy, minimum_percent));
  endtask

  task automatic host_script_run(input string case_name);
    string  host_script_path;
    string  expect_path;
    bit     ok;
    bit     up;

    if (!$value$plusargs("script=%s", host_script_path)) host_script_path = "";
    if (!$value$plusargs("expect=%s", expect_path)) expect_path = "";
    begin_test("host script");
    ok = 1'b0;
    if (host_script_path == "" || expect_path == "") test_error("a host run needs +script and +expect");
    else host_read_script(host_script_path, ok);
    if (ok) host_setup(ok);
    for (int link = 0; link < 5 && ok; link++)
      ok &= link_model[link].load_expected($sformatf("%s/link%0d.tlp", expect_path, link));
    end_test();
    up = 1'b0;
    if (ok) host_bring_up(up);
    if (up) host_script_body(case_name, expect_path);
  endtask

  task automatic host_script_body(input string case_name, input string expect_path);
    bit     stream;
    longint start_ps;
    longint payload_in;
    longint payload_out;
    longint wire_in;
    longint paused;
    longint latency;
    longint worst;
    longint limit;
    int     added;

    fork
      slot_memories();
    join_none

    begin_test({"host ", case_name});
    stream      = host_lines[0] == "stream";
    start_ps    = longint'($time);
    payload_in  = u_host.payload_to_root;
    payload_out = u_host.payload_from_root;
    wire_in     = u_host.wire_to_root_ps;
    paused      = u_host.paused_ps;
    u_host.window_start_ps = start_ps;

    // The host pauses the root for 100 quanta (51.2 us) 40 us into its
    // frames, and the root must keep to it
    if (case_name == "rates")
      fork
        begin
          wait (u_host.first_from_root_ps >= 0);
          run_for(40);
          u_host.send_pause(16'd100);
        end
      join_none
    host_play(stream);
    if (case_name == "rates")
      host_figures("host rates", payload_in, payload_out, wire_in, paused, 95);
    if (host_trigger_frames.size() > 0) begin
      worst = 0;
      foreach (host_trigger_frames[i]) begin
        host_trigger_latency(host_trigger_frames[i], host_trigger_targets[i], host_trigger_numbers[i], latency,
                             case_name == "congestion");

        // From the moment the host had the trigger, the bound adds the gap
        // after the host's last frame, the trigger frame from preamble to
        // FCS and one byte of alignment
        limit = 5 * US;
        if (case_name == "congestion") begin
          added = 12 + 8 + host_trigger_frames[i].length() + 1;
          limit += longint'(added) * 8_000;
        end
        if (latency > worst) worst = latency;
        if (i == 0 || latency > limit || latency < 0 || case_name == "congestion")
          $display("%t   trigger %h to slot %0d: %0d ns %s%s", $time, host_trigger_numbers[i],
                   host_trigger_targets[i], latency / 1000,
                   case_name == "congestion" ? "from the host" : "pin to pin",
                   i == 0 && case_name == "trigger" ? ", behind a full bulk frame without credit" : "");
        if (latency >= 0)
          expect_true(latency <= limit, $sformatf("trigger %h to slot %0d took %0d ns, limit %0d ns",
                                                  host_trigger_numbers[i], host_trigger_targets[i], latency / 1000,
                                                  limit / 1000));
      end
      $display("%t   host triggers: %0d, worst %0d ns %s, limit %0d ns", $time, host_trigger_frames.size(),
               worst / 1000, case_name == "congestion" ? "from the host" : "pin to pin", limit / 1000);
    end
    if (case_name == "congestion") host_congestion_checks();
    host_results(expect_path, stream, 0);
    end_test();
  endtask

  // The root sent no pause frame and dropped no frame for want of room
  localparam logic [15:0] MAC_COUNT_FULL       = 16'h315C;
  localparam logic [15:0] MAC_COUNT_PAUSE_SENT = 16'h3168;

  int host_bulk_peak;

`ifdef GATE_LEVEL
`elsif BRINGUP_IMAGE
`else
  initial begin
    host_bulk_peak = 0;
    forever begin
      @(posedge dut.core_clk);
      if (int'(dut.g_shared.u_mac.u_core.bulk_level) > host_bulk_peak)
        host_bulk_peak = int'(dut.g_shared.u_mac.u_core.bulk_level);
    end
  end
`endif

  task automatic host_congestion_checks();
    logic [31:0] full;
    logic [31:0] pauses;
    read_register(MAC_COUNT_FULL, full);
    read_register(MAC_COUNT_PAUSE_SENT, pauses);
    $display("%t   bulk FIFO peak %0d of 4095 words, host window peak %0d of %0d bytes, %0d frames dropped without room, %0d pause frames sent, %0d and %0d received",
             $time, host_bulk_peak, u_host.window_peak, u_host.bulk_window, full, pauses, u_host.pause_received,
             u_host.resume_received);
    expect_true(full == 0, $sformatf("%0d host frames dropped for a full FIFO", full));
    expect_true(pauses == 0 && u_host.pause_received + u_host.resume_received == 0,
                $sformatf("the root sent %0d pause frames", pauses));
  endtask

  // ==========================================================================
  // Ethernet domain resets under host load
  // ==========================================================================
  // The reset request is a JTAG write, so it meets the host's frames at a
  // random byte. A parked JTAG read of MAC_STATUS is released in the first
  // TCK cycle after the reset ends.
  localparam logic [15:0] BRIDGE_DROPPED     = 16'h3228;
  localparam logic [15:0] BRIDGE_MALFORMED   = 16'h322C;

  // Frames that start on the MAC's receive ports or its transmit port while
  // the Ethernet domain behind them has been in reset for three core_clk
  // cycles, by which time the core side sees it. The design's internal
  // ports are read, so the netlist and the bring-up image leave this out.
  int host_port_starts_in_reset;
  int host_rx_reset_cycles;
  int host_tx_reset_cycles;

`ifdef GATE_LEVEL
`elsif BRINGUP_IMAGE
`else
  initial begin
    bit bulk_inside;
    bit trigger_inside;
    bit tx_inside;
    host_port_starts_in_reset = 0;
    host_rx_reset_cycles      = 0;
    host_tx_reset_cycles      = 0;
    bulk_inside               = 1'b0;
    trigger_inside            = 1'b0;
    tx_inside                 = 1'b0;
    forever begin
      @(posedge dut.core_clk);
      host_rx_reset_cycles = dut.eth_rx_rst_n ? 0 : host_rx_reset_cycles + 1;
      host_tx_reset_cycles = dut.eth_tx_rst_n ? 0 : host_tx_reset_cycles + 1;
      if (dut.g_shared.bulk_rx_valid && dut.g_shared.bulk_rx_ready) begin
        if (!bulk_inside && host_rx_reset_cycles > 3) host_port_starts_in_reset++;
        bulk_inside = !dut.g_shared.bulk_rx_last;
      end
      if (dut.g_shared.trigger_rx_valid && dut.g_shared.trigger_rx_ready) begin
        if (!trigger_inside && host_rx_reset_cycles > 3) host_port_starts_in_reset++;
        trigger_inside = !dut.g_shared.trigger_rx_last;
      end
      if (dut.g_shared.mac_tx_valid && dut.g_shared.mac_tx_ready) begin
        if (!tx_inside && host_tx_reset_cycles > 3) host_port_starts_in_reset++;
        tx_inside = !dut.g_shared.mac_tx_last;
      end
    end
  end
`endif

  bit host_reset_cut;

  task automatic host_domain_reset(input int bit_index, input string name, output bit mid_frame);
    bit          reset_seen;
    bit          reset_done;
    bit          ok;
    time         reset_end;
    logic [31:0] value;
    int          cut_before;
    int          resent_before;

    cut_before    = u_host.frames_cut;
    resent_before = u_host.frames_resent;
    reset_seen    = 1'b0;
    reset_done    = 1'b0;
    reset_end     = 0;
    host_reset_cut = 1'b0;
    fork
      begin
        wait_reset_end(bit_index, reset_seen);
        reset_end  = $time;
        reset_done = 1'b1;
      end
      begin
        time deadline;
        deadline = $time + 100 * US;
        while (reset_net(bit_index) !== 1'b0 && $time < deadline) #1ns;
        host_reset_cut = bit_index == RESET_ETH_RX ? u_host.sending : eth_tx_ctl === 1'b1;
      end
    join_none
    u_jtag.write_issue(GLOBAL_DOMAIN_RESET, 32'h1 << bit_index);
    u_jtag.park_read(MAC_STATUS);
    wait (reset_done);
    mid_frame = host_reset_cut;
    expect_true(reset_seen, $sformatf("no %s reset pulse within 100 us", name));
    u_jtag.release_read(value, ok);
    $display("%t   %s reset %s; read of MAC_STATUS issued %0d ps after the reset ended", $time, name,
             mid_frame ? "cut a frame" : "fell between frames", u_jtag.released_at - reset_end);
    expect_true(ok && value[1:0] == 2'b11,
                $sformatf("MAC_STATUS at the end of the %s reset: %s %h", name, ok ? "read" : "no answer,", value));

    // Traffic resumes: a host frame cut by an eth_rx reset is sent again
    // once the host has seen no progress for its retry time
    run_for(60);
    if (bit_index == RESET_ETH_RX && mid_frame)
      for (int wait_us = 0; wait_us < 200 && u_host.frames_resent == resent_before; wait_us += 5) run_for(5);
    $display("%t   after the %s reset: %0d root frames cut, %0d host frames sent again, %0d root frames lost", $time,
             name, u_host.frames_cut - cut_before, u_host.frames_resent - resent_before, u_host.root_lost);
    if (bit_index == RESET_ETH_TX && mid_frame)
      expect_true(u_host.frames_cut > cut_before, "the eth_tx reset cut a frame that the host did not see cut");
    if (bit_index == RESET_ETH_RX && mid_frame)
      expect_true(u_host.frames_resent > resent_before,
                  "the eth_rx reset cut a host frame, which the root took all the same");
  endtask

  task automatic host_resets();
    bit up;

    host_bring_up(up);
    if (up) host_resets_body();
  endtask

  task automatic host_resets_body();
    logic [31:0] value;
    bit          ok;
    bit          cut;
    longint      latency;
    fork
      slot_memories();
      host_load();
    join_none

    // A cut frame is expected from the eth_tx reset, and the frames lost
    // with it take the answers of the reads they held
    begin_test("host resets");
    u_host.allow_cut  = 1'b1;
    u_host.allow_loss = 1'b1;
    host_load_lossy   = 1'b1;
    u_host.retry_ps   = 30 * US;
    host_open_windows();
    host_load_start();
    run_for(50);

    // The reset request lands at a random byte of the traffic, so it is
    // repeated until it has cut a frame, up to four times
    cut = 1'b0;
    for (int attempt = 0; attempt < 4 && !cut; attempt++) host_domain_reset(RESET_ETH_RX, "eth_rx", cut);
    expect_true(cut, "none of four eth_rx resets fell inside a host frame");
    cut = 1'b0;
    for (int attempt = 0; attempt < 4 && !cut; attempt++) host_domain_reset(RESET_ETH_TX, "eth_tx", cut);
    expect_true(cut, "none of four eth_tx resets fell inside a root frame");
    host_load_stop();
    host_quiet(2000);

    $display("%t   host load: %0d writes, %0d reads, %0d reads failed", $time, host_load_writes, host_load_reads,
             host_load_errors);
    expect_true(host_load_writes > 10 && host_load_reads > 10, "the host load hardly ran");
    expect_true(host_load_errors <= 8 * u_host.root_lost + 8,
                $sformatf("%0d reads failed for %0d root frames lost", host_load_errors, u_host.root_lost));

    // A run of short root frames, the REG_DATA answers to one bulk frame of
    // 100 REG_READ records, with an eth_tx reset issued at the first answer.
    // Only the cut frame, one waiting whole in the crossing FIFO and one
    // partly entered may be lost.
    begin
      logic [31:0] reads[$];
      int          lost_before;
      int          answers_before;
      time         first_answer;
      time         reset_start;
      lost_before    = u_host.root_lost;
      answers_before = u_host.records.size();
      reset_start    = 0;
      for (int i = 0; i < 100; i++) begin
        reads.push_back(record_header(REC_REG_READ, 8'(8'h80 + i % 64), 4'h0, 4'h0, 8'd1));
        reads.push_back(32'(GLOBAL_SCRATCH));
      end
      void'(u_host.send_records(SPACE_BULK, reads));
      for (int wait_us = 0; wait_us < 200 && u_host.records.size() <= answers_before; wait_us++) run_for(1);
      first_answer = $time;
      fork
        begin
          wait (reset_net(RESET_ETH_TX) === 1'b0);
          reset_start = $time;
        end
      join_none
      host_domain_reset(RESET_ETH_TX, "eth_tx", cut);
      host_quiet(2000);
      $display("%t   eth_tx reset %0d ns after the first of 100 answers: %0d root frames lost", $time,
               (reset_start - first_answer) / 1000, u_host.root_lost - lost_before);
      expect_true(u_host.records.size() > answers_before && reset_start > first_answer,
                  "no answer arrived before the eth_tx reset");
      expect_true(u_host.root_lost - lost_before <= 3,
                  $sformatf("%0d root frames lost at one eth_tx reset", u_host.root_lost - lost_before));
    end
    expect_true(u_host.all_acknowledged(), "host frames left unacknowledged after the resets");
    for (int link = 0; link < 5; link++)
      expect_true(link_model[link].errors == 0,
                  $sformatf("card %0d link layer counted %0d errors", link, link_model[link].errors));
    expect_true(u_host.errors == 0, $sformatf("host model counted %0d errors", u_host.errors));

    expect_true(host_port_starts_in_reset == 0,
                $sformatf("%0d frames started on a MAC port while its Ethernet domain was in reset",
                          host_port_starts_in_reset));

    // The bridge saw whole frames only: nothing malformed or dropped for its header
    read_register(BRIDGE_MALFORMED, value);
    expect_true(value == 0, $sformatf("RECORDS_MALFORMED %0d after the resets", value));
    read_register(BRIDGE_DROPPED, value);
    expect_true(value == 0, $sformatf("FRAMES_DROPPED %0d after the resets", value));
    foreach (u_host.records[i])
      expect_true(u_host.records[i].kind() != REC_ERROR, $sformatf("error record %s", u_host.records[i].text()));

    // Single records of the host API after the resets
    host_load_lossy = 1'b0;
    host_register_write(GLOBAL_SCRATCH, 32'h600D_CAFE);
    host_register_read(GLOBAL_SCRATCH, value, ok);
    expect_true(ok && value == 32'h600D_CAFE, $sformatf("SCRATCH read %h through the host", value));
    host_memory_write(slot_window(3) + 64'h100, 64, 32'h1234_5678);
    host_memory_read(slot_window(1) + 64'h2F3, 200, ok);
    expect_true(ok, "host read of slot 1 after the resets");
    host_trigger(4, 32'h0000_7001, 32'hFEED_0001, latency);
    $display("%t   API trigger to slot 4: %0d ns pin to pin", $time, latency / 1000);
    expect_true(latency >= 0 && latency <= 5 * US, "API trigger after the resets");
    end_test();
  endtask

  task automatic test_host();
    string case_name;
    if (!$value$plusargs("host_case=%s", case_name)) case_name = "";
    for (int link = 0; link < 5; link++) control[link].inserted = 1'b0;
    phy_reset_ignored       = 1'b1;
    u_host.ignore_phy_reset = 1'b1;
    if (!frame_fcs_ok()) case_name = "FCS self-test failed";
    case (case_name)
      "records", "rates", "trigger", "congestion": host_script_run(case_name);
      "resets":                      host_resets();
      default: begin
        begin_test("host");
        test_error($sformatf("unknown host case '%s'", case_name));
        end_test();
      end
    endcase
  endtask
