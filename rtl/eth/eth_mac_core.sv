// ============================================================================
// eth_mac_core.sv : Gigabit MAC logic between the DDR registers and ports
// ============================================================================

module eth_mac_core
  import eth_pkg::*;
#(
  parameter logic [47:0] MAC_ADDRESS_RESET = 48'h0200_0000_0001,
  parameter int          PHY_RESET_CYCLES  = 1_048_576
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        eth_rx_clk,
  input  logic        eth_rx_rst_n,
  input  logic        eth_tx_clk,
  input  logic        eth_tx_rst_n,

  // DDR registers, bit 4 control and bits 3:0 data
  input  logic [4:0]  rx_rise,
  input  logic [4:0]  rx_fall,
  output logic [4:0]  tx_rise,
  output logic [4:0]  tx_fall,

  // Station address, core_clk
  output logic [47:0] mac_address,

  // Register slave
  input  logic        reg_sel,
  input  logic        reg_write,
  input  logic [7:2]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Trigger receive port
  output logic        trigger_rx_valid,
  input  logic        trigger_rx_ready,
  output logic [31:0] trigger_rx_data,
  output logic        trigger_rx_last,
  output logic [1:0]  trigger_rx_bytes,

  // Bulk receive port
  output logic        bulk_rx_valid,
  input  logic        bulk_rx_ready,
  output logic [31:0] bulk_rx_data,
  output logic        bulk_rx_last,
  output logic [1:0]  bulk_rx_bytes,

  // Transmit port
  input  logic        tx_valid,
  output logic        tx_ready,
  input  logic [31:0] tx_data,
  input  logic        tx_last,
  input  logic [1:0]  tx_bytes,

  // PHY management
  output logic        eth_mdc,
  output logic        eth_mdio_out,
  output logic        eth_mdio_drive,
  input  logic        eth_mdio_in,
  output logic        eth_reset_n
);

  localparam int BULK_LOG2    = 12;
  localparam int TRIGGER_LOG2 = 5;
  localparam int TX_LOG2      = 10;

  // ==========================================================================
  // Reset copies
  // ==========================================================================
  // The FIFO pointers, settings and event crossings on the Ethernet side
  // belong to the core reset, so a reset of an Ethernet domain alone stops
  // only its framer and the transmit crossing's read side.
  logic rx_core_rst_n;
  logic bulk_core_rst_n;
  logic trigger_core_rst_n;
  logic tx_core_rst_n;
  logic rx_framer_running;
  logic tx_framer_running;
  logic rx_running_core;
  logic tx_running_core;

  // Each FIFO takes a copy of its own to keep the release nets short
  sync_bit u_rx_core_reset      (.clk(eth_rx_clk), .rst_n(core_rst_n), .d(1'b1), .q(rx_core_rst_n));
  sync_bit u_bulk_core_reset    (.clk(eth_rx_clk), .rst_n(core_rst_n), .d(1'b1), .q(bulk_core_rst_n));
  sync_bit u_trigger_core_reset (.clk(eth_rx_clk), .rst_n(core_rst_n), .d(1'b1), .q(trigger_core_rst_n));
  sync_bit u_tx_core_reset      (.clk(eth_tx_clk), .rst_n(core_rst_n), .d(1'b1), .q(tx_core_rst_n));

  // Domain reset status
  sync_bit u_rx_running         (.clk(eth_rx_clk), .rst_n(eth_rx_rst_n), .d(1'b1), .q(rx_framer_running));
  sync_bit u_tx_running         (.clk(eth_tx_clk), .rst_n(eth_tx_rst_n), .d(1'b1), .q(tx_framer_running));
  sync_bit u_rx_seen            (.clk(core_clk), .rst_n(core_rst_n), .d(rx_framer_running), .q(rx_running_core));
  sync_bit u_tx_seen            (.clk(core_clk), .rst_n(core_rst_n), .d(tx_framer_running), .q(tx_running_core));

  // Framer resets
  // The framers are reset synchronously, from two flops without a reset of
  // their own that sample the domain and core reset copies, because the
  // frame FIFOs, the event registers and the transmit crossing sample the
  // framers on the same clock and are not reset with them. The core reset
  // clears the settings and FIFO state that the framers read, so it holds
  // the framers too. The transmit crossing's read side stops one cycle
  // after its framer, which is then held already. All start in reset.
  logic rx_core_running;
  logic tx_core_running;

  sync_bit u_rx_core_running    (.clk(eth_rx_clk), .rst_n(core_rst_n), .d(1'b1), .q(rx_core_running));
  sync_bit u_tx_core_running    (.clk(eth_tx_clk), .rst_n(core_rst_n), .d(1'b1), .q(tx_core_running));

  /* verilator lint_off PROCASSINIT */
  (* async_reg = "true" *) logic [1:0] rx_reset_chain = 2'b11;
  (* async_reg = "true" *) logic [1:0] tx_reset_chain = 2'b11;
  logic rx_framer_reset = 1'b1;
  logic tx_framer_reset = 1'b1;
  logic tx_cross_rst_n  = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge eth_rx_clk) begin
    rx_reset_chain  <= {rx_reset_chain[0], !(rx_framer_running && rx_core_running)};
    rx_framer_reset <= rx_reset_chain[1];
  end

  always_ff @(posedge eth_tx_clk) begin
    tx_reset_chain  <= {tx_reset_chain[0], !(tx_framer_running && tx_core_running)};
    tx_framer_reset <= tx_reset_chain[1];
    tx_cross_rst_n  <= !tx_framer_reset;
  end

  // ==========================================================================
  // Settings
  // ==========================================================================
  logic [15:0] pause_quanta;
  logic [10:0] xoff_level;
  logic [10:0] xon_level;
  logic        pause_send_enable;
  logic        pause_honour_enable;

  // Each Ethernet side takes the settings again after every handshake
  logic        rx_settings_valid;
  logic [69:0] rx_settings;
  logic        rx_configured;
  logic [65:0] tx_settings;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        tx_settings_valid;
  /* verilator lint_on UNUSEDSIGNAL */

  eth_settings_sync #(.WIDTH(70)) u_rx_settings (
    .src_clk   (core_clk),
    .src_rst_n (core_rst_n),
    .src_data  ({mac_address, xoff_level, xon_level}),
    .dst_clk   (eth_rx_clk),
    .dst_rst_n (rx_core_rst_n),
    .dst_valid (rx_settings_valid),
    .dst_data  (rx_settings)
  );

  eth_settings_sync #(.WIDTH(66)) u_tx_settings (
    .src_clk   (core_clk),
    .src_rst_n (core_rst_n),
    .src_data  ({mac_address, pause_quanta, pause_send_enable, pause_honour_enable}),
    .dst_clk   (eth_tx_clk),
    .dst_rst_n (tx_core_rst_n),
    .dst_valid (tx_settings_valid),
    .dst_data  (tx_settings)
  );

  always_ff @(posedge eth_rx_clk or negedge rx_core_rst_n) begin
    if (!rx_core_rst_n)         rx_configured <= 1'b0;
    else if (rx_settings_valid) rx_configured <= 1'b1;
  end

  // ==========================================================================
  // Receive
  // ==========================================================================
  logic        rx_dv;
  logic        rx_er;
  logic [7:0]  rx_byte;
  logic        rx_is_preamble;
  logic        rx_is_sfd;

  always_ff @(posedge eth_rx_clk) begin
    if (rx_framer_reset) begin
      rx_dv          <= 1'b0;
      rx_er          <= 1'b0;
      rx_byte        <= '0;
      rx_is_preamble <= 1'b0;
      rx_is_sfd      <= 1'b0;
    end else begin
      rx_dv          <= rx_rise[4];
      rx_er          <= rx_rise[4] ^ rx_fall[4];
      rx_byte        <= {rx_fall[3:0], rx_rise[3:0]};
      rx_is_preamble <= rx_rise[4] && {rx_fall[3:0], rx_rise[3:0]} == 8'h55;
      rx_is_sfd      <= rx_rise[4] && {rx_fall[3:0], rx_rise[3:0]} == 8'hD5;
    end
  end

  logic [1:0]  fifo_start;
  logic [1:0]  fifo_write;
  logic [34:0] fifo_word;
  logic [1:0]  fifo_commit;
  logic [1:0]  fifo_committed;
  logic        outcome_valid;
  rx_outcome_t outcome;
  logic        pause_valid;
  logic [15:0] pause_received_quanta;

  eth_rx_frame u_rx_frame (
    .clk           (eth_rx_clk),
    .rst           (rx_framer_reset),
    .rx_dv         (rx_dv),
    .rx_er         (rx_er),
    .rx_byte       (rx_byte),
    .rx_dv_next    (rx_rise[4]),
    .rx_byte_next  ({rx_fall[3:0], rx_rise[3:0]}),
    .rx_is_preamble (rx_is_preamble),
    .rx_is_sfd     (rx_is_sfd),
    .configured    (rx_configured),
    .mac_address   (rx_settings[69:22]),
    .fifo_start    (fifo_start),
    .fifo_write    (fifo_write),
    .fifo_word     (fifo_word),
    .fifo_commit   (fifo_commit),
    .fifo_committed (fifo_committed),
    .outcome_valid (outcome_valid),
    .outcome       (outcome),
    .pause_valid   (pause_valid),
    .pause_quanta  (pause_received_quanta)
  );

  // Receive FIFOs
  // A new frame is not presented while the eth_rx domain is seen in reset,
  // and a frame already started on a port is finished, because its words are
  // committed and a source never withdraws a word.
  logic [BULK_LOG2:0] bulk_level;
  logic               bulk_valid;
  logic [34:0]        bulk_word;
  logic               bulk_open;
  logic               trigger_valid;
  logic [34:0]        trigger_word;
  logic               trigger_open;

  eth_frame_fifo #(.WIDTH(35), .DEPTH_LOG2(BULK_LOG2)) u_bulk_fifo (
    .wr_clk          (eth_rx_clk),
    .wr_rst_n        (bulk_core_rst_n),
    .wr_start        (fifo_start[0]),
    .wr_en           (fifo_write[0]),
    .wr_data         (fifo_word),
    .wr_commit       (fifo_commit[0]),
    .wr_committed    (fifo_committed[0]),
    .wr_level        (bulk_level),
    .rd_clk          (core_clk),
    .rd_rst_n        (core_rst_n),
    .rd_present_enable (rx_running_core || (bulk_open && !(bulk_valid && bulk_rx_ready && bulk_word[34]))),
    .rd_ready        (bulk_rx_ready),
    .rd_valid        (bulk_valid),
    .rd_data         (bulk_word)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  eth_frame_fifo #(.WIDTH(35), .DEPTH_LOG2(TRIGGER_LOG2)) u_trigger_fifo (
    .wr_clk          (eth_rx_clk),
    .wr_rst_n        (trigger_core_rst_n),
    .wr_start        (fifo_start[1]),
    .wr_en           (fifo_write[1]),
    .wr_data         (fifo_word),
    .wr_commit       (fifo_commit[1]),
    .wr_committed    (fifo_committed[1]),
    .wr_level        (),
    .rd_clk          (core_clk),
    .rd_rst_n        (core_rst_n),
    .rd_present_enable (rx_running_core || (trigger_open && !(trigger_valid && trigger_rx_ready && trigger_word[34]))),
    .rd_ready        (trigger_rx_ready),
    .rd_valid        (trigger_valid),
    .rd_data         (trigger_word)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bulk_open    <= 1'b0;
      trigger_open <= 1'b0;
    end else begin
      if (bulk_valid && bulk_rx_ready)       bulk_open    <= !bulk_word[34];
      if (trigger_valid && trigger_rx_ready) trigger_open <= !trigger_word[34];
    end
  end

  assign bulk_rx_valid    = bulk_valid;
  assign bulk_rx_data     = bulk_word[31:0];
  assign bulk_rx_last     = bulk_valid && bulk_word[34];
  assign bulk_rx_bytes    = bulk_valid ? bulk_word[33:32] : 2'd0;
  assign trigger_rx_valid = trigger_valid;
  assign trigger_rx_data  = trigger_word[31:0];
  assign trigger_rx_last  = trigger_valid && trigger_word[34];
  assign trigger_rx_bytes = trigger_valid ? trigger_word[33:32] : 2'd0;

  // ==========================================================================
  // Pause threshold
  // ==========================================================================
  logic congested;
  logic congested_tx;
  logic congested_core;

  always_ff @(posedge eth_rx_clk or negedge rx_core_rst_n) begin
    if (!rx_core_rst_n)      congested <= 1'b0;
    else if (!rx_configured) congested <= 1'b0;
    else if (bulk_level >= {2'b0, rx_settings[21:11]}) congested <= 1'b1;
    else if (bulk_level <  {2'b0, rx_settings[10:0]})  congested <= 1'b0;
  end

  sync_bit u_congested_tx   (.clk(eth_tx_clk), .rst_n(tx_core_rst_n), .d(congested), .q(congested_tx));
  sync_bit u_congested_core (.clk(core_clk), .rst_n(core_rst_n), .d(congested), .q(congested_core));

  // ==========================================================================
  // Receive events
  // ==========================================================================
  // Frames end at least 84 byte times apart, far longer than a handshake,
  // so one pending slot per crossing is enough.
  logic        rx_event_pending;
  logic [3:0]  rx_event_code;
  logic        rx_event_ready;
  logic        rx_event_core;
  logic [3:0]  rx_event_slot;
  logic        pause_pending;
  logic [15:0] pause_hold;
  logic        pause_ready;
  logic        pause_received;
  logic [15:0] pause_quanta_tx;

  always_ff @(posedge eth_rx_clk or negedge rx_core_rst_n) begin
    if (!rx_core_rst_n) begin
      rx_event_pending <= 1'b0;
      rx_event_code    <= '0;
      pause_pending    <= 1'b0;
      pause_hold       <= '0;
    end else begin
      if (outcome_valid) begin
        rx_event_pending <= 1'b1;
        rx_event_code    <= outcome;
      end else if (rx_event_ready) begin
        rx_event_pending <= 1'b0;
      end
      if (pause_valid) begin
        pause_pending <= 1'b1;
        pause_hold    <= pause_received_quanta;
      end else if (pause_ready) begin
        pause_pending <= 1'b0;
      end
    end
  end

  cdc_handshake #(.WIDTH(4)) u_rx_events (
    .src_clk   (eth_rx_clk),
    .src_rst_n (rx_core_rst_n),
    .src_valid (rx_event_pending),
    .src_data  (rx_event_code),
    .src_ready (rx_event_ready),
    .dst_clk   (core_clk),
    .dst_rst_n (core_rst_n),
    .dst_valid (rx_event_core),
    .dst_data  (rx_event_slot)
  );

  cdc_handshake #(.WIDTH(16)) u_pause_crossing (
    .src_clk   (eth_rx_clk),
    .src_rst_n (rx_core_rst_n),
    .src_valid (pause_pending),
    .src_data  (pause_hold),
    .src_ready (pause_ready),
    .dst_clk   (eth_tx_clk),
    .dst_rst_n (tx_core_rst_n),
    .dst_valid (pause_received),
    .dst_data  (pause_quanta_tx)
  );

  // ==========================================================================
  // Transmit port
  // ==========================================================================
  // tx_ready opens for a frame only while a frame of the largest size fits,
  // and stays open until its last word, as the port rules ask. A frame
  // longer than 1,514 bytes is taken and dropped. The level is seen two
  // cycles after a write, so the port rests three cycles after each frame.
  logic [TX_LOG2:0] tx_level;
  logic             tx_accept;
  logic             tx_in_frame;
  logic [8:0]       tx_words;
  logic             tx_too_long;
  logic             tx_over;
  logic [1:0]       tx_rest;
  logic             tx_core_event;

  assign tx_accept = tx_valid && tx_ready;
  assign tx_over   = tx_too_long || tx_words > 9'(MAX_TX_WORDS - 1)
                  || (tx_words == 9'(MAX_TX_WORDS - 1) && (!tx_last || tx_bytes >= 2'd2));

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tx_ready      <= 1'b0;
      tx_in_frame   <= 1'b0;
      tx_words      <= '0;
      tx_too_long   <= 1'b0;
      tx_rest       <= '0;
      tx_core_event <= 1'b0;
    end else begin
      tx_core_event <= 1'b0;
      if (tx_rest != 2'd0) tx_rest <= tx_rest - 1'b1;

      if (tx_accept) begin
        tx_in_frame <= !tx_last;
        tx_words    <= tx_last ? 9'd0 : tx_words + 1'b1;
        tx_too_long <= !tx_last && tx_over;
        if (tx_last) begin
          tx_rest       <= 2'd3;
          tx_core_event <= tx_over;
        end
      end

      if (tx_accept && !tx_last)
        tx_ready <= 1'b1;
      else if (tx_in_frame && !tx_accept)
        tx_ready <= 1'b1;
      else
        tx_ready <= !tx_accept && tx_rest == 2'd0 && tx_running_core
                 && tx_level <= (TX_LOG2 + 1)'((1 << TX_LOG2) - MAX_TX_WORDS);
    end
  end

  // Frame store on core_clk
  // The 4 KB store reads its block RAM on core_clk, because the RAM's
  // clock-to-output leaves too little of a 167 MHz period. A pusher moves
  // committed frames into a 16-word FIFO to eth_tx_clk, at up to a word
  // every second cycle (144 MB/s against 125 MB/s sent).
  logic        store_valid;
  logic [34:0] store_word;
  logic        store_take;

  /* verilator lint_off PINCONNECTEMPTY */
  eth_frame_fifo #(.WIDTH(35), .DEPTH_LOG2(TX_LOG2), .SINGLE_CLOCK(1'b1)) u_tx_fifo (
    .wr_clk            (core_clk),
    .wr_rst_n          (core_rst_n),
    .wr_start          (!tx_in_frame && !tx_accept),
    .wr_en             (tx_accept && !tx_over),
    .wr_data           ({tx_last, tx_bytes, tx_data}),
    .wr_commit         (tx_accept && tx_last && !tx_over),
    .wr_committed      (),
    .wr_level          (tx_level),
    .rd_clk            (core_clk),
    .rd_rst_n          (core_rst_n),
    .rd_present_enable (1'b1),
    .rd_ready          (store_take),
    .rd_valid          (store_valid),
    .rd_data           (store_word)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // FIFO to eth_tx_clk
  // A reset of eth_tx empties this FIFO through its joint reset. The pusher
  // then drops the rest of a frame that it had started, so the eth_tx side
  // never sees a frame without its start.
  logic        push_run;
  logic        push_clear;
  logic        pop_run;
  logic        pop_clear;
  logic        push_full;
  logic        pushing;
  logic        skipping;
  logic        tx_fifo_empty;
  logic [34:0] tx_fifo_word;
  logic        tx_fifo_ready;

  assign store_take = store_valid && (skipping || (push_run && !push_full));

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pushing  <= 1'b0;
      skipping <= 1'b0;
    end else begin
      if (store_take) pushing <= !store_word[34];

      // The last word clears first, because pushing still shows the frame
      // in the cycle that takes it
      if (store_take && store_word[34])                                   skipping <= 1'b0;
      else if (!push_run && (pushing || (store_take && !store_word[34]))) skipping <= 1'b1;
    end
  end

  cdc_reset_join u_tx_join (
    .a_clk   (core_clk),
    .a_rst_n (core_rst_n),
    .a_run   (push_run),
    .a_clear (push_clear),
    .b_clk   (eth_tx_clk),
    .b_rst_n (tx_cross_rst_n),
    .b_run   (pop_run),
    .b_clear (pop_clear)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo_body #(.WIDTH(35), .DEPTH_LOG2(4)) u_tx_cross (
    .wr_clk   (core_clk),
    .wr_rst_n (core_rst_n),
    .wr_run   (push_run),
    .wr_clear (push_clear),
    .wr_en    (store_take && !skipping),
    .wr_data  (store_word),
    .wr_full  (push_full),
    .wr_level (),
    .rd_clk   (eth_tx_clk),
    .rd_rst_n (tx_cross_rst_n),
    .rd_run   (pop_run),
    .rd_clear (pop_clear),
    .rd_en    (tx_fifo_ready),
    .rd_data  (tx_fifo_word),
    .rd_empty (tx_fifo_empty),
    .rd_level ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ==========================================================================
  // Transmit
  // ==========================================================================
  logic       tx_en;
  logic [7:0] tx_byte;
  logic       frame_sent;
  logic       pause_sent;

  eth_tx_frame u_tx_frame (
    .clk                   (eth_tx_clk),
    .rst                   (tx_framer_reset),
    .fifo_valid            (!tx_fifo_empty),
    .fifo_word             (tx_fifo_word),
    .fifo_ready            (tx_fifo_ready),
    .mac_address           (tx_settings[65:18]),
    .pause_quanta          (tx_settings[17:2]),
    .pause_send_enable     (tx_settings[1]),
    .pause_honour_enable   (tx_settings[0]),
    .congested             (congested_tx),
    .pause_received        (pause_received),
    .pause_received_quanta (pause_quanta_tx),
    .tx_en                 (tx_en),
    .tx_byte               (tx_byte),
    .frame_sent            (frame_sent),
    .pause_sent            (pause_sent)
  );

  assign tx_rise = {tx_en, tx_byte[3:0]};
  assign tx_fall = {tx_en, tx_byte[7:4]};

  // Transmit events
  logic       tx_event_pending;
  logic [3:0] tx_event_code;
  logic       tx_event_ready;
  logic       tx_event_core;
  logic [3:0] tx_event_slot;

  always_ff @(posedge eth_tx_clk or negedge tx_core_rst_n) begin
    if (!tx_core_rst_n) begin
      tx_event_pending <= 1'b0;
      tx_event_code    <= '0;
    end else if (frame_sent || pause_sent) begin
      tx_event_pending <= 1'b1;
      tx_event_code    <= (pause_sent ? COUNT_TX_PAUSE : COUNT_TX_FRAMES) + 4'd1;
    end else if (tx_event_ready) begin
      tx_event_pending <= 1'b0;
    end
  end

  cdc_handshake #(.WIDTH(4)) u_tx_events (
    .src_clk   (eth_tx_clk),
    .src_rst_n (tx_core_rst_n),
    .src_valid (tx_event_pending),
    .src_data  (tx_event_code),
    .src_ready (tx_event_ready),
    .dst_clk   (core_clk),
    .dst_rst_n (core_rst_n),
    .dst_valid (tx_event_core),
    .dst_data  (tx_event_slot)
  );

`ifndef SYNTHESIS
  // Lost event checks
  always @(posedge eth_rx_clk) begin
    if (outcome_valid && rx_event_pending && !rx_event_ready)
      $error("eth_mac_core: receive event lost behind a pending one");
    if (pause_valid && pause_pending && !pause_ready)
      $error("eth_mac_core: received pause lost behind a pending one");
  end

  always @(posedge eth_tx_clk) begin
    if ((frame_sent || pause_sent) && tx_event_pending && !tx_event_ready)
      $error("eth_mac_core: transmit event lost behind a pending one");
  end
`endif

  // ==========================================================================
  // Registers and MDIO
  // ==========================================================================
  logic        mdio_start;
  logic        mdio_read;
  logic [4:0]  mdio_phy;
  logic [4:0]  mdio_register;
  logic [15:0] mdio_write_data;
  logic        mdio_busy;
  logic [15:0] mdio_read_data;

  eth_regs #(
    .MAC_ADDRESS_RESET (MAC_ADDRESS_RESET),
    .PHY_RESET_CYCLES  (PHY_RESET_CYCLES)
  ) u_regs (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .reg_sel             (reg_sel),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata),
    .mac_address         (mac_address),
    .pause_quanta        (pause_quanta),
    .xoff_level          (xoff_level),
    .xon_level           (xon_level),
    .pause_send_enable   (pause_send_enable),
    .pause_honour_enable (pause_honour_enable),
    .rx_running          (rx_running_core),
    .tx_running          (tx_running_core),
    .congested           (congested_core),
    .rx_event            (rx_event_core),
    .rx_event_slot       (rx_event_slot),
    .tx_event            (tx_event_core),
    .tx_event_slot       (tx_event_slot),
    .core_event          (tx_core_event),
    .core_event_slot     (COUNT_TX_TOO_LONG + 4'd1),
    .mdio_start          (mdio_start),
    .mdio_read           (mdio_read),
    .mdio_phy            (mdio_phy),
    .mdio_register       (mdio_register),
    .mdio_write_data     (mdio_write_data),
    .mdio_busy           (mdio_busy),
    .mdio_read_data      (mdio_read_data),
    .phy_reset_n         (eth_reset_n)
  );

  eth_mdio u_mdio (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .start            (mdio_start),
    .read             (mdio_read),
    .phy_address      (mdio_phy),
    .register_address (mdio_register),
    .write_data       (mdio_write_data),
    .busy             (mdio_busy),
    .read_data        (mdio_read_data),
    .mdc              (eth_mdc),
    .mdio_out         (eth_mdio_out),
    .mdio_drive       (eth_mdio_drive),
    .mdio_in          (eth_mdio_in)
  );

endmodule
