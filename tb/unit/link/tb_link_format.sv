// ============================================================================
// tb_link_format.sv : DLLP and TLP symbols against the reference model
// ============================================================================

module tb_link_format;

  `include "expect.svh"

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  initial forever #7 clk = ~clk;

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic                  lk_tx_valid;
  logic [26:0]           lk_tx_column;
  logic                  lk_tx_ready = 1'b0;
  logic                  lk_tx_pending;
  logic                  lk_link_up = 1'b0;
  logic                  lk_retrain_request;
  logic [1:0]            tl_room;
  logic [1:0]            tl_grant = '0;
  logic [1:0]            tl_valid = '0;
  logic [1:0]            tl_ready;
  logic [1:0]            tl_start = '0;
  logic [1:0]            tl_end = '0;
  logic [1:0][31:0]      tl_data = '0;
  logic                  link_up;
  logic                  fc_valid;
  logic                  fc_init;
  logic                  fc_vc;
  logic [1:0]            fc_kind;
  logic [7:0]            fc_header;
  logic [11:0]           fc_data;
  logic [1:0][11:0]      rx_ack_seq = {2{12'hFFF}};
  logic [1:0]            rx_ack_now = '0;
  logic [1:0]            rx_nak_request = '0;
  logic                  rx_tlp_good = 1'b0;
  logic                  rx_tlp_space = 1'b0;
  logic [12:0]           rx_tlp_bytes = '0;
  logic                  rx_fc_valid = 1'b0;
  logic                  rx_fc_init = 1'b0;
  logic                  rx_fc_second = 1'b0;
  logic                  rx_fc_vc = 1'b0;
  logic [1:0]            rx_fc_kind = '0;
  logic [7:0]            rx_fc_header = '0;
  logic [11:0]           rx_fc_data = '0;
  logic [1:0][2:0][7:0]  rx_init_header;
  logic [1:0][2:0][11:0] rx_init_data;
  logic [1:0][2:0]       rx_finite;
  logic [1:0][2:0][7:0]  rx_limit_header;
  logic [1:0][2:0][11:0] rx_limit_data;
  logic [1:0][2:0]       rx_limit_moved = '0;
  logic [2:0]            tx_limit_type;
  logic [7:0]            rx_chosen_header;
  logic [11:0]           rx_chosen_data;
  logic                  rx_chosen_free = 1'b1;

  assign rx_chosen_header = rx_limit_header[tx_limit_type / 3][tx_limit_type % 3];
  assign rx_chosen_data   = rx_limit_data[tx_limit_type / 3][tx_limit_type % 3];
  logic                  tx_fc_active;
  logic                  ev_tlp_sent;
  logic                  ev_tlp_nullified;
  logic [1:0]            ev_replay;
  logic                  ev_nak_received;
  logic                  ev_nak_sent;
  logic                  ev_ecc_corrected;
  logic                  ev_ecc_poisoned;

  // Same advertised credits as the generator
  initial begin
    rx_init_header = '0;
    rx_init_data   = '0;
    rx_init_header[0][0] = 8'd32; rx_init_data[0][0] = 12'd512;
    rx_init_header[0][1] = 8'd32; rx_init_data[0][1] = 12'd0;
    rx_init_header[0][2] = 8'd32; rx_init_data[0][2] = 12'd512;
    rx_init_header[1][0] = 8'd1;  rx_init_data[1][0] = 12'd1;
    rx_init_header[1][1] = 8'd1;  rx_init_data[1][1] = 12'd0;
    rx_init_header[1][2] = 8'd1;  rx_init_data[1][2] = 12'd1;
    rx_limit_header = rx_init_header;
    rx_limit_data   = rx_init_data;
    for (int v = 0; v < 2; v++)
      for (int k = 0; k < 3; k++) rx_finite[v][k] = rx_init_header[v][k] != '0 || rx_init_data[v][k] != '0;
  end

  ll_tx #(
    .REPLAY_VC0_US (1000),
    .REPLAY_VC1_US (1000),
    .REFRESH_TICK_US (60)
  ) dut (
    .core_clk       (clk),
    .core_rst_n     (rst_n),
    .lk_link_reset  (1'b0),
    .lk_recovery    (1'b0),
    .rx_acknak_valid(1'b0),
    .rx_acknak_nak  (1'b0),
    .rx_acknak_space(1'b0),
    .rx_acknak_seq  (12'd0),
    .lk_tx_set_due  (1'b0),
    .*
  );

  // ==========================================================================
  // Lane: takes two columns in three, parses packets
  // ==========================================================================
  // The testbench samples and drives at the falling edge, so what it sees
  // is what the design sees at the next rising edge.
  logic [8:0] captured [$];
  int         packet_starts [$];
  int         errors = 0;
  bit         in_packet = 1'b0;
  int         phase = 0;

  always @(negedge clk) begin
    phase       = (phase + 1) % 3;
    lk_tx_ready = phase != 0;
    #1;
    if (lk_tx_ready && !lk_tx_valid && in_packet) begin
      $display("tb_link_format: ERROR gap inside a packet");
      errors++;
    end
    if (lk_tx_ready && lk_tx_valid) begin
      bit closing;

      closing = 1'b0;
      for (int lane = 0; lane < 3; lane++) begin
        logic [8:0] symbol;

        symbol = lk_tx_column[9*lane +: 9];
        if (closing) begin
          captured.push_back(symbol);
          if (symbol != 9'h1F7) begin
            $display("tb_link_format: ERROR %03h after END", symbol);
            errors++;
          end
        end else if (!in_packet) begin
          if ((symbol == 9'h1FB || symbol == 9'h15C) && lane == 0) begin
            in_packet = 1'b1;
            packet_starts.push_back(captured.size());
            captured.push_back(symbol);
          end else if (symbol != 9'h1F7 || lane == 0) begin
            $display("tb_link_format: ERROR symbol %03h on lane %0d outside a packet", symbol, lane);
            errors++;
          end
        end else begin
          captured.push_back(symbol);
          if (symbol == 9'h1FD || symbol == 9'h1FE) begin
            in_packet = 1'b0;
            closing   = 1'b1;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  int next_packet = 0;

  task automatic expect_packet(input int index);
    int waited;
    int start;
    int length;
    int mismatches;

    waited = 0;
    while (!(packet_starts.size() > next_packet
             && (packet_starts.size() > next_packet + 1 || !in_packet))) begin
      @(negedge clk);
      waited++;
      if (waited > 2000) begin
        $display("tb_link_format: ERROR no packet for %s", EXPECT_NAME[index]);
        errors++;
        return;
      end
    end
    start  = packet_starts[next_packet];
    length = EXPECT_START[index + 1] - EXPECT_START[index];
    mismatches = 0;
    for (int i = 0; i < length; i++) begin
      if (start + i >= captured.size() || captured[start + i] !== EXPECT_SYMBOL[EXPECT_START[index] + i])
        mismatches++;
    end
    if (next_packet + 1 < packet_starts.size() && packet_starts[next_packet + 1] - start != length)
      mismatches++;
    if (mismatches != 0) begin
      string got;
      string want;

      got  = "";
      want = "";
      for (int i = 0; i < length && start + i < captured.size(); i++) got = {got, $sformatf(" %03h", captured[start + i])};
      for (int i = 0; i < length; i++) want = {want, $sformatf(" %03h", EXPECT_SYMBOL[EXPECT_START[index] + i])};
      $display("tb_link_format: ERROR %s\n  got %s\n  want%s", EXPECT_NAME[index], got, want);
      errors++;
    end else begin
      $display("tb_link_format: %-26s %0d symbols match", EXPECT_NAME[index], length);
    end
    next_packet++;
  endtask

  task automatic pulse_fc(input bit init, input bit second, input int vc, input int kind,
                          input logic [7:0] header, input logic [11:0] data);
    @(negedge clk);
    rx_fc_valid  <= 1'b1;
    rx_fc_init   <= init;
    rx_fc_second <= second;
    rx_fc_vc     <= 1'(vc);
    rx_fc_kind   <= 2'(kind);
    rx_fc_header <= header;
    rx_fc_data   <= data;
    @(negedge clk);
    rx_fc_valid  <= 1'b0;
  endtask

  // Grant one TLP and stream its words
  task automatic send_tlp(input int channel, input int index);
    int first;
    int last;

    while (!tl_room[channel]) @(negedge clk);
    tl_grant[channel] = 1'b1;
    @(negedge clk);
    tl_grant[channel] = 1'b0;
    first = INPUT_START[index];
    last  = INPUT_START[index + 1] - 1;
    for (int w = first; w <= last; w++) begin
      bit taken;

      tl_valid[channel] = 1'b1;
      tl_start[channel] = w == first;
      tl_end[channel]   = w == last;
      tl_data[channel]  = INPUT_WORD[w];
      do begin
        #1;
        taken = tl_ready[channel];
        @(negedge clk);
      end while (!taken);
    end
    tl_valid[channel] = 1'b0;
    tl_start[channel] = 1'b0;
    tl_end[channel]   = 1'b0;
  endtask

  // Initialization values forwarded to the assembler
  int forwarded = 0;

  always @(negedge clk) begin
    if (fc_valid && fc_init) begin
      if (fc_header != rx_init_header[fc_vc][fc_kind] || fc_data != rx_init_data[fc_vc][fc_kind]) begin
        $display("tb_link_format: ERROR InitFC of VC%0d kind %0d forwarded as %0d/%0d", fc_vc, fc_kind,
                 fc_header, fc_data);
        errors++;
      end
      forwarded++;
    end
  end

  initial begin
    repeat (5) @(negedge clk);
    rst_n <= 1'b1;
    repeat (5) @(negedge clk);
    lk_link_up <= 1'b1;

    // InitFC1 round
    for (int i = 0; i < 6; i++) expect_packet(i);

    // Far end's InitFC1, so InitFC2 follows
    for (int vc = 0; vc < 2; vc++) begin
      for (int kind = 0; kind < 3; kind++) pulse_fc(1'b1, 1'b0, vc, kind, rx_init_header[vc][kind],
                                                     rx_init_data[vc][kind]);
    end
    for (int i = 6; i < 12; i++) expect_packet(i);
    if (forwarded != 6) begin
      $display("tb_link_format: ERROR %0d InitFC values forwarded, 6 expected", forwarded);
      errors++;
    end
    if (!tx_fc_active || link_up) begin
      $display("tb_link_format: ERROR not in the second InitFC stage");
      errors++;
    end
    pulse_fc(1'b1, 1'b1, 0, 0, rx_init_header[0][0], rx_init_data[0][0]);
    repeat (3) @(negedge clk);
    if (!link_up) begin
      $display("tb_link_format: ERROR link_up did not rise after an InitFC2");
      errors++;
    end

    // First UpdateFC of every type as soon as the initialization ends
    for (int i = 12; i < 18; i++) expect_packet(i);

    // Ack and Nak of VC1 go at once
    @(negedge clk);
    rx_ack_seq[1] <= 12'h123;
    expect_packet(18);
    @(negedge clk);
    rx_nak_request[1] <= 1'b1;
    @(negedge clk);
    rx_nak_request[1] <= 1'b0;
    expect_packet(19);

    // VC0 UpdateFC after 1 KB received
    @(negedge clk);
    rx_limit_header[0][0] <= 8'h20;
    rx_limit_data[0][0]   <= 12'h100;
    rx_limit_moved[0][0]  <= 1'b1;
    @(negedge clk);
    rx_limit_moved[0][0]  <= 1'b0;
    @(negedge clk);
    rx_tlp_good  <= 1'b1;
    rx_tlp_space <= 1'b0;
    rx_tlp_bytes <= 13'd1024;
    @(negedge clk);
    rx_tlp_good  <= 1'b0;
    expect_packet(20);

    // VC1 UpdateFC at once
    @(negedge clk);
    rx_limit_header[1][2] <= 8'h2;
    rx_limit_data[1][2]   <= 12'h2;
    rx_limit_moved[1][2]  <= 1'b1;
    @(negedge clk);
    rx_limit_moved[1][2]  <= 1'b0;
    expect_packet(21);

    // VC0 Nak
    @(negedge clk);
    rx_ack_seq[0]     <= 12'h4;
    rx_nak_request[0] <= 1'b1;
    @(negedge clk);
    rx_nak_request[0] <= 1'b0;
    expect_packet(22);

    // TLPs, the last VC0 one being the worked example with sequence 5
    for (int t = 0; t < 6; t++) begin
      send_tlp(0, t);
      expect_packet(23 + t);
    end
    send_tlp(1, 6);
    expect_packet(29);

    repeat (50) @(negedge clk);
    if (next_packet != EXPECT_PACKETS || packet_starts.size() != EXPECT_PACKETS) begin
      $display("tb_link_format: ERROR %0d packets sent, %0d expected", packet_starts.size(), EXPECT_PACKETS);
      errors++;
    end
    if (errors == 0) $display("tb_link_format: PASS %0d packets", EXPECT_PACKETS);
    else $display("tb_link_format: FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #200us;
    $display("tb_link_format: FAIL time-out");
    $finish;
  end

endmodule
