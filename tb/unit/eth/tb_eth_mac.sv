// ============================================================================
// tb_eth_mac.sv : Ethernet MAC unit testbench with RGMII and MDIO PHY models
// ============================================================================

`timescale 1ns / 1ps

module tb_eth_mac;
  import host_frame_pkg::frame_fcs;

  localparam logic [47:0] OWN_ADDRESS  = 48'h0200_0000_0001;
  localparam logic [47:0] HOST_ADDRESS = 48'h0200_0000_00AA;
  localparam int          PHY_ADDRESS  = 1;

  // Counter slots
  localparam int C_BULK = 0, C_TRIGGER = 1, C_PAUSE = 2, C_FCS = 3, C_OTHER = 4, C_RUNT = 5,
                 C_LONG = 6, C_FULL = 7, C_CODE = 8, C_TX = 9, C_TX_PAUSE = 10, C_TX_LONG = 11;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t ns: %s", $realtime, message);
    if (errors > 20) begin
      $display("FAIL tb_eth_mac: too many errors");
      $fatal(1);
    end
  endtask

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  // RXC runs 200 ppm fast against the transmit clock.
  logic core_clk   = 1'b0;
  logic eth_tx_clk = 1'b0;
  logic rxc        = 1'b0;

  always #6.944 core_clk   = ~core_clk;
  always #4.000 eth_tx_clk = ~eth_tx_clk;
  always #3.9992 rxc       = ~rxc;

  logic core_rst_n   = 1'b0;
  logic eth_rx_rst_n = 1'b0;
  logic eth_tx_rst_n = 1'b0;

  // ==========================================================================
  // DUT
  // ==========================================================================
  logic        eth_rx_ctl = 1'b0;
  logic [3:0]  eth_rxd    = 4'h0;
  logic        eth_txc;
  logic        eth_tx_ctl;
  logic [3:0]  eth_txd;
  logic        eth_mdc;
  logic        eth_mdio_out;
  logic        eth_mdio_drive;
  logic        eth_reset_n;
  logic [47:0] mac_address;
  logic        mdio_line;
  logic        phy_mdio_drive;
  logic        phy_mdio_out;

  logic        reg_sel   = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:2]  reg_addr  = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic        trigger_rx_valid;
  logic        trigger_rx_ready = 1'b0;
  logic [31:0] trigger_rx_data;
  logic        trigger_rx_last;
  logic [1:0]  trigger_rx_bytes;
  logic        bulk_rx_valid;
  logic        bulk_rx_ready = 1'b0;
  logic [31:0] bulk_rx_data;
  logic        bulk_rx_last;
  logic [1:0]  bulk_rx_bytes;
  logic        tx_valid = 1'b0;
  logic        tx_ready;
  logic [31:0] tx_data  = '0;
  logic        tx_last  = 1'b0;
  logic [1:0]  tx_bytes = '0;

  // The line idles high through the PHY's pull-up
  assign mdio_line = eth_mdio_drive ? eth_mdio_out : phy_mdio_drive ? phy_mdio_out : 1'b1;

  eth_mac #(
    .MAC_ADDRESS_RESET (OWN_ADDRESS),
    .PHY_RESET_CYCLES  (500)
  ) dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .eth_rx_clk       (rxc),
    .eth_rx_rst_n     (eth_rx_rst_n),
    .eth_tx_clk       (eth_tx_clk),
    .eth_tx_rst_n     (eth_tx_rst_n),
    .eth_rx_ctl       (eth_rx_ctl),
    .eth_rxd          (eth_rxd),
    .eth_txc          (eth_txc),
    .eth_tx_ctl       (eth_tx_ctl),
    .eth_txd          (eth_txd),
    .eth_mdc          (eth_mdc),
    .eth_mdio_out     (eth_mdio_out),
    .eth_mdio_drive   (eth_mdio_drive),
    .eth_mdio_in      (mdio_line),
    .eth_reset_n      (eth_reset_n),
    .mac_address      (mac_address),
    .reg_sel          (reg_sel),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .trigger_rx_valid (trigger_rx_valid),
    .trigger_rx_ready (trigger_rx_ready),
    .trigger_rx_data  (trigger_rx_data),
    .trigger_rx_last  (trigger_rx_last),
    .trigger_rx_bytes (trigger_rx_bytes),
    .bulk_rx_valid    (bulk_rx_valid),
    .bulk_rx_ready    (bulk_rx_ready),
    .bulk_rx_data     (bulk_rx_data),
    .bulk_rx_last     (bulk_rx_last),
    .bulk_rx_bytes    (bulk_rx_bytes),
    .tx_valid         (tx_valid),
    .tx_ready         (tx_ready),
    .tx_data          (tx_data),
    .tx_last          (tx_last),
    .tx_bytes         (tx_bytes)
  );

  // ==========================================================================
  // Frames
  // ==========================================================================
  byte unsigned frame[$];

  function automatic void put_address(input logic [47:0] address);
    for (int i = 5; i >= 0; i--) frame.push_back(address[8*i +: 8]);
  endfunction

  // Host frame of EtherType 88B5h, length without FCS
  function automatic void build_host_frame(input int length, input logic [47:0] destination,
                                           input byte unsigned kind, input int seed);
    frame.delete();
    put_address(destination);
    put_address(HOST_ADDRESS);
    frame.push_back(8'h88);
    frame.push_back(8'hB5);
    frame.push_back(8'h01);
    frame.push_back(kind);
    for (int i = 16; i < length; i++) frame.push_back(8'((i * 7 + seed * 13 + (i >> 8)) ^ seed));
  endfunction

  function automatic void build_pause_frame(input logic [47:0] source, input logic [15:0] quanta);
    frame.delete();
    put_address(48'h0180_C200_0001);
    put_address(source);
    frame.push_back(8'h88);
    frame.push_back(8'h08);
    frame.push_back(8'h00);
    frame.push_back(8'h01);
    frame.push_back(quanta[15:8]);
    frame.push_back(quanta[7:0]);
    while (frame.size() < 60) frame.push_back(8'h00);
  endfunction

  // ==========================================================================
  // PHY model, receive direction
  // ==========================================================================
  // One entry per byte time: bit 10 marks the first preamble byte of a
  // frame, bit 9 is RX_DV, bit 8 RX_ER and bits 7:0 the byte. The PHY's
  // internal delay puts every nibble 2 ns ahead of the RXC edge that takes it.
  int unsigned rx_wire[$];
  realtime     host_pause_from  = 0.0;
  realtime     host_pause_until = 0.0;
  int          host_frames_held = 0;

  task automatic send_frame(input int gap, input bit bad_fcs = 0, input int error_at = -1,
                            input int preamble = 7);
    logic [31:0] fcs;
    fcs = frame_fcs(frame);
    if (bad_fcs) fcs = fcs ^ 32'h0000_0100;
    for (int i = 0; i < preamble; i++) rx_wire.push_back((i == 0 ? 32'h400 : 0) | 32'h255);
    rx_wire.push_back(32'h2D5);
    foreach (frame[i]) rx_wire.push_back(32'h200 | (i == error_at ? 32'h100 : 0) | 32'(frame[i]));
    for (int i = 0; i < 4; i++) rx_wire.push_back(32'h200 | 32'(fcs[8*i +: 8]));
    for (int i = 0; i < gap; i++) rx_wire.push_back(32'h000);
  endtask

  function automatic bit host_paused();
    return $realtime >= host_pause_from && $realtime < host_pause_until;
  endfunction

  initial begin
    int unsigned entry;
    forever begin
      entry = 0;
      if (rx_wire.size() > 0) begin
        if (rx_wire[0][10] && host_paused()) host_frames_held++;
        else entry = rx_wire.pop_front();
      end
      @(negedge rxc);
      #2.0;
      eth_rx_ctl = entry[9];
      eth_rxd    = entry[3:0];
      @(posedge rxc);
      #2.0;
      eth_rx_ctl = entry[9] ^ entry[8];
      eth_rxd    = entry[7:4];
    end
  end

  task automatic wait_wire_empty();
    while (rx_wire.size() > 0) @(posedge rxc);
    repeat (4) @(posedge rxc);
  endtask

  // ==========================================================================
  // PHY model, transmit direction
  // ==========================================================================
  // Samples 2 ns after each TXC edge, as the PHY's internal delay does.
  byte unsigned expected_phy[$];
  int           expected_phy_length[$];
  int           phy_frames      = 0;
  int           phy_cut_frames  = 0;
  int           phy_pause_sent  = 0;
  int           phy_xon_sent    = 0;
  logic [15:0]  phy_last_quanta = 0;
  realtime      phy_last_pause_time = 0.0;
  realtime      phy_last_frame_start = 0.0;
  realtime      phy_last_frame_end   = 0.0;
  bit           check_gap = 1'b1;
  real          pause_reaction_ns = 1000.0;

  // Numbered frames of the transmit reset runs, checked by number
  localparam int BURST_LENGTH = 38;
  bit           phy_by_number = 1'b0;
  byte unsigned burst_bytes[$];
  int           phy_numbers[$];

  task automatic phy_frame_done(input byte unsigned bytes[$], input int idle_before);
    byte unsigned body[$];
    logic [31:0]  fcs;
    int           length;
    if (bytes.size() < 8 || bytes[7] != 8'hD5) begin
      phy_cut_frames++;
      return;
    end
    for (int i = 0; i < 7; i++)
      if (bytes[i] != 8'h55) fail("transmit preamble byte is not 55h");
    for (int i = 8; i < bytes.size() - 4; i++) body.push_back(bytes[i]);
    fcs = {bytes[bytes.size() - 1], bytes[bytes.size() - 2], bytes[bytes.size() - 3],
           bytes[bytes.size() - 4]};
    if (bytes.size() < 8 + 64 || frame_fcs(body) != fcs) begin
      phy_cut_frames++;
      return;
    end
    if (check_gap && idle_before < 12 && phy_frames + phy_pause_sent > 0)
      fail($sformatf("inter-frame gap of %0d bytes", idle_before));

    if (body[12] == 8'h88 && body[13] == 8'h08) begin
      if (body.size() != 60) fail("pause frame is not 60 bytes");
      for (int i = 0; i < 6; i++)
        if (body[i] != 8'({48'h0180_C200_0001} >> (8 * (5 - i)))) fail("pause destination");
      for (int i = 0; i < 6; i++)
        if (body[6 + i] != 8'(OWN_ADDRESS >> (8 * (5 - i)))) fail("pause source address");
      if (body[14] != 8'h00 || body[15] != 8'h01) fail("pause opcode is not 0001h");
      for (int i = 18; i < body.size(); i++)
        if (body[i] != 8'h00) fail("pause frame padding is not zero");
      phy_last_quanta     = {body[16], body[17]};
      phy_last_pause_time = $realtime;
      if (phy_last_quanta == 0) phy_xon_sent++;
      else                      phy_pause_sent++;
      host_pause_from  = $realtime + pause_reaction_ns;
      host_pause_until = host_pause_from + 512.0 * real'(phy_last_quanta);
      return;
    end

    phy_frames++;
    if (phy_by_number) begin
      int number;
      number = int'({body[16], body[17]});
      if (body.size() != 60 || number >= burst_bytes.size() / BURST_LENGTH) begin
        fail($sformatf("numbered frame %0d of %0d bytes", number, body.size()));
        return;
      end
      for (int i = 0; i < 60; i++) begin
        if (body[i] != (i < BURST_LENGTH ? burst_bytes[number * BURST_LENGTH + i] : 8'h00)) begin
          fail($sformatf("numbered frame %0d byte %0d is %02h", number, i, body[i]));
          break;
        end
      end
      phy_numbers.push_back(number);
      return;
    end
    if (expected_phy_length.size() == 0) begin
      fail("transmitted frame with none expected");
      return;
    end
    length = expected_phy_length.pop_front();
    if (body.size() != length)
      fail($sformatf("transmitted frame of %0d bytes, expected %0d", body.size(), length));
    for (int i = 0; i < length; i++) begin
      if (i < body.size() && body[i] != expected_phy[i]) begin
        fail($sformatf("transmitted byte %0d is %02h, expected %02h", i, body[i], expected_phy[i]));
        break;
      end
    end
    for (int i = 0; i < length; i++) void'(expected_phy.pop_front());
  endtask

  initial begin
    byte unsigned bytes[$];
    logic [3:0]   low;
    logic         enable;
    logic         enable_fall;
    static int    idle = 0;
    static int    idle_before = 0;
    forever begin
      @(posedge eth_txc);
      #2.0;
      low    = eth_txd;
      enable = eth_tx_ctl;
      @(negedge eth_txc);
      #2.0;
      enable_fall = eth_tx_ctl;
      if (enable != enable_fall) fail("TX_ER asserted");
      if (enable) begin
        if (bytes.size() == 0) begin
          idle_before          = idle;
          phy_last_frame_start = $realtime;
        end
        bytes.push_back({eth_txd, low});
        idle = 0;
      end else begin
        if (bytes.size() > 0) begin
          phy_last_frame_end = $realtime;
          phy_frame_done(bytes, idle_before);
          bytes.delete();
        end
        idle++;
      end
    end
  end

  // ==========================================================================
  // Bridge model, receive ports
  // ==========================================================================
  // It serves the trigger port first whenever it is between frames, and
  // samples at the falling edge, where valid and ready hold their values
  // for the next rising edge.
  byte unsigned expected_bulk[$];
  int           expected_bulk_length[$];
  byte unsigned expected_trigger[$];
  int           expected_trigger_length[$];
  byte unsigned got_bulk[$];
  byte unsigned got_trigger[$];
  int           bulk_frames_read    = 0;
  int           trigger_frames_read = 0;
  int           serving             = 0;
  bit           bulk_hold           = 1'b0;
  bit           trigger_hold        = 1'b0;
  int           rx_stall_percent    = 25;
  realtime      last_trigger_done   = 0.0;
  realtime      first_bulk_start    = 0.0;
  int           order_log[$];

  task automatic check_received(input string port, ref byte unsigned got[$],
                                ref byte unsigned expected[$], ref int expected_length[$]);
    int length;
    if (expected_length.size() == 0) begin
      fail($sformatf("%s frame of %0d bytes with none expected", port, got.size()));
      got.delete();
      return;
    end
    length = expected_length.pop_front();
    if (got.size() != length)
      fail($sformatf("%s frame of %0d bytes, expected %0d", port, got.size(), length));
    for (int i = 0; i < length && i < got.size(); i++) begin
      if (got[i] != expected[i]) begin
        fail($sformatf("%s byte %0d is %02h, expected %02h", port, i, got[i], expected[i]));
        break;
      end
    end
    for (int i = 0; i < length; i++) void'(expected.pop_front());
    got.delete();
  endtask

  initial begin
    forever begin
      @(negedge core_clk);
      if (trigger_rx_valid && trigger_rx_ready) begin
        for (int i = 0; i < (trigger_rx_last ? int'(trigger_rx_bytes) + 1 : 4); i++)
          got_trigger.push_back(trigger_rx_data[8*i +: 8]);
        if (trigger_rx_last) begin
          check_received("trigger", got_trigger, expected_trigger, expected_trigger_length);
          trigger_frames_read++;
          order_log.push_back(1);
          serving = 0;
        end
      end
      if (bulk_rx_valid && bulk_rx_ready) begin
        for (int i = 0; i < (bulk_rx_last ? int'(bulk_rx_bytes) + 1 : 4); i++)
          got_bulk.push_back(bulk_rx_data[8*i +: 8]);
        if (bulk_rx_last) begin
          check_received("bulk", got_bulk, expected_bulk, expected_bulk_length);
          bulk_frames_read++;
          order_log.push_back(2);
          serving = 0;
        end
      end
      @(posedge core_clk);
      #1.0;
      if (serving == 0) begin
        if (trigger_rx_valid && !trigger_hold)  serving = 1;
        else if (bulk_rx_valid && !bulk_hold)   serving = 2;
      end
      trigger_rx_ready = serving == 1 && ($urandom_range(99) >= rx_stall_percent);
      bulk_rx_ready    = serving == 2 && ($urandom_range(99) >= rx_stall_percent);
    end
  end

  // Commit watch of the receive reset sweep
  // A frame that the bulk FIFO commits is expected whole from then on, and
  // its receive event counted.
  bit           watch_commit = 1'b0;
  bit           watch_committed = 1'b0;
  byte unsigned watch_frame[$];

  initial begin
    forever begin
      @(posedge rxc);
      if (watch_commit) begin
        if (dut.u_core.fifo_committed[0] && !watch_committed) begin
          watch_committed = 1'b1;
          foreach (watch_frame[i]) expected_bulk.push_back(watch_frame[i]);
          expected_bulk_length.push_back(watch_frame.size());
        end
        if (dut.u_core.outcome_valid && dut.u_core.outcome == eth_pkg::RX_BULK) count_expected[C_BULK]++;
      end
    end
  end

  // ==========================================================================
  // Bridge model, transmit port
  // ==========================================================================
  byte unsigned host_tx[$];
  int           host_tx_length[$];
  int           tx_gap_percent = 20;
  int           tx_accepted_frames = 0;
  int           tx_offset = 0;

  function automatic void queue_tx_frame(input int length, input int seed, input bit expect_sent = 1);
    build_host_frame(length < 16 ? 16 : length, HOST_ADDRESS, 8'h00, seed);
    while (frame.size() > length) void'(frame.pop_back());
    foreach (frame[i]) host_tx.push_back(frame[i]);
    host_tx_length.push_back(expect_sent ? length : -length);
  endfunction

  // The number sits in bytes 16 and 17, and the PHY model expects nothing
  function automatic void queue_numbered_frame();
    int number;
    number = burst_bytes.size() / BURST_LENGTH;
    build_host_frame(BURST_LENGTH, HOST_ADDRESS, 8'h00, number);
    frame[16] = 8'(number >> 8);
    frame[17] = 8'(number);
    foreach (frame[i]) begin
      burst_bytes.push_back(frame[i]);
      host_tx.push_back(frame[i]);
    end
    host_tx_length.push_back(-BURST_LENGTH);
  endfunction

  function automatic void present_tx_word();
    int length;
    int remaining;
    length    = host_tx_length[0] < 0 ? -host_tx_length[0] : host_tx_length[0];
    remaining = length - tx_offset;
    tx_data   = '0;
    for (int i = 0; i < 4 && i < remaining; i++) tx_data[8*i +: 8] = host_tx[tx_offset + i];
    tx_last  = remaining <= 4;
    tx_bytes = 2'(remaining <= 4 ? remaining - 1 : 3);
    tx_valid = 1'b1;
  endfunction

  initial begin
    int length;
    forever begin
      @(negedge core_clk);
      if (tx_valid && tx_ready) begin
        @(posedge core_clk);
        #1.0;
        if (tx_last) begin
          length = host_tx_length.pop_front();
          if (length > 0) begin
            for (int i = 0; i < length; i++) expected_phy.push_back(host_tx[i]);
            for (int i = length; i < 60; i++) expected_phy.push_back(8'h00);
            expected_phy_length.push_back(length < 60 ? 60 : length);
          end
          for (int i = 0; i < (length < 0 ? -length : length); i++) void'(host_tx.pop_front());
          tx_offset = 0;
          tx_accepted_frames++;
          tx_valid  = 1'b0;
        end else begin
          tx_offset += 4;
          tx_valid = 1'b0;
        end
      end else begin
        @(posedge core_clk);
        #1.0;
      end
      if (!tx_valid && host_tx_length.size() > 0 && $urandom_range(99) >= tx_gap_percent)
        present_tx_word();
    end
  end

  // ==========================================================================
  // MDIO PHY model
  // ==========================================================================
  mdio_phy_model #(.PHY_ADDRESS(PHY_ADDRESS)) u_mdio (
    .mdc          (eth_mdc),
    .mdio         (mdio_line),
    .master_drive (eth_mdio_drive),
    .phy_reset_n  (eth_reset_n),
    .drive        (phy_mdio_drive),
    .value        (phy_mdio_out)
  );

  // ==========================================================================
  // Register access
  // ==========================================================================
  task automatic reg_access(input bit write, input logic [7:0] offset, input logic [31:0] data,
                            output logic [31:0] result);
    int cycles = 0;
    @(posedge core_clk);
    #1.0;
    reg_sel   = 1'b1;
    reg_write = write;
    reg_addr  = offset[7:2];
    reg_wdata = data;
    do begin
      @(posedge core_clk);
      #1.0;
      cycles++;
    end while (!reg_ack && cycles < 8);
    if (!reg_ack) fail($sformatf("no acknowledge at %02hh", offset));
    if (cycles > 4) fail($sformatf("acknowledge after %0d cycles", cycles));
    result  = reg_rdata;
    reg_sel = 1'b0;
  endtask

  task automatic reg_write_word(input logic [7:0] offset, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, offset, data, unused);
  endtask

  task automatic reg_read_word(input logic [7:0] offset, output logic [31:0] data);
    reg_access(1'b0, offset, 32'h0, data);
  endtask

  task automatic expect_reg(input logic [7:0] offset, input logic [31:0] mask,
                            input logic [31:0] value, input string name);
    logic [31:0] data;
    reg_read_word(offset, data);
    if ((data & mask) != value)
      fail($sformatf("%s reads %08h, expected %08h under mask %08h", name, data, value, mask));
  endtask

  // ==========================================================================
  // Expected counters
  // ==========================================================================
  int count_expected[16];

  task automatic check_counters(input string phase);
    logic [31:0] value;
    for (int i = 0; i < 12; i++) begin
      reg_read_word(8'(8'h40 + 4 * i), value);
      if (value != 32'(count_expected[i]))
        fail($sformatf("%s: counter %0d reads %0d, expected %0d", phase, i, value, count_expected[i]));
    end
  endtask

  // Host frames sent by the PHY model and where each must arrive
  task automatic host_bulk(input int length, input int gap, input int seed);
    build_host_frame(length, OWN_ADDRESS, 8'h00, seed);
    foreach (frame[i]) expected_bulk.push_back(frame[i]);
    expected_bulk_length.push_back(length);
    count_expected[C_BULK]++;
    send_frame(gap);
  endtask

  task automatic host_trigger(input int length, input int gap, input int seed);
    build_host_frame(length, OWN_ADDRESS, 8'h01, seed);
    foreach (frame[i]) expected_trigger.push_back(frame[i]);
    expected_trigger_length.push_back(length);
    count_expected[C_TRIGGER]++;
    send_frame(gap);
  endtask

  task automatic wait_quiet(input int timeout_us);
    realtime limit;
    limit = $realtime + 1000.0 * timeout_us;
    while ((rx_wire.size() > 0 || expected_bulk_length.size() > 0 || expected_trigger_length.size() > 0
            || host_tx_length.size() > 0 || expected_phy_length.size() > 0) && $realtime < limit)
      @(posedge core_clk);
    if ($realtime >= limit)
      fail($sformatf("not quiet: rx_wire %0d, bulk %0d, trigger %0d, host %0d, phy %0d", rx_wire.size(),
                     expected_bulk_length.size(), expected_trigger_length.size(),
                     host_tx_length.size(), expected_phy_length.size()));
    repeat (200) @(posedge core_clk);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  string test_name;
  bit    run_all;

  function automatic bit selected(input string name);
    return run_all || test_name == name;
  endfunction

  initial begin
    logic [31:0] value;
    byte unsigned check_vector[$];

    $timeformat(-9, 1, "", 12);
    if (!$value$plusargs("test=%s", test_name)) test_name = "all";
    run_all = test_name == "all";

    // CRC of the standard check string
    for (int i = 0; i < 9; i++) check_vector.push_back(8'(8'h31 + i));
    if (frame_fcs(check_vector) != 32'hCBF4_3926) fail("testbench CRC-32 is wrong");

    // ------------------------------------------------------------------------
    // Reset and defaults
    // ------------------------------------------------------------------------
    #100;
    fork
      begin @(posedge core_clk);   #1.0 core_rst_n = 1'b1; end
      begin @(posedge rxc);        #1.0 eth_rx_rst_n = 1'b1; end
      begin @(posedge eth_tx_clk); #1.0 eth_tx_rst_n = 1'b1; end
    join
    if (eth_reset_n) fail("PHY out of reset at once");
    repeat (520) @(posedge core_clk);
    if (!eth_reset_n) fail("PHY still in reset");
    expect_reg(8'h08, 32'hFFFF_FFFF, 32'h0000_0001, "MAC_ADDRESS low");
    expect_reg(8'h0C, 32'hFFFF_FFFF, 32'h0000_0200, "MAC_ADDRESS high");
    expect_reg(8'h10, 32'hFFFF_FFFF, 32'h0000_FFFF, "PAUSE_QUANTA");
    expect_reg(8'h14, 32'hFFFF_FFFF, {16'd768, 16'd1120}, "PAUSE_LEVELS");
    expect_reg(8'h04, 32'h0000_000F, 32'h0000_0003 | 32'h8, "MAC_STATUS");
    expect_reg(8'h00, 32'hFFFF_FFFF, 32'h0000_0002, "MAC_CONTROL");
    expect_reg(8'h80, 32'hFFFF_FFFF, 32'h0, "unused offset");
    check_counters("after reset");

    // ------------------------------------------------------------------------
    // Every frame length both ways, with trigger frames between
    // ------------------------------------------------------------------------
    if (selected("sweep")) begin
      $display("test sweep");
      for (int length = 1; length <= 1514; length++) begin
        queue_tx_frame(length, length);
        count_expected[C_TX]++;
      end
      for (int length = 60; length <= 1514; length++) begin
        host_bulk(length, 12 + $urandom_range(20), length);
        if (length % 16 == 0) host_trigger(60 + (length / 16) % 65, 12 + $urandom_range(8), length + 1);
      end
      wait_quiet(40000);
      check_counters("sweep");
    end

    // ------------------------------------------------------------------------
    // Frames that are dropped
    // ------------------------------------------------------------------------
    if (selected("errors")) begin
      $display("test errors");
      build_host_frame(200, OWN_ADDRESS, 8'h00, 3);
      send_frame(12, 1'b1);
      count_expected[C_FCS]++;
      build_host_frame(200, 48'h0200_0000_0002, 8'h00, 4);
      send_frame(12);
      count_expected[C_OTHER]++;
      build_host_frame(200, 48'hFFFF_FFFF_FFFF, 8'h00, 5);
      send_frame(12);
      count_expected[C_OTHER]++;
      build_host_frame(40, OWN_ADDRESS, 8'h00, 6);
      send_frame(12);
      count_expected[C_RUNT]++;
      build_host_frame(1515, OWN_ADDRESS, 8'h00, 7);
      send_frame(12);
      count_expected[C_LONG]++;
      build_host_frame(2100, OWN_ADDRESS, 8'h00, 8);
      send_frame(12);
      count_expected[C_LONG]++;
      build_host_frame(300, OWN_ADDRESS, 8'h00, 9);
      send_frame(12, 1'b0, 100);
      count_expected[C_CODE]++;
      build_pause_frame(HOST_ADDRESS, 16'd5);
      frame[5] = 8'h02;
      send_frame(12);
      count_expected[C_OTHER]++;
      // A trigger frame of 125 bytes does not fit the trigger FIFO
      build_host_frame(125, OWN_ADDRESS, 8'h01, 16);
      send_frame(12);
      count_expected[C_FULL]++;
      host_trigger(124, 12, 17);
      host_bulk(64, 12, 10);
      host_bulk(1514, 12, 11);
      host_trigger(100, 12, 12);
      queue_tx_frame(1515, 13, 1'b0);
      count_expected[C_TX_LONG]++;
      queue_tx_frame(3000, 14, 1'b0);
      count_expected[C_TX_LONG]++;
      queue_tx_frame(61, 15);
      count_expected[C_TX]++;
      wait_quiet(2000);
      check_counters("errors");
    end

    // ------------------------------------------------------------------------
    // Received pause holds the transmitter for its quanta
    // ------------------------------------------------------------------------
    if (selected("pause_rx")) begin
      realtime pause_arrival;
      realtime held_from;
      int      frames_before;
      $display("test pause_rx");
      tx_gap_percent = 0;
      for (int i = 0; i < 6; i++) begin
        queue_tx_frame(1000, 20 + i);
        count_expected[C_TX]++;
      end
      wait (eth_tx_ctl);
      repeat (100) @(posedge eth_tx_clk);
      build_pause_frame(HOST_ADDRESS, 16'd400);
      send_frame(12);
      count_expected[C_PAUSE]++;
      wait_wire_empty();
      pause_arrival = $realtime;
      frames_before = phy_frames;
      // The frame on the rx_wire finishes, then nothing starts for 400 quanta
      wait (phy_frames == frames_before + 1 || phy_frames > frames_before + 1);
      if (phy_frames > frames_before + 1) fail("more than the frame in flight went out during pause");
      held_from = phy_last_frame_end;
      wait (phy_frames == frames_before + 2);
      if (phy_last_frame_start - pause_arrival < 400 * 512.0 - 600.0)
        fail($sformatf("transmit resumed %0.0f ns after the pause, expected 204800",
                       phy_last_frame_start - pause_arrival));
      if (phy_last_frame_start - pause_arrival > 400 * 512.0 + 1000.0)
        fail($sformatf("transmit resumed late, %0.0f ns after the pause",
                       phy_last_frame_start - pause_arrival));
      // A second pause is cut short by a zero quanta
      frames_before = phy_frames;
      build_pause_frame(HOST_ADDRESS, 16'hFFFF);
      send_frame(12);
      count_expected[C_PAUSE]++;
      wait_wire_empty();
      repeat (2000) @(posedge core_clk);
      if (phy_frames > frames_before + 1) fail("transmit did not stop on the second pause");
      build_pause_frame(HOST_ADDRESS, 16'd0);
      send_frame(12);
      count_expected[C_PAUSE]++;
      pause_arrival = $realtime;
      wait_quiet(1000);
      tx_gap_percent = 20;
      check_counters("pause_rx");
    end

    // ------------------------------------------------------------------------
    // Bulk FIFO fills until pause is sent, and nothing is lost
    // ------------------------------------------------------------------------
    if (selected("pause_tx")) begin
      static int level_peak = 0;
      logic [31:0] control;
      int frames_before;
      int xoff_before;
      int xon_before;
      $display("test pause_tx");
      reg_read_word(8'h00, control);
      reg_write_word(8'h00, control | 32'h1);
      repeat (100) @(posedge core_clk);
      xoff_before = phy_pause_sent;
      xon_before  = phy_xon_sent;
      bulk_hold = 1'b1;
      tx_gap_percent = 0;
      for (int i = 0; i < 8; i++) begin
        queue_tx_frame(1514, 40 + i);
        count_expected[C_TX]++;
      end
      frames_before = phy_frames;
      wait (phy_frames > frames_before);
      for (int i = 0; i < 12; i++) host_bulk(1514, 12, 60 + i);
      while (phy_pause_sent == 0 && rx_wire.size() > 0) begin
        @(posedge rxc);
        if (int'(dut.u_core.bulk_level) > level_peak) level_peak = int'(dut.u_core.bulk_level);
      end
      if (phy_pause_sent == 0) fail("no pause frame sent while the bulk FIFO filled");
      if (phy_last_quanta != 16'hFFFF) fail("pause frame carries the wrong quanta");
      repeat (30000) begin
        @(posedge rxc);
        if (int'(dut.u_core.bulk_level) > level_peak) level_peak = int'(dut.u_core.bulk_level);
      end
      $display("bulk FIFO peak %0d words of 4096, host held for %0d byte times", level_peak, host_frames_held);
      if (host_frames_held == 0) fail("the host model never held a frame for pause");
      if (level_peak >= 4096) fail("bulk FIFO reached full");
      bulk_hold = 1'b0;
      wait_quiet(3000);
      if (phy_xon_sent != xon_before + 1) fail("not one zero-quanta pause after the bulk FIFO drained");
      if (phy_pause_sent != xoff_before + 1)
        fail($sformatf("%0d pause frames sent for one filling", phy_pause_sent - xoff_before));
      count_expected[C_TX_PAUSE] = phy_pause_sent + phy_xon_sent;
      tx_gap_percent = 20;
      reg_write_word(8'h00, control);
      check_counters("pause_tx");
    end

    // ------------------------------------------------------------------------
    // Trigger frames are presented while bulk frames wait
    // ------------------------------------------------------------------------
    if (selected("trigger")) begin
      logic [31:0] control;
      $display("test trigger");
      bulk_hold    = 1'b1;
      trigger_hold = 1'b1;
      for (int i = 0; i < 3; i++) host_bulk(1000, 12, 80 + i);
      host_trigger(60, 12, 90);
      wait_wire_empty();
      repeat (100) @(posedge core_clk);
      if (!trigger_rx_valid || !bulk_rx_valid) fail("trigger and bulk frames not both waiting");
      order_log.delete();
      bulk_hold    = 1'b0;
      trigger_hold = 1'b0;
      wait_quiet(200);
      if (order_log.size() != 4 || order_log[0] != 1) fail("trigger frame not served first");

      // A full bulk FIFO drops bulk frames but takes triggers. The last bulk
      // frame leaves two words free, fewer than the trigger frame writes
      // there before its KIND is known.
      reg_read_word(8'h00, control);
      if (control[0]) fail("pause frames sent by default");
      bulk_hold    = 1'b1;
      trigger_hold = 1'b1;
      for (int i = 0; i < 10; i++) host_bulk(1514, 12, 100 + i);
      host_bulk(1212, 12, 110);
      wait_wire_empty();
      for (int i = 0; i < 4; i++) begin
        build_host_frame(1514, OWN_ADDRESS, 8'h00, 111 + i);
        send_frame(12);
        count_expected[C_FULL]++;
      end
      repeat (20) @(posedge core_clk);
      if (int'(dut.u_core.bulk_level) < 4093)
        fail($sformatf("bulk FIFO holds %0d words, not filled", int'(dut.u_core.bulk_level)));
      host_trigger(120, 12, 120);
      wait_wire_empty();
      repeat (100) @(posedge core_clk);
      if (!trigger_rx_valid) fail("trigger frame not presented beside a full bulk FIFO");
      order_log.delete();
      bulk_hold    = 1'b0;
      trigger_hold = 1'b0;
      wait_quiet(1000);
      if (order_log.size() == 0 || order_log[0] != 1) fail("trigger frame not served first");
      reg_write_word(8'h00, control);
      check_counters("trigger");
    end

    // ------------------------------------------------------------------------
    // Reset of eth_rx alone in mid-frame
    // ------------------------------------------------------------------------
    if (selected("rx_reset")) begin
      logic [31:0] status;
      int          reads_before;
      $display("test rx_reset");
      // A frame is being read slowly by the bridge when the reset comes
      rx_stall_percent = 90;
      host_bulk(1000, 12, 130);
      wait_wire_empty();
      for (int i = 0; i < 20000 && !(bulk_rx_valid && bulk_rx_ready); i++) @(posedge core_clk);
      if (!(bulk_rx_valid && bulk_rx_ready)) fail("no bulk frame presented before the reset");
      reads_before = bulk_frames_read;
      build_host_frame(1200, OWN_ADDRESS, 8'h00, 131);
      send_frame(12);
      wait (rx_wire.size() < 600);
      eth_rx_rst_n = 1'b0;
      rx_wire.delete();
      repeat (40) @(posedge rxc);
      if (reads_before != bulk_frames_read) fail("bulk frame finished too early");
      @(posedge rxc);
      #1.0 eth_rx_rst_n = 1'b1;
      host_bulk(300, 12, 132);
      @(posedge core_clk);
      reg_read_word(8'h04, status);
      rx_stall_percent = 25;
      wait_quiet(1000);
      expect_reg(8'h04, 32'h1, 32'h1, "MAC_STATUS receive running");
      host_trigger(64, 12, 133);
      host_bulk(64, 12, 134);
      wait_quiet(1000);
      check_counters("rx_reset");
    end

    // ------------------------------------------------------------------------
    // Reset of eth_rx alone at each phase around a commit
    // ------------------------------------------------------------------------
    // The reset falls in half-cycle steps from 10 byte times before the end
    // of a bulk frame to 10 after it. The frame arrives whole or not at all,
    // and the frame sent after the reset always arrives.
    if (selected("rx_phase")) begin
      static int committed = 0;
      $display("test rx_phase");
      for (int step = 0; step < 40; step++) begin
        build_host_frame(100, OWN_ADDRESS, 8'h00, 150 + step);
        watch_frame     = frame;
        watch_committed = 1'b0;
        watch_commit    = 1'b1;
        send_frame(12);
        wait (rx_wire.size() <= 22);
        #(4.0 * step);
        eth_rx_rst_n = 1'b0;
        repeat (40) @(posedge rxc);
        #1.0 eth_rx_rst_n = 1'b1;
        repeat (4) @(posedge rxc);
        watch_commit = 1'b0;
        if (watch_committed) committed++;
        host_bulk(64, 12, 200 + step);
        wait_wire_empty();
      end
      $display("%0d of 40 frames committed before the reset", committed);
      if (committed == 0 || committed == 40) fail("the reset phases do not straddle the commit");
      wait_quiet(1000);
      check_counters("rx_phase");
    end

    // ------------------------------------------------------------------------
    // Reset of eth_tx alone in mid-frame
    // ------------------------------------------------------------------------
    if (selected("tx_reset")) begin
      int cut_before;
      int frames_before;
      int accepted_before;
      int length;
      $display("test tx_reset");
      tx_gap_percent = 0;
      check_gap      = 1'b0;
      cut_before     = phy_cut_frames;
      frames_before  = phy_frames;
      queue_tx_frame(1514, 140);
      wait (eth_tx_ctl);
      repeat (500) @(posedge eth_tx_clk);
      eth_tx_rst_n = 1'b0;

      // The frame on the wire is cut and never sent again
      length = expected_phy_length.pop_front();
      for (int i = 0; i < length; i++) void'(expected_phy.pop_front());
      repeat (4) @(posedge core_clk);
      queue_tx_frame(700, 141);
      count_expected[C_TX]++;
      accepted_before = tx_accepted_frames;
      repeat (36) begin
        @(posedge eth_tx_clk);
        #2.0;
        if (eth_tx_ctl) fail("TX_CTL high in reset");
        if (tx_ready) fail("tx_ready high while eth_tx is in reset");
      end
      if (tx_accepted_frames != accepted_before || tx_ready)
        fail("transmit port open while eth_tx was in reset");
      @(posedge eth_tx_clk);
      #1.0 eth_tx_rst_n = 1'b1;
      queue_tx_frame(61, 142);
      count_expected[C_TX]++;
      wait_quiet(1000);
      if (phy_cut_frames != cut_before + 1) fail("the cut frame was not seen once");
      if (phy_frames != frames_before + 2) fail("frames after the transmit reset missing");
      check_gap      = 1'b1;
      tx_gap_percent = 20;
      check_counters("tx_reset");
    end

    // ------------------------------------------------------------------------
    // Reset of eth_tx alone in a run of short frames
    // ------------------------------------------------------------------------
    // Each run queues 40 numbered frames of 38 bytes back to back, as
    // REG_DATA answers come, and resets eth_tx for 320 ns, 3 to 10 us after
    // the first one starts. Only the cut frame, a frame waiting whole in the
    // crossing FIFO and the frame partly entered may be lost.
    if (selected("tx_burst")) begin
      static int worst = 0;
      $display("test tx_burst");
      tx_gap_percent = 0;
      check_gap      = 1'b0;
      phy_by_number  = 1'b1;
      for (int run = 0; run < 24; run++) begin
        int      first;
        int      cut_before;
        int      lost;
        int      places;
        int      next;
        realtime delay;
        realtime limit;
        first      = burst_bytes.size() / BURST_LENGTH;
        cut_before = phy_cut_frames;
        delay      = 3000.0 + 293.0 * run;
        phy_numbers.delete();
        for (int i = 0; i < 40; i++) queue_numbered_frame();
        wait (eth_tx_ctl);
        #(delay);
        eth_tx_rst_n = 1'b0;
        repeat (40) @(posedge eth_tx_clk);
        #1.0 eth_tx_rst_n = 1'b1;

        limit = $realtime + 60_000.0;
        while ((host_tx_length.size() > 0 || phy_numbers.size() == 0 || phy_numbers[$] != first + 39)
               && $realtime < limit)
          @(posedge eth_tx_clk);
        repeat (200) @(posedge eth_tx_clk);

        // Frames lost from the numbered run
        lost   = 0;
        places = 0;
        next   = first;
        foreach (phy_numbers[i]) begin
          if (phy_numbers[i] < next) begin
            fail($sformatf("frame %0d sent again or out of order", phy_numbers[i]));
          end else begin
            if (phy_numbers[i] > next) places++;
            lost += phy_numbers[i] - next;
            next  = phy_numbers[i] + 1;
          end
        end
        if (next < first + 40) places++;
        lost += first + 40 - next;
        if (lost > worst) worst = lost;
        $display("reset %0.0f ns into the run: %0d frames lost, %0d cut", delay, lost,
                 phy_cut_frames - cut_before);
        if (lost > 3) fail($sformatf("%0d frames lost at one eth_tx reset", lost));
        if (places > 1) fail($sformatf("frames lost in %0d places", places));
        if (phy_cut_frames - cut_before > 1) fail($sformatf("%0d frames cut", phy_cut_frames - cut_before));
        count_expected[C_TX] += phy_numbers.size();
      end
      $display("at most %0d frames lost at a reset", worst);
      phy_by_number  = 1'b0;
      check_gap      = 1'b1;
      tx_gap_percent = 20;
      check_counters("tx_burst");
    end

    // ------------------------------------------------------------------------
    // MDIO
    // ------------------------------------------------------------------------
    if (selected("mdio")) begin
      logic [31:0] status;
      int          phy_register;
      $display("test mdio");
      // write register 4 of the PHY, then read it and the ID registers
      reg_write_word(8'h18, {5'h0, 1'b0, 5'(PHY_ADDRESS), 5'd4, 16'hA5C3});
      reg_read_word(8'h1C, status);
      if (!status[31]) fail("MDIO not busy after a command");
      do begin reg_read_word(8'h1C, status); end while (status[31]);
      if (u_mdio.registers[4] != 16'hA5C3) fail("MDIO write did not reach the PHY");
      for (int k = 0; k < 4; k++) begin
        phy_register = k == 0 ? 2 : k == 1 ? 3 : k == 2 ? 4 : 17;
        reg_write_word(8'h18, {5'h0, 1'b1, 5'(PHY_ADDRESS), 5'(phy_register), 16'h0});
        do begin reg_read_word(8'h1C, status); end while (status[31]);
        if (status[15:0] != u_mdio.registers[phy_register])
          fail($sformatf("MDIO read of register %0d gave %04h, expected %04h", phy_register, status[15:0],
                         u_mdio.registers[phy_register]));
      end
      // No PHY answers at address 9, so the pull-up reads all ones
      reg_write_word(8'h18, {5'h0, 1'b1, 5'd9, 5'd2, 16'h0});
      do begin reg_read_word(8'h1C, status); end while (status[31]);
      if (status[15:0] != 16'hFFFF) fail("MDIO read without a PHY is not FFFFh");
      if (u_mdio.frames != 6) fail($sformatf("%0d MDIO frames seen, expected 6", u_mdio.frames));

      // Settings written back to back while their handshake runs
      for (int i = 0; i < 16; i++) begin
        reg_write_word(8'h10, 32'(16'h1111 * i));
        expect_reg(8'h10, 32'hFFFF, 32'(16'h1111 * i), "PAUSE_QUANTA");
      end
      reg_write_word(8'h10, 32'h0000_FFFF);
    end

    // ------------------------------------------------------------------------
    // Counter clear
    // ------------------------------------------------------------------------
    begin
      logic [31:0] control;
      check_counters("end");
      reg_read_word(8'h00, control);
      reg_write_word(8'h00, control | 32'h4);
      for (int i = 0; i < 16; i++) count_expected[i] = 0;
      check_counters("after clear");
    end

    errors += u_mdio.errors;
    if (errors == 0) $display("PASS tb_eth_mac %s", test_name);
    else             $display("FAIL tb_eth_mac %s: %0d errors", test_name, errors);
    $finish;
  end

  // Watchdog
  initial begin
    #200_000_000;
    $display("FAIL tb_eth_mac: time-out");
    $fatal(1);
  end

endmodule
