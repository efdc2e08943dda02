// ============================================================================
// os_tx.sv : transmit column sequencer with AOS and DLLP schedule
// ============================================================================

module os_tx
  import lane_pkg::*;
#(
  parameter int REQUEST_REPEAT_US = 20,
  parameter bit PATTERN           = 1'b1
) (
  input  logic            core_clk,
  input  logic            core_rst_n,
  input  logic            advance,
  input  logic            tick,
  output symbol_t [2:0]   column_out,

  // Training
  input  tx_mode_t        tx_mode,
  input  logic            ts_second,
  input  logic            ts_numbers,
  input  logic [7:0]      ts_link,
  input  logic [7:0]      ts_control,

  // L0
  input  logic            pattern,
  input  logic [15:0]     aos_interval,
  input  logic            aos_restart,
  input  logic            extension_request,
  input  logic [3:0]      wrap_wanted,

  // Link layer columns, used in L0 outside pattern mode
  input  logic            packet_valid,
  input  symbol_t [2:0]   packet_column,
  input  logic            packet_pending,
  output logic            packet_take,
  output logic            set_due,

  // Events, one pulse as each set starts
  output logic            ts_started,
  output logic            ts_started_second,
  output logic            aos_started,
  output logic            extended_started,
  output logic            request_started
);

  typedef enum logic [2:0] {
    KIND_COM, KIND_TS, KIND_AOS, KIND_EXTENDED, KIND_DLLP, KIND_DATA
  } kind_t;

  kind_t      kind;
  logic [6:0] column;
  logic       last;
  logic       in_l0;
  logic       pattern_on;

  assign in_l0      = tx_mode == TX_DATA;
  assign pattern_on = PATTERN && pattern;

  // Packet state of the columns taken from the link layer
  logic in_packet;
  logic head_dllp;
  logic packet_starts;
  logic packet_ends;

  assign head_dllp     = packet_column[0].k && packet_column[0].data == K_SDP;
  assign packet_starts = packet_column[0].k &&
                         (packet_column[0].data == K_STP || packet_column[0].data == K_SDP);
  always_comb begin
    packet_ends = 1'b0;
    for (int l = 0; l < 3; l++)
      if (packet_column[l].k && (packet_column[l].data == K_END || packet_column[l].data == K_EDB))
        packet_ends = 1'b1;
  end

  // L0 schedule
  // tick marks the last cycle of each microsecond counted from the first
  // cycle in L0 transmit mode
  localparam int RW = $clog2(REQUEST_REPEAT_US) + 1;

  logic [15:0]   aos_elapsed;
  logic [RW-1:0] request_gap;
  logic          extension_pending;
  logic          aos_due;
  logic          request_due;
  logic          request_gap_over;

  // The gap stops at the repeat time, so reaching it is an equality
  assign request_gap_over = request_gap == RW'(REQUEST_REPEAT_US);

  // Sets behind pending TLPs
  // The link layer holds packet_pending from a VC1 grant, or from its choice
  // of a TLP of either channel, until the lane takes the STP column. It
  // chooses no VC0 TLP while set_due is asserted, and a set starts only
  // while set_due is asserted, so every VC0 TLP pending at a boundary was
  // chosen before the set fell due and goes first. A due set lets through
  // at most six VC1 TLPs (the most an egress VC1 queue holds), told apart by
  // the space bit of the sequence field (bit 7 of lane 1 in the STP column),
  // and the window opens again as each set starts. A pending TLP that is not
  // yet offered holds the boundary with idle columns.
  logic       aos_waiting;
  logic       tlp_offered;
  logic       vc1_offered;
  logic       packet_first;
  logic [2:0] vc1_ahead;

  assign aos_waiting  = aos_due || extension_pending;
  assign tlp_offered  = packet_valid && packet_column[0].k && packet_column[0].data == K_STP;
  assign vc1_offered  = tlp_offered && packet_column[1].data[7];
  assign packet_first = packet_pending && (!aos_waiting || vc1_ahead != '0);

  // Next column
  // last marks the final column of the set in column_out. It is kept as a
  // flop, set one column ahead from the column count, so that the choice of
  // the next set starts from flops.
  kind_t      next_kind;
  logic [6:0] next_column;
  logic       next_last;

  always_comb begin
    next_kind   = kind;
    next_column = column + 1'b1;
    if (last) begin
      next_column = '0;
      unique case (tx_mode)
        TX_TS:   next_kind = KIND_TS;
        // Packet mode: a packet is never cut, and at a boundary a waiting
        // VC1 TLP goes first, then a DLLP, the extended AOS, the AOS and
        // last a VC0 TLP (Root Card Interfaces, section 3.5)
        TX_DATA: next_kind = pattern_on ? (extension_pending ? KIND_EXTENDED :
                                        aos_due           ? KIND_AOS :
                                        request_due       ? KIND_DLLP : KIND_DATA) :
                             (in_packet || packet_first)       ? KIND_DATA :
                             request_due                       ? KIND_DLLP :
                             (packet_valid && head_dllp)       ? KIND_DATA :
                             (extension_pending && set_due)    ? KIND_EXTENDED :
                             (aos_due && set_due)              ? KIND_AOS : KIND_DATA;
        default: next_kind = KIND_COM;
      endcase
    end

    unique case (next_kind)
      KIND_TS:       next_last = next_column == 7'(TS_COLUMNS - 1);
      KIND_AOS:      next_last = next_column == 7'(AOS_COLUMNS - 1);
      KIND_EXTENDED: next_last = next_column == 7'(EXT_AOS_COLUMNS - 1);
      KIND_DLLP:     next_last = next_column == 7'(DLLP_COLUMNS - 1);
      default:       next_last = 1'b1;
    endcase
  end

  // Set contents, held for the whole set
  logic        held_second;
  logic        held_numbers;
  logic [7:0]  held_link;
  logic [7:0]  held_control;
  logic [3:0]  held_mask;
  logic [15:0] request_crc;

  assign request_crc = REQUEST_CRC[held_mask];

  // PRBS generator
  // The three lane generators start from the same seed and step on the same
  // columns, so one register serves all lanes.
  logic [14:0] generator;
  logic [22:0] generator_step;

  assign generator_step = prbs_byte(generator);

  // Symbols
  function automatic symbol_t k_symbol(input logic [7:0] value);
    return '{k: 1'b1, data: value};
  endfunction

  function automatic symbol_t d_symbol(input logic [7:0] value);
    return '{k: 1'b0, data: value};
  endfunction

  // Lanes differ only in DLLPs, link-layer columns and the lane number of a
  // training set, so one symbol is built for all lanes and those cases are
  // patched in per lane.
  symbol_t [2:0] next_out;
  symbol_t       shared_symbol;
  logic          second_column;
  logic          lane_number_column;
  logic          packet_column_used;

  assign second_column      = next_column == 7'd1;
  assign lane_number_column = next_kind == KIND_TS && next_column[2:0] == 3'd2 && held_numbers;
  assign packet_column_used = next_kind == KIND_DATA && !pattern_on && packet_valid;

  always_comb begin
    unique case (next_kind)
      // A training set is eight columns long, so the low bits of the count
      // pick its column
      KIND_TS: begin
        unique case (next_column[2:0])
          3'd0:    shared_symbol = k_symbol(K_COM);
          3'd1:    shared_symbol = held_numbers ? d_symbol(held_link) : k_symbol(K_PAD);
          3'd2:    shared_symbol = held_numbers ? d_symbol(8'h00) : k_symbol(K_PAD);
          3'd3:    shared_symbol = d_symbol(held_control);
          default: shared_symbol = d_symbol(held_second ? TS2_ID : TS1_ID);
        endcase
      end
      KIND_AOS:      shared_symbol = second_column ? k_symbol(K_ALN) : k_symbol(K_COM);
      KIND_EXTENDED: shared_symbol = second_column ? k_symbol(K_ALX) : k_symbol(K_COM);
      KIND_DATA:     shared_symbol = pattern_on ? d_symbol(generator_step[7:0]) : k_symbol(K_PAD);
      default:       shared_symbol = k_symbol(K_COM);
    endcase

    for (int l = 0; l < 3; l++) begin
      if (next_kind == KIND_DLLP) begin
        unique case ({next_column[1:0], 2'(l)})
          4'b00_00: next_out[l] = k_symbol(K_SDP);
          4'b00_01: next_out[l] = d_symbol(AOS_REQUEST_TYPE);
          4'b00_10: next_out[l] = d_symbol({4'h0, wrap_wanted});
          4'b01_10: next_out[l] = d_symbol(request_crc[15:8]);
          4'b10_00: next_out[l] = d_symbol(request_crc[7:0]);
          4'b10_01: next_out[l] = k_symbol(K_END);
          4'b10_10: next_out[l] = k_symbol(K_PAD);
          default:  next_out[l] = d_symbol(8'h00);
        endcase
      end else if (packet_column_used) begin
        next_out[l] = packet_column[l];
      end else if (lane_number_column) begin
        next_out[l] = d_symbol(8'(l));
      end else begin
        next_out[l] = shared_symbol;
      end
    end
  end

  // Column register
  logic starting;

  assign starting    = advance && last;
  assign packet_take = advance && in_l0 && !pattern_on && next_kind == KIND_DATA && packet_valid;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)      in_packet <= 1'b0;
    else if (!in_l0)      in_packet <= 1'b0;
    else if (packet_take) in_packet <= (in_packet || packet_starts) && !packet_ends;
  end

  // VC1 window of a due AOS
  // A VC1 TLP taken at a boundary counts against the window, and a set or
  // the request DLLP chosen there closes it.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      vc1_ahead <= 3'd6;
    end else if (!aos_waiting || (starting && (next_kind == KIND_AOS || next_kind == KIND_EXTENDED))) begin
      vc1_ahead <= 3'd6;
    end else if (starting && in_l0 && !pattern_on && !in_packet) begin
      if (next_kind == KIND_DATA && vc1_offered)    vc1_ahead <= vc1_ahead - 3'd1;
      else if (next_kind != KIND_DATA)              vc1_ahead <= '0;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      kind              <= KIND_COM;
      column            <= '0;
      last              <= 1'b1;
      column_out        <= {3{k_symbol(K_COM)}};
      held_second       <= 1'b0;
      held_numbers      <= 1'b0;
      held_link         <= '0;
      held_control      <= '0;
      held_mask         <= '0;
      ts_started        <= 1'b0;
      ts_started_second <= 1'b0;
      aos_started       <= 1'b0;
      extended_started  <= 1'b0;
      request_started   <= 1'b0;
    end else begin
      ts_started        <= starting && next_kind == KIND_TS;
      ts_started_second <= starting && next_kind == KIND_TS && ts_second;
      aos_started       <= starting && next_kind == KIND_AOS;
      extended_started  <= starting && next_kind == KIND_EXTENDED;
      request_started   <= starting && next_kind == KIND_DLLP;

      if (advance) begin
        kind       <= next_kind;
        column     <= next_column;
        last       <= next_last;
        column_out <= next_out;
        if (starting) begin
          held_second  <= ts_second;
          held_numbers <= ts_numbers;
          held_link    <= ts_link;
          held_control <= ts_control;
          held_mask    <= wrap_wanted;
        end
      end
    end
  end

  // Seeded whenever the link is outside L0, a reset included
  always_ff @(posedge core_clk) begin
    if (!in_l0)                                            generator <= PRBS_SEED;
    else if (advance && next_kind == KIND_DATA && pattern_on) generator <= generator_step[22:8];
  end

  // Schedule timers
  // The timers clear whenever the link is outside L0, which holds all
  // through a reset, so they take that clear in place of a reset of their
  // own and the clear maps to the flops' own reset input.
  logic aos_start;
  logic request_start;

  assign aos_start     = starting && next_kind == KIND_AOS;
  assign request_start = starting && next_kind == KIND_DLLP;

  always_ff @(posedge core_clk) begin
    if (!in_l0 || aos_start || aos_restart) aos_elapsed <= '0;
    else if (tick)                          aos_elapsed <= aos_elapsed + 1'b1;

    if (!in_l0 || !(|wrap_wanted))            request_gap <= RW'(REQUEST_REPEAT_US);
    else if (request_start)                   request_gap <= '0;
    else if (tick && !request_gap_over)       request_gap <= request_gap + 1'b1;
  end

  // Set due to the link layer
  // A cycle behind the due flags, and held until the set's last column is
  // in column_out, so the link layer chooses no VC0 TLP from the cycle
  // after a set falls due to the end of the set.
  logic set_running;

  assign set_running = (kind == KIND_AOS || kind == KIND_EXTENDED) && !last;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) set_due <= 1'b0;
    else             set_due <= in_l0 && !pattern_on && (aos_waiting || set_running);
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      extension_pending <= 1'b0;
      aos_due           <= 1'b0;
      request_due       <= 1'b0;
    end else if (!in_l0) begin
      extension_pending <= 1'b0;
      aos_due           <= 1'b0;
      request_due       <= 1'b0;
    end else begin
      // The due flags are a cycle behind their timers, and are cleared with
      // the set they start so that it is not started twice
      // The AOS falls due as the elapsed time reaches the interval and
      // stays due until it starts. A write of the interval restarts the
      // time, so the interval is never passed unseen.
      aos_due     <= (aos_due || aos_elapsed == aos_interval) && !aos_start;
      request_due <= |wrap_wanted && request_gap_over && !request_start;

      if (extension_request) extension_pending <= 1'b1;
      else if (starting && next_kind == KIND_EXTENDED) extension_pending <= 1'b0;
    end
  end

endmodule
