// ============================================================================
// tl_link.sv : transaction layer, link layer and traffic port of one link
// ============================================================================

module tl_link #(
  parameter logic [2:0] PORT          = 3'd0,
  parameter int         CYCLES_PER_US = 72
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  // Lane unit
  output logic         lk_tx_valid,
  output logic [26:0]  lk_tx_column,
  input  logic         lk_tx_ready,
  output logic         lk_tx_vc1_pending,
  input  logic         lk_rx_valid,
  input  logic [26:0]  lk_rx_column,
  input  logic [2:0]   lk_rx_error,
  input  logic         lk_link_up,
  input  logic         lk_link_reset,
  input  logic         lk_recovery,
  output logic         lk_retrain_request,

  // Transaction block
  input  logic         reg_sel,
  input  logic         reg_write,
  input  logic [5:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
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
  localparam logic [5:0] REPLAYS_VC0    = 6'h0B;
  localparam logic [5:0] REPLAYS_VC1    = 6'h0C;
  localparam logic [5:0] NAKS_RECEIVED  = 6'h0D;
  localparam logic [5:0] NAKS_SENT      = 6'h0E;
  localparam logic [5:0] NULLIFIED      = 6'h0F;
  localparam logic [5:0] SOURCE_DESC    = 6'h20;
  localparam logic [5:0] SOURCE_SEED    = 6'h25;
  localparam logic [5:0] SOURCE_PUSH    = 6'h26;
  localparam logic [5:0] SOURCE_CONTROL = 6'h27;
  localparam logic [5:0] SOURCE_STATUS  = 6'h28;
  localparam logic [5:0] SINK_CONTROL   = 6'h29;
  localparam logic [5:0] SINK_TRANSFERS = 6'h2A;
  localparam logic [5:0] SINK_SIGNATURE = 6'h2B;

  typedef enum logic [1:0] {IDLE, GATHER, ANSWER} access_t;

  access_t      access;
  logic         start;
  logic         write;
  logic         is_count;
  logic [31:0]  gathered;

  logic         mps_256;
  logic [7:0]   weight_vc0;
  logic [7:0]   weight_vc1;
  logic         counters_clear;
  logic [145:0] source_desc;
  logic [31:0]  source_seed;
  logic         source_push;
  logic         source_hold;
  logic         sink_hold;

  assign start    = access == IDLE && reg_sel;
  assign write    = start && reg_write;
  assign is_count = reg_addr[5:4] == 2'b01;

  always_ff @(posedge core_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      access <= IDLE;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= access == GATHER;
      reg_rdata <= '0;
      unique case (access)
        IDLE:    if (reg_sel) access <= GATHER;
        GATHER:  begin
          access    <= ANSWER;
          reg_rdata <= gathered;
        end
        default: access <= IDLE;
      endcase
    end
  end

  // Control
  always_ff @(posedge core_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      mps_256        <= 1'b1;
      weight_vc0     <= 8'd1;
      weight_vc1     <= 8'd8;
      counters_clear <= 1'b0;
      source_desc    <= '0;
      source_seed    <= '0;
      source_push    <= 1'b0;
      source_hold    <= 1'b1;
      sink_hold      <= 1'b0;
    end else begin
      counters_clear <= write && reg_addr == TL_CONTROL && reg_wdata[1];
      source_push    <= write && reg_addr == SOURCE_PUSH;
      if (write) begin
        unique case (reg_addr)
          TL_CONTROL:      mps_256 <= reg_wdata[0];
          TL_WEIGHTS:      {weight_vc1, weight_vc0} <= reg_wdata[15:0];
          SOURCE_DESC:     source_desc[31:0]    <= reg_wdata;
          SOURCE_DESC + 1: source_desc[63:32]   <= reg_wdata;
          SOURCE_DESC + 2: source_desc[95:64]   <= reg_wdata;
          SOURCE_DESC + 3: source_desc[127:96]  <= reg_wdata;
          SOURCE_DESC + 4: source_desc[145:128] <= reg_wdata[17:0];
          SOURCE_SEED:     source_seed <= reg_wdata;
          SOURCE_CONTROL:  source_hold <= reg_wdata[0];
          SINK_CONTROL:    sink_hold   <= reg_wdata[0];
          default: ;
        endcase
      end
    end
  end

  // ==========================================================================
  // Transmit-side event counters
  // ==========================================================================
  logic              ev_tlp_sent;
  logic              ev_tlp_nullified;
  logic [1:0]        ev_replay;
  logic              ev_nak_received;
  logic              ev_nak_sent;
  logic [5:0]        events;
  logic [5:0][15:0]  event_count;

  assign events = {ev_tlp_nullified, ev_nak_sent, ev_nak_received, ev_replay, ev_tlp_sent};

  always_ff @(posedge core_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      event_count <= '0;
    end else begin
      for (int e = 0; e < 6; e++) begin
        if (counters_clear)                          event_count[e] <= '0;
        else if (events[e] && event_count[e] != '1)  event_count[e] <= event_count[e] + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================
  logic              flow_up;
  logic              accepting;
  logic [31:0]       count_tlps_vc0;
  logic [31:0]       count_tlps_vc1;
  logic [31:0]       count_payload_dws;
  logic [15:0]       count_ecc_corrected;
  logic [15:0]       count_ecc_poisoned;
  logic [15:0]       count_discarded;
  logic [15:0]       count_value;
  logic [1:0][4:0]   source_entries;
  logic [15:0]       source_refused;
  logic [1:0][15:0]  sink_transfers;
  logic [31:0]       sink_signature;

  always_ff @(posedge core_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      gathered <= '0;
    end else if (access == GATHER && is_count) begin
      gathered <= 32'(count_value);
    end else if (start) begin
      unique case (reg_addr)
        TL_CONTROL:      gathered <= 32'(mps_256);
        TL_WEIGHTS:      gathered <= {16'h0, weight_vc1, weight_vc0};
        TL_STATUS:       gathered <= {30'h0, accepting, flow_up};
        TLPS_VC0:        gathered <= count_tlps_vc0;
        TLPS_VC1:        gathered <= count_tlps_vc1;
        PAYLOAD_DWS:     gathered <= count_payload_dws;
        ECC_CORRECTED:   gathered <= 32'(count_ecc_corrected);
        ECC_POISONED:    gathered <= 32'(count_ecc_poisoned);
        DISCARDED:       gathered <= 32'(count_discarded);
        TLPS_SENT:       gathered <= 32'(event_count[0]);
        REPLAYS_VC0:     gathered <= 32'(event_count[1]);
        REPLAYS_VC1:     gathered <= 32'(event_count[2]);
        NAKS_RECEIVED:   gathered <= 32'(event_count[3]);
        NAKS_SENT:       gathered <= 32'(event_count[4]);
        NULLIFIED:       gathered <= 32'(event_count[5]);
        SOURCE_DESC:     gathered <= source_desc[31:0];
        SOURCE_DESC + 1: gathered <= source_desc[63:32];
        SOURCE_DESC + 2: gathered <= source_desc[95:64];
        SOURCE_DESC + 3: gathered <= source_desc[127:96];
        SOURCE_DESC + 4: gathered <= 32'(source_desc[145:128]);
        SOURCE_SEED:     gathered <= source_seed;
        SOURCE_CONTROL:  gathered <= 32'(source_hold);
        SOURCE_STATUS:   gathered <= {source_refused, 3'h0, source_entries[1], 3'h0, source_entries[0]};
        SINK_CONTROL:    gathered <= 32'(sink_hold);
        SINK_TRANSFERS:  gathered <= {sink_transfers[1], sink_transfers[0]};
        SINK_SIGNATURE:  gathered <= sink_signature;
        default:         gathered <= '0;
      endcase
    end
  end

  // ==========================================================================
  // Traffic port
  // ==========================================================================
  logic [1:0]          egress_valid;
  logic [1:0][2:0]     egress_ready;
  logic [1:0]          egress_sop;
  logic [1:0]          egress_eop;
  logic [1:0][1:0]     egress_kind;
  logic [1:0][145:0]   egress_desc;
  logic [1:0][31:0]    egress_data;
  logic [1:0]          ingress_valid;
  logic [1:0][2:0]     ingress_ready;
  logic [1:0]          ingress_sop;
  logic [1:0]          ingress_eop;
  // The sink takes every kind alike
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][1:0]     ingress_kind;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0][145:0]   ingress_desc;
  logic [1:0][31:0]    ingress_data;
  logic                ingress_release;

  traffic_port u_traffic (
    .core_clk,
    .core_rst_n (link_rst_n),
    .push           (source_push),
    .push_desc      (source_desc),
    .push_seed      (source_seed),
    .source_hold,
    .sink_hold,
    .counters_clear,
    .source_entries,
    .source_refused,
    .sink_transfers,
    .sink_signature,
    .out_valid      (egress_valid),
    .out_ready      (egress_ready),
    .out_sop        (egress_sop),
    .out_eop        (egress_eop),
    .out_kind       (egress_kind),
    .out_desc       (egress_desc),
    .out_data       (egress_data),
    .in_valid       (ingress_valid),
    .in_ready       (ingress_ready),
    .in_sop         (ingress_sop),
    .in_eop         (ingress_eop),
    .in_desc        (ingress_desc),
    .in_data        (ingress_data),
    .vc1_release    (ingress_release)
  );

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
    .xb_valid            (egress_valid),
    .xb_ready            (egress_ready),
    .xb_sop              (egress_sop),
    .xb_eop              (egress_eop),
    .xb_kind             (egress_kind),
    .xb_desc             (egress_desc),
    .xb_data             (egress_data),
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
    .vc1_release         (),
    .vc1_release_port    (),
    .counters_clear,
    .count_tlps_vc0,
    .count_tlps_vc1,
    .count_payload_dws,
    .count_ecc_corrected,
    .count_ecc_poisoned,
    .count_discarded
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
    .lk_tx_vc1_pending,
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
    .xb_valid           (ingress_valid),
    .xb_ready           (ingress_ready),
    .xb_sop             (ingress_sop),
    .xb_eop             (ingress_eop),
    .xb_kind            (ingress_kind),
    .xb_desc            (ingress_desc),
    .xb_data            (ingress_data),
    .vc1_release        (ingress_release),
    .count_clear        (counters_clear),
    .count_select       (reg_addr[3:0]),
    .count_value,
    .ev_tlp_sent,
    .ev_tlp_nullified,
    .ev_replay,
    .ev_nak_received,
    .ev_nak_sent,
    .ev_ecc_corrected   (),
    .ev_ecc_poisoned    ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
