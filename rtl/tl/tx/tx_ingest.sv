// ============================================================================
// tx_ingest.sv : crossbar port of one channel into its queues
// ============================================================================

module tx_ingest
  import tx_pkg::*;
#(
  parameter bit CHANNEL   = 1'b0,
  parameter int RING_LOG2 = 10
) (
  input  logic                 core_clk,
  // Used both ways, see the commit counts
  /* verilator lint_off SYNCASYNCNET */
  input  logic                 core_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                 clear,
  input  logic                 accepting,
  input  logic                 holding,
  input  logic                 release_room,
  input  logic                 commit_wait,

  // Crossbar port
  input  logic                 xb_valid,
  output logic [2:0]           xb_ready,
  input  logic                 xb_sop,
  input  logic                 xb_eop,
  input  logic [1:0]           xb_kind,
  input  logic [145:0]         xb_desc,
  input  logic [31:0]          xb_data,

  // Queues
  input  logic [2:0]           can_take_next,
  input  logic [2:0][10:0]     ring_position,
  output logic [2:0]           alloc,
  output logic [9:0]           alloc_words,
  output logic [2:0]           commit,
  output logic                 commit_pending,
  output xb_desc_t             commit_desc,
  output logic [5:0]           commit_epoch,
  output logic [5:0]           commit_mark,

  // Payload buffer
  output logic                 write_enable,
  output logic                 write_completion,
  output logic [RING_LOG2-1:0] write_word,
  output logic [71:0]          write_data,

  // Discards
  output logic                 discard,
  output logic                 release_valid,
  output logic [2:0]           release_port
);

  xb_desc_t   sop_desc;
  logic       fire;
  logic       sop_fire;
  logic       data_fire;
  logic       end_fire;
  logic [2:0] sop_queue;
  logic [9:0] sop_words;
  logic       sop_discard;

  logic                 active;
  logic [1:0]           active_kind;
  logic                 active_discard;
  xb_desc_t             active_desc;
  logic [RING_LOG2-1:0] write_position;
  logic                 half;
  logic [31:0]          low_dw;
  logic                 dropping;
  logic [5:0]           posted_committed;
  logic [5:0]           nonposted_committed;

  assign sop_desc = xb_desc_t'(xb_desc);

  always_comb begin
    case (xb_kind)
      KIND_POSTED:     fire = xb_ready[0];
      KIND_NONPOSTED:  fire = xb_ready[1];
      KIND_COMPLETION: fire = xb_ready[2];
      default:         fire = 1'b0;
    endcase
    fire      = fire && xb_valid;
    sop_fire  = fire && xb_sop;
    data_fire = fire && !xb_sop;
    end_fire  = fire && xb_eop;
  end

  // ==========================================================================
  // Descriptor cycle
  // ==========================================================================
  // A VC1 transfer carries at most one DW, so a longer one is discarded here
  // rather than overrun its one-word slot.
  always_comb begin
    sop_queue   = 3'b001 << xb_kind;
    sop_words   = !sop_desc.with_data    ? 10'd0 :
                  CHANNEL                  ? 10'd1 :
                  sop_desc.length == 10'd0 ? 10'd512 : 10'((sop_desc.length + 10'd1) >> 1);
    sop_discard = !accepting || (CHANNEL && sop_desc.with_data && sop_desc.length != 10'd1);
    alloc       = sop_fire && !sop_discard ? sop_queue : 3'b000;
    alloc_words = sop_words;
  end

  assign dropping = (xb_sop ? sop_discard : active_discard) || !accepting;

  // ==========================================================================
  // Commit or discard
  // ==========================================================================
  // Every transfer commits in the cycle after its last one, from the
  // registered descriptor, unless the descriptor store is taken by the other
  // channel, and then one cycle later. The port takes no descriptor in the
  // cycle of a commit or while one waits, so the registered descriptor holds.
  logic finishing;
  logic finishing_drop;
  logic commit_due;
  logic commit_held;

  assign commit_pending = finishing && !finishing_drop;
  assign commit_due     = commit_pending && accepting;
  assign commit_held = commit_due && commit_wait;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      finishing      <= 1'b0;
      finishing_drop <= 1'b0;
    end else if (!commit_held) begin
      finishing      <= end_fire;
      finishing_drop <= dropping;
    end
  end

  always_comb begin
    commit_desc  = active_desc;
    commit_epoch = posted_committed;
    commit_mark  = nonposted_committed;
    commit       = commit_due && !commit_wait ? 3'b001 << active_desc.kind : 3'b000;

    discard       = finishing && (finishing_drop || !accepting);
    release_valid = discard && CHANNEL;
    release_port  = active_desc.source;
  end

  // The counts take the core reset synchronously, with their clear, so that
  // the clear costs no LUT in front of each bit
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || clear) begin
      posted_committed    <= '0;
      nonposted_committed <= '0;
    end else begin
      if (commit[QUEUE_POSTED])    posted_committed    <= posted_committed + 1'b1;
      if (commit[QUEUE_NONPOSTED]) nonposted_committed <= nonposted_committed + 1'b1;
    end
  end

  // ==========================================================================
  // Transfer state
  // ==========================================================================
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      active         <= 1'b0;
      active_kind    <= '0;
      active_discard <= 1'b0;
      active_desc    <= '0;
      write_position <= '0;
      half           <= 1'b0;
      low_dw         <= '0;
    end else if (sop_fire) begin
      active         <= !xb_eop;
      active_kind    <= xb_kind;
      active_discard <= sop_discard;
      active_desc    <= sop_desc;
      write_position <= ring_position[xb_kind][RING_LOG2-1:0];
      half           <= 1'b0;
    end else if (data_fire) begin
      if (xb_eop) active <= 1'b0;
      if (!accepting) active_discard <= 1'b1;
      half <= !half;
      if (!half) low_dw <= xb_data;
      if (half) write_position <= write_position + 1'b1;
    end else if (!accepting) begin
      active_discard <= 1'b1;
    end
  end

  // ==========================================================================
  // Payload packing and ECC
  // ==========================================================================
  // Two beats fill one word, beat 0 in the low half. An odd last beat of VC0
  // is written a cycle later from the low-half register, behind the commit,
  // which no payload read can reach that early. Its high half is never read
  // as payload. The one beat of a VC1 transfer keeps a zero high half, which
  // its engine relies on.
  logic [63:0] packed_word;
  logic        odd_end;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_enable     <= 1'b0;
      write_completion <= 1'b0;
      write_word       <= '0;
      packed_word      <= '0;
      odd_end          <= 1'b0;
    end else begin
      odd_end          <= !CHANNEL && data_fire && !dropping && !half && xb_eop;
      write_enable     <= (data_fire && !dropping && (half || (CHANNEL && xb_eop))) || odd_end;
      write_completion <= active_kind == KIND_COMPLETION;
      write_word       <= write_position;
      packed_word      <= CHANNEL ? {32'h0, xb_data} : {xb_data, low_dw};
    end
  end

  assign write_data = {ecc_check(packed_word), packed_word};

  // ==========================================================================
  // Ready
  // ==========================================================================
  logic       active_next;
  logic [1:0] kind_next;
  logic [2:0] ready_next;

  always_comb begin
    active_next = sop_fire ? !xb_eop : end_fire ? 1'b0 : active;
    kind_next   = sop_fire ? xb_kind : active_kind;

    if (active_next)                   ready_next = 3'b001 << kind_next;
    else if (end_fire || commit_held)  ready_next = 3'b000;
    else if (holding)                  ready_next = 3'b000;
    else if (!accepting)               ready_next = !CHANNEL || release_room ? 3'b111 : 3'b000;
    else                               ready_next = can_take_next;
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) xb_ready <= '0;
    else             xb_ready <= ready_next;
  end

endmodule
