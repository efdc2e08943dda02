// ============================================================================
// xbar.sv : six-port routing crossbar with peer forwarding
// ============================================================================

module xbar
  import xbar_pkg::*;
#(
  parameter int SWEEP_CYCLES = 71800
) (
  input  logic                         core_clk,
  input  logic                         core_rst_n,

  // Inputs, [port][channel], from the receive paths and the host bridge
  input  logic [PORTS-1:0][1:0]        in_valid,
  output logic [PORTS-1:0][1:0][2:0]   in_ready,
  input  logic [PORTS-1:0][1:0]        in_sop,
  input  logic [PORTS-1:0][1:0]        in_eop,
  input  logic [PORTS-1:0][1:0][1:0]   in_kind,
  input  logic [PORTS-1:0][1:0][145:0] in_desc,
  input  logic [PORTS-1:0][1:0][31:0]  in_data,
  output logic [PORTS-1:0]             in_vc1_release,

  // Outputs, [port][channel], to the transmit assemblers and the host bridge
  output logic [PORTS-1:0][1:0]        out_valid,
  input  logic [PORTS-1:0][1:0][2:0]   out_ready,
  output logic [PORTS-1:0][1:0]        out_sop,
  output logic [PORTS-1:0][1:0]        out_eop,
  output logic [PORTS-1:0][1:0][1:0]   out_kind,
  output logic [PORTS-1:0][1:0][145:0] out_desc,
  output logic [PORTS-1:0][1:0][31:0]  out_data,
  input  logic [LINKS-1:0]             out_vc1_release,
  input  logic [LINKS-1:0][2:0]        out_vc1_release_port,

  // Link state
  input  logic [LINKS-1:0]             link_up,
  input  logic [LINKS-1:0]             link_down,

  // Register block
  input  logic                         reg_sel,
  input  logic                         reg_write,
  input  logic [5:0]                   reg_addr,
  input  logic [31:0]                  reg_wdata,
  output logic                         reg_ack,
  output logic [31:0]                  reg_rdata
);

  // ==========================================================================
  // Link state
  // ==========================================================================
  // A link-down event flushes the link's input for five cycles, long enough
  // for a slot in flight on the bus to come back and be discarded.
  logic [LINKS-1:0]      up;
  logic [LINKS-1:0]      down_event;
  logic [PORTS-1:0]      flush;
  logic [LINKS-1:0][2:0] flush_left;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      up         <= '0;
      down_event <= '0;
      flush_left <= '0;
    end else begin
      up         <= link_up;
      down_event <= link_down;
      for (int n = 0; n < LINKS; n++) begin
        if (down_event[n])          flush_left[n] <= 3'd5;
        else if (flush_left[n] != 0) flush_left[n] <= flush_left[n] - 3'd1;
      end
    end
  end

  always_comb begin
    flush = '0;
    for (int n = 0; n < LINKS; n++) flush[n] = flush_left[n] != 0;
  end

  // ==========================================================================
  // Inputs
  // ==========================================================================
  logic [SOURCES-1:0]        request;
  logic [SOURCES-1:0]        routed;
  logic [SOURCES-1:0][2:0]   target_port;
  logic [SOURCES-1:0]        blocked;
  desc_t [SOURCES-1:0]       source_desc;
  logic [PORTS-1:0][31:0]    vc1_word;
  logic [SOURCES-1:0]        issue;
  logic [SOURCES-1:0]        result;
  outcome_t                  result_outcome;
  logic [2:0]                result_target;

  logic [PORTS-1:0]          data_valid;
  logic [PORTS-1:0][PORTS-1:0][31:0] data_word;
  logic [PORTS-1:0][PORTS-1:0][31:0] output_word;
  logic [PORTS-1:0]          data_last;
  logic [PORTS-1:0]          data_pull;
  logic [PORTS-1:0]          stream_open;
  logic [PORTS-1:0]          input_release;

  for (genvar p = 0; p < PORTS; p++) begin : g_input
    logic [1:0] unused_request;
    logic [1:0] unused_routed;
    logic [5:0] unused_target;
    logic       unused_behind;
    desc_t      unused_desc;
    logic       unused_valid;
    logic [PORTS-1:0][31:0] unused_word;
    logic       unused_last;
    logic [31:0] unused_main_word;
    logic       unused_release;

    xbar_input #(.CHANNEL(1'b0), .PORT(p)) u_vc0 (
      .core_clk,
      .core_rst_n,
      .flush            (flush[p]),
      .up,
      .in_valid         (in_valid[p][0]),
      .in_ready         (in_ready[p][0]),
      .in_sop           (in_sop[p][0]),
      .in_eop           (in_eop[p][0]),
      .in_kind          (in_kind[p][0]),
      .in_desc          (in_desc[p][0]),
      .in_data          (in_data[p][0]),
      .main_request     (request[p]),
      .main_routed      (routed[p]),
      .main_target      (target_port[p]),
      .main_desc        (source_desc[p]),
      .main_word        (unused_main_word),
      .main_issue       (issue[p]),
      .main_result      (result[p]),
      .np_request       (request[SOURCE_NP + p]),
      .np_routed        (routed[SOURCE_NP + p]),
      .np_target        (target_port[SOURCE_NP + p]),
      .np_behind_posted (blocked[SOURCE_NP + p]),
      .np_desc          (source_desc[SOURCE_NP + p]),
      .np_issue         (issue[SOURCE_NP + p]),
      .np_result        (result[SOURCE_NP + p]),
      .result_outcome,
      .result_target,
      .data_valid       (data_valid[p]),
      .data_word        (data_word[p]),
      .data_last        (data_last[p]),
      .data_pull        (data_pull[p]),
      .stream_open      (stream_open[p]),
      .release_request  (unused_release)
    );

    xbar_input #(.CHANNEL(1'b1), .PORT(p)) u_vc1 (
      .core_clk,
      .core_rst_n,
      .flush            (flush[p]),
      .up,
      .in_valid         (in_valid[p][1]),
      .in_ready         (in_ready[p][1]),
      .in_sop           (in_sop[p][1]),
      .in_eop           (in_eop[p][1]),
      .in_kind          (in_kind[p][1]),
      .in_desc          (in_desc[p][1]),
      .in_data          (in_data[p][1]),
      .main_request     (request[SOURCE_VC1 + p]),
      .main_routed      (routed[SOURCE_VC1 + p]),
      .main_target      (target_port[SOURCE_VC1 + p]),
      .main_desc        (source_desc[SOURCE_VC1 + p]),
      .main_word        (vc1_word[p]),
      .main_issue       (issue[SOURCE_VC1 + p]),
      .main_result      (result[SOURCE_VC1 + p]),
      .np_request       (unused_request[0]),
      .np_routed        (unused_routed[0]),
      .np_target        (unused_target[2:0]),
      .np_behind_posted (unused_behind),
      .np_desc          (unused_desc),
      .np_issue         (1'b0),
      .np_result        (1'b0),
      .result_outcome,
      .result_target,
      .data_valid       (unused_valid),
      .data_word        (unused_word),
      .data_last        (unused_last),
      .data_pull        (1'b0),
      .stream_open      (1'b0),
      .release_request  (input_release[p])
    );

    assign blocked[p]              = 1'b0;
    assign blocked[SOURCE_VC1 + p] = 1'b0;
    assign unused_request[1]       = 1'b0;
    assign unused_routed[1]        = 1'b0;
    assign unused_target[5:3]      = '0;
  end

  // ==========================================================================
  // Answer register
  // ==========================================================================
  // One completion made by the crossbar waits here for its output. A read
  // that needs an answer while the register is full goes back to its slot
  // and asks again.
  logic       answer_valid;
  desc_t      answer_desc;
  logic [2:0] answer_port;
  logic       answer_load;
  logic       answer_taken;
  logic       answer_lost;

  assign request[SOURCE_ANSWER]     = answer_valid && answer_port != 3'd7;
  assign routed[SOURCE_ANSWER]      = 1'b1;
  assign target_port[SOURCE_ANSWER] = answer_port;
  assign blocked[SOURCE_ANSWER]     = 1'b0;
  assign source_desc[SOURCE_ANSWER] = answer_desc;

  // ==========================================================================
  // Grant of the descriptor bus
  // ==========================================================================
  logic [TARGETS-1:0][2:0] sink_ready;
  logic [TARGETS-1:0]      done;
  logic [SOURCES-1:0][1:0] source_kind;
  logic                    issue_deliver;
  logic [3:0]              issue_target;

  logic [TARGETS-1:0][2:0] schedule_ready;
  logic [TARGETS-1:0]      abandon;
  logic                    table_room;
  logic [LINKS-1:0]        link_room;

  // A read goes to a link only while the shared table and the link's own
  // share of it have room
  always_comb begin
    for (int s = 0; s < SOURCES; s++) source_kind[s] = source_desc[s].kind;
    schedule_ready = sink_ready;
    for (int t = 0; t < LINKS; t++)
      schedule_ready[t][KIND_NP] = sink_ready[t][KIND_NP] && table_room && link_room[t];
  end

  xbar_schedule u_schedule (
    .core_clk,
    .core_rst_n,
    .request,
    .routed,
    .blocked,
    .target_port,
    .kind          (source_kind),
    .sink_ready    (schedule_ready),
    .done          (done | abandon),
    .issue,
    .issue_deliver,
    .issue_target
  );

  assign answer_taken = issue[SOURCE_ANSWER];

  // ==========================================================================
  // Descriptor bus, copy and stage 1
  // ==========================================================================
  logic        copy_valid;
  logic [4:0]  copy_source;
  logic        copy_deliver;
  logic [3:0]  copy_target;
  logic        s1_valid;
  logic [4:0]  s1_source;
  logic        s1_deliver;
  logic [3:0]  s1_target;
  desc_t       s1_desc;
  logic [31:0] s1_word;

  logic [4:0] issue_source;

  always_comb begin
    issue_source = '0;
    for (int s = 0; s < SOURCES; s++) if (issue[s]) issue_source |= 5'(s);
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      copy_valid   <= 1'b0;
      copy_source  <= '0;
      copy_deliver <= 1'b0;
      copy_target  <= '0;
      s1_valid     <= 1'b0;
      s1_source    <= '0;
      s1_deliver   <= 1'b0;
      s1_target    <= '0;
    end else begin
      copy_valid   <= |issue;
      copy_source  <= issue_source;
      copy_deliver <= issue_deliver;
      copy_target  <= issue_target;
      s1_valid     <= copy_valid;
      s1_source    <= copy_source;
      s1_deliver   <= copy_deliver;
      s1_target    <= copy_target;
    end
  end

  // Each source copies its descriptor into a register of its own in the
  // issue cycle, and every copy not issued is cleared. The copy maps to the
  // flip-flop's data and synchronous reset pins without a LUT, so the bus
  // is a plain OR of the copies, about half the LUTs of an AND-OR under the
  // issue vector. The OR takes a cycle of its own before stage 1.
  desc_t [SOURCES-1:0]    granted_desc;
  logic [PORTS-1:0][31:0] granted_word;

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < SOURCES; s++) begin
      if (!issue[s]) granted_desc[s] <= '0;
      else           granted_desc[s] <= source_desc[s];
    end
    for (int p = 0; p < PORTS; p++) begin
      if (!issue[SOURCE_VC1 + p]) granted_word[p] <= '0;
      else                        granted_word[p] <= vc1_word[p];
    end
  end

  always_ff @(posedge core_clk) begin
    desc_t       bus_desc;
    logic [31:0] bus_word;
    bus_desc = '0;
    bus_word = '0;
    for (int s = 0; s < SOURCES; s++) bus_desc |= granted_desc[s];
    for (int p = 0; p < PORTS; p++)   bus_word |= granted_word[p];
    s1_desc <= bus_desc;
    s1_word <= bus_word;
  end

  // ==========================================================================
  // Route, stage 2
  // ==========================================================================
  logic [LINKS-1:0][51:0] window_base;
  logic [LINKS-1:0][19:0] window_mask_low;
  logic [LINKS-1:0][31:0] window_mask_high;
  logic [LINKS-1:0]       window_small;
  logic [LINKS-1:0]       window_enabled;

  function automatic logic [2:0] port_of(input logic [4:0] source);
    if (source >= 5'(SOURCE_VC1)) return 3'(source - 5'(SOURCE_VC1));
    if (source >= 5'(SOURCE_NP))  return 3'(source - 5'(SOURCE_NP));
    return 3'(source);
  endfunction

  logic [LINKS-1:0] s1_hit;
  logic             s1_by_window;
  logic [2:0]       s1_id_port;

  xbar_route u_route (
    .desc            (s1_desc),
    .window_base,
    .window_mask_low,
    .window_mask_high,
    .window_small,
    .window_enabled,
    .hit             (s1_hit),
    .by_window       (s1_by_window),
    .id_port         (s1_id_port)
  );

  logic        s2_valid;
  logic [4:0]  s2_source;
  logic        s2_deliver;
  logic [3:0]  s2_target;
  desc_t       s2_desc;
  logic [31:0] s2_word;
  logic [LINKS-1:0] s2_hit;
  logic             s2_by_window;
  logic [2:0]       s2_id_port;
  logic             s2_id_down;
  logic [LINKS-1:0] s2_hit_down;
  logic [LINKS-1:0] s2_own;
  logic             s2_id_found;
  logic             s2_found;
  logic [2:0]       s2_destination;
  logic [2:0]       s2_requester_port;
  logic             s2_down;
  logic        s2_target_down;

  // Link state is looked up at stage 1
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      s2_valid       <= 1'b0;
      s2_source      <= '0;
      s2_deliver     <= 1'b0;
      s2_target      <= '0;
      s2_hit         <= '0;
      s2_by_window   <= 1'b0;
      s2_id_port     <= '0;
      s2_id_down     <= 1'b0;
      s2_hit_down    <= '0;
      s2_own         <= '0;
      s2_id_found    <= 1'b0;
      s2_target_down <= 1'b0;
      s2_requester_port <= '0;
    end else begin
      s2_valid       <= s1_valid;
      s2_source      <= s1_source;
      s2_deliver     <= s1_deliver;
      s2_target      <= s1_target;
      s2_hit         <= s1_hit;
      s2_by_window   <= s1_by_window;
      s2_id_port     <= s1_id_port;
      s2_id_down     <= s1_id_port < 3'(LINKS) && !up[s1_id_port];
      s2_hit_down    <= s1_hit & ~up;
      s2_own         <= LINKS'(1) << port_of(s1_source);
      s2_id_found    <= s1_id_port != 3'd7 && (s1_desc.kind == KIND_CPL || s1_id_port != port_of(s1_source));
      s2_target_down <= s1_target < 4'(LINKS) && !up[s1_target[2:0]];
      s2_requester_port <= bus_port(s1_desc.requester[15:8]);
    end
  end

  always_ff @(posedge core_clk) begin
    s2_desc <= s1_desc;
    s2_word <= s1_word;
  end

  // The first window hit, and no route back to the own port but for a
  // completion
  logic [2:0] s2_window_port;
  logic       s2_window_down;

  logic [LINKS-1:0] s2_first;

  always_comb begin
    s2_first       = s2_hit & ~(s2_hit << 1) & ~(s2_hit << 2) & ~(s2_hit << 3) & ~(s2_hit << 4);
    s2_window_port = 3'd7;
    for (int n = 0; n < LINKS; n++) if (s2_first[n]) s2_window_port = 3'(n);
    s2_window_down = |(s2_first & s2_hit_down);
    s2_destination = s2_by_window ? s2_window_port : s2_id_port;
    s2_down        = s2_by_window ? s2_window_down : s2_id_down;
    s2_found       = s2_by_window ? |s2_hit && !(|(s2_first & s2_own)) : s2_id_found;
  end

  // ==========================================================================
  // Forwarded reads
  // ==========================================================================
  // Completions from a link are looked up on the route pass, and reads from
  // any input are checked against dead entries there. A read enters the
  // table of its link when it is delivered.
  logic        table_found;
  logic        table_found_dead;
  logic        table_held;
  logic [12:0] completion_bytes;
  logic        table_update;
  logic        table_insert;
  logic        abort_valid;
  logic [15:0] abort_requester;
  logic [7:0]  abort_tag;
  logic [11:0] abort_byte_count;
  logic [6:0]  abort_lower;
  logic [2:0]  abort_port;
  logic        abort_taken;
  logic        s1_counted;
  logic        s1_read;

  // Completions of the links' own VC0 inputs are counted in the tables
  assign s1_counted = s1_source < 5'(LINKS) && s1_desc.kind == KIND_CPL;
  assign s1_read    = s1_desc.kind == KIND_NP && !s1_desc.vc;

  xbar_table #(.SWEEP_CYCLES(SWEEP_CYCLES)) u_table (
    .core_clk,
    .core_rst_n,
    .look_valid         (s1_valid && !s1_deliver && (s1_counted || s1_read)),
    .look_requester     (s1_desc.requester),
    .look_tag           (s1_desc.tag),
    .look_link          (port_of(s1_source)),
    .found              (table_found),
    .found_dead         (table_found_dead),
    .held               (table_held),
    .update             (table_update),
    .update_error       (s2_desc.status != 3'b000),
    .update_bytes       (completion_bytes),
    .update_requester   (s2_desc.requester),
    .update_tag         (s2_desc.tag),
    .insert             (table_insert),
    .insert_link        (s2_target[2:0]),
    .insert_requester   (s2_desc.requester),
    .insert_tag         (s2_desc.tag),
    .insert_outstanding (read_bytes(s2_desc)),
    .insert_lower       (read_lower(s2_desc)),
    .insert_dead        (requester_flushed(s2_desc.requester)),
    .room               (table_room),
    .link_room,
    .down_event,
    .flushing           (flush[LINKS-1:0]),
    .abort_valid,
    .abort_requester,
    .abort_tag,
    .abort_byte_count,
    .abort_lower,
    .abort_port,
    .abort_taken
  );

  // Bytes of a read and the lower address of its first byte, 4096 as 4096
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [12:0] read_bytes(input desc_t desc);
    logic [11:0] count;
    count = read_byte_count(desc.length, desc.first_be, desc.last_be);
    return count == 12'd0 ? 13'd4096 : {1'b0, count};
  endfunction

  function automatic logic [6:0] read_lower(input desc_t desc);
    return {desc.address[6:2], first_offset(desc.first_be)};
  endfunction

  function automatic logic requester_flushed(input logic [15:0] requester);
    logic [2:0] port;
    port = bus_port(requester[15:8]);
    return port < 3'(LINKS) && (flush[port] || down_event[port]);
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Bytes a completion carries: its byte count, or its DWs less the offset
  // of its first byte when more follow
  logic [12:0] completion_room;
  logic [12:0] completion_count;

  // Taken from the descriptor at stage 1
  always_comb begin
    completion_room  = {(s1_desc.length == 10'd0 ? 11'd1024 : {1'b0, s1_desc.length}), 2'b00} -
                       13'(s1_desc.address[1:0]);
    completion_count = s1_desc.byte_count == 12'd0 ? 13'd4096 : {1'b0, s1_desc.byte_count};
  end

  always_ff @(posedge core_clk) begin
    completion_bytes <= !s1_desc.with_data ? 13'd0 :
                        completion_count < completion_room ? completion_count : completion_room;
  end

  // ==========================================================================
  // Outcome
  // ==========================================================================
  logic s2_route;
  logic s2_request;
  logic s2_counted;
  logic s2_refused;
  logic s2_late;
  logic answer_free;

  assign s2_route    = s2_valid && !s2_deliver;
  assign s2_request  = s2_desc.kind == KIND_NP;
  assign s2_counted  = s2_source < 5'(LINKS) && s2_desc.kind == KIND_CPL;
  assign s2_refused  = !s2_found || s2_down;
  assign answer_free = !answer_valid || answer_taken;

  // A read whose link went down after it was routed is answered instead of
  // delivered, so that no entry is made behind the abort walk
  assign s2_late = s2_valid && s2_deliver && s2_request && s2_target_down;

  outcome_t s2_outcome;

  always_comb begin
    if (s2_late)                               s2_outcome = answer_free ? OUTCOME_ANSWERED : OUTCOME_BOUNCED;
    else if (s2_deliver)                       s2_outcome = OUTCOME_DELIVERED;
    else if (s2_request && table_held)         s2_outcome = OUTCOME_BOUNCED;
    else if (s2_counted && (!table_found || table_found_dead)) s2_outcome = OUTCOME_DROPPED;
    else if (!s2_refused)                      s2_outcome = OUTCOME_ROUTED;
    else if (!s2_request)                      s2_outcome = OUTCOME_DROPPED;
    else if (answer_free)                      s2_outcome = OUTCOME_ANSWERED;
    else                                       s2_outcome = OUTCOME_BOUNCED;
  end

  // The outcome reaches its slot a cycle later, from registers, because it
  // fans out to every slot
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      result         <= '0;
      result_outcome <= OUTCOME_ROUTED;
      result_target  <= '0;
    end else begin
      result <= '0;
      if (s2_valid && s2_source != 5'(SOURCE_ANSWER)) result[s2_source] <= 1'b1;
      result_outcome <= s2_outcome;
      result_target  <= s2_destination;
    end
  end

  assign table_update = s2_route && s2_counted && table_found;
  assign table_insert = s2_valid && s2_deliver && s2_request && s2_target < 4'(LINKS) && !s2_late;

  // Answers: Unsupported Request from the bus first, then the abort walk
  logic unsupported_load;

  assign unsupported_load = answer_free &&
                            (s2_late || (s2_route && s2_refused && s2_request && !table_held));
  assign abort_taken      = answer_free && !unsupported_load && abort_valid;
  assign answer_load      = unsupported_load || abort_taken;

  // An answer whose requester is on no port is dropped, in a cycle without a
  // route event so that the counter sees both
  logic no_route_event;
  assign no_route_event = s2_route && !s2_found && !(s2_counted && (!table_found || table_found_dead)) &&
                          s2_outcome != OUTCOME_BOUNCED;
  assign answer_lost    = answer_valid && answer_port == 3'd7 && !no_route_event;

  // Both kinds of answer are taken in every cycle in which the register is
  // free, and a flag of the load picks one. The outcome logic then drives
  // three flip-flops instead of the enables of the whole answer.
  desc_t unsupported_desc;
  desc_t aborted_desc;
  logic  answer_unsupported;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      answer_valid       <= 1'b0;
      answer_port        <= '0;
      answer_unsupported <= 1'b0;
    end else begin
      if (answer_load) begin
        answer_valid       <= 1'b1;
        answer_port        <= unsupported_load ? s2_requester_port : abort_port;
        answer_unsupported <= unsupported_load;
      end else if (answer_taken || answer_lost) begin
        answer_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (answer_free) begin
      unsupported_desc <= error_completion(s2_desc.requester, s2_desc.tag, STATUS_UR,
                                           read_byte_count(s2_desc.length, s2_desc.first_be, s2_desc.last_be),
                                           read_lower(s2_desc));
      aborted_desc     <= error_completion(abort_requester, abort_tag, STATUS_CA, abort_byte_count, abort_lower);
    end
  end

  assign answer_desc = answer_unsupported ? unsupported_desc : aborted_desc;

  // ==========================================================================
  // Outputs
  // ==========================================================================
  logic [TARGETS-1:0]              load;
  logic [TARGETS-1:0][PORTS-1:0]   pulls;
  logic [TARGETS-1:0]              open;
  desc_t [TARGETS-1:0]             done_desc;

  // The load of each output is decoded at stage 1, because it enables some
  // 180 registers of its output
  logic [TARGETS-1:0] load_decoded;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) load_decoded <= '0;
    else for (int t = 0; t < TARGETS; t++) load_decoded[t] <= s1_valid && s1_deliver && s1_target == 4'(t);
  end

  always_comb begin
    load    = load_decoded & {TARGETS{!s2_late}};
    abandon = '0;
    if (s2_late) abandon[s2_target] = 1'b1;
  end

  for (genvar t = 0; t < TARGETS; t++) begin : g_output
    localparam int PORT    = t % PORTS;
    localparam bit CHANNEL = t >= PORTS;

    xbar_output #(.CHANNEL(CHANNEL)) u_output (
      .core_clk,
      .core_rst_n,
      .capture     (load_decoded[t]),
      .load        (load[t]),
      .load_desc   (s2_desc),
      .load_word   (s2_word),
      .load_stream (s2_source < 5'(SOURCE_NP) && s2_desc.with_data),
      .load_port   (port_of(s2_source)),
      .out_valid   (out_valid[PORT][CHANNEL]),
      .out_ready   (out_ready[PORT][CHANNEL]),
      .out_sop     (out_sop[PORT][CHANNEL]),
      .out_eop     (out_eop[PORT][CHANNEL]),
      .out_kind    (out_kind[PORT][CHANNEL]),
      .out_desc    (out_desc[PORT][CHANNEL]),
      .out_data    (out_data[PORT][CHANNEL]),
      .data_valid  (CHANNEL ? '0 : data_valid),
      .data_word   (output_word[PORT]),
      .data_last   (data_last),
      .data_pull   (pulls[t]),
      .stream_open (open[t]),
      .sink_ready  (sink_ready[t]),
      .done        (done[t]),
      .done_desc   (done_desc[t])
    );
  end

  always_comb begin
    for (int t = 0; t < PORTS; t++)
      for (int p = 0; p < PORTS; p++) output_word[t][p] = data_word[p][t];
  end

  always_comb begin
    data_pull = '0;
    for (int t = 0; t < PORTS; t++) data_pull |= pulls[t];
    for (int p = 0; p < PORTS; p++) stream_open[p] = open[{1'b0, target_port[p]}];
  end

  // ==========================================================================
  // VC1 releases
  // ==========================================================================
  // The assemblers report grants and discards. The crossbar adds transfers
  // it drops itself and those taken by the host bridge, which has no
  // assembler behind it.
  logic [LINKS-1:0]      release_valid;
  logic [LINKS-1:0][2:0] release_port;
  logic [PORTS-1:0]      release_next;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      release_valid <= '0;
      release_port  <= '0;
    end else begin
      release_valid <= out_vc1_release;
      release_port  <= out_vc1_release_port;
    end
  end

  always_comb begin
    release_next = input_release;
    for (int n = 0; n < LINKS; n++)
      if (release_valid[n] && release_port[n] < 3'(PORTS)) release_next[release_port[n]] = 1'b1;
    if (done[PORTS + HOST] && done_desc[PORTS + HOST].kind == KIND_P &&
        done_desc[PORTS + HOST].source < 3'(PORTS))
      release_next[done_desc[PORTS + HOST].source] = 1'b1;
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) in_vc1_release <= '0;
    else             in_vc1_release <= release_next;
  end

  // ==========================================================================
  // Registers and counters
  // ==========================================================================
  localparam int COUNT_NO_ROUTE    = 0;
  localparam int COUNT_UNSUPPORTED = 1;
  localparam int COUNT_DOWN        = 2;
  localparam int COUNT_UNEXPECTED  = 3;
  localparam int COUNT_DEAD        = 4;
  localparam int COUNT_ABORTED     = 5;

  logic [5:0] count_event;

  always_comb begin
    count_event                    = '0;
    count_event[COUNT_NO_ROUTE]    = no_route_event || answer_lost;
    count_event[COUNT_UNSUPPORTED] = unsupported_load;
    count_event[COUNT_DOWN]        = (s2_route && s2_found && s2_down && !s2_counted &&
                                      s2_outcome != OUTCOME_BOUNCED && !(s2_request && table_held)) ||
                                     (s2_late && answer_free) ||
                                     (s2_route && s2_counted && table_found && !table_found_dead && s2_down);
    count_event[COUNT_UNEXPECTED]  = s2_route && s2_counted && !table_found;
    count_event[COUNT_DEAD]        = s2_route && s2_counted && table_found && table_found_dead;
    count_event[COUNT_ABORTED]     = abort_taken;
  end

  xbar_regs u_regs (
    .core_clk,
    .core_rst_n,
    .reg_sel,
    .reg_write,
    .reg_addr,
    .reg_wdata,
    .reg_ack,
    .reg_rdata,
    .link_up     (up),
    .count_event,
    .window_base,
    .window_mask_low,
    .window_mask_high,
    .window_small,
    .window_enabled
  );

endmodule
