// ============================================================================
// eth_rx_frame.sv : receive framer, FCS check, filter and steering
// ============================================================================

module eth_rx_frame
  import eth_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // RGMII bytes
  input  logic        rx_dv,
  input  logic        rx_er,
  input  logic [7:0]  rx_byte,
  input  logic        rx_dv_next,
  input  logic [7:0]  rx_byte_next,
  input  logic        rx_is_preamble,
  input  logic        rx_is_sfd,

  // Settings
  input  logic        configured,
  input  logic [47:0] mac_address,

  // Frame FIFOs, 0 bulk and 1 trigger
  output logic [1:0]  fifo_start,
  output logic [1:0]  fifo_write,
  output logic [34:0] fifo_word,
  output logic [1:0]  fifo_commit,
  input  logic [1:0]  fifo_committed,

  // Results
  output logic        outcome_valid,
  output rx_outcome_t outcome,
  output logic        pause_valid,
  output logic [15:0] pause_quanta
);

  // One-hot states, so every state test is a single flop
  localparam int WAIT_IDLE = 0;
  localparam int IDLE      = 1;
  localparam int PREAMBLE  = 2;
  localparam int DATA      = 3;
  localparam int CHECK     = 4;
  localparam int FINISH    = 5;

  logic [5:0]  state;
  logic [10:0] count;
  logic [31:0] crc;
  logic [31:0] crc_step;
  logic [7:0]  crc_index;
  logic        crc_good;
  logic [31:0] delay;
  logic [23:0] assembly;
  logic [31:0] held;
  logic        held_valid;
  logic        decided;
  logic        trigger;
  logic        code_error;
  logic        too_long;
  logic        address_ours;
  logic        address_pause;
  logic [15:0] frame_type;
  logic [15:0] opcode;
  rx_outcome_t verdict;
  logic        taken;
  logic [1:0]  target;
  logic [1:0]  report;
  logic [17:0] position;
  logic        address_phase;
  logic        past_four;
  logic        at_maximum;
  logic        near_maximum;

  logic        data_byte;
  logic        word_done;
  logic [7:0]  own_byte;
  logic [7:0]  pause_byte;
  logic        trigger_kind;
  logic        host_type;
  logic        own_match;
  logic        pause_match;
  logic        address_check;
  logic        control_frame;
  logic        pause_opcode;
  logic        frame_start;
  logic        frame_end;

  assign word_done   = data_byte && !too_long && past_four && count[1:0] == 2'd3;
  assign frame_end   = state[DATA] && !rx_dv;

  // Destination address bytes
  // The expected byte of each address is chosen one byte ahead, so the
  // comparison works on two registers.
  logic [7:0] own_next;
  logic [7:0] pause_next;

  always_comb begin
    own_next   = mac_address[7:0];
    pause_next = PAUSE_ADDRESS[7:0];
    for (int k = 0; k < 5; k++) begin
      if (position[k]) begin
        own_next   = mac_address[39 - 8 * k -: 8];
        pause_next = PAUSE_ADDRESS[39 - 8 * k -: 8];
      end
    end
  end

  // ==========================================================================
  // Frame state
  // ==========================================================================
  // A frame is taken only from a preamble seen after the line was idle, so
  // the framer never locks onto a frame that was already running at reset.
  // data_byte and frame_start steer most of the byte path, so they are
  // registered from the next state and the byte in the DDR register.
  logic [5:0] state_next;

  always_comb begin
    state_next[WAIT_IDLE] = (state[WAIT_IDLE] && rx_dv)
                         || (state[IDLE] && rx_dv && !(configured && rx_is_preamble))
                         || (state[PREAMBLE] && rx_dv && !rx_is_sfd && !rx_is_preamble);
    state_next[IDLE]      = (state[WAIT_IDLE] && !rx_dv) || (state[IDLE] && !rx_dv)
                         || (state[PREAMBLE] && !rx_dv) || state[FINISH];
    state_next[PREAMBLE]  = (state[IDLE] && rx_dv && configured && rx_is_preamble)
                         || (state[PREAMBLE] && rx_is_preamble);
    state_next[DATA]      = (state[PREAMBLE] && rx_is_sfd) || (state[DATA] && rx_dv);
    state_next[CHECK]     = state[DATA] && !rx_dv;
    state_next[FINISH]    = state[CHECK];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= 6'(1 << WAIT_IDLE);
      data_byte   <= 1'b0;
      frame_start <= 1'b0;
    end else begin
      state       <= state_next;
      data_byte   <= state_next[DATA] && rx_dv_next;
      frame_start <= state_next[PREAMBLE] && rx_dv_next && rx_byte_next == 8'hD5;
    end
  end

  // ==========================================================================
  // Byte path
  // ==========================================================================
  // The CRC loop keeps the XOR of its low byte and the next byte in
  // crc_index, formed from the byte still in the input register, so the
  // loop itself is a table lookup and one XOR.
  assign crc_step = {8'h00, crc[31:8]} ^ crc32_byte(32'h0, crc_index);

  // The last four bytes are the FCS, so data leaves through a four-byte delay
  // and a finished word is held back one word to carry the last flag. The
  // header bytes are found by a one-hot position rather than by comparing
  // the count, which keeps the byte path short at 167 MHz.
  always_ff @(posedge clk) begin
    if (rst) begin
      count         <= '0;
      own_byte      <= '0;
      pause_byte    <= '0;
      trigger_kind  <= 1'b0;
      host_type     <= 1'b0;
      control_frame <= 1'b0;
      pause_opcode  <= 1'b0;
      position      <= '0;
      address_phase <= 1'b0;
      past_four     <= 1'b0;
      at_maximum    <= 1'b0;
      near_maximum  <= 1'b0;
      crc           <= '1;
      crc_index     <= '0;
      crc_good      <= 1'b0;
      delay         <= '0;
      assembly      <= '0;
      held          <= '0;
      held_valid    <= 1'b0;
      decided       <= 1'b0;
      trigger       <= 1'b0;
      code_error    <= 1'b0;
      too_long      <= 1'b0;
      frame_type    <= '0;
      opcode        <= '0;
      pause_quanta  <= '0;
    end else begin
      crc_good   <= crc == CRC_RESIDUE;
      // Bytes come in every cycle of a frame, so the count one cycle old
      // stands one below the present count
      near_maximum <= data_byte && count == 11'(MAX_FRAME - 2);
      at_maximum   <= data_byte && near_maximum;

      if (frame_start) begin
        count         <= '0;
        position      <= 18'd1;
        control_frame <= 1'b0;
        pause_opcode  <= 1'b0;
        own_byte      <= mac_address[47:40];
        pause_byte    <= PAUSE_ADDRESS[47:40];
        address_phase <= 1'b1;
        past_four     <= 1'b0;
        crc           <= '1;
        crc_index     <= 8'hFF ^ rx_byte_next;
        held_valid    <= 1'b0;
        decided       <= 1'b0;
        trigger       <= 1'b0;
        code_error    <= 1'b0;
        too_long      <= 1'b0;
      end else if (data_byte) begin
        crc       <= crc_step;
        crc_index <= crc_step[7:0] ^ rx_byte_next;
        delay <= {rx_byte, delay[31:8]};
        if (rx_er) code_error <= 1'b1;

        // at_maximum trails the count by one byte, so the count may pass
        // the limit by one before it stops
        if (at_maximum) too_long <= 1'b1;
        if (!too_long)  count    <= count + 1'b1;

        position <= {position[16:0], 1'b0};
        if (position[5]) address_phase <= 1'b0;
        if (position[3]) past_four     <= 1'b1;

        own_byte   <= own_next;
        pause_byte <= pause_next;

        if (position[12]) frame_type[15:8]   <= rx_byte;
        if (position[13]) frame_type[7:0]    <= rx_byte;
        if (position[14]) opcode[15:8]       <= rx_byte;
        if (position[15]) opcode[7:0]        <= rx_byte;
        if (position[14]) host_type          <= frame_type == HOST_TYPE;
        if (position[15]) trigger_kind       <= host_type && rx_byte == TRIGGER_KIND;
        if (position[14]) control_frame      <= frame_type == CONTROL_TYPE;
        if (position[16]) pause_opcode       <= opcode == 16'h0001;
        if (position[16]) pause_quanta[15:8] <= rx_byte;
        if (position[17]) pause_quanta[7:0]  <= rx_byte;

        // Bytes 14 and 15 are VER and KIND in a host frame
        if (position[16]) begin
          decided <= 1'b1;
          trigger <= trigger_kind;
        end

        unique case (count[1:0])
          2'd0:    assembly[7:0]   <= delay[7:0];
          2'd1:    assembly[15:8]  <= delay[7:0];
          2'd2:    assembly[23:16] <= delay[7:0];
          default: ;
        endcase
        if (word_done) begin
          held       <= {delay[7:0], assembly};
          held_valid <= 1'b1;
        end
      end
    end
  end

  // Address check
  // Each address byte is compared in the cycle it arrives and the result is
  // applied in the next, which keeps the compare apart from the flags.
  always_ff @(posedge clk) begin
    if (rst) begin
      own_match     <= 1'b0;
      pause_match   <= 1'b0;
      address_check <= 1'b0;
      address_ours  <= 1'b0;
      address_pause <= 1'b0;
    end else begin
      own_match     <= rx_byte == own_byte;
      pause_match   <= rx_byte == pause_byte;
      address_check <= data_byte && address_phase;
      if (frame_start) begin
        address_ours  <= 1'b1;
        address_pause <= 1'b1;
      end else if (address_check) begin
        if (!own_match)   address_ours  <= 1'b0;
        if (!pause_match) address_pause <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================
  // crc_good follows the CRC register by one cycle, so the verdict is taken
  // in CHECK, the cycle after the last byte. A count below 64 is a runt.
  always_ff @(posedge clk) begin
    if (rst) begin
      verdict <= RX_NONE;
    end else if (state[CHECK]) begin
      if (code_error)                                  verdict <= RX_CODE_ERROR;
      else if (too_long)                               verdict <= RX_TOO_LONG;
      else if (count[10:6] == '0)                      verdict <= RX_RUNT;
      else if (!crc_good)                              verdict <= RX_FCS_ERROR;
      else if (control_frame && pause_opcode
               && (address_ours || address_pause))     verdict <= RX_PAUSE;
      else if (!address_ours || control_frame)         verdict <= RX_OTHER;
      else                                             verdict <= rx_outcome_t'(trigger ? RX_TRIGGER : RX_BULK);
    end
  end

  assign taken  = verdict == RX_BULK || verdict == RX_TRIGGER;
  assign target = !decided ? 2'b11 : trigger ? 2'b10 : 2'b01;

  // ==========================================================================
  // FIFO writes
  // ==========================================================================
  // Until KIND is known the first words go to both FIFOs, and the FIFO that
  // is not chosen is cleared then. At the end the held word goes out, last
  // when no bytes follow, and the partial word after it in FINISH. Every
  // FIFO input is registered, which keeps their order.
  logic write_now;

  assign write_now = (word_done && held_valid) || (frame_end && held_valid && !too_long)
                  || (state[FINISH] && taken && count[1:0] != 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_start  <= '0;
      fifo_write  <= '0;
      fifo_commit <= '0;
      fifo_word   <= '0;
    end else begin
      fifo_start  <= frame_start                 ? 2'b11
                   : data_byte && position[16]   ? (trigger_kind ? 2'b01 : 2'b10)
                   :                               2'b00;
      fifo_write  <= write_now ? target : 2'b00;
      fifo_commit <= state[FINISH] && taken ? target : 2'b00;

      fifo_word[34]    <= state[FINISH] || count[1:0] == 2'd0;
      fifo_word[33:32] <= state[FINISH] ? count[1:0] - 2'd1 : 2'd3;
      fifo_word[31:0]  <= state[FINISH] ? {8'h00, assembly} : held;
    end
  end

  // ==========================================================================
  // Results
  // ==========================================================================
  // The FIFO reports a commit two cycles after FINISH, so a taken frame that
  // found its FIFO full is reported then.
  always_ff @(posedge clk) begin
    if (rst) begin
      report        <= '0;
      outcome_valid <= 1'b0;
      outcome       <= RX_NONE;
      pause_valid   <= 1'b0;
    end else begin
      report        <= {report[0], state[FINISH]};
      outcome_valid <= report[1];
      pause_valid   <= report[1] && verdict == RX_PAUSE;
      if (report[1])
        outcome <= rx_outcome_t'((taken && !(|(fifo_committed & target))) ? RX_FIFO_FULL : verdict);
    end
  end

endmodule
