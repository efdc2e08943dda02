// ============================================================================
// xbar_schedule.sv : descriptor bus grant, one source a cycle
// ============================================================================

module xbar_schedule
  import xbar_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         core_rst_n,

  input  logic [SOURCES-1:0]           request,
  input  logic [SOURCES-1:0]           routed,
  input  logic [SOURCES-1:0]           blocked,
  input  logic [SOURCES-1:0][2:0]      target_port,
  input  logic [SOURCES-1:0][1:0]      kind,
  input  logic [TARGETS-1:0][2:0]      sink_ready,
  input  logic [TARGETS-1:0]           done,

  output logic [SOURCES-1:0]           issue,
  output logic                         issue_deliver,
  output logic [3:0]                   issue_target
);

  // First wanted index above the last one served, else the lowest. The
  // mask of the indices above the last one is a table, not a subtraction.
  function automatic logic [11:0] above(input logic [3:0] last);
    logic [11:0] mask;
    mask = '0;
    for (int i = 0; i < 12; i++) mask[i] = 4'(i) > last;
    return mask;
  endfunction

  function automatic logic [3:0] lowest(input logic [11:0] wanted);
    logic [3:0] index;
    index = '0;
    for (int i = 11; i >= 0; i--) if (wanted[i]) index = 4'(i);
    return index;
  endfunction

  function automatic logic [3:0] next_after(input logic [11:0] wanted, input logic [3:0] last);
    logic [11:0] later;
    later = wanted & above(last);
    return |later ? lowest(later) : lowest(wanted);
  endfunction

  // ==========================================================================
  // Outputs taken
  // ==========================================================================
  // An output is taken from the grant until its transfer has left. The grant
  // of the last cycle counts at once, before it reaches the register.
  logic [TARGETS-1:0] busy;
  logic [TARGETS-1:0] taken;
  logic [SOURCES-1:0] waiting;

  always_comb begin
    taken = busy;
    if (issue_deliver) taken[issue_target] = 1'b1;
  end

  // A source granted in the last cycle still shows its request
  assign waiting = request & ~issue;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) busy <= '0;
    else             busy <= taken & ~done;
  end

  // ==========================================================================
  // Offers of the VC0 outputs
  // ==========================================================================
  // One engine visits the VC0 outputs in turn, one a cycle, in two stages.
  // The first registers the waiting inputs of the output visited, per kind.
  // The second takes the kinds in turn, preferring one that the output can
  // take now, and the inputs of the kind round-robin from that output's own
  // pointer, and registers the pick as the output's offer. An offer stands
  // until it is granted or the output is visited again.
  logic [PORTS-1:0]            offer_valid;
  logic [PORTS-1:0][3:0]       offer_source;
  logic [PORTS-1:0][1:0]       offer_kind;
  logic [PORTS-1:0][2:0]       offer_port;
  logic [PORTS-1:0][1:0]       kind_last;
  logic [PORTS-1:0][2:0][2:0]  served_last;

  logic [2:0]       visit;
  logic [2:0]       gathered_for;
  logic [2:0][5:0]  gathered;
  logic [2:0][5:0]  candidate;
  logic [2:0]       kind_wanted;
  logic [1:0]       kind_pick;
  logic [2:0]       port_pick;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      visit        <= '0;
      gathered_for <= '0;
      gathered     <= '0;
    end else begin
      visit        <= visit == 3'(PORTS - 1) ? 3'd0 : visit + 3'd1;
      gathered_for <= visit;
      for (int p = 0; p < PORTS; p++) begin
        logic main_here;
        main_here = waiting[p] && routed[p] && target_port[p] == visit;
        gathered[KIND_P][p]   <= main_here && kind[p] == KIND_P;
        gathered[KIND_CPL][p] <= main_here && kind[p] == KIND_CPL;
        gathered[KIND_NP][p]  <= waiting[SOURCE_NP + p] && routed[SOURCE_NP + p] &&
                                 !blocked[SOURCE_NP + p] && target_port[SOURCE_NP + p] == visit;
      end
    end
  end

  // Sources granted since they were gathered leave the candidates
  always_comb begin
    for (int k = 0; k < 3; k++) candidate[k] = gathered[k];
    for (int p = 0; p < PORTS; p++) begin
      if (issue[p]) begin
        candidate[KIND_P][p]   = 1'b0;
        candidate[KIND_CPL][p] = 1'b0;
      end
      if (issue[SOURCE_NP + p]) candidate[KIND_NP][p] = 1'b0;
    end

    for (int k = 0; k < 3; k++) kind_wanted[k] = |candidate[k] && sink_ready[gathered_for][k];
    if (kind_wanted == '0)
      for (int k = 0; k < 3; k++) kind_wanted[k] = |candidate[k];
    kind_pick = 2'(next_after({9'h0, kind_wanted}, {2'b0, kind_last[gathered_for]}));
    port_pick = 3'(next_after({6'h0, candidate[kind_pick]}, {1'b0, served_last[gathered_for][kind_pick]}));
  end

  // ==========================================================================
  // Grant
  // ==========================================================================
  // In two stages. The first registers a pick of each group: VC1, the answer
  // register, the VC0 offers and the slots to be routed. The second grants
  // one of them, VC1 first, then the answer register, then VC0, where
  // deliveries and routing take turns. A pick whose source was granted in
  // the last cycle, or whose output was taken since, waits for the next.
  logic [2:0]       vc1_last;
  logic [2:0]       target_last;
  logic [3:0]       route_last;
  logic             route_turn;

  logic [5:0]       vc1_wanted;
  logic [2:0]       vc1_pick;
  logic [5:0]       offer_ready;
  logic [2:0]       target_pick;
  logic [11:0]      route_wanted;
  logic [3:0]       route_pick;

  logic             vc1_valid;
  logic [4:0]       vc1_source;
  logic             vc1_deliver;
  logic [3:0]       vc1_target;
  logic             answer_valid;
  logic [3:0]       answer_target;
  logic             offer_pick_valid;
  logic [4:0]       offer_pick_source;
  logic [3:0]       offer_pick_target;
  logic [1:0]       offer_pick_kind;
  logic [2:0]       offer_pick_port;
  logic             route_valid;
  logic [4:0]       route_source;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      logic [3:0] target;
      int         s;
      s      = SOURCE_VC1 + p;
      target = 4'(PORTS + int'(target_port[s]));
      vc1_wanted[p] = waiting[s] && (!routed[s] || (!taken[target] && sink_ready[target][kind[s]]));
    end
    vc1_pick = 3'(next_after({6'h0, vc1_wanted}, {1'b0, vc1_last}));

    for (int t = 0; t < PORTS; t++)
      offer_ready[t] = offer_valid[t] && !taken[t] && sink_ready[t][offer_kind[t]];
    target_pick = 3'(next_after({6'h0, offer_ready}, {1'b0, target_last}));

    for (int s = 0; s < 12; s++) route_wanted[s] = waiting[s] && !routed[s];
    route_pick = next_after(route_wanted, route_last);
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      vc1_valid         <= 1'b0;
      vc1_source        <= '0;
      vc1_deliver       <= 1'b0;
      vc1_target        <= '0;
      answer_valid      <= 1'b0;
      answer_target     <= '0;
      offer_pick_valid  <= 1'b0;
      offer_pick_source <= '0;
      offer_pick_target <= '0;
      offer_pick_kind   <= '0;
      offer_pick_port   <= '0;
      route_valid       <= 1'b0;
      route_source      <= '0;
    end else begin
      vc1_valid         <= |vc1_wanted;
      vc1_source        <= 5'(SOURCE_VC1 + int'(vc1_pick));
      vc1_deliver       <= routed[SOURCE_VC1 + int'(vc1_pick)];
      vc1_target        <= 4'(PORTS + int'(target_port[SOURCE_VC1 + int'(vc1_pick)]));
      answer_valid      <= waiting[SOURCE_ANSWER] && !taken[{1'b0, target_port[SOURCE_ANSWER]}] &&
                           sink_ready[{1'b0, target_port[SOURCE_ANSWER]}][KIND_CPL];
      answer_target     <= {1'b0, target_port[SOURCE_ANSWER]};
      offer_pick_valid  <= |offer_ready;
      offer_pick_source <= 5'(offer_source[target_pick]);
      offer_pick_target <= 4'(target_pick);
      offer_pick_kind   <= offer_kind[target_pick];
      offer_pick_port   <= offer_port[target_pick];
      route_valid       <= |route_wanted;
      route_source      <= 5'(route_pick);
    end
  end

  // Second stage
  logic             pick_valid;
  logic [4:0]       pick;
  logic             pick_deliver;
  logic [3:0]       pick_target;
  logic             vc1_now;
  logic             answer_now;
  logic             offer_now;
  logic             route_now;

  function automatic logic still_free(input logic [3:0] target, input logic [TARGETS-1:0] held,
                                      input logic granted, input logic [3:0] granted_target);
    return !held[target] && !(granted && granted_target == target);
  endfunction

  always_comb begin
    vc1_now    = vc1_valid && waiting[vc1_source] &&
                 (!vc1_deliver || still_free(vc1_target, busy, issue_deliver, issue_target));
    answer_now = answer_valid && waiting[SOURCE_ANSWER] &&
                 still_free(answer_target, busy, issue_deliver, issue_target);
    offer_now  = offer_pick_valid && waiting[offer_pick_source] &&
                 still_free(offer_pick_target, busy, issue_deliver, issue_target);
    route_now  = route_valid && waiting[route_source] && !routed[route_source];

    pick_valid   = 1'b1;
    pick         = '0;
    pick_deliver = 1'b0;
    pick_target  = '0;
    if (vc1_now) begin
      pick         = vc1_source;
      pick_deliver = vc1_deliver;
      pick_target  = vc1_target;
    end else if (answer_now) begin
      pick         = 5'(SOURCE_ANSWER);
      pick_deliver = 1'b1;
      pick_target  = answer_target;
    end else if (offer_now && (!route_turn || !route_now)) begin
      pick         = offer_pick_source;
      pick_deliver = 1'b1;
      pick_target  = offer_pick_target;
    end else if (route_now) begin
      pick         = route_source;
    end else begin
      pick_valid   = 1'b0;
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================
  // The pointers move when their group is granted
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      issue         <= '0;
      issue_deliver <= 1'b0;
      issue_target  <= '0;
      vc1_last      <= '0;
      target_last   <= '0;
      route_last    <= '0;
      route_turn    <= 1'b0;
      offer_valid   <= '0;
      offer_source  <= '0;
      offer_kind    <= '0;
      offer_port    <= '0;
      kind_last     <= '0;
      served_last   <= '0;
    end else begin
      issue <= '0;
      if (pick_valid) issue[pick] <= 1'b1;
      issue_deliver <= pick_valid && pick_deliver;
      issue_target  <= pick_target;

      if (vc1_now) vc1_last <= 3'(vc1_source - 5'(SOURCE_VC1));
      if (!vc1_now && !answer_now && (offer_now || route_now)) route_turn <= pick_deliver;
      if (pick_valid && !pick_deliver && !vc1_now) route_last <= route_source[3:0];

      for (int t = 0; t < PORTS; t++) begin
        if (pick_valid && pick_deliver && pick_target == 4'(t) && !vc1_now && !answer_now) begin
          offer_valid[t]                   <= 1'b0;
          target_last                      <= 3'(t);
          kind_last[t]                     <= offer_pick_kind;
          served_last[t][offer_pick_kind]  <= offer_pick_port;
        end else if (gathered_for == 3'(t)) begin
          offer_valid[t]  <= |kind_wanted && !taken[t];
          offer_source[t] <= kind_pick == KIND_NP ? 4'(SOURCE_NP + int'(port_pick)) : 4'(port_pick);
          offer_kind[t]   <= kind_pick;
          offer_port[t]   <= port_pick;
        end
      end
    end
  end

endmodule
