// ============================================================================
// tb_hostspec.sv : host bridge checked against its documents
// ============================================================================

`timescale 1ns/1ps

module tb_hostspec;

  // ==========================================================================
  // Figures of the documents
  // ==========================================================================
  localparam int          ACK_CYCLES       = 1_440;   // 20 us at 72 MHz
  localparam int          TIMEOUT_MIN      = 72_192;
  localparam int          TIMEOUT_MAX      = 72_460;
  localparam int          TRIGGER_CYCLES   = 28;      // 0.4 us, FIFO and bridge
  localparam int          SENDER_SLACK     = 64;      // record to frame start, not specified
  localparam bit [47:0]   ROOT_MAC         = 48'h02_00_00_00_00_01;
  localparam bit [47:0]   HOST_MAC         = 48'h02_00_00_00_00_AA;
  localparam bit [15:0]   ETHERTYPE        = 16'h88B5;

  localparam bit [7:0]    REG_READ         = 8'h01;
  localparam bit [7:0]    REG_WRITE        = 8'h02;
  localparam bit [7:0]    MEM_READ         = 8'h03;
  localparam bit [7:0]    MEM_WRITE        = 8'h04;
  localparam bit [7:0]    TRIGGER          = 8'h05;
  localparam bit [7:0]    REG_DATA         = 8'h81;
  localparam bit [7:0]    MEM_DATA         = 8'h83;
  localparam bit [7:0]    ERROR            = 8'h84;

  localparam int          KIND_BULK        = 0;
  localparam int          KIND_TRIGGER     = 1;
  localparam int          KIND_ACK         = 2;

  localparam bit [7:0]    CONTROL          = 8'h00;
  localparam bit [7:0]    STATUS           = 8'h04;
  localparam bit [7:0]    RX_SEQUENCE      = 8'h08;
  localparam bit [7:0]    TX_SEQUENCE      = 8'h0C;
  localparam bit [7:0]    HOST_ACK         = 8'h10;
  localparam bit [7:0]    ACK_FRAMES_SENT  = 8'h20;
  localparam bit [7:0]    FRAMES_DISCARDED = 8'h24;
  localparam bit [7:0]    FRAMES_DROPPED   = 8'h28;
  localparam bit [7:0]    RECORDS_MALFORMED = 8'h2C;
  localparam bit [7:0]    READ_TIMEOUTS    = 8'h30;
  localparam bit [7:0]    COMPLETIONS_DROPPED = 8'h34;

  // ==========================================================================
  // Clock, reset and the device
  // ==========================================================================
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  longint cycle = 0;

  always #6.944 core_clk = ~core_clk;
  always @(posedge core_clk) cycle <= cycle + 1;

  logic                 trig_rx_valid = 1'b0;
  logic                 trig_rx_ready;
  logic [31:0]          trig_rx_data = '0;
  logic                 trig_rx_last = 1'b0;
  logic [1:0]           trig_rx_bytes = '0;
  logic                 bulk_rx_valid = 1'b0;
  logic                 bulk_rx_ready;
  logic [31:0]          bulk_rx_data = '0;
  logic                 bulk_rx_last = 1'b0;
  logic [1:0]           bulk_rx_bytes = '0;
  logic                 tx_valid;
  logic                 tx_ready;
  logic [31:0]          tx_data;
  logic                 tx_last;
  logic [1:0]           tx_bytes;
  logic [1:0]           src_valid;
  logic [1:0][2:0]      src_ready;
  logic [1:0]           src_sop;
  logic [1:0]           src_eop;
  logic [1:0][1:0]      src_kind;
  logic [1:0][145:0]    src_desc;
  logic [1:0][31:0]     src_data;
  logic                 src_vc1_release = 1'b0;
  logic [1:0]           snk_valid = '0;
  logic [1:0][2:0]      snk_ready;
  logic [1:0]           snk_sop = '0;
  logic [1:0]           snk_eop = '0;
  logic [1:0][145:0]    snk_desc = '0;
  logic [1:0][31:0]     snk_data = '0;
  logic                 vc1_release;
  logic [2:0]           vc1_release_port;
  logic                 bus_req;
  logic                 bus_write;
  logic [15:2]          bus_addr;
  logic [31:0]          bus_wdata;
  logic                 bus_ack = 1'b0;
  logic [31:0]          bus_rdata = '0;
  logic                 reg_sel = 1'b0;
  logic                 reg_write = 1'b0;
  logic [7:2]           reg_addr = '0;
  logic [31:0]          reg_wdata = '0;
  logic                 reg_ack;
  logic [31:0]          reg_rdata;

  // The timers are shortened only to show that their checks can fail.
`ifdef HOSTSPEC_SHORT_TIMERS
  host_bridge #(.TIMEOUT_CYCLES(60_000), .ACK_CYCLES(1_000)) dut (
`else
  host_bridge dut (
`endif
    .core_clk, .core_rst_n,
    .trig_rx_valid, .trig_rx_ready, .trig_rx_data, .trig_rx_last, .trig_rx_bytes,
    .bulk_rx_valid, .bulk_rx_ready, .bulk_rx_data, .bulk_rx_last, .bulk_rx_bytes,
    .tx_valid, .tx_ready, .tx_data, .tx_last, .tx_bytes,
    .mac_address(ROOT_MAC),
    .src_valid, .src_ready, .src_sop, .src_eop, .src_kind, .src_desc, .src_data,
    .src_vc1_release,
    .snk_valid, .snk_ready, .snk_sop, .snk_eop, .snk_desc, .snk_data,
    .vc1_release, .vc1_release_port,
    .bus_req, .bus_write, .bus_addr, .bus_wdata, .bus_ack, .bus_rdata,
    .reg_sel, .reg_write, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata
  );

  // ==========================================================================
  // Check bookkeeping
  // ==========================================================================
  int    errors = 0;
  int    check_errors_start = 0;
  string check_name = "setup";
  int    checks_passed = 0;
  int    checks_failed = 0;
  string failed_names = "";

  function automatic void fail(string message);
    errors++;
    $display("ERROR [%s] cycle %0d: %s", check_name, cycle, message);
  endfunction

  function automatic void expect_equal(string what, longint actual, longint expected);
    if (actual != expected)
      fail($sformatf("%s is %0h, expected %0h", what, actual, expected));
  endfunction

  task automatic begin_check(string name);
    check_name = name;
    check_errors_start = errors;
  endtask

  task automatic end_check();
    if (errors == check_errors_start) begin
      checks_passed++;
      $display("CHECK %-28s PASS", check_name);
    end else begin
      checks_failed++;
      failed_names = {failed_names, " ", check_name};
      $display("CHECK %-28s FAIL (%0d errors)", check_name, errors - check_errors_start);
    end
  endtask

  // ==========================================================================
  // MAC receive side
  // ==========================================================================
  // Frames are queued as bytes in wire order with their lengths beside them.
  bit [7:0] bulk_bytes_q[$];
  int       bulk_lengths_q[$];
  int       bulk_left = 0;
  longint   bulk_frames_done = 0;
  longint   bulk_first_cycle = 0;
  longint   bulk_last_cycle = 0;
  bit       bulk_in_frame = 0;

  bit [7:0] trig_bytes_q[$];
  int       trig_lengths_q[$];
  int       trig_left = 0;
  longint   trig_frames_done = 0;
  longint   trig_present_cycle = 0;
  longint   trig_last_cycle = 0;
  bit       trig_in_frame = 0;
  bit       mac_flush = 0;

  always @(posedge core_clk) begin
    int count;
    logic [31:0] word;

    // the MAC's core side drops a cut frame at a core reset
    if (mac_flush) begin
      repeat (bulk_left) void'(bulk_bytes_q.pop_front());
      repeat (trig_left) void'(trig_bytes_q.pop_front());
      bulk_left = 0;
      trig_left = 0;
      bulk_in_frame <= 1'b0;
      trig_in_frame <= 1'b0;
      bulk_rx_valid <= 1'b0;
      trig_rx_valid <= 1'b0;
      bulk_rx_last  <= 1'b0;
      trig_rx_last  <= 1'b0;
    end else begin

    // bulk port
    if (bulk_rx_valid && bulk_rx_ready) begin
      if (!bulk_in_frame) bulk_first_cycle <= cycle;
      bulk_in_frame <= !bulk_rx_last;
      if (bulk_rx_last) begin
        bulk_last_cycle <= cycle;
        bulk_frames_done <= bulk_frames_done + 1;
      end
    end
    if (!bulk_rx_valid || bulk_rx_ready) begin
      if (bulk_left == 0 && bulk_lengths_q.size() > 0) bulk_left = bulk_lengths_q.pop_front();
      if (bulk_left > 0) begin
        count = bulk_left > 4 ? 4 : bulk_left;
        word = '0;
        for (int i = 0; i < count; i++) word[8*i +: 8] = bulk_bytes_q.pop_front();
        bulk_rx_data  <= word;
        bulk_rx_valid <= 1'b1;
        bulk_rx_last  <= bulk_left == count;
        bulk_rx_bytes <= 2'(count - 1);
        bulk_left = bulk_left - count;
      end else begin
        bulk_rx_valid <= 1'b0;
        bulk_rx_last  <= 1'b0;
      end
    end

    // trigger port
    if (trig_rx_valid && trig_rx_ready) begin
      trig_in_frame <= !trig_rx_last;
      if (trig_rx_last) begin
        trig_last_cycle <= cycle;
        trig_frames_done <= trig_frames_done + 1;
      end
    end
    if (!trig_rx_valid || trig_rx_ready) begin
      if (trig_left == 0 && trig_lengths_q.size() > 0) begin
        trig_left = trig_lengths_q.pop_front();
        trig_present_cycle <= cycle + 1;
      end
      if (trig_left > 0) begin
        count = trig_left > 4 ? 4 : trig_left;
        word = '0;
        for (int i = 0; i < count; i++) word[8*i +: 8] = trig_bytes_q.pop_front();
        trig_rx_data  <= word;
        trig_rx_valid <= 1'b1;
        trig_rx_last  <= trig_left == count;
        trig_rx_bytes <= 2'(count - 1);
        trig_left = trig_left - count;
      end else begin
        trig_rx_valid <= 1'b0;
        trig_rx_last  <= 1'b0;
      end
    end
    end
  end

  // Host frame builder
  bit [7:0]  frame_build[$];
  bit [31:0] record_words[$];

  function automatic void put16(bit [15:0] value);
    frame_build.push_back(value[15:8]);
    frame_build.push_back(value[7:0]);
  endfunction

  function automatic void put32(bit [31:0] value);
    put16(value[31:16]);
    put16(value[15:0]);
  endfunction

  function automatic bit [31:0] record_header(bit [7:0] rtype, bit [7:0] tag, bit [7:0] enables,
                                              bit [7:0] length);
    return {rtype, tag, enables, length};
  endfunction

  // Sends the words of record_words in one frame, padded to 60 bytes as a
  // short frame arrives from the MAC.
  task automatic send_frame(input bit to_trigger_fifo, input bit [7:0] version, input bit [7:0] kind,
                            input bit [15:0] seq, input bit [15:0] back, input bit [15:0] tack,
                            input int extra_bytes = 0);
    frame_build.delete();
    for (int i = 5; i >= 0; i--) frame_build.push_back(ROOT_MAC[8*i +: 8]);
    for (int i = 5; i >= 0; i--) frame_build.push_back(HOST_MAC[8*i +: 8]);
    put16(ETHERTYPE);
    frame_build.push_back(version);
    frame_build.push_back(kind);
    put16(seq);
    put16(back);
    put16(tack);
    put16(16'(4 * record_words.size() + extra_bytes));
    put16(16'h0000);
    foreach (record_words[i]) put32(record_words[i]);
    while (frame_build.size() < 60) frame_build.push_back(8'h00);
    if (to_trigger_fifo) begin
      foreach (frame_build[i]) trig_bytes_q.push_back(frame_build[i]);
      trig_lengths_q.push_back(frame_build.size());
    end else begin
      foreach (frame_build[i]) bulk_bytes_q.push_back(frame_build[i]);
      bulk_lengths_q.push_back(frame_build.size());
    end
    record_words.delete();
  endtask

  // ==========================================================================
  // MAC transmit side
  // ==========================================================================
  typedef struct {
    int          index;
    int          kind;
    int          seq;
    int          back;
    int          tack;
    int          bytes;
    longint      start;
    bit [47:0]   destination;
  } frame_t;

  typedef struct {
    int          frame;
    int          frame_kind;
    longint      start;
    bit [7:0]    rtype;
    bit [7:0]    tag;
    bit [7:0]    enables;
    bit [7:0]    length;
    int          count;
    bit [31:0]   words[72];
  } record_t;

  frame_t   frames[$];
  record_t  records[$];
  bit [7:0] tx_frame_bytes[$];
  longint   tx_frame_start = 0;
  bit       tx_in_frame = 0;
  bit       tx_hold = 0;
  int       tx_bulk_seq = 0;
  int       tx_trig_seq = 0;

  // Random stalls of the MAC and the crossbar input, with +stall
  bit       stall_enable = 0;
  int       stall_seed = 7;
  bit       tx_stall = 0;
  bit [1:0] src_stall = '0;

  always @(posedge core_clk) begin
    stall_seed = (stall_seed * 1103515245 + 12345) & 32'h7fff_ffff;
    tx_stall     <= stall_enable && stall_seed[20:19] == 2'b00;
    src_stall[0] <= stall_enable && stall_seed[22:21] == 2'b00;
    src_stall[1] <= stall_enable && stall_seed[24:23] == 2'b00;
  end

  assign tx_ready = !tx_hold && !tx_stall;

  longint tx_stalled = 0;
  longint src_stalled = 0;

  always @(posedge core_clk) begin
    if (tx_valid && !tx_ready) tx_stalled <= tx_stalled + 1;
    if (src_valid[0] && !src_ready[0][src_kind[0]]) src_stalled <= src_stalled + 1;
  end

  function automatic bit [31:0] get32(int at);
    return {tx_frame_bytes[at], tx_frame_bytes[at+1], tx_frame_bytes[at+2], tx_frame_bytes[at+3]};
  endfunction

  function automatic int record_words_after(bit [7:0] rtype, bit [7:0] length);
    int data_words = length == 0 ? 256 : int'(length);
    case (rtype)
      REG_DATA: return 2;
      MEM_DATA: return 1 + data_words;
      ERROR:    return 1;
      TRIGGER:  return 3;
      default:  return -1;
    endcase
  endfunction

  function automatic void parse_tx_frame();
    frame_t  frame;
    record_t record;
    int      at;
    int      words;
    bit [31:0] header;

    if (tx_frame_bytes.size() < 26) begin
      fail($sformatf("root frame of %0d bytes is shorter than its headers", tx_frame_bytes.size()));
      return;
    end
    frame.index = frames.size();
    frame.start = tx_frame_start;
    for (int i = 0; i < 6; i++) frame.destination[47 - 8*i -: 8] = tx_frame_bytes[i];
    for (int i = 0; i < 6; i++)
      if (tx_frame_bytes[6 + i] != ROOT_MAC[47 - 8*i -: 8]) begin
        fail("root frame source address is not mac_address");
        break;
      end
    if ({tx_frame_bytes[12], tx_frame_bytes[13]} != ETHERTYPE) fail("root frame EtherType is not 88B5h");
    if (tx_frame_bytes[14] != 8'h01) fail("root frame VER is not 01h");
    frame.kind  = int'(tx_frame_bytes[15]);
    frame.seq   = int'({tx_frame_bytes[16], tx_frame_bytes[17]});
    frame.back  = int'({tx_frame_bytes[18], tx_frame_bytes[19]});
    frame.tack  = int'({tx_frame_bytes[20], tx_frame_bytes[21]});
    frame.bytes = int'({tx_frame_bytes[22], tx_frame_bytes[23]});
    if ({tx_frame_bytes[24], tx_frame_bytes[25]} != 16'h0000) fail("root frame bytes 10-11 are not zero");
    if (frame.bytes % 4 != 0) fail($sformatf("root frame BYTES %0d is not a multiple of four", frame.bytes));
    if (frame.bytes > 1488) fail($sformatf("root frame BYTES %0d is above 1,488", frame.bytes));
    if (tx_frame_bytes.size() != 26 + frame.bytes)
      fail($sformatf("root frame of %0d bytes does not end after BYTES %0d", tx_frame_bytes.size(), frame.bytes));

    // sequence per space
    case (frame.kind)
      KIND_BULK: begin
        expect_equal("bulk frame SEQ", frame.seq, tx_bulk_seq);
        tx_bulk_seq = (frame.seq + 1) % 65536;
      end
      KIND_TRIGGER: begin
        expect_equal("trigger frame SEQ", frame.seq, tx_trig_seq);
        tx_trig_seq = (frame.seq + 1) % 65536;
      end
      KIND_ACK: begin
        expect_equal("acknowledge-only SEQ", frame.seq, 0);
        expect_equal("acknowledge-only BYTES", frame.bytes, 0);
      end
      default: fail($sformatf("root frame KIND %0h", frame.kind));
    endcase
    frames.push_back(frame);
    $display("INFO cycle %0d: root frame %0d kind %0d SEQ %0d BACK %0d TACK %0d BYTES %0d",
             frame.start, frame.index, frame.kind, frame.seq, frame.back, frame.tack, frame.bytes);

    // records
    at = 26;
    while (at < 26 + frame.bytes && at + 4 <= tx_frame_bytes.size()) begin
      header = get32(at);
      record.frame      = frame.index;
      record.frame_kind = frame.kind;
      record.start      = frame.start;
      record.rtype      = header[31:24];
      record.tag        = header[23:16];
      record.enables    = header[15:8];
      record.length     = header[7:0];
      words = record_words_after(record.rtype, record.length);
      if (words < 0) begin
        fail($sformatf("root record TYPE %0h is not a record to the host", record.rtype));
        return;
      end
      if (words > 72 || at + 4 + 4*words > 26 + frame.bytes) begin
        fail("root record runs past BYTES");
        return;
      end
      record.count = words;
      for (int i = 0; i < words; i++) record.words[i] = get32(at + 4 + 4*i);
      if (record.rtype == TRIGGER && frame.kind != KIND_TRIGGER) fail("TRIGGER record outside a trigger frame");
      if (record.rtype != TRIGGER && frame.kind != KIND_BULK) fail("answer record outside a bulk frame");
      if ((record.rtype == REG_DATA || record.rtype == ERROR || record.rtype == TRIGGER) && record.length != 1)
        fail($sformatf("record TYPE %0h has LENGTH %0d, expected 1", record.rtype, record.length));
      records.push_back(record);
      $display("INFO   record TYPE %0h TAG %0h LENGTH %0d word0 %08h", record.rtype, record.tag,
               record.length, record.words[0]);
      at += 4 + 4*words;
    end
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n) tx_in_frame = 1'b0;
    if (tx_valid && tx_ready) begin
      if (!tx_in_frame) begin
        tx_frame_bytes.delete();
        tx_frame_start = cycle;
      end
      for (int i = 0; i < 4; i++)
        if (!tx_last || i <= int'(tx_bytes)) tx_frame_bytes.push_back(tx_data[8*i +: 8]);
      tx_in_frame = !tx_last;
      if (tx_last) parse_tx_frame();
    end
  end

  // ==========================================================================
  // Crossbar input port 5, taken from the bridge
  // ==========================================================================
  typedef struct {
    bit [145:0]  desc;
    int          count;
    bit [31:0]   data[256];
    longint      sop_cycle;
    longint      eop_cycle;
    int          mrd_number;
  } transfer_t;

  // MRds taken since the last core reset or CONTROL write, and the tag of
  // each host read's MRd, which its completions carry
  int         mrds_taken = 0;
  bit [7:0]   mrd_tag_of [bit [7:0]];

  transfer_t  taken[2][$];
  transfer_t  building[2];
  bit [1:0]   src_busy = '0;
  bit [1:0][2:0] src_ready_mask = '1;
  bit [1:0]   src_held = '0;
  logic [1:0][145:0] src_desc_held;
  logic [1:0][1:0]   src_kind_held;
  logic [1:0][31:0]  src_data_held;
  logic [1:0]        src_sop_held;
  logic [1:0]        src_eop_held;

  // Ready of a started transfer stays asserted through its data cycles.
  always_comb
    for (int v = 0; v < 2; v++)
      src_ready[v] = !core_rst_n ? 3'b000 : src_busy[v] ? 3'b111 : src_stall[v] ? 3'b000 : src_ready_mask[v];

  always @(posedge core_clk) begin
    for (int v = 0; v < 2; v++) begin
      if (!core_rst_n) begin
        src_held[v] <= 1'b0;
        src_busy[v] <= 1'b0;
        mrds_taken = 0;
        continue;
      end
      if (src_held[v] && (!src_valid[v] || src_desc[v] != src_desc_held[v] || src_kind[v] != src_kind_held[v]
          || src_sop[v] != src_sop_held[v] || src_eop[v] != src_eop_held[v]
          || (!src_sop[v] && src_data[v] != src_data_held[v])))
        fail($sformatf("crossbar source VC%0d dropped or changed a cycle before it transferred", v));
      src_held[v] <= src_valid[v] && !src_ready[v][src_kind[v]];
      src_desc_held[v] <= src_desc[v];
      src_kind_held[v] <= src_kind[v];
      src_data_held[v] <= src_data[v];
      src_sop_held[v]  <= src_sop[v];
      src_eop_held[v]  <= src_eop[v];

      if (src_valid[v] && src_ready[v][src_kind[v]]) begin
        if (src_sop[v]) begin
          if (src_busy[v]) fail($sformatf("VC%0d descriptor inside a transfer", v));
          building[v].desc = src_desc[v];
          building[v].count = 0;
          building[v].sop_cycle = cycle;
          building[v].mrd_number = mrds_taken;
          if (v == 0 && src_kind[v] == 2'b01) mrds_taken++;
          if (src_desc[v][144:143] != src_kind[v]) fail("descriptor kind differs from xb_kind");
        end else begin
          if (!src_busy[v]) fail($sformatf("VC%0d data cycle without a descriptor", v));
          if (building[v].count < 256) building[v].data[building[v].count] = src_data[v];
          building[v].count++;
        end
        if (src_eop[v]) begin
          building[v].eop_cycle = cycle;
          taken[v].push_back(building[v]);
          $display("INFO cycle %0d: bridge VC%0d transfer kind %0d length %0d tag %0h address %016h",
                   cycle, v, building[v].desc[144:143], building[v].desc[139:130],
                   building[v].desc[105:98], building[v].desc[97:34]);
          src_busy[v] <= 1'b0;
        end else begin
          src_busy[v] <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Crossbar output port 5, presented to the bridge
  // ==========================================================================
  transfer_t present_q[2][$];
  transfer_t presenting[2];
  int        present_index[2] = '{0, 0};
  bit [1:0]  presenting_busy = '0;
  longint    release_cycles[$];
  int        release_ports[$];

  always @(posedge core_clk) begin
    for (int v = 0; v < 2; v++) begin
      if (!core_rst_n) begin
        presenting_busy[v] = 1'b0;
        snk_valid[v] <= 1'b0;
      end else if (snk_valid[v] && !snk_sop[v] && !snk_ready[v][presenting[v].desc[144:143]]) begin
        fail($sformatf("bridge dropped VC%0d ready inside a started transfer", v));
      end else if (snk_valid[v] && snk_ready[v][presenting[v].desc[144:143]]) begin
        if (snk_eop[v]) begin
          presenting_busy[v] = 1'b0;
          snk_valid[v] <= 1'b0;
        end else begin
          present_index[v]++;
          snk_sop[v]  <= 1'b0;
          snk_eop[v]  <= present_index[v] == presenting[v].count;
          snk_data[v] <= presenting[v].data[present_index[v] - 1];
        end
      end else if (!presenting_busy[v] && present_q[v].size() > 0
                   && snk_ready[v][present_q[v][0].desc[144:143]]) begin
        // a descriptor only on a kind whose ready bit is seen asserted
        presenting[v] = present_q[v].pop_front();
        presenting_busy[v] = 1'b1;
        present_index[v] = 0;
        snk_valid[v] <= 1'b1;
        snk_sop[v]   <= 1'b1;
        snk_eop[v]   <= presenting[v].count == 0;
        snk_desc[v]  <= presenting[v].desc;
        snk_data[v]  <= '0;
      end
    end
    if (vc1_release) begin
      release_cycles.push_back(cycle);
      release_ports.push_back(int'(vc1_release_port));
    end
  end

  function automatic bit [145:0] completion_desc(bit [7:0] tag, bit [2:0] status, int length_dw,
                                                 int byte_count, bit [6:0] lower_address);
    bit [145:0] desc = '0;
    desc[145]     = 1'b0;
    desc[144:143] = 2'b10;
    desc[141]     = length_dw > 0;
    desc[139:130] = 10'(length_dw);
    desc[121:106] = 16'h0000;
    desc[105:98]  = mrd_tag_of.exists(tag) ? mrd_tag_of[tag] : tag;
    desc[40:34]   = lower_address;
    desc[33:18]   = 16'h0100;
    desc[17:15]   = status;
    desc[14:3]    = 12'(byte_count);
    desc[2:0]     = 3'd0;
    return desc;
  endfunction

  task automatic present_completion(bit [7:0] tag, bit [2:0] status, int length_dw, int byte_count,
                                    bit [6:0] lower_address, bit [31:0] first_data);
    transfer_t transfer;
    transfer.desc = completion_desc(tag, status, length_dw, byte_count, lower_address);
    transfer.count = length_dw;
    for (int i = 0; i < length_dw; i++) transfer.data[i] = first_data + 32'(i) * 32'h0101_0101;
    present_q[0].push_back(transfer);
  endtask

  // ==========================================================================
  // Register bus slave behind the arbiter
  // ==========================================================================
  typedef struct {
    bit          write;
    bit [15:2]   address;
    bit [31:0]   data;
    longint      at;
  } bus_access_t;

  bit [31:0]    bus_registers[int];
  bus_access_t  bus_log[$];
  int           bus_state = 0;
  int           bus_wait = 0;
  int           bus_seed = 1;
  bus_access_t  bus_current;

  always @(posedge core_clk) begin
    bus_ack <= 1'b0;
    if (!core_rst_n) bus_state = 0;
    else case (bus_state)
      0: if (bus_req) begin
        bus_current.write   = bus_write;
        bus_current.address = bus_addr;
        bus_current.data    = bus_wdata;
        bus_current.at      = cycle;
        bus_seed = (bus_seed * 1103515245 + 12345) & 32'h7fff_ffff;
        bus_wait = bus_seed % 3;
        bus_state = 1;
      end
      1: begin
        if (!bus_req || bus_write != bus_current.write || bus_addr != bus_current.address
            || (bus_write && bus_wdata != bus_current.data))
          fail("register bus request dropped or changed before its acknowledge");
        if (bus_wait == 0) begin
          if (bus_current.write) begin
            bus_registers[int'(bus_current.address)] = bus_current.data;
          end else begin
            bus_current.data = bus_registers.exists(int'(bus_current.address))
                             ? bus_registers[int'(bus_current.address)] : 32'hDEAD_BEEF;
            bus_rdata <= bus_current.data;
          end
          bus_log.push_back(bus_current);
          $display("INFO cycle %0d: register bus %s %04h data %08h", cycle,
                   bus_current.write ? "write" : "read", {bus_current.address, 2'b00}, bus_current.data);
          bus_ack <= 1'b1;
          bus_state = 2;
        end else begin
          bus_wait--;
        end
      end
      // the cycle of the acknowledge, then one idle cycle
      2: bus_state = 3;
      default: begin
        if (bus_req) fail("register bus request held past the cycle after its acknowledge");
        bus_state = 0;
      end
    endcase
  end

  // ==========================================================================
  // Core reset
  // ==========================================================================
  // Outputs are checked from the second edge of a reset, because the reset is
  // asserted asynchronously but seen here only at the clock edges.
  int     reset_edges = 0;
  bit     reset_seen_high = 0;
  longint first_cycle_edge = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_edges <= reset_edges + 1;
      if (reset_edges >= 1 && (src_valid != 0 || tx_valid || trig_rx_ready || bulk_rx_ready || snk_ready != 0
                               || bus_req || vc1_release || reg_ack))
        fail("bridge asserts a valid, ready, request or acknowledge in reset");
    end else begin
      reset_edges <= 0;
      if (!reset_seen_high) first_cycle_edge <= cycle;
    end
    reset_seen_high <= core_rst_n;
  end

  // ==========================================================================
  // Register slave of the bridge
  // ==========================================================================
  task automatic reg_access(input bit write, input bit [7:0] offset, input bit [31:0] wdata,
                            output bit [31:0] rdata);
    int waited = 0;
    @(posedge core_clk);
    reg_sel   <= 1'b1;
    reg_write <= write;
    reg_addr  <= offset[7:2];
    reg_wdata <= wdata;
    forever begin
      @(negedge core_clk);
      if (reg_ack) break;
      waited++;
      if (waited > 8) begin
        fail($sformatf("no acknowledge for register %02h", offset));
        break;
      end
    end
    rdata = reg_rdata;
    @(posedge core_clk);
    reg_sel <= 1'b0;
  endtask

  // acknowledged one cycle after the select, seen at the clock edges
  int reg_select_edges = 0;

  always @(posedge core_clk) begin
    if (reg_ack) begin
      if (reg_select_edges != 1)
        fail($sformatf("register %02h acknowledged %0d cycles after its select", {reg_addr, 2'b00},
                       reg_select_edges));
      reg_select_edges <= 0;
    end else if (reg_sel) begin
      reg_select_edges <= reg_select_edges + 1;
    end
  end

  task automatic reg_read(input bit [7:0] offset, output bit [31:0] rdata);
    reg_access(1'b0, offset, 32'h0, rdata);
  endtask

  task automatic expect_register(string what, bit [7:0] offset, bit [31:0] mask, bit [31:0] expected);
    bit [31:0] value;
    reg_read(offset, value);
    if ((value & mask) != expected) fail($sformatf("%s reads %08h, expected %08h", what, value & mask, expected));
  endtask

  // ==========================================================================
  // Waiting for results
  // ==========================================================================
  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // The first record at or after index from of the given type and tag.
  task automatic wait_record(input int from, input bit [7:0] rtype, input bit [7:0] tag, input int limit,
                             output int found);
    found = -1;
    for (int waited = 0; waited <= limit && found < 0; waited++) begin
      for (int i = from; i < records.size(); i++)
        if (records[i].rtype == rtype && records[i].tag == tag) begin
          found = i;
          break;
        end
      if (found < 0) @(negedge core_clk);
    end
  endtask

  task automatic wait_transfer(input int channel, input int limit, output bit found, output transfer_t transfer);
    found = 0;
    for (int waited = 0; waited <= limit; waited++) begin
      if (taken[channel].size() > 0) begin
        transfer = taken[channel].pop_front();
        found = 1;
        break;
      end
      @(negedge core_clk);
    end
  endtask

  task automatic wait_frame(input int from, input int kind, input int limit, output int found);
    found = -1;
    for (int waited = 0; waited <= limit && found < 0; waited++) begin
      for (int i = from; i < frames.size(); i++)
        if (frames[i].kind == kind) begin
          found = i;
          break;
        end
      if (found < 0) @(negedge core_clk);
    end
  endtask

  task automatic wait_bulk_taken(longint count_before);
    int waited = 0;
    while (bulk_frames_done == count_before && waited < 2000) begin
      @(negedge core_clk);
      waited++;
    end
    if (bulk_frames_done == count_before) fail("bulk frame never read from its FIFO");
  endtask

  task automatic release_vc1();
    @(posedge core_clk);
    src_vc1_release <= 1'b1;
    @(posedge core_clk);
    src_vc1_release <= 1'b0;
  endtask

  task automatic wait_type(input int from, input bit [7:0] rtype, input int limit, output int found);
    found = -1;
    for (int waited = 0; waited <= limit && found < 0; waited++) begin
      for (int i = from; i < records.size(); i++)
        if (records[i].rtype == rtype) begin
          found = i;
          break;
        end
      if (found < 0) @(negedge core_clk);
    end
  endtask

  task automatic present_slot_trigger(bit [2:0] source, bit [15:0] requester, bit [31:0] number,
                                      bit [31:0] data);
    transfer_t trigger;
    trigger.desc = '0;
    trigger.desc[145]     = 1'b1;
    trigger.desc[142]     = 1'b1;
    trigger.desc[141]     = 1'b1;
    trigger.desc[139:130] = 10'd1;
    trigger.desc[121:106] = requester;
    trigger.desc[97:82]   = 16'h0000;
    trigger.desc[65:34]   = number;
    trigger.desc[2:0]     = source;
    trigger.count   = 1;
    trigger.data[0] = data;
    present_q[1].push_back(trigger);
  endtask

  function automatic void check_trigger_record(string what, int index, bit [15:0] requester,
                                               bit [31:0] number, bit [31:0] data);
    if (index < 0) begin
      fail({what, ": no TRIGGER record"});
      return;
    end
    expect_equal({what, " ID and code"}, records[index].words[0], {requester, 16'h007F});
    expect_equal({what, " trigger number"}, records[index].words[1], number);
    expect_equal({what, " data"}, records[index].words[2], data);
  endfunction

  function automatic int records_of(int from, bit [7:0] rtype);
    int count = 0;
    for (int i = from; i < records.size(); i++) if (records[i].rtype == rtype) count++;
    return count;
  endfunction

  // ==========================================================================
  // Descriptor checks
  // ==========================================================================
  // An MRd carries the bridge's count of MRds, and its completions that tag
  function automatic void note_read(string what, bit [7:0] host_tag, transfer_t transfer);
    expect_equal({what, " tag"}, transfer.desc[105:98], 8'(transfer.mrd_number));
    mrd_tag_of[host_tag] = transfer.desc[105:98];
  endfunction

  function automatic void check_request(string what, transfer_t transfer, bit [1:0] kind, bit with_data,
                                        int length, bit [3:0] first_be, bit [3:0] last_be, bit [7:0] tag,
                                        bit [63:0] address);
    bit [145:0] desc = transfer.desc;
    expect_equal({what, " vc"}, desc[145], 0);
    expect_equal({what, " kind"}, desc[144:143], kind);
    expect_equal({what, " message"}, desc[142], 0);
    expect_equal({what, " with_data"}, desc[141], with_data);
    expect_equal({what, " poisoned"}, desc[140], 0);
    expect_equal({what, " length"}, desc[139:130], length);
    expect_equal({what, " first_be"}, desc[129:126], first_be);
    expect_equal({what, " last_be"}, desc[125:122], last_be);
    expect_equal({what, " requester"}, desc[121:106], 16'h0000);
    expect_equal({what, " address"}, desc[97:34], address);
    expect_equal({what, " completer"}, desc[33:18], 0);
    expect_equal({what, " status"}, desc[17:15], 0);
    expect_equal({what, " byte_count"}, desc[14:3], 0);
    expect_equal({what, " source"}, desc[2:0], 5);
    if (kind == 2'b01) note_read(what, tag, transfer);
    expect_equal({what, " data cycles"}, transfer.count, with_data ? length : 0);
  endfunction

  function automatic void check_trigger(string what, transfer_t transfer, bit [15:0] target,
                                        bit [31:0] number, bit [31:0] data);
    bit [145:0] desc = transfer.desc;
    expect_equal({what, " vc"}, desc[145], 1);
    expect_equal({what, " kind"}, desc[144:143], 0);
    expect_equal({what, " message"}, desc[142], 1);
    expect_equal({what, " with_data"}, desc[141], 1);
    expect_equal({what, " poisoned"}, desc[140], 0);
    expect_equal({what, " length"}, desc[139:130], 1);
    expect_equal({what, " last_be"}, desc[125:122], 0);
    expect_equal({what, " requester"}, desc[121:106], 16'h0000);
    expect_equal({what, " target ID"}, desc[97:82], target);
    expect_equal({what, " vendor ID"}, desc[81:66], 0);
    expect_equal({what, " trigger number"}, desc[65:34], number);
    expect_equal({what, " completer"}, desc[33:18], 0);
    expect_equal({what, " source"}, desc[2:0], 5);
    expect_equal({what, " data cycles"}, transfer.count, 1);
    if (transfer.count == 1) expect_equal({what, " data"}, transfer.data[0], data);
  endfunction

  function automatic void check_error_record(string what, int index, bit [7:0] failed_type, bit [7:0] cause);
    if (index < 0) begin
      fail({what, ": no ERROR record"});
      return;
    end
    expect_equal({what, " ERROR status TYPE"}, records[index].words[0][7:0], failed_type);
    expect_equal({what, " ERROR cause"}, records[index].words[0][15:8], cause);
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================
  int        host_bulk_seq = 0;
  int        host_trig_seq = 0;
  bit [31:0] value;
  transfer_t transfer;
  bit        found;
  int        index;
  int        mark;
  int        frame_mark;
  longint    done_before;
  longint    start_cycle;
  longint    trigger_frames_before;
  longint    mrd_cycle;
  bit [31:0] counter;

  initial begin
    if (!$value$plusargs("seed=%d", bus_seed)) bus_seed = 1;
    stall_seed = bus_seed * 7 + 3;
    stall_enable = $test$plusargs("stall");
    tx_hold = 1'b0;
    repeat (8) @(posedge core_clk);
    core_rst_n <= 1'b1;
    repeat (4) @(posedge core_clk);

    // ------------------------------------------------------------------------
    begin_check("reset_state");
    expect_register("RX_SEQUENCE", RX_SEQUENCE, 32'hFFFF_FFFF, 32'h0);
    expect_register("TX_SEQUENCE", TX_SEQUENCE, 32'hFFFF_FFFF, 32'h0);
    expect_register("STATUS", STATUS, 32'h0000_000F, 32'h0);
    if (src_valid != 0 || tx_valid) fail("bridge presents a transfer or a frame after reset");
    end_check();

    // ------------------------------------------------------------------------
    // A slot trigger before any host frame goes to the broadcast address
    begin_check("broadcast_before_host_frame");
    mark = records.size();
    present_slot_trigger(3'd1, 16'h0200, 32'h0000_0011, 32'hBEEF_0001);
    wait_type(mark, TRIGGER, 2000, index);
    check_trigger_record("first slot trigger", index, 16'h0200, 32'h0000_0011, 32'hBEEF_0001);
    if (index >= 0) expect_equal("destination before a host frame", frames[records[index].frame].destination,
                                 48'hFFFF_FFFF_FFFF);
    wait_cycles(300);
    end_check();

    // ------------------------------------------------------------------------
    // REG_WRITE, REG_READ, MEM_WRITE and MEM_READ in one bulk frame
    begin_check("bulk_records");
    mark = records.size();
    frame_mark = frames.size();
    record_words.push_back(record_header(REG_WRITE, 8'h10, 8'h00, 8'd1));
    record_words.push_back(32'h0000_1234);
    record_words.push_back(32'h1234_5678);
    record_words.push_back(record_header(REG_READ, 8'h11, 8'h00, 8'd1));
    record_words.push_back(32'h0000_1234);
    record_words.push_back(record_header(MEM_WRITE, 8'h12, 8'hFF, 8'd2));
    record_words.push_back(32'h0000_0001);
    record_words.push_back(32'h0000_1000);
    record_words.push_back(32'hA1A2_A3A4);
    record_words.push_back(32'hB1B2_B3B4);
    record_words.push_back(record_header(MEM_READ, 8'h21, 8'hFF, 8'd4));
    record_words.push_back(32'h0000_0000);
    record_words.push_back(32'h2000_0040);
    send_frame(0, 8'h01, KIND_BULK, 16'(host_bulk_seq), 16'h0, 16'h0);
    host_bulk_seq++;

    wait_transfer(0, 2000, found, transfer);
    if (!found) fail("no MWr on VC0");
    else check_request("MWr", transfer, 2'b00, 1, 2, 4'hF, 4'hF, 8'h12, 64'h0000_0001_0000_1000);
    if (found && transfer.count == 2) begin
      expect_equal("MWr data 0", transfer.data[0], 32'hA1A2_A3A4);
      expect_equal("MWr data 1", transfer.data[1], 32'hB1B2_B3B4);
    end
    wait_transfer(0, 2000, found, transfer);
    if (!found) fail("no MRd on VC0");
    else check_request("MRd", transfer, 2'b01, 0, 4, 4'hF, 4'hF, 8'h21, 64'h0000_0000_2000_0040);

    if (bus_log.size() != 2) fail($sformatf("%0d register bus accesses, expected 2", bus_log.size()));
    else begin
      expect_equal("first access is a write", bus_log[0].write, 1);
      expect_equal("write address", {bus_log[0].address, 2'b00}, 16'h1234);
      expect_equal("write data", bus_log[0].data, 32'h1234_5678);
      expect_equal("second access is a read", bus_log[1].write, 0);
      expect_equal("read address", {bus_log[1].address, 2'b00}, 16'h1234);
    end

    wait_record(mark, REG_DATA, 8'h11, 2000, index);
    if (index < 0) fail("no REG_DATA record");
    else begin
      expect_equal("REG_DATA address bits 15:2", records[index].words[0][15:2], 14'(16'h1234 >> 2));
      expect_equal("REG_DATA data", records[index].words[1], 32'h1234_5678);
    end

    // two completions, the second ends the read
    present_completion(8'h21, 3'b000, 2, 16, 7'h40, 32'h0102_0304);
    present_completion(8'h21, 3'b000, 2, 8, 7'h48, 32'h1112_1314);
    wait_record(mark, MEM_DATA, 8'h21, 2000, index);
    if (index < 0) fail("no MEM_DATA record");
    else begin
      expect_equal("MEM_DATA LENGTH", records[index].length, 2);
      expect_equal("MEM_DATA completion word", records[index].words[0], {3'b000, 1'b0, 12'd16, 9'd0, 7'h40});
      expect_equal("MEM_DATA data 0", records[index].words[1], 32'h0102_0304);
      expect_equal("MEM_DATA data 1", records[index].words[2], 32'h0203_0405);
      wait_record(index + 1, MEM_DATA, 8'h21, 2000, index);
      if (index < 0) fail("no second MEM_DATA record");
      else begin
        expect_equal("second MEM_DATA completion word", records[index].words[0],
                     {3'b000, 1'b0, 12'd8, 9'd0, 7'h48});
        expect_equal("second MEM_DATA data 0", records[index].words[1], 32'h1112_1314);
      end
    end
    for (int i = frame_mark; i < frames.size(); i++)
      if (frames[i].kind == KIND_BULK) begin
        expect_equal("answer frame BACK", frames[i].back, 1);
        expect_equal("answer frame TACK", frames[i].tack, 0);
        expect_equal("answer frame destination", frames[i].destination, HOST_MAC);
      end
    if (frames.size() == frame_mark) fail("no root frame");
    expect_register("RX_SEQUENCE", RX_SEQUENCE, 32'hFFFF_FFFF, 32'h0000_0001);
    expect_register("STATUS reads outstanding", STATUS, 32'h0000_0007, 32'h0);
    end_check();

    // ------------------------------------------------------------------------
    // A frame with a wrong SEQ is discarded, its BACK and TACK still taken
    begin_check("wrong_seq_discarded");
    wait_cycles(ACK_CYCLES + 200);
    frame_mark = frames.size();
    mark = bus_log.size();
    record_words.push_back(record_header(REG_WRITE, 8'h13, 8'h00, 8'd1));
    record_words.push_back(32'h0000_1238);
    record_words.push_back(32'hDEAD_0001);
    done_before = bulk_frames_done;
    send_frame(0, 8'h01, KIND_BULK, 16'(host_bulk_seq + 5), 16'h0123, 16'h0456);
    wait_bulk_taken(done_before);
    wait_cycles(300);
    if (bus_log.size() != mark) fail("discarded frame reached the register bus");
    expect_register("FRAMES_DISCARDED", FRAMES_DISCARDED, 32'h0000_FFFF, 32'd1);
    expect_register("HOST_ACK", HOST_ACK, 32'hFFFF_FFFF, 32'h0456_0123);
    expect_register("RX_SEQUENCE", RX_SEQUENCE, 32'hFFFF_FFFF, 32'h0000_0001);
    wait_frame(frame_mark, KIND_ACK, ACK_CYCLES + SENDER_SLACK, index);
    if (index < 0) fail("no acknowledge-only frame after the discarded frame");
    else begin
      expect_equal("acknowledge BACK after discard", frames[index].back, 1);
      if (frames[index].start - bulk_first_cycle < ACK_CYCLES)
        fail($sformatf("acknowledge-only frame %0d cycles after the discarded frame, before 20 us",
                       frames[index].start - bulk_first_cycle));
      $display("INFO acknowledge-only frame %0d cycles after the discarded frame ended",
               frames[index].start - bulk_last_cycle);
    end
    end_check();

    // ------------------------------------------------------------------------
    // Acknowledge-only frame 20 us after a frame without answers
    begin_check("ack_only_after_20us");
    frame_mark = frames.size();
    mark = bus_log.size();
    record_words.push_back(record_header(REG_WRITE, 8'h14, 8'h00, 8'd1));
    record_words.push_back(32'h0000_1238);
    record_words.push_back(32'hC0DE_0002);
    done_before = bulk_frames_done;
    send_frame(0, 8'h01, KIND_BULK, 16'(host_bulk_seq), 16'(tx_bulk_seq), 16'(tx_trig_seq));
    host_bulk_seq++;
    wait_bulk_taken(done_before);
    wait_frame(frame_mark, KIND_ACK, ACK_CYCLES + SENDER_SLACK, index);
    if (index < 0) fail("no acknowledge-only frame within 20 us and the sender slack");
    else begin
      if (index != frame_mark) fail("another frame left before the acknowledge-only frame");
      expect_equal("acknowledge BACK", frames[index].back, 2);
      expect_equal("acknowledge TACK", frames[index].tack, 0);
      if (frames[index].start - bulk_first_cycle < ACK_CYCLES)
        fail($sformatf("acknowledge-only frame %0d cycles after the frame began, before 20 us",
                       frames[index].start - bulk_first_cycle));
      if (frames[index].start - bulk_last_cycle > ACK_CYCLES + SENDER_SLACK)
        fail("acknowledge-only frame later than 20 us and the sender slack");
      $display("INFO acknowledge-only frame %0d cycles after the frame's last word",
               frames[index].start - bulk_last_cycle);
    end
    if (bus_log.size() != mark + 1) fail("REG_WRITE of the frame sent again not carried out once");
    else expect_equal("REG_WRITE data", bus_log[mark].data, 32'hC0DE_0002);
    expect_register("ACK_FRAMES_SENT", ACK_FRAMES_SENT, 32'h0000_FFFF, 32'd2);
    end_check();

    // ------------------------------------------------------------------------
    begin_check("no_ack_after_answer");
    wait_cycles(ACK_CYCLES + 200);
    frame_mark = frames.size();
    record_words.push_back(record_header(REG_READ, 8'h15, 8'h00, 8'd1));
    record_words.push_back(32'h0000_1238);
    send_frame(0, 8'h01, KIND_BULK, 16'(host_bulk_seq), 16'(tx_bulk_seq), 16'(tx_trig_seq));
    host_bulk_seq++;
    wait_cycles(ACK_CYCLES + 400);
    if (frames.size() != frame_mark + 1)
      fail($sformatf("%0d root frames after a REG_READ, expected its REG_DATA frame alone",
                     frames.size() - frame_mark));
    else expect_equal("REG_DATA frame BACK", frames[frame_mark].back, 3);
    end_check();

    // ------------------------------------------------------------------------
    begin_check("host_ack_starts_no_timer");
    frame_mark = frames.size();
    send_frame(0, 8'h01, KIND_ACK, 16'h0, 16'(tx_bulk_seq), 16'(tx_trig_seq));
    wait_cycles(ACK_CYCLES + 400);
    if (frames.size() != frame_mark) fail("root answered an acknowledge-only frame");
    expect_register("RX_SEQUENCE", RX_SEQUENCE, 32'hFFFF_FFFF, 32'h0000_0003);
    end_check();

    // ------------------------------------------------------------------------
    // TRIGGER records become MsgD on VC1, one VC1 place
    begin_check("trigger_to_vc1");
    record_words.push_back(record_header(TRIGGER, 8'h31, 8'h00, 8'd1));
    record_words.push_back({16'h0300, 16'h007F});
    record_words.push_back(32'h0000_00A5);
    record_words.push_back(32'hCAFE_0001);
    record_words.push_back(record_header(TRIGGER, 8'h32, 8'h00, 8'd1));
    record_words.push_back({16'h0400, 16'h007F});
    record_words.push_back(32'h0000_00A6);
    record_words.push_back(32'hCAFE_0002);
    send_frame(1, 8'h01, KIND_TRIGGER, 16'(host_trig_seq), 16'(tx_bulk_seq), 16'(tx_trig_seq));
    host_trig_seq++;
    wait_transfer(1, 200, found, transfer);
    if (!found) fail("no MsgD on VC1");
    else begin
      check_trigger("first MsgD", transfer, 16'h0300, 32'h0000_00A5, 32'hCAFE_0001);
      $display("INFO first MsgD descriptor %0d cycles after the trigger frame was presented",
               transfer.sop_cycle - trig_present_cycle);
      if (transfer.sop_cycle - trig_present_cycle > TRIGGER_CYCLES)
        fail($sformatf("MsgD %0d cycles after its frame, above the 28 of the trigger budget",
                       transfer.sop_cycle - trig_present_cycle));
    end
    wait_transfer(1, 500, found, transfer);
    if (found) fail("second MsgD presented before the VC1 release");
    expect_register("STATUS VC1 held", STATUS, 32'h0000_0008, 32'h0000_0008);
    release_vc1();
    start_cycle = cycle;
    wait_transfer(1, 200, found, transfer);
    if (!found) fail("no second MsgD after the VC1 release");
    else begin
      check_trigger("second MsgD", transfer, 16'h0400, 32'h0000_00A6, 32'hCAFE_0002);
      if (transfer.sop_cycle < start_cycle) fail("second MsgD before the release");
    end
    release_vc1();
    wait_cycles(4);
    expect_register("STATUS VC1 free", STATUS, 32'h0000_0008, 32'h0);
    expect_register("RX_SEQUENCE trigger", RX_SEQUENCE, 32'hFFFF_0000, 32'h0001_0000);
    end_check();

    // ------------------------------------------------------------------------
    // A trigger frame with a wrong SEQ starts the acknowledge timer too
    begin_check("wrong_trigger_seq");
    wait_cycles(ACK_CYCLES + 200);
    frame_mark = frames.size();
    trigger_frames_before = trig_frames_done;
    record_words.push_back(record_header(TRIGGER, 8'h36, 8'h00, 8'd1));
    record_words.push_back({16'h0300, 16'h007F});
    record_words.push_back(32'h0000_00AB);
    record_words.push_back(32'hCAFE_0007);
    send_frame(1, 8'h01, KIND_TRIGGER, 16'(host_trig_seq + 3), 16'(tx_bulk_seq), 16'(tx_trig_seq));
    for (int i = 0; i < 2000 && trig_frames_done == trigger_frames_before; i++) @(negedge core_clk);
    if (trig_frames_done == trigger_frames_before) fail("trigger frame never read");
    wait_frame(frame_mark, KIND_ACK, ACK_CYCLES + SENDER_SLACK, index);
    if (index < 0) fail("no acknowledge-only frame after the discarded trigger frame");
    else begin
      expect_equal("TACK after a discarded trigger frame", frames[index].tack, host_trig_seq);
      if (frames[index].start - trig_present_cycle < ACK_CYCLES)
        fail("acknowledge-only frame before 20 us after the discarded trigger frame");
    end
    if (taken[1].size() != 0) fail("MsgD sent from a discarded trigger frame");
    expect_register("FRAMES_DISCARDED", FRAMES_DISCARDED, 32'h0000_FFFF, 32'd2);
    expect_register("RX_SEQUENCE trigger", RX_SEQUENCE, 32'hFFFF_0000, 32'(host_trig_seq) << 16);
    end_check();

    // ------------------------------------------------------------------------
    // A lost or stalled bulk frame holds no trigger back
    begin_check("lost_bulk_keeps_trigger");
    done_before = bulk_frames_done;
    record_words.push_back(record_header(REG_WRITE, 8'h16, 8'h00, 8'd1));
    record_words.push_back(32'h0000_123C);
    record_words.push_back(32'h0000_0003);
    send_frame(0, 8'h01, KIND_BULK, 16'(host_bulk_seq + 1), 16'(tx_bulk_seq), 16'(tx_trig_seq));
    wait_bulk_taken(done_before);
    record_words.push_back(record_header(TRIGGER, 8'h33, 8'h00, 8'd1));
    record_words.push_back({16'h0200, 16'h007F});
    record_words.push_back(32'h0000_00A7);
    record_words.push_back(32'hCAFE_0003);
    send_frame(1, 8'h01, KIND_TRIGGER, 16'(host_trig_seq), 16'(tx_bulk_seq), 16'(tx_trig_seq));
    host_trig_seq++;
    wait_transfer(1, 200, found, transfer);
    if (!found) fail("trigger frame held back after a lost bulk frame");
    else begin
      check_trigger("MsgD after lost bulk", transfer, 16'h0200, 32'h0000_00A7, 32'hCAFE_0003);
      if (transfer.sop_cycle - trig_present_cycle > TRIGGER_CYCLES)
        fail($sformatf("MsgD %0d cycles after its frame", transfer.sop_cycle - trig_present_cycle));
    end
    release_vc1();

    // crossbar takes no posted VC0 transfer, so the MEM_WRITE waits
    src_ready_mask[0] = 3'b110;
    record_words.push_back(record_header(MEM_WRITE, 8'h17, 8'hFF, 8'd1));
    record_words.push_back(32'h0000_0000);
    record_words.push_back(32'h2000_1000);
    record_words.push_back(32'h5555_0001);
    send_frame(0, 8'h01, KIND_BULK, 16'(host_bulk_seq), 16'(tx_bulk_seq), 16'(tx_trig_seq));
    host_bulk_seq++;
    wait_cycles(200);
    if (taken[0].size() != 0) fail("VC0 transfer taken while its ready bit was low");
    record_words.push_back(record_header(TRIGGER, 8'h34, 8'h00, 8'd1));
    record_words.push_back({16'h0500, 16'h007F});
    record_words.push_back(32'h0000_00A8);
    record_words.push_back(32'hCAFE_0004);
    send_frame(1, 8'h01, KIND_TRIGGER, 16'(host_trig_seq), 16'(tx_bulk_seq), 16'(tx_trig_seq));
    host_trig_seq++;
    wait_transfer(1, 200, found, transfer);
    if (!found) fail("trigger frame held back by a stalled bulk frame");
    else if (transfer.sop_cycle - trig_present_cycle > TRIGGER_CYCLES)
      fail($sformatf("MsgD %0d cycles after its frame with bulk stalled", transfer.sop_cycle - trig_present_cycle));
    release_vc1();
    src_ready_mask[0] = 3'b111;
    wait_transfer(0, 500, found, transfer);
    if (!found) fail("stalled MWr never taken");
    else check_request("stalled MWr", transfer, 2'b00, 1, 1, 4'hF, 4'h0, 8'h17, 64'h0000_0000_2000_1000);
    expect_register("RX_SEQUENCE both spaces", RX_SEQUENCE, 32'hFFFF_FFFF,
                    {16'(host_trig_seq), 16'(host_bulk_seq)});
    end_check();

    // ------------------------------------------------------------------------
    // Completion with an error status
    begin_check("completion_error_status");
    mark = records.size();
    record_words.push_back(record_header(MEM_READ, 8'h51, 8'hFF, 8'd1));
    record_words.push_back(32'h0000_0000);
    record_words.push_back(32'h2000_0100);
    record_words.push_back(record_header(MEM_READ, 8'h52, 8'hFF, 8'd1));
    record_words.push_back(32'h0000_0000);
    record_words.push_back(32'h2000_0200);
    send_frame(0, 8'h01, KIND_BULK, 16'(host_bulk_seq), 16'(tx_bulk_seq), 16'(tx_trig_seq));
    host_bulk_seq++;
    wait_transfer(0, 2000, found, transfer);
    if (!found) fail("no first MRd");
    else note_read("first MRd", 8'h51, transfer);
    wait_transfer(0, 2000, found, transfer);
    if (!found) fail("no second MRd");
    else note_read("second MRd", 8'h52, transfer);
    present_completion(8'h51, 3'b001, 0, 4, 7'h00, 32'h0);
    present_completion(8'h52, 3'b100, 0, 4, 7'h00, 32'h0);
    wait_record(mark, ERROR, 8'h51, 2000, index);
    check_error_record("Unsupported Request", index, MEM_READ, 8'h01);
    wait_record(mark, ERROR, 8'h52, 2000, index);
    check_error_record("Completer Abort", index, MEM_READ, 8'h04);
    if (records_of(mark, MEM_DATA) != 0) fail("MEM_DATA record for a completion with an error status");
    // the read has ended, so a later completion of the tag is dropped
    present_completion(8'h51, 3'b000, 1, 4, 7'h00, 32'h7777_0000);
    wait_cycles(400);
    if (records_of(mark, MEM_DATA) != 0) fail("completion after an error status was sent on");
    expect_register("COMPLETIONS_DROPPED", COMPLETIONS_DROPPED, 32'h0000_FFFF, 32'd1);
    expect_register("STATUS reads outstanding", STATUS, 32'h0000_0007, 32'h0);
    end_check();

    // ------------------------------------------------------------------------
    // A record that cannot be parsed
    begin_check("malformed_record");
    mark = records.size();
    frame_mark = bus_log.size();
    record_words.push_back(record_header(REG_WRITE, 8'h60, 8'h00, 8'd1));
    record_words.push_back(32'h0000_1240);
    record_words.push_back(32'h0BAD_0001);
    record_words.push_back(record_header(8'h06, 8'h61, 8'h00, 8'd1));
    record_words.push_back(32'h0000_0000);
    record_words.push_back(record_header(REG_WRITE, 8'h62, 8'h00, 8'd1));
    record_words.push_back(32'h0000_1244);
    record_words.push_back(32'h0BAD_0002);
    send_frame(0, 8'h01, KIND_BULK, 16'(host_bulk_seq), 16'(tx_bulk_seq), 16'(tx_trig_seq));
    host_bulk_seq++;
    wait_record(mark, ERROR, 8'h61, 2000, index);
    check_error_record("unknown TYPE", index, 8'h06, 8'h08);
    wait_cycles(200);
    if (bus_log.size() != frame_mark + 1) fail($sformatf("%0d register accesses, expected the first write alone",
                                                          bus_log.size() - frame_mark));
    else expect_equal("write before the bad record", bus_log[frame_mark].data, 32'h0BAD_0001);
    expect_register("RECORDS_MALFORMED", RECORDS_MALFORMED, 32'h0000_FFFF, 32'd1);
    expect_register("RX_SEQUENCE", RX_SEQUENCE, 32'h0000_FFFF, 32'(host_bulk_seq));
    end_check();

    // ------------------------------------------------------------------------
    begin_check("trigger_bad_code");
    mark = records.size();
    record_words.push_back(record_header(TRIGGER, 8'h35, 8'h00, 8'd1));
    record_words.push_back({16'h0300, 16'h0010});
    record_words.push_back(32'h0000_00A9);
    record_words.push_back(32'hCAFE_0005);
    send_frame(1, 8'h01, KIND_TRIGGER, 16'(host_trig_seq), 16'(tx_bulk_seq), 16'(tx_trig_seq));
    host_trig_seq++;
    wait_record(mark, ERROR, 8'h35, 2000, index);
    check_error_record("message code 10h", index, TRIGGER, 8'h01);
    if (taken[1].size() != 0) fail("MsgD sent for a TRIGGER record with a wrong code");
    end_check();

    // ------------------------------------------------------------------------
    begin_check("header_dropped");
    frame_mark = frames.size();
    mark = bus_log.size();
    done_before = bulk_frames_done;
    wait_cycles(ACK_CYCLES + 200);
    frame_mark = frames.size();
    record_words.push_back(record_header(REG_WRITE, 8'h70, 8'h00, 8'd1));
    record_words.push_back(32'h0000_1248);
    record_words.push_back(32'h0BAD_0003);
    send_frame(0, 8'h02, KIND_BULK, 16'(host_bulk_seq), 16'(tx_bulk_seq), 16'(tx_trig_seq));
    wait_bulk_taken(done_before);
    done_before = bulk_frames_done;
    record_words.push_back(record_header(REG_WRITE, 8'h71, 8'h00, 8'd1));
    record_words.push_back(32'h0000_1248);
    record_words.push_back(32'h0BAD_0004);
    send_frame(0, 8'h01, KIND_BULK, 16'(host_bulk_seq), 16'(tx_bulk_seq), 16'(tx_trig_seq), 2);
    wait_bulk_taken(done_before);
    done_before = bulk_frames_done;
    record_words.push_back(record_header(REG_WRITE, 8'h72, 8'h00, 8'd1));
    record_words.push_back(32'h0000_1248);
    record_words.push_back(32'h0BAD_0005);
    send_frame(0, 8'h01, KIND_TRIGGER, 16'(host_bulk_seq), 16'(tx_bulk_seq), 16'(tx_trig_seq));
    wait_bulk_taken(done_before);
    trigger_frames_before = trig_frames_done;
    record_words.push_back(record_header(TRIGGER, 8'h73, 8'h00, 8'd1));
    record_words.push_back({16'h0300, 16'h007F});
    record_words.push_back(32'h0000_00AA);
    record_words.push_back(32'hCAFE_0006);
    send_frame(1, 8'h01, KIND_BULK, 16'(host_trig_seq), 16'(tx_bulk_seq), 16'(tx_trig_seq));
    for (int i = 0; i < 2000 && trig_frames_done == trigger_frames_before; i++) @(negedge core_clk);
    if (trig_frames_done == trigger_frames_before) fail("trigger FIFO frame never read");
    wait_cycles(ACK_CYCLES + 400);
    if (bus_log.size() != mark) fail("record of a dropped frame carried out");
    if (taken[1].size() != 0) fail("MsgD sent from a dropped frame");
    if (frames.size() != frame_mark) fail("root answered a dropped frame");
    expect_register("FRAMES_DROPPED", FRAMES_DROPPED, 32'h0000_FFFF, 32'd4);
    expect_register("RX_SEQUENCE trigger", RX_SEQUENCE, 32'hFFFF_0000, 32'(host_trig_seq) << 16);
    expect_register("RX_SEQUENCE", RX_SEQUENCE, 32'h0000_FFFF, 32'(host_bulk_seq));
    end_check();

    // ------------------------------------------------------------------------
    // A slot's trigger to bus 0 reaches the host
    begin_check("slot_trigger_to_host");
    mark = records.size();
    frame_mark = release_cycles.size();
    transfer.desc = '0;
    transfer.desc[145]     = 1'b1;
    transfer.desc[142]     = 1'b1;
    transfer.desc[141]     = 1'b1;
    transfer.desc[139:130] = 10'd1;
    transfer.desc[121:106] = 16'h0300;
    transfer.desc[97:82]   = 16'h0000;
    transfer.desc[65:34]   = 32'h0000_0077;
    transfer.desc[2:0]     = 3'd2;
    transfer.count   = 1;
    transfer.data[0] = 32'hBEEF_0003;
    present_q[1].push_back(transfer);
    wait_record(mark, TRIGGER, 8'h00, 2000, index);
    if (index < 0) begin
      for (int i = mark; i < records.size(); i++)
        if (records[i].rtype == TRIGGER) index = i;
    end
    if (index < 0) fail("no TRIGGER record to the host");
    else begin
      expect_equal("TRIGGER ID and code", records[index].words[0], {16'h0300, 16'h007F});
      expect_equal("TRIGGER number", records[index].words[1], 32'h0000_0077);
      expect_equal("TRIGGER data", records[index].words[2], 32'hBEEF_0003);
      expect_equal("TRIGGER frame kind", records[index].frame_kind, KIND_TRIGGER);
    end
    if (release_cycles.size() != frame_mark + 1) fail("not exactly one vc1_release for the slot trigger");
    else expect_equal("vc1_release_port", release_ports[frame_mark], 2);
    wait_cycles(300);
    if (records_of(mark, TRIGGER) != 1)
      fail($sformatf("one slot trigger sent to the host in %0d TRIGGER records", records_of(mark, TRIGGER)));
    expect_register("TX_SEQUENCE trigger", TX_SEQUENCE, 32'hFFFF_0000, 32'(tx_trig_seq) << 16);
    end_check();

    // ------------------------------------------------------------------------
    // One place for slot triggers while the MAC is busy
    begin_check("slot_triggers_mac_held");
    mark = records.size();
    frame_mark = release_cycles.size();
    tx_hold = 1'b1;
    present_slot_trigger(3'd3, 16'h0400, 32'h0000_0021, 32'hBEEF_0021);
    present_slot_trigger(3'd4, 16'h0500, 32'h0000_0022, 32'hBEEF_0022);
    wait_cycles(300);
    if (release_cycles.size() - frame_mark != 1)
      fail($sformatf("%0d slot triggers taken while the MAC was held, one place expected",
                     release_cycles.size() - frame_mark));
    tx_hold = 1'b0;
    wait_cycles(600);
    if (records_of(mark, TRIGGER) != 2)
      fail($sformatf("two slot triggers reached the host in %0d TRIGGER records", records_of(mark, TRIGGER)));
    wait_type(mark, TRIGGER, 0, index);
    check_trigger_record("first held trigger", index, 16'h0400, 32'h0000_0021, 32'hBEEF_0021);
    if (index >= 0) begin
      wait_type(index + 1, TRIGGER, 0, index);
      check_trigger_record("second held trigger", index, 16'h0500, 32'h0000_0022, 32'hBEEF_0022);
    end
    if (release_cycles.size() - frame_mark != 2) fail("not exactly two vc1_release pulses");
    else begin
      expect_equal("first release port", release_ports[frame_mark], 3);
      expect_equal("second release port", release_ports[frame_mark + 1], 4);
    end
    end_check();

    // ------------------------------------------------------------------------
    // MEM_READ across 4 KB, at the boundary and with a tag in use
    begin_check("read_4kb_and_tag");
    mark = records.size();
    record_words.push_back(record_header(MEM_READ, 8'h72, 8'hFF, 8'd4));
    record_words.push_back(32'h0000_0000);
    record_words.push_back(32'h2000_0FF8);
    record_words.push_back(record_header(MEM_READ, 8'h73, 8'hFF, 8'd2));
    record_words.push_back(32'h0000_0000);
    record_words.push_back(32'h2000_0FF8);
    record_words.push_back(record_header(MEM_READ, 8'h71, 8'h0F, 8'd1));
    record_words.push_back(32'h0000_0000);
    record_words.push_back(32'h2000_0010);
    record_words.push_back(record_header(MEM_READ, 8'h71, 8'h0F, 8'd1));
    record_words.push_back(32'h0000_0000);
    record_words.push_back(32'h2000_0020);
    send_frame(0, 8'h01, KIND_BULK, 16'(host_bulk_seq), 16'(tx_bulk_seq), 16'(tx_trig_seq));
    host_bulk_seq++;
    wait_record(mark, ERROR, 8'h72, 2000, index);
    check_error_record("read across 4 KB", index, MEM_READ, 8'h01);
    wait_transfer(0, 2000, found, transfer);
    if (!found) fail("no MRd ending at the 4 KB boundary");
    else check_request("MRd to the boundary", transfer, 2'b01, 0, 2, 4'hF, 4'hF, 8'h73, 64'h2000_0FF8);
    wait_transfer(0, 2000, found, transfer);
    if (!found) fail("no MRd of tag 71h");
    else check_request("MRd tag 71h", transfer, 2'b01, 0, 1, 4'hF, 4'h0, 8'h71, 64'h2000_0010);
    wait_record(mark, ERROR, 8'h71, 2000, index);
    check_error_record("tag in use", index, MEM_READ, 8'h01);
    wait_transfer(0, 200, found, transfer);
    if (found) fail("MRd sent for a tag in use or across 4 KB");
    present_completion(8'h73, 3'b000, 2, 8, 7'h78, 32'h7373_0000);
    present_completion(8'h71, 3'b000, 1, 4, 7'h10, 32'h7171_0000);
    wait_record(mark, MEM_DATA, 8'h71, 2000, index);
    if (index < 0) fail("no MEM_DATA for tag 71h");
    wait_record(mark, MEM_DATA, 8'h73, 2000, index);
    if (index < 0) fail("no MEM_DATA for tag 73h");
    expect_register("STATUS reads outstanding", STATUS, 32'h0000_0007, 32'h0);
    end_check();

    // ------------------------------------------------------------------------
    begin_check("fifth_read_waits");
    mark = records.size();
    frame_mark = bus_log.size();
    for (int i = 0; i < 5; i++) begin
      record_words.push_back(record_header(MEM_READ, 8'h81 + 8'(i), 8'hFF, 8'd1));
      record_words.push_back(32'h0000_0000);
      record_words.push_back(32'h2000_1000 + 32'h100 * i);
    end
    record_words.push_back(record_header(REG_WRITE, 8'h86, 8'h00, 8'd1));
    record_words.push_back(32'h0000_124C);
    record_words.push_back(32'h5EC0_0005);
    send_frame(0, 8'h01, KIND_BULK, 16'(host_bulk_seq), 16'(tx_bulk_seq), 16'(tx_trig_seq));
    host_bulk_seq++;
    for (int i = 0; i < 4; i++) begin
      wait_transfer(0, 2000, found, transfer);
      if (!found) fail($sformatf("MRd %0d of 4 missing", i));
      else note_read("MRd", 8'h81 + 8'(i), transfer);
    end
    wait_transfer(0, 300, found, transfer);
    if (found) fail("fifth read sent while four were outstanding");
    if (bus_log.size() != frame_mark) fail("record after the fifth read carried out before it");
    expect_register("STATUS four reads outstanding", STATUS, 32'h0000_0007, 32'd4);
    present_completion(8'h81, 3'b000, 1, 4, 7'h00, 32'h8181_0000);
    wait_transfer(0, 500, found, transfer);
    if (!found) fail("fifth read not sent after one ended");
    else note_read("fifth MRd", 8'h85, transfer);
    for (int i = 1; i < 5; i++) present_completion(8'h81 + 8'(i), 3'b000, 1, 4, 7'h00, 32'h8181_0000 + 32'(i));
    wait_cycles(400);
    if (records_of(mark, MEM_DATA) != 5)
      fail($sformatf("%0d MEM_DATA records for five reads", records_of(mark, MEM_DATA)));
    if (bus_log.size() != frame_mark + 1) fail("REG_WRITE after the fifth read not carried out once");
    expect_register("STATUS reads outstanding", STATUS, 32'h0000_0007, 32'h0);
    end_check();

    // ------------------------------------------------------------------------
    // A completion above 64 DWs is dropped, 64-DW completions are carried
    begin_check("long_completions");
    mark = records.size();
    record_words.push_back(record_header(MEM_READ, 8'h91, 8'hFF, 8'd128));
    record_words.push_back(32'h0000_0000);
    record_words.push_back(32'h2000_4000);
    send_frame(0, 8'h01, KIND_BULK, 16'(host_bulk_seq), 16'(tx_bulk_seq), 16'(tx_trig_seq));
    host_bulk_seq++;
    wait_transfer(0, 2000, found, transfer);
    if (!found) fail("no MRd of 128 DWs");
    else check_request("MRd 128 DWs", transfer, 2'b01, 0, 128, 4'hF, 4'hF, 8'h91, 64'h2000_4000);
    reg_read(COMPLETIONS_DROPPED, value);
    present_completion(8'h91, 3'b000, 65, 512, 7'h00, 32'h9100_0000);
    wait_cycles(400);
    if (records_of(mark, MEM_DATA) != 0) fail("completion of 65 DWs sent to the host");
    reg_read(COMPLETIONS_DROPPED, counter);
    $display("INFO COMPLETIONS_DROPPED went from %0d to %0d on the 65-DW completion", value, counter);
    present_completion(8'h91, 3'b000, 64, 512, 7'h00, 32'h9100_0000);
    present_completion(8'h91, 3'b000, 64, 256, 7'h00, 32'h9200_0000);
    wait_record(mark, MEM_DATA, 8'h91, 2000, index);
    if (index < 0) fail("no MEM_DATA of 64 DWs");
    else begin
      expect_equal("MEM_DATA LENGTH", records[index].length, 64);
      expect_equal("MEM_DATA completion word", records[index].words[0], {3'b000, 1'b0, 12'd512, 9'd0, 7'h00});
      expect_equal("MEM_DATA last word", records[index].words[64], 32'h9100_0000 + 32'd63 * 32'h0101_0101);
      wait_record(index + 1, MEM_DATA, 8'h91, 2000, index);
      if (index < 0) fail("no second MEM_DATA of 64 DWs");
      else expect_equal("second completion word", records[index].words[0], {3'b000, 1'b0, 12'd256, 9'd0, 7'h00});
    end
    expect_register("STATUS reads outstanding", STATUS, 32'h0000_0007, 32'h0);
    end_check();

    // ------------------------------------------------------------------------
    begin_check("write_256_words");
    record_words.push_back(record_header(MEM_WRITE, 8'hA1, 8'hFF, 8'd0));
    record_words.push_back(32'h0000_0000);
    record_words.push_back(32'h2000_8000);
    for (int i = 0; i < 256; i++) record_words.push_back(32'hA500_0000 + 32'(i) * 32'h0100_0193);
    send_frame(0, 8'h01, KIND_BULK, 16'(host_bulk_seq), 16'(tx_bulk_seq), 16'(tx_trig_seq));
    host_bulk_seq++;
    wait_transfer(0, 4000, found, transfer);
    if (!found) fail("no MWr of 256 DWs");
    else begin
      check_request("MWr 256 DWs", transfer, 2'b00, 1, 256, 4'hF, 4'hF, 8'hA1, 64'h2000_8000);
      for (int i = 0; i < 256 && i < transfer.count; i++)
        if (transfer.data[i] != 32'hA500_0000 + 32'(i) * 32'h0100_0193) begin
          fail($sformatf("MWr data word %0d is %08h", i, transfer.data[i]));
          break;
        end
    end
    end_check();

    // ------------------------------------------------------------------------
    // MEM_READ without a completion, then a late completion
    begin_check("read_timeout");
    mark = records.size();
    record_words.push_back(record_header(MEM_READ, 8'h41, 8'hFF, 8'd1));
    record_words.push_back(32'h0000_0000);
    record_words.push_back(32'h3000_0000);
    send_frame(0, 8'h01, KIND_BULK, 16'(host_bulk_seq), 16'(tx_bulk_seq), 16'(tx_trig_seq));
    host_bulk_seq++;
    wait_transfer(0, 2000, found, transfer);
    mrd_cycle = found ? transfer.sop_cycle : cycle;
    if (!found) fail("no MRd");
    else note_read("MRd", 8'h41, transfer);
    wait_record(mark, ERROR, 8'h41, TIMEOUT_MAX + SENDER_SLACK + 2000, index);
    check_error_record("timeout", index, MEM_READ, 8'h07);
    if (index >= 0) begin
      $display("INFO ERROR cause 07h frame starts %0d cycles after the MRd", records[index].start - mrd_cycle);
      if (records[index].start - mrd_cycle < TIMEOUT_MIN)
        fail($sformatf("timeout answered after %0d cycles, before 72,192", records[index].start - mrd_cycle));
      if (records[index].start - mrd_cycle > TIMEOUT_MAX + SENDER_SLACK)
        fail($sformatf("timeout answered after %0d cycles, after 72,460 and the sender slack",
                       records[index].start - mrd_cycle));
    end
    mark = records.size();
    reg_read(COMPLETIONS_DROPPED, value);
    present_completion(8'h41, 3'b000, 1, 4, 7'h00, 32'h4444_0000);
    wait_cycles(400);
    if (records_of(mark, MEM_DATA) != 0 || records_of(mark, ERROR) != 0)
      fail("late completion was sent to the host");
    expect_register("READ_TIMEOUTS", READ_TIMEOUTS, 32'h0000_FFFF, 32'd1);
    expect_register("COMPLETIONS_DROPPED", COMPLETIONS_DROPPED, 32'h0000_FFFF, (value + 1) & 32'hFFFF);
    expect_register("STATUS reads outstanding", STATUS, 32'h0000_0007, 32'h0);
    end_check();

    // ------------------------------------------------------------------------
    begin_check("control_clears_sequences");
    wait_cycles(ACK_CYCLES + 200);
    reg_access(1'b1, CONTROL, 32'h1, value);
    mrds_taken = 0;
    wait_cycles(20);
    expect_register("RX_SEQUENCE", RX_SEQUENCE, 32'hFFFF_FFFF, 32'h0);
    expect_register("TX_SEQUENCE", TX_SEQUENCE, 32'hFFFF_FFFF, 32'h0);
    tx_bulk_seq = 0;
    tx_trig_seq = 0;
    host_bulk_seq = 0;
    host_trig_seq = 0;
    mark = records.size();
    record_words.push_back(record_header(REG_READ, 8'hB1, 8'h00, 8'd1));
    record_words.push_back(32'h0000_1234);
    send_frame(0, 8'h01, KIND_BULK, 16'(host_bulk_seq), 16'(tx_bulk_seq), 16'(tx_trig_seq));
    host_bulk_seq++;
    wait_record(mark, REG_DATA, 8'hB1, 2000, index);
    if (index < 0) fail("frame of SEQ 0 not taken after CONTROL");
    else begin
      expect_equal("bulk SEQ after CONTROL", frames[records[index].frame].seq, 0);
      expect_equal("BACK after CONTROL", frames[records[index].frame].back, 1);
    end
    end_check();

    // ------------------------------------------------------------------------
    // Core reset in mid-traffic, then accesses in the first cycles after it
    begin_check("core_reset_mid_traffic");
    src_ready_mask[0] = 3'b110;
    record_words.push_back(record_header(MEM_READ, 8'hC1, 8'hFF, 8'd1));
    record_words.push_back(32'h0000_0000);
    record_words.push_back(32'h2000_C000);
    record_words.push_back(record_header(MEM_WRITE, 8'hC3, 8'hFF, 8'd8));
    record_words.push_back(32'h0000_0000);
    record_words.push_back(32'h2000_D000);
    for (int i = 0; i < 8; i++) record_words.push_back(32'hC300_0000 + 32'(i));
    send_frame(0, 8'h01, KIND_BULK, 16'(host_bulk_seq), 16'(tx_bulk_seq), 16'(tx_trig_seq));
    record_words.push_back(record_header(REG_WRITE, 8'hC4, 8'h00, 8'd1));
    record_words.push_back(32'h0000_1250);
    record_words.push_back(32'h0BAD_0006);
    send_frame(0, 8'h01, KIND_BULK, 16'(host_bulk_seq + 1), 16'(tx_bulk_seq), 16'(tx_trig_seq));
    wait_transfer(0, 2000, found, transfer);
    if (!found) fail("no MRd before the reset");
    else note_read("MRd before the reset", 8'hC1, transfer);
    wait_cycles(50);
    mark = bus_log.size();
    @(posedge core_clk);
    core_rst_n <= 1'b0;
    mac_flush = 1'b1;
    wait_cycles(3);
    bulk_bytes_q.delete();
    bulk_lengths_q.delete();
    trig_bytes_q.delete();
    trig_lengths_q.delete();
    present_q[0].delete();
    present_q[1].delete();
    taken[0].delete();
    taken[1].delete();
    src_ready_mask[0] = 3'b111;
    tx_bulk_seq = 0;
    tx_trig_seq = 0;
    host_bulk_seq = 0;
    host_trig_seq = 0;
    wait_cycles(2);
    mac_flush = 1'b0;

    // a frame waits in the FIFO through the reset
    frame_mark = records.size();
    record_words.push_back(record_header(REG_READ, 8'hC2, 8'h00, 8'd1));
    record_words.push_back(32'h0000_1234);
    send_frame(0, 8'h01, KIND_BULK, 16'(host_bulk_seq), 16'(tx_bulk_seq), 16'(tx_trig_seq));
    host_bulk_seq++;
    done_before = bulk_frames_done;
    wait_cycles(10);

    // register access in the first cycle after the reset
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    reg_sel    <= 1'b1;
    reg_write  <= 1'b0;
    reg_addr   <= RX_SEQUENCE[7:2];
    for (int i = 0; i < 8; i++) begin
      @(negedge core_clk);
      if (reg_ack) break;
    end
    if (!reg_ack) fail("no acknowledge for the access in the first cycle after reset");
    else expect_equal("RX_SEQUENCE after reset", reg_rdata, 0);
    @(posedge core_clk);
    reg_sel <= 1'b0;

    wait_bulk_taken(done_before);
    $display("INFO waiting frame's first word taken %0d cycles after the first cycle out of reset",
             bulk_first_cycle - first_cycle_edge + 1);
    if (bulk_first_cycle <= first_cycle_edge) fail("waiting frame read in the first cycle after reset");
    wait_record(frame_mark, REG_DATA, 8'hC2, 2000, index);
    if (index < 0) fail("frame of SEQ 0 not taken after the reset");
    else begin
      expect_equal("bulk SEQ after reset", frames[records[index].frame].seq, 0);
      expect_equal("BACK after reset", frames[records[index].frame].back, 1);
    end
    if (bus_log.size() != mark + 1) fail("register bus accesses other than the REG_READ after the reset");
    expect_register("STATUS after reset", STATUS, 32'h0000_000F, 32'h0);
    frame_mark = records.size();
    present_completion(8'hC1, 3'b000, 1, 4, 7'h00, 32'hC1C1_0000);
    wait_cycles(300);
    if (records_of(frame_mark, MEM_DATA) != 0) fail("completion of a read from before the reset sent to the host");
    expect_register("COMPLETIONS_DROPPED after reset", COMPLETIONS_DROPPED, 32'h0000_FFFF, 32'd1);
    if (taken[0].size() != 0) fail("VC0 transfer from before the reset presented after it");
    end_check();

    // ------------------------------------------------------------------------
    $display("INFO %0d cycles of tx_valid stalled, %0d cycles of VC0 src_valid stalled", tx_stalled, src_stalled);
    if (checks_failed == 0)
      $display("PASS all %0d checks", checks_passed);
    else
      $display("FAIL %0d of %0d checks:%s", checks_failed, checks_passed + checks_failed, failed_names);
    $finish;
  end

  // overall time limit
  initial begin
    #20ms;
    $display("FAIL time limit reached in check %s", check_name);
    $finish;
  end

endmodule
