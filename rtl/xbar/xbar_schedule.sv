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

  // The same pick as a one-hot vector, for fields selected by an AND-OR
  function automatic logic [5:0] next_one_hot(input logic [5:0] wanted, input logic [2:0] last);
    logic [5:0]  later;
    logic [5:0]  choice;
    logic [5:0]  pick;
    logic        seen;
    for (int i = 0; i < 6; i++) later[i] = wanted[i] && 3'(i) > last;
    choice = |later ? later : wanted;
    seen   = 1'b0;
    for (int i = 0; i < 6; i++) begin
      pick[i] = choice[i] && !seen;
      seen    = seen || choice[i];
    end
    return pick;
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
  // One engine visits the VC0 outputs in turn, one a cycle, in three
  // stages: the waiting inputs of the output visited per kind, the kind, and
  // the input of that kind round-robin from the output's own pointer. The
  // pick is registered as the output's offer, which stands until it is
  // granted or the output is visited again.
  logic [PORTS-1:0]            offer_valid;
  logic [PORTS-1:0][3:0]       offer_source;
  logic [PORTS-1:0][1:0]       offer_kind;
  logic [PORTS-1:0][2:0]       offer_port;
  logic [PORTS-1:0][1:0]       kind_last;
  logic [PORTS-1:0][2:0][2:0]  served_last;

  logic [2:0]       visit;
  logic [2:0]       gathered_for;
  logic [2:0][5:0]  gathered;
  logic [2:0]       gathered_ready;
  logic [1:0]       gathered_kind_last;
  logic [2:0][2:0]  gathered_served;
  logic [2:0][5:0]  candidate;
  logic [2:0]       kind_wanted;
  logic [1:0]       kind_pick;
  logic [2:0]       chosen_for;
  logic             chosen_valid;
  logic [1:0]       chosen_kind;
  logic [5:0]       chosen;
  logic [2:0]       chosen_served;
  logic [5:0]       chosen_left;
  logic [2:0]       port_pick;

  // Stage A: waiting inputs of the output visited, per kind, with its
  // pointers and ready bits
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      visit              <= '0;
      gathered_for       <= '0;
      gathered           <= '0;
      gathered_ready     <= '0;
      gathered_kind_last <= '0;
      gathered_served    <= '0;
    end else begin
      visit              <= visit == 3'(PORTS - 1) ? 3'd0 : visit + 3'd1;
      gathered_for       <= visit;
      gathered_ready     <= sink_ready[visit];
      gathered_kind_last <= kind_last[visit];
      gathered_served    <= served_last[visit];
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

  // Stage B: the kind, one the output can take now first. With none, the
  // offer waits on a kind that is held back and is granted once it can go.
  always_comb begin
    for (int k = 0; k < 3; k++) candidate[k] = gathered[k];
    for (int p = 0; p < PORTS; p++) begin
      if (issue[p]) begin
        candidate[KIND_P][p]   = 1'b0;
        candidate[KIND_CPL][p] = 1'b0;
      end
      if (issue[SOURCE_NP + p]) candidate[KIND_NP][p] = 1'b0;
    end
    for (int k = 0; k < 3; k++) kind_wanted[k] = |candidate[k] && gathered_ready[k];
    if (kind_wanted == '0)
      for (int k = 0; k < 3; k++) kind_wanted[k] = |candidate[k];
    kind_pick = 2'(next_after({9'h0, kind_wanted}, {2'b0, gathered_kind_last}));
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      chosen_for    <= '0;
      chosen_valid  <= 1'b0;
      chosen_kind   <= '0;
      chosen        <= '0;
      chosen_served <= '0;
    end else begin
      chosen_for    <= gathered_for;
      chosen_valid  <= |kind_wanted;
      chosen_kind   <= kind_pick;
      chosen        <= candidate[kind_pick];
      chosen_served <= gathered_served[kind_pick];
    end
  end

  // Stage C: the input, round-robin from the pointer of the output and kind
  always_comb begin
    chosen_left = chosen;
    for (int p = 0; p < PORTS; p++) begin
      if (chosen_kind != KIND_NP && issue[p])             chosen_left[p] = 1'b0;
      if (chosen_kind == KIND_NP && issue[SOURCE_NP + p]) chosen_left[p] = 1'b0;
    end
    port_pick = 3'(next_after({6'h0, chosen_left}, {1'b0, chosen_served}));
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
  logic [5:0]       target_pick;
  logic [11:0]      route_wanted;
  logic [3:0]       route_pick;

  logic                 vc1_valid;
  logic [2:0]           vc1_index;
  logic                 vc1_deliver;
  logic [3:0]           vc1_target;
  logic                 answer_valid;
  logic [3:0]           answer_target;
  logic                 offer_pick_valid;
  logic [3:0]           offer_pick_source;
  logic [3:0]           offer_pick_target;
  logic [1:0]           offer_pick_kind;
  logic [2:0]           offer_pick_port;
  logic                 route_valid;
  logic [3:0]           route_index;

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
    target_pick = next_one_hot(offer_ready, target_last);

    for (int s = 0; s < 12; s++) route_wanted[s] = waiting[s] && !routed[s];
    route_pick = next_after(route_wanted, route_last);
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      vc1_valid         <= 1'b0;
      vc1_index         <= '0;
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
      route_index       <= '0;
    end else begin
      vc1_valid         <= |vc1_wanted;
      vc1_index         <= vc1_pick;
      vc1_deliver       <= routed[SOURCE_VC1 + int'(vc1_pick)];
      vc1_target        <= 4'(PORTS + int'(target_port[SOURCE_VC1 + int'(vc1_pick)]));
      answer_valid      <= waiting[SOURCE_ANSWER] && !taken[{1'b0, target_port[SOURCE_ANSWER]}] &&
                           sink_ready[{1'b0, target_port[SOURCE_ANSWER]}][KIND_CPL];
      answer_target     <= {1'b0, target_port[SOURCE_ANSWER]};
      offer_pick_valid  <= |offer_ready;
      offer_pick_source <= '0;
      offer_pick_target <= '0;
      offer_pick_kind   <= '0;
      offer_pick_port   <= '0;
      for (int t = 0; t < PORTS; t++) begin
        if (target_pick[t]) begin
          offer_pick_source <= offer_source[t];
          offer_pick_target <= 4'(t);
          offer_pick_kind   <= offer_kind[t];
          offer_pick_port   <= offer_port[t];
        end
      end
      route_valid       <= |route_wanted;
      route_index       <= route_pick;
    end
  end

  // Second stage. An output can only have been taken since the first stage
  // by the grant of the last cycle, so a compare with it is enough.
  logic             vc1_now;
  logic             answer_now;
  logic             offer_now;
  logic             route_now;
  logic [5:0]       vc1_request;
  logic [11:0]      vc0_request;
  logic [4:0]       issued;

  assign vc1_request = request[SOURCE_VC1 +: 6];
  assign vc0_request = request[11:0];

  // A pick granted in the last cycle is recognised by its index
  always_comb begin
    vc1_now    = vc1_valid && vc1_request[vc1_index] && issued != 5'(SOURCE_VC1 + int'(vc1_index)) &&
                 !(vc1_deliver && issue_deliver && issue_target == vc1_target);
    answer_now = answer_valid && request[SOURCE_ANSWER] && issued != 5'(SOURCE_ANSWER) &&
                 !(issue_deliver && issue_target == answer_target);
    offer_now  = offer_pick_valid && vc0_request[offer_pick_source] && issued != {1'b0, offer_pick_source} &&
                 !(issue_deliver && issue_target == offer_pick_target);
    route_now  = route_valid && vc0_request[route_index] && issued != {1'b0, route_index} &&
                 !routed[{1'b0, route_index}];
  end

  logic             grant_offer;
  logic             grant_route;

  assign grant_offer = !vc1_now && !answer_now && offer_now && (!route_turn || !route_now);
  assign grant_route = !vc1_now && !answer_now && !grant_offer && route_now;

  // ==========================================================================
  // Registers
  // ==========================================================================
  // The pointers move a cycle after their grant, from registered copies
  logic       granted_offer;
  logic       granted_route;
  logic       granted_vc1;
  logic [2:0] granted_vc1_index;
  logic [2:0] granted_target;
  logic [1:0] granted_kind;
  logic [2:0] granted_port;
  logic [3:0] granted_route_index;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      issue               <= '0;
      issued              <= 5'd31;
      issue_deliver       <= 1'b0;
      issue_target        <= '0;
      granted_offer       <= 1'b0;
      granted_route       <= 1'b0;
      granted_vc1         <= 1'b0;
      granted_vc1_index   <= '0;
      granted_target      <= '0;
      granted_kind        <= '0;
      granted_port        <= '0;
      granted_route_index <= '0;
    end else begin
      issue  <= '0;
      issued <= 5'd31;
      if (vc1_now)                issued <= 5'(SOURCE_VC1 + int'(vc1_index));
      else if (answer_now)        issued <= 5'(SOURCE_ANSWER);
      else if (grant_offer)       issued <= {1'b0, offer_pick_source};
      else if (grant_route)       issued <= {1'b0, route_index};
      if (vc1_now)     issue[SOURCE_VC1 + int'(vc1_index)] <= 1'b1;
      if (answer_now && !vc1_now) issue[SOURCE_ANSWER] <= 1'b1;
      if (grant_offer) issue[{1'b0, offer_pick_source}] <= 1'b1;
      if (grant_route) issue[{1'b0, route_index}] <= 1'b1;

      issue_deliver <= (vc1_now && vc1_deliver) || (!vc1_now && answer_now) || grant_offer;
      issue_target  <= vc1_now ? vc1_target : answer_now ? answer_target : offer_pick_target;

      granted_offer       <= grant_offer;
      granted_route       <= grant_route;
      granted_vc1         <= vc1_now;
      granted_vc1_index   <= vc1_index;
      granted_target      <= offer_pick_target[2:0];
      granted_kind        <= offer_pick_kind;
      granted_port        <= offer_pick_port;
      granted_route_index <= route_index;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      vc1_last     <= '0;
      target_last  <= '0;
      route_last   <= '0;
      route_turn   <= 1'b0;
      offer_valid  <= '0;
      offer_source <= '0;
      offer_kind   <= '0;
      offer_port   <= '0;
      kind_last    <= '0;
      served_last  <= '0;
    end else begin
      if (granted_vc1) vc1_last <= granted_vc1_index;
      if (granted_offer || granted_route) route_turn <= granted_offer;
      if (granted_route) route_last <= granted_route_index;
      if (granted_offer) begin
        target_last                                  <= granted_target;
        kind_last[granted_target]                    <= granted_kind;
        served_last[granted_target][granted_kind]    <= granted_port;
      end

      // A granted offer is gone at once, before the engine visits again
      for (int t = 0; t < PORTS; t++) begin
        if ((issue_deliver && issue_target == 4'(t)) || (granted_offer && granted_target == 3'(t))) begin
          offer_valid[t] <= 1'b0;
        end else if (chosen_for == 3'(t)) begin
          offer_valid[t]  <= chosen_valid && |chosen_left && !taken[t];
          offer_source[t] <= chosen_kind == KIND_NP ? 4'(SOURCE_NP + int'(port_pick)) : 4'(port_pick);
          offer_kind[t]   <= chosen_kind;
          offer_port[t]   <= port_pick;
        end
      end
    end
  end

endmodule
