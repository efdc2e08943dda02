// ============================================================================
// tb_host.sv : host bridge and register arbiter testbench
// ============================================================================

module tb_host;

  localparam int TIMEOUT_CYCLES = 72_000;
  localparam int ACK_CYCLES     = 1_440;

  localparam logic [47:0] ROOT_MAC = 48'h02_00_5E_10_00_01;
  localparam logic [47:0] HOST_MAC = 48'h02_00_5E_20_00_02;

  // ==========================================================================
  // Clock, reset and random stalls
  // ==========================================================================
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  always #7 core_clk = ~core_clk;

  int errors = 0;
  int seed   = 1;

  function automatic bit chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endfunction

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // ==========================================================================
  // Design
  // ==========================================================================
  logic              trig_rx_valid, trig_rx_ready, trig_rx_last;
  logic [31:0]       trig_rx_data;
  logic [1:0]        trig_rx_bytes;
  logic              bulk_rx_valid, bulk_rx_ready, bulk_rx_last;
  logic [31:0]       bulk_rx_data;
  logic [1:0]        bulk_rx_bytes;
  logic              tx_valid, tx_ready, tx_last;
  logic [31:0]       tx_data;
  logic [1:0]        tx_bytes;

  logic [1:0]        src_valid;
  logic [1:0][2:0]   src_ready;
  logic [1:0]        src_sop, src_eop;
  logic [1:0][1:0]   src_kind;
  logic [1:0][145:0] src_desc;
  logic [1:0][31:0]  src_data;
  logic              src_vc1_release;

  logic [1:0]        snk_valid;
  logic [1:0][2:0]   snk_ready;
  logic [1:0]        snk_sop, snk_eop;
  logic [1:0][145:0] snk_desc;
  logic [1:0][31:0]  snk_data;
  logic              vc1_release;
  logic [2:0]        vc1_release_port;

  logic              host_req, host_write, host_ack;
  logic [15:2]       host_addr;
  logic [31:0]       host_wdata, host_rdata;
  logic              jtag_req, jtag_write, jtag_ack;
  logic [15:2]       jtag_addr;
  logic [31:0]       jtag_wdata, jtag_rdata;
  logic              bus_req, bus_write, bus_ack;
  logic [15:2]       bus_addr;
  logic [31:0]       bus_wdata, bus_rdata;

  logic              reg_sel, reg_write, reg_ack;
  logic [7:2]        reg_addr;
  logic [31:0]       reg_wdata, reg_rdata;

  // The bridge is built with its own defaults, which the checks below assume
  host_bridge dut (
    .core_clk, .core_rst_n,
    .trig_rx_valid, .trig_rx_ready, .trig_rx_data, .trig_rx_last, .trig_rx_bytes,
    .bulk_rx_valid, .bulk_rx_ready, .bulk_rx_data, .bulk_rx_last, .bulk_rx_bytes,
    .tx_valid, .tx_ready, .tx_data, .tx_last, .tx_bytes,
    .mac_address (ROOT_MAC),
    .src_valid, .src_ready, .src_sop, .src_eop, .src_kind, .src_desc, .src_data, .src_vc1_release,
    .snk_valid, .snk_ready, .snk_sop, .snk_eop, .snk_desc, .snk_data, .vc1_release, .vc1_release_port,
    .bus_req (host_req), .bus_write (host_write), .bus_addr (host_addr), .bus_wdata (host_wdata),
    .bus_ack (host_ack), .bus_rdata (host_rdata),
    .reg_sel, .reg_write, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata
  );

  reg_arbiter u_arbiter (
    .core_clk, .core_rst_n,
    .host_req, .host_write, .host_addr, .host_wdata, .host_ack, .host_rdata,
    .jtag_req, .jtag_write, .jtag_addr, .jtag_wdata, .jtag_ack, .jtag_rdata,
    .bus_req, .bus_write, .bus_addr, .bus_wdata, .bus_ack, .bus_rdata
  );

  // ==========================================================================
  // A second arbiter with both masters driven here, for the tie rule
  // ==========================================================================
  logic        tie_host_req = 1'b0, tie_jtag_req = 1'b0;
  logic        tie_host_ack, tie_jtag_ack, tie_bus_req, tie_bus_write;
  logic [15:2] tie_bus_addr;
  logic [31:0] tie_bus_wdata, tie_host_rdata, tie_jtag_rdata;
  logic        tie_bus_ack = 1'b0;

  reg_arbiter u_tie (
    .core_clk, .core_rst_n,
    .host_req (tie_host_req), .host_write (1'b0), .host_addr (14'h0001), .host_wdata (32'h0),
    .host_ack (tie_host_ack), .host_rdata (tie_host_rdata),
    .jtag_req (tie_jtag_req), .jtag_write (1'b0), .jtag_addr (14'h0002), .jtag_wdata (32'h0),
    .jtag_ack (tie_jtag_ack), .jtag_rdata (tie_jtag_rdata),
    .bus_req (tie_bus_req), .bus_write (tie_bus_write), .bus_addr (tie_bus_addr), .bus_wdata (tie_bus_wdata),
    .bus_ack (tie_bus_ack), .bus_rdata ({18'h0, tie_bus_addr})
  );

  always @(posedge core_clk) tie_bus_ack <= tie_bus_req && !tie_bus_ack;

  // A request is raised here and falls with its acknowledge
  always @(posedge core_clk) begin
    if (tie_host_ack) tie_host_req <= 1'b0;
    if (tie_jtag_ack) tie_jtag_req <= 1'b0;
  end

  task automatic tie_round(bit host, bit jtag);
    @(posedge core_clk);
    if (host) tie_host_req <= 1'b1;
    if (jtag) tie_jtag_req <= 1'b1;
    cycles(12);
  endtask

  logic tie_order [$];
  always @(posedge core_clk) begin
    if (tie_host_ack) begin
      tie_order.push_back(1'b0);
      if (tie_host_rdata[15:0] !== 16'h0001) fail("tie: host read data");
    end
    if (tie_jtag_ack) begin
      tie_order.push_back(1'b1);
      if (tie_jtag_rdata[15:0] !== 16'h0002) fail("tie: JTAG read data");
    end
  end

  // ==========================================================================
  // Register bus: the bridge's own block at 3200h and a memory elsewhere
  // ==========================================================================
  logic [31:0] reg_memory [bit [15:2]];
  logic [15:2] access_log [$];
  logic        access_write_log [$];
  logic [1:0]  memory_wait;
  logic        memory_ack;
  logic        bus_owner_log [$];

  assign reg_sel   = bus_req && bus_addr[15:8] == 8'h32;
  assign reg_write = bus_write;
  assign reg_addr  = bus_addr[7:2];
  assign reg_wdata = bus_wdata;
  assign bus_ack   = reg_ack | memory_ack;
  assign bus_rdata = reg_ack ? reg_rdata : (memory_ack ? memory_value(bus_addr) : 32'h0);

  function automatic logic [31:0] memory_value(logic [15:2] address);
    if (reg_memory.exists(address)) return reg_memory[address];
    return {16'hC0DE, address, 2'b00};
  endfunction

  // A slave acknowledges within 4 cycles, here after 2 or 3
  always_ff @(posedge core_clk) begin
    memory_ack <= 1'b0;
    if (!core_rst_n) begin
      memory_wait <= '0;
    end else if (bus_req && !reg_sel && !memory_ack) begin
      memory_wait <= memory_wait + 2'd1;
      if (memory_wait == 2'd2 || (memory_wait == 2'd1 && chance(50))) begin
        memory_ack  <= 1'b1;
        memory_wait <= '0;
        access_log.push_back(bus_addr);
        access_write_log.push_back(bus_write);
        bus_owner_log.push_back(u_arbiter.owner);
        if (bus_write) reg_memory[bus_addr] = bus_wdata;
      end
    end
  end

  // The bus is never requested in the cycle after an acknowledge
  always_ff @(posedge core_clk) begin
    if (core_rst_n && $past(bus_ack) && bus_req) fail("bus request in the cycle after an acknowledge");
  end

  // ==========================================================================
  // JTAG master, as the JTAG bridge drives the bus
  // ==========================================================================
  task automatic jtag_access(input logic write, input logic [15:2] address, input logic [31:0] data,
                             output logic [31:0] rdata);
    jtag_req   <= 1'b1;
    jtag_write <= write;
    jtag_addr  <= address;
    jtag_wdata <= data;
    do @(posedge core_clk); while (!jtag_ack);
    rdata = jtag_rdata;
    jtag_req <= 1'b0;
  endtask

  // ==========================================================================
  // MAC receive FIFOs
  // ==========================================================================
  typedef struct {
    logic [31:0] data;
    logic        last;
    logic [1:0]  bytes;
  } mac_word_t;

  mac_word_t trigger_fifo [$];
  mac_word_t bulk_fifo [$];

  function automatic void push_frame(bit trigger, logic [7:0] bytes [$]);
    mac_word_t word;
    int count = bytes.size();
    for (int index = 0; index < count; index += 4) begin
      word.data = '0;
      for (int lane = 0; lane < 4; lane++)
        if (index + lane < count) word.data[8 * lane +: 8] = bytes[index + lane];
      word.last  = index + 4 >= count;
      word.bytes = 2'((count - index >= 4 ? 4 : count - index) - 1);
      if (trigger) trigger_fifo.push_back(word);
      else         bulk_fifo.push_back(word);
    end
  endfunction

  // FIFO outputs hold until taken, with random gaps
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      trig_rx_valid <= 1'b0;
      bulk_rx_valid <= 1'b0;
    end else begin
      if (trig_rx_valid && trig_rx_ready) void'(trigger_fifo.pop_front());
      if (bulk_rx_valid && bulk_rx_ready) void'(bulk_fifo.pop_front());
    end
  end

  always_comb begin
    trig_rx_data = '0; trig_rx_last = 1'b0; trig_rx_bytes = '0;
    bulk_rx_data = '0; bulk_rx_last = 1'b0; bulk_rx_bytes = '0;
    if (trigger_fifo.size() != 0) begin
      trig_rx_data  = trigger_fifo[0].data;
      trig_rx_last  = trigger_fifo[0].last;
      trig_rx_bytes = trigger_fifo[0].bytes;
    end
    if (bulk_fifo.size() != 0) begin
      bulk_rx_data  = bulk_fifo[0].data;
      bulk_rx_last  = bulk_fifo[0].last;
      bulk_rx_bytes = bulk_fifo[0].bytes;
    end
  end

  logic trig_gap, bulk_gap;
  always_ff @(posedge core_clk) begin
    trig_gap <= chance(15);
    bulk_gap <= chance(15);
  end

  // Valid is a register in the MAC, so a word taken is followed by the next
  // one only after the FIFO has moved
  logic trig_hold, bulk_hold;
  always_ff @(posedge core_clk) begin
    trig_hold <= trig_rx_valid && trig_rx_ready;
    bulk_hold <= bulk_rx_valid && bulk_rx_ready;
  end
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      trig_rx_valid <= 1'b0;
      bulk_rx_valid <= 1'b0;
    end else begin
      trig_rx_valid <= trigger_fifo.size() > (trig_rx_valid && trig_rx_ready ? 1 : 0) &&
                       (trig_rx_valid && !trig_rx_ready || !trig_gap);
      bulk_rx_valid <= bulk_fifo.size() > (bulk_rx_valid && bulk_rx_ready ? 1 : 0) &&
                       (bulk_rx_valid && !bulk_rx_ready || !bulk_gap);
    end
  end

  // ==========================================================================
  // Host frames
  // ==========================================================================
  typedef logic [31:0] word_queue_t [$];

  logic [15:0] sent_back;
  logic [15:0] sent_tack;
  int          bulk_expect_sequence = 0;
  int          trigger_expect_sequence = 0;

  function automatic void host_frame(bit trigger, logic [7:0] kind, logic [15:0] sequence_number,
                                     word_queue_t records, int bytes_field = -1, int extra_bytes = 0);
    logic [7:0] bytes [$];
    int record_bytes = bytes_field < 0 ? records.size() * 4 : bytes_field;
    for (int index = 5; index >= 0; index--) bytes.push_back(ROOT_MAC[8 * index +: 8]);
    for (int index = 5; index >= 0; index--) bytes.push_back(HOST_MAC[8 * index +: 8]);
    bytes.push_back(8'h88); bytes.push_back(8'hB5);
    bytes.push_back(8'h01); bytes.push_back(kind);
    bytes.push_back(sequence_number[15:8]); bytes.push_back(sequence_number[7:0]);
    // BACK and TACK as a host would send them, the root frames seen so far
    sent_back = 16'(bulk_expect_sequence);
    sent_tack = 16'(trigger_expect_sequence);
    bytes.push_back(sent_back[15:8]); bytes.push_back(sent_back[7:0]);
    bytes.push_back(sent_tack[15:8]); bytes.push_back(sent_tack[7:0]);
    bytes.push_back(8'(record_bytes >> 8)); bytes.push_back(8'(record_bytes));
    bytes.push_back(8'h00); bytes.push_back(8'h00);
    foreach (records[index])
      for (int lane = 3; lane >= 0; lane--) bytes.push_back(records[index][8 * lane +: 8]);
    repeat (extra_bytes) bytes.push_back(8'h00);
    push_frame(trigger, bytes);
  endfunction

  function automatic logic [31:0] header(logic [7:0] kind, logic [7:0] tag, logic [7:0] enables,
                                         logic [7:0] length);
    return {kind, tag, enables, length};
  endfunction

  // ==========================================================================
  // Frames to the host
  // ==========================================================================
  typedef struct {
    logic [7:0]  kind;
    logic [15:0] sequence_number;
    logic [15:0] back;
    logic [15:0] tack;
    logic [31:0] records [$];
    longint      time_sent;
  } root_frame_t;

  root_frame_t root_frames [$];
  logic [7:0]  tx_bytes_seen [$];
  logic        tx_stall;

  logic        tx_hold = 1'b0;

  always_ff @(posedge core_clk) tx_stall <= chance(20);
  assign tx_ready = !tx_stall && !tx_hold;

  always_ff @(posedge core_clk) begin
    if (core_rst_n && tx_valid && tx_ready) begin
      for (int lane = 0; lane <= int'(tx_bytes); lane++) tx_bytes_seen.push_back(tx_data[8 * lane +: 8]);
      if (!tx_last && tx_bytes != 2'd3) fail("short word inside a frame to the host");
      if (tx_last) begin
        decode_root_frame();
        tx_bytes_seen.delete();
      end
    end
  end

  function automatic void decode_root_frame();
    root_frame_t frame;
    logic [47:0] destination, source;
    int count = tx_bytes_seen.size();
    int bytes_field;
    for (int index = 0; index < 6; index++) destination = {destination[39:0], tx_bytes_seen[index]};
    for (int index = 6; index < 12; index++) source = {source[39:0], tx_bytes_seen[index]};
    if (destination !== HOST_MAC) fail($sformatf("frame to %h", destination));
    if (source !== ROOT_MAC) fail($sformatf("frame from %h", source));
    if (tx_bytes_seen[12] !== 8'h88 || tx_bytes_seen[13] !== 8'hB5) fail("EtherType");
    if (tx_bytes_seen[14] !== 8'h01) fail("version");
    frame.kind            = tx_bytes_seen[15];
    frame.sequence_number = {tx_bytes_seen[16], tx_bytes_seen[17]};
    frame.back            = {tx_bytes_seen[18], tx_bytes_seen[19]};
    frame.tack            = {tx_bytes_seen[20], tx_bytes_seen[21]};
    bytes_field           = int'({tx_bytes_seen[22], tx_bytes_seen[23]});
    if (bytes_field + 26 != count) fail($sformatf("BYTES %0d in a frame of %0d bytes", bytes_field, count));
    if (bytes_field > 1488) fail("frame longer than 1500 payload bytes");
    for (int index = 26; index + 3 < count; index += 4)
      frame.records.push_back({tx_bytes_seen[index], tx_bytes_seen[index + 1],
                               tx_bytes_seen[index + 2], tx_bytes_seen[index + 3]});
    frame.time_sent = $time;
    root_frames.push_back(frame);
  endfunction

  // Records of every frame received so far, in order, per kind
  logic [31:0] host_records [$];
  logic [31:0] trigger_records [$];
  int          acknowledge_frames = 0;
  int          largest_bulk_frame = 0;
  logic [15:0] last_back, last_tack;

  task automatic collect_frames();
    while (root_frames.size() != 0) begin
      root_frame_t frame = root_frames.pop_front();
      last_back = frame.back;
      last_tack = frame.tack;
      unique case (frame.kind)
        8'h00: begin
          if (frame.records.size() > largest_bulk_frame) largest_bulk_frame = frame.records.size();
          if (frame.sequence_number != 16'(bulk_expect_sequence)) fail("bulk sequence to the host");
          bulk_expect_sequence++;
          foreach (frame.records[index]) host_records.push_back(frame.records[index]);
        end
        8'h01: begin
          if (frame.sequence_number != 16'(trigger_expect_sequence)) fail("trigger sequence to the host");
          trigger_expect_sequence++;
          foreach (frame.records[index]) trigger_records.push_back(frame.records[index]);
        end
        8'h02: begin
          acknowledge_frames++;
          if (frame.records.size() != 0) fail("records in an acknowledge frame");
        end
        default: fail("frame kind to the host");
      endcase
    end
  endtask

  // Waits until the records queue holds at least count words
  task automatic wait_records(int count, int limit = 20_000);
    int waited = 0;
    collect_frames();
    while (host_records.size() < count && waited < limit) begin
      cycles(1);
      waited++;
      collect_frames();
    end
    if (host_records.size() < count)
      fail($sformatf("%0d record words to the host, %0d expected", host_records.size(), count));
  endtask

  task automatic expect_record(logic [31:0] expected, string what);
    logic [31:0] seen;
    if (host_records.size() == 0) begin
      fail($sformatf("%s: no record word", what));
      return;
    end
    seen = host_records.pop_front();
    if (seen !== expected) fail($sformatf("%s: %h, %h expected", what, seen, expected));
  endtask

  // ==========================================================================
  // Crossbar input port 5: the sink that takes the bridge's transfers
  // ==========================================================================
  typedef struct {
    logic [145:0] desc;
    logic [31:0]  data [$];
  } transfer_t;

  transfer_t xb_taken [2][$];
  transfer_t xb_building [2];
  logic [1:0] src_hold;
  logic [1:0] src_in_transfer;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      src_ready       <= '0;
      src_in_transfer <= '0;
    end else begin
      for (int vc = 0; vc < 2; vc++) begin
        if (src_valid[vc] && src_ready[vc][src_kind[vc]]) begin
          if (src_sop[vc]) begin
            if (src_in_transfer[vc]) fail("descriptor inside a transfer");
            xb_building[vc].desc = src_desc[vc];
            xb_building[vc].data.delete();
          end else begin
            xb_building[vc].data.push_back(src_data[vc]);
          end
          if (src_eop[vc]) xb_taken[vc].push_back(xb_building[vc]);
          src_in_transfer[vc] <= !src_eop[vc];
        end
        // Ready may fall only between transfers
        if (!(src_in_transfer[vc] || (src_valid[vc] && src_sop[vc] && !src_eop[vc] && src_ready[vc][src_kind[vc]])))
          src_ready[vc] <= src_hold[vc] ? 3'b000 : {chance(80), chance(80), chance(80)};
      end
    end
  end

  // A cycle is held until it transfers
  logic [1:0]        last_valid;
  logic [1:0][147:0] last_cycle;
  logic [1:0][2:0]   last_ready;
  logic [1:0]        last_any_valid;
  always_ff @(posedge core_clk) begin
    for (int vc = 0; vc < 2; vc++) begin
      if (core_rst_n && last_valid[vc] && !src_valid[vc]) fail("valid withdrawn");
      if (core_rst_n && last_valid[vc] && last_cycle[vc] != {src_sop[vc], src_eop[vc], src_sop[vc] ? src_desc[vc] : 146'(src_data[vc])})
        fail("cycle changed before it transferred");
      last_valid[vc] <= src_valid[vc] && !src_ready[vc][src_kind[vc]];
      last_cycle[vc] <= {src_sop[vc], src_eop[vc], src_sop[vc] ? src_desc[vc] : 146'(src_data[vc])};
      if (core_rst_n && src_valid[vc] && src_sop[vc] && !last_ready[vc][src_kind[vc]] && !last_any_valid[vc])
        fail("descriptor presented without its ready bit");
      last_ready[vc]     <= src_ready[vc];
      last_any_valid[vc] <= src_valid[vc];
    end
  end

  task automatic wait_transfer(int vc, output transfer_t transfer, input int limit = 5_000);
    int waited = 0;
    while (xb_taken[vc].size() == 0 && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (xb_taken[vc].size() == 0) begin
      fail($sformatf("no transfer on VC%0d", vc));
      transfer.desc = '0;
      return;
    end
    transfer = xb_taken[vc].pop_front();
  endtask

  // ==========================================================================
  // Crossbar output port 5: the source that sends completions and triggers
  // ==========================================================================
  task automatic crossbar_send(int vc, logic [145:0] desc, logic [31:0] data [$]);
    logic [1:0] kind = desc[144:143];
    while (!snk_ready[vc][kind]) cycles(1);
    snk_valid[vc] <= 1'b1;
    snk_sop[vc]   <= 1'b1;
    snk_eop[vc]   <= data.size() == 0;
    snk_desc[vc]  <= desc;
    do cycles(1); while (!snk_ready[vc][kind]);
    foreach (data[index]) begin
      while (chance(20)) begin
        snk_valid[vc] <= 1'b0;
        cycles(1);
      end
      snk_valid[vc] <= 1'b1;
      snk_sop[vc]   <= 1'b0;
      snk_eop[vc]   <= index == data.size() - 1;
      snk_data[vc]  <= data[index];
      do cycles(1); while (!snk_ready[vc][kind]);
    end
    snk_valid[vc] <= 1'b0;
    snk_sop[vc]   <= 1'b0;
    snk_eop[vc]   <= 1'b0;
  endtask

  function automatic logic [145:0] completion(logic [7:0] tag, logic [2:0] status, int byte_count,
                                              logic [6:0] lower, int length);
    logic [145:0] desc = '0;
    desc[144:143] = 2'b10;
    desc[141]     = length != 0;
    desc[139:130] = 10'(length);
    desc[105:98]  = tag;
    desc[40:34]   = lower;
    desc[33:18]   = 16'h0200;
    desc[17:15]   = status;
    desc[14:3]    = 12'(byte_count);
    desc[2:0]     = 3'd1;
    return desc;
  endfunction

  // ==========================================================================
  // Checks
  // ==========================================================================
  task automatic check_register(logic [7:0] offset, logic [31:0] expected, string what);
    logic [31:0] value;
    jtag_access(1'b0, {8'h32, offset[7:2]}, 32'h0, value);
    if (value !== expected) fail($sformatf("%s: %h, %h expected", what, value, expected));
  endtask

  longint      trigger_push_time;
  longint      trigger_seen_time;
  int          ties = 0;
  int          tie_errors = 0;
  logic        last_winner = 1'b1;
  logic [31:0] payload_words [$];
  logic [31:0] value;
  transfer_t   transfer;
  int          bulk_sequence;
  int          trigger_sequence;
  int          vc1_releases;
  logic [2:0]  vc1_release_seen;
  longint      start_time;

  always_ff @(posedge core_clk) begin
    if (vc1_release) begin
      vc1_releases++;
      vc1_release_seen <= vc1_release_port;
    end
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    jtag_req <= 1'b0; jtag_write <= 1'b0; jtag_addr <= '0; jtag_wdata <= '0;
    snk_valid <= '0; snk_sop <= '0; snk_eop <= '0; snk_desc <= '0; snk_data <= '0;
    src_vc1_release <= 1'b0;
    src_hold <= '0;
    bulk_sequence = 0;
    trigger_sequence = 0;
    cycles(5);
    core_rst_n <= 1'b1;

    // ------------------------------------------------------------------------
    // Register records in one bulk frame
    // ------------------------------------------------------------------------
    // The register access in the first cycle after reset
    jtag_access(1'b0, 14'h0C80, 32'h0, value);
    if (value !== 32'h0) fail("bridge CONTROL after reset");

    host_frame(0, 8'h00, 16'(bulk_sequence++), '{
      header(8'h02, 8'h11, 8'h00, 8'h01), 32'h0000_0140, 32'hCAFE_0001,
      header(8'h01, 8'h12, 8'h00, 8'h01), 32'h0000_0140,
      header(8'h01, 8'h13, 8'h00, 8'h01), 32'h0000_3214});
    wait_records(6);
    expect_record(header(8'h81, 8'h12, 8'h00, 8'h01), "REG_DATA header");
    expect_record(32'h0000_0140, "REG_DATA address");
    expect_record(32'hCAFE_0001, "REG_DATA data");
    expect_record(header(8'h81, 8'h13, 8'h00, 8'h01), "REG_DATA header of the bridge's own register");
    expect_record(32'h0000_3214, "REG_DATA address");
    expect_record(HOST_MAC[31:0], "HOST_ADDRESS learnt");
    if (last_back !== 16'd1) fail("BACK after the first bulk frame");
    $display("step register records: errors %0d", errors);

    // ------------------------------------------------------------------------
    // Memory write and read through the crossbar
    // ------------------------------------------------------------------------
    host_frame(0, 8'h00, 16'(bulk_sequence++), '{
      header(8'h04, 8'h21, 8'hF1, 8'h03), 32'h0000_0000, 32'h2000_0FF8,
      32'h1111_1111, 32'h2222_2222, 32'h3333_3333,
      header(8'h03, 8'h22, 8'hFF, 8'h20), 32'h0000_0001, 32'h0000_0040});
    wait_transfer(0, transfer);
    if (transfer.desc[144:143] !== 2'b00 || transfer.desc[141] !== 1'b1 || transfer.desc[139:130] !== 10'd3 ||
        transfer.desc[129:126] !== 4'h1 || transfer.desc[125:122] !== 4'hF || transfer.desc[121:106] !== 16'h0 ||
        transfer.desc[105:98] !== 8'h21 || transfer.desc[97:34] !== 64'h2000_0FF8 || transfer.desc[2:0] !== 3'd5)
      fail($sformatf("MWr descriptor %h", transfer.desc));
    if (transfer.data.size() != 3 || transfer.data[0] !== 32'h1111_1111 || transfer.data[2] !== 32'h3333_3333)
      fail("MWr data");
    wait_transfer(0, transfer);
    if (transfer.desc[144:143] !== 2'b01 || transfer.desc[141] !== 1'b0 || transfer.desc[139:130] !== 10'd32 ||
        transfer.desc[105:98] !== 8'h00 || transfer.desc[97:34] !== 64'h1_0000_0040 || transfer.data.size() != 0)
      fail($sformatf("MRd descriptor %h", transfer.desc));

    // Two completions of 64 bytes each
    payload_words.delete();
    for (int index = 0; index < 16; index++) payload_words.push_back(32'hA000_0000 + index);
    crossbar_send(0, completion(transfer.desc[105:98], 3'b000, 128, 7'h40, 16), payload_words);
    payload_words.delete();
    for (int index = 16; index < 32; index++) payload_words.push_back(32'hA000_0000 + index);
    crossbar_send(0, completion(transfer.desc[105:98], 3'b000, 64, 7'h00, 16), payload_words);
    wait_records(36);
    for (int piece = 0; piece < 2; piece++) begin
      expect_record(header(8'h83, 8'h22, 8'h00, 8'h10), "MEM_DATA header");
      expect_record({3'b000, 1'b0, 12'(piece == 0 ? 128 : 64), 9'h0, piece == 0 ? 7'h40 : 7'h00}, "completion word");
      for (int index = 0; index < 16; index++)
        expect_record(32'hA000_0000 + 16 * piece + index, "MEM_DATA data");
    end
    check_register(8'h04, 32'h0, "no read outstanding after the last completion");
    $display("step memory records: errors %0d", errors);

    // ------------------------------------------------------------------------
    // Completion with an error status
    // ------------------------------------------------------------------------
    host_frame(0, 8'h00, 16'(bulk_sequence++), '{header(8'h03, 8'h23, 8'h0F, 8'h01), 32'h0, 32'h0000_1000});
    wait_transfer(0, transfer);
    payload_words.delete();
    crossbar_send(0, completion(transfer.desc[105:98], 3'b001, 4, 7'h00, 0), payload_words);
    wait_records(2);
    expect_record(header(8'h84, 8'h23, 8'h00, 8'h01), "ERROR header for UR");
    expect_record(32'h0000_0103, "ERROR status for UR");

    // A completion that matches no read is dropped
    payload_words = '{32'h5555_5555};
    crossbar_send(0, completion(8'h77, 3'b000, 4, 7'h00, 1), payload_words);
    cycles(50);
    check_register(8'h34, 32'h1, "COMPLETIONS_DROPPED");
    $display("step completion status: errors %0d", errors);

    // ------------------------------------------------------------------------
    // Triggers from the host on VC1, one held at a time
    // ------------------------------------------------------------------------
    host_frame(1, 8'h01, 16'(trigger_sequence++), '{header(8'h05, 8'h31, 8'h00, 8'h01),
                                                    32'h0300_007F, 32'h0000_0009, 32'hDEAD_0009});
    host_frame(1, 8'h01, 16'(trigger_sequence++), '{header(8'h05, 8'h32, 8'h00, 8'h01),
                                                    32'h0400_007F, 32'h0000_000A, 32'hDEAD_000A});
    wait_transfer(1, transfer);
    if (transfer.desc[145] !== 1'b1 || transfer.desc[144:143] !== 2'b00 || transfer.desc[142] !== 1'b1 ||
        transfer.desc[139:130] !== 10'd1 || transfer.desc[121:106] !== 16'h0 || transfer.desc[105:98] !== 8'h31 ||
        transfer.desc[97:34] !== 64'h0300_0000_0000_0009 || transfer.data.size() != 1 ||
        transfer.data[0] !== 32'hDEAD_0009)
      fail($sformatf("trigger message %h", transfer.desc));
    cycles(200);
    if (xb_taken[1].size() != 0) fail("a second VC1 transfer before the release");
    @(posedge core_clk) src_vc1_release <= 1'b1;
    @(posedge core_clk) src_vc1_release <= 1'b0;
    wait_transfer(1, transfer);
    if (transfer.desc[105:98] !== 8'h32 || transfer.data[0] !== 32'hDEAD_000A) fail("second trigger");
    @(posedge core_clk) src_vc1_release <= 1'b1;
    @(posedge core_clk) src_vc1_release <= 1'b0;
    $display("step host triggers: errors %0d", errors);

    // ------------------------------------------------------------------------
    // A lost bulk frame never holds back a trigger frame
    // ------------------------------------------------------------------------
    // Bulk frame n is lost, n + 1 arrives and is discarded, a trigger passes,
    // then the host sends n and n + 1 again.
    host_frame(0, 8'h00, 16'(bulk_sequence + 1), '{header(8'h02, 8'h41, 8'h00, 8'h01), 32'h0000_0150, 32'h0000_0B0B});
    host_frame(1, 8'h01, 16'(trigger_sequence++), '{header(8'h05, 8'h42, 8'h00, 8'h01),
                                                    32'h0200_007F, 32'h0000_000B, 32'hDEAD_000B});
    wait_transfer(1, transfer);
    if (transfer.desc[105:98] !== 8'h42) fail("trigger behind a lost bulk frame");
    @(posedge core_clk) src_vc1_release <= 1'b1;
    @(posedge core_clk) src_vc1_release <= 1'b0;
    cycles(100);
    if (reg_memory.exists(14'h0054)) fail("a discarded frame was executed");
    check_register(8'h24, 32'h1, "FRAMES_DISCARDED");
    host_frame(0, 8'h00, 16'(bulk_sequence), '{header(8'h02, 8'h43, 8'h00, 8'h01), 32'h0000_0150, 32'h0000_0A0A});
    host_frame(0, 8'h00, 16'(bulk_sequence + 1), '{header(8'h02, 8'h41, 8'h00, 8'h01), 32'h0000_0150, 32'h0000_0B0B});
    bulk_sequence += 2;
    cycles(400);
    if (!reg_memory.exists(14'h0054) || reg_memory[14'h0054] !== 32'h0000_0B0B) fail("frames sent again not executed in order");
    check_register(8'h08, {16'(trigger_sequence), 16'(bulk_sequence)}, "RX_SEQUENCE");

    // A frame sent again after it was taken is discarded, and its write is not repeated
    reg_memory[14'h0054] = 32'h0;
    host_frame(0, 8'h00, 16'(bulk_sequence - 1), '{header(8'h02, 8'h41, 8'h00, 8'h01), 32'h0000_0150, 32'h0000_0B0B});
    cycles(200);
    if (reg_memory[14'h0054] !== 32'h0) fail("a write repeated by a frame sent again");
    $display("step sequence spaces: errors %0d", errors);

    // ------------------------------------------------------------------------
    // Acknowledge-only frame 20 us after a frame without an answer
    // ------------------------------------------------------------------------
    cycles(3 * ACK_CYCLES);
    collect_frames();
    acknowledge_frames = 0;
    host_frame(0, 8'h00, 16'(bulk_sequence++), '{header(8'h02, 8'h51, 8'h00, 8'h01), 32'h0000_0160, 32'h1});
    start_time = $time;
    while (acknowledge_frames == 0 && $time - start_time < 2 * ACK_CYCLES * 14) begin
      cycles(1);
      collect_frames();
    end
    if (acknowledge_frames != 1) fail("no acknowledge-only frame");
    else if ($time - start_time < ACK_CYCLES * 14) fail("acknowledge-only frame before 20 us");
    if (last_back !== 16'(bulk_sequence) || last_tack !== 16'(trigger_sequence))
      fail($sformatf("acknowledge BACK %0d TACK %0d", last_back, last_tack));
    cycles(3 * ACK_CYCLES);
    collect_frames();
    if (acknowledge_frames != 1) fail("acknowledge-only frame repeated without a new frame");

    // A trigger frame sent again after it was taken is discarded and acknowledged
    acknowledge_frames = 0;
    host_frame(1, 8'h01, 16'(trigger_sequence - 1), '{header(8'h05, 8'h52, 8'h00, 8'h01),
                                                    32'h0300_007F, 32'h0000_0052, 32'hDEAD_0052});
    start_time = $time;
    while (acknowledge_frames == 0 && $time - start_time < 2 * ACK_CYCLES * 14) begin
      cycles(1);
      collect_frames();
    end
    if (acknowledge_frames != 1) fail("no acknowledge-only frame after a discarded trigger frame");
    if (last_tack !== 16'(trigger_sequence)) fail("TACK after a discarded trigger frame");
    if (xb_taken[1].size() != 0) fail("a trigger frame sent again was executed");
    $display("step acknowledge: errors %0d", errors);

    // ------------------------------------------------------------------------
    // Malformed records and frames
    // ------------------------------------------------------------------------
    // Unknown type: ERROR 08h, and the write behind it is not executed
    host_frame(0, 8'h00, 16'(bulk_sequence++), '{header(8'h02, 8'h61, 8'h00, 8'h01), 32'h0000_0170, 32'h7,
                                                  header(8'h09, 8'h62, 8'h00, 8'h01),
                                                  header(8'h02, 8'h63, 8'h00, 8'h01), 32'h0000_0174, 32'h8});
    wait_records(2);
    expect_record(header(8'h84, 8'h62, 8'h00, 8'h01), "ERROR header for an unknown record");
    expect_record(32'h0000_0809, "ERROR status for an unknown record");
    if (reg_memory[14'h005C] !== 32'h7 || reg_memory.exists(14'h005D)) fail("records around a malformed one");

    // A trigger record in a bulk frame
    host_frame(0, 8'h00, 16'(bulk_sequence++), '{header(8'h05, 8'h64, 8'h00, 8'h01), 32'h0200_007F, 32'h1, 32'h2});
    wait_records(2);
    expect_record(header(8'h84, 8'h64, 8'h00, 8'h01), "ERROR header for a trigger in a bulk frame");
    expect_record(32'h0000_0805, "ERROR status for a trigger in a bulk frame");

    // A record cut by BYTES
    host_frame(0, 8'h00, 16'(bulk_sequence++), '{header(8'h02, 8'h65, 8'h00, 8'h01), 32'h0000_0178}, 8);
    wait_records(2);
    expect_record(header(8'h84, 8'h65, 8'h00, 8'h01), "ERROR header for a cut record");
    expect_record(32'h0000_0802, "ERROR status for a cut record");

    // BYTES beyond the end of the frame
    host_frame(0, 8'h00, 16'(bulk_sequence++), '{header(8'h01, 8'h66, 8'h00, 8'h01), 32'h0000_0140}, 16);
    wait_records(5);
    expect_record(header(8'h81, 8'h66, 8'h00, 8'h01), "REG_DATA before the frame's end");
    expect_record(32'h0000_0140, "REG_DATA address");
    expect_record(32'hCAFE_0001, "REG_DATA data");
    expect_record(header(8'h84, 8'h00, 8'h00, 8'h01), "ERROR header for a frame shorter than BYTES");
    expect_record(32'h0000_0800, "ERROR status for a frame shorter than BYTES");

    // BYTES not a multiple of four: the frame is dropped and its sequence not taken
    host_frame(0, 8'h00, 16'(bulk_sequence), '{header(8'h02, 8'h67, 8'h00, 8'h01), 32'h0000_017C, 32'h9}, 10, 2);
    cycles(300);
    if (reg_memory.exists(14'h005F)) fail("record of a dropped frame executed");
    check_register(8'h28, 32'h1, "FRAMES_DROPPED");

    // A runt, a trigger frame in the bulk FIFO and a frame of another EtherType
    begin
      logic [7:0] raw [$];
      raw = '{8'h02, 8'h00, 8'h5E, 8'h10, 8'h00, 8'h01, 8'h02, 8'h00, 8'h5E, 8'h20};
      push_frame(0, raw);
      raw = '{8'h02, 8'h00, 8'h5E, 8'h10, 8'h00, 8'h01, 8'h02, 8'h00, 8'h5E, 8'h20, 8'h00, 8'h02,
              8'h08, 8'h00, 8'h45, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00,
              8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
      push_frame(1, raw);
    end
    host_frame(0, 8'h01, 16'(bulk_sequence), '{header(8'h02, 8'h69, 8'h00, 8'h01), 32'h0000_017C, 32'h9});
    cycles(300);
    if (reg_memory.exists(14'h005F)) fail("record of a trigger frame in the bulk FIFO executed");
    check_register(8'h28, 32'h4, "FRAMES_DROPPED after a runt and two foreign frames");
    check_register(8'h10, {sent_tack, sent_back}, "HOST_ACK");

    // A read across 4 KB is refused
    host_frame(0, 8'h00, 16'(bulk_sequence++), '{header(8'h03, 8'h68, 8'hFF, 8'h02), 32'h0, 32'h0000_0FFC});
    wait_records(2);
    expect_record(header(8'h84, 8'h68, 8'h00, 8'h01), "ERROR header for a read across 4 KB");
    expect_record(32'h0000_0103, "ERROR status for a read across 4 KB");
    check_register(8'h2C, 32'h4, "RECORDS_MALFORMED");
    $display("step malformed records: errors %0d", errors);

    // ------------------------------------------------------------------------
    // Completion timeout
    // ------------------------------------------------------------------------
    host_frame(0, 8'h00, 16'(bulk_sequence++), '{header(8'h03, 8'h71, 8'hFF, 8'h04), 32'h0, 32'h0000_2000});
    wait_transfer(0, transfer);
    start_time = $time;
    payload_words = '{32'h1, 32'h2};
    crossbar_send(0, completion(transfer.desc[105:98], 3'b000, 16, 7'h00, 2), payload_words);
    wait_records(4);
    repeat (4) void'(host_records.pop_front());
    wait_records(2, TIMEOUT_CYCLES + 2_000);
    // The record reaches the host up to 100 cycles after the timeout
    if (($time - start_time) / 14 < 64'(TIMEOUT_CYCLES + 192)) fail($sformatf("timeout after %0d cycles", ($time - start_time) / 14));
    if (($time - start_time) / 14 > 64'(TIMEOUT_CYCLES + 560)) fail($sformatf("timeout after %0d cycles", ($time - start_time) / 14));
    expect_record(header(8'h84, 8'h71, 8'h00, 8'h01), "ERROR header for a timeout");
    expect_record(32'h0000_0703, "ERROR status for a timeout");
    payload_words = '{32'h3, 32'h4};
    crossbar_send(0, completion(transfer.desc[105:98], 3'b000, 8, 7'h08, 2), payload_words);
    cycles(100);
    collect_frames();
    if (host_records.size() != 0) fail("a completion after its timeout reached the host");
    check_register(8'h30, 32'h1, "READ_TIMEOUTS");
    check_register(8'h34, 32'h2, "COMPLETIONS_DROPPED after the timeout");
    $display("step completion timeout: errors %0d", errors);

    // ------------------------------------------------------------------------
    // A slot's trigger to the host
    // ------------------------------------------------------------------------
    begin
      logic [145:0] desc;
      desc = '0;
      desc[145] = 1'b1; desc[142] = 1'b1; desc[141] = 1'b1; desc[139:130] = 10'd1;
      desc[121:106] = 16'h0300; desc[105:98] = 8'h81; desc[97:34] = {16'h0000, 16'h0, 32'h0000_00AB};
      desc[2:0] = 3'd2;
      payload_words = '{32'hFEED_00AB};
      vc1_releases = 0;
      crossbar_send(1, desc, payload_words);
      start_time = $time;
      while (trigger_records.size() < 4 && $time - start_time < 14 * 2_000) begin
        cycles(1);
        collect_frames();
      end
      if (trigger_records.size() != 4) fail("trigger record to the host");
      else begin
        if (trigger_records[0] !== header(8'h05, 8'h81, 8'h00, 8'h01)) fail("TRIGGER header");
        if (trigger_records[1] !== 32'h0300_007F) fail("TRIGGER requester and code");
        if (trigger_records[2] !== 32'h0000_00AB) fail("TRIGGER number");
        if (trigger_records[3] !== 32'hFEED_00AB) fail("TRIGGER data");
      end
      if (vc1_releases != 1 || vc1_release_seen !== 3'd2) fail("VC1 release of a trigger taken by the bridge");
    end
    $display("step slot trigger: errors %0d", errors);

    // ------------------------------------------------------------------------
    // A bulk frame held up by the crossbar does not hold a trigger frame
    // ------------------------------------------------------------------------
    src_hold[0] <= 1'b1;
    cycles(20);
    host_frame(0, 8'h00, 16'(bulk_sequence++), '{header(8'h04, 8'hA1, 8'hFF, 8'h02), 32'h0, 32'h3000_0000,
                                                  32'hB1B1_B1B1, 32'hB2B2_B2B2});
    cycles(100);
    @(posedge core_clk);
    trigger_push_time = $time;
    trigger_seen_time = 0;
    host_frame(1, 8'h01, 16'(trigger_sequence++), '{header(8'h05, 8'hA2, 8'h00, 8'h01),
                                                    32'h0500_007F, 32'h0000_00A2, 32'hDEAD_00A2});
    wait_transfer(1, transfer, 300);
    // Trigger frame whole in its FIFO to its descriptor on the crossbar port,
    // against the 0.4 us of the trigger budget for the FIFO and the bridge
    $display("trigger frame to VC1 descriptor: %0d cycles", (trigger_seen_time - trigger_push_time) / 14);
    if (trigger_seen_time == 0 || (trigger_seen_time - trigger_push_time) / 14 > 28)
      fail("trigger frame to descriptor over 28 cycles");
    if (transfer.desc[105:98] !== 8'hA2) fail("trigger behind a bulk frame held by the crossbar");
    if (xb_taken[0].size() != 0) fail("bulk write passed the held crossbar input");
    @(posedge core_clk) src_vc1_release <= 1'b1;
    @(posedge core_clk) src_vc1_release <= 1'b0;
    src_hold[0] <= 1'b0;
    wait_transfer(0, transfer);
    if (transfer.desc[105:98] !== 8'hA1 || transfer.data.size() != 2 || transfer.data[1] !== 32'hB2B2_B2B2)
      fail("bulk write after the crossbar input opened");

    // A record other than TRIGGER in a trigger frame
    host_frame(1, 8'h01, 16'(trigger_sequence++), '{header(8'h02, 8'hA3, 8'h00, 8'h01), 32'h0000_0180, 32'h1,
                                                    32'h0});
    wait_records(2);
    expect_record(header(8'h84, 8'hA3, 8'h00, 8'h01), "ERROR header for a write in a trigger frame");
    expect_record(32'h0000_0802, "ERROR status for a write in a trigger frame");
    if (reg_memory.exists(14'h0060)) fail("write in a trigger frame executed");

    // A write whose data runs past BYTES
    host_frame(0, 8'h00, 16'(bulk_sequence++), '{header(8'h04, 8'hA4, 8'hFF, 8'h08), 32'h0, 32'h3000_0000,
                                                  32'h1, 32'h2});
    wait_records(2);
    expect_record(header(8'h84, 8'hA4, 8'h00, 8'h01), "ERROR header for a write past BYTES");
    expect_record(32'h0000_0804, "ERROR status for a write past BYTES");
    cycles(50);
    if (xb_taken[0].size() != 0) fail("write past BYTES reached the crossbar");
    $display("step held bulk frame: errors %0d", errors);

    // ------------------------------------------------------------------------
    // Ties at the arbiter: host first after reset, then alternately
    // ------------------------------------------------------------------------
    // Both, host alone, both, JTAG alone, both: the tie goes to the master
    // not served last (0 host, 1 JTAG)
    tie_round(1, 1);
    tie_round(1, 0);
    tie_round(1, 1);
    tie_round(0, 1);
    tie_round(1, 1);
    begin
      automatic logic expected_order [$] = '{1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b1};
      if (tie_order.size() != expected_order.size()) fail($sformatf("tie: %0d accesses", tie_order.size()));
      else foreach (tie_order[index])
        if (tie_order[index] !== expected_order[index])
          fail($sformatf("tie: access %0d went to master %0d", index, tie_order[index]));
    end

    // ------------------------------------------------------------------------
    // Both register masters at once
    // ------------------------------------------------------------------------
    begin
      logic [31:0] jtag_value;
      access_log.delete();
      bus_owner_log.delete();
      reg_memory[14'h0100] = 32'h1234_5678;
      // The host frame's read and a JTAG read arrive together many times over
      host_frame(0, 8'h00, 16'(bulk_sequence++), '{
        header(8'h01, 8'h91, 8'h00, 8'h01), 32'h0000_0400,
        header(8'h01, 8'h92, 8'h00, 8'h01), 32'h0000_0400,
        header(8'h01, 8'h93, 8'h00, 8'h01), 32'h0000_0400,
        header(8'h01, 8'h94, 8'h00, 8'h01), 32'h0000_0400});
      fork
        for (int index = 0; index < 6; index++) begin
          jtag_access(1'b0, 14'h0100, 32'h0, jtag_value);
          if (jtag_value !== 32'h1234_5678) fail("JTAG read while the host reads");
        end
      join
      wait_records(12);
      for (int index = 0; index < 4; index++) begin
        expect_record(header(8'h81, 8'(8'h91 + index), 8'h00, 8'h01), "host read beside JTAG");
        expect_record(32'h0000_0400, "host read address");
        expect_record(32'h1234_5678, "host read data");
      end
      if (bus_owner_log.size() < 10) fail("register accesses of the two masters");
      if (ties == 0) fail("the two masters never requested in one cycle");
      if (tie_errors != 0) fail($sformatf("%0d ties won by the master served last", tie_errors));
    end
    $display("step two masters: errors %0d", errors);

    // ------------------------------------------------------------------------
    // Requests that reach the bridge's output port
    // ------------------------------------------------------------------------
    begin
      logic [145:0] desc;
      desc = '0;
      desc[141] = 1'b1; desc[139:130] = 10'd2; desc[97:34] = 64'h0000_0000_0000_0100; desc[2:0] = 3'd1;
      payload_words = '{32'h1, 32'h2};
      crossbar_send(0, desc, payload_words);
      desc = '0;
      desc[144:143] = 2'b01; desc[139:130] = 10'd1; desc[2:0] = 3'd1;
      payload_words.delete();
      crossbar_send(0, desc, payload_words);
      cycles(50);
      check_register(8'h38, 32'h2, "REQUESTS_DROPPED");
    end

    // ------------------------------------------------------------------------
    // Malformed trigger frames
    // ------------------------------------------------------------------------
    // A TRIGGER record cut by BYTES, one past the frame's end, and a message
    // code other than 7Fh
    host_frame(1, 8'h01, 16'(trigger_sequence++), '{header(8'h05, 8'hC1, 8'h00, 8'h01), 32'h0300_007F}, 8);
    wait_records(2);
    expect_record(header(8'h84, 8'hC1, 8'h00, 8'h01), "ERROR header for a cut TRIGGER record");
    expect_record(32'h0000_0805, "ERROR status for a cut TRIGGER record");
    host_frame(1, 8'h01, 16'(trigger_sequence++), '{header(8'h05, 8'hC2, 8'h00, 8'h01), 32'h0300_007F}, 16);
    wait_records(2);
    expect_record(header(8'h84, 8'hC2, 8'h00, 8'h01), "ERROR header for a trigger frame shorter than BYTES");
    expect_record(32'h0000_0805, "ERROR status for a trigger frame shorter than BYTES");
    host_frame(1, 8'h01, 16'(trigger_sequence++), '{header(8'h05, 8'hC3, 8'h00, 8'h01), 32'h0300_007E,
                                                    32'h3, 32'h4});
    wait_records(2);
    expect_record(header(8'h84, 8'hC3, 8'h00, 8'h01), "ERROR header for a message code");
    expect_record(32'h0000_0105, "ERROR status for a message code");
    cycles(50);
    if (xb_taken[1].size() != 0) fail("malformed trigger frame reached the crossbar");
    $display("step malformed trigger frames: errors %0d", errors);

    // ------------------------------------------------------------------------
    // Records pile up in both halves while the MAC is held
    // ------------------------------------------------------------------------
    tx_hold <= 1'b1;
    largest_bulk_frame = 0;
    host_frame(0, 8'h00, 16'(bulk_sequence++), '{header(8'h03, 8'hD1, 8'hFF, 8'h00), 32'h0, 32'h4000_0000});
    wait_transfer(0, transfer);
    fork
      begin
        for (int piece = 0; piece < 16; piece++) begin
          payload_words.delete();
          for (int index = 0; index < 16; index++) payload_words.push_back(32'hD000_0000 + 16 * piece + index);
          crossbar_send(0, completion(transfer.desc[105:98], 3'b000, 1024 - 64 * piece, 7'(64 * piece), 16), payload_words);
        end
      end
      begin
        cycles(300);
        host_frame(0, 8'h00, 16'(bulk_sequence++), '{header(8'h01, 8'hD2, 8'h00, 8'h01), 32'h0000_0140,
                                                      header(8'h01, 8'hD3, 8'h00, 8'h01), 32'h0000_0140});
        cycles(1500);
        tx_hold <= 1'b0;
      end
    join
    wait_records(16 * 18 + 6, 40_000);
    begin
      automatic int piece = 0;
      automatic int register_records = 0;
      while (host_records.size() != 0) begin
        automatic logic [31:0] head = host_records.pop_front();
        if (head[31:24] == 8'h81) begin
          register_records++;
          void'(host_records.pop_front());
          if (host_records.pop_front() !== 32'hCAFE_0001) fail("REG_DATA between completions");
        end else if (head === header(8'h83, 8'hD1, 8'h00, 8'h10)) begin
          if (host_records.pop_front() !== {3'b000, 1'b0, 12'(1024 - 64 * piece), 9'h0, 7'(64 * piece)})
            fail($sformatf("completion word of piece %0d", piece));
          for (int index = 0; index < 16; index++)
            if (host_records.pop_front() !== 32'hD000_0000 + 16 * piece + index)
              fail($sformatf("data of piece %0d", piece));
          piece++;
        end else begin
          fail($sformatf("record %h while the halves fill", head));
          break;
        end
      end
      if (piece != 16 || register_records != 2) fail($sformatf("%0d completions, %0d REG_DATA", piece, register_records));
    end
    check_register(8'h04, 32'h0, "no read outstanding after 16 completions");
    // Frames grow while the MAC is held, up to the room for one more completion
    $display("largest bulk frame while the MAC was held: %0d record words", largest_bulk_frame);
    if (largest_bulk_frame < 200 || largest_bulk_frame > 372) fail("bulk frames while the MAC is held");

    // A completion longer than the largest maximum payload is dropped
    tx_hold <= 1'b0;
    host_frame(0, 8'h00, 16'(bulk_sequence++), '{header(8'h03, 8'hD4, 8'hFF, 8'h80), 32'h0, 32'h4000_1000});
    wait_transfer(0, transfer);
    payload_words.delete();
    for (int index = 0; index < 65; index++) payload_words.push_back(32'hE000_0000 + index);
    crossbar_send(0, completion(transfer.desc[105:98], 3'b000, 512, 7'h00, 65), payload_words);
    payload_words.delete();
    for (int index = 0; index < 64; index++) payload_words.push_back(32'hE100_0000 + index);
    crossbar_send(0, completion(transfer.desc[105:98], 3'b000, 256, 7'h00, 64), payload_words);
    wait_records(66);
    expect_record(header(8'h83, 8'hD4, 8'h00, 8'h40), "MEM_DATA of 64 data words");
    expect_record({3'b000, 1'b0, 12'd256, 9'h0, 7'h00}, "completion word of 64 data words");
    for (int index = 0; index < 64; index++) expect_record(32'hE100_0000 + index, "data of 64 data words");
    check_register(8'h34, 32'h3, "COMPLETIONS_DROPPED after one of 65 DWs");
    $display("step frame buffer halves: errors %0d", errors);

    // ------------------------------------------------------------------------
    // Late completions of timed-out reads, and their TAGs used again
    // ------------------------------------------------------------------------
    // Two reads of card A (5000_0000h) and two of card C (7000_0000h) time
    // out, and the host sends TAG 7Fh to card B (6000_0000h) and 7Eh to card
    // A again. The late answers carry the tags of the old MRds.
    begin
      logic [7:0] late_tag [4];
      logic [7:0] new_tag [2];
      logic [7:0] timed_out [$];
      logic [7:0] previous_tag;
      int         skipped;
      longint     read_sent;

      host_frame(0, 8'h00, 16'(bulk_sequence++), '{header(8'h03, 8'h7F, 8'h0F, 8'h01), 32'h0, 32'h5000_0000,
                                                    header(8'h03, 8'h7E, 8'hFF, 8'h02), 32'h0, 32'h5000_0100,
                                                    header(8'h03, 8'h7D, 8'h0F, 8'h01), 32'h0, 32'h7000_0000,
                                                    header(8'h03, 8'h7C, 8'h0F, 8'h01), 32'h0, 32'h7000_0100});
      for (int index = 0; index < 4; index++) begin
        wait_transfer(0, transfer);
        late_tag[index] = transfer.desc[105:98];
        if (index == 1) read_sent = $time;
      end
      wait_records(8, TIMEOUT_CYCLES + 2_000);
      for (int index = 0; index < 4; index++) begin
        automatic logic [31:0] head = host_records.pop_front();
        if (head[31:24] !== 8'h84 || head[15:0] !== 16'h0001) fail($sformatf("record %h for a timeout", head));
        if (host_records.pop_front() !== 32'h0000_0703) fail("ERROR status of a timeout");
        timed_out.push_back(head[23:16]);
      end
      timed_out.sort();
      foreach (timed_out[index])
        if (timed_out[index] !== 8'(8'h7C + index)) fail("timeouts of the four reads");
      check_register(8'h04, 32'h0000_0040, "STATUS with four timed-out reads held");

      host_frame(0, 8'h00, 16'(bulk_sequence++), '{header(8'h03, 8'h7F, 8'h0F, 8'h01), 32'h0, 32'h6000_0000,
                                                    header(8'h03, 8'h7E, 8'h0F, 8'h01), 32'h0, 32'h5000_0200});
      cycles(300);
      if (xb_taken[0].size() != 0) fail("a read sent while four timed-out reads are held");

      // Card C's last piece frees one place, and both reads leave
      payload_words = '{32'hCCCC_0001};
      crossbar_send(0, completion(late_tag[2], 3'b000, 4, 7'h00, 1), payload_words);
      wait_transfer(0, transfer);
      new_tag[0] = transfer.desc[105:98];
      if (transfer.desc[97:34] !== 64'h6000_0000) fail("read of card B after a place was freed");
      wait_transfer(0, transfer);
      new_tag[1] = transfer.desc[105:98];
      if (transfer.desc[97:34] !== 64'h5000_0200) fail("second read of card A after a place was freed");
      foreach (new_tag[index])
        if (new_tag[index] == late_tag[0] || new_tag[index] == late_tag[1] || new_tag[index] == late_tag[3])
          fail($sformatf("MRd tag %h of a timed-out read still held", new_tag[index]));

      // Card C answers its other read with a Completer Abort, and card A
      // answers its first read, then the first piece of its second
      payload_words.delete();
      crossbar_send(0, completion(late_tag[3], 3'b100, 4, 7'h00, 0), payload_words);
      payload_words = '{32'hAAAA_0001};
      crossbar_send(0, completion(late_tag[0], 3'b000, 4, 7'h00, 1), payload_words);
      payload_words = '{32'hAAAA_0002};
      crossbar_send(0, completion(late_tag[1], 3'b000, 8, 7'h00, 1), payload_words);

      // Card B answers 10 us later, then card A's new read
      cycles(720);
      payload_words = '{32'hBBBB_0001};
      crossbar_send(0, completion(new_tag[0], 3'b000, 4, 7'h00, 1), payload_words);
      payload_words = '{32'hAAAA_0003};
      crossbar_send(0, completion(new_tag[1], 3'b000, 4, 7'h00, 1), payload_words);
      wait_records(6);
      expect_record(header(8'h83, 8'h7F, 8'h00, 8'h01), "MEM_DATA header of TAG 7Fh used again");
      expect_record({3'b000, 1'b0, 12'd4, 9'h0, 7'h00}, "completion word of TAG 7Fh used again");
      expect_record(32'hBBBB_0001, "MEM_DATA of TAG 7Fh holds card B's bytes");
      expect_record(header(8'h83, 8'h7E, 8'h00, 8'h01), "MEM_DATA header of TAG 7Eh used again");
      expect_record({3'b000, 1'b0, 12'd4, 9'h0, 7'h00}, "completion word of TAG 7Eh used again");
      expect_record(32'hAAAA_0003, "MEM_DATA of TAG 7Eh holds the new read's bytes");
      check_register(8'h30, 32'h5, "READ_TIMEOUTS after four more");
      check_register(8'h34, 32'h7, "COMPLETIONS_DROPPED after four late answers");
      check_register(8'h04, 32'h0000_0010, "STATUS with one timed-out read still owed bytes");

      // The MRd tags count on and pass over the tag still held, through a
      // whole turn of 256
      previous_tag = new_tag[1];
      skipped = 0;
      for (int frame_index = 0; frame_index < 65; frame_index++) begin
        host_frame(0, 8'h00, 16'(bulk_sequence++), '{header(8'h03, 8'h61, 8'h0F, 8'h01), 32'h0, 32'h5000_1000,
                                                      header(8'h03, 8'h62, 8'h0F, 8'h01), 32'h0, 32'h5000_1004,
                                                      header(8'h03, 8'h63, 8'h0F, 8'h01), 32'h0, 32'h5000_1008,
                                                      header(8'h03, 8'h64, 8'h0F, 8'h01), 32'h0, 32'h5000_100C});
        for (int index = 0; index < 4; index++) begin
          wait_transfer(0, transfer);
          if (transfer.desc[105:98] == late_tag[1]) fail($sformatf("MRd tag %h still held", late_tag[1]));
          if (transfer.desc[105:98] != previous_tag + 8'd1) begin
            skipped++;
            if (transfer.desc[105:98] != previous_tag + 8'd2 || previous_tag + 8'd1 != late_tag[1])
              fail($sformatf("MRd tag %h after %h", transfer.desc[105:98], previous_tag));
          end
          previous_tag = transfer.desc[105:98];
          payload_words = '{32'h6100_0000 + 32'(index)};
          crossbar_send(0, completion(transfer.desc[105:98], 3'b000, 4, 7'h00, 1), payload_words);
        end
        wait_records(12);
        for (int index = 0; index < 4; index++) begin
          expect_record(header(8'h83, 8'(8'h61 + index), 8'h00, 8'h01), "MEM_DATA through a turn of tags");
          void'(host_records.pop_front());
          expect_record(32'h6100_0000 + 32'(index), "data through a turn of tags");
        end
      end
      if (skipped != 1) fail($sformatf("%0d tags passed over in a turn", skipped));

      // A timed-out read that is never answered in full is freed 432,640 to
      // 432,910 cycles after its MRd
      if (($time - read_sent) / 14 > 420_000) fail("turn of tags too long for the release check");
      cycles(432_500 - int'(($time - read_sent) / 14));
      check_register(8'h04, 32'h0000_0010, "STATUS before the release of a timed-out read");
      cycles(600);
      check_register(8'h04, 32'h0, "STATUS after the release of a timed-out read");
      check_register(8'h34, 32'h7, "COMPLETIONS_DROPPED after the turn of tags");
    end
    $display("step late completions: errors %0d", errors);

    // ------------------------------------------------------------------------
    // HOST_ADDRESS written, and the sequence spaces cleared
    // ------------------------------------------------------------------------
    cycles(3 * ACK_CYCLES);
    collect_frames();
    jtag_access(1'b1, 14'h0C85, 32'h1234_5678, value);
    jtag_access(1'b1, 14'h0C86, 32'h0000_9ABC, value);
    check_register(8'h14, 32'h1234_5678, "HOST_ADDRESS_LOW");
    check_register(8'h18, 32'h0000_9ABC, "HOST_ADDRESS_HIGH");
    jtag_access(1'b1, 14'h0C85, HOST_MAC[31:0], value);
    jtag_access(1'b1, 14'h0C86, {16'h0, HOST_MAC[47:32]}, value);
    jtag_access(1'b1, 14'h0C80, 32'h1, value);
    cycles(5);
    check_register(8'h08, 32'h0, "RX_SEQUENCE after a clear");
    check_register(8'h0C, 32'h0, "TX_SEQUENCE after a clear");
    bulk_sequence = 0;
    trigger_sequence = 0;
    bulk_expect_sequence = 0;
    trigger_expect_sequence = 0;
    host_frame(0, 8'h00, 16'(bulk_sequence++), '{header(8'h01, 8'hE1, 8'h00, 8'h01), 32'h0000_0140});
    wait_records(3);
    expect_record(header(8'h81, 8'hE1, 8'h00, 8'h01), "REG_DATA after a clear");
    expect_record(32'h0000_0140, "REG_DATA address after a clear");
    expect_record(32'hCAFE_0001, "REG_DATA data after a clear");
    host_frame(0, 8'h00, 16'(bulk_sequence++), '{header(8'h03, 8'hE2, 8'h0F, 8'h01), 32'h0, 32'h5000_2000});
    wait_transfer(0, transfer);
    if (transfer.desc[105:98] !== 8'h00) fail($sformatf("MRd tag %h after a clear", transfer.desc[105:98]));
    payload_words = '{32'hE2E2_E2E2};
    crossbar_send(0, completion(transfer.desc[105:98], 3'b000, 4, 7'h00, 1), payload_words);
    wait_records(3);
    expect_record(header(8'h83, 8'hE2, 8'h00, 8'h01), "MEM_DATA header after a clear");
    void'(host_records.pop_front());
    expect_record(32'hE2E2_E2E2, "MEM_DATA data after a clear");
    $display("step sequence clear: errors %0d", errors);

    // ------------------------------------------------------------------------
    // Core reset in mid-traffic, and the first cycle after it
    // ------------------------------------------------------------------------
    cycles(3 * ACK_CYCLES);
    collect_frames();
    src_hold[0] <= 1'b1;
    host_frame(0, 8'h00, 16'(bulk_sequence++), '{header(8'h04, 8'hB1, 8'hFF, 8'h04), 32'h0, 32'h3000_0100,
                                                  32'h1, 32'h2, 32'h3, 32'h4});
    host_frame(1, 8'h01, 16'(trigger_sequence++), '{header(8'h05, 8'hB2, 8'h00, 8'h01),
                                                    32'h0500_007F, 32'h0000_00B2, 32'hDEAD_00B2});
    wait_transfer(1, transfer, 300);
    cycles(20);
    src_hold[0] <= 1'b0;
    cycles(3);
    core_rst_n <= 1'b0;
    cycles(1);
    // The MAC's core side and the crossbar are reset with the bridge
    trigger_fifo.delete();
    bulk_fifo.delete();
    xb_taken[0].delete();
    xb_taken[1].delete();
    tx_bytes_seen.delete();
    root_frames.delete();
    cycles(3);
    if (src_valid != '0 || snk_ready != '0 || tx_valid || trig_rx_ready || bulk_rx_ready)
      fail("a port active in reset");
    core_rst_n <= 1'b1;
    jtag_access(1'b0, 14'h0C82, 32'h0, value);
    if (value !== 32'h0) fail($sformatf("RX_SEQUENCE in the first access after reset %h", value));
    bulk_sequence = 0;
    trigger_sequence = 0;
    bulk_expect_sequence = 0;
    trigger_expect_sequence = 0;
    host_records.delete();
    host_frame(0, 8'h00, 16'(bulk_sequence++), '{header(8'h01, 8'hB3, 8'h00, 8'h01), 32'h0000_0140});
    host_frame(1, 8'h01, 16'(trigger_sequence++), '{header(8'h05, 8'hB4, 8'h00, 8'h01),
                                                    32'h0500_007F, 32'h0000_00B4, 32'hDEAD_00B4});
    wait_transfer(1, transfer, 500);
    if (transfer.desc[105:98] !== 8'hB4) fail("trigger after reset, with the VC1 place freed by the reset");
    wait_records(3);
    expect_record(header(8'h81, 8'hB3, 8'h00, 8'h01), "REG_DATA after reset");
    expect_record(32'h0000_0140, "REG_DATA address after reset");
    expect_record(32'hCAFE_0001, "REG_DATA data after reset");
    if (xb_taken[0].size() != 0) fail("transfer of a frame cut by the reset");
    $display("step core reset: errors %0d", errors);

    cycles(100);
    collect_frames();
    if (host_records.size() != 0) fail($sformatf("%0d unexpected record words", host_records.size()));
    if (errors == 0) $display("PASS host bridge");
    else             $display("FAIL host bridge: %0d errors", errors);
    $finish;
  end

  always @(posedge core_clk)
    if (src_valid[1] && src_sop[1] && trigger_seen_time == 0) trigger_seen_time = $time;

  // Ties between the two masters follow the rule of the register bus
  always_ff @(posedge core_clk) begin
    if (core_rst_n && !bus_req && host_req && jtag_req) begin
      ties++;
      if (u_arbiter.pick != !last_winner) tie_errors++;
    end
    if (core_rst_n && bus_req && bus_ack) last_winner <= u_arbiter.owner;
  end

  initial begin
    #(14 * 1_000_000);
    $display("FAIL host bridge: time-out");
    $finish;
  end

endmodule
