// ============================================================================
// eth_tx_frame.sv : transmit framer, padding, FCS and pause
// ============================================================================

module eth_tx_frame
  import eth_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // Transmit FIFO, words {last, bytes, data}
  input  logic        fifo_valid,
  input  logic [34:0] fifo_word,
  output logic        fifo_ready,

  // Settings
  input  logic [47:0] mac_address,
  input  logic [15:0] pause_quanta,
  input  logic        pause_send_enable,
  input  logic        pause_honour_enable,

  // Pause requests
  input  logic        congested,
  input  logic        pause_received,
  input  logic [15:0] pause_received_quanta,

  // RGMII bytes
  output logic        tx_en,
  output logic [7:0]  tx_byte,

  // Events
  output logic        frame_sent,
  output logic        pause_sent
);

  localparam int GAP_BYTES = 12;

  // One-hot states, so every state test is a single flop
  localparam int IDLE     = 0;
  localparam int PREAMBLE = 1;
  localparam int DATA     = 2;
  localparam int PAD      = 3;
  localparam int FCS      = 4;
  localparam int GAP      = 5;

  typedef enum logic [1:0] {
    SEND_IDLE,
    SEND_PREAMBLE,
    SEND_DATA,
    SEND_FCS
  } send_t;

  logic [5:0]  state;
  logic [3:0]  step;
  logic [6:0]  pad_count;
  logic [1:0]  bytes_left;
  logic [32:0] word;
  logic        pause_frame;
  logic [15:0] pause_value;
  logic [5:0]  pause_index;
  logic [7:0]  pause_byte;
  logic [7:0]  pause_next;
  logic [7:0]  data_byte;
  logic        load_word;
  logic [31:0] crc;
  send_t       send;
  logic [7:0]  send_byte;

  // ==========================================================================
  // Pause timers
  // ==========================================================================
  // One quantum is 512 bit times, 64 cycles of the 125 MHz clock. Both
  // timers share the prescaler, so a wait can end up to one quantum early.
  // The decisions are registered and so act one cycle late.
  logic [5:0]  prescale;
  logic [15:0] paused_quanta;
  logic [15:0] refresh_quanta;
  logic        xoff_active;
  logic        quantum_tick;
  logic        send_xoff;
  logic        send_xon;
  logic        paused;
  logic        pause_start;
  logic        refresh_due;

  assign pause_start = state[IDLE] && (send_xoff || send_xon);

  always_ff @(posedge clk) begin
    if (rst) begin
      prescale       <= '0;
      quantum_tick   <= 1'b0;
      paused_quanta  <= '0;
      refresh_quanta <= '0;
      paused         <= 1'b0;
      refresh_due    <= 1'b0;
      send_xoff      <= 1'b0;
      send_xon       <= 1'b0;
    end else begin
      prescale     <= prescale + 1'b1;
      quantum_tick <= prescale == '1;

      if (pause_received)                           paused_quanta <= pause_received_quanta;
      else if (quantum_tick && paused_quanta != '0) paused_quanta <= paused_quanta - 1'b1;

      if (pause_start && send_xoff)                  refresh_quanta <= {1'b0, pause_quanta[15:1]};
      else if (quantum_tick && refresh_quanta != '0) refresh_quanta <= refresh_quanta - 1'b1;

      paused      <= pause_honour_enable && paused_quanta != '0;
      refresh_due <= !pause_start && (!xoff_active || refresh_quanta == '0);
      send_xoff   <= !pause_start && pause_send_enable && congested && refresh_due;
      send_xon  <= !pause_start && xoff_active && !congested;
    end
  end

  // ==========================================================================
  // Byte sources
  // ==========================================================================
  // The pause frame runs one byte ahead through pause_next, so the byte
  // choice in DATA is a two-way pick. Its address and quanta bytes come
  // from pause_fields, which shifts a byte out each time one is used, and
  // the constant bytes from a table of the index alone.
  logic [63:0] pause_fields;
  logic [7:0]  pause_constant;
  logic        pause_variable;
  logic        variable_after;

  // Bytes 6 to 11 and 16 to 17 come from pause_fields, flagged a byte ahead
  always_comb begin
    unique case (pause_index)
      6'd5, 6'd6, 6'd7, 6'd8, 6'd9, 6'd10, 6'd15, 6'd16: variable_after = 1'b1;
      default:                                          variable_after = 1'b0;
    endcase
  end

  always_comb begin
    unique case (pause_index[4:0])
      5'd0:    pause_constant = PAUSE_ADDRESS[47:40];
      5'd1:    pause_constant = PAUSE_ADDRESS[39:32];
      5'd2:    pause_constant = PAUSE_ADDRESS[31:24];
      5'd3:    pause_constant = PAUSE_ADDRESS[23:16];
      5'd4:    pause_constant = PAUSE_ADDRESS[15:8];
      5'd5:    pause_constant = PAUSE_ADDRESS[7:0];
      5'd12:   pause_constant = CONTROL_TYPE[15:8];
      5'd13:   pause_constant = CONTROL_TYPE[7:0];
      5'd15:   pause_constant = 8'h01;
      default: pause_constant = 8'h00;
    endcase
    if (pause_index[5]) pause_constant = 8'h00;

    pause_next = pause_variable ? pause_fields[63:56] : pause_constant;
  end

  assign data_byte = word[7:0];

  // pad_count runs from 58 down and turns negative at byte 59, the last byte
  // before the FCS of a minimum frame, so its sign bit is the test.

  // A FIFO word is copied into word when it is needed and consumed in the
  // next cycle, so the FIFO's own logic never hangs off the byte counter.
  // Words are needed at most one in four cycles, which leaves the FIFO time
  // to present the next one. The copy and the end of the data are known a
  // cycle ahead and registered, from bytes_left reaching 1.
  logic data_end;
  (* keep *) logic shifting;
  logic start_frame;
  logic preamble_done;
  logic data_done;
  logic fcs_done;
  logic gap_done;

  assign start_frame   = pause_start || (fifo_valid && !paused);
  assign preamble_done = step == 4'd7;
  assign data_done     = pause_frame ? pad_count[6] : data_end;
  assign fcs_done      = step == 4'd3;
  assign gap_done      = step == 4'(GAP_BYTES + 3);

  // ==========================================================================
  // Frame state
  // ==========================================================================
  // A pause frame goes at the next frame boundary ahead of data and is
  // never held back by a received pause. The state machine picks each byte
  // and the output stage after it adds the CRC and sends the FCS.
  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= 6'(1 << IDLE);
      step         <= '0;
      pad_count    <= '0;
      bytes_left   <= '0;
      word         <= '0;
      pause_frame  <= 1'b0;
      pause_value  <= '0;
      pause_index  <= '0;
      pause_byte   <= '0;
      pause_fields <= '0;
      pause_variable <= 1'b0;
      xoff_active  <= 1'b0;
      send         <= SEND_IDLE;
      send_byte    <= '0;
      load_word    <= 1'b0;
      data_end     <= 1'b0;
      shifting     <= 1'b0;
      fifo_ready   <= 1'b0;
      frame_sent   <= 1'b0;
      pause_sent   <= 1'b0;
    end else begin
      fifo_ready   <= load_word;
      load_word    <= (state[PREAMBLE] && step == 4'd6 && !pause_frame)
                   || (state[DATA] && !pause_frame && !load_word && bytes_left == 2'd1 && !word[32]);
      data_end     <= (state[DATA] && !pause_frame && !load_word && bytes_left == 2'd1 && word[32])
                   || (load_word && fifo_word[34] && fifo_word[33:32] == 2'd0);
      // word shifts down a byte for each byte sent
      if (load_word) begin
        word       <= {fifo_word[34], fifo_word[31:0]};
        bytes_left <= fifo_word[34] ? fifo_word[33:32] : 2'd3;
      end else if (shifting) begin
        word[31:0] <= {8'h00, word[31:8]};
        bytes_left <= bytes_left - 1'b1;
      end

      // shifting repeats state[DATA] for the word register alone
      shifting <= (state[PREAMBLE] && preamble_done) || (state[DATA] && !data_done);

      // Next state, one equation a flop
      state[IDLE]     <= (state[IDLE] && !start_frame) || (state[GAP] && gap_done);
      state[PREAMBLE] <= (state[IDLE] && start_frame) || (state[PREAMBLE] && !preamble_done);
      state[DATA]     <= (state[PREAMBLE] && preamble_done) || (state[DATA] && !data_done);
      state[PAD]      <= (state[DATA] && data_done && !pad_count[6]) || (state[PAD] && !pad_count[6]);
      state[FCS]      <= (state[DATA] && data_done && pad_count[6]) || (state[PAD] && pad_count[6])
                      || (state[FCS] && !fcs_done);
      state[GAP]      <= (state[FCS] && fcs_done) || (state[GAP] && !gap_done);

      step <= (state[IDLE] || state[DATA] || state[PAD]) ? 4'd0 : step + 1'b1;

      send <= send_t'(state[PREAMBLE]           ? SEND_PREAMBLE
                    : state[DATA] || state[PAD] ? SEND_DATA
                    : state[FCS]                ? SEND_FCS
                    :                             SEND_IDLE);

      send_byte <= state[PREAMBLE] ? (preamble_done ? 8'hD5 : 8'h55)
                 : state[DATA]     ? (pause_frame ? pause_byte : data_byte)
                 :                   8'h00;

      if (state[IDLE] && start_frame) begin
        pause_frame <= pause_start;
        if (pause_start) begin
          pause_value <= send_xoff ? pause_quanta : 16'h0000;
          xoff_active <= send_xoff;
        end
      end

      if (state[PREAMBLE]) begin
        pad_count    <= 7'(MIN_PAYLOAD_END - 2);
        pause_index  <= 6'd1;
        pause_byte     <= PAUSE_ADDRESS[47:40];
        pause_fields   <= {mac_address, pause_value};
        pause_variable <= 1'b0;
      end else if (state[DATA] || state[PAD]) begin
        if (!pad_count[6] || state[PAD]) pad_count <= pad_count - 1'b1;
        pause_index    <= pause_index + 1'b1;
        pause_byte     <= pause_next;
        pause_variable <= variable_after;
        if (pause_variable) pause_fields <= {pause_fields[55:0], 8'h00};
      end

      frame_sent <= state[FCS] && fcs_done && !pause_frame;
      pause_sent <= state[FCS] && fcs_done && pause_frame;
    end
  end

  // ==========================================================================
  // Output stage
  // ==========================================================================
  // The CRC loop keeps the XOR of its low byte and the byte being sent in
  // crc_index, formed a cycle ahead from the byte one stage back, so the
  // loop itself is a table lookup and one XOR (crc32_byte of zero is the
  // table). The stage adds one cycle of latency.
  send_t       out_send;
  logic [7:0]  out_byte;
  logic [7:0]  crc_index;
  logic [31:0] crc_step;

  assign crc_step = {8'h00, crc[31:8]} ^ crc32_byte(32'h0, crc_index);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_send  <= SEND_IDLE;
      out_byte  <= '0;
      crc       <= '1;
      crc_index <= '0;
      tx_en     <= 1'b0;
      tx_byte   <= '0;
    end else begin
      out_send <= send;
      out_byte <= send_byte;

      unique case (out_send)
        SEND_PREAMBLE: begin
          tx_en     <= 1'b1;
          tx_byte   <= out_byte;
          crc       <= '1;
          crc_index <= 8'hFF ^ send_byte;
        end
        SEND_DATA: begin
          tx_en     <= 1'b1;
          tx_byte   <= out_byte;
          crc       <= crc_step;
          crc_index <= crc_step[7:0] ^ send_byte;
        end
        SEND_FCS: begin
          tx_en   <= 1'b1;
          tx_byte <= ~crc[7:0];
          crc     <= {8'h00, crc[31:8]};
        end
        default: begin
          tx_en   <= 1'b0;
          tx_byte <= '0;
        end
      endcase
    end
  end

`ifndef SYNTHESIS
  // A committed frame is read faster than it is sent, so it never runs dry
  always @(posedge clk) begin
    if (load_word && !fifo_valid)
      $error("eth_tx_frame: transmit FIFO ran dry inside a frame");
  end
`endif

endmodule
