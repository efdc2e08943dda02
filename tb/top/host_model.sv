// ============================================================================
// host_model.sv : host and its PHY on the RGMII pins
// ============================================================================

module host_model
  import host_frame_pkg::*;
#(
  parameter logic [47:0] HOST_ADDRESS = 48'h0200_0000_00AA,
  parameter logic [47:0] ROOT_ADDRESS = 48'h0200_0000_0001,
  parameter int          RXC_PPM      = 100
) (
  output logic       rxc,
  output logic       rx_ctl,
  output logic [3:0] rxd,
  input  logic       txc,
  input  logic       tx_ctl,
  input  logic [3:0] txd,
  input  logic       phy_reset_n
);
  timeunit 1ps;
  timeprecision 1ps;

  localparam longint BYTE_PS    = 8_000;
  localparam longint QUANTUM_PS = 512_000;

  // The PHY's internal delays centre the data on the clock: receive data
  // changes 2 ns before each RXC edge, transmit data is sampled 2 ns after
  // each TXC edge
  localparam longint PHY_DELAY_PS = 2_000;

  int  errors = 0;
  bit  ignore_phy_reset = 1'b0;
  bit  quiet_errors     = 1'b0;

  function automatic void fail(input string message);
    errors++;
    if (!quiet_errors || errors <= 20) $display("%t   host: error: %s", $time, message);
  endfunction

  function automatic bit phy_up();
    return ignore_phy_reset || phy_reset_n === 1'b1;
  endfunction

  // ==========================================================================
  // Receive clock
  // ==========================================================================
  // RXC runs RXC_PPM fast against the nominal 125 MHz. Edges fall on whole
  // picoseconds of a femtosecond count.
  localparam longint HALF_FS = 64'd4_000_000 - 64'd4 * 64'(RXC_PPM);

  initial begin
    longint edge_fs;
    longint last_ps;
    edge_fs = 0;
    last_ps = 0;
    rxc     = 1'b0;
    forever begin
      edge_fs += HALF_FS;
      #(edge_fs / 1000 - last_ps);
      last_ps = edge_fs / 1000;
      rxc     = ~rxc;
    end
  end

  // ==========================================================================
  // Frames to the root
  // ==========================================================================
  host_frame urgent   [$];
  host_frame outgoing [$];

  longint pause_from_ps  = 0;
  longint pause_until_ps = 0;
  longint pause_reaction_ps = 1_000_000;
  longint paused_ps      = 0;
  longint wire_to_root_ps = 0;
  longint payload_to_root = 0;
  int     frames_to_root  = 0;
  bit     sending         = 1'b0;

  // The host keeps at most bulk_window bytes of bulk frames sent and not yet
  // acknowledged, each counted from its destination address to its FCS. An
  // acknowledge-only frame waits until BACK has passed a bulk frame sent
  // after the previous one, and goes at most once every ack_only_interval_ps.
  int     bulk_window         = 14_336;
  int     window_peak         = 0;
  longint ack_only_interval_ps = 100_000_000;
  bit     ack_only_held       = 1'b0;
  int     ack_only_release    = -1;
  longint ack_only_last_ps    = -1;

  // Measurement window: frames that start after window_start_ps
  longint window_start_ps = -1;
  longint first_to_root_ps = -1;
  longint last_to_root_ps  = -1;
  longint first_from_root_ps = -1;
  longint last_from_root_ps  = -1;
  longint window_wire_from_root_ps = 0;
  longint window_wire_at_last_ps   = 0;

  // Pause sent by the host, which the root must obey
  longint root_paused_ps     = 0;
  longint root_pause_end_ps  = -1;
  longint root_pause_until_ps = -1;
  int     pause_frames_sent  = 0;

  function automatic bit host_paused();
    longint now;
    now = longint'($time);
    return now >= pause_from_ps && now < pause_until_ps;
  endfunction

  task automatic put_byte(input bit valid, input bit error, input logic [7:0] data);
    @(negedge rxc);
    #(PHY_DELAY_PS);
    rx_ctl = valid;
    rxd    = data[3:0];
    @(posedge rxc);
    #(PHY_DELAY_PS);
    rx_ctl = valid ^ error;
    rxd    = data[7:4];
  endtask

  task automatic put_frame(input host_frame frame);
    logic [31:0] fcs;
    longint      wire_bytes;
    fcs = frame_fcs(frame.bytes);
    if (frame.corrupt) fcs ^= 32'h0000_0100;
    sending = 1'b1;
    frame.start_ps = longint'($time) + 2 * PHY_DELAY_PS;
    if (frame.space == SPACE_ACK) begin
      ack_only_held    = 1'b1;
      ack_only_release = -1;
      ack_only_last_ps = longint'($time);
    end else if (frame.space == SPACE_BULK && ack_only_held && ack_only_release < 0) begin
      ack_only_release = frame.sequence_number;
    end
    for (int i = 0; i < 7; i++) put_byte(1'b1, 1'b0, 8'h55);
    put_byte(1'b1, 1'b0, 8'hD5);
    foreach (frame.bytes[i]) put_byte(1'b1, 1'b0, frame.bytes[i]);
    for (int i = 0; i < 4; i++) put_byte(1'b1, 1'b0, fcs[8*i +: 8]);

    // The last nibble is taken at the next RXC edge
    frame.end_ps = longint'($time) + 2 * PHY_DELAY_PS;
    frame.sends++;
    frames_to_root++;
    if (window_start_ps >= 0 && frame.start_ps >= window_start_ps) begin
      if (first_to_root_ps < 0) first_to_root_ps = frame.start_ps;
      last_to_root_ps = frame.end_ps;
    end
    payload_to_root += longint'(frame.payload_bytes);
    wire_bytes = 64'(frame.bytes.size()) + 24;
    wire_to_root_ps += BYTE_PS * wire_bytes;
    sending = 1'b0;
    for (int i = 0; i < 12; i++) put_byte(1'b0, 1'b0, 8'h00);
  endtask

  initial begin
    host_frame frame;
    int        index;
    if ($value$plusargs("host_window=%d", bulk_window)) $display("host: bulk window %0d bytes", bulk_window);
    rx_ctl = 1'b0;
    rxd    = 4'h0;
    forever begin
      frame = null;
      if (phy_up() && urgent.size() > 0) begin
        frame = urgent.pop_front();
      end else if (phy_up() && outgoing.size() > 0) begin
        if (host_paused()) begin
          paused_ps += BYTE_PS;
        end else begin
          index = next_frame();
          if (index >= 0) begin
            frame = outgoing[index];
            outgoing.delete(index);
          end
        end
      end
      if (frame == null) put_byte(1'b0, 1'b0, 8'h00);
      else               put_frame(frame);
    end
  end

  // 802.3x pause to the root; zero quanta end it
  task automatic send_pause(input logic [15:0] quanta);
    host_frame frame;
    frame = new();
    for (int i = 5; i >= 0; i--) frame.bytes.push_back(PAUSE_ADDRESS[8*i +: 8]);
    for (int i = 5; i >= 0; i--) frame.bytes.push_back(HOST_ADDRESS[8*i +: 8]);
    frame.bytes.push_back(8'h88);
    frame.bytes.push_back(8'h08);
    frame.bytes.push_back(8'h00);
    frame.bytes.push_back(8'h01);
    frame.bytes.push_back(quanta[15:8]);
    frame.bytes.push_back(quanta[7:0]);
    while (frame.bytes.size() < 60) frame.bytes.push_back(8'h00);
    urgent.push_back(frame);
    while (frame.end_ps < 0) #(BYTE_PS);
    pause_frames_sent++;
    root_paused_ps     += longint'(quanta) * QUANTUM_PS;
    root_pause_end_ps   = frame.end_ps;
    root_pause_until_ps = frame.end_ps + longint'(quanta) * QUANTUM_PS;
  endtask

  // ==========================================================================
  // Frames from the root
  // ==========================================================================
  host_frame incoming [$];

  longint wire_from_root_ps = 0;
  int     frames_from_root  = 0;
  int     frames_cut        = 0;
  int     pause_received    = 0;
  int     resume_received   = 0;
  int     gap_errors        = 0;
  bit     allow_cut         = 1'b0;

  task automatic frame_done(input byte unsigned bytes[$], input int idle_before, input longint start_ps,
                            input longint end_ps);
    host_frame    frame;
    logic [31:0]  fcs;
    logic [15:0]  quanta;
    int           count;

    count = bytes.size();
    if (count < 8 + 64 || bytes[7] != 8'hD5) begin
      frames_cut++;
      if (!allow_cut) fail($sformatf("frame of %0d symbols without preamble or under 64 bytes", count));
      return;
    end
    for (int i = 0; i < 7; i++)
      if (bytes[i] != 8'h55) fail("preamble byte is not 55h");
    frame = new();
    frame.start_ps = start_ps;
    frame.end_ps   = end_ps;
    for (int i = 8; i < count - 4; i++) frame.bytes.push_back(bytes[i]);
    fcs = {bytes[count - 1], bytes[count - 2], bytes[count - 3], bytes[count - 4]};
    if (frame_fcs(frame.bytes) != fcs) begin
      frames_cut++;
      if (!allow_cut) fail($sformatf("frame of %0d bytes with a bad FCS", count - 8));
      return;
    end
    if (idle_before < 12 && frames_from_root + pause_received + resume_received > 0) begin
      gap_errors++;
      fail($sformatf("inter-frame gap of %0d bytes", idle_before));
    end
    wire_from_root_ps += 64'(count + 12) * BYTE_PS;

    // Root frames may not start inside a pause of the host, which the root
    // keeps to within one quantum at either end
    if (root_pause_end_ps >= 0 && start_ps > root_pause_end_ps + QUANTUM_PS &&
        start_ps < root_pause_until_ps - QUANTUM_PS)
      fail($sformatf("root started a frame %0d ns into a pause of %0d ns", (start_ps - root_pause_end_ps) / 1000,
                     (root_pause_until_ps - root_pause_end_ps) / 1000));

    if (frame.field16(12) == ETHERTYPE_PAUSE) begin
      if (frame.bytes.size() != 60) fail("pause frame is not 60 bytes");
      for (int i = 0; i < 6; i++)
        if (frame.bytes[i] != PAUSE_ADDRESS[8*(5 - i) +: 8]) fail("pause frame destination");
      for (int i = 0; i < 6; i++)
        if (frame.bytes[6 + i] != ROOT_ADDRESS[8*(5 - i) +: 8]) fail("pause frame source");
      if (frame.field16(14) != 16'h0001) fail("pause opcode is not 0001h");
      quanta = frame.field16(16);
      if (quanta == 0) resume_received++;
      else             pause_received++;
      pause_from_ps  = end_ps + pause_reaction_ps;
      pause_until_ps = pause_from_ps + longint'(quanta) * QUANTUM_PS;
      return;
    end
    frames_from_root++;
    incoming.push_back(frame);
  endtask

  initial begin
    byte unsigned bytes[$];
    logic [3:0]   low;
    logic         enable;
    int           idle;
    int           idle_before;
    longint       start_ps;
    idle        = 0;
    idle_before = 0;
    start_ps    = 0;
    forever begin
      @(posedge txc);
      #(PHY_DELAY_PS);
      low    = txd;
      enable = tx_ctl;
      @(negedge txc);
      #(PHY_DELAY_PS);
      if (!phy_up()) begin
        bytes.delete();
        continue;
      end
      if (enable !== tx_ctl) fail("TX_ER asserted");
      if (enable === 1'b1) begin
        if (bytes.size() == 0) begin
          idle_before = idle;
          start_ps    = longint'($time) - 6_000;
        end
        bytes.push_back({txd, low});
        idle = 0;
      end else begin
        if (bytes.size() > 0) begin
          frame_done(bytes, idle_before, start_ps, longint'($time));
          bytes.delete();
        end
        idle++;
      end
    end
  end

  // ==========================================================================
  // Host frames: sequence numbers and acknowledges
  // ==========================================================================
  // Each space numbers its frames from zero and goes back to the oldest
  // frame that the root has not acknowledged after retry_ps without
  // progress.
  int          next_send [2];
  int          next_root [2];
  int          root_back [2];
  host_frame   unacked [2][$];
  longint      progress_ps [2];
  longint      retry_ps = 100_000_000;
  int          frames_resent = 0;
  int          root_lost     = 0;
  bit          allow_loss    = 1'b0;

  host_record  records [$];
  host_record  stream [2][$];
  int          root_frames [3];
  longint      payload_from_root = 0;
  longint      last_root_frame_ps = 0;

  function automatic void reset_spaces();
    for (int s = 0; s < 2; s++) begin
      next_send[s]   = 0;
      next_root[s]   = 0;
      root_back[s]   = 0;
      progress_ps[s] = longint'($time);
      unacked[s].delete();
    end
  endfunction

  initial reset_spaces();

  function automatic host_frame make_frame(input int space, input int sequence_number, input logic [31:0] content[$]);
    host_frame frame;
    int        count;
    frame = new();
    count = 4 * content.size();
    for (int i = 5; i >= 0; i--) frame.bytes.push_back(ROOT_ADDRESS[8*i +: 8]);
    for (int i = 5; i >= 0; i--) frame.bytes.push_back(HOST_ADDRESS[8*i +: 8]);
    frame.bytes.push_back(ETHERTYPE_HOST[15:8]);
    frame.bytes.push_back(ETHERTYPE_HOST[7:0]);
    frame.bytes.push_back(FRAME_VERSION);
    frame.bytes.push_back(8'(space));
    for (int k = 0; k < 4; k++) begin
      logic [15:0] value;
      case (k)
        0:       value = 16'(sequence_number);
        1:       value = 16'(next_root[SPACE_BULK]);
        2:       value = 16'(next_root[SPACE_TRIGGER]);
        default: value = 16'(count);
      endcase
      frame.bytes.push_back(value[15:8]);
      frame.bytes.push_back(value[7:0]);
    end
    frame.bytes.push_back(8'h00);
    frame.bytes.push_back(8'h00);
    foreach (content[i])
      for (int b = 3; b >= 0; b--) frame.bytes.push_back(content[i][8*b +: 8]);
    while (frame.bytes.size() < 60) frame.bytes.push_back(8'h00);
    frame.space           = space;
    frame.sequence_number = sequence_number;
    return frame;
  endfunction

  // A frame of records in the next sequence number of its space, queued
  // last or, with ahead set, in front of every queued frame
  function automatic host_frame send_records(input int space, input logic [31:0] content[$],
                                             input int payload_bytes = 0, input bit ahead = 1'b0);
    host_frame frame;
    frame = make_frame(space, next_send[space], content);
    frame.payload_bytes = payload_bytes;
    frame.queued_ps     = longint'($time);
    next_send[space] = (next_send[space] + 1) % 65536;
    if (unacked[space].size() == 0) progress_ps[space] = longint'($time);
    unacked[space].push_back(frame);
    if (ahead) outgoing.push_front(frame);
    else       outgoing.push_back(frame);
    return frame;
  endfunction

  // A frame outside the sequence rules: an acknowledge-only frame, a wrong
  // SEQ or a damaged frame
  function automatic host_frame send_other(input int space, input int sequence_number, input logic [31:0] content[$],
                                           input bit corrupt = 1'b0);
    host_frame frame;
    frame = make_frame(space, sequence_number, content);
    frame.corrupt   = corrupt;
    frame.queued_ps = longint'($time);
    outgoing.push_back(frame);
    return frame;
  endfunction

  function automatic bit all_acknowledged();
    return unacked[0].size() == 0 && unacked[1].size() == 0;
  endfunction

  function automatic int unacknowledged();
    return unacked[0].size() + unacked[1].size();
  endfunction

  // Acknowledge of one space: BACK or TACK names the next frame expected
  function automatic void acknowledge(input int space, input int next);
    int ahead;
    ahead = (next - root_back[space] + 65536) % 65536;
    if (ahead >= 32768) begin
      fail($sformatf("%s acknowledge goes back from %0d to %0d", space == 0 ? "bulk" : "trigger",
                     root_back[space], next));
      return;
    end
    if (ahead == 0) return;
    root_back[space]   = next;
    progress_ps[space] = longint'($time);
    if (space == SPACE_BULK && ack_only_held && ack_only_release >= 0) begin
      ahead = (next - ack_only_release + 65536) % 65536;
      if (ahead > 0 && ahead < 32768) ack_only_held = 1'b0;
    end
    while (unacked[space].size() > 0) begin
      ahead = (next - unacked[space][0].sequence_number + 65536) % 65536;
      if (ahead == 0 || ahead >= 32768) break;
      void'(unacked[space].pop_front());
    end
  endfunction

  task automatic root_frame(input host_frame frame);
    host_record  record;
    int          kind;
    int          count;
    int          total;
    int          at;
    int          span;
    logic [47:0] destination;
    logic [47:0] source;

    for (int i = 0; i < 6; i++) destination[8*(5 - i) +: 8] = frame.bytes[i];
    for (int i = 0; i < 6; i++) source[8*(5 - i) +: 8] = frame.bytes[6 + i];
    if (source != ROOT_ADDRESS) fail($sformatf("frame from source address %h", source));
    if (frame.field16(12) != ETHERTYPE_HOST || frame.bytes[14] != FRAME_VERSION) begin
      fail($sformatf("frame of EtherType %h version %h", frame.field16(12), frame.bytes[14]));
      return;
    end
    kind = int'(frame.bytes[15]);
    if (kind > SPACE_ACK) begin
      fail($sformatf("frame of KIND %0d", kind));
      return;
    end
    if (destination != HOST_ADDRESS && !(destination == 48'hFFFF_FFFF_FFFF && kind == SPACE_TRIGGER))
      fail($sformatf("frame to %h", destination));
    root_frames[kind]++;
    last_root_frame_ps = frame.end_ps;
    if (window_start_ps >= 0 && frame.start_ps >= window_start_ps && (first_from_root_ps >= 0 || kind != SPACE_ACK))
      window_wire_from_root_ps += BYTE_PS * (64'(frame.bytes.size()) + 24);
    if (window_start_ps >= 0 && frame.start_ps >= window_start_ps && kind != SPACE_ACK) begin
      if (first_from_root_ps < 0) first_from_root_ps = frame.start_ps;
      last_from_root_ps      = frame.end_ps;
      window_wire_at_last_ps = window_wire_from_root_ps;
    end
    acknowledge(SPACE_BULK, int'(frame.field16(18)));
    acknowledge(SPACE_TRIGGER, int'(frame.field16(20)));
    count = int'(frame.field16(22));
    if (count % 4 != 0 || count > RECORD_BYTES_MAX || 26 + count > int'(frame.bytes.size())) begin
      fail($sformatf("frame with BYTES %0d in %0d bytes", count, frame.bytes.size()));
      return;
    end
    if (kind == SPACE_ACK) begin
      if (frame.field16(16) != 0 || count != 0) fail("acknowledge-only frame with SEQ or records");
      return;
    end
    if (int'(frame.field16(16)) != next_root[kind]) begin
      root_lost += (int'(frame.field16(16)) - next_root[kind] + 65536) % 65536;
      if (!allow_loss)
        fail($sformatf("%s frame SEQ %0d, expected %0d", kind == 0 ? "bulk" : "trigger", frame.field16(16),
                       next_root[kind]));
    end
    next_root[kind] = (int'(frame.field16(16)) + 1) % 65536;

    // Records, one at a time
    total = count / 4;
    at    = 0;
    while (at < total) begin
      record = new();
      record.space        = kind;
      record.arrival_ps   = frame.end_ps;
      record.frame_number = root_frames[kind];
      record.words.push_back(frame.word(26 + 4 * at));
      span = record_words(record.words[0]);
      if (span < 0 || at + 1 + span > total) begin
        fail($sformatf("record %08h cut at word %0d of %0d", record.words[0], at, total));
        return;
      end
      for (int k = 1; k <= span; k++) record.words.push_back(frame.word(26 + 4 * (at + k)));
      if (record.kind() == REC_MEM_DATA) payload_from_root += 4 * longint'(span) - 4;
      if ((kind == SPACE_TRIGGER) != (record.kind() == REC_TRIGGER))
        fail($sformatf("record type %h in a %s frame", record.kind(), kind == 0 ? "bulk" : "trigger"));
      records.push_back(record);
      stream[kind].push_back(record);
      at += 1 + span;
    end
  endtask

  initial begin
    forever begin
      wait (incoming.size() > 0);
      root_frame(incoming.pop_front());
    end
  end

  // Go-back-N: the frames of a space that were sent and are not yet
  // acknowledged go again, oldest first, ahead of the frames not yet sent
  initial begin
    host_frame again [$];
    bit        queued;
    forever begin
      #(10_000_000);
      for (int s = 0; s < 2; s++) begin
        if (unacked[s].size() == 0 || longint'($time) - progress_ps[s] < retry_ps) continue;
        again.delete();
        foreach (unacked[s][i]) begin
          queued = 1'b0;
          foreach (outgoing[k]) if (outgoing[k] == unacked[s][i]) queued = 1'b1;
          if (unacked[s][i].sends > 0 && !queued) again.push_back(unacked[s][i]);
        end
        for (int i = again.size() - 1; i >= 0; i--) outgoing.push_front(again[i]);
        frames_resent += again.size();
        progress_ps[s] = longint'($time);
      end
    end
  end

  // ==========================================================================
  // Bulk window and acknowledge-only frames
  // ==========================================================================
  function automatic int window_bytes();
    int total;
    total = 0;
    foreach (unacked[SPACE_BULK][i])
      if (unacked[SPACE_BULK][i].sends > 0) total += unacked[SPACE_BULK][i].length();
    return total;
  endfunction

  function automatic bit ack_only_allowed();
    if (ack_only_held) return 1'b0;
    return ack_only_last_ps < 0 || longint'($time) - ack_only_last_ps >= ack_only_interval_ps;
  endfunction

  // The first queued frame that may go: bulk frames keep their order and
  // wait for the window, and trigger frames pass them
  function automatic int next_frame();
    bit bulk_waiting;
    int total;
    bulk_waiting = 1'b0;
    foreach (outgoing[i]) begin
      if (outgoing[i].space == SPACE_BULK) begin
        if (bulk_waiting) continue;
        if (outgoing[i].sends > 0) return i;
        total = window_bytes() + outgoing[i].length();
        if (total <= bulk_window) begin
          if (total > window_peak) window_peak = total;
          return i;
        end
        bulk_waiting = 1'b1;
      end else if (outgoing[i].space == SPACE_ACK) begin
        if (ack_only_allowed()) return i;
      end else begin
        return i;
      end
    end
    return -1;
  endfunction

endmodule
