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
  // One engine visits the VC0 outputs in turn, one a cycle. For the output
  // visited it takes the kinds in turn and the waiting inputs of each kind
  // round-robin from that output's own pointer, and registers the pick as
  // the output's offer. The offer stands until it is granted or the output
  // is visited again, and it is checked against the output once more when
  // it is granted.
  logic [PORTS-1:0]            offer_valid;
  logic [PORTS-1:0][3:0]       offer_source;
  logic [PORTS-1:0][1:0]       offer_kind;
  logic [PORTS-1:0][2:0]       offer_port;
  logic [PORTS-1:0][1:0]       kind_last;
  logic [PORTS-1:0][2:0][2:0]  served_last;
  logic [2:0]                  visit;

  logic [2:0][5:0] candidate;
  logic [2:0]      kind_wanted;
  logic [1:0]      kind_pick;
  logic [2:0]      port_pick;
  logic [PORTS-1:0] granted;

  always_comb begin
    candidate = '0;
    for (int p = 0; p < PORTS; p++) begin
      logic main_here;
      logic read_here;
      main_here = waiting[p] && routed[p] && target_port[p] == visit;
      read_here = waiting[SOURCE_NP + p] && routed[SOURCE_NP + p] && !blocked[SOURCE_NP + p] &&
                  target_port[SOURCE_NP + p] == visit;
      candidate[KIND_P][p]   = main_here && kind[p] == KIND_P;
      candidate[KIND_CPL][p] = main_here && kind[p] == KIND_CPL;
      candidate[KIND_NP][p]  = read_here;
    end
    // A kind the output can take now goes first. With none, the offer waits
    // on a kind that is held back, and it is granted once the output takes it.
    for (int k = 0; k < 3; k++) kind_wanted[k] = |candidate[k] && sink_ready[visit][k];
    if (kind_wanted == '0)
      for (int k = 0; k < 3; k++) kind_wanted[k] = |candidate[k];
    kind_pick = 2'(next_after({9'h0, kind_wanted}, {2'b0, kind_last[visit]}));
    port_pick = 3'(next_after({6'h0, candidate[kind_pick]}, {1'b0, served_last[visit][kind_pick]}));

    granted = '0;
    for (int t = 0; t < PORTS; t++)
      granted[t] = pick_valid && pick_deliver && pick_target == 4'(t) && pick < 5'(SOURCE_VC1);
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      visit        <= '0;
      offer_valid  <= '0;
      offer_source <= '0;
      offer_kind   <= '0;
      offer_port   <= '0;
      kind_last    <= '0;
      served_last  <= '0;
    end else begin
      visit <= visit == 3'(PORTS - 1) ? 3'd0 : visit + 3'd1;
      for (int t = 0; t < PORTS; t++) begin
        if (granted[t]) begin
          offer_valid[t]                <= 1'b0;
          kind_last[t]                  <= offer_kind[t];
          served_last[t][offer_kind[t]] <= offer_port[t];
        end else if (visit == 3'(t)) begin
          offer_valid[t]  <= |kind_wanted && !busy[t];
          offer_source[t] <= kind_pick == KIND_NP ? 4'(SOURCE_NP + int'(port_pick)) : 4'(port_pick);
          offer_kind[t]   <= kind_pick;
          offer_port[t]   <= port_pick;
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

    for (int t = 0; t < PORTS; t++)
      offer_ready[t] = offer_valid[t] && !busy[t] && !issue[{1'b0, offer_source[t]}] &&
                       sink_ready[t][offer_kind[t]];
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
