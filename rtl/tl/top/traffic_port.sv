// ============================================================================
// traffic_port.sv : register-driven transfer source and counting sink
// ============================================================================

module traffic_port (
  input  logic                 core_clk,
  input  logic                 core_rst_n,

  // Register side
  input  logic                 push,
  input  logic [145:0]         push_desc,
  input  logic [31:0]          push_seed,
  input  logic                 source_hold,
  input  logic                 sink_hold,
  input  logic                 counters_clear,
  output logic [1:0][4:0]      source_entries,
  output logic [15:0]          source_refused,
  output logic [1:0][15:0]     sink_transfers,
  output logic [31:0]          sink_signature,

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

  // Descriptor fields
  localparam int DESC_VC        = 145;
  localparam int DESC_KIND      = 143;
  localparam int DESC_WITH_DATA = 141;
  localparam int DESC_LENGTH    = 130;

  // ==========================================================================
  // Source queues
  // ==========================================================================
  logic [1:0] refused;

  for (genvar vc = 0; vc < 2; vc++) begin : g_source
    (* ram_style = "block" *) logic [177:0] entries [16];
    logic [3:0]   write_pointer;
    logic [3:0]   read_pointer;
    logic [3:0]   read_next;
    logic [4:0]   count;
    logic [4:0]   visible;
    logic         write;
    logic         written;
    logic         written_late;
    logic         retire;
    logic         retired;
    logic [177:0] head_read;
    logic [177:0] head;
    logic [145:0] head_desc;
    logic [1:0]   head_kind;
    logic [10:0]  head_words;

    assign write       = push && push_desc[DESC_VC] == vc[0] && count != 5'd16;
    assign refused[vc] = push && push_desc[DESC_VC] == vc[0] && count == 5'd16;
    assign read_next   = retire ? read_pointer + 1'b1 : read_pointer;
    assign head_desc   = head[177:32];
    assign head_kind   = head_desc[DESC_KIND +: 2];
    assign head_words  = !head_desc[DESC_WITH_DATA]            ? 11'd0 :
                         head_desc[DESC_LENGTH +: 10] == 10'd0 ? 11'd1024 :
                                                                 11'(head_desc[DESC_LENGTH +: 10]);

    // The read and its output are registered, so an entry becomes the head
    // three cycles after its write, and visible counts only entries that far
    // along. A retire holds the next start off for a cycle, until the next
    // entry has reached the head.
    always_ff @(posedge core_clk) begin
      if (write) entries[write_pointer] <= {push_desc, push_seed};
      head_read <= entries[read_next];
      head      <= head_read;
    end

    // Presentation
    // A descriptor is offered only while its kind is ready, and every cycle
    // is then held until it transfers.
    logic        busy;
    logic [10:0] words_left;
    logic [31:0] word;
    logic        taken;

    assign taken = out_valid[vc] && out_ready[vc][out_kind[vc]];

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        write_pointer <= '0;
        read_pointer  <= '0;
        count         <= '0;
        visible       <= '0;
        written       <= 1'b0;
        written_late  <= 1'b0;
        retired       <= 1'b0;
        busy          <= 1'b0;
        words_left    <= '0;
        word          <= '0;
        out_valid[vc] <= 1'b0;
        out_sop[vc]   <= 1'b0;
        out_eop[vc]   <= 1'b0;
        out_kind[vc]  <= '0;
        out_desc[vc]  <= '0;
        out_data[vc]  <= '0;
      end else begin
        written      <= write;
        written_late <= written;
        retired      <= retire;
        read_pointer <= read_next;
        if (write) write_pointer <= write_pointer + 1'b1;
        count   <= count + 5'(write) - 5'(retire);
        visible <= visible + 5'(written_late) - 5'(retire);

        if (!busy) begin
          if (visible != '0 && !retired && !source_hold && out_ready[vc][head_kind]) begin
            busy          <= 1'b1;
            out_valid[vc] <= 1'b1;
            out_sop[vc]   <= 1'b1;
            out_eop[vc]   <= head_words == '0;
            out_kind[vc]  <= head_kind;
            out_desc[vc]  <= head_desc;
            out_data[vc]  <= '0;
            words_left    <= head_words;
            word          <= head[31:0];
          end
        end else if (taken) begin
          if (out_eop[vc]) begin
            busy          <= 1'b0;
            out_valid[vc] <= 1'b0;
            out_sop[vc]   <= 1'b0;
            out_eop[vc]   <= 1'b0;
          end else begin
            out_sop[vc]  <= 1'b0;
            out_eop[vc]  <= words_left == 11'd1;
            out_data[vc] <= word;
            word         <= word + SEED_STEP;
            words_left   <= words_left - 1'b1;
          end
        end
      end
    end

    assign retire             = taken && out_eop[vc];
    assign source_entries[vc] = count;
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)                              source_refused <= '0;
    else if (counters_clear)                      source_refused <= '0;
    else if (|refused && source_refused != '1)    source_refused <= source_refused + 1'b1;
  end

  // ==========================================================================
  // Sink
  // ==========================================================================
  logic [1:0]  sink_taken;
  logic [1:0]  in_transfer;
  logic [1:0]  in_transfer_next;
  logic [31:0] fold [2];

  for (genvar vc = 0; vc < 2; vc++) begin : g_sink
    assign sink_taken[vc]  = in_valid[vc] && in_ready[vc][0];
    assign in_transfer_next[vc] = sink_taken[vc] ? !in_eop[vc] : in_transfer[vc];
    assign fold[vc]       = in_sop[vc] ? (in_desc[vc][31:0] ^ in_desc[vc][63:32] ^ in_desc[vc][95:64] ^
                                          in_desc[vc][127:96] ^ 32'(in_desc[vc][145:128]))
                                       : in_data[vc];
  end

  // Both channels can be taken in one cycle, VC0 first
  logic [31:0] signature_vc0;

  assign signature_vc0 = sink_taken[0] ? {sink_signature[30:0], sink_signature[31]} ^ fold[0]
                                       : sink_signature;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      in_ready       <= '0;
      in_transfer         <= '0;
      sink_transfers <= '0;
      sink_signature <= '0;
      vc1_release    <= 1'b0;
    end else begin
      // The hold waits for the end of a transfer that has started
      in_transfer <= in_transfer_next;
      for (int vc = 0; vc < 2; vc++) in_ready[vc] <= {3{!sink_hold || in_transfer_next[vc]}};
      vc1_release <= sink_taken[1] && in_eop[1];
      if (counters_clear) begin
        sink_transfers <= '0;
        sink_signature <= '0;
      end else begin
        for (int vc = 0; vc < 2; vc++)
          if (sink_taken[vc] && in_eop[vc]) sink_transfers[vc] <= sink_transfers[vc] + 1'b1;
        sink_signature <= sink_taken[1] ? {signature_vc0[30:0], signature_vc0[31]} ^ fold[1]
                                        : signature_vc0;
      end
    end
  end

endmodule
