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
  // The transmit events, the refused pushes and the sink transfers are
  // counted in one block RAM of eight slots, each laid out as the register
  // that reads it. Slot 0 holds SOURCE_STATUS[31:16], slot 1 SINK_TRANSFERS
  // and slots 2 to 7 the registers at 28h to 3Ch. Each event gathers in a
  // prescaler, and two 16-bit adders fold the prescalers of one slot into
  // the RAM each cycle, in turn. A fold reads its slot, registers the RAM
  // output and writes the sum two cycles after the read, because the RAM's
  // clock to output leaves no time for the adders in the same cycle.
  //
  // A register access takes the read port in its first cycle. The fold due
  // to write then waits a cycle, so that no slot is read and written at
  // once, and the fold read a cycle earlier is dropped and read again. With
  // accesses five cycles apart a slot is folded at least every 14 cycles,
  // so four bits hold a prescaler. A half that overflows sets its sticky bit
  // (32 low, 33 high) and reads all ones from then on. A cleared slot reads
  // zero until its next fold, and the read port reads zero after an access
  // that reads no counter.
  localparam int EVENTS = 9;

  logic [EVENTS-1:0]       fired;
  logic [EVENTS-1:0][3:0]  prescale;
  logic [EVENTS-1:0]       emptied;
  logic [7:0]              zero;
  logic [2:0]              turn;
  logic [2:0]              read_slot;
  logic [2:0]              read_taken;
  logic                    read_valid;
  logic [2:0]              fold_slot;
  logic                    fold_valid;
  logic                    fold_write;
  logic                    fold_load;
  logic                    read_blank;
  logic [33:0]             tally_value;
  logic [33:0]             fold_base;
  logic [3:0]              low_pick;
  logic [3:0]              high_pick;
  logic [3:0]              low_add;
  logic [3:0]              high_add;
  logic                    low_saturates;
  logic                    high_saturates;
  logic [16:0]             low_sum;
  logic [16:0]             high_sum;
  logic [33:0]             fold_value;

  (* ram_style = "block", no_rw_check *) logic [33:0] tally [8];

  // Prescalers 0 to 5 belong to slots 2 to 7, 6 to slot 1 low, 7 to slot 1
  // high and 8 to slot 0 high
  assign fired = {refused, sink_ends, link_events};

  assign read_slot  = access_start ? count_slot : turn;
  assign read_blank = zero[read_slot] || (access_start && !count_read);
  assign fold_write = fold_valid && !access_start && !counters_clear;
  assign fold_load  = !fold_valid || fold_write;

  // The prescalers of a fold are taken when its RAM word is registered, so
  // that the adders start from registers
  always_comb begin
    low_pick  = '0;
    high_pick = '0;
    unique case (read_taken)
      3'd0:    high_pick = prescale[8];
      3'd1:    {high_pick, low_pick} = {prescale[7], prescale[6]};
      default: low_pick = prescale[read_taken - 3'd2];
    endcase
  end

  assign low_sum    = {1'b0, fold_base[15:0]} + 17'(low_add);
  assign high_sum   = {1'b0, fold_base[31:16]} + 17'(high_add);
  assign fold_value = {fold_base[33] || (high_sum[16] && high_saturates),
                       fold_base[32] || (low_sum[16] && low_saturates),
                       high_sum[15:0], low_sum[15:0]};
  assign counter_value = {tally_value[31:16] | {16{tally_value[33]}}, tally_value[15:0] | {16{tally_value[32]}}};

  always_ff @(posedge core_clk) begin
    if (fold_write) tally[fold_slot] <= fold_value;
    if (read_blank) tally_value <= '0;
    else            tally_value <= tally[read_slot];
  end

  // The sink transfers wrap
  always_ff @(posedge core_clk) begin
    if (fold_load) begin
      fold_base      <= tally_value;
      low_add        <= low_pick;
      high_add       <= high_pick;
      low_saturates  <= read_taken != 3'd1;
      high_saturates <= read_taken == 3'd0;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      turn       <= '0;
      read_taken <= '0;
      read_valid <= 1'b0;
      fold_slot  <= '0;
      fold_valid <= 1'b0;
    end else if (counters_clear) begin
      read_valid <= 1'b0;
      fold_valid <= 1'b0;
    end else begin
      if (fold_load) begin
        fold_slot  <= read_taken;
        fold_valid <= read_valid;
      end else if (read_valid) begin
        turn <= read_taken;
      end

      read_valid <= !access_start;
      if (!access_start) begin
        read_taken <= turn;
        turn       <= turn + 1'b1;
      end
    end
  end

  // Prescalers
  // The increment is written out bit by bit, because a four-bit sum would
  // take two carry cells and a LUT per bit besides.
  function automatic logic [3:0] bump(input logic [3:0] value, input logic fire);
    logic carry;
    carry = fire;
    for (int b = 0; b < 4; b++) begin
      bump[b] = value[b] ^ carry;
      carry   = carry && value[b];
    end
  endfunction

  for (genvar e = 0; e < EVENTS; e++) begin : g_prescale
    localparam logic [2:0] SLOT = e < 6 ? 3'(e + 2) : e < 8 ? 3'd1 : 3'd0;

    assign emptied[e] = fold_load && read_valid && read_taken == SLOT;

    always_ff @(posedge core_clk) begin
      if (counters_clear)  prescale[e] <= '0;
      else if (emptied[e]) prescale[e] <= 4'(fired[e]);
      else                 prescale[e] <= bump(prescale[e], fired[e]);
    end
  end

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < 8; i++) begin
      if (counters_clear)                        zero[i] <= 1'b1;
      else if (fold_write && fold_slot == 3'(i)) zero[i] <= 1'b0;
    end
  end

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
