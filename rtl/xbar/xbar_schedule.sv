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

  // First wanted index above the last one served, else the lowest
  function automatic logic [3:0] next_after(input logic [11:0] wanted, input logic [3:0] last);
    logic [11:0] above;
    logic [3:0]  pick;
    above = wanted & ~((12'd2 << last) - 12'd1);
    pick  = '0;
    for (int i = 11; i >= 0; i--) if (wanted[i]) pick = 4'(i);
    for (int i = 11; i >= 0; i--) if (above[i])  pick = 4'(i);
    return pick;
  endfunction

  logic [TARGETS-1:0] busy;
  logic [SOURCES-1:0] waiting;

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

  logic             pick_valid;
  logic [4:0]       pick;
  logic             pick_deliver;
  logic [3:0]       pick_target;


  // A source granted in the last cycle still shows its request
  assign waiting = request & ~issue;

  // ==========================================================================
  // Offers of the VC0 outputs
  // ==========================================================================
  // Every VC0 output picks one waiting input a cycle, taking the kinds in
  // turn and the inputs of each kind round-robin from its own pointer. The
  // offer is registered and checked against the output once more when it is
  // granted.
  logic [PORTS-1:0]            offer_valid;
  logic [PORTS-1:0][3:0]       offer_source;
  logic [PORTS-1:0][1:0]       kind_last;
  logic [PORTS-1:0][2:0][2:0]  served_last;

  for (genvar t = 0; t < PORTS; t++) begin : g_offer
    logic [2:0][5:0] candidate;
    logic [2:0]      kind_wanted;
    logic [1:0]      kind_pick;
    logic [2:0]      port_pick;

    always_comb begin
      candidate = '0;
      for (int p = 0; p < PORTS; p++) begin
        logic main_here;
        logic read_here;
        main_here = waiting[p] && routed[p] && target_port[p] == 3'(t);
        read_here = waiting[SOURCE_NP + p] && routed[SOURCE_NP + p] && !blocked[SOURCE_NP + p] &&
                    target_port[SOURCE_NP + p] == 3'(t);
        candidate[KIND_P][p]   = main_here && kind[p] == KIND_P   && sink_ready[t][KIND_P];
        candidate[KIND_CPL][p] = main_here && kind[p] == KIND_CPL && sink_ready[t][KIND_CPL];
        candidate[KIND_NP][p]  = read_here && sink_ready[t][KIND_NP];
      end
      for (int k = 0; k < 3; k++) kind_wanted[k] = |candidate[k];
      kind_pick = 2'(next_after({9'h0, kind_wanted}, {2'b0, kind_last[t]}));
      port_pick = 3'(next_after({6'h0, candidate[kind_pick]}, {1'b0, served_last[t][kind_pick]}));
    end

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        offer_valid[t]  <= 1'b0;
        offer_source[t] <= '0;
        kind_last[t]    <= '0;
        served_last[t]  <= '0;
      end else begin
        offer_valid[t]  <= |kind_wanted && !busy[t];
        offer_source[t] <= kind_pick == KIND_NP ? 4'(SOURCE_NP + int'(port_pick)) : 4'(port_pick);
        if (pick_valid && pick_deliver && pick_target == 4'(t) && pick < 5'(SOURCE_VC1)) begin
          kind_last[t]                          <= kind[offer_source[t]];
          served_last[t][kind[offer_source[t]]] <= offer_source[t] >= 4'(SOURCE_NP) ?
                                                   3'(offer_source[t] - 4'(SOURCE_NP)) : 3'(offer_source[t]);
        end
      end
    end
  end

  // ==========================================================================
  // Grant
  // ==========================================================================
  // VC1 first, then the answer register, then VC0, where deliveries and
  // routing take turns.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      logic [3:0] target;
      int         s;
      s      = SOURCE_VC1 + p;
      target = 4'(PORTS + int'(target_port[s]));
      vc1_wanted[p] = waiting[s] && (!routed[s] || (!busy[target] && sink_ready[target][kind[s]]));
    end
    vc1_pick = 3'(next_after({6'h0, vc1_wanted}, {1'b0, vc1_last}));

    for (int t = 0; t < PORTS; t++) offer_ready[t] = offer_valid[t] && !busy[t] && !issue[{1'b0, offer_source[t]}];
    target_pick = 3'(next_after({6'h0, offer_ready}, {1'b0, target_last}));

    for (int s = 0; s < 12; s++) route_wanted[s] = waiting[s] && !routed[s];
    route_pick = next_after(route_wanted, route_last);

    pick_valid   = 1'b1;
    pick         = '0;
    pick_deliver = 1'b0;
    pick_target  = '0;
    if (|vc1_wanted) begin
      pick         = 5'(SOURCE_VC1 + int'(vc1_pick));
      pick_deliver = routed[SOURCE_VC1 + int'(vc1_pick)];
      pick_target  = 4'(PORTS + int'(target_port[SOURCE_VC1 + int'(vc1_pick)]));
    end else if (waiting[SOURCE_ANSWER] && !busy[{1'b0, target_port[SOURCE_ANSWER]}] &&
                 sink_ready[{1'b0, target_port[SOURCE_ANSWER]}][KIND_CPL]) begin
      pick         = 5'(SOURCE_ANSWER);
      pick_deliver = 1'b1;
      pick_target  = 4'(target_port[SOURCE_ANSWER]);
    end else if (|offer_ready && (!route_turn || !(|route_wanted))) begin
      pick         = 5'(offer_source[target_pick]);
      pick_deliver = 1'b1;
      pick_target  = 4'(target_pick);
    end else if (|route_wanted) begin
      pick         = 5'(route_pick);
    end else begin
      pick_valid   = 1'b0;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      issue         <= '0;
      issue_deliver <= 1'b0;
      issue_target  <= '0;
      vc1_last      <= '0;
      target_last   <= '0;
      route_last    <= '0;
      route_turn    <= 1'b0;
      busy          <= '0;
    end else begin
      issue <= '0;
      if (pick_valid) issue[pick] <= 1'b1;
      issue_deliver <= pick_valid && pick_deliver;
      issue_target  <= pick_target;

      if (pick_valid && pick >= 5'(SOURCE_VC1) && pick < 5'(SOURCE_ANSWER)) vc1_last <= vc1_pick;
      if (pick_valid && pick < 5'(SOURCE_VC1)) begin
        route_turn <= pick_deliver;
        if (pick_deliver) target_last <= target_pick;
        else              route_last  <= route_pick;
      end

      for (int t = 0; t < TARGETS; t++) begin
        if (pick_valid && pick_deliver && pick_target == 4'(t)) busy[t] <= 1'b1;
        else if (done[t])                                       busy[t] <= 1'b0;
      end
    end
  end

endmodule
