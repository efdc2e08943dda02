// ============================================================================
// tx_arbiter.sv : credit pools and the three-stage grant loop
// ============================================================================

module tx_arbiter
  import tx_pkg::*;
(
  input  logic            core_clk,
  // Used both ways, see the credit pools
  /* verilator lint_off SYNCASYNCNET */
  input  logic            core_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic            clear,
  input  logic            running,

  // Flow control received from the card
  input  logic            fc_valid,
  input  logic            fc_init,
  input  logic            fc_vc,
  input  logic [1:0]      fc_kind,
  input  logic [7:0]      fc_header,
  input  logic [11:0]     fc_data,

  // Channel weights in TLPs
  input  logic [7:0]      weight_vc0,
  input  logic [7:0]      weight_vc1,

  // Queue heads, index vc * 3 + kind
  input  logic [5:0]      head_ready,
  input  logic [5:0]      head_reached,
  input  logic [1:0]      completion_before_nonposted,
  input  logic [5:0][6:0] head_data_credits,
  input  logic [5:0]      head_last,

  // Waiting places and link layer room
  input  logic [1:0]      place_busy,
  input  logic [1:0]      tl_room,

  // Grant
  output logic            grant,
  output logic            grant_channel,
  output logic [1:0]      grant_kind,
  output logic [1:0][1:0] channel_kind,
  output logic [1:0]      tl_grant,
  output logic [1:0][5:0] posted_granted,
  output logic [1:0][5:0] nonposted_granted,

  // The card's VC1 posted advertisement is below the minimum
  output logic            vc1_posted_short
);

  // ==========================================================================
  // Credit pools
  // ==========================================================================
  // Limit and consumed count are separate registers, so an update and a
  // grant of one pool in one cycle both take effect. An update only raises
  // the limit, so a comparison made before it can only hold a grant back.
  logic [5:0][7:0]  header_limit;
  logic [5:0][7:0]  header_used;
  logic [5:0]       header_infinite;
  logic [5:0][11:0] data_limit;
  logic [5:0][11:0] data_used;
  logic [5:0]       data_infinite;
  logic [5:0]       header_ok;
  logic [5:0]       data_ok;
  logic [2:0]       grant_queue;
  logic [2:0]       update_queue;

  assign grant_queue  = 3'(3 * grant_channel) + 3'(grant_kind);
  assign update_queue = 3'(3 * fc_vc) + 3'(fc_kind);

  for (genvar q = 0; q < 6; q++) begin : g_pool
    // A non-posted request carries no data here, and a TLP without data
    // consumes no data credit, so the NPD pools are kept but never gate.
    localparam bit NO_DATA = q % 3 == QUEUE_NONPOSTED;

    logic        update;
    logic        taken;
    logic [7:0]  header_room;
    logic [11:0] data_after;
    logic [11:0] data_gap;

    assign update = fc_valid && fc_kind != 2'b11 && update_queue == 3'(q);
    assign taken  = grant && grant_queue == 3'(q);

    // PCIe gate: limit - (consumed + need) modulo the field is at most half
    // of it. A header needs one credit, so its room must be 1 to 129. The
    // data sum is also the consumed count after a grant.
    assign header_room  = header_limit[q] - header_used[q];
    assign data_after   = data_used[q] + 12'(head_data_credits[q]);
    assign data_gap     = data_limit[q] - data_after;
    assign header_ok[q] = header_infinite[q] ||
                          (header_room != 8'd0 && (!header_room[7] || header_room[6:1] == 6'd0));
    assign data_ok[q]   = NO_DATA || data_infinite[q] || !data_gap[11] || data_gap[10:0] == 11'd0;

    // Registers that also have a clear take the core reset synchronously.
    // An ECP5 flip-flop has one kind of reset, and a clear beside an
    // asynchronous reset costs a LUT per bit. The core reset is held over
    // several core_clk edges, so they are reset before it is released.
    always_ff @(posedge core_clk) begin
      if (!core_rst_n || clear) begin
        header_limit[q]    <= '0;
        header_used[q]     <= '0;
        header_infinite[q] <= 1'b0;
        data_limit[q]      <= '0;
        data_used[q]       <= '0;
        data_infinite[q]   <= 1'b0;
      end else begin
        if (taken) begin
          header_used[q] <= header_used[q] + 8'd1;
          data_used[q]   <= data_after;
        end
        if (update && fc_init) begin
          header_limit[q]    <= fc_header;
          header_infinite[q] <= fc_header == 8'd0;
          data_limit[q]      <= fc_data;
          data_infinite[q]   <= fc_data == 12'd0;
        end else if (update) begin
          if (!header_infinite[q]) header_limit[q] <= fc_header;
          if (!data_infinite[q])   data_limit[q]   <= fc_data;
        end
      end
    end
  end

  // Finite VC1 posted pools against the card minimum. Before the first
  // grant the limits are still the InitFC values.
  localparam int VC1_POSTED = 3 + QUEUE_POSTED;

  assign vc1_posted_short = (!header_infinite[VC1_POSTED] && header_limit[VC1_POSTED] < 8'(VC1_CREDITS_MIN)) ||
                            (!data_infinite[VC1_POSTED] && data_limit[VC1_POSTED] < 12'(VC1_CREDITS_MIN));

  // ==========================================================================
  // Stage 1, head need against the pools
  // ==========================================================================
  logic [5:0] stage1_fits;
  logic [1:0] stage1_completion_older;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage1_fits             <= '0;
      stage1_completion_older <= '0;
    end else begin
      stage1_fits             <= head_ready & head_reached & header_ok & data_ok;
      stage1_completion_older <= completion_before_nonposted;
    end
  end

  // ==========================================================================
  // Stage 2, eligibility per channel
  // ==========================================================================
  // An eligible non-posted or completion head has seen every earlier posted
  // request granted, so it is older than the posted head and goes first.
  // Between the two, the one committed earlier wins.
  logic [1:0]      stage2_eligible;
  logic [1:0][1:0] stage2_kind;
  logic [1:0]      eligible_next;
  logic [1:0][1:0] kind_next;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      eligible_next[c] = !place_busy[c] && tl_room[c] && stage1_fits[3 * c +: 3] != 3'b000;
      if (stage1_fits[3 * c + 1] && stage1_fits[3 * c + 2])
        kind_next[c] = stage1_completion_older[c] ? 2'(QUEUE_COMPLETION) : 2'(QUEUE_NONPOSTED);
      else if (stage1_fits[3 * c + 1]) kind_next[c] = 2'(QUEUE_NONPOSTED);
      else if (stage1_fits[3 * c + 2]) kind_next[c] = 2'(QUEUE_COMPLETION);
      else                             kind_next[c] = 2'(QUEUE_POSTED);
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage2_eligible <= '0;
      stage2_kind     <= '0;
    end else begin
      stage2_eligible <= eligible_next;
      stage2_kind     <= kind_next;
    end
  end

  // ==========================================================================
  // Stage 3, weighted round robin and grant
  // ==========================================================================
  // Two cycles without a grant follow every grant, until its decrement has
  // reached stage 2. The shortest TLP takes four cycles on tl_data, so this
  // costs no throughput.
  // The run comparison is registered. It is one cycle late, but a grant
  // never follows the last one by less than three cycles.
  logic [1:0] hold;
  logic       last_channel;
  logic [7:0] run_length;
  logic       run_open;
  logic       grant_allowed;

  assign grant_allowed = running && hold == 2'd0;
  assign grant         = grant_allowed && stage2_eligible != 2'b00;
  assign channel_kind  = stage2_kind;

  always_comb begin
    if (stage2_eligible == 2'b11) grant_channel = run_open ? last_channel : !last_channel;
    else                          grant_channel = stage2_eligible[1];
    grant_kind = stage2_kind[grant_channel];
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) run_open <= 1'b0;
    else             run_open <= run_length < (last_channel ? weight_vc1 : weight_vc0);
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tl_grant <= '0;
    end else begin
      tl_grant <= '0;
      if (grant && !clear) tl_grant[grant_channel] <= 1'b1;
    end
  end

  // After link-up the run of VC0 counts as complete, so VC1 wins first
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || clear) begin
      hold              <= '0;
      last_channel      <= 1'b0;
      run_length        <= 8'hFF;
      posted_granted    <= '0;
      nonposted_granted <= '0;
    end else begin
      if (grant) begin
        hold <= 2'd2;
        if (grant_channel == last_channel) begin
          if (run_length != 8'hFF) run_length <= run_length + 8'd1;
        end else begin
          last_channel <= grant_channel;
          run_length   <= 8'd1;
        end
        if (grant_kind == 2'(QUEUE_POSTED) && head_last[grant_queue])
          posted_granted[grant_channel] <= posted_granted[grant_channel] + 6'd1;
        if (grant_kind == 2'(QUEUE_NONPOSTED))
          nonposted_granted[grant_channel] <= nonposted_granted[grant_channel] + 6'd1;
      end else if (hold != 2'd0) begin
        hold <= hold - 2'd1;
      end
    end
  end

endmodule
