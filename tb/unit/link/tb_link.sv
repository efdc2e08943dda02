// ============================================================================
// tb_link.sv : two link layers back to back over a lossy channel
// ============================================================================

module tb_link;

  localparam int US = 72;

  // Symbols
  localparam logic [8:0] STP = 9'h1FB;
  localparam logic [8:0] SDP = 9'h15C;
  localparam logic [8:0] END = 9'h1FD;
  localparam logic [8:0] EDB = 9'h1FE;
  localparam logic [8:0] PAD = 9'h1F7;

  typedef logic [8:0]  symbol_queue_t [$];
  typedef logic [31:0] word_queue_t [$];
  typedef int          int_queue_t [$];

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  initial forever #7 clk = ~clk;

  string test;
  int    seed;
  int    tlp_count;
  int    drop_permille;
  int    corrupt_permille;
  int    slip_permille;
  int    cycle = 0;
  int    errors = 0;

  task automatic fail(input string message);
    if (errors < 20) $display("tb_link: ERROR cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // ==========================================================================
  // Two link layers
  // ==========================================================================
  logic                  lk_tx_valid [2];
  logic [26:0]           lk_tx_column [2];
  logic                  lk_tx_ready [2];
  logic                  lk_tx_pending [2];
  logic                  lk_tx_set_due [2];
  logic                  lk_link_up;
  logic                  lk_link_reset;
  logic                  lk_recovery;
  logic                  lk_retrain_request [2];
  logic [1:0]            tl_room [2];
  logic [1:0]            tl_grant [2];
  logic [1:0]            tl_valid [2];
  logic [1:0]            tl_ready [2];
  logic [1:0]            tl_start [2];
  logic [1:0]            tl_end [2];
  logic [1:0][31:0]      tl_data [2];
  logic                  link_up [2];
  logic                  fc_valid [2];
  logic                  fc_init [2];
  logic                  fc_vc [2];
  logic [1:0]            fc_kind [2];
  logic [7:0]            fc_header [2];
  logic [11:0]           fc_data [2];
  logic [1:0][11:0]      rx_ack_seq [2];
  logic [1:0]            rx_ack_now [2];
  logic [1:0]            rx_nak_request [2];
  logic                  rx_tlp_good [2];
  logic                  rx_tlp_space [2];
  logic [12:0]           rx_tlp_bytes [2];
  logic                  rx_fc_valid [2];
  logic                  rx_fc_init [2];
  logic                  rx_fc_second [2];
  logic                  rx_fc_vc [2];
  logic [1:0]            rx_fc_kind [2];
  logic [7:0]            rx_fc_header [2];
  logic [11:0]           rx_fc_data [2];
  logic                  rx_acknak_valid [2];
  logic                  rx_acknak_nak [2];
  logic                  rx_acknak_space [2];
  logic [11:0]           rx_acknak_seq [2];
  logic [1:0][2:0][7:0]  rx_init_header;
  logic [1:0][2:0][11:0] rx_init_data;
  logic [1:0][2:0][7:0]  rx_limit_header [2];
  logic [1:0][2:0][11:0] rx_limit_data [2];
  logic [1:0][2:0]       rx_limit_moved [2];
  logic [1:0][2:0]       rx_finite;
  logic                  tx_fc_active [2];
  logic                  ev_tlp_sent [2];
  logic                  ev_tlp_nullified [2];
  logic [1:0]            ev_replay [2];
  logic                  ev_nak_received [2];
  logic                  ev_nak_sent [2];
  logic                  ev_ecc_corrected [2];
  logic                  ev_ecc_poisoned [2];

  // ==========================================================================
  // Receive halves: the behavioural model, or ll_rx when it is built in
  // ==========================================================================
`ifdef LINK_REAL_RX
  localparam bit REAL_RX = 1'b1;
`else
  localparam bit REAL_RX = 1'b0;
`endif

  logic [1:0][11:0]      dut_rx_ack_seq [2];
  logic [1:0]            dut_rx_ack_now [2];
  logic [1:0]            dut_rx_nak_request [2];
  logic                  dut_rx_tlp_good [2];
  logic                  dut_rx_tlp_space [2];
  logic [12:0]           dut_rx_tlp_bytes [2];
  logic                  dut_rx_fc_valid [2];
  logic                  dut_rx_fc_init [2];
  logic                  dut_rx_fc_second [2];
  logic                  dut_rx_fc_vc [2];
  logic [1:0]            dut_rx_fc_kind [2];
  logic [7:0]            dut_rx_fc_header [2];
  logic [11:0]           dut_rx_fc_data [2];
  logic                  dut_rx_acknak_valid [2];
  logic                  dut_rx_acknak_nak [2];
  logic                  dut_rx_acknak_space [2];
  logic [11:0]           dut_rx_acknak_seq [2];
  logic [2:0]            tx_limit_type [2];
  logic [7:0]            dut_rx_chosen_header [2];
  logic [11:0]           dut_rx_chosen_data [2];
  logic                  dut_rx_chosen_free [2];
  logic [1:0][2:0]       dut_rx_limit_moved [2];
  logic [1:0][2:0]       dut_rx_finite [2];
  logic [1:0][11:0]      real_rx_ack_seq [2];
  logic [1:0]            real_rx_ack_now [2];
  logic [1:0]            real_rx_nak_request [2];
  logic                  real_rx_tlp_good [2];
  logic                  real_rx_tlp_space [2];
  logic [12:0]           real_rx_tlp_bytes [2];
  logic                  real_rx_fc_valid [2];
  logic                  real_rx_fc_init [2];
  logic                  real_rx_fc_second [2];
  logic                  real_rx_fc_vc [2];
  logic [1:0]            real_rx_fc_kind [2];
  logic [7:0]            real_rx_fc_header [2];
  logic [11:0]           real_rx_fc_data [2];
  logic                  real_rx_acknak_valid [2];
  logic                  real_rx_acknak_nak [2];
  logic                  real_rx_acknak_space [2];
  logic [11:0]           real_rx_acknak_seq [2];
  logic [7:0]            real_rx_chosen_header [2];
  logic [11:0]           real_rx_chosen_data [2];
  logic                  real_rx_chosen_free [2];
  logic [1:0][2:0]       real_rx_limit_moved [2];
  logic [1:0][2:0]       real_rx_finite [2];
  logic                  tx_fc_active_seen [2];
  logic                  rx_in_valid [2];
  logic [26:0]           rx_in_column [2];
  logic [2:0]            rx_in_error [2];
  logic [1:0]            xb_valid [2];
  logic [1:0]            xb_sop [2];
  logic [1:0]            xb_eop [2];
  logic [1:0][1:0]       xb_kind [2];
  logic [1:0][145:0]     xb_desc [2];
  logic [1:0][31:0]      xb_data [2];
  logic                  vc1_release [2];
  logic [15:0]           count_value [2];
  int                    xb_transfers [2][2];
  int                    vc1_release_due [2];

  for (genvar e = 0; e < 2; e++) begin : g_end
    ll_tx #(
      .CYCLES_PER_US (US)
    ) u_tx (
      .core_clk           (clk),
      .core_rst_n         (rst_n),
      .lk_tx_valid        (lk_tx_valid[e]),
      .lk_tx_column       (lk_tx_column[e]),
      .lk_tx_ready        (lk_tx_ready[e]),
      .lk_tx_pending      (lk_tx_pending[e]),
      .lk_tx_set_due      (lk_tx_set_due[e]),
      .lk_link_up         (lk_link_up),
      .lk_link_reset      (lk_link_reset),
      .lk_recovery        (lk_recovery),
      .lk_retrain_request (lk_retrain_request[e]),
      .tl_room            (tl_room[e]),
      .tl_grant           (tl_grant[e]),
      .tl_valid           (tl_valid[e]),
      .tl_ready           (tl_ready[e]),
      .tl_start           (tl_start[e]),
      .tl_end             (tl_end[e]),
      .tl_data            (tl_data[e]),
      .link_up            (link_up[e]),
      .fc_valid           (fc_valid[e]),
      .fc_init            (fc_init[e]),
      .fc_vc              (fc_vc[e]),
      .fc_kind            (fc_kind[e]),
      .fc_header          (fc_header[e]),
      .fc_data            (fc_data[e]),
      .rx_ack_seq         (dut_rx_ack_seq[e]),
      .rx_ack_now         (dut_rx_ack_now[e]),
      .rx_nak_request     (dut_rx_nak_request[e]),
      .rx_tlp_good        (dut_rx_tlp_good[e]),
      .rx_tlp_space       (dut_rx_tlp_space[e]),
      .rx_tlp_bytes       (dut_rx_tlp_bytes[e]),
      .rx_fc_valid        (dut_rx_fc_valid[e]),
      .rx_fc_init         (dut_rx_fc_init[e]),
      .rx_fc_second       (dut_rx_fc_second[e]),
      .rx_fc_vc           (dut_rx_fc_vc[e]),
      .rx_fc_kind         (dut_rx_fc_kind[e]),
      .rx_fc_header       (dut_rx_fc_header[e]),
      .rx_fc_data         (dut_rx_fc_data[e]),
      .rx_acknak_valid    (dut_rx_acknak_valid[e]),
      .rx_acknak_nak      (dut_rx_acknak_nak[e]),
      .rx_acknak_space    (dut_rx_acknak_space[e]),
      .rx_acknak_seq      (dut_rx_acknak_seq[e]),
      .rx_finite          (dut_rx_finite[e]),
      .tx_limit_type      (tx_limit_type[e]),
      .rx_chosen_header   (dut_rx_chosen_header[e]),
      .rx_chosen_data     (dut_rx_chosen_data[e]),
      .rx_chosen_free     (dut_rx_chosen_free[e]),
      .rx_limit_moved     (dut_rx_limit_moved[e]),
      .tx_fc_active       (tx_fc_active[e]),
      .ev_tlp_sent        (ev_tlp_sent[e]),
      .ev_tlp_nullified   (ev_tlp_nullified[e]),
      .ev_replay          (ev_replay[e]),
      .ev_nak_received    (ev_nak_received[e]),
      .ev_nak_sent        (ev_nak_sent[e]),
      .ev_ecc_corrected   (ev_ecc_corrected[e]),
      .ev_ecc_poisoned    (ev_ecc_poisoned[e])
    );
  end


  for (genvar e = 0; e < 2; e++) begin : g_receive
    assign dut_rx_ack_seq[e] = REAL_RX ? real_rx_ack_seq[e] : rx_ack_seq[e];
    assign dut_rx_ack_now[e] = REAL_RX ? real_rx_ack_now[e] : rx_ack_now[e];
    assign dut_rx_nak_request[e] = REAL_RX ? real_rx_nak_request[e] : rx_nak_request[e];
    assign dut_rx_tlp_good[e] = REAL_RX ? real_rx_tlp_good[e] : rx_tlp_good[e];
    assign dut_rx_tlp_space[e] = REAL_RX ? real_rx_tlp_space[e] : rx_tlp_space[e];
    assign dut_rx_tlp_bytes[e] = REAL_RX ? real_rx_tlp_bytes[e] : rx_tlp_bytes[e];
    assign dut_rx_fc_valid[e] = REAL_RX ? real_rx_fc_valid[e] : rx_fc_valid[e];
    assign dut_rx_fc_init[e] = REAL_RX ? real_rx_fc_init[e] : rx_fc_init[e];
    assign dut_rx_fc_second[e] = REAL_RX ? real_rx_fc_second[e] : rx_fc_second[e];
    assign dut_rx_fc_vc[e] = REAL_RX ? real_rx_fc_vc[e] : rx_fc_vc[e];
    assign dut_rx_fc_kind[e] = REAL_RX ? real_rx_fc_kind[e] : rx_fc_kind[e];
    assign dut_rx_fc_header[e] = REAL_RX ? real_rx_fc_header[e] : rx_fc_header[e];
    assign dut_rx_fc_data[e] = REAL_RX ? real_rx_fc_data[e] : rx_fc_data[e];
    assign dut_rx_acknak_valid[e] = REAL_RX ? real_rx_acknak_valid[e] : rx_acknak_valid[e];
    assign dut_rx_acknak_nak[e] = REAL_RX ? real_rx_acknak_nak[e] : rx_acknak_nak[e];
    assign dut_rx_acknak_space[e] = REAL_RX ? real_rx_acknak_space[e] : rx_acknak_space[e];
    assign dut_rx_acknak_seq[e] = REAL_RX ? real_rx_acknak_seq[e] : rx_acknak_seq[e];
    // The behavioural receive side shows the chosen limit in every cycle
    assign dut_rx_chosen_header[e] = REAL_RX ? real_rx_chosen_header[e]
                                             : rx_limit_header[e][tx_limit_type[e] / 3][tx_limit_type[e] % 3];
    assign dut_rx_chosen_data[e] = REAL_RX ? real_rx_chosen_data[e]
                                           : rx_limit_data[e][tx_limit_type[e] / 3][tx_limit_type[e] % 3];
    assign dut_rx_chosen_free[e] = REAL_RX ? real_rx_chosen_free[e] : 1'b1;
    assign dut_rx_limit_moved[e] = REAL_RX ? real_rx_limit_moved[e] : rx_limit_moved[e];
    assign dut_rx_finite[e] = REAL_RX ? real_rx_finite[e] : rx_finite;
`ifdef LINK_REAL_RX
    /* verilator lint_off PINCONNECTEMPTY */
    ll_rx #(
      .PORT (3'(e))
    ) u_rx (
      .core_clk        (clk),
      .core_rst_n      (rst_n),
      .lk_rx_valid     (rx_in_valid[e]),
      .lk_rx_column    (rx_in_column[e]),
      .lk_rx_error     (rx_in_error[e]),
      .lk_link_up      (lk_link_up),
      .lk_link_reset   (lk_link_reset),
      .lk_recovery     (lk_recovery),
      .tx_fc_active    (tx_fc_active[e]),
      .rx_ack_seq      (real_rx_ack_seq[e]),
      .rx_ack_now      (real_rx_ack_now[e]),
      .rx_nak_request  (real_rx_nak_request[e]),
      .rx_tlp_good     (real_rx_tlp_good[e]),
      .rx_tlp_space    (real_rx_tlp_space[e]),
      .rx_tlp_bytes    (real_rx_tlp_bytes[e]),
      .rx_fc_valid     (real_rx_fc_valid[e]),
      .rx_fc_init      (real_rx_fc_init[e]),
      .rx_fc_second    (real_rx_fc_second[e]),
      .rx_fc_vc        (real_rx_fc_vc[e]),
      .rx_fc_kind      (real_rx_fc_kind[e]),
      .rx_fc_header    (real_rx_fc_header[e]),
      .rx_fc_data      (real_rx_fc_data[e]),
      .rx_acknak_valid (real_rx_acknak_valid[e]),
      .rx_acknak_nak   (real_rx_acknak_nak[e]),
      .rx_acknak_space (real_rx_acknak_space[e]),
      .rx_acknak_seq   (real_rx_acknak_seq[e]),
      .rx_limit_header (),
      .rx_limit_data   (),
      .rx_limit_moved  (real_rx_limit_moved[e]),
      .tx_limit_type   (tx_limit_type[e]),
      .rx_chosen_header(real_rx_chosen_header[e]),
      .rx_chosen_data  (real_rx_chosen_data[e]),
      .rx_chosen_free  (real_rx_chosen_free[e]),
      .rx_finite       (real_rx_finite[e]),
      .xb_valid        (xb_valid[e]),
      .xb_ready        ({2{3'b111}}),
      .xb_sop          (xb_sop[e]),
      .xb_eop          (xb_eop[e]),
      .xb_kind         (xb_kind[e]),
      .xb_desc         (xb_desc[e]),
      .xb_data         (xb_data[e]),
      .vc1_release     (vc1_release[e]),
      .count_clear     (1'b0),
      .count_select    (4'd0),
      .count_value     (count_value[e]),
      .lcrc_error      ()
    );
    /* verilator lint_on PINCONNECTEMPTY */
`else
    assign real_rx_ack_seq[e] = '0;
    assign real_rx_ack_now[e] = '0;
    assign real_rx_nak_request[e] = '0;
    assign real_rx_tlp_good[e] = '0;
    assign real_rx_tlp_space[e] = '0;
    assign real_rx_tlp_bytes[e] = '0;
    assign real_rx_fc_valid[e] = '0;
    assign real_rx_fc_init[e] = '0;
    assign real_rx_fc_second[e] = '0;
    assign real_rx_fc_vc[e] = '0;
    assign real_rx_fc_kind[e] = '0;
    assign real_rx_fc_header[e] = '0;
    assign real_rx_fc_data[e] = '0;
    assign real_rx_acknak_valid[e] = '0;
    assign real_rx_acknak_nak[e] = '0;
    assign real_rx_acknak_space[e] = '0;
    assign real_rx_acknak_seq[e] = '0;
    assign real_rx_chosen_header[e] = '0;
    assign real_rx_chosen_data[e] = '0;
    assign real_rx_chosen_free[e] = '0;
    assign real_rx_limit_moved[e] = '0;
    assign real_rx_finite[e] = '0;
    assign xb_valid[e] = '0;
    assign xb_sop[e]   = '0;
    assign xb_eop[e]   = '0;
`endif
  end

  // ==========================================================================
  // CRCs, written bit-serially as the specification gives them
  // ==========================================================================
  function automatic logic [31:0] crc32_of(input logic [7:0] data [$]);
    logic [31:0] r;
    logic [31:0] result;
    logic [31:0] field;

    r = 32'hFFFF_FFFF;
    foreach (data[i]) begin
      for (int j = 0; j < 8; j++) begin
        logic feedback;

        feedback = r[31] ^ data[i][j];
        r        = {r[30:0], 1'b0} ^ (feedback ? 32'h04C1_1DB7 : 32'h0);
      end
    end
    result = ~r;
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 8; j++) field[8*k + 7 - j] = result[8*k + j];
    end
    // First link byte in bits 31:24
    return field;
  endfunction

  function automatic logic [15:0] crc16_of(input logic [7:0] data [$]);
    logic [15:0] r;
    logic [15:0] result;
    logic [15:0] field;

    r = 16'hFFFF;
    foreach (data[i]) begin
      for (int j = 0; j < 8; j++) begin
        logic feedback;

        feedback = r[15] ^ data[i][j];
        r        = {r[14:0], 1'b0} ^ (feedback ? 16'h100B : 16'h0);
      end
    end
    result = ~r;
    for (int k = 0; k < 2; k++) begin
      for (int j = 0; j < 8; j++) field[8*k + 7 - j] = result[8*k + j];
    end
    return field;
  endfunction

  // ==========================================================================
  // TLP generator and scoreboard
  // ==========================================================================
  // Expected TLPs per sender and channel, in order of grant
  int_queue_t  expected_length [2][2];
  word_queue_t expected_words [2][2];
  int          delivered [2][2];
  int          generated [2][2];
  int          vc0_forms;
  int          poison_index [2];
  int          poison_word;

  word_queue_t built;
  int          built_kind;
  int          built_data;

  function automatic logic [31:0] mix(input int value);
    return 32'(value) * 32'h9E37_79B9 ^ 32'h5A5A_0F0F;
  endfunction

  // Header, payload and ECRC of one TLP into built
  function automatic void build_tlp(input int sender, input int channel, input int serial);
    int          form;
    int          length;
    logic [7:0]  fmt_type;
    logic [2:0]  tc;
    logic [15:0] requester;
    logic [7:0]  tag;
    logic [7:0]  covered [$];

    built.delete();
    requester = 16'(sender * 256 + 1);
    tag       = 8'(serial);
    tc        = channel != 0 ? 3'd7 : 3'd0;
    length    = 1;
    if (channel == 1) begin
      form = $urandom_range(0, 1) == 0 ? 5 : 6;
    end else if (vc0_forms == 1) begin
      form = 0;
    end else begin
      form = $urandom_range(0, 4);
    end

    unique case (form)
      0: begin  // MWr, 3 DW
        length     = vc0_forms == 1 ? 64 : $urandom_range(1, 64);
        fmt_type   = 8'h40;
        built_kind = 0;
      end
      1: begin  // MWr, 4 DW
        length     = $urandom_range(1, 64);
        fmt_type   = 8'h60;
        built_kind = 0;
      end
      2: begin  // MRd
        length     = $urandom_range(1, 64);
        fmt_type   = 8'h00;
        built_kind = 1;
      end
      3: begin  // CplD
        length     = $urandom_range(1, 64);
        fmt_type   = 8'h4A;
        built_kind = 2;
      end
      4: begin  // Cpl
        length     = 0;
        fmt_type   = 8'h0A;
        built_kind = 2;
      end
      5: begin  // MsgD trigger
        fmt_type   = 8'h72;
        built_kind = 0;
      end
      default: begin  // MWr of one DW on VC1
        fmt_type   = 8'h40;
        built_kind = 0;
      end
    endcase

    built.push_back({fmt_type, 1'b0, tc, 4'h0, 8'h80 | 8'(length[9:8]), length[7:0]});
    unique case (form)
      0, 6: begin
        built.push_back({requester, tag, 8'h0F});
        built.push_back(mix(serial) & 32'hFFFF_FFFC);
      end
      1: begin
        built.push_back({requester, tag, 8'hFF});
        built.push_back(32'h0000_0001 + 32'(serial));
        built.push_back(mix(serial) & 32'hFFFF_FFFC);
      end
      2: begin
        built.push_back({requester, tag, 8'hFF});
        built.push_back(mix(serial) & 32'hFFFF_FFFC);
      end
      3, 4: begin
        built.push_back({16'h0300, 3'b000, 1'b0, 12'(length * 4)});
        built.push_back({requester, tag, 8'(serial & 32'h7C)});
      end
      default: begin
        built.push_back({requester, tag, 8'h7F});
        built.push_back({16'h0400, 16'h0000});
        built.push_back(32'(serial));
      end
    endcase
    if (fmt_type[6]) begin
      for (int i = 0; i < (length == 0 ? 1024 : length); i++) built.push_back(mix(serial * 1000 + i));
    end
    built_data = fmt_type[6] ? (length + 3) / 4 : 0;

    // ECRC with the variant bits as ones
    foreach (built[i]) begin
      for (int k = 0; k < 4; k++) covered.push_back(built[i][31 - 8*k -: 8]);
    end
    covered[0] = covered[0] | 8'h01;
    covered[2] = covered[2] | 8'h40;
    built.push_back(crc32_of(covered));
  endfunction

  // ==========================================================================
  // Transmit assembler models
  // ==========================================================================
  // Advertised by both ends: VC0 32 headers and 8 KB per class (non-posted
  // data infinite), VC1 one of each.

  logic [7:0]  credit_limit_header [2][2][3];
  logic [11:0] credit_limit_data [2][2][3];
  logic [7:0]  credit_used_header [2][2][3];
  logic [11:0] credit_used_data [2][2][3];
  bit          credit_infinite_header [2][2][3];
  bit          credit_infinite_data [2][2][3];
  bit          credit_known [2][2][3];

  bit          generate_on [2][2];
  int          to_send [2][2];
  int          serial [2][2];
  bit          next_built [2][2];
  word_queue_t next_words [2][2];
  int          next_kind [2][2];
  int          next_data [2][2];
  word_queue_t granted_words [2][2];
  int_queue_t  granted_length [2][2];
  bit          waiting [2][2];
  bit          presenting [2][2];
  int          present_index [2][2];
  int          present_length [2][2];
  int          present_delay [2][2];
  bit          word_taken [2][2];
  int          grant_cycle [2][2];
  bit          inject_vc1 [2];
  int          vc1_present_delay;

  function automatic bit credits_allow(input int e, input int vc, input int kind, input int data);
    logic [7:0]  header_left;
    logic [11:0] data_left;

    if (!credit_known[e][vc][kind]) return 1'b0;
    header_left = credit_limit_header[e][vc][kind] - credit_used_header[e][vc][kind] - 8'd1;
    data_left   = credit_limit_data[e][vc][kind] - credit_used_data[e][vc][kind] - 12'(data);
    return (credit_infinite_header[e][vc][kind] || header_left <= 8'd128)
        && (credit_infinite_data[e][vc][kind] || data_left <= 12'd2048);
  endfunction

  task automatic feeder_flush(input int e);
    for (int c = 0; c < 2; c++) begin
      granted_words[e][c].delete();
      granted_length[e][c].delete();
      waiting[e][c]    = 1'b0;
      presenting[e][c] = 1'b0;
      word_taken[e][c] = 1'b0;
      for (int k = 0; k < 3; k++) begin
        credit_known[e][c][k]       = 1'b0;
        credit_used_header[e][c][k] = '0;
        credit_used_data[e][c][k]   = '0;
      end
    end
    tl_grant[e] = '0;
    tl_valid[e] = '0;
    tl_start[e] = '0;
    tl_end[e]   = '0;
  endtask

  // Words taken at the last rising edge
  task automatic feeder_advance(input int e);
    for (int c = 0; c < 2; c++) begin
      if (word_taken[e][c]) begin
        if (present_index[e][c] == 0) waiting[e][c] = 1'b0;
        present_index[e][c]++;
        if (present_index[e][c] == present_length[e][c]) begin
          presenting[e][c] = 1'b0;
          repeat (present_length[e][c]) void'(granted_words[e][c].pop_front());
        end
      end
    end
  endtask

  task automatic feeder_drive(input int e);
    tl_grant[e] = '0;
    for (int c = 0; c < 2; c++) begin
      // Grant when the waiting place is empty
      if (!next_built[e][c] && ((generate_on[e][c] && to_send[e][c] > 0) || (c == 1 && inject_vc1[e]))) begin
        build_tlp(e, c, serial[e][c]);
        next_words[e][c] = built;
        next_kind[e][c]  = built_kind;
        next_data[e][c]  = built_data;
        next_built[e][c] = 1'b1;
      end
      if (next_built[e][c] && !waiting[e][c] && tl_room[e][c] && link_up[e]
          && credits_allow(e, c, next_kind[e][c], next_data[e][c]) && $urandom_range(0, 7) != 0) begin
        tl_grant[e][c] = 1'b1;
        waiting[e][c]  = 1'b1;
        grant_cycle[e][c] = cycle;
        credit_used_header[e][c][next_kind[e][c]] += 8'd1;
        credit_used_data[e][c][next_kind[e][c]]   += 12'(next_data[e][c]);
        foreach (next_words[e][c][i]) begin
          granted_words[e][c].push_back(next_words[e][c][i]);
          expected_words[e][c].push_back(next_words[e][c][i]);
        end
        granted_length[e][c].push_back(next_words[e][c].size());
        expected_length[e][c].push_back(next_words[e][c].size());
        generated[e][c]++;
        serial[e][c]++;
        if (c == 1 && inject_vc1[e]) inject_vc1[e] = 1'b0;
        else to_send[e][c]--;
        next_built[e][c] = 1'b0;
        present_delay[e][c] = c == 1 && vc1_present_delay >= 0 ? vc1_present_delay : $urandom_range(0, 3);
      end

      // Present the oldest granted TLP, without gaps once its start is taken
      if (!presenting[e][c] && granted_length[e][c].size() > 0 && !tl_grant[e][c]) begin
        if (present_delay[e][c] > 0) begin
          present_delay[e][c]--;
        end else begin
          presenting[e][c]     = 1'b1;
          present_index[e][c]  = 0;
          present_length[e][c] = granted_length[e][c].pop_front();
        end
      end
      if (presenting[e][c]) begin
        tl_valid[e][c] = 1'b1;
        tl_start[e][c] = present_index[e][c] == 0;
        tl_end[e][c]   = present_index[e][c] == present_length[e][c] - 1;
        tl_data[e][c]  = granted_words[e][c][present_index[e][c]];
      end else begin
        tl_valid[e][c] = 1'b0;
        tl_start[e][c] = 1'b0;
        tl_end[e][c]   = 1'b0;
      end
    end
  endtask

  // After the settle: what the design takes at the next rising edge
  bit room_before [2][2];
  bit grant_before [2][2];
  int open_channel [2];

  task automatic feeder_sample(input int e);
    for (int c = 0; c < 2; c++) begin
      word_taken[e][c] = tl_valid[e][c] && tl_ready[e][c];
      if (tl_ready[e][c] && tl_valid[e][c] && !presenting[e][c]) fail("word taken that was not offered");

      // The room may fall only after a grant or with link_up
      if (room_before[e][c] && !tl_room[e][c] && !grant_before[e][c] && link_up[e])
        fail($sformatf("end %0d VC%0d room fell without a grant", e, c));
      room_before[e][c]  = tl_room[e][c];
      grant_before[e][c] = tl_grant[e][c];
    end

    // One TLP at a time across the channels
    for (int c = 0; c < 2; c++) begin
      if (word_taken[e][c]) begin
        if (open_channel[e] >= 0 && open_channel[e] != c) fail("words of the two channels interleaved");
        open_channel[e] = tl_end[e][c] ? -1 : c;
      end
    end
    if (word_taken[e][0] && word_taken[e][1]) fail("both channels taken in one cycle");

    // Credits from the far end
    if (fc_valid[e]) begin
      int vc;
      int kind;

      vc   = int'(fc_vc[e]);
      kind = int'(fc_kind[e]);
      if (fc_init[e]) begin
        credit_known[e][vc][kind]           = 1'b1;
        credit_infinite_header[e][vc][kind] = fc_header[e] == '0;
        credit_infinite_data[e][vc][kind]   = fc_data[e] == '0;
      end
      credit_limit_header[e][vc][kind] = fc_header[e];
      credit_limit_data[e][vc][kind]   = fc_data[e];
    end
  endtask

  // ==========================================================================
  // Lanes and the channel between the ends
  // ==========================================================================
  typedef struct {
    int          due;
    logic [26:0] column;
    logic [2:0]  error;
  } flight_t;

  flight_t flight [2][$];
  bit      column_taken [2];
  logic [26:0] column_value [2];
  bit      channel_in_packet [2];
  bit      channel_dropping [2];
  bit      channel_corrupting [2];
  int      dropped [2];
  int      corrupted [2];
  int      slipped [2];
  bit      corrupt_all_tlps [2];
  bit      drop_all [2];
  int      corrupt_seq [2];
  int      corrupt_space [2];

  task automatic channel_carry(input int d);
    logic [26:0] column;
    logic [2:0]  error;
    logic [8:0]  first;
    flight_t     item;

    if (!column_taken[d]) return;
    column = column_value[d];
    error  = '0;
    first  = column[8:0];

    // Fault of each packet, chosen at its first column
    if (first == STP || first == SDP) begin
      int   seq;
      int   space;
      bit   is_tlp;

      is_tlp = first == STP;
      space  = int'(column[17]);
      seq    = int'({column[12:9], column[25:18]});
      channel_in_packet[d]  = 1'b1;
      channel_dropping[d]   = $urandom_range(0, 999) < drop_permille;
      channel_corrupting[d] = $urandom_range(0, 999) < corrupt_permille;
      if (is_tlp && corrupt_all_tlps[d]) channel_corrupting[d] = 1'b1;
      if (is_tlp && space == corrupt_space[d] && seq == corrupt_seq[d]) begin
        channel_corrupting[d] = 1'b1;
        corrupt_seq[d]        = -1;
      end
      if (drop_all[d]) channel_dropping[d] = 1'b1;
      if (channel_dropping[d]) dropped[d]++;
      else if (channel_corrupting[d]) corrupted[d]++;
    end

    if (channel_in_packet[d]) begin
      bit ends;

      ends = 1'b0;
      for (int lane = 0; lane < 3; lane++) begin
        if (column[9*lane +: 9] == END || column[9*lane +: 9] == EDB) ends = 1'b1;
      end
      if (channel_corrupting[d] && !ends) begin
        int lane;
        int bit_index;

        lane      = first == STP || first == SDP ? $urandom_range(1, 2) : $urandom_range(0, 2);
        bit_index = 9*lane + $urandom_range(0, 7);
        column[bit_index] = ~column[bit_index];
        if ($urandom_range(0, 1) == 1) error[lane] = 1'b1;
        channel_corrupting[d] = 1'b0;
      end
      if (ends) channel_in_packet[d] = 1'b0;
      if (channel_dropping[d]) begin
        if (ends) channel_dropping[d] = 1'b0;
        return;
      end
      if (!ends && $urandom_range(0, 999) < slip_permille) begin
        slipped[d]++;
        return;
      end
    end

    item.due    = cycle + 8;
    item.column = column;
    item.error  = error;
    flight[d].push_back(item);
  endtask

  int phase [2];

  task automatic lane_ready(input int d);
    phase[d] = (phase[d] + 1) % 3;
    lk_tx_ready[d] = lk_link_up && !lk_recovery && phase[d] != 0 && $urandom_range(0, 9) != 0;
    if (d == 0 && lane_real) begin
      lane_advance   = phase[d] != 0;
      lk_tx_ready[d] = 1'b0;
    end
  endtask

  // ==========================================================================
  // Lane sequencer of end 0
  // ==========================================================================
  // With lane_real set, os_tx takes end 0's columns as the lane unit does,
  // two column times in three, and runs its AOS schedule and the extended
  // AOS requested through lane_extension.
  bit              lane_real;
  logic            lane_advance;
  logic            lane_tick;
  logic            lane_extension;
  logic            lane_take;
  logic            lane_set_due;
  logic [15:0]     lane_aos_us;
  lane_pkg::symbol_t [2:0] lane_column;
  lane_pkg::symbol_t [2:0] lane_out;
  logic            lane_aos_started;
  logic            lane_extended_started;
  int              tick_count;

  // Only end 0 has a lane sequencer, and only lane_real gives it a say
  assign lk_tx_set_due[0] = lane_real && lane_set_due;
  assign lk_tx_set_due[1] = 1'b0;

  for (genvar l = 0; l < 3; l++) begin : g_lane_symbol
    assign lane_column[l] = '{k: lk_tx_column[0][9*l + 8], data: lk_tx_column[0][9*l +: 8]};
  end

  /* verilator lint_off PINCONNECTEMPTY */
  os_tx #(.PATTERN(1'b0)) u_lane (
    .core_clk           (clk),
    .core_rst_n         (rst_n),
    .advance            (lane_advance),
    .tick               (lane_tick),
    .column_out         (lane_out),
    .tx_mode            (lane_pkg::TX_DATA),
    .ts_second          (1'b0),
    .ts_numbers         (1'b0),
    .ts_link            (8'h00),
    .ts_control         (8'h00),
    .pattern            (1'b0),
    .aos_interval       (lane_aos_us),
    .aos_restart        (1'b0),
    .extension_request  (lane_extension),
    .wrap_wanted        (4'h0),
    .packet_valid       (lk_tx_valid[0] && lk_link_up),
    .packet_column      (lane_column),
    .packet_pending     (lk_tx_pending[0]),
    .packet_take        (lane_take),
    .set_due            (lane_set_due),
    .ts_started         (),
    .ts_started_second  (),
    .aos_started        (lane_aos_started),
    .extended_started   (lane_extended_started),
    .request_started    ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Order at the boundaries of end 0
  // A VC1 TLP granted before a boundary, and a TLP of either channel that
  // the link layer chose before it, goes before a set that is due there,
  // until six VC1 TLPs have gone in the set's window. No VC0 TLP is chosen while a
  // set is due or under way as the link layer sees it, a cycle after the
  // lane unit. A trigger meets at most one large item: between its grant and
  // its STP the lane sends at most TRIGGER_FOREIGN_MOST columns that belong
  // to neither a VC1 TLP nor a DLLP. A set starts within 6 us of falling
  // due, which covers an AOS behind a TLP and an extended AOS, six VC1 TLPs
  // and a few DLLPs.
  localparam int LARGE_ITEM_COLUMNS   = 95;
  localparam int TRIGGER_FOREIGN_MOST = LARGE_ITEM_COLUMNS + 10;
  localparam int SET_WAIT_MOST        = 6 * US;

  int  trigger_foreign [$];
  int  foreign_most;
  int  granted_total;
  int  granted_before [2];
  int  stp_total;
  int  window_taken;
  int  set_starts;
  int  extended_starts;
  int  vc0_during_sets;
  bit  set_seen;
  bit  current_vc0;
  int  set_due_since;
  int  extension_due_since;
  int  set_wait_most;
  bit  aos_was_due;
  bit  extension_was_due;
  int  late_grants;
  int  vc1_seq_highest;
  int  vc1_replayed;
  bit  chosen_open;
  bit  chosen_vc1;

  function automatic bit set_due_or_running();
    return u_lane.aos_due || u_lane.extension_pending ||
           ((u_lane.kind == 3'd2 || u_lane.kind == 3'd3) && !u_lane.last);
  endfunction

  task automatic lane_check();
    bit stp;
    bit vc1;
    bit foreign;

    if (!lane_real) return;
    lk_tx_ready[0] = lane_take;

    if (lane_advance && u_lane.in_packet && !(lk_tx_valid[0] && lk_link_up))
      fail("end 0 gap inside a packet at the lane unit");

    // A set chosen in the cycle before: VC1 TLPs granted before that cycle
    // must have had their STP taken unless the window is spent
    if (lane_aos_started || lane_extended_started) begin
      set_starts++;
      if (lane_extended_started) extended_starts++;
      if (granted_before[1] > stp_total && window_taken < 6)
        fail($sformatf("set ahead of %0d granted VC1 TLPs, %0d taken in its window",
                       granted_before[1] - stp_total, window_taken));
      if (chosen_open && !(chosen_vc1 && window_taken >= 6))
        fail($sformatf("set ahead of a %s TLP the link layer had chosen", chosen_vc1 ? "VC1" : "VC0"));
      window_taken = 0;
    end
    if (!(u_lane.aos_due || u_lane.extension_pending)) window_taken = 0;

    // No VC0 TLP chosen while the link layer sees a set due
    if ((g_end[0].u_tx.u_framer.choose_new0 || g_end[0].u_tx.u_framer.choose_replay0) && set_seen) begin
      vc0_during_sets++;
      fail("VC0 TLP chosen while a set is due or under way");
    end
    set_seen = set_due_or_running();

    // Time from due to start
    if (u_lane.aos_due && !aos_was_due) set_due_since = cycle;
    if (u_lane.extension_pending && !extension_was_due) extension_due_since = cycle;
    if (lane_aos_started && cycle - set_due_since > set_wait_most) set_wait_most = cycle - set_due_since;
    if (lane_extended_started && cycle - extension_due_since > set_wait_most)
      set_wait_most = cycle - extension_due_since;
    aos_was_due       = u_lane.aos_due;
    extension_was_due = u_lane.extension_pending;

    // Column of this column time
    if (lane_advance) begin
      stp = lane_take && lk_tx_column[0][8:0] == STP;
      // Bit 7 of lane 1 names the space; a replayed trigger is not counted
      vc1 = stp && lk_tx_column[0][16];
      if (vc1 && int'({lk_tx_column[0][12:9], lk_tx_column[0][25:18]}) <= vc1_seq_highest) begin
        vc1 = 1'b0;
        vc1_replayed++;
      end
      if (vc1) vc1_seq_highest = int'({lk_tx_column[0][12:9], lk_tx_column[0][25:18]});
      if (lane_take && (lk_tx_column[0][8:0] == STP || lk_tx_column[0][8:0] == SDP))
        current_vc0 = stp && !vc1;
      foreign = !lane_take || current_vc0;
      if (foreign) foreach (trigger_foreign[i]) trigger_foreign[i]++;
      if (vc1) begin
        if (u_lane.aos_due || u_lane.extension_pending) window_taken++;
        stp_total++;
        if (trigger_foreign.size() == 0) begin
          fail("VC1 STP without a grant");
        end else begin
          if (trigger_foreign[0] > foreign_most) foreign_most = trigger_foreign[0];
          if (trigger_foreign[0] > TRIGGER_FOREIGN_MOST)
            fail($sformatf("trigger met %0d columns of other items between its grant and its STP, %0d allowed",
                           trigger_foreign[0], TRIGGER_FOREIGN_MOST));
          void'(trigger_foreign.pop_front());
        end
      end
    end

    // A TLP chosen in this cycle is pending from the next one on
    if (lane_take && lk_tx_column[0][8:0] == STP) chosen_open = 1'b0;
    if (g_end[0].u_tx.u_framer.choose_new0 || g_end[0].u_tx.u_framer.choose_replay0 ||
        g_end[0].u_tx.u_framer.choose_new1 || g_end[0].u_tx.u_framer.choose_replay1) begin
      chosen_open = 1'b1;
      chosen_vc1  = g_end[0].u_tx.u_framer.choose_new1 || g_end[0].u_tx.u_framer.choose_replay1;
    end

    // Grants of this cycle count from the next column time on
    granted_before[1] = granted_before[0];
    granted_before[0] = granted_total;
    if (tl_grant[0][1]) begin
      granted_total++;
      trigger_foreign.push_back(0);
      if (u_lane.aos_due || u_lane.extension_pending) late_grants++;
    end
  endtask

  // ==========================================================================
  // Transmit monitors
  // ==========================================================================
  typedef struct {
    bit   tlp;
    int   space;
    int   seq;
    int   dllp_type;
    int   start;
    bit   replayed;
  } packet_t;

  packet_t     sent [2][$];
  bit          monitor_in_packet [2];
  int          monitor_symbols [2];
  int          monitor_start [2];
  logic [8:0]  monitor_first [2][6];
  int          highest_seq [2][2];
  int          transmissions [2][2][4096];
  int          replayed_tlps [2];

  task automatic monitor(input int d);
    if (lk_tx_ready[d] && !lk_tx_valid[d] && monitor_in_packet[d]) fail($sformatf("end %0d gap inside a packet", d));
    if (!(lk_tx_ready[d] && lk_tx_valid[d])) return;
    for (int lane = 0; lane < 3; lane++) begin
      logic [8:0] symbol;

      symbol = lk_tx_column[d][9*lane +: 9];
      if (!monitor_in_packet[d]) begin
        if (symbol == STP || symbol == SDP) begin
          if (lane != 0) fail("packet start off lane 0");
          monitor_in_packet[d] = 1'b1;
          monitor_symbols[d]   = 0;
        end else if (symbol != PAD) begin
          fail($sformatf("end %0d symbol %03h outside a packet", d, symbol));
        end
      end
      if (monitor_in_packet[d]) begin
        if (monitor_symbols[d] < 6) monitor_first[d][monitor_symbols[d]] = symbol;
        monitor_symbols[d]++;
        if (monitor_symbols[d] == 1) monitor_start[d] = cycle;
        if (monitor_symbols[d] == 3 && monitor_first[d][0] == STP) begin
          packet_t p;
          int      distance;

          p.tlp       = 1'b1;
          p.space     = int'(monitor_first[d][1][7]);
          p.seq       = int'({monitor_first[d][1][3:0], monitor_first[d][2][7:0]});
          p.dllp_type = -1;
          p.start     = cycle;
          distance    = (p.seq - highest_seq[d][p.space]) & 32'hFFF;
          p.replayed  = highest_seq[d][p.space] >= 0 && (distance == 0 || distance > 2048);
          if (!p.replayed) highest_seq[d][p.space] = p.seq;
          else replayed_tlps[d]++;
          transmissions[d][p.space][p.seq]++;
          sent[d].push_back(p);
        end
        if (symbol == END && monitor_first[d][0] == SDP) begin
          packet_t p;

          p.tlp       = 1'b0;
          p.space     = int'(monitor_first[d][3][7]);
          p.seq       = -1;
          p.dllp_type = int'(monitor_first[d][1][7:0]);
          p.start     = monitor_start[d];
          p.replayed  = 1'b0;
          sent[d].push_back(p);
        end
        if (symbol == END || symbol == EDB) monitor_in_packet[d] = 1'b0;
      end
    end
  endtask

  // ==========================================================================
  // Behavioural receive side, one per end
  // ==========================================================================
  // End r receives what end 1-r sends, and drives the rx_* inputs of its
  // own ll_tx as the receive half of a link layer would.
  bit          rx_in_packet [2];
  logic [8:0]  rx_symbols [2][$];
  bit          rx_broken [2];
  logic [11:0] next_receive [2][2];
  bit          nak_scheduled [2][2];
  int          naks_requested [2];
  int          duplicates [2];
  int          bad_tlps [2];
  int          bad_dllps [2];

  typedef struct {
    int due;
    int vc;
    int kind;
    int data;
  } release_t;

  release_t releases [2][$];

  task automatic receive_flush(input int r);
    rx_in_packet[r] = 1'b0;
    rx_symbols[r].delete();
    releases[r].delete();
    for (int s = 0; s < 2; s++) begin
      next_receive[r][s]  = '0;
      nak_scheduled[r][s] = 1'b0;
      rx_ack_seq[r][s]    = 12'hFFF;
    end
    rx_limit_header[r] = rx_init_header;
    rx_limit_data[r]   = rx_init_data;
    rx_limit_moved[r]  = '0;
  endtask

  // The space bit of a corrupted TLP cannot be trusted, so both spaces are
  // naked, each with its last good sequence number
  task automatic nak_both(input int r);
    for (int s = 0; s < 2; s++) begin
      if (!nak_scheduled[r][s]) begin
        nak_scheduled[r][s]  = 1'b1;
        rx_nak_request[r][s] = 1'b1;
        naks_requested[r]++;
      end
    end
  endtask

  task automatic receive_tlp(input int r, input bit nullified);
    logic [7:0]  bytes [$];
    logic [7:0]  body [$];
    logic [31:0] lcrc;
    int          space;
    int          seq;
    int          n;
    int          sender;
    int          vc;

    sender = 1 - r;
    foreach (rx_symbols[r][i]) bytes.push_back(rx_symbols[r][i][7:0]);
    n = bytes.size();
    if (rx_broken[r] || n < 2 + 12 + 4 + 4 || (n - 2) % 4 != 0) begin
      bad_tlps[r]++;
      if (!nullified) nak_both(r);
      return;
    end
    for (int i = 0; i < n - 4; i++) body.push_back(bytes[i]);
    lcrc  = {bytes[n-4], bytes[n-3], bytes[n-2], bytes[n-1]};
    space = int'(bytes[0][7]);
    seq   = int'({bytes[0][3:0], bytes[1]});
    if (nullified) begin
      if (lcrc != ~crc32_of(body)) fail("nullified TLP without an inverted LCRC");
      return;
    end
    if (lcrc != crc32_of(body) || bytes[0][6:4] != 3'b000) begin
      bad_tlps[r]++;
      nak_both(r);
      return;
    end

    if (12'(seq) == next_receive[r][space]) begin
      word_queue_t words;
      int          length;
      logic [7:0]  b0;
      logic [9:0]  length_field;
      int          kind;

      for (int i = 2; i < n - 4; i += 4) words.push_back({bytes[i], bytes[i+1], bytes[i+2], bytes[i+3]});
      vc = words[0][22:20] == 3'd7 ? 1 : 0;
      if (vc != space) fail("TLP in the other channel's sequence space");
      if (expected_length[sender][vc].size() == 0) begin
        fail($sformatf("end %0d VC%0d TLP seq %0d not expected (duplicate)", sender, vc, seq));
      end else begin
        bit poisoned;

        poisoned = vc == 0 && delivered[sender][vc] == poison_index[sender];
        length   = expected_length[sender][vc].pop_front();
        if (length != words.size()) fail($sformatf("end %0d VC%0d seq %0d length %0d, %0d expected", sender,
                                                    vc, seq, words.size(), length));
        for (int i = 0; i < length; i++) begin
          logic [31:0] want;

          want = expected_words[sender][vc].pop_front();
          if (poisoned && i == 0) want[14] = 1'b1;
          if (poisoned && i == poison_word) want = words[i];
          if (i < words.size() && words[i] != want) begin
            fail($sformatf("end %0d VC%0d seq %0d word %0d is %h, %h expected (lost or reordered)", sender,
                           vc, seq, i, words[i], want));
            break;
          end
        end
      end
      delivered[sender][vc]++;
      next_receive[r][space]  = next_receive[r][space] + 12'd1;
      nak_scheduled[r][space] = 1'b0;
      rx_ack_seq[r][space]    = 12'(seq);
      rx_tlp_good[r]  = 1'b1;
      rx_tlp_space[r] = 1'(space);
      rx_tlp_bytes[r] = 13'(rx_symbols[r].size() + 2 + (3 - (rx_symbols[r].size() + 2) % 3) % 3);

      // Credits come back after the TLP leaves the receive queue
      b0 = words[0][31:24];
      length_field = words[0][9:0];
      if (b0[4:0] == 5'h0A) kind = 2;
      else if (b0[4:0] == 5'h00 && !b0[6]) kind = 1;
      else kind = 0;
      releases[r].push_back('{due: cycle + $urandom_range(0, 200), vc: vc, kind: kind,
                              data: b0[6] ? (length_field == 0 ? 1024 : int'(length_field) + 3) / 4 : 0});
    end else if (((next_receive[r][space] - 12'(seq)) & 12'hFFF) <= 12'd2048) begin
      duplicates[r]++;
      rx_ack_now[r][space] = 1'b1;
    end else if (!nak_scheduled[r][space]) begin
      nak_scheduled[r][space]  = 1'b1;
      rx_nak_request[r][space] = 1'b1;
      naks_requested[r]++;
    end
  endtask

  task automatic receive_dllp(input int r);
    logic [7:0] bytes [$];
    logic [7:0] head [$];
    logic [7:0] type_byte;

    foreach (rx_symbols[r][i]) bytes.push_back(rx_symbols[r][i][7:0]);
    if (rx_broken[r] || bytes.size() != 6) begin
      bad_dllps[r]++;
      return;
    end
    for (int i = 0; i < 4; i++) head.push_back(bytes[i]);
    if ({bytes[4], bytes[5]} != crc16_of(head)) begin
      bad_dllps[r]++;
      return;
    end
    type_byte = bytes[0];
    if (type_byte == 8'h00 || type_byte == 8'h10) begin
      rx_acknak_valid[r] = 1'b1;
      rx_acknak_nak[r]   = type_byte == 8'h10;
      rx_acknak_space[r] = bytes[2][7];
      rx_acknak_seq[r]   = {bytes[2][3:0], bytes[3]};
    end else if (type_byte[7:6] != 2'b00 && type_byte[3:1] == 3'b000 && type_byte[5:4] != 2'b11) begin
      rx_fc_valid[r]  = 1'b1;
      rx_fc_init[r]   = type_byte[7:6] != 2'b10;
      rx_fc_second[r] = type_byte[7:6] == 2'b11;
      rx_fc_vc[r]     = type_byte[0];
      rx_fc_kind[r]   = type_byte[5:4];
      rx_fc_header[r] = {bytes[1][5:0], bytes[2][7:6]};
      rx_fc_data[r]   = {bytes[2][3:0], bytes[3]};
    end else begin
      fail($sformatf("unknown DLLP type %02h", type_byte));
    end
  endtask

  task automatic receive(input int r);
    rx_ack_now[r]      = '0;
    rx_nak_request[r]  = '0;
    rx_tlp_good[r]     = 1'b0;
    rx_fc_valid[r]     = 1'b0;
    rx_acknak_valid[r] = 1'b0;

    // Credit returns, each with its move pulse in the cycle it shows
    rx_limit_moved[r] = '0;
    while (releases[r].size() > 0 && releases[r][0].due <= cycle) begin
      release_t item;

      item = releases[r].pop_front();
      if (rx_init_header[item.vc][item.kind] != '0) rx_limit_header[r][item.vc][item.kind] += 8'd1;
      if (rx_init_data[item.vc][item.kind] != '0)
        rx_limit_data[r][item.vc][item.kind] += 12'(item.data);
      if (rx_finite[item.vc][item.kind]) rx_limit_moved[r][item.vc][item.kind] = 1'b1;
    end

    rx_in_valid[r] = 1'b0;
    if (flight[1 - r].size() == 0 || flight[1 - r][0].due > cycle) return;
    begin
      flight_t item;

      item = flight[1 - r].pop_front();
      rx_in_valid[r]  = 1'b1;
      rx_in_column[r] = item.column;
      rx_in_error[r]  = item.error;
      for (int lane = 0; lane < 3; lane++) begin
        logic [8:0] symbol;

        symbol = item.column[9*lane +: 9];
        if (symbol == STP || symbol == SDP) begin
          if (rx_in_packet[r]) bad_tlps[r]++;
          rx_in_packet[r] = lane == 0;
          rx_broken[r]    = 1'b0;
          rx_symbols[r].delete();
          rx_symbols[r].push_back(symbol);
        end else if (rx_in_packet[r]) begin
          if (symbol == END || symbol == EDB) begin
            logic [8:0] start;

            start = rx_symbols[r].pop_front();
            rx_in_packet[r] = 1'b0;
            if (start == STP) receive_tlp(r, symbol == EDB);
            else if (symbol == END) receive_dllp(r);
          end else begin
            if (symbol[8] || item.error[lane]) rx_broken[r] = 1'b1;
            rx_symbols[r].push_back(symbol);
          end
        end
      end
    end
  endtask

  // ==========================================================================
  // Counters of design events
  // ==========================================================================
  int replays [2][2];
  int retrains [2];
  int naks_sent [2];
  int first_retrain_cycle [2];

  int reset_mark;

  int link_up_cycle [2];

  task automatic count_events(input int e);
    if (link_up[e] && link_up_cycle[e] < 0) link_up_cycle[e] = cycle;
    if (ev_ecc_corrected[e]) ecc_corrected_count++;
    if (ev_ecc_poisoned[e]) ecc_poisoned_count++;
    for (int s = 0; s < 2; s++) if (ev_replay[e][s]) replays[e][s]++;
    if (ev_nak_sent[e]) naks_sent[e]++;
    if (lk_retrain_request[e]) begin
      retrains[e]++;
      if (first_retrain_cycle[e] < 0) first_retrain_cycle[e] = cycle;
    end
  endtask

  // ==========================================================================
  // One cycle of the testbench
  // ==========================================================================
  // Everything runs at the falling edge: drive first, settle, then sample
  // what the design will take at the next rising edge.
  always @(negedge clk) begin
    if (rst_n) begin
      cycle = cycle + 1;
      for (int d = 0; d < 2; d++) channel_carry(d);
      for (int e = 0; e < 2; e++) feeder_advance(e);
      for (int r = 0; r < 2; r++) receive(r);
      for (int e = 0; e < 2; e++) feeder_drive(e);
      for (int d = 0; d < 2; d++) lane_ready(d);
      tick_count     = (tick_count + 1) % US;
      lane_tick      = tick_count == US - 1;
      lane_extension = lane_real && cycle == extension_at;
      #1;
      lane_check();
      for (int d = 0; d < 2; d++) begin
        column_taken[d] = lk_tx_valid[d] && lk_tx_ready[d];
        column_value[d] = lk_tx_column[d];
        monitor(d);
      end
      for (int e = 0; e < 2; e++) begin
        feeder_sample(e);
        count_events(e);

        // Crossbar side of ll_rx, always ready; a VC1 transfer is released
        // a few cycles after it is through, as an egress grant would
        vc1_release[e] = vc1_release_due[e] == cycle;
        for (int v = 0; v < 2; v++) begin
          if (xb_valid[e][v] && xb_sop[e][v]) xb_transfers[e][v]++;
        end
        if (xb_valid[e][1] && xb_eop[e][1]) vc1_release_due[e] = cycle + 4;
      end
    end
  end

  // The sequences act after the cycle's work is done
  task automatic step();
    @(negedge clk);
    #2;
  endtask

  task automatic run(input int cycles);
    repeat (cycles) step();
  endtask

  function automatic int outstanding();
    int total;

    total = 0;
    for (int e = 0; e < 2; e++) begin
      for (int c = 0; c < 2; c++) total += expected_length[e][c].size() + to_send[e][c] + int'(next_built[e][c]);
    end
    return total;
  endfunction

  task automatic drain(input int limit);
    int waited;

    waited = 0;
    while (outstanding() != 0 && waited < limit) begin
      step();
      waited++;
      if (retrains[0] + retrains[1] > recoveries) begin
        recoveries++;
        recover(300);
      end
    end
    if (outstanding() != 0) begin
      fail($sformatf("%0d TLPs not delivered after %0d cycles", outstanding(), limit));
      for (int e = 0; e < 2; e++) begin
        for (int c = 0; c < 2; c++) begin
          $display("tb_link: end %0d VC%0d expected %0d to_send %0d next %0d", e, c,
                   expected_length[e][c].size(), to_send[e][c], next_built[e][c]);
        end
      end
    end
    run(2000);
  endtask

  // Recovery of the link, as the lane unit would run it
  int recoveries;

  task automatic recover(input int cycles);
    lk_recovery = 1'b1;
    lk_link_up  = 1'b0;
    run(3);
    for (int d = 0; d < 2; d++) begin
      flight[d].delete();
      channel_in_packet[d] = 1'b0;
    end
    run(cycles);
    lk_recovery = 1'b0;
    lk_link_up  = 1'b1;
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  task automatic start_link();
    repeat (4) @(negedge clk);
    #2;
    rst_n = 1'b1;
    run(5);
    lk_link_up = 1'b1;
    run(20);
    while (!(link_up[0] && link_up[1])) begin
      step();
      if (cycle > 20000) begin
        fail("flow control never initialized");
        return;
      end
    end
  endtask

  task automatic test_traffic();
    for (int e = 0; e < 2; e++) begin
      for (int c = 0; c < 2; c++) begin
        generate_on[e][c] = 1'b1;
        to_send[e][c]     = c == 0 ? tlp_count : tlp_count / 4;
      end
    end
    drain(400 * tlp_count + 200000);
  endtask

  // The fourth replay of one TLP asks for Recovery
  task automatic test_rollover();
    int victim;

    generate_on[0][0] = 1'b1;
    to_send[0][0]     = tlp_count;
    while (delivered[0][0] < 5) step();
    corrupt_all_tlps[0] = 1'b1;
    victim = (highest_seq[0][0] + 1) & 32'hFFF;
    while (retrains[0] == 0 && cycle < 200000) step();
    if (retrains[0] == 0) begin
      fail("no retrain request");
      return;
    end
    $display("tb_link: retrain request at cycle %0d, oldest TLP seq %0d sent %0d times", cycle, victim,
             transmissions[0][0][victim]);
    if (transmissions[0][0][victim] != 4) fail($sformatf("retrain after %0d transmissions of seq %0d, 4 expected",
                                                         transmissions[0][0][victim], victim));
    if (replays[0][0] != 4) fail($sformatf("%0d replays before the retrain request, 4 expected", replays[0][0]));
    run(4);
    corrupt_all_tlps[0] = 1'b0;
    recover(400);
    drain(200000);
    if (retrains[0] != 1) fail($sformatf("%0d retrain requests, 1 expected", retrains[0]));
    if (transmissions[0][0][victim] < 5) fail("no replay after Recovery");
  endtask

  // A trigger goes between two replayed VC0 TLPs
  task automatic test_vc1_in_replay();
    int trigger_grant;
    int trigger_index;
    int vc0_started;
    bit found;

    vc0_forms         = 1;
    generate_on[0][0] = 1'b1;
    to_send[0][0]     = 12;
    corrupt_space[0]  = 0;
    corrupt_seq[0]    = 2;
    while (replayed_tlps[0] == 0 && cycle < 100000) step();
    if (replayed_tlps[0] == 0) begin
      fail("no VC0 replay");
      return;
    end
    inject_vc1[0] = 1'b1;
    while (inject_vc1[0]) step();
    trigger_grant = grant_cycle[0][1];
    drain(100000);

    found       = 1'b0;
    vc0_started = 0;
    foreach (sent[0][i]) begin
      if (sent[0][i].tlp && sent[0][i].space == 1) begin
        trigger_index = i;
        found         = 1'b1;
        break;
      end
      if (sent[0][i].tlp && sent[0][i].start >= trigger_grant) vc0_started++;
    end
    if (!found) begin
      fail("trigger never sent");
      return;
    end
    $display("tb_link: trigger granted at cycle %0d, sent at cycle %0d, %0d VC0 TLPs started in between",
             trigger_grant, sent[0][trigger_index].start, vc0_started);
    if (vc0_started > 1) fail("more than one VC0 TLP went ahead of the waiting trigger");
    begin
      bit earlier;
      bit later;

      earlier = 1'b0;
      later   = 1'b0;
      for (int i = trigger_index - 1; i >= 0; i--) begin
        if (sent[0][i].tlp) begin
          earlier = sent[0][i].space == 0 && sent[0][i].replayed;
          break;
        end
      end
      for (int i = trigger_index + 1; i < sent[0].size(); i++) begin
        if (sent[0][i].tlp) begin
          later = sent[0][i].space == 0 && sent[0][i].replayed;
          break;
        end
      end
      if (!earlier || !later) fail("the trigger did not go between two replayed VC0 TLPs");
      else $display("tb_link: trigger went between two replayed VC0 TLPs");
    end
  endtask

  // Ack and UpdateFC coalescing on VC0, at once on VC1
  task automatic test_coalesce();
    int acks [2];
    int updates_posted;
    int bytes;
    int start;
    int vc1_delivered;
    int worst;

    vc0_forms         = 1;
    generate_on[0][0] = 1'b1;
    to_send[0][0]     = tlp_count;
    start             = cycle;
    drain(400 * tlp_count + 20000);

    acks           = '{0, 0};
    updates_posted = 0;
    foreach (sent[1][i]) begin
      if (!sent[1][i].tlp && sent[1][i].start > start) begin
        if (sent[1][i].dllp_type == 32'h00 && sent[1][i].space == 0) acks[0]++;
        if (sent[1][i].dllp_type == 32'h80) updates_posted++;
      end
    end
    bytes = tlp_count * 285;
    $display("tb_link: %0d bytes of VC0 TLPs, %0d VC0 Acks, %0d UpdateFC-P", bytes, acks[0], updates_posted);
    if (acks[0] > bytes / 1024 + 3) fail("VC0 Acks are not coalesced per 1 KB");
    if (updates_posted > bytes / 1024 + 3 + (cycle - start) / (30 * US)) fail("VC0 UpdateFCs are not coalesced per 1 KB");
    if (acks[0] < bytes / 1024 / 2) fail("too few VC0 Acks");

    // VC1: each trigger acknowledged at the next packet boundary
    worst = 0;
    for (int i = 0; i < 6; i++) begin
      int sent_before;
      int delivered_at;

      inject_vc1[0] = 1'b1;
      vc1_delivered = delivered[0][1];
      while (delivered[0][1] == vc1_delivered) step();
      delivered_at = cycle;
      sent_before  = sent[1].size();
      while (sent[1].size() == sent_before || sent[1][sent[1].size() - 1].dllp_type != 32'h00
             || sent[1][sent[1].size() - 1].space != 1) begin
        step();
        if (cycle - delivered_at > 2000) break;
      end
      if (cycle - delivered_at > worst) worst = cycle - delivered_at;
      run(300);
    end
    $display("tb_link: VC1 Ack at most %0d cycles after its TLP arrived", worst);
    if (worst > 40) fail("VC1 Ack not sent at the next packet boundary");
  endtask

  // Replay buffer ECC: a single-bit error is corrected, a double-bit error
  // sends the TLP poisoned
  int ecc_corrected_count;
  int ecc_poisoned_count;

  task automatic test_ecc();
    int double_seq;
    int start_word;

    vc0_forms         = 1;
    generate_on[0][0] = 1'b1;
    to_send[0][0]     = 10;
    drop_all[1]       = 1'b1;
    corrupt_space[0]  = 0;
    corrupt_seq[0]    = 3;
    while (highest_seq[0][0] < 9 || monitor_in_packet[0]) step();
    run(200);

    // Payload DW 7 of a 3-DW write is beat 10, the low half of word 5. A
    // table entry holds the start word above the seven-bit beat count.
    double_seq = 6;
    start_word = int'(g_end[0].u_tx.u_replay0.g_table.u_table.g_block.memory[4][16:7]);
    ll_tx_ram_faults::flip(start_word + 5, 72'h8);
    start_word = int'(g_end[0].u_tx.u_replay0.g_table.u_table.g_block.memory[6][16:7]);
    ll_tx_ram_faults::flip(start_word + 5, 72'h2_0008);
    run(2);
    poison_index[0] = double_seq;
    poison_word     = 10;
    drop_all[1]     = 1'b0;
    drain(200000);
    $display("tb_link: %0d corrections, %0d poisoned TLPs", ecc_corrected_count, ecc_poisoned_count);
    if (ecc_corrected_count == 0) fail("single-bit error not corrected");
    if (ecc_poisoned_count != 1) fail("double-bit error did not poison exactly one TLP");
  endtask

  // A link reset in mid-traffic flushes both ends, and traffic restarts
  // from sequence 0 after a new flow-control initialization
  task automatic test_reset();
    int lost;

    for (int e = 0; e < 2; e++) begin
      for (int c = 0; c < 2; c++) begin
        generate_on[e][c] = 1'b1;
        to_send[e][c]     = c == 0 ? tlp_count : tlp_count / 4;
      end
    end
    while (delivered[0][0] < tlp_count / 3) step();
    lk_link_up    = 1'b0;
    lk_link_reset = 1'b1;
    step();
    lk_link_reset = 1'b0;
    lost = 0;
    for (int e = 0; e < 2; e++) begin
      feeder_flush(e);
      receive_flush(e);
      flight[e].delete();
      channel_in_packet[e] = 1'b0;
      monitor_in_packet[e] = 1'b0;
      open_channel[e]      = -1;
      for (int c = 0; c < 2; c++) begin
        lost += expected_length[e][c].size();
        expected_length[e][c].delete();
        expected_words[e][c].delete();
        highest_seq[e][c] = -1;
      end
    end
    run(20);
    if (link_up[0] || link_up[1] || tl_room[0] != 0 || tl_room[1] != 0) fail("link_up or room held through a link reset");
    reset_mark = sent[0].size();
    lk_link_up = 1'b1;
    $display("tb_link: link reset at cycle %0d, %0d granted TLPs lost with it", cycle, lost);
    drain(400 * tlp_count + 200000);
    begin
      bit first_tlp_seen;

      first_tlp_seen = 1'b0;
      for (int i = reset_mark; i < sent[0].size(); i++) begin
        if (sent[0][i].tlp && !first_tlp_seen) begin
          first_tlp_seen = 1'b1;
          if (sent[0][i].seq != 0) fail($sformatf("first TLP after the reset has seq %0d", sent[0][i].seq));
        end
      end
      if (!first_tlp_seen) fail("no TLP after the reset");
      if (!(reset_mark < sent[0].size() && !sent[0][reset_mark].tlp && sent[0][reset_mark].dllp_type == 32'h40))
        fail("the link did not restart with InitFC1");
    end
  endtask

  // A trigger granted while a VC0 TLP is on the wire and the next waits in
  // its own place goes ahead of the waiting one
  task automatic test_trigger_wait();
    int trigger_grant;
    int trigger_start;
    int late_vc0;

    vc0_forms         = 1;
    generate_on[0][0] = 1'b1;
    to_send[0][0]     = 20;
    while (delivered[0][0] < 5) step();

    // Granted late in a TLP, and its first word slow to come, so the
    // boundary is reached while the trigger is granted but not presented
    while (!(waiting[0][0] && monitor_in_packet[0] && monitor_symbols[0] > 240)) step();
    vc1_present_delay = 30;
    inject_vc1[0]     = 1'b1;
    while (inject_vc1[0]) step();
    trigger_grant = grant_cycle[0][1];
    drain(100000);

    trigger_start = -1;
    late_vc0      = 0;
    foreach (sent[0][i]) begin
      if (sent[0][i].tlp && sent[0][i].space == 1) begin
        trigger_start = sent[0][i].start;
        break;
      end
      if (sent[0][i].tlp && sent[0][i].start > trigger_grant + 8) late_vc0++;
    end
    $display("tb_link: trigger granted at cycle %0d with a VC0 TLP waiting, started %0d cycles later, %0d VC0 TLPs went first",
             trigger_grant, trigger_start - trigger_grant, late_vc0);
    if (trigger_start < 0) fail("trigger never sent");
    if (late_vc0 != 0) fail("a waiting VC0 TLP went ahead of the trigger");
    if (trigger_start - trigger_grant > 200) fail("trigger waited longer than one TLP on the wire");
  endtask

  // Sets and triggers at the boundaries of end 0
  // End 0 sends 256-byte writes back to back through os_tx, with its AOS
  // every 10 us and an extended AOS requested at a random time every 12 to
  // 20 us, as often as a card may ask. Triggers are granted at random times, so both kinds of set meet
  // VC1 grants at every phase of a boundary.
  int extension_at;

  task automatic test_set_order();
    int trigger_at;

    vc0_forms         = 1;
    lane_aos_us       = 16'd10;
    lane_real         = 1'b1;
    generate_on[0][0] = 1'b1;
    to_send[0][0]     = tlp_count;
    generate_on[1][0] = 1'b1;
    to_send[1][0]     = tlp_count / 8;
    extension_at      = cycle + $urandom_range(12 * US, 20 * US);
    trigger_at        = cycle + $urandom_range(0, 3 * US);
    while (to_send[0][0] > 0) begin
      step();
      if (cycle >= extension_at) extension_at = cycle + $urandom_range(12 * US, 20 * US);
      if (cycle >= trigger_at && !inject_vc1[0]) begin
        inject_vc1[0] = 1'b1;
        trigger_at    = cycle + $urandom_range(1, 3 * US);
      end
    end
    drain(400 * tlp_count + 200000);
    $display("tb_link: set_order: %0d triggers (%0d replayed), %0d granted with a set due, %0d sets (%0d extended AOS), most foreign columns before a trigger %0d (limit %0d), longest set wait %0d cycles (limit %0d)",
             stp_total, vc1_replayed, late_grants, set_starts, extended_starts, foreign_most, TRIGGER_FOREIGN_MOST,
             set_wait_most, SET_WAIT_MOST);
    if (trigger_foreign.size() != 0) fail($sformatf("%0d granted triggers never sent", trigger_foreign.size()));
    if (set_wait_most > SET_WAIT_MOST) fail("a set waited longer than 6 us");
    if (extended_starts < tlp_count / 40) fail("too few extended AOS to judge the order");
  endtask

  // A corrupted VC0 TLP is naked in both spaces and a VC1 TLP sent behind
  // it is replayed too
  task automatic test_bad_lcrc_spaces();
    vc0_forms         = 1;
    generate_on[0][0] = 1'b1;
    to_send[0][0]     = 10;
    corrupt_space[0]  = 0;
    corrupt_seq[0]    = 4;
    while (highest_seq[0][0] < 4) step();
    inject_vc1[0] = 1'b1;
    drain(100000);
    $display("tb_link: VC0 replays %0d, VC1 replays %0d", replays[0][0], replays[0][1]);
    if (replays[0][0] == 0 || replays[0][1] == 0) fail("both spaces were not replayed");
  endtask

  // UpdateFC refresh: the first UpdateFC of every type follows the
  // initialization at once, a type whose UpdateFCs flow is never refreshed,
  // and an idle type is refreshed 96 to 112 us after its last UpdateFC
  task automatic test_refresh();
    int start;
    int traffic_end;
    int count [2][6];
    int first [2][6];
    int last [2][6];
    int shortest;
    int longest;
    int acks;
    int updates;

    vc0_forms         = 1;
    generate_on[0][0] = 1'b1;
    to_send[0][0]     = tlp_count;
    start             = cycle;
    drain(400 * tlp_count + 20000);
    traffic_end = cycle;
    while (cycle < link_up_cycle[0] + 260 * US || cycle < link_up_cycle[1] + 260 * US) step();

    shortest = 1 << 30;
    longest  = 0;
    acks     = 0;
    updates  = 0;
    for (int d = 0; d < 2; d++) begin
      for (int t = 0; t < 6; t++) begin
        count[d][t] = 0;
        first[d][t] = -1;
        last[d][t]  = -1;
      end
      foreach (sent[d][i]) begin
        int t;

        if (sent[d][i].tlp) continue;
        if (d == 1 && sent[d][i].start > start + 5 * US && sent[d][i].start < traffic_end) begin
          if (sent[d][i].dllp_type == 32'h00 && sent[d][i].space == 0) acks++;
          if (sent[d][i].dllp_type == 32'h80) updates++;
        end
        if (sent[d][i].dllp_type < 32'h80 || sent[d][i].dllp_type > 32'hA1 || sent[d][i].dllp_type[3:1] != 3'b000)
          continue;
        t = 3 * (sent[d][i].dllp_type & 1) + ((sent[d][i].dllp_type >> 4) & 3);
        if (count[d][t] == 0) first[d][t] = sent[d][i].start;
        else if (!(d == 1 && t == 0)) begin
          if (sent[d][i].start - last[d][t] < shortest) shortest = sent[d][i].start - last[d][t];
          if (sent[d][i].start - last[d][t] > longest) longest = sent[d][i].start - last[d][t];
        end
        last[d][t] = sent[d][i].start;
        count[d][t]++;
      end
      for (int t = 0; t < 6; t++) begin
        if (first[d][t] < 0 || first[d][t] - link_up_cycle[d] > 2 * US)
          fail($sformatf("end %0d first UpdateFC of type %0d at cycle %0d, link up at %0d", d, t, first[d][t],
                         link_up_cycle[d]));
        if (!(d == 1 && t == 0) && count[d][t] < 3)
          fail($sformatf("end %0d idle type %0d sent %0d UpdateFCs in 260 us", d, t, count[d][t]));
      end
    end
    $display("tb_link: idle types refreshed every %0d to %0d cycles; end 1 sent %0d UpdateFC-P and %0d VC0 Acks under traffic",
             shortest, longest, updates, acks);
    if (shortest < 96 * US || longest > 115 * US) fail("idle refresh interval outside 96 to 115 us");
    if (updates > acks + 2) fail("UpdateFC-P refreshed while its UpdateFCs flow");
    if (acks < 10) fail("too little traffic to judge the refresh");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  // State is set up in a process of its own, so the main sequence never
  // takes a value for constant across a wait.
  initial begin
    rx_init_header = '0;
    rx_init_data   = '0;
    rx_init_header[0][0] = 8'd32; rx_init_data[0][0] = 12'd512;
    rx_init_header[0][1] = 8'd32; rx_init_data[0][1] = 12'd0;
    rx_init_header[0][2] = 8'd32; rx_init_data[0][2] = 12'd512;
    rx_init_header[1][0] = 8'd1;  rx_init_data[1][0] = 12'd1;
    rx_init_header[1][1] = 8'd1;  rx_init_data[1][1] = 12'd0;
    rx_init_header[1][2] = 8'd1;  rx_init_data[1][2] = 12'd1;
    for (int v = 0; v < 2; v++)
      for (int k = 0; k < 3; k++) rx_finite[v][k] = rx_init_header[v][k] != '0 || rx_init_data[v][k] != '0;
    vc0_forms     = 0;
    recoveries    = 0;
    vc1_present_delay = -1;
    lane_real      = 1'b0;
    lane_advance   = 1'b0;
    lane_tick      = 1'b0;
    lane_extension = 1'b0;
    lane_aos_us    = 16'd256;
    tick_count     = 0;
    extension_at   = -1;
    foreign_most   = 0;
    granted_total  = 0;
    granted_before = '{0, 0};
    stp_total      = 0;
    window_taken   = 0;
    set_starts     = 0;
    extended_starts = 0;
    vc0_during_sets = 0;
    set_seen       = 1'b0;
    current_vc0    = 1'b0;
    set_due_since  = 0;
    extension_due_since = 0;
    set_wait_most  = 0;
    aos_was_due    = 1'b0;
    extension_was_due = 1'b0;
    late_grants    = 0;
    chosen_open    = 1'b0;
    chosen_vc1     = 1'b0;
    vc1_seq_highest = -1;
    vc1_replayed   = 0;
    ecc_corrected_count = 0;
    ecc_poisoned_count  = 0;
    reset_mark    = 0;
    lk_link_up    = 1'b0;
    lk_link_reset = 1'b0;
    lk_recovery   = 1'b0;
    for (int e = 0; e < 2; e++) begin
      feeder_flush(e);
      receive_flush(e);
      tl_data[e]            = '0;
      lk_tx_ready[e]        = 1'b0;
      rx_tlp_space[e]       = 1'b0;
      rx_tlp_bytes[e]       = '0;
      rx_fc_init[e]         = 1'b0;
      rx_fc_second[e]       = 1'b0;
      rx_fc_vc[e]           = 1'b0;
      rx_fc_kind[e]         = '0;
      rx_fc_header[e]       = '0;
      rx_fc_data[e]         = '0;
      rx_acknak_nak[e]      = 1'b0;
      rx_acknak_space[e]    = 1'b0;
      rx_acknak_seq[e]      = '0;
      rx_ack_now[e]         = '0;
      rx_nak_request[e]     = '0;
      rx_tlp_good[e]        = 1'b0;
      rx_fc_valid[e]        = 1'b0;
      rx_acknak_valid[e]    = 1'b0;
      phase[e]              = e;
      rx_in_valid[e]        = 1'b0;
      rx_in_column[e]       = '0;
      rx_in_error[e]        = '0;
      vc1_release[e]        = 1'b0;
      vc1_release_due[e]    = -1;
      xb_transfers[e]       = '{0, 0};
      open_channel[e]       = -1;
      inject_vc1[e]         = 1'b0;
      corrupt_all_tlps[e]   = 1'b0;
      drop_all[e]           = 1'b0;
      poison_index[e]       = -1;
      corrupt_seq[e]        = -1;
      corrupt_space[e]      = 0;
      first_retrain_cycle[e] = -1;
      link_up_cycle[e]       = -1;
      for (int c = 0; c < 2; c++) begin
        generate_on[e][c] = 1'b0;
        to_send[e][c]     = 0;
        highest_seq[e][c] = -1;
      end
    end

  end

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "basic";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("tlps=%d", tlp_count)) tlp_count = 200;
    if (!$value$plusargs("drop=%d", drop_permille)) drop_permille = 0;
    if (!$value$plusargs("corrupt=%d", corrupt_permille)) corrupt_permille = 0;
    if (!$value$plusargs("slip=%d", slip_permille)) slip_permille = 0;
    void'($urandom(seed));

    start_link();
    $display("tb_link: %s, seed %0d, flow control initialized at cycle %0d", test, seed, cycle);
    case (test)
      "basic", "lossy": test_traffic();
      "rollover":       test_rollover();
      "vc1_replay":     test_vc1_in_replay();
      "coalesce":       test_coalesce();
      "ecc":            test_ecc();
      "trigger_wait":   test_trigger_wait();
      "set_order":      test_set_order();
      "bad_lcrc_spaces": test_bad_lcrc_spaces();
      "reset":          test_reset();
      "refresh":        test_refresh();
      default:          fail($sformatf("unknown test %s", test));
    endcase

    for (int e = 0; e < 2; e++) begin
      $display("tb_link: end %0d sent VC0 %0d VC1 %0d, delivered VC0 %0d VC1 %0d, replays %0d/%0d, replayed TLPs %0d, Naks %0d, retrains %0d",
               e, generated[e][0], generated[e][1], delivered[e][0], delivered[e][1], replays[e][0], replays[e][1],
               replayed_tlps[e], naks_sent[1 - e], retrains[e]);
      $display("tb_link: channel from end %0d dropped %0d, corrupted %0d, slipped %0d; far end saw %0d bad TLPs, %0d bad DLLPs, %0d duplicates",
               e, dropped[e], corrupted[e], slipped[e], bad_tlps[1 - e], bad_dllps[1 - e], duplicates[1 - e]);
    end
    if (REAL_RX) begin
      for (int r = 0; r < 2; r++) begin
        $display("tb_link: ll_rx of end %0d passed VC0 %0d VC1 %0d transfers to the crossbar", r,
                 xb_transfers[r][0], xb_transfers[r][1]);
        if (test != "reset" && (xb_transfers[r][0] != delivered[1 - r][0] || xb_transfers[r][1] != delivered[1 - r][1]))
          fail($sformatf("ll_rx of end %0d passed on another number of TLPs than were delivered", r));
      end
    end
    if (test == "lossy" && (replays[0][0] + replays[1][0] == 0 || naks_sent[0] + naks_sent[1] == 0))
      fail("the lossy channel caused no Nak or replay");
    if (errors == 0) $display("tb_link: PASS %s", test);
    else $display("tb_link: FAIL %s, %0d errors", test, errors);
    $finish;
  end

  initial begin
    #500ms;
    $display("tb_link: FAIL time-out");
    $finish;
  end

endmodule
