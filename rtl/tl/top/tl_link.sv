// ============================================================================
// tl_link.sv : transaction and link layer of one link
// ============================================================================

module tl_link #(
  parameter logic [2:0] PORT          = 3'd0,
  parameter int         CYCLES_PER_US = 72,
  // The test configuration ends the crossbar ports in a traffic port
  parameter bit         TRAFFIC_PORT  = 1'b0
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  // Lane unit
  output logic         lk_tx_valid,
  output logic [26:0]  lk_tx_column,
  input  logic         lk_tx_ready,
  output logic         lk_tx_pending,
  input  logic         lk_tx_set_due,
  input  logic         lk_rx_valid,
  input  logic [26:0]  lk_rx_column,
  input  logic [2:0]   lk_rx_error,
  input  logic         lk_link_up,
  input  logic         lk_link_reset,
  input  logic         lk_recovery,
  output logic         lk_retrain_request,

  // Transmit descriptor store failure
  output logic         tx_link_error,

  // Crossbar output, into the transmit assembler
  input  logic [1:0]         egress_valid,
  output logic [1:0][2:0]    egress_ready,
  input  logic [1:0]         egress_sop,
  input  logic [1:0]         egress_eop,
  input  logic [1:0][1:0]    egress_kind,
  input  logic [1:0][145:0]  egress_desc,
  input  logic [1:0][31:0]   egress_data,
  output logic               egress_release,
  output logic [2:0]         egress_release_port,

  // Crossbar input, from the receive path
  output logic [1:0]         ingress_valid,
  input  logic [1:0][2:0]    ingress_ready,
  output logic [1:0]         ingress_sop,
  output logic [1:0]         ingress_eop,
  output logic [1:0][1:0]    ingress_kind,
  output logic [1:0][145:0]  ingress_desc,
  output logic [1:0][31:0]   ingress_data,
  input  logic               ingress_release,

  // Link state and statistics events
  output logic               link_up,
  output logic               link_down,
  output logic [3:0]         stat_events,

  // Transaction block
  input  logic         reg_sel,
  input  logic         reg_write,
  input  logic [5:0]   reg_addr,
  // Only the traffic port's staged words take the upper half
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         reg_ack,
  output logic [31:0]  reg_rdata
);

  // ==========================================================================
  // Local reset release
  // ==========================================================================
  // The core reset comes from one register for the whole die, so the link
  // releases its own copy two cycles later and its recovery paths stay short.
  // keep stops Yosys from merging the copies of different blocks.
  logic link_rst_n;
  logic release_meta;

  (* keep *) always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) {link_rst_n, release_meta} <= 2'b00;
    else             {link_rst_n, release_meta} <= {release_meta, 1'b1};
  end

  // ==========================================================================
  // Registers
  // ==========================================================================
  localparam logic [5:0] TL_CONTROL     = 6'h00;
  localparam logic [5:0] TL_WEIGHTS     = 6'h01;
  localparam logic [5:0] TL_STATUS      = 6'h02;
  localparam logic [5:0] TLPS_VC0       = 6'h04;
  localparam logic [5:0] TLPS_VC1       = 6'h05;
  localparam logic [5:0] PAYLOAD_DWS    = 6'h06;
  localparam logic [5:0] ECC_CORRECTED  = 6'h07;
  localparam logic [5:0] ECC_POISONED   = 6'h08;
  localparam logic [5:0] DISCARDED      = 6'h09;
  localparam logic [5:0] TLPS_SENT      = 6'h0A;
  localparam logic [5:0] NULLIFIED      = 6'h0F;
  localparam logic [5:0] SOURCE_DESC    = 6'h20;
  localparam logic [5:0] SOURCE_SEED    = 6'h25;
  localparam logic [5:0] SOURCE_PUSH    = 6'h26;
  localparam logic [5:0] SOURCE_CONTROL = 6'h27;
  localparam logic [5:0] SOURCE_STATUS  = 6'h28;
  localparam logic [5:0] SINK_CONTROL   = 6'h29;
  localparam logic [5:0] SINK_TRANSFERS = 6'h2A;
  localparam logic [5:0] SINK_SIGNATURE = 6'h2B;

  typedef enum logic [2:0] {IDLE, GATHER, ANSWER, SPACE, SPACE_LAST} access_t;

  access_t      access;
  logic         start;
  logic         write;
  /* verilator lint_off UNUSEDSIGNAL */
  logic         staged;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         storing;

  logic         mps_256;
  logic [7:0]   weight_vc0;
  logic [7:0]   weight_vc1;
  logic         counters_clear;
  logic         source_hold;
  logic         sink_hold;

  // A push is stored over a few cycles, and the next access waits for it.
  // Accesses start at least five cycles apart, which the event counters
  // rely on. The bus slice in front allows no closer spacing anyway.
  assign start       = access == IDLE && reg_sel && !storing;
  assign write       = start && reg_write;
  assign staged      = reg_addr >= SOURCE_DESC && reg_addr <= SOURCE_SEED;

  always_ff @(posedge core_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      access  <= IDLE;
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= access == GATHER;
      unique case (access)
        IDLE:     if (start) access <= GATHER;
        GATHER:   access <= ANSWER;
        ANSWER:   access <= SPACE;
        SPACE:    access <= SPACE_LAST;
        default:  access <= IDLE;
      endcase
    end
  end

  // Control
  // The clear pulse is held high during a reset, so every counter that it
  // clears needs no reset of its own.
  always_ff @(posedge core_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      mps_256        <= 1'b1;
      weight_vc0     <= 8'd1;
      weight_vc1     <= 8'd8;
      counters_clear <= 1'b1;
      source_hold    <= 1'b1;
      sink_hold      <= 1'b0;
    end else begin
      counters_clear <= write && reg_addr == TL_CONTROL && reg_wdata[1];
      if (write) begin
        unique case (reg_addr)
          TL_CONTROL:     mps_256 <= reg_wdata[0];
          TL_WEIGHTS:     {weight_vc1, weight_vc0} <= reg_wdata[15:0];
          SOURCE_CONTROL: source_hold <= reg_wdata[0];
          SINK_CONTROL:   sink_hold   <= reg_wdata[0];
          default: ;
        endcase
      end
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================
  // The source is picked when the access starts and its value is taken a
  // cycle later, when the RAMs have been read. The counters and the staged
  // words need no pick, because their RAMs read zero after the start of an
  // access that does not read them. The receive counters of the link layer
  // are read from their RAM in the cycle after the start, like the others.
  typedef enum int {
    PICK_CONTROL,
    PICK_WEIGHTS,
    PICK_STATUS,
    PICK_TLPS_VC0,
    PICK_TLPS_VC1,
    PICK_PAYLOAD,
    PICK_ECC_CORRECTED,
    PICK_ECC_POISONED,
    PICK_DISCARDED,
    PICK_SOURCE_CONTROL,
    PICK_SOURCE_STATUS,
    PICK_SINK_CONTROL,
    PICK_SIGNATURE,
    PICK_RX_COUNT,
    PICKS
  } pick_t;

  logic              flow_up;
  logic              accepting;
  logic [7:0]        tx_store_failures;
  logic              vc1_credit_short;
  logic [31:0]       count_tlps_vc0;
  logic [31:0]       count_tlps_vc1;
  logic [31:0]       count_payload_dws;
  logic [15:0]       count_ecc_corrected;
  logic [15:0]       count_ecc_poisoned;
  logic [15:0]       count_discarded;
  logic [31:0]       staged_word;
  logic [31:0]       counter_value;
  logic              counted;
  logic              ev_tlp_sent;
  logic              ev_tlp_nullified;
  logic [1:0]        ev_replay;
  logic              ev_nak_received;
  logic              ev_nak_sent;
  logic              ev_ecc_corrected;
  logic              ev_ecc_poisoned;
  logic              ev_lcrc_error;
  logic [1:0][4:0]   source_entries;
  logic [31:0]       sink_signature;
  logic [15:0]       rx_count;
  logic [PICKS-1:0]  pick;
  logic [PICKS-1:0]  pick_next;
  logic [31:0]       read_value;

  always_comb begin
    pick_next = '0;
    unique case (reg_addr)
      TL_CONTROL:      pick_next[PICK_CONTROL]        = 1'b1;
      TL_WEIGHTS:      pick_next[PICK_WEIGHTS]        = 1'b1;
      TL_STATUS:       pick_next[PICK_STATUS]         = 1'b1;
      TLPS_VC0:        pick_next[PICK_TLPS_VC0]       = 1'b1;
      TLPS_VC1:        pick_next[PICK_TLPS_VC1]       = 1'b1;
      PAYLOAD_DWS:     pick_next[PICK_PAYLOAD]        = 1'b1;
      ECC_CORRECTED:   pick_next[PICK_ECC_CORRECTED]  = 1'b1;
      ECC_POISONED:    pick_next[PICK_ECC_POISONED]   = 1'b1;
      DISCARDED:       pick_next[PICK_DISCARDED]      = 1'b1;
      SOURCE_CONTROL:  pick_next[PICK_SOURCE_CONTROL] = 1'b1;
      SOURCE_STATUS:   pick_next[PICK_SOURCE_STATUS]  = 1'b1;
      SINK_CONTROL:    pick_next[PICK_SINK_CONTROL]   = 1'b1;
      SINK_SIGNATURE:  pick_next[PICK_SIGNATURE]      = 1'b1;
      default:         pick_next[PICK_RX_COUNT]       = reg_addr[5:4] == 2'b01;
    endcase
  end

  // The event counters of the traffic port read in place of a pick
  assign counted = (reg_addr >= TLPS_SENT && reg_addr <= NULLIFIED) || reg_addr == SOURCE_STATUS ||
                   reg_addr == SINK_TRANSFERS;

  always_ff @(posedge core_clk or negedge link_rst_n) begin
    if (!link_rst_n) pick <= '0;
    else             pick <= start && !reg_write ? pick_next : '0;
  end

  always_comb begin
    read_value = counter_value | staged_word;
    if (pick[PICK_CONTROL])        read_value |= 32'(mps_256);
    if (pick[PICK_WEIGHTS])        read_value |= {16'h0, weight_vc1, weight_vc0};
    if (pick[PICK_STATUS])         read_value |= {16'h0, tx_store_failures, 5'h0, vc1_credit_short, accepting, flow_up};
    if (pick[PICK_TLPS_VC0])       read_value |= count_tlps_vc0;
    if (pick[PICK_TLPS_VC1])       read_value |= count_tlps_vc1;
    if (pick[PICK_PAYLOAD])        read_value |= count_payload_dws;
    if (pick[PICK_ECC_CORRECTED])  read_value |= 32'(count_ecc_corrected);
    if (pick[PICK_ECC_POISONED])   read_value |= 32'(count_ecc_poisoned);
    if (pick[PICK_DISCARDED])      read_value |= 32'(count_discarded);
    if (pick[PICK_SOURCE_CONTROL]) read_value |= 32'(source_hold);
    if (pick[PICK_SOURCE_STATUS])  read_value |= {19'h0, source_entries[1], 3'h0, source_entries[0]};
    if (pick[PICK_SINK_CONTROL])   read_value |= 32'(sink_hold);
    if (pick[PICK_SIGNATURE])      read_value |= sink_signature;
    if (pick[PICK_RX_COUNT])       read_value |= 32'(rx_count);
  end

  // The RAMs show the folds between accesses, so the read data is cleared
  // outside the answer
  always_ff @(posedge core_clk) begin
    if (access != GATHER) reg_rdata <= '0;
    else                  reg_rdata <= read_value;
  end

  // ==========================================================================
  // Crossbar ports
  // ==========================================================================
  logic [1:0]          tx_xb_valid;
  logic [1:0][2:0]     tx_xb_ready;
  logic [1:0]          tx_xb_sop;
  logic [1:0]          tx_xb_eop;
  logic [1:0][1:0]     tx_xb_kind;
  logic [1:0][145:0]   tx_xb_desc;
  logic [1:0][31:0]    tx_xb_data;
  logic                tx_release;
  logic [2:0]          tx_release_port;
  logic [1:0]          rx_xb_valid;
  logic [1:0][2:0]     rx_xb_ready;
  logic [1:0]          rx_xb_sop;
  logic [1:0]          rx_xb_eop;
  logic [1:0][1:0]     rx_xb_kind;
  logic [1:0][145:0]   rx_xb_desc;
  logic [1:0][31:0]    rx_xb_data;
  logic                rx_release;
  logic [5:0]          link_events;

  assign link_events = {ev_tlp_nullified, ev_nak_sent, ev_nak_received, ev_replay, ev_tlp_sent};

  if (TRAFFIC_PORT) begin : g_traffic
    traffic_port u_traffic (
      .core_clk,
      .core_rst_n     (link_rst_n),
      .stage_write    (write && staged),
      .stage_word     (reg_addr[2:0]),
      .stage_wdata    (reg_wdata),
      .stage_blank    (start && (reg_write || !staged)),
      .stage_rdata    (staged_word),
      .push           (write && reg_addr == SOURCE_PUSH),
      .storing,
      .source_hold,
      .sink_hold,
      .counters_clear,
      .source_entries,
      .sink_signature,
      .link_events,
      .access_start   (start),
      .count_read     (!reg_write && counted),
      .count_slot     (reg_addr[5] ? {2'b00, reg_addr[1]} : reg_addr[2:0]),
      .counter_value,
      .out_valid      (tx_xb_valid),
      .out_ready      (tx_xb_ready),
      .out_sop        (tx_xb_sop),
      .out_eop        (tx_xb_eop),
      .out_kind       (tx_xb_kind),
      .out_desc       (tx_xb_desc),
      .out_data       (tx_xb_data),
      .in_valid       (rx_xb_valid),
      .in_ready       (rx_xb_ready),
      .in_sop         (rx_xb_sop),
      .in_eop         (rx_xb_eop),
      .in_desc        (rx_xb_desc),
      .in_data        (rx_xb_data),
      .vc1_release    (rx_release)
    );

    // The crossbar sees the link down and idle
    assign egress_ready        = '0;
    assign egress_release      = 1'b0;
    assign egress_release_port = '0;
    assign ingress_valid       = '0;
    assign ingress_sop         = '0;
    assign ingress_eop         = '0;
    assign ingress_kind        = '0;
    assign ingress_desc        = '0;
    assign ingress_data        = '0;
  end else begin : g_crossbar
    tl_event_counters u_counters (
      .core_clk,
      .core_rst_n     (link_rst_n),
      .counters_clear,
      .events         ({3'b000, link_events}),
      .access_start   (start),
      .count_read     (!reg_write && counted),
      .count_slot     (reg_addr[5] ? {2'b00, reg_addr[1]} : reg_addr[2:0]),
      .counter_value
    );

    assign staged_word    = '0;
    assign storing        = 1'b0;
    assign source_entries = '0;
    assign sink_signature = '0;

    assign tx_xb_valid         = egress_valid;
    assign egress_ready        = tx_xb_ready;
    assign tx_xb_sop           = egress_sop;
    assign tx_xb_eop           = egress_eop;
    assign tx_xb_kind          = egress_kind;
    assign tx_xb_desc          = egress_desc;
    assign tx_xb_data          = egress_data;
    assign egress_release      = tx_release;
    assign egress_release_port = tx_release_port;
    assign ingress_valid       = rx_xb_valid;
    assign rx_xb_ready         = ingress_ready;
    assign ingress_sop         = rx_xb_sop;
    assign ingress_eop         = rx_xb_eop;
    assign ingress_kind        = rx_xb_kind;
    assign ingress_desc        = rx_xb_desc;
    assign ingress_data        = rx_xb_data;
    assign rx_release          = ingress_release;
  end

  // ==========================================================================
  // Link state and statistics
  // ==========================================================================
  // The crossbar takes the link as up while the assembler accepts, and a
  // fall of accepting is the link-down event, in the same cycle as link_up
  // falls. The test configuration keeps its links away from the crossbar.
  logic [1:0] payload_taken;
  logic [1:0] payload_backlog;
  logic [2:0] payload_sum;

  always_ff @(posedge core_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      link_up   <= 1'b0;
      link_down <= 1'b0;
    end else begin
      link_up   <= accepting && !TRAFFIC_PORT;
      link_down <= link_up && !(accepting && !TRAFFIC_PORT);
    end
  end

  // Payload DWs leaving the receive path. Both channels can pass one in a
  // cycle, so a second waits in a backlog for the next cycle.
  for (genvar vc = 0; vc < 2; vc++) begin : g_payload
    assign payload_taken[vc] = rx_xb_valid[vc] && !rx_xb_sop[vc] && rx_xb_kind[vc] != 2'd3
                               && rx_xb_ready[vc][rx_xb_kind[vc]];
  end

  assign payload_sum = 3'(payload_backlog) + 3'(payload_taken[0]) + 3'(payload_taken[1]);

  always_ff @(posedge core_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      payload_backlog <= '0;
      stat_events     <= '0;
    end else begin
      payload_backlog <= payload_sum == 3'd0 ? 2'd0 : payload_sum >= 3'd4 ? 2'd3 : 2'(payload_sum - 3'd1);
      stat_events     <= {ev_ecc_poisoned, ev_lcrc_error, ev_ecc_corrected, payload_sum != 3'd0};
    end
  end

  // ==========================================================================
  // Transmit assembler
  // ==========================================================================
  logic [1:0]        tl_room;
  logic [1:0]        tl_grant;
  logic [1:0]        tl_valid;
  logic [1:0]        tl_ready;
  logic [1:0]        tl_start;
  logic [1:0]        tl_end;
  logic [1:0][31:0]  tl_data;
  logic              fc_valid;
  logic              fc_init;
  logic              fc_vc;
  logic [1:0]        fc_kind;
  logic [7:0]        fc_header;
  logic [11:0]       fc_data;

  /* verilator lint_off PINCONNECTEMPTY */
  tx_assembler u_assembler (
    .core_clk,
    .core_rst_n (link_rst_n),
    .xb_valid            (tx_xb_valid),
    .xb_ready            (tx_xb_ready),
    .xb_sop              (tx_xb_sop),
    .xb_eop              (tx_xb_eop),
    .xb_kind             (tx_xb_kind),
    .xb_desc             (tx_xb_desc),
    .xb_data             (tx_xb_data),
    .accepting,
    .tl_room,
    .tl_grant,
    .tl_valid,
    .tl_ready,
    .tl_start,
    .tl_end,
    .tl_data,
    .link_up             (flow_up),
    .mps_256,
    .fc_valid,
    .fc_init,
    .fc_vc,
    .fc_kind,
    .fc_header,
    .fc_data,
    .weight_vc0,
    .weight_vc1,
    .vc1_release         (tx_release),
    .vc1_release_port    (tx_release_port),
    .counters_clear,
    .count_tlps_vc0,
    .count_tlps_vc1,
    .count_payload_dws,
    .count_ecc_corrected,
    .count_ecc_poisoned,
    .count_discarded,
    .count_store_failed  (tx_store_failures),
    .link_error          (tx_link_error),
    .vc1_credit_short
  );

  // ==========================================================================
  // Link layer
  // ==========================================================================
  link_layer #(
    .PORT          (PORT),
    .CYCLES_PER_US (CYCLES_PER_US)
  ) u_link_layer (
    .core_clk,
    .core_rst_n (link_rst_n),
    .lk_tx_valid,
    .lk_tx_column,
    .lk_tx_ready,
    .lk_tx_pending,
    .lk_tx_set_due,
    .lk_rx_valid,
    .lk_rx_column,
    .lk_rx_error,
    .lk_link_up,
    .lk_link_reset,
    .lk_recovery,
    .lk_retrain_request,
    .tl_room,
    .tl_grant,
    .tl_valid,
    .tl_ready,
    .tl_start,
    .tl_end,
    .tl_data,
    .link_up            (flow_up),
    .fc_valid,
    .fc_init,
    .fc_vc,
    .fc_kind,
    .fc_header,
    .fc_data,
    .xb_valid           (rx_xb_valid),
    .xb_ready           (rx_xb_ready),
    .xb_sop             (rx_xb_sop),
    .xb_eop             (rx_xb_eop),
    .xb_kind            (rx_xb_kind),
    .xb_desc            (rx_xb_desc),
    .xb_data            (rx_xb_data),
    .vc1_release        (rx_release),
    .count_clear        (counters_clear),
    .count_select       (reg_addr[3:0]),
    .count_value        (rx_count),
    .ev_tlp_sent,
    .ev_tlp_nullified,
    .ev_replay,
    .ev_nak_received,
    .ev_nak_sent,
    .ev_ecc_corrected,
    .ev_ecc_poisoned,
    .ev_lcrc_error
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
