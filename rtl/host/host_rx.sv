// ============================================================================
// host_rx.sv : host bulk frames to register and memory accesses
// ============================================================================

module host_rx (
  input  logic                 core_clk,
  input  logic                 core_rst_n,

  // MAC bulk FIFO
  input  logic                 fifo_valid,
  output logic                 fifo_ready,
  input  logic [31:0]          fifo_data,
  input  logic                 fifo_last,
  input  logic [1:0]           fifo_bytes,

  // crossbar input port 5, VC0
  output logic                 src_valid,
  input  logic [2:0]           src_ready,
  output logic                 src_sop,
  output logic                 src_eop,
  output logic [1:0]           src_kind,
  output logic [145:0]         src_desc,
  output logic [31:0]          src_data,

  // register bus master
  output logic                 bus_req,
  output logic                 bus_write,
  output logic [15:2]          bus_addr,
  output logic [31:0]          bus_wdata,
  input  logic                 bus_ack,
  input  logic [31:0]          bus_rdata,

  // read table
  output logic [7:0]           read_tag,
  input  logic                 read_tag_busy,
  input  logic                 read_table_full,
  input  logic [7:0]           read_request_tag,
  output logic                 read_issue,

  // records to the host
  output logic                 record_valid,
  input  logic                 record_ready,
  output logic [2:0][31:0]     record_word,
  output logic                 record_long,

  // sequence state
  input  logic                 sequence_clear,
  output logic [15:0]          expect_bulk,
  output logic                 acknowledge_load,
  output logic [31:0]          acknowledge,
  output logic                 host_address_load,
  output logic [47:0]          host_address_seen,
  output logic                 frame_seen,

  // event pulses
  output logic                 event_discarded,
  output logic                 event_dropped,
  output logic                 event_malformed
);

  // ==========================================================================
  // Record types and causes
  // ==========================================================================
  localparam logic [7:0] TYPE_REG_READ  = 8'h01;
  localparam logic [7:0] TYPE_REG_WRITE = 8'h02;
  localparam logic [7:0] TYPE_MEM_READ  = 8'h03;
  localparam logic [7:0] TYPE_MEM_WRITE = 8'h04;
  localparam logic [7:0] TYPE_REG_DATA  = 8'h81;
  localparam logic [7:0] TYPE_ERROR     = 8'h84;

  localparam logic [7:0] CAUSE_UNSUPPORTED = 8'h01;
  localparam logic [7:0] CAUSE_PARSE       = 8'h08;

  localparam logic [7:0] KIND_BULK    = 8'h00;
  localparam logic [7:0] KIND_ACK     = 8'h02;

  localparam logic [15:0] ETHERTYPE    = 16'h88B5;
  localparam logic [2:0]  BRIDGE_PORT  = 3'd5;

  typedef enum logic [4:0] {
    IDLE,
    ETHERNET,
    FRAME_SEQUENCE,
    FRAME_ACK,
    FRAME_BYTES,
    RECORD_HEADER,
    RECORD_WORDS,
    CHECK,
    DISPATCH,
    REGISTER,
    READ_REQUEST,
    WRITE_REQUEST,
    WRITE_DATA,
    BAD,
    EMIT,
    NEXT,
    SKIP
  } rx_state_t;

  // ==========================================================================
  // Frame word source
  // ==========================================================================
  rx_state_t   state;
  logic        fetch;
  logic        fetch_done;
  logic        in_valid;
  logic [31:0] in_data;
  logic        in_last;
  logic [1:0]  in_bytes;
  logic        consume;
  logic        frame_ended;

  // Frame words pass one register before the parser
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

  // Payload words start at frame byte 14, so each is rebuilt from the upper
  // half of one FIFO word and the lower half of the next, most significant
  // byte first.
  logic [15:0] carry;
  logic [31:0] payload;
  logic        payload_whole;

  assign payload       = {carry[7:0], carry[15:8], in_data[7:0], in_data[15:8]};
  assign payload_whole = !(in_last && in_bytes == 2'd0);

  // ==========================================================================
  // Parser registers
  // ==========================================================================
  logic [1:0]  ethernet_word;
  logic [47:0] source_address;
  logic [7:0]  frame_kind;
  logic [15:0] frame_sequence;
  logic        frame_ok;
  logic [13:0] words_left;

  logic [7:0]  record_type;
  logic        record_register;
  logic        record_register_write;
  logic        record_memory_read;
  logic        record_memory_write;
  logic [7:0]  record_tag;
  logic [3:0]  first_be;
  logic [3:0]  last_be;
  logic [8:0]  record_length;
  logic [1:0]  words_wanted;
  logic [1:0]  words_taken;
  logic [1:0][31:0] word;
  logic [8:0]  data_left;

  logic        sequence_clear_pending;
  logic        crosses_page;
  logic        data_too_long;

  // Length 0 means 256 data words
  logic [8:0]  header_length;
  assign header_length = payload[7:0] == 8'h0 ? 9'd256 : {1'b0, payload[7:0]};

  // Words after the header, data words of a write excluded
  logic [1:0]  header_words;
  logic        header_type_ok;
  always_comb begin
    header_words   = 2'd1;
    header_type_ok = 1'b0;
    unique case (payload[31:24])
      TYPE_REG_READ:  begin header_words = 2'd1; header_type_ok = frame_kind == KIND_BULK; end
      TYPE_REG_WRITE: begin header_words = 2'd2; header_type_ok = frame_kind == KIND_BULK; end
      TYPE_MEM_READ:  begin header_words = 2'd2; header_type_ok = frame_kind == KIND_BULK; end
      TYPE_MEM_WRITE: begin header_words = 2'd2; header_type_ok = frame_kind == KIND_BULK; end
      default: ;
    endcase
  end


  // Reads stay within one 4 KB page
  logic        read_crosses;
  assign read_crosses = 11'(word[1][11:2]) + 11'(record_length) > 11'd1024;

  // ==========================================================================
  // Crossbar descriptors
  // ==========================================================================
  logic [145:0] request_desc;

  always_comb begin
    request_desc          = '0;
    request_desc[144:143] = record_memory_write ? 2'b00 : 2'b01;
    request_desc[141]     = record_memory_write;
    request_desc[139:130] = 10'(record_length);
    request_desc[129:126] = first_be;
    request_desc[125:122] = record_length == 9'd1 ? 4'h0 : last_be;
    request_desc[105:98]  = record_memory_read ? read_request_tag : record_tag;
    request_desc[97:34]   = {word[0], word[1][31:2], 2'b00};
    request_desc[2:0]     = BRIDGE_PORT;
  end

  assign read_tag = record_tag;

  // ==========================================================================
  // Parser
  // ==========================================================================
  always_comb begin
    consume = 1'b0;
    if (in_valid && !frame_ended) begin
      unique case (state)
        ETHERNET, FRAME_SEQUENCE, FRAME_ACK, FRAME_BYTES, RECORD_HEADER, RECORD_WORDS, SKIP:
          consume = 1'b1;
        WRITE_DATA:
          consume = !src_valid || src_ready[0];
        default: ;
      endcase
    end
  end

  // The rest of the frame is discarded after a record that cannot be parsed
  task automatic malformed();
    record_valid    <= 1'b1;
    event_malformed <= 1'b1;
    words_left      <= '0;
    state           <= EMIT;
  endtask

  task automatic refuse();
    record_valid <= 1'b1;
    state        <= EMIT;
  endtask

  // ==========================================================================
  // Record words
  // ==========================================================================
  // The words are loaded in every cycle in which no record waits, with the
  // values that a record made in the present state would carry, so that the
  // load enable needs none of the parse conditions. A header cut short has
  // type and TAG zero, and only a MEM_READ is refused at its dispatch.
  logic [7:0] error_type;
  logic [7:0] error_tag;
  logic [7:0] error_cause;

  assign error_type  = state == RECORD_HEADER ? 8'h00 : record_type;
  assign error_tag   = state == RECORD_HEADER ? 8'h00 : record_tag;
  assign error_cause = state == DISPATCH && record_memory_read ? CAUSE_UNSUPPORTED : CAUSE_PARSE;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      record_word <= '0;
      record_long <= 1'b0;
    end else if (!record_valid) begin
      if (state == REGISTER) begin
        record_word[0] <= {TYPE_REG_DATA, record_tag, 8'h00, 8'h01};
        record_word[1] <= word[0];
        record_word[2] <= bus_rdata;
        record_long    <= 1'b1;
      end else begin
        record_word[0] <= {TYPE_ERROR, error_tag, 8'h00, 8'h01};
        record_word[1] <= {16'h0, error_cause, error_type};
        record_long    <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state                  <= IDLE;
      frame_ended            <= 1'b0;
      carry                  <= '0;
      ethernet_word          <= '0;
      source_address         <= '0;
      frame_kind             <= '0;
      frame_sequence         <= '0;
      frame_ok               <= 1'b0;
      words_left             <= '0;
      record_type            <= '0;
      record_register        <= 1'b0;
      record_register_write  <= 1'b0;
      record_memory_read     <= 1'b0;
      record_memory_write    <= 1'b0;
      record_tag             <= '0;
      first_be               <= '0;
      last_be                <= '0;
      record_length          <= '0;
      words_wanted           <= '0;
      words_taken            <= '0;
      word                   <= '0;
      data_left              <= '0;
      expect_bulk            <= '0;
      acknowledge_load       <= 1'b0;
      acknowledge            <= '0;
      host_address_load      <= 1'b0;
      host_address_seen      <= '0;
      frame_seen             <= 1'b0;
      sequence_clear_pending <= 1'b0;
      crosses_page           <= 1'b0;
      data_too_long          <= 1'b0;
      record_valid           <= 1'b0;
      bus_req                <= 1'b0;
      bus_write              <= 1'b0;
      bus_addr               <= '0;
      bus_wdata              <= '0;
      read_issue             <= 1'b0;
      src_valid              <= '0;
      src_sop                <= '0;
      src_eop                <= '0;
      src_kind               <= '0;
      src_desc               <= '0;
      src_data               <= '0;
      event_discarded        <= 1'b0;
      event_dropped          <= 1'b0;
      event_malformed        <= 1'b0;
    end else begin
      host_address_load   <= 1'b0;
      frame_seen          <= 1'b0;
      read_issue          <= 1'b0;
      acknowledge_load    <= 1'b0;
      event_discarded     <= 1'b0;
      event_dropped       <= 1'b0;
      event_malformed     <= 1'b0;

      if (sequence_clear) sequence_clear_pending <= 1'b1;

      if (src_valid && src_ready[src_kind]) begin
        src_valid <= 1'b0;
        src_sop   <= 1'b0;
        src_eop   <= 1'b0;
      end

      if (consume) begin
        carry <= in_data[31:16];
        if (in_last) frame_ended <= 1'b1;
      end

      unique case (state)
        // ------------------------------------------------------------------
        // Frame start and Ethernet header
        // ------------------------------------------------------------------
        IDLE: begin
          frame_ended   <= 1'b0;
          ethernet_word <= '0;
          frame_ok      <= 1'b0;
          words_left    <= '0;
          if (sequence_clear_pending) begin
            expect_bulk            <= '0;
            sequence_clear_pending <= 1'b0;
          end else if (fifo_valid) begin
            state <= ETHERNET;
          end
        end

        ETHERNET: begin
          if (consume) begin
            ethernet_word <= ethernet_word + 2'd1;
            unique case (ethernet_word)
              2'd1: source_address[47:32] <= {in_data[23:16], in_data[31:24]};
              2'd2: source_address[31:0]  <= {in_data[7:0], in_data[15:8], in_data[23:16], in_data[31:24]};
              default: ;
            endcase
            if (ethernet_word == 2'd3) begin
              frame_ok <= {in_data[7:0], in_data[15:8]} == ETHERTYPE && in_data[23:16] == 8'h01;
              state    <= FRAME_SEQUENCE;
            end
            if (in_last) begin
              event_dropped <= 1'b1;
              state         <= SKIP;
            end
          end
        end

        // ------------------------------------------------------------------
        // Frame header
        // ------------------------------------------------------------------
        FRAME_SEQUENCE: begin
          if (consume) begin
            frame_kind     <= payload[23:16];
            frame_sequence <= payload[15:0];
            if (!(frame_ok && (payload[23:16] == KIND_BULK || payload[23:16] == KIND_ACK))) begin
              frame_ok <= 1'b0;
            end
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

        // Every header check is done before the sequence advances
        FRAME_BYTES: begin
          if (consume) begin
            state <= SKIP;
            if (!frame_ok || !payload_whole || payload[17:16] != 2'b00) begin
              event_dropped <= 1'b1;
            end else if (frame_kind != KIND_ACK) begin
              frame_seen <= 1'b1;
              if (frame_sequence != expect_bulk) begin
                event_discarded <= 1'b1;
              end else begin
                host_address_load <= 1'b1;
                host_address_seen <= source_address;
                words_left        <= payload[31:18];
                expect_bulk <= expect_bulk + 16'd1;
                if (payload[31:18] != '0) state <= RECORD_HEADER;
              end
            end
          end
        end

        // ------------------------------------------------------------------
        // Records
        // ------------------------------------------------------------------
        RECORD_HEADER: begin
          if (frame_ended) begin
            malformed();
          end else if (consume) begin
            record_type   <= payload[31:24];
            record_register       <= payload[31:24] == TYPE_REG_READ || payload[31:24] == TYPE_REG_WRITE;
            record_register_write <= payload[31:24] == TYPE_REG_WRITE;
            record_memory_read    <= payload[31:24] == TYPE_MEM_READ;
            record_memory_write   <= payload[31:24] == TYPE_MEM_WRITE;
            record_tag    <= payload[23:16];
            last_be       <= payload[15:12];
            first_be      <= payload[11:8];
            record_length <= header_length;
            data_left     <= header_length;
            words_wanted  <= header_words;
            words_taken   <= '0;
            words_left    <= words_left - 14'd1;
            state         <= RECORD_WORDS;
            if (!payload_whole || !header_type_ok || 14'(header_words) >= words_left) state <= BAD;
          end
        end

        RECORD_WORDS: begin
          if (frame_ended) begin
            malformed();
          end else if (consume) begin
            if (!payload_whole) begin
              malformed();
            end else begin
              word[words_taken[0]] <= payload;
              words_taken       <= words_taken + 2'd1;
              words_left        <= words_left - 14'd1;
              if (words_taken + 2'd1 == words_wanted) state <= CHECK;
            end
          end
        end

        BAD: malformed();

        // Length checks are registered ahead of the dispatch
        CHECK: begin
          crosses_page <= read_crosses;
          data_too_long <= 14'(record_length) > words_left;
          state <= DISPATCH;
        end

        // The record type is decoded as it is taken, to keep the compares
        // off the paths into the descriptor and record registers.
        DISPATCH: begin
          if (record_register) begin
            bus_req   <= 1'b1;
            bus_write <= record_register_write;
            bus_addr  <= word[0][15:2];
            bus_wdata <= word[1];
            state     <= REGISTER;
          end else if (record_memory_read) begin
            if (crosses_page || read_tag_busy) begin
              refuse();
            end else begin
              state <= READ_REQUEST;
            end
          end else if (record_memory_write) begin
            if (data_too_long) malformed();
            else               state <= WRITE_REQUEST;
          end else begin
            malformed();
          end
        end

        REGISTER: begin
          if (bus_ack) begin
            bus_req <= 1'b0;
            state   <= NEXT;
            if (!bus_write) begin
              record_valid <= 1'b1;
              state        <= EMIT;
            end
          end
        end

        // A source presents only a kind whose ready bit it sees asserted
        READ_REQUEST: begin
          if (!read_table_full && src_ready[1] && !src_valid) begin
            src_valid <= 1'b1;
            src_sop   <= 1'b1;
            src_eop   <= 1'b1;
            src_kind  <= 2'b01;
            src_desc  <= request_desc;
            read_issue   <= 1'b1;
            state        <= NEXT;
          end
        end

        WRITE_REQUEST: begin
          if (src_ready[0] && !src_valid) begin
            src_valid <= 1'b1;
            src_sop   <= 1'b1;
            src_kind  <= 2'b00;
            src_desc  <= request_desc;
            state        <= WRITE_DATA;
          end
        end

        // A frame cut short inside the data still ends its transfer, with
        // zero words, because the descriptor has already gone.
        WRITE_DATA: begin
          if (!src_valid || src_ready[0]) begin
            if (consume || frame_ended) begin
              src_valid <= 1'b1;
              src_sop   <= 1'b0;
              src_eop   <= data_left == 9'd1;
              src_data  <= frame_ended ? 32'h0 : payload;
              data_left    <= data_left - 9'd1;
              words_left   <= words_left - 14'd1;
              if (data_left == 9'd1) state <= NEXT;
            end
          end
        end

        EMIT: begin
          if (record_ready) begin
            record_valid <= 1'b0;
            if (words_left == '0) state <= SKIP;
            else                  state <= NEXT;
          end
        end

        NEXT: begin
          if (!src_valid) begin
            if (words_left == '0) state <= SKIP;
            else                  state <= RECORD_HEADER;
          end
        end

        SKIP: begin
          if (frame_ended) state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
