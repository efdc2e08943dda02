// ============================================================================
// traffic_port.sv : register-driven transfer source, sink and event counters
// ============================================================================

module traffic_port (
  input  logic                 core_clk,
  input  logic                 core_rst_n,

  // Register side
  input  logic                 stage_write,
  input  logic [2:0]           stage_word,
  input  logic [31:0]          stage_wdata,
  input  logic                 stage_blank,
  output logic [31:0]          stage_rdata,
  input  logic                 push,
  output logic                 storing,
  input  logic                 source_hold,
  input  logic                 sink_hold,
  input  logic                 counters_clear,
  output logic [1:0][4:0]      source_entries,
  output logic [31:0]          sink_signature,

  // Event counters
  input  logic [5:0]           link_events,
  input  logic                 access_start,
  input  logic                 count_read,
  input  logic [2:0]           count_slot,
  output logic [31:0]          counter_value,

  // Source, to the transmit assembler
  output logic [1:0]           out_valid,
  input  logic [1:0][2:0]      out_ready,
  output logic [1:0]           out_sop,
  output logic [1:0]           out_eop,
  output logic [1:0][1:0]      out_kind,
  output logic [1:0][145:0]    out_desc,
  output logic [1:0][31:0]     out_data,

  // Sink, from the receive path
  input  logic [1:0]           in_valid,
  output logic [1:0][2:0]      in_ready,
  input  logic [1:0]           in_sop,
  input  logic [1:0]           in_eop,
  input  logic [1:0][145:0]    in_desc,
  input  logic [1:0][31:0]     in_data,
  output logic                 vc1_release
);

  localparam logic [31:0] SEED_STEP = 32'h9E37_79B9;
  localparam logic [2:0]  SEED_WORD = 3'd5;
  localparam logic [2:0]  LAST_STEP = 3'd7;

  // ==========================================================================
  // Block RAMs
  // ==========================================================================
  // The staged words are held in one RAM and the queue entries in another.
  // Words 0 to 4 hold the descriptor and word 5 the seed, and entry e of the
  // queue of channel v takes words 128v + 8e to 128v + 8e + 5. Bits 31:18 of
  // staged word 4 are never written, so they stay zero and read back as
  // zero. The staged words read zero in the cycle after stage_blank, which
  // keeps them out of the register read data of other accesses.
  (* ram_style = "block", no_rw_check *) logic [31:0] staging [8];
  (* ram_style = "block", no_rw_check *) logic [31:0] queue [256];

  logic [2:0]  staged_word;
  logic [31:0] staged_data;
  logic        queue_write;
  logic [7:0]  queue_tail;
  logic [7:0]  queue_head;
  logic [31:0] head_read;
  logic [31:0] head_data;

  always_ff @(posedge core_clk) begin
    if (stage_write) staging[stage_word][17:0] <= stage_wdata[17:0];
    if (stage_write && stage_word != 3'd4) staging[stage_word][31:18] <= stage_wdata[31:18];
    if (stage_blank) staged_data <= '0;
    else             staged_data <= staging[staged_word];
  end

  always_ff @(posedge core_clk) begin
    if (queue_write) queue[queue_tail] <= staged_data;
    head_read <= queue[queue_head];
    head_data <= head_read;
  end

  assign stage_rdata = staged_data;

  // ==========================================================================
  // Queue pointers
  // ==========================================================================
  logic [1:0][4:0] write_pointer;
  logic [1:0][4:0] read_pointer;
  logic [1:0]      full;
  logic [1:0]      waiting;
  logic [1:0]      loaded;
  logic [1:0]      retire;
  logic            staged_vc;
  logic            refused;
  logic [1:0]      sink_ends;

  for (genvar vc = 0; vc < 2; vc++) begin : g_pointer
    assign source_entries[vc] = write_pointer[vc] - read_pointer[vc];
    assign full[vc]           = source_entries[vc][4];
    assign waiting[vc]        = source_entries[vc] != '0 && !loaded[vc];
  end

  // ==========================================================================
  // Copy and load sequencer
  // ==========================================================================
  // One job runs at a time over eight steps: a copy moves the staged words
  // into the tail entry of a queue, a load moves the head entry of a queue
  // into the output registers of its channel. A copy writes each word a step
  // after reading it. A load takes each word two steps after reading it,
  // through the output register of the queue RAM, because the RAM's clock to
  // output would leave too little of the cycle.
  typedef enum logic [1:0] {IDLE, COPY, LOAD} job_t;

  job_t       job;
  logic       job_vc;
  logic [2:0] step;
  logic [2:0] last_step;
  logic [2:0] load_word;
  logic       push_pending;
  logic       push_vc;
  logic [4:0] tail_next;

  assign tail_next   = write_pointer[job_vc] + 1'b1;
  assign staged_word = job == COPY ? step : stage_word;
  assign queue_write = job == COPY && step != '0;
  assign queue_tail  = {job_vc, write_pointer[job_vc][3:0], last_step};
  assign queue_head  = {job_vc, read_pointer[job_vc][3:0], step};
  assign storing     = push_pending || job == COPY;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      job           <= IDLE;
      job_vc        <= 1'b0;
      step          <= '0;
      last_step     <= '0;
      load_word     <= '0;
      push_pending  <= 1'b0;
      push_vc       <= 1'b0;
      staged_vc     <= 1'b0;
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      last_step <= step;
      load_word <= last_step;
      if (stage_write && stage_word == 3'd4) staged_vc <= stage_wdata[17];

      if (push && !full[staged_vc]) begin
        push_pending <= 1'b1;
        push_vc      <= staged_vc;
      end

      if (job == IDLE) begin
        step <= '0;
        if (push_pending) begin
          job          <= COPY;
          job_vc       <= push_vc;
          push_pending <= 1'b0;
        end else if (waiting[1]) begin
          job    <= LOAD;
          job_vc <= 1'b1;
        end else if (waiting[0]) begin
          job    <= LOAD;
          job_vc <= 1'b0;
        end
      end else if (step == LAST_STEP) begin
        job  <= IDLE;
        step <= '0;
        if (job == COPY) write_pointer[job_vc] <= tail_next;
      end else begin
        step <= step + 1'b1;
      end

      for (int vc = 0; vc < 2; vc++)
        if (retire[vc]) read_pointer[vc] <= read_pointer[vc] + 1'b1;
    end
  end

  assign refused = push && full[staged_vc];

  // ==========================================================================
  // Source presentation
  // ==========================================================================
  // A descriptor is offered only while its kind is ready, and every cycle is
  // then held until it transfers. The descriptor registers are loaded only
  // while the channel is idle.
  for (genvar vc = 0; vc < 2; vc++) begin : g_source
    logic capture;
    logic taken;
    logic last_data;

    assign capture      = job == LOAD && job_vc == vc[0] && step >= 3'd2;
    assign taken        = out_valid[vc] && out_ready[vc][out_kind[vc]];
    assign retire[vc]   = taken && out_eop[vc];
    assign out_kind[vc] = out_desc[vc][144:143];

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        out_desc[vc] <= '0;
      end else if (capture) begin
        unique case (load_word)
          3'd0:    out_desc[vc][31:0]    <= head_data;
          3'd1:    out_desc[vc][63:32]   <= head_data;
          3'd2:    out_desc[vc][95:64]   <= head_data;
          3'd3:    out_desc[vc][127:96]  <= head_data;
          3'd4:    out_desc[vc][145:128] <= head_data[17:0];
          default: ;
        endcase
      end
    end

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        loaded[vc]    <= 1'b0;
        out_valid[vc] <= 1'b0;
        out_sop[vc]   <= 1'b0;
        out_eop[vc]   <= 1'b0;
      end else begin
        if (capture && step == LAST_STEP) loaded[vc] <= 1'b1;

        if (!out_valid[vc]) begin
          if (loaded[vc] && !source_hold && out_ready[vc][out_kind[vc]]) begin
            out_valid[vc] <= 1'b1;
            out_sop[vc]   <= 1'b1;
            out_eop[vc]   <= !out_desc[vc][141];
          end
        end else if (taken) begin
          if (out_eop[vc]) begin
            loaded[vc]    <= 1'b0;
            out_valid[vc] <= 1'b0;
            out_sop[vc]   <= 1'b0;
            out_eop[vc]   <= 1'b0;
          end else begin
            out_sop[vc] <= 1'b0;
            out_eop[vc] <= last_data;
          end
        end
      end
    end

    // Payload
    // The seed is the first DW and every later DW adds the step. A VC1
    // transfer carries at most one DW, so channel 1 presents its seed for one
    // data cycle whatever the length field holds.
    if (vc == 0) begin : g_words
      logic [9:0] next_word;

      // next_word is the number of the DW that follows the cycle taken. The
      // length field wraps to 0 for 1024 DWs, and so does next_word.
      assign last_data = next_word == out_desc[vc][139:130];

      always_ff @(posedge core_clk) begin
        if (capture)                          next_word <= 10'd1;
        else if (taken && !out_eop[vc])       next_word <= next_word + 1'b1;
      end

      always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n)
          out_data[vc] <= '0;
        else if (capture && load_word == SEED_WORD)
          out_data[vc] <= head_data;
        else if (taken && !out_sop[vc] && !out_eop[vc])
          out_data[vc] <= out_data[vc] + SEED_STEP;
      end
    end else begin : g_single
      assign last_data = 1'b1;

      always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n)                            out_data[vc] <= '0;
        else if (capture && load_word == SEED_WORD) out_data[vc] <= head_data;
      end
    end
  end

  // ==========================================================================
  // Event counters
  // ==========================================================================
  tl_event_counters u_counters (
    .core_clk,
    .core_rst_n,
    .counters_clear,
    .events         ({refused, sink_ends, link_events}),
    .access_start,
    .count_read,
    .count_slot,
    .counter_value
  );

  // ==========================================================================
  // Sink
  // ==========================================================================
  // The four descriptor words are folded in LUTs of their own, so that the
  // last word and the choice of data take one LUT more. Left to itself, the
  // mapper spends a third more on the fold.
  logic [1:0]  sink_taken;
  logic [1:0]  in_transfer;
  logic [1:0]  in_transfer_next;
  logic [31:0] fold [2];

  for (genvar vc = 0; vc < 2; vc++) begin : g_sink
    (* keep *) logic [31:0] quad;

    assign sink_taken[vc]       = in_valid[vc] && in_ready[vc][0];
    assign sink_ends[vc]        = sink_taken[vc] && in_eop[vc];
    assign in_transfer_next[vc] = sink_taken[vc] ? !in_eop[vc] : in_transfer[vc];
    assign quad                 = in_desc[vc][31:0] ^ in_desc[vc][63:32] ^ in_desc[vc][95:64] ^ in_desc[vc][127:96];
    assign fold[vc]             = in_sop[vc] ? quad ^ 32'(in_desc[vc][145:128]) : in_data[vc];
  end

  // Both channels can be taken in one cycle, VC0 first
  logic [31:0] signature_vc0;

  assign signature_vc0 = sink_taken[0] ? {sink_signature[30:0], sink_signature[31]} ^ fold[0]
                                       : sink_signature;

  // A completion made by the crossbar (source 7) holds no VC1 credit, so
  // taking it releases nothing
  logic vc1_made;
  logic vc1_made_held;

  assign vc1_made = in_sop[1] ? in_desc[1][2:0] == 3'd7 : vc1_made_held;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      in_ready      <= '0;
      in_transfer   <= '0;
      vc1_release   <= 1'b0;
      vc1_made_held <= 1'b0;
    end else begin
      // The hold waits for the end of a transfer that has started
      in_transfer <= in_transfer_next;
      for (int vc = 0; vc < 2; vc++) in_ready[vc] <= {3{!sink_hold || in_transfer_next[vc]}};
      if (sink_taken[1] && in_sop[1]) vc1_made_held <= vc1_made;
      vc1_release <= sink_ends[1] && !vc1_made;
    end
  end

  // The clear pulse is also high throughout a reset, so the signature needs
  // no reset of its own
  always_ff @(posedge core_clk) begin
    if (counters_clear) sink_signature <= '0;
    else                sink_signature <= sink_taken[1] ? {signature_vc0[30:0], signature_vc0[31]} ^ fold[1]
                                                        : signature_vc0;
  end

endmodule
