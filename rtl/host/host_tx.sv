// ============================================================================
// host_tx.sv : records and frames to the host
// ============================================================================

module host_tx #(
  parameter int ACK_CYCLES    = 1_440,
  parameter int RECORD_LIMIT  = 372
) (
  input  logic                 core_clk,
  input  logic                 core_rst_n,

  // crossbar output port 5, one per channel
  input  logic [1:0]           snk_valid,
  output logic [1:0][2:0]      snk_ready,
  input  logic [1:0]           snk_sop,
  input  logic [1:0]           snk_eop,
  input  logic [1:0][145:0]    snk_desc,
  input  logic [1:0][31:0]     snk_data,
  output logic                 vc1_release,
  output logic [2:0]           vc1_release_port,

  // read table
  output logic [7:0]           lookup_tag,
  input  logic                 lookup_hit,
  input  logic                 lookup_expired,
  input  logic [7:0]           lookup_host_tag,
  output logic                 lookup_taken,
  output logic                 retire,
  input  logic                 timeout_valid,
  output logic                 timeout_ready,
  input  logic [7:0]           timeout_tag,

  // records from the bulk and trigger readers
  input  logic                 record_valid,
  output logic                 record_ready,
  input  logic [2:0][31:0]     record_word,
  input  logic                 record_long,
  input  logic                 trigger_error_valid,
  output logic                 trigger_error_ready,
  input  logic [1:0][31:0]     trigger_error_word,

  // MAC transmit FIFO
  output logic                 tx_valid,
  input  logic                 tx_ready,
  output logic [31:0]          tx_data,
  output logic                 tx_last,
  output logic [1:0]           tx_bytes,

  // addresses and acknowledge state
  input  logic [47:0]          mac_address,
  input  logic [47:0]          host_address,
  input  logic [15:0]          expect_bulk,
  input  logic [15:0]          expect_trigger,
  input  logic                 frame_seen,
  input  logic                 sequence_clear,
  output logic [15:0]          sequence_bulk,
  output logic [15:0]          sequence_trigger,

  // event pulses
  output logic                 event_sent_ack,
  output logic                 event_timeout,
  output logic                 event_completion_dropped,
  output logic                 event_request_dropped
);

  localparam logic [7:0] TYPE_MEM_READ = 8'h03;
  localparam logic [7:0] TYPE_TRIGGER  = 8'h05;
  localparam logic [7:0] TYPE_MEM_DATA = 8'h83;
  localparam logic [7:0] TYPE_ERROR    = 8'h84;

  localparam logic [7:0] CAUSE_UNSUPPORTED = 8'h01;
  localparam logic [7:0] CAUSE_ABORT       = 8'h04;
  localparam logic [7:0] CAUSE_TIMEOUT     = 8'h07;

  localparam int          HALF_WORDS   = 512;
  // A card splits its completions at its maximum payload of 256 bytes, so
  // the largest record is a MEM_DATA of 64 data words.
  localparam int          LARGEST_DATA = 64;
  localparam int          LARGEST      = LARGEST_DATA + 2;

  // ==========================================================================
  // Frame buffer, two halves of 512 words
  // ==========================================================================
  logic [31:0] buffer [2 * HALF_WORDS];
  logic        buffer_we;
  logic [9:0]  buffer_write_address;
  logic [31:0] buffer_wdata;
  logic        buffer_re;
  logic [9:0]  buffer_read_address;
  logic [31:0] buffer_rdata;

  always_ff @(posedge core_clk) begin
    if (buffer_we) buffer[buffer_write_address] <= buffer_wdata;
    if (buffer_re) buffer_rdata <= buffer[buffer_read_address];
  end

  // ==========================================================================
  // Completion sink and record writer
  // ==========================================================================
  // The completion word of a MEM_DATA record goes into a one-word delay, and
  // so do the data words behind it, because the buffer has one write port.
  typedef enum logic [1:0] {
    WRITER_IDLE,
    WRITER_DATA,
    WRITER_FLUSH,
    WRITER_SMALL
  } writer_state_t;

  writer_state_t   writer;
  logic            dropping;
  logic            fill_half;
  logic [8:0]      fill_count;
  logic [1:0]      half_ready;
  logic [1:0][8:0] half_words;
  logic            sending_bulk;
  logic            send_half;
  logic            delay_valid;
  logic [31:0]     delay_word;
  logic [1:0]      small_step;
  logic [1:0]      small_source;

  logic [145:0]  cpl_desc;
  logic [7:0]    cpl_tag;
  logic [2:0]    cpl_status;
  logic [12:0]   cpl_byte_count;
  logic [6:0]    cpl_lower;
  logic [10:0]   cpl_length;
  logic [12:0]   cpl_carried;
  logic          cpl_final;
  logic          cpl_error;
  logic          sop_taken;
  logic          cpl_accept;
  logic [31:0]   cpl_header;
  logic [31:0]   cpl_word;

  assign cpl_desc       = snk_desc[0];
  assign cpl_tag        = cpl_desc[105:98];
  assign cpl_status     = cpl_desc[17:15];
  assign cpl_byte_count = cpl_desc[14:3] == 12'h0 ? 13'd4096 : {1'b0, cpl_desc[14:3]};
  assign cpl_lower      = cpl_desc[40:34];
  assign cpl_length     = cpl_desc[139:130] == 10'h0 ? 11'd1024 : {1'b0, cpl_desc[139:130]};
  assign cpl_carried    = cpl_desc[141] ? 13'({cpl_length, 2'b00}) - 13'(cpl_lower[1:0]) : 13'd0;
  assign cpl_final      = cpl_byte_count <= cpl_carried || !cpl_desc[141];
  assign cpl_error      = cpl_status != 3'b000;
  assign lookup_tag     = cpl_tag;

  assign sop_taken    = writer == WRITER_IDLE && snk_valid[0] && snk_sop[0] && snk_ready[0][0];
  assign lookup_taken = sop_taken;
  assign cpl_accept = sop_taken && cpl_desc[144:143] == 2'b10 && lookup_hit &&
                      !(cpl_desc[141] && cpl_length > 11'(LARGEST_DATA));

  assign cpl_header = cpl_error ? {TYPE_ERROR, lookup_host_tag, 8'h00, 8'h01}
                                : {TYPE_MEM_DATA, lookup_host_tag, 8'h00, cpl_desc[141] ? cpl_length[7:0] : 8'h00};
  assign cpl_word   = cpl_error ? {16'h0, cpl_status == 3'b001 ? CAUSE_UNSUPPORTED : CAUSE_ABORT, TYPE_MEM_READ}
                                : {cpl_status, 1'b0, cpl_desc[14:3], 9'h0, cpl_lower};

  // A half is closed as soon as the sender has nothing else queued, so frames
  // grow only while the MAC is busy.
  logic other_free;
  logic need_switch;
  logic close_half;
  logic small_valid;
  logic small_fits;
  logic small_take;
  logic small_last;
  logic sender_take_half;
  logic send_half_next;

  assign other_free  = !half_ready[!fill_half] && !(sending_bulk && send_half == !fill_half);
  // A completion goes to a fresh half once this one is past the room for the
  // largest record, and ready is then given only while the other half is
  // free. The constant compares keep the descriptor's length off the path.
  logic room_largest;
  assign room_largest = fill_count <= 9'(RECORD_LIMIT - LARGEST - 3);
  assign need_switch  = !room_largest;
  assign close_half  = fill_count != '0 && other_free && !sending_bulk && !half_ready[fill_half];

  localparam logic [1:0] FROM_BULK    = 2'd0;
  localparam logic [1:0] FROM_TRIGGER = 2'd1;
  localparam logic [1:0] FROM_TIMEOUT = 2'd2;

  assign small_valid = record_valid || trigger_error_valid || timeout_valid;
  assign small_fits  = fill_count <= 9'(RECORD_LIMIT - 3);
  assign small_take  = writer == WRITER_IDLE && !sop_taken && small_valid && (small_fits || other_free);
  assign small_last  = small_step == (small_source == FROM_BULK && record_long ? 2'd2 : 2'd1);

  assign record_ready        = writer == WRITER_SMALL && small_source == FROM_BULK    && small_last;
  assign trigger_error_ready = writer == WRITER_SMALL && small_source == FROM_TRIGGER && small_last;
  assign timeout_ready       = writer == WRITER_SMALL && small_source == FROM_TIMEOUT && small_last;

  logic [31:0] small_word;
  always_comb begin
    unique case (small_source)
      FROM_BULK:    small_word = record_word[small_step];
      FROM_TRIGGER: small_word = trigger_error_word[small_step[0]];
      default:      small_word = small_step == 2'd0 ? {TYPE_ERROR, timeout_tag, 8'h00, 8'h01}
                                                     : {16'h0, CAUSE_TIMEOUT, TYPE_MEM_READ};
    endcase
  end

  // Ready assumes that the largest record may come, with room for a small
  // record taken in the same cycle.
  logic ready_next;
  logic data_next;
  assign data_next  = (sop_taken && !snk_eop[0]) || (writer == WRITER_DATA && !(snk_valid[0] && snk_eop[0]));
  assign ready_next = data_next ||
                      (!sop_taken && !small_take && !small_valid &&
                       (writer == WRITER_IDLE || writer == WRITER_FLUSH) &&
                       (room_largest ||
                        (other_free && !sender_take_half)));

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      writer                   <= WRITER_IDLE;
      dropping                 <= 1'b0;
      fill_half                <= 1'b0;
      fill_count               <= '0;
      half_ready               <= '0;
      half_words               <= '0;
      delay_valid              <= 1'b0;
      delay_word               <= '0;
      small_step               <= '0;
      small_source             <= FROM_BULK;
      snk_ready[0]             <= '0;
      retire                   <= 1'b0;
      event_completion_dropped <= 1'b0;
      event_request_dropped    <= 1'b0;
      event_timeout            <= 1'b0;
    end else begin
      retire                   <= 1'b0;
      event_completion_dropped <= 1'b0;
      event_request_dropped    <= 1'b0;
      event_timeout            <= 1'b0;
      snk_ready[0]             <= {3{ready_next}};

      unique case (writer)
        WRITER_IDLE: begin
          if (sop_taken) begin
            dropping    <= 1'b1;
            delay_valid <= 1'b0;
            delay_word  <= cpl_word;
            if (snk_eop[0]) writer <= WRITER_IDLE;
            else            writer <= WRITER_DATA;
            if (cpl_desc[144:143] != 2'b10) begin
              event_request_dropped <= 1'b1;
            end else if (!cpl_accept) begin
              event_completion_dropped <= 1'b1;
              retire                   <= lookup_expired && (cpl_final || cpl_error);
            end else begin
              retire      <= cpl_final || cpl_error;
              dropping    <= cpl_error;
              delay_valid <= 1'b1;
              if (snk_eop[0]) writer <= WRITER_FLUSH;
              else            writer <= WRITER_DATA;
              if (need_switch) begin
                half_ready[fill_half] <= 1'b1;
                half_words[fill_half] <= fill_count;
                fill_half             <= !fill_half;
                fill_count            <= 9'd1;
              end else begin
                fill_count <= fill_count + 9'd1;
              end
            end
          end else if (small_take) begin
            small_source       <= record_valid ? FROM_BULK : (trigger_error_valid ? FROM_TRIGGER : FROM_TIMEOUT);
            small_step         <= '0;
            writer             <= WRITER_SMALL;
            if (!small_fits) begin
              half_ready[fill_half] <= 1'b1;
              half_words[fill_half] <= fill_count;
              fill_half             <= !fill_half;
              fill_count            <= '0;
            end
          end else if (close_half) begin
            half_ready[fill_half] <= 1'b1;
            half_words[fill_half] <= fill_count;
            fill_half             <= !fill_half;
            fill_count            <= '0;
          end
        end

        WRITER_DATA: begin
          if (delay_valid) fill_count <= fill_count + 9'd1;
          delay_valid <= snk_valid[0] && !dropping;
          delay_word  <= snk_data[0];
          if (snk_valid[0] && snk_eop[0]) writer <= WRITER_FLUSH;
        end

        WRITER_FLUSH: begin
          if (delay_valid) fill_count <= fill_count + 9'd1;
          delay_valid <= 1'b0;
          writer      <= WRITER_IDLE;
        end

        default: begin
          fill_count <= fill_count + 9'd1;
          small_step <= small_step + 2'd1;
          if (small_last) begin
            writer <= WRITER_IDLE;
            if (small_source == FROM_TIMEOUT) event_timeout <= 1'b1;
          end
        end
      endcase

      if (sender_take_half) half_ready[send_half_next] <= 1'b0;
    end
  end

  // Buffer write port
  // The write data is chosen by the writer state alone, so the read table
  // lookup reaches only the write enable and the header's TAG byte.
  always_comb begin
    buffer_we            = 1'b0;
    buffer_write_address = {fill_half, fill_count};
    if (cpl_accept) begin
      buffer_we = 1'b1;
      if (need_switch) buffer_write_address = {!fill_half, 9'd0};
    end else if ((writer == WRITER_DATA || writer == WRITER_FLUSH) && delay_valid) begin
      buffer_we = 1'b1;
    end else if (writer == WRITER_SMALL) begin
      buffer_we = 1'b1;
    end

    unique case (writer)
      WRITER_IDLE:  buffer_wdata = cpl_header;
      WRITER_SMALL: buffer_wdata = small_word;
      default:      buffer_wdata = delay_word;
    endcase
  end

  // ==========================================================================
  // Trigger sink
  // ==========================================================================
  // The bridge is the egress of its own VC1 queue, so a trigger releases its
  // source's VC1 credit when its last cycle is taken here.
  logic        trigger_full;
  logic        trigger_message;
  logic [15:0] trigger_requester;
  logic [7:0]  trigger_tag;
  logic [31:0] trigger_number;
  logic [31:0] trigger_payload;
  logic        trigger_done;
  logic        trigger_started;
  logic        trigger_waiting;

  // trigger_full falls an edge after the frame's last word, so the frame
  // choice in that cycle must not take the same trigger again
  assign trigger_waiting = trigger_full && !trigger_done;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      snk_ready[1]      <= '0;
      trigger_full      <= 1'b0;
      trigger_message   <= 1'b0;
      trigger_started   <= 1'b0;
      trigger_requester <= '0;
      trigger_tag       <= '0;
      trigger_number    <= '0;
      trigger_payload   <= '0;
      vc1_release       <= 1'b0;
      vc1_release_port  <= '0;
    end else begin
      vc1_release <= 1'b0;
      if (trigger_done) trigger_full <= 1'b0;

      if (snk_valid[1] && snk_ready[1][snk_desc[1][144:143]]) begin
        if (snk_sop[1]) begin
          trigger_started   <= !snk_eop[1];
          trigger_message   <= snk_desc[1][142];
          trigger_requester <= snk_desc[1][121:106];
          trigger_tag       <= snk_desc[1][105:98];
          trigger_number    <= snk_desc[1][65:34];
          vc1_release_port  <= snk_desc[1][2:0];
        end else begin
          trigger_payload <= snk_data[1];
        end
        if (snk_eop[1]) begin
          trigger_started <= 1'b0;
          trigger_full    <= snk_sop[1] ? snk_desc[1][142] : trigger_message;
          vc1_release     <= 1'b1;
          if (snk_sop[1]) vc1_release_port <= snk_desc[1][2:0];
        end
      end

      snk_ready[1] <= {3{(!trigger_full || trigger_done) && !(snk_valid[1] && snk_eop[1] && snk_ready[1][0])}};
      if (trigger_started || (snk_valid[1] && snk_sop[1] && !snk_eop[1] && snk_ready[1][0]))
        snk_ready[1] <= 3'b111;
    end
  end

  // ==========================================================================
  // Acknowledge timer
  // ==========================================================================
  logic        ack_pending;
  logic        ack_due;
  logic [10:0] ack_timer;
  logic        frame_start;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ack_pending <= 1'b0;
      ack_due     <= 1'b0;
      ack_timer   <= '0;
    end else begin
      if (frame_start) begin
        ack_pending <= 1'b0;
        ack_due     <= 1'b0;
        ack_timer   <= '0;
      end else if (ack_pending) begin
        ack_timer <= ack_timer + 11'd1;
        if (ack_timer == 11'(ACK_CYCLES - 1)) ack_due <= 1'b1;
      end
      if (frame_seen) ack_pending <= 1'b1;
    end
  end

  // ==========================================================================
  // Frame sender
  // ==========================================================================
  typedef enum logic [1:0] {
    FRAME_NONE,
    FRAME_BULK,
    FRAME_TRIGGER,
    FRAME_ACK
  } frame_t;

  frame_t      frame;
  logic [8:0]  record_words;
  logic [1:0]  header_fed;
  logic [8:0]  record_fed;
  logic        feed_last;
  logic        inflight_last;
  logic        next_last;
  logic [15:0] frame_sequence;
  logic [7:0]  frame_kind;
  logic        sequence_clear_pending;
  logic        inflight;
  logic        next_valid;
  logic [31:0] next_word;
  logic        next_pop;
  logic [2:0]  ethernet_word;
  logic [15:0] carry;
  logic        final_word;

  logic        header_ready;

  // Trigger frames go first, then a closed bulk half, then an acknowledge
  assign send_half_next       = half_ready[0] ? 1'b0 : 1'b1;
  assign sender_take_half     = frame == FRAME_NONE && !sequence_clear_pending && !trigger_waiting && |half_ready;
  assign frame_start          = frame == FRAME_NONE && !sequence_clear_pending && (trigger_waiting || |half_ready || ack_due);

  // Frame header words, then the record words
  logic [31:0] header_word;
  always_comb begin
    unique case (header_fed)
      2'd0:    header_word = {8'h01, frame_kind, frame_sequence};
      2'd1:    header_word = {expect_bulk, expect_trigger};
      default: header_word = {5'h0, record_words, 2'b00, 16'h0};
    endcase
  end

  logic [31:0] trigger_word;
  always_comb begin
    unique case (record_fed[1:0])
      2'd0:    trigger_word = {TYPE_TRIGGER, trigger_tag, 8'h00, 8'h01};
      2'd1:    trigger_word = {trigger_requester, 8'h00, 8'h7F};
      2'd2:    trigger_word = trigger_number;
      default: trigger_word = trigger_payload;
    endcase
  end

  logic feed_header;
  logic feed_trigger;
  logic feed_buffer;
  logic feed_room;

  // One payload word is held ahead of the output, which gives a word every
  // two cycles, above the 1.74 bytes a cycle of the MAC.
  assign feed_room    = (!next_valid || next_pop) && !inflight && frame != FRAME_NONE &&
                        (header_fed != 2'd3 || record_fed != record_words);
  assign feed_header  = feed_room && header_fed != 2'd3;
  assign feed_trigger = feed_room && header_fed == 2'd3 && frame == FRAME_TRIGGER;
  assign feed_buffer  = feed_room && header_fed == 2'd3 && frame == FRAME_BULK;
  assign feed_last    = header_fed == 2'd3 ? record_fed + 9'd1 == record_words
                                           : header_fed == 2'd2 && record_words == '0;

  assign buffer_re           = feed_buffer;
  assign buffer_read_address = {send_half, record_fed};


  // Output word j: Ethernet header in words 0 to 2, then each payload word
  // split over two output words behind the EtherType.
  assign header_ready = ethernet_word < 3'd3;
  assign next_pop     = (!tx_valid || tx_ready) && frame != FRAME_NONE && !header_ready &&
                        !final_word && next_valid;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame                  <= FRAME_NONE;
      record_words           <= '0;
      header_fed             <= '0;
      record_fed             <= '0;
      inflight_last          <= 1'b0;
      next_last              <= 1'b0;
      frame_sequence         <= '0;
      frame_kind             <= '0;
      sequence_bulk          <= '0;
      sequence_trigger       <= '0;
      sequence_clear_pending <= 1'b0;
      sending_bulk           <= 1'b0;
      send_half              <= 1'b0;
      inflight               <= 1'b0;
      next_valid             <= 1'b0;
      next_word              <= '0;
      ethernet_word          <= '0;
      carry                  <= '0;
      final_word             <= 1'b0;
      tx_valid               <= 1'b0;
      tx_data                <= '0;
      tx_last                <= 1'b0;
      tx_bytes               <= '0;
      trigger_done           <= 1'b0;
      event_sent_ack         <= 1'b0;
    end else begin
      trigger_done       <= 1'b0;
      event_sent_ack     <= 1'b0;

      if (sequence_clear) sequence_clear_pending <= 1'b1;

      // Frame choice
      if (frame == FRAME_NONE) begin
        ethernet_word <= '0;
        header_fed    <= '0;
        record_fed    <= '0;
        final_word    <= 1'b0;
        if (sequence_clear_pending) begin
          sequence_bulk          <= '0;
          sequence_trigger       <= '0;
          sequence_clear_pending <= 1'b0;
        end else if (trigger_waiting) begin
          frame            <= FRAME_TRIGGER;
          frame_kind       <= 8'h01;
          frame_sequence   <= sequence_trigger;
          sequence_trigger <= sequence_trigger + 16'd1;
          record_words     <= 9'd4;
        end else if (|half_ready) begin
          frame          <= FRAME_BULK;
          frame_kind     <= 8'h00;
          frame_sequence <= sequence_bulk;
          sequence_bulk  <= sequence_bulk + 16'd1;
          record_words   <= half_words[send_half_next];
          sending_bulk   <= 1'b1;
          send_half      <= send_half_next;
        end else if (ack_due) begin
          frame          <= FRAME_ACK;
          frame_kind     <= 8'h02;
          frame_sequence <= 16'h0;
          record_words   <= '0;
          event_sent_ack <= 1'b1;
        end
      end

      // Next payload word, a buffer word a cycle after its read
      inflight <= feed_buffer;
      if (feed_header) header_fed <= header_fed + 2'd1;
      if (feed_trigger || feed_buffer) record_fed <= record_fed + 9'd1;
      inflight_last <= feed_last;

      if (next_pop) next_valid <= 1'b0;
      if (feed_header || feed_trigger) begin
        next_valid <= 1'b1;
        next_last  <= feed_last;
        next_word  <= feed_header ? header_word : trigger_word;
      end
      if (inflight) begin
        next_valid <= 1'b1;
        next_last  <= inflight_last;
        next_word  <= buffer_rdata;
      end

      // Output words
      if (tx_valid && tx_ready) tx_valid <= 1'b0;

      if ((!tx_valid || tx_ready) && frame != FRAME_NONE) begin
        if (header_ready) begin
          tx_valid      <= 1'b1;
          tx_last       <= 1'b0;
          tx_bytes      <= 2'd3;
          ethernet_word <= ethernet_word + 3'd1;
          unique case (ethernet_word)
            3'd0:    tx_data <= {host_address[23:16], host_address[31:24], host_address[39:32], host_address[47:40]};
            3'd1:    tx_data <= {mac_address[39:32], mac_address[47:40], host_address[7:0], host_address[15:8]};
            default: tx_data <= {mac_address[7:0], mac_address[15:8], mac_address[23:16], mac_address[31:24]};
          endcase
          carry <= 16'hB588;
        end else if (final_word) begin
          tx_valid     <= 1'b1;
          tx_last      <= 1'b1;
          tx_bytes     <= 2'd1;
          tx_data      <= {16'h0, carry};
          final_word   <= 1'b0;
          frame        <= FRAME_NONE;
          sending_bulk <= 1'b0;
          trigger_done <= frame == FRAME_TRIGGER;
        end else if (next_pop) begin
          tx_valid     <= 1'b1;
          tx_last      <= 1'b0;
          tx_bytes     <= 2'd3;
          tx_data      <= {next_word[23:16], next_word[31:24], carry};
          carry        <= {next_word[7:0], next_word[15:8]};
          if (next_last) final_word <= 1'b1;
        end
      end
    end
  end

  // Descriptor fields that a completion to the host does not use
  logic unused_fields;
  assign unused_fields = ^{cpl_desc[145], cpl_desc[142], cpl_desc[140], cpl_desc[129:106],
                           cpl_desc[97:41], cpl_desc[33:18], cpl_desc[2:0]};

endmodule
