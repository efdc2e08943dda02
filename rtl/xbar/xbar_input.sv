// ============================================================================
// xbar_input.sv : crossbar input of one port and channel
// ============================================================================

module xbar_input
  import xbar_pkg::*;
#(
  parameter bit CHANNEL = 1'b0,
  parameter int PORT    = 0
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         flush,
  input  logic [LINKS-1:0] up,

  // Source port
  input  logic         in_valid,
  output logic [2:0]   in_ready,
  input  logic         in_sop,
  input  logic         in_eop,
  input  logic [1:0]   in_kind,
  input  logic [145:0] in_desc,
  input  logic [31:0]  in_data,

  // Main slot: posted and completions, and every VC1 transfer
  output logic         main_request,
  output logic         main_routed,
  output logic [2:0]   main_target,
  output desc_t        main_desc,
  output logic [31:0]  main_word,
  input  logic         main_issue,
  input  logic         main_result,

  // Non-posted slot, VC0 only
  output logic         np_request,
  output logic         np_routed,
  output logic [2:0]   np_target,
  output logic         np_behind_posted,
  output desc_t        np_desc,
  input  logic         np_issue,
  input  logic         np_result,

  input  outcome_t     result_outcome,
  input  logic [2:0]   result_target,

  // Payload stream to the connected output
  output logic         data_valid,
  output logic [PORTS-1:0][31:0] data_word,
  output logic         data_last,
  input  logic         data_pull,
  input  logic         stream_open,

  // A VC1 posted transfer dropped here frees its source's credit
  output logic         release_request
);

  typedef enum logic [2:0] {
    IDLE,
    COLLECT,
    WAIT,
    FLIGHT,
    CONNECTED,
    DRAIN
  } main_state_t;

  typedef enum logic [1:0] {
    NP_IDLE,
    NP_WAIT,
    NP_FLIGHT
  } np_state_t;

  logic        take;
  logic        take_sop;
  logic        take_beat;
  logic        take_last;

  assign take      = in_valid && in_ready[in_kind];
  assign take_sop  = take && in_sop;
  assign take_beat = take && !in_sop;
  assign take_last = take && in_eop;

  desc_t captured;
  desc_t main_stored;

  assign captured = desc_t'(in_desc);

  // A VC1 message is routed here by the bus of its target ID, so it reaches
  // its output on one pass of the bus. A message to its own port, to an
  // unknown bus or to a link that is down takes the route pass like every
  // other transfer, which drops and counts it.
  logic [2:0] message_port;
  logic       message_routed;

  assign message_port   = bus_port(captured.address[63:56]);
  assign message_routed = CHANNEL && captured.message && message_port != 3'd7 && message_port != 3'(PORT) &&
                          (message_port >= 3'(LINKS) || up[message_port]);

  // ==========================================================================
  // Main slot
  // ==========================================================================
  main_state_t state;
  main_state_t state_next;
  logic [1:0]  kind;
  logic        beats_due;
  logic        beats_due_next;
  logic        doomed;
  logic        discard;
  logic        data_valid_next;
  logic        main_word_taken;

  // A transfer still gathering or in flight when the port is flushed is
  // discarded once it is back in WAIT. A VC0 completion that has been routed
  // is kept, because it was counted against its table entry on the way.
  assign discard = (flush || doomed) && !(!CHANNEL && main_routed && kind == KIND_CPL);

  always_comb begin
    state_next = state;
    unique case (state)
      IDLE: begin
        if (take_sop && (CHANNEL || in_kind != KIND_NP)) begin
          if (!in_eop && CHANNEL) state_next = COLLECT;
          else                    state_next = WAIT;
        end
      end
      COLLECT:   if (take_last) state_next = WAIT;
      WAIT:      if (main_issue) state_next = FLIGHT;
                 else if (discard) state_next = beats_due ? DRAIN : IDLE;
      FLIGHT: begin
        if (main_result) begin
          unique case (result_outcome)
            OUTCOME_DELIVERED: state_next = beats_due ? CONNECTED : IDLE;
            OUTCOME_DROPPED:   state_next = beats_due ? DRAIN : IDLE;
            default:           state_next = WAIT;
          endcase
        end
      end
      CONNECTED: if (data_pull && data_last) state_next = IDLE;
      DRAIN:     if (take_last) state_next = IDLE;
      default:   state_next = IDLE;
    endcase
  end

  // VC1 transfers gather their one DW before they ask for a route
  always_comb begin
    beats_due_next = beats_due;
    if (state == IDLE && take_sop) beats_due_next = !CHANNEL && !in_eop;
    else if (take_last)            beats_due_next = 1'b0;
  end

  assign data_valid_next = (state == CONNECTED && take_beat) || (data_valid && !data_pull);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state       <= IDLE;
      kind        <= KIND_P;
      beats_due   <= 1'b0;
      doomed      <= 1'b0;
      main_routed <= 1'b0;
      main_target <= '0;
      data_valid  <= 1'b0;
      data_last   <= 1'b0;
    end else begin
      state      <= state_next;
      beats_due  <= beats_due_next;
      data_valid <= data_valid_next;

      if (state == IDLE && take_sop) begin
        kind        <= in_kind;
        main_routed <= message_routed;
        if (CHANNEL) main_target <= message_port;
      end
      if (state == FLIGHT && main_result && result_outcome == OUTCOME_ROUTED) begin
        main_routed <= 1'b1;
        main_target <= result_target;
      end

      // Cleared from the present state, which is early enough because an
      // idle port takes its next descriptor two cycles later at the soonest
      if (!(state inside {COLLECT, WAIT, FLIGHT})) doomed <= 1'b0;
      else if (flush)                              doomed <= 1'b1;

      if (state == CONNECTED && take_beat) data_last <= in_eop;
    end
  end

  // Descriptor and payload registers take no reset, their valid bits do.
  // Fields that a slot never carries are held at zero, which keeps them off
  // the descriptor bus. VC1 carries Length 1 with data and 0 without, and
  // neither Last DW BE nor a completer.

  always_comb begin
    main_desc = main_stored;
    if (CHANNEL) begin
      main_desc.vc        = 1'b1;
      main_desc.kind[0]   = 1'b0;
      main_desc.length    = {9'h0, main_stored.with_data};
      main_desc.last_be   = '0;
      main_desc.completer = '0;
    end else begin
      main_desc.vc        = 1'b0;
      main_desc.kind[0]   = 1'b0;
    end
  end

  // The slots follow the port while they are idle and keep what they hold
  // from the cycle the transfer is taken, so their wide enables come from a
  // state register alone
  always_ff @(posedge core_clk) begin
    if (state == IDLE) main_stored <= captured;
    if (CHANNEL && state == COLLECT && !main_word_taken) main_word <= in_data;
  end

  // The DW is held in a copy per output, and every copy but that of the
  // connected output stays cleared, so each output ORs its inputs' copies
  // instead of selecting one
  for (genvar o = 0; o < PORTS; o++) begin : g_word
    always_ff @(posedge core_clk) begin
      if (CHANNEL || state != CONNECTED || main_target != 3'(o)) data_word[o] <= '0;
      else if (take_beat)                                         data_word[o] <= in_data;
    end
  end

  // Only the first DW of a VC1 transfer is kept
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)                main_word_taken <= 1'b0;
    else if (state == IDLE)         main_word_taken <= 1'b0;
    else if (state == COLLECT && take_beat) main_word_taken <= 1'b1;
  end

  assign main_request    = state == WAIT && !discard;
  assign release_request = CHANNEL && kind == KIND_P &&
                           ((state == WAIT && discard && !main_issue) ||
                            (state == FLIGHT && main_result && result_outcome == OUTCOME_DROPPED));

  // ==========================================================================
  // Non-posted slot
  // ==========================================================================
  np_state_t np_state;
  np_state_t np_state_next;
  logic      np_doomed;
  logic      np_discard;

  assign np_discard = flush || np_doomed;

  always_comb begin
    np_state_next = np_state;
    unique case (np_state)
      NP_IDLE:   if (!CHANNEL && take_sop && in_kind == KIND_NP) np_state_next = NP_WAIT;
      NP_WAIT:   if (np_issue) np_state_next = NP_FLIGHT;
                 else if (np_discard) np_state_next = NP_IDLE;
      NP_FLIGHT: begin
        if (np_result) begin
          unique case (result_outcome)
            OUTCOME_ROUTED, OUTCOME_BOUNCED: np_state_next = NP_WAIT;
            default:                         np_state_next = NP_IDLE;
          endcase
        end
      end
      default:   np_state_next = NP_IDLE;
    endcase
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      np_state         <= NP_IDLE;
      np_routed        <= 1'b0;
      np_target        <= '0;
      np_behind_posted <= 1'b0;
      np_doomed        <= 1'b0;
    end else begin
      np_state <= np_state_next;
      if (np_state_next == NP_IDLE)           np_doomed <= 1'b0;
      else if (flush && np_state != NP_IDLE)  np_doomed <= 1'b1;
      if (np_state == NP_IDLE && np_state_next == NP_WAIT) begin
        np_routed        <= 1'b0;
        np_behind_posted <= state != IDLE && kind == KIND_P;
      end else if (state == IDLE) begin
        np_behind_posted <= 1'b0;
      end
      if (np_state == NP_FLIGHT && np_result && result_outcome == OUTCOME_ROUTED) begin
        np_routed <= 1'b1;
        np_target <= result_target;
      end
    end
  end

  // Only the request fields of a read are kept
  /* verilator lint_off UNUSEDSIGNAL */
  desc_t np_stored;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge core_clk) begin
    if (np_state == NP_IDLE) np_stored <= captured;
  end

  // A read carries only the request fields
  always_comb begin
    np_desc            = '0;
    np_desc.kind       = KIND_NP;
    np_desc.poisoned   = np_stored.poisoned;
    np_desc.length     = np_stored.length;
    np_desc.first_be   = np_stored.first_be;
    np_desc.last_be    = np_stored.last_be;
    np_desc.requester  = np_stored.requester;
    np_desc.tag        = np_stored.tag;
    np_desc.address    = {np_stored.address[63:2], 2'b00};
    np_desc.source     = np_stored.source;
  end

  assign np_request = !CHANNEL && np_state == NP_WAIT && !np_discard;

  // ==========================================================================
  // Ready
  // ==========================================================================
  // A connected transfer takes a DW only when the register stays free or the
  // output streams, because a streaming output pulls every cycle.
  logic [2:0] ready_next;
  logic [1:0] kind_next;

  assign kind_next = state == IDLE && take_sop ? in_kind : kind;

  // The end of a connected transfer opens the port a cycle late, so the
  // ready bits do not wait on the output's pull
  main_state_t ready_state;

  assign ready_state = state == CONNECTED ? CONNECTED : state_next;

  always_comb begin
    ready_next = '0;
    unique case (ready_state)
      IDLE:      ready_next = 3'b101;
      COLLECT:   ready_next = 3'b001 << kind_next;
      CONNECTED: if (beats_due_next && (stream_open || (!data_valid && !take_beat))) ready_next = 3'b001 << kind_next;
      DRAIN:     if (beats_due_next) ready_next = 3'b001 << kind_next;
      default:   ready_next = '0;
    endcase
    if (!CHANNEL && np_state_next == NP_IDLE) ready_next[KIND_NP] = 1'b1;
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) in_ready <= '0;
    else             in_ready <= ready_next;
  end

endmodule
