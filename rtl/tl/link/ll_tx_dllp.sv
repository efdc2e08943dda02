// ============================================================================
// ll_tx_dllp.sv : DLLP schedule and flow-control initialization
// ============================================================================

module ll_tx_dllp
  import ll_tx_pkg::*;
#(
  parameter int QUIET_US        = 10,
  parameter int REFRESH_TICK_US = 16,
  parameter int REFRESH_TICKS   = 7,
  parameter int INIT_GAP_US     = 2,
  parameter int COALESCE      = 1024
) (
  input  logic                   core_clk,
  input  logic                   flush,
  input  logic                   link_up,
  input  logic                   us_tick,

  // Receive side
  input  logic [1:0][11:0]       rx_ack_seq,
  input  logic [1:0]             rx_ack_now,
  input  logic [1:0]             rx_nak_request,
  input  logic                   rx_tlp_good,
  input  logic                   rx_tlp_space,
  input  logic [12:0]            rx_tlp_bytes,
  input  logic                   rx_fc_valid,
  input  logic                   rx_fc_init,
  input  logic                   rx_fc_second,
  input  logic                   rx_fc_vc,
  input  logic [1:0]             rx_fc_kind,
  input  logic [7:0]             rx_fc_header,
  input  logic [11:0]            rx_fc_data,
  input  logic [1:0][2:0]        rx_finite,
  output logic [2:0]             tx_limit_type,
  input  logic [7:0]             rx_chosen_header,
  input  logic [11:0]            rx_chosen_data,
  input  logic                   rx_chosen_free,
  input  logic [1:0][2:0]        rx_limit_moved,

  // Framer
  output logic                   dllp_valid,
  output logic [47:0]            dllp_bytes,
  input  logic                   dllp_take,

  // State
  output logic                   fc_active,
  output logic                   dl_up,

  // Transmit assembler
  output logic                   fc_valid,
  output logic                   fc_init,
  output logic                   fc_vc,
  output logic [1:0]             fc_kind,
  output logic [7:0]             fc_header,
  output logic [11:0]            fc_data,

  output logic                   nak_sent
);

  // The timers count microsecond ticks as runs of ones in shift registers,
  // which need no adders or compares
  localparam int INTERVAL_BITS  = (REFRESH_TICK_US > INIT_GAP_US ? REFRESH_TICK_US : INIT_GAP_US) - 1;

  // Items in priority order: VC1 Nak, Ack, UpdateFCs, then VC0, then InitFC
  localparam int ITEM_NAK1  = 0;
  localparam int ITEM_ACK1  = 1;
  localparam int ITEM_UPD1  = 2;
  localparam int ITEM_NAK0  = 5;
  localparam int ITEM_ACK0  = 6;
  localparam int ITEM_UPD0  = 7;
  localparam int ITEM_INIT  = 10;
  localparam int ITEMS      = 11;

  typedef enum logic [1:0] {FC_IDLE, FC_INIT1, FC_INIT2, FC_DONE} fc_state_t;

  fc_state_t fc_state;

  assign fc_active = fc_state == FC_INIT2 || fc_state == FC_DONE;
  assign dl_up     = fc_state == FC_DONE;

  // Flat view of the six credit types, t = 3v + k
  logic [5:0]       finite;
  logic [5:0]       moved;

  always_comb begin
    for (int v = 0; v < 2; v++) begin
      for (int k = 0; k < 3; k++) begin
        finite[3*v + k]       = rx_finite[v][k];
        moved[3*v + k]        = rx_limit_moved[v][k];
      end
    end
  end

  // ==========================================================================
  // Owed and due items
  // ==========================================================================
  logic [1:0][11:0] last_ack;
  logic [1:0]       nak_due;
  logic [1:0]       now_due;
  logic             ack0_flagged;
  logic [5:0]       moved_late;
  logic [5:0]       update_owed;
  logic [2:0]       update_flagged;
  logic [5:0]       refresh;
  logic [5:0]       recorded;
  logic [2:0]       init_index;
  logic             init_round;

  // Refresh ticks since the last UpdateFC of each type
  logic [5:0][REFRESH_TICKS-1:0] age;
  logic [5:0]                    update_taken;

  logic [1:0]       ack_owed;

  always_comb begin
    for (int s = 0; s < 2; s++) ack_owed[s] = rx_ack_seq[s] != last_ack[s];
    for (int t = 0; t < 6; t++) refresh[t] = finite[t] && age[t][REFRESH_TICKS-1];
  end

  logic [ITEMS-1:0] due;

  always_comb begin
    due            = '0;
    due[ITEM_NAK1] = nak_due[1];
    due[ITEM_ACK1] = now_due[1] || ack_owed[1];
    due[ITEM_NAK0] = nak_due[0];
    due[ITEM_ACK0] = now_due[0] || ack0_flagged;
    for (int k = 0; k < 3; k++) begin
      due[ITEM_UPD1 + k] = dl_up && (refresh[3 + k] || update_owed[3 + k]);
      due[ITEM_UPD0 + k] = dl_up && (refresh[k] || update_flagged[k]);
    end
    due[ITEM_INIT] = (fc_state == FC_INIT1 || fc_state == FC_INIT2) && init_round;
  end

  // Highest priority item and its four bytes
  logic [3:0]  pick;
  logic        pick_space;
  logic        pick_nak;
  logic [2:0]  pick_type;
  logic [2:0]  credit_type;
  logic [31:0] content;
  logic [11:0] pick_seq;
  logic [7:0]  pick_header;
  logic [11:0] pick_data;

  // Kind in bits 5:4 and channel in bit 0 of the type byte
  function automatic logic [7:0] type_code(input logic [2:0] t);
    unique case (t)
      3'd0:    return 8'h00;
      3'd1:    return 8'h10;
      3'd2:    return 8'h20;
      3'd3:    return 8'h01;
      3'd4:    return 8'h11;
      default: return 8'h21;
    endcase
  endfunction

  // The highest due item is registered before its content is built.
  // Nothing is offered for two cycles after a take, so a registered item
  // that was just sent cannot be chosen twice.
  logic [3:0] pick_next;
  logic [3:0] pick_q;
  logic       taken;

  always_comb begin
    pick_next = 4'(ITEMS);
    for (int i = ITEMS - 1; i >= 0; i--) begin
      if (due[i]) pick_next = 4'(i);
    end
  end

  always_comb begin
    pick = pick_q;

    pick_space  = pick == 4'(ITEM_NAK1) || pick == 4'(ITEM_ACK1);
    pick_nak    = pick == 4'(ITEM_NAK1) || pick == 4'(ITEM_NAK0);
    pick_type   = pick >= 4'(ITEM_UPD0) ? 3'(pick - 4'(ITEM_UPD0)) : 3'(pick - 4'(ITEM_UPD1) + 4'd3);
    pick_seq    = rx_ack_seq[pick_space];

    // InitFCs read the current limits, which hold the initial values until
    // the first TLP is accepted, and that ends the InitFC rounds. The limit
    // comes from the receive side's own limit multiplexer, which the credit
    // adder takes first, so a choice is offered only from a cycle in which
    // the multiplexer was free or the item needs no limit.
    credit_type = pick == 4'(ITEM_INIT) ? init_index : pick_type;
  end

  // Kept apart from the choice above, which reaches the receive side
  always_comb begin
    pick_header = rx_chosen_header;
    pick_data   = rx_chosen_data;
    content     = '0;
    unique case (pick)
      4'(ITEM_NAK1), 4'(ITEM_ACK1), 4'(ITEM_NAK0), 4'(ITEM_ACK0): begin
        content  = {pick_nak ? DLLP_NAK : DLLP_ACK, 8'h00, pick_space, 3'b000, pick_seq};
      end
      4'(ITEM_UPD1), 4'(ITEM_UPD1 + 1), 4'(ITEM_UPD1 + 2),
      4'(ITEM_UPD0), 4'(ITEM_UPD0 + 1), 4'(ITEM_UPD0 + 2): begin
        content     = {DLLP_UPDATEFC | type_code(pick_type), 2'b00, pick_header, 2'b00, pick_data};
      end
      4'(ITEM_INIT): begin
        content     = {(fc_state == FC_INIT2 ? DLLP_INITFC2 : DLLP_INITFC1) | type_code(init_index),
                       2'b00, pick_header, 2'b00, pick_data};
      end
      default: ;
    endcase
  end

  assign tx_limit_type = credit_type;

  // ==========================================================================
  // Registered choice
  // ==========================================================================
  logic [3:0]  chosen;
  logic [31:0] chosen_content;
  logic        chosen_space;
  logic        chosen_nak;
  logic [11:0] chosen_seq;

  // The CRC is taken from the registered choice, off the selection path
  assign dllp_bytes = {chosen_content, dllp_crc(chosen_content)};

  logic [QUIET_US-2:0]   quiet_timer;
  logic                  init2_done;

  // One timer measures the gap between InitFC rounds and then the refresh
  // tick, because the two never run at once
  logic [INTERVAL_BITS-1:0] interval_timer;
  logic                     interval_restart;
  logic                     gap_over;
  logic                     refresh_tick;
  logic [10:0]              coalesced_bytes;
  logic                     quiet_owed;
  logic                     coalesce_now;
  logic [13:0]              byte_sum;

  assign gap_over     = us_tick && interval_timer[INIT_GAP_US-2];
  assign refresh_tick = us_tick && interval_timer[REFRESH_TICK_US-2];

  // The quiet timer fires on the QUIET_US-th tick, 9 to 10 us after the
  // first byte that it waits for
  assign quiet_owed   = (ack_owed[0] && !ack0_flagged) || |(update_owed[2:0] & ~update_flagged[2:0]);
  assign byte_sum     = 14'(coalesced_bytes) + ((rx_tlp_good && !rx_tlp_space) ? 14'(rx_tlp_bytes) : 14'd0);
  assign coalesce_now = byte_sum >= 14'(COALESCE) || (quiet_owed && us_tick && quiet_timer[QUIET_US-2]);

  logic [2:0] received_type;
  logic       record;

  assign received_type = 3'(3 * int'(rx_fc_vc) + int'(rx_fc_kind));
  assign record        = rx_fc_valid && rx_fc_init && fc_state == FC_INIT1 && rx_fc_kind != 2'd3
                         && !recorded[received_type];
  assign init2_done    = (rx_fc_valid && (rx_fc_second || !rx_fc_init)) || rx_tlp_good;

  always_ff @(posedge core_clk) begin
    if (flush) begin
      fc_state        <= FC_IDLE;
      dllp_valid      <= 1'b0;
      chosen_content  <= '0;
      chosen          <= 4'(ITEMS);
      pick_q          <= 4'(ITEMS);
      taken           <= 1'b0;
      chosen_space    <= 1'b0;
      chosen_nak      <= 1'b0;
      chosen_seq      <= '0;
      last_ack        <= {2{12'hFFF}};
      nak_due         <= '0;
      now_due         <= '0;
      ack0_flagged    <= 1'b0;
      moved_late      <= '0;
      recorded        <= '0;
      init_index      <= '0;
      init_round      <= 1'b0;
      coalesced_bytes <= '0;
      fc_valid        <= 1'b0;
      fc_init         <= 1'b0;
      fc_vc           <= 1'b0;
      fc_kind         <= '0;
      fc_header       <= '0;
      fc_data         <= '0;
      nak_sent        <= 1'b0;
    end else begin
      nak_sent <= 1'b0;

      // Flow-control initialization
      unique case (fc_state)
        FC_IDLE: begin
          if (link_up) begin
            fc_state   <= FC_INIT1;
            init_round <= 1'b1;
            init_index <= '0;
          end
        end
        FC_INIT1: begin
          if (record) recorded[received_type] <= 1'b1;
          if (&(recorded | (6'(record) << received_type))) begin
            fc_state   <= FC_INIT2;
            init_round <= 1'b1;
            init_index <= '0;
          end
        end
        FC_INIT2: begin
          if (init2_done) fc_state <= FC_DONE;
        end
        default: ;
      endcase

      // InitFC rounds, repeated after a gap until the state moves on
      if (fc_state == FC_INIT1 || fc_state == FC_INIT2) begin
        if (!init_round && gap_over) begin
          init_round <= 1'b1;
          init_index <= '0;
        end
      end else begin
        init_round <= 1'b0;
      end

      // Credits to the transmit assembler
      fc_valid  <= record || (rx_fc_valid && !rx_fc_init && fc_active);
      fc_init   <= rx_fc_init;
      fc_vc     <= rx_fc_vc;
      fc_kind   <= rx_fc_kind;
      fc_header <= rx_fc_header;
      fc_data   <= rx_fc_data;

      // Requests from the receive side
      for (int s = 0; s < 2; s++) begin
        if (rx_nak_request[s]) nak_due[s] <= 1'b1;
        if (rx_ack_now[s]) now_due[s] <= 1'b1;
      end

      // Coalescing of VC0 Acks and UpdateFCs
      if (coalesce_now) begin
        coalesced_bytes <= '0;
        if (ack_owed[0]) ack0_flagged <= 1'b1;
      end else begin
        coalesced_bytes <= 11'(byte_sum);
      end

      pick_q <= pick_next;
      taken <= dllp_take;

      // Taking the chosen DLLP
      if (dllp_take) begin
        dllp_valid <= 1'b0;
        unique case (chosen)
          4'(ITEM_NAK1), 4'(ITEM_NAK0), 4'(ITEM_ACK1), 4'(ITEM_ACK0): begin
            if (chosen_space) begin
              now_due[1]  <= rx_ack_now[1];
              last_ack[1] <= chosen_seq;
              if (chosen_nak) nak_due[1] <= rx_nak_request[1];
            end else begin
              now_due[0]   <= rx_ack_now[0];
              last_ack[0]  <= chosen_seq;
              ack0_flagged <= 1'b0;
              if (chosen_nak) nak_due[0] <= rx_nak_request[0];
            end
            nak_sent <= chosen_nak;
          end
          4'(ITEM_INIT): begin
            init_index <= init_index + 3'd1;
            // The gap counter holds zero through a round, so it starts from
            // zero when the round ends
            if (init_index == 3'd5) init_round <= 1'b0;
          end
          default: ;
        endcase
      end else begin
        dllp_valid    <= pick != 4'(ITEMS) && link_up && !taken
                         && (rx_chosen_free || pick <= 4'(ITEM_ACK1) || pick == 4'(ITEM_NAK0)
                             || pick == 4'(ITEM_ACK0));
        chosen_content <= content;
        chosen        <= pick;
        chosen_space  <= pick_space;
        chosen_nak    <= pick_nak;
        chosen_seq    <= pick_seq;
      end

      // A limit that moves is owed to the far end. The move is taken a
      // cycle late, when the new limit is visible, and wins over the clear
      // of a take in that cycle, because the content sent was built from
      // the limit before.
      moved_late <= moved;
    end
  end

  // ==========================================================================
  // Timers
  // ==========================================================================
  // The quiet timer runs while a VC0 Ack or UpdateFC waits for its 1 KB
  always_ff @(posedge core_clk) begin
    if (flush || !quiet_owed || coalesce_now) quiet_timer <= '0;
    else if (us_tick)                          quiet_timer <= {quiet_timer[QUIET_US-3:0], 1'b1};
  end

  // Held at zero through an InitFC round, restarted when a gap or a refresh
  // tick is over. Ticks before flow control is initialized age the types
  // too, which is harmless, because every type is owed an UpdateFC then.
  assign interval_restart = ((fc_state == FC_INIT1 || fc_state == FC_INIT2) && (init_round || gap_over))
                            || (fc_state == FC_INIT2 && init2_done)
                            || (dl_up && refresh_tick);

  always_ff @(posedge core_clk) begin
    if (flush || interval_restart) interval_timer <= '0;
    else if (us_tick)              interval_timer <= {interval_timer[INTERVAL_BITS-2:0], 1'b1};
  end

  // Refresh, so a lost UpdateFC cannot hold credits back. The age of a type
  // restarts whenever its UpdateFC is sent.
  always_comb begin
    for (int t = 0; t < 6; t++) begin
      update_taken[t] = dllp_take && chosen == 4'(t < 3 ? ITEM_UPD0 + t : ITEM_UPD1 + t - 3);
    end
  end

  // UpdateFCs owed, and those of VC0 flagged by the coalescing. A limit
  // that moves in the cycle of a take leaves its UpdateFC owed, and every
  // finite type is owed once when the initialization ends.
  always_ff @(posedge core_clk) begin
    for (int t = 0; t < 6; t++) begin
      if (flush) update_owed[t] <= 1'b0;
      else if ((moved_late[t] && fc_active) || (fc_state == FC_INIT2 && init2_done && finite[t]))
        update_owed[t] <= 1'b1;
      else if (update_taken[t]) update_owed[t] <= 1'b0;
    end
    for (int k = 0; k < 3; k++) begin
      if (flush || update_taken[k]) update_flagged[k] <= 1'b0;
      else if ((coalesce_now && update_owed[k]) || (fc_state == FC_INIT2 && init2_done && finite[k]))
        update_flagged[k] <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int t = 0; t < 6; t++) begin
      if (flush || update_taken[t]) age[t] <= '0;
      else if (refresh_tick)         age[t] <= {age[t][REFRESH_TICKS-2:0], 1'b1};
    end
  end

endmodule
