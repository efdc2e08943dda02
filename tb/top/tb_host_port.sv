// ============================================================================
// tb_host_port.sv : host model against the MAC and host bridge
// ============================================================================

// The crossbar side of the bridge is a slot memory of this testbench: it
// takes every write and trigger and answers each read with completions of
// the address pattern that the system runs use.
module tb_host_port;
  import host_frame_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  localparam time          US           = 1_000_000;
  localparam logic [47:0]  ROOT_ADDRESS = 48'h0200_0000_0001;
  localparam logic [47:0]  HOST_ADDRESS = 48'h0200_0000_00AA;
  localparam logic [31:0]  SEED_STEP    = 32'h9E37_79B9;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic core_clk   = 1'b0;
  logic eth_tx_clk = 1'b0;
  logic core_rst_n   = 1'b0;
  logic eth_rx_rst_n = 1'b0;
  logic eth_tx_rst_n = 1'b0;

  always #6944 core_clk   = ~core_clk;
  always #4000 eth_tx_clk = ~eth_tx_clk;

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("%t ERROR %s", $time, message);
  endfunction

  // ==========================================================================
  // Host, PHY and MAC
  // ==========================================================================
  logic       rxc;
  logic       rx_ctl;
  logic [3:0] rxd;
  logic       txc;
  logic       tx_ctl;
  logic [3:0] txd;
  logic       mdc;
  logic       mdio_out;
  logic       mdio_drive;
  logic       phy_drive;
  logic       phy_value;
  logic       mdio_line;
  logic       phy_reset_n;

  assign mdio_line = mdio_drive ? mdio_out : phy_drive ? phy_value : 1'b1;

  host_model #(.HOST_ADDRESS(HOST_ADDRESS), .ROOT_ADDRESS(ROOT_ADDRESS)) u_host (
    .rxc, .rx_ctl, .rxd, .txc, .tx_ctl, .txd, .phy_reset_n
  );

  mdio_phy_model u_mdio (
    .mdc, .mdio (mdio_line), .master_drive (mdio_drive), .phy_reset_n, .drive (phy_drive), .value (phy_value)
  );

  logic              mac_sel, mac_write, mac_ack;
  logic [7:2]        mac_addr;
  logic [31:0]       mac_wdata, mac_rdata;
  logic              trig_valid, trig_ready, trig_last;
  logic [31:0]       trig_data;
  logic [1:0]        trig_bytes;
  logic              bulk_valid, bulk_ready, bulk_last;
  logic [31:0]       bulk_data;
  logic [1:0]        bulk_bytes;
  logic              tx_valid, tx_ready, tx_last;
  logic [31:0]       tx_data;
  logic [1:0]        tx_bytes;
  logic [47:0]       mac_address;

  eth_mac #(.MAC_ADDRESS_RESET(ROOT_ADDRESS), .PHY_RESET_CYCLES(200)) u_mac (
    .core_clk, .core_rst_n, .eth_rx_clk (rxc), .eth_rx_rst_n, .eth_tx_clk, .eth_tx_rst_n,
    .eth_rx_ctl (rx_ctl), .eth_rxd (rxd), .eth_txc (txc), .eth_tx_ctl (tx_ctl), .eth_txd (txd),
    .eth_mdc (mdc), .eth_mdio_out (mdio_out), .eth_mdio_drive (mdio_drive), .eth_mdio_in (mdio_line),
    .eth_reset_n (phy_reset_n), .mac_address (mac_address),
    .reg_sel (mac_sel), .reg_write (mac_write), .reg_addr (mac_addr), .reg_wdata (mac_wdata),
    .reg_ack (mac_ack), .reg_rdata (mac_rdata),
    .trigger_rx_valid (trig_valid), .trigger_rx_ready (trig_ready), .trigger_rx_data (trig_data),
    .trigger_rx_last (trig_last), .trigger_rx_bytes (trig_bytes),
    .bulk_rx_valid (bulk_valid), .bulk_rx_ready (bulk_ready), .bulk_rx_data (bulk_data),
    .bulk_rx_last (bulk_last), .bulk_rx_bytes (bulk_bytes),
    .tx_valid, .tx_ready, .tx_data, .tx_last, .tx_bytes
  );

  // ==========================================================================
  // Bridge and register bus
  // ==========================================================================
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
  logic              bus_req, bus_write, bus_ack;
  logic [15:2]       bus_addr;
  logic [31:0]       bus_wdata, bus_rdata;
  logic              bridge_sel, bridge_write, bridge_ack;
  logic [7:2]        bridge_addr;
  logic [31:0]       bridge_wdata, bridge_rdata;

  host_bridge u_bridge (
    .core_clk, .core_rst_n,
    .trig_rx_valid (trig_valid), .trig_rx_ready (trig_ready), .trig_rx_data (trig_data),
    .trig_rx_last (trig_last), .trig_rx_bytes (trig_bytes),
    .bulk_rx_valid (bulk_valid), .bulk_rx_ready (bulk_ready), .bulk_rx_data (bulk_data),
    .bulk_rx_last (bulk_last), .bulk_rx_bytes (bulk_bytes),
    .tx_valid, .tx_ready, .tx_data, .tx_last, .tx_bytes,
    .mac_address (mac_address),
    .src_valid, .src_ready, .src_sop, .src_eop, .src_kind, .src_desc, .src_data, .src_vc1_release,
    .snk_valid, .snk_ready, .snk_sop, .snk_eop, .snk_desc, .snk_data, .vc1_release, .vc1_release_port,
    .bus_req (host_req), .bus_write (host_write), .bus_addr (host_addr), .bus_wdata (host_wdata),
    .bus_ack (host_ack), .bus_rdata (host_rdata),
    .reg_sel (bridge_sel), .reg_write (bridge_write), .reg_addr (bridge_addr), .reg_wdata (bridge_wdata),
    .reg_ack (bridge_ack), .reg_rdata (bridge_rdata)
  );

  reg_arbiter u_arbiter (
    .core_clk, .core_rst_n,
    .host_req, .host_write, .host_addr, .host_wdata, .host_ack, .host_rdata,
    .jtag_req (1'b0), .jtag_write (1'b0), .jtag_addr (14'h0), .jtag_wdata (32'h0), .jtag_ack (), .jtag_rdata (),
    .bus_req, .bus_write, .bus_addr, .bus_wdata, .bus_ack, .bus_rdata
  );

  // Blocks: 31xxh MAC, 32xxh bridge, the rest ID and SCRATCH here
  logic        mac_master_ack, bridge_master_ack;
  logic [31:0] mac_master_rdata, bridge_master_rdata;
  logic        local_ack;
  logic [31:0] local_rdata;
  logic [31:0] scratch;

  bus_slice #(.ADDR_BITS(6)) u_mac_slice (
    .core_clk, .core_rst_n,
    .master_sel (bus_req && bus_addr[15:8] == 8'h31), .master_write (bus_write), .master_addr (bus_addr[7:2]),
    .master_wdata (bus_wdata), .master_ack (mac_master_ack), .master_rdata (mac_master_rdata),
    .slave_sel (mac_sel), .slave_write (mac_write), .slave_addr (mac_addr), .slave_wdata (mac_wdata),
    .slave_ack (mac_ack), .slave_rdata (mac_rdata)
  );

  bus_slice #(.ADDR_BITS(6)) u_bridge_slice (
    .core_clk, .core_rst_n,
    .master_sel (bus_req && bus_addr[15:8] == 8'h32), .master_write (bus_write), .master_addr (bus_addr[7:2]),
    .master_wdata (bus_wdata), .master_ack (bridge_master_ack), .master_rdata (bridge_master_rdata),
    .slave_sel (bridge_sel), .slave_write (bridge_write), .slave_addr (bridge_addr), .slave_wdata (bridge_wdata),
    .slave_ack (bridge_ack), .slave_rdata (bridge_rdata)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      local_ack   <= 1'b0;
      local_rdata <= '0;
      scratch     <= '0;
    end else begin
      local_ack   <= bus_req && !local_ack && bus_addr[15:8] != 8'h31 && bus_addr[15:8] != 8'h32;
      local_rdata <= '0;
      if (bus_req && !local_ack && bus_addr[15:8] != 8'h31 && bus_addr[15:8] != 8'h32) begin
        if ({bus_addr, 2'b00} == 16'h0000) local_rdata <= 32'h5243_5430;
        if ({bus_addr, 2'b00} == 16'h0040) local_rdata <= scratch;
        if ({bus_addr, 2'b00} == 16'h0040 && bus_write) scratch <= bus_wdata;
      end
    end
  end

  assign bus_ack   = mac_master_ack | bridge_master_ack | local_ack;
  assign bus_rdata = mac_master_rdata | bridge_master_rdata | local_rdata;

  // ==========================================================================
  // Slot memory on the crossbar side
  // ==========================================================================
  // Word at DW address A is SEED_BASE + A x SEED_STEP, so every split of a
  // completion carries the same bytes. Reads at or above 8000_0000h are
  // never answered.
  localparam logic [31:0] SEED_BASE = 32'h1357_9BDF;

  typedef struct {
    logic [145:0] desc;
    logic [31:0]  data [$];
  } transfer_t;

  transfer_t taken [2][$];

  // First byte and byte count of a request from its byte enables
  function automatic void request_bytes(input logic [63:0] dw_address, input int length, input logic [3:0] first_be,
                                        input logic [3:0] last_be, output logic [63:0] address, output int bytes);
    int low;
    int high;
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
    address = dw_address + 64'(low);
  endfunction
  transfer_t answers [$];
  int        release_wait = -1;

  bit stall = 1'b0;

  assign src_ready = stall ? '0 : {3'b111, 3'b111};

  always @(posedge core_clk) begin
    static transfer_t current [2];
    for (int vc = 0; vc < 2; vc++) begin
      if (src_valid[vc] && src_ready[vc][src_kind[vc]]) begin
        if (src_sop[vc]) begin
          current[vc].desc = src_desc[vc];
          current[vc].data.delete();
        end else begin
          current[vc].data.push_back(src_data[vc]);
        end
        if (src_eop[vc]) begin
          taken[vc].push_back(current[vc]);
          if (vc == 1) release_wait = 20;
        end
      end
    end
    src_vc1_release <= release_wait == 0;
    if (release_wait >= 0) release_wait--;
  end

  // Reads become completions cut at 256-byte boundaries
  always @(posedge core_clk) begin
    while (taken[0].size() > 0) begin
      transfer_t   request;
      transfer_t   answer;
      logic [63:0] address;
      int          bytes;
      int          length;
      request = taken[0].pop_front();
      if (request.desc[144:143] != 2'b01) begin
        writes.push_back(request);
        continue;
      end
      length  = request.desc[139:130] == 0 ? 1024 : int'(request.desc[139:130]);
      request_bytes(request.desc[97:34], length, request.desc[129:126], request.desc[125:122], address, bytes);
      if (address[31]) continue;
      while (bytes > 0) begin
        int chunk;
        int dws;
        chunk = 256 - int'(address[7:0]);
        if (chunk > bytes) chunk = bytes;
        dws = (int'(address[1:0]) + chunk + 3) / 4;
        answer.desc = {1'b0, 2'b10, 1'b0, 1'b1, 1'b0, 10'(dws), 4'h0, 4'h0, request.desc[121:106],
                       request.desc[105:98], 57'h0, address[6:0], 16'h0100, 3'b000, 12'(bytes), 3'd0};
        answer.data.delete();
        for (int k = 0; k < dws; k++) answer.data.push_back(SEED_BASE + (32'(address[31:2]) + 32'(k)) * SEED_STEP);
        answers.push_back(answer);
        address += 64'(chunk);
        bytes   -= chunk;
      end
    end
  end

  transfer_t writes [$];

  // The port is driven 1 ps after the rising edge, and a cycle transfers
  // at the edge after a falling edge that sees its ready bit
  task automatic snk_cycle();
    do begin
      @(negedge core_clk);
    end while (!snk_ready[0][2]);
    @(posedge core_clk);
    #1;
  endtask

  initial begin
    transfer_t answer;
    snk_valid = '0;
    snk_sop   = '0;
    snk_eop   = '0;
    snk_desc  = '0;
    snk_data  = '0;
    forever begin
      @(posedge core_clk);
      #1;
      if (answers.size() == 0) continue;
      answer = answers.pop_front();
      snk_valid[0] = 1'b1;
      snk_sop[0]   = 1'b1;
      snk_eop[0]   = 1'b0;
      snk_desc[0]  = answer.desc;
      snk_cycle();
      foreach (answer.data[k]) begin
        snk_sop[0]  = 1'b0;
        snk_eop[0]  = k == answer.data.size() - 1;
        snk_data[0] = answer.data[k];
        snk_cycle();
      end
      snk_valid[0] = 1'b0;
      snk_eop[0]   = 1'b0;
    end
  end

  // ==========================================================================
  // Records
  // ==========================================================================
  function automatic logic [31:0] memory_word(input logic [63:0] address);
    return SEED_BASE + 32'(address[31:2]) * SEED_STEP;
  endfunction

  task automatic wait_records(input int count, input int limit_us);
    time deadline;
    deadline = $time + time'(limit_us) * US;
    while (u_host.records.size() < count && $time < deadline) #(1000000);
    if (u_host.records.size() < count)
      fail($sformatf("%0d records after %0d us, expected %0d", u_host.records.size(), limit_us, count));
  endtask

  function automatic void expect_words(input int index, input logic [31:0] words[$], input string what);
    host_record record;
    if (index >= u_host.records.size()) begin
      fail($sformatf("%s: no record %0d", what, index));
      return;
    end
    record = u_host.records[index];
    if (record.words.size() != words.size()) begin
      fail($sformatf("%s: record of %0d words, expected %0d: %s", what, record.words.size(), words.size(),
                     record.text()));
      return;
    end
    foreach (words[i])
      if (record.words[i] !== words[i]) begin
        fail($sformatf("%s: word %0d is %08h, expected %08h (%s)", what, i, record.words[i], words[i],
                       record.text()));
        return;
      end
  endfunction

  // Answers of one read from record index on, cut as the slot memory cuts
  task automatic expect_read(input int index, input logic [7:0] tag, input logic [63:0] address, input int bytes);
    logic [31:0] expected[$];
    int          chunk;
    int          dws;
    while (bytes > 0) begin
      chunk = 256 - int'(address[7:0]);
      if (chunk > bytes) chunk = bytes;
      dws = (int'(address[1:0]) + chunk + 3) / 4;
      expected = '{record_header(REC_MEM_DATA, tag, 4'h0, 4'h0, 8'(dws)), {16'(bytes), 9'h0, address[6:0]}};
      for (int k = 0; k < dws; k++) expected.push_back(memory_word({address[63:2], 2'b00} + 64'(4 * k)));
      expect_words(index, expected, $sformatf("MEM_DATA of tag %h", tag));
      index++;
      address += 64'(chunk);
      bytes   -= chunk;
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    host_frame   frame;
    logic [31:0] words[$];
    logic [31:0] expected[$];
    int          base;
    longint      start_ps;
    longint      payload_start;
    longint      pause_start;
    real         rate_in;
    real         rate_out;

    if (!frame_fcs_ok()) fail("FCS function fails the check string");
    #(100ns);
    fork
      begin @(posedge core_clk);   #1 core_rst_n = 1'b1; end
      begin @(posedge rxc);        #1 eth_rx_rst_n = 1'b1; end
      begin @(posedge eth_tx_clk); #1 eth_tx_rst_n = 1'b1; end
    join
    wait (phy_reset_n === 1'b1);
    #(2 * US);

    // register access of both blocks and the local one
    words = '{record_header(REC_REG_READ, 8'h11, 4'h0, 4'h0, 8'd1), 32'h0000_0000,
              record_header(REC_REG_WRITE, 8'h12, 4'h0, 4'h0, 8'd1), 32'h0000_0040, 32'hCAFE_F00D,
              record_header(REC_REG_READ, 8'h13, 4'h0, 4'h0, 8'd1), 32'h0000_0040,
              record_header(REC_REG_READ, 8'h14, 4'h0, 4'h0, 8'd1), 32'h0000_3108,
              record_header(REC_REG_READ, 8'h15, 4'h0, 4'h0, 8'd1), 32'h0000_3214};
    frame = u_host.send_records(SPACE_BULK, words);
    wait_records(4, 100);
    expect_words(0, '{record_header(REC_REG_DATA, 8'h11, 4'h0, 4'h0, 8'd1), 32'h0000_0000, 32'h5243_5430}, "ID");
    expect_words(1, '{record_header(REC_REG_DATA, 8'h13, 4'h0, 4'h0, 8'd1), 32'h0000_0040, 32'hCAFE_F00D},
                 "SCRATCH");
    expect_words(2, '{record_header(REC_REG_DATA, 8'h14, 4'h0, 4'h0, 8'd1), 32'h0000_3108, 32'h0000_0001},
                 "MAC_ADDRESS");
    expect_words(3, '{record_header(REC_REG_DATA, 8'h15, 4'h0, 4'h0, 8'd1), 32'h0000_3214, 32'h0000_00AA},
                 "HOST_ADDRESS_LOW");

    // a read of 300 bytes from an odd address, a write and a trigger
    words = '{record_header(REC_MEM_READ, 8'h21, 4'h3, 4'hE, 8'd76), 32'h0, 32'h0001_00F0 + 32'h1};
    words.push_back(record_header(REC_MEM_WRITE, 8'h22, 4'hF, 4'hF, 8'd4));
    words.push_back(32'h0);
    words.push_back(32'h0002_0000);
    for (int k = 0; k < 4; k++) words.push_back(32'(k));
    frame = u_host.send_records(SPACE_BULK, words);
    words = '{record_header(REC_TRIGGER, 8'h31, 4'h0, 4'h0, 8'd1), 32'h0300_007F, 32'h0000_1234, 32'hABCD_0001};
    frame = u_host.send_records(SPACE_TRIGGER, words);
    wait_records(7, 100);
    expect_read(4, 8'h21, 64'h0001_00F1, 301);
    if (writes.size() != 1 || writes[0].data.size() != 4) fail("write not taken");
    if (taken[1].size() != 1) fail("trigger not taken");
    else if (taken[1][0].desc[97:34] != {16'h0300, 16'h0, 32'h0000_1234}) fail("trigger descriptor");

    // line rate: 1 KB writes for 200 us
    start_ps      = longint'($time);
    payload_start = u_host.payload_to_root;
    pause_start   = u_host.paused_ps;
    for (int f = 0; f < 180; f++) begin
      words = '{record_header(REC_MEM_WRITE, 8'(f), 4'hF, 4'hF, 8'd0), 32'h0, 32'(32'h0010_0000 + 1024 * f)};
      for (int k = 0; k < 256; k++) words.push_back(32'(f * 256 + k));
      frame = u_host.send_records(SPACE_BULK, words, 1024);
    end
    while (u_host.outgoing.size() > 0) #(US);
    wait (!u_host.sending);
    rate_in = real'(u_host.payload_to_root - payload_start) / (real'(longint'($time) - start_ps) / 1.0e6);
    $display("%t host payload to the root %.1f MB/s, paused %0d ns", $time, rate_in,
             (u_host.paused_ps - pause_start) / 1000);
    #(50 * US);

    // reads at line rate: 1 KB reads, four outstanding
    start_ps      = longint'($time);
    payload_start = u_host.payload_from_root;
    base          = u_host.records.size();
    for (int f = 0; f < 40; f++) begin
      words.delete();
      for (int r = 0; r < 4; r++) begin
        words.push_back(record_header(REC_MEM_READ, 8'(4 * f + r), 4'hF, 4'hF, 8'd0));
        words.push_back(32'h0);
        words.push_back(32'(32'h0020_0000 + 4096 * r));
      end
      frame = u_host.send_records(SPACE_BULK, words);
    end
    wait_records(base + 40 * 16, 2000);
    rate_out = real'(u_host.payload_from_root - payload_start) /
               (real'(u_host.last_root_frame_ps - start_ps) / 1.0e6);
    $display("%t host payload from the root %.1f MB/s", $time, rate_out);

    // the host's window holds its bulk frames while the crossbar stalls and
    // the root sends no pause frame, and the host pauses the root while it
    // reads
    stall = 1'b1;
    pause_start = u_host.paused_ps;
    for (int f = 0; f < 20; f++) begin
      words = '{record_header(REC_MEM_WRITE, 8'(f), 4'hF, 4'hF, 8'd0), 32'h0, 32'(32'h0030_0000 + 1024 * f)};
      for (int k = 0; k < 256; k++) words.push_back(32'(f * 256 + k));
      frame = u_host.send_records(SPACE_BULK, words, 1024);
    end
    #(300 * US);
    if (u_host.outgoing.size() == 0) fail("the host's window did not hold its bulk frames while the bridge stalls");
    stall = 1'b0;
    while (u_host.outgoing.size() > 0) #(US);
    #(50 * US);
    if (u_host.pause_received + u_host.resume_received > 0) fail("pause frame from the root");
    $display("%t host paused %0d ns by %0d pause frames, bulk window peak %0d bytes", $time,
             (u_host.paused_ps - pause_start) / 1000, u_host.pause_received, u_host.window_peak);
    base = u_host.records.size();
    for (int f = 0; f < 10; f++) begin
      words.delete();
      for (int r = 0; r < 4; r++) begin
        words.push_back(record_header(REC_MEM_READ, 8'(4 * f + r), 4'hF, 4'hF, 8'd0));
        words.push_back(32'h0);
        words.push_back(32'(32'h0020_0000 + 4096 * r));
      end
      frame = u_host.send_records(SPACE_BULK, words);
    end
    #(20 * US);
    u_host.send_pause(16'd200);
    #(150 * US);
    wait_records(base + 10 * 16, 2000);

    // acknowledges
    #(100 * US);
    if (!u_host.all_acknowledged()) fail($sformatf("%0d frames unacknowledged", u_host.unacknowledged()));
    errors += u_host.errors + u_mdio.errors;
    if (errors == 0) $display("PASS tb_host_port");
    else             $display("FAIL tb_host_port: %0d errors", errors);
    $finish;
  end

  initial begin
    #(20_000 * US);
    $display("FAIL tb_host_port: time-out");
    $fatal(1);
  end

endmodule
