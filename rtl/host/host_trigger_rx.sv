// ============================================================================
// host_trigger_rx.sv : host trigger frames to VC1 trigger messages
// ============================================================================

module host_trigger_rx (
  input  logic                 core_clk,
  input  logic                 core_rst_n,

  // MAC trigger FIFO
  input  logic                 fifo_valid,
  output logic                 fifo_ready,
  input  logic [31:0]          fifo_data,
  input  logic                 fifo_last,
  input  logic [1:0]           fifo_bytes,

  // crossbar input port 5, VC1
  output logic                 src_valid,
  input  logic                 src_ready,
  output logic                 src_sop,
  output logic                 src_eop,
  output logic [145:0]         src_desc,
  output logic [31:0]          src_data,
  input  logic                 vc1_release,
  output logic                 vc1_held,

  // records to the host
  output logic                 record_valid,
  input  logic                 record_ready,
  output logic [1:0][31:0]     record_word,

  // sequence state
  input  logic                 sequence_clear,
  output logic [15:0]          expect_trigger,
  output logic                 acknowledge_load,
  output logic [31:0]          acknowledge,
  output logic                 frame_seen,

  // event pulses
  output logic                 event_discarded,
  output logic                 event_dropped,
  output logic                 event_malformed
);

  localparam logic [7:0]  TYPE_TRIGGER      = 8'h05;
  localparam logic [7:0]  TYPE_ERROR        = 8'h84;
  localparam logic [7:0]  CAUSE_UNSUPPORTED = 8'h01;
  localparam logic [7:0]  CAUSE_PARSE       = 8'h08;
  localparam logic [7:0]  KIND_TRIGGER      = 8'h01;
  localparam logic [15:0] ETHERTYPE         = 16'h88B5;
  localparam logic [2:0]  BRIDGE_PORT       = 3'd5;

  typedef enum logic [3:0] {
    IDLE,
    ETHERNET,
    FRAME_SEQUENCE,
    FRAME_ACK,
    FRAME_BYTES,
    RECORD_HEADER,
    RECORD_WORDS,
    REQUEST,
    DATA,
    EMIT,
    SKIP
  } trigger_state_t;

  // ==========================================================================
  // Frame words
  // ==========================================================================
  trigger_state_t state;
  logic           fetch;
  logic           fetch_done;
  logic           in_valid;
  logic [31:0]    in_data;
  logic           in_last;
  logic [1:0]     in_bytes;
  logic           consume;
  logic           frame_ended;
  logic [15:0]    carry;
  logic [31:0]    payload;
  logic           payload_whole;

  assign fetch      = fifo_valid && state != IDLE && !fetch_done && (!in_valid || consume);
  assign fifo_ready = fetch;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      in_valid   <= 1'b0;
      in_data    <= '0;
      in_last    <= 1'b0;
      in_bytes   <= '0;
      fetch_done <= 1'b0;
    end else begin
      if (consume) in_valid <= 1'b0;
      if (fetch) begin
        in_valid <= 1'b1;
        in_data  <= fifo_data;
        in_last  <= fifo_last;
        in_bytes <= fifo_bytes;
        if (fifo_last) fetch_done <= 1'b1;
      end
      if (state == IDLE) fetch_done <= 1'b0;
    end
  end

  assign payload       = {carry[7:0], carry[15:8], in_data[7:0], in_data[15:8]};
  assign payload_whole = !(in_last && in_bytes == 2'd0);

  always_comb begin
    consume = 1'b0;
    if (in_valid && !frame_ended) begin
      unique case (state)
        ETHERNET, FRAME_SEQUENCE, FRAME_ACK, FRAME_BYTES, RECORD_HEADER, RECORD_WORDS, SKIP:
          consume = 1'b1;
        default: ;
      endcase
    end
  end

  // ==========================================================================
  // Parser
  // ==========================================================================
  logic [1:0]       ethernet_word;
  logic             frame_ok;
  logic [15:0]      frame_sequence;
  logic [13:0]      words_left;
  logic [7:0]       record_tag;
  logic [1:0]       words_taken;
  logic [2:0][31:0] word;
  logic             sequence_clear_pending;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state                  <= IDLE;
      frame_ended            <= 1'b0;
      carry                  <= '0;
      ethernet_word          <= '0;
      frame_ok               <= 1'b0;
      frame_sequence         <= '0;
      words_left             <= '0;
      record_tag             <= '0;
      words_taken            <= '0;
      word                   <= '0;
      expect_trigger         <= '0;
      acknowledge_load       <= 1'b0;
      acknowledge            <= '0;
      frame_seen             <= 1'b0;
      sequence_clear_pending <= 1'b0;
      record_valid           <= 1'b0;
      record_word            <= '0;
      src_valid              <= 1'b0;
      src_sop                <= 1'b0;
      src_eop                <= 1'b0;
      src_desc               <= '0;
      src_data               <= '0;
      vc1_held               <= 1'b0;
      event_discarded        <= 1'b0;
      event_dropped          <= 1'b0;
      event_malformed        <= 1'b0;
    end else begin
      acknowledge_load  <= 1'b0;
      frame_seen        <= 1'b0;
      event_discarded   <= 1'b0;
      event_dropped     <= 1'b0;
      event_malformed   <= 1'b0;

      if (sequence_clear) sequence_clear_pending <= 1'b1;
      if (vc1_release)    vc1_held <= 1'b0;

      if (src_valid && src_ready) begin
        src_valid <= 1'b0;
        src_sop   <= 1'b0;
        src_eop   <= 1'b0;
      end

      if (consume) begin
        carry <= in_data[31:16];
        if (in_last) frame_ended <= 1'b1;
      end

      unique case (state)
        IDLE: begin
          frame_ended   <= 1'b0;
          ethernet_word <= '0;
          words_left    <= '0;
          if (sequence_clear_pending) begin
            expect_trigger         <= '0;
            sequence_clear_pending <= 1'b0;
          end else if (fifo_valid) begin
            state <= ETHERNET;
          end
        end

        ETHERNET: begin
          if (consume) begin
            ethernet_word <= ethernet_word + 2'd1;
            if (ethernet_word == 2'd3) begin
              frame_ok <= {in_data[7:0], in_data[15:8]} == ETHERTYPE && in_data[23:16] == 8'h01 &&
                          in_data[31:24] == KIND_TRIGGER;
              state    <= FRAME_SEQUENCE;
            end
            if (in_last) begin
              event_dropped <= 1'b1;
              state         <= SKIP;
            end
          end
        end

        FRAME_SEQUENCE: begin
          if (consume) begin
            frame_sequence <= payload[15:0];
            if (in_last) event_dropped <= 1'b1;
            if (in_last) state <= SKIP;
            else         state <= FRAME_ACK;
          end
        end

        FRAME_ACK: begin
          if (consume) begin
            if (frame_ok && payload_whole) begin
              acknowledge_load <= 1'b1;
              acknowledge      <= payload;
            end
            if (in_last) event_dropped <= 1'b1;
            if (in_last) state <= SKIP;
            else         state <= FRAME_BYTES;
          end
        end

        FRAME_BYTES: begin
          if (consume) begin
            state <= SKIP;
            if (!frame_ok || !payload_whole || payload[17:16] != 2'b00) begin
              event_dropped <= 1'b1;
            end else begin
              frame_seen <= 1'b1;
              if (frame_sequence != expect_trigger) begin
                event_discarded <= 1'b1;
              end else begin
                expect_trigger    <= expect_trigger + 16'd1;
                words_left        <= payload[31:18];
                if (payload[31:18] != '0) state <= RECORD_HEADER;
              end
            end
          end
        end

        // Every record of a trigger frame is a TRIGGER record of four words
        RECORD_HEADER: begin
          if (consume) begin
            record_tag  <= payload[23:16];
            words_taken <= '0;
            words_left  <= words_left - 14'd1;
            state       <= RECORD_WORDS;
            if (!payload_whole || payload[31:24] != TYPE_TRIGGER || words_left < 14'd4) begin
              record_word[0]  <= {TYPE_ERROR, payload[23:16], 8'h00, 8'h01};
              record_word[1]  <= {16'h0, CAUSE_PARSE, payload[31:24]};
              record_valid    <= 1'b1;
              event_malformed <= 1'b1;
              words_left      <= '0;
              state           <= EMIT;
            end
          end else if (frame_ended) begin
            record_word[0]  <= {TYPE_ERROR, 8'h00, 8'h00, 8'h01};
            record_word[1]  <= {16'h0, CAUSE_PARSE, 8'h00};
            record_valid    <= 1'b1;
            event_malformed <= 1'b1;
            words_left      <= '0;
            state           <= EMIT;
          end
        end

        RECORD_WORDS: begin
          if (consume) begin
            word[words_taken] <= payload;
            words_taken       <= words_taken + 2'd1;
            words_left        <= words_left - 14'd1;
            if (words_taken == 2'd2) state <= REQUEST;
            if (!payload_whole) begin
              record_word[0]  <= {TYPE_ERROR, record_tag, 8'h00, 8'h01};
              record_word[1]  <= {16'h0, CAUSE_PARSE, TYPE_TRIGGER};
              record_valid    <= 1'b1;
              event_malformed <= 1'b1;
              words_left      <= '0;
              state           <= EMIT;
            end
          end else if (frame_ended) begin
            record_word[0]  <= {TYPE_ERROR, record_tag, 8'h00, 8'h01};
            record_word[1]  <= {16'h0, CAUSE_PARSE, TYPE_TRIGGER};
            record_valid    <= 1'b1;
            event_malformed <= 1'b1;
            words_left      <= '0;
            state           <= EMIT;
          end
        end

        // One VC1 transfer is held until the egress assembler releases it
        REQUEST: begin
          if (word[0][7:0] != 8'h7F) begin
            record_word[0] <= {TYPE_ERROR, record_tag, 8'h00, 8'h01};
            record_word[1] <= {16'h0, CAUSE_UNSUPPORTED, TYPE_TRIGGER};
            record_valid   <= 1'b1;
            state          <= EMIT;
          end else if (!vc1_held && src_ready && !src_valid) begin
            src_valid         <= 1'b1;
            src_sop           <= 1'b1;
            src_desc          <= '0;
            src_desc[145]     <= 1'b1;
            src_desc[142]     <= 1'b1;
            src_desc[141]     <= 1'b1;
            src_desc[139:130] <= 10'd1;
            src_desc[105:98]  <= record_tag;
            src_desc[97:34]   <= {word[0][31:16], 16'h0000, word[1]};
            src_desc[2:0]     <= BRIDGE_PORT;
            vc1_held          <= 1'b1;
            state             <= DATA;
          end
        end

        DATA: begin
          if (!src_valid || src_ready) begin
            src_valid <= 1'b1;
            src_sop   <= 1'b0;
            src_eop   <= 1'b1;
            src_data  <= word[2];
            if (words_left == '0) state <= SKIP;
            else                  state <= RECORD_HEADER;
          end
        end

        EMIT: begin
          if (record_ready) begin
            record_valid <= 1'b0;
            if (words_left == '0) state <= SKIP;
            else                  state <= RECORD_HEADER;
          end
        end

        SKIP: begin
          if (frame_ended && !src_valid) state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
