// ============================================================================
// eth_tx_frame.sv : transmit framer, padding, FCS and pause
// ============================================================================

module eth_tx_frame
  import eth_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Transmit FIFO, words {last, bytes, data}
  input  logic        fifo_valid,
  input  logic [34:0] fifo_word,
  output logic        fifo_ready,
  output logic        fifo_release,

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

  typedef enum logic [2:0] {
    IDLE,
    PREAMBLE,
    DATA,
    PAD,
    FCS,
    GAP
  } tx_state_t;

  tx_state_t   state;
  logic [3:0]  step;
  logic [10:0] count;
  logic [1:0]  lane;
  logic [31:0] crc;
  logic        pause_frame;
  logic [15:0] pause_value;
  logic [7:0]  next_byte;
  logic        word_end;
  logic        frame_end;

  // ==========================================================================
  // Pause timers
  // ==========================================================================
  // One quantum is 512 bit times, 64 cycles of the 125 MHz clock. Both
  // timers share the prescaler, so a wait can end up to one quantum early.
  logic [5:0]  prescale;
  logic [15:0] paused_quanta;
  logic [15:0] refresh_quanta;
  logic        xoff_active;
  logic        quantum_tick;
  logic        send_xoff;
  logic        send_xon;
  logic        paused;

  assign quantum_tick = prescale == '1;
  assign paused       = pause_honour_enable && paused_quanta != '0;
  assign send_xoff    = pause_send_enable && congested && (!xoff_active || refresh_quanta == '0);
  assign send_xon     = xoff_active && !congested;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prescale       <= '0;
      paused_quanta  <= '0;
      refresh_quanta <= '0;
    end else begin
      prescale <= prescale + 1'b1;

      if (pause_received)                     paused_quanta <= pause_received_quanta;
      else if (quantum_tick && paused_quanta != '0) paused_quanta <= paused_quanta - 1'b1;

      if (state == IDLE && send_xoff)           refresh_quanta <= {1'b0, pause_quanta[15:1]};
      else if (quantum_tick && refresh_quanta != '0) refresh_quanta <= refresh_quanta - 1'b1;
    end
  end

  // ==========================================================================
  // Byte source
  // ==========================================================================
  always_comb begin
    next_byte = 8'h00;
    if (pause_frame) begin
      unique case (count[4:0])
        5'd0:    next_byte = PAUSE_ADDRESS[47:40];
        5'd1:    next_byte = PAUSE_ADDRESS[39:32];
        5'd2:    next_byte = PAUSE_ADDRESS[31:24];
        5'd3:    next_byte = PAUSE_ADDRESS[23:16];
        5'd4:    next_byte = PAUSE_ADDRESS[15:8];
        5'd5:    next_byte = PAUSE_ADDRESS[7:0];
        5'd6:    next_byte = mac_address[47:40];
        5'd7:    next_byte = mac_address[39:32];
        5'd8:    next_byte = mac_address[31:24];
        5'd9:    next_byte = mac_address[23:16];
        5'd10:   next_byte = mac_address[15:8];
        5'd11:   next_byte = mac_address[7:0];
        5'd12:   next_byte = CONTROL_TYPE[15:8];
        5'd13:   next_byte = CONTROL_TYPE[7:0];
        5'd15:   next_byte = 8'h01;
        5'd16:   next_byte = pause_value[15:8];
        5'd17:   next_byte = pause_value[7:0];
        default: next_byte = 8'h00;
      endcase
      if (count > 11'd17) next_byte = 8'h00;
    end else begin
      unique case (lane)
        2'd0:    next_byte = fifo_word[7:0];
        2'd1:    next_byte = fifo_word[15:8];
        2'd2:    next_byte = fifo_word[23:16];
        default: next_byte = fifo_word[31:24];
      endcase
    end
  end

  assign word_end  = state == DATA && !pause_frame && (lane == 2'd3 || (fifo_word[34] && lane == fifo_word[33:32]));
  assign frame_end = word_end && fifo_word[34];

  assign fifo_ready   = word_end;
  assign fifo_release = frame_end;

  // ==========================================================================
  // Frame state
  // ==========================================================================
  // A pause frame goes at the next frame boundary ahead of data and is
  // never held back by a received pause.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      step        <= '0;
      count       <= '0;
      lane        <= '0;
      crc         <= '1;
      pause_frame <= 1'b0;
      pause_value <= '0;
      xoff_active <= 1'b0;
      tx_en       <= 1'b0;
      tx_byte     <= '0;
      frame_sent  <= 1'b0;
      pause_sent  <= 1'b0;
    end else begin
      frame_sent <= 1'b0;
      pause_sent <= 1'b0;
      step       <= step + 1'b1;

      unique case (state)
        IDLE: begin
          tx_en <= 1'b0;
          step  <= '0;
          if (send_xoff || send_xon) begin
            state       <= PREAMBLE;
            pause_frame <= 1'b1;
            pause_value <= send_xoff ? pause_quanta : 16'h0000;
            xoff_active <= send_xoff;
          end else if (fifo_valid && !paused) begin
            state       <= PREAMBLE;
            pause_frame <= 1'b0;
          end
        end

        PREAMBLE: begin
          tx_en   <= 1'b1;
          tx_byte <= step == 4'd7 ? 8'hD5 : 8'h55;
          crc     <= '1;
          count   <= '0;
          lane    <= '0;
          if (step == 4'd7) state <= DATA;
        end

        DATA: begin
          tx_byte <= next_byte;
          crc     <= crc32_byte(crc, next_byte);
          count   <= count + 1'b1;
          lane    <= lane + 1'b1;
          if (pause_frame ? count == 11'(MIN_PAYLOAD_END - 1) : frame_end)
            state <= (pause_frame || count >= 11'(MIN_PAYLOAD_END - 1)) ? FCS : PAD;
          step <= '0;
        end

        PAD: begin
          tx_byte <= 8'h00;
          crc     <= crc32_byte(crc, 8'h00);
          count   <= count + 1'b1;
          if (count == 11'(MIN_PAYLOAD_END - 1)) state <= FCS;
          step <= '0;
        end

        FCS: begin
          tx_byte <= ~crc[7:0];
          crc     <= {8'h00, crc[31:8]};
          if (step == 4'd3) begin
            state      <= GAP;
            frame_sent <= !pause_frame;
            pause_sent <= pause_frame;
          end
        end

        GAP: begin
          tx_en <= 1'b0;
          if (step == 4'(GAP_BYTES + 3)) state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

`ifndef SYNTHESIS
  // A committed frame is read faster than it is sent, so it never runs dry
  always @(posedge clk) begin
    if (state == DATA && !pause_frame && !fifo_valid)
      $error("eth_tx_frame: transmit FIFO ran dry inside a frame");
  end
`endif

endmodule
