// ============================================================================
// lane_gear.sv : gear-side lane unit of one link
// ============================================================================

module lane_gear #(
  parameter int LINK    = 0,
  parameter bit BRINGUP = 1'b0
) (
  input  logic              eclk,
  input  logic              gear_clk,
  input  logic              gear_rst_n,
  input  logic              iologic_reset,

  input  logic [2:0]        pin_rx_data,
  input  logic              pin_rx_clk,
  output logic [2:0]        pin_tx_data,
  output logic              pin_tx_clk,

  input  logic              core_clk,
  input  logic              core_rst_n,

  input  logic              tx_valid,
  input  logic [29:0]       tx_column,
  output logic              tx_ready,

  output logic [2:0]        rx_valid,
  output logic [29:0]       rx_symbol,
  output logic [2:0]        rx_blind,
  input  logic [2:0]        rx_ready,

  input  logic [1:0]        gear_mode,
  output logic              clock_alive,
  output logic              scan_done,
  output logic              scan_fail,
  output logic [3:0]        wrap_wanted,
  output logic [3:0][6:0]   pair_tap,
  output logic [3:0][7:0]   pair_eye_width,
  output logic [3:0][7:0]   pair_wraps_up,
  output logic [3:0][7:0]   pair_wraps_down,
  output logic [3:0][15:0]  pair_probe_moves,
  output logic              eye_map_valid,
  output logic [3:0]        eye_map_index,
  output logic [31:0]       eye_map_word
);

  // ==========================================================================
  // Local reset release
  // ==========================================================================
  // The bank reset comes from one register for the whole bank, so the link
  // releases its own copy two cycles later and its recovery paths stay short.
  // keep stops Yosys from merging the copies of different blocks.
  logic link_rst_n;
  logic release_meta;

  (* keep *) always_ff @(posedge gear_clk or negedge gear_rst_n) begin
    if (!gear_rst_n) {link_rst_n, release_meta} <= 2'b00;
    else             {link_rst_n, release_meta} <= {release_meta, 1'b1};
  end

  // The gearing cells are reset only by the edge-clock start-up, together
  // with CLKDIVF, so a gear_clk reset alone never disturbs their word phase.
  logic io_reset;

  assign io_reset = iologic_reset;

  // ==========================================================================
  // Mode from core_clk
  // ==========================================================================
  // The mode is sent again after every acknowledge, so it follows a change
  // within one handshake and is restored after a reset of either side.
  logic       mode_valid;
  logic [1:0] mode_data;
  logic [1:0] mode;
  logic       start_over;
  logic       start_detect;
  logic       start_scan;
  logic       track_mode;

  /* verilator lint_off PINCONNECTEMPTY */
  cdc_handshake #(.WIDTH(2)) u_mode (
    .src_clk   (core_clk),
    .src_rst_n (core_rst_n),
    .src_valid (1'b1),
    .src_data  (gear_mode),
    .src_ready (),
    .dst_clk   (gear_clk),
    .dst_rst_n (link_rst_n),
    .dst_valid (mode_valid),
    .dst_data  (mode_data)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Entry into detect or scan restarts the pairs. The decoded mode is
  // registered because it reaches every control register of the pairs.
  always_ff @(posedge gear_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      mode         <= '0;
      start_over   <= 1'b0;
      start_detect <= 1'b0;
      start_scan   <= 1'b0;
      track_mode   <= 1'b0;
    end else begin
      start_over   <= mode_valid && mode_data != mode && (mode_data == 2'd1 || mode_data == 2'd2);
      start_detect <= mode_valid && mode_data != mode && mode_data == 2'd1;
      start_scan   <= mode_valid && mode_data != mode && mode_data == 2'd2;
      track_mode   <= mode == 2'd3;
      if (mode_valid) mode <= mode_data;
    end
  end

  // ==========================================================================
  // Receive pairs
  // ==========================================================================
  // Pairs 0 to 2 are the data lanes and pair 3 is the returned clock. The
  // DELAYF sits between the pad and the IDDRX2F with nothing in between,
  // which is the only arrangement nextpnr packs into the I/O logic.
  logic [3:0]        pin_rx;
  logic [3:0]        delayed;
  logic [3:0][3:0]   sample;
  logic [3:0][3:0]   word;
  logic              delay_loadn;
  logic [3:0]        delay_move;
  logic [3:0]        delay_direction;
  logic [2:0]        lane_blind;
  logic              map_writing;
  logic              done;
  logic              fail;
  logic              alive;
  logic [3:0]        wanted;
  logic [31:0]       map_window;
  logic [3:0]        map_index;
  logic              map_turn;
  logic              map_turning;
  logic [3:0][6:0]   centre;
  logic [3:0][7:0]   eye_width;
  logic [3:0][7:0]   wraps_up;
  logic [3:0][7:0]   wraps_down;
  logic [3:0][15:0]  probe_moves;
  logic              counts_moving;
  logic              map_allowed;

  assign pin_rx = {pin_rx_clk, pin_rx_data};

  for (genvar pair = 0; pair < 4; pair++) begin : g_rx_pin
    /* verilator lint_off PINCONNECTEMPTY */
    DELAYF #(
      .DEL_MODE  ("USER_DEFINED"),
      .DEL_VALUE (0)
    ) u_delay (
      .A         (pin_rx[pair]),
      .LOADN     (delay_loadn),
      .MOVE      (delay_move[pair]),
      .DIRECTION (delay_direction[pair]),
      .Z         (delayed[pair]),
      .CFLAG     ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    IDDRX2F u_iddr (
      .D       (delayed[pair]),
      .SCLK    (gear_clk),
      .ECLK    (eclk),
      .RST     (io_reset),
      .ALIGNWD (1'b0),
      .Q0      (sample[pair][0]),
      .Q1      (sample[pair][1]),
      .Q2      (sample[pair][2]),
      .Q3      (sample[pair][3])
    );

    always_ff @(posedge gear_clk or negedge link_rst_n) begin
      if (!link_rst_n) word[pair] <= '0;
      else             word[pair] <= sample[pair];
    end
  end

  // ==========================================================================
  // Gearboxes and pair control
  // ==========================================================================
  logic [2:0]      slip_drop;
  logic [2:0]      slip_hold;
  logic [2:0]      group_valid;
  logic [2:0][9:0] group;
  logic [2:0]      group_blind;

  for (genvar lane = 0; lane < 3; lane++) begin : g_gearbox
    rx_gearbox u_gearbox (
      .gear_clk    (gear_clk),
      .gear_rst_n  (link_rst_n),
      .word        (word[lane]),
      .word_blind  (lane_blind[lane]),
      .slip_drop   (slip_drop[lane]),
      .slip_hold   (slip_hold[lane]),
      .group_valid (group_valid[lane]),
      .group       (group[lane]),
      .group_blind (group_blind[lane])
    );
  end

  pair_ctrl #(.BRINGUP(BRINGUP)) u_pair_ctrl (
    .gear_clk        (gear_clk),
    .gear_rst_n      (link_rst_n),
    .start_over      (start_over),
    .start_detect    (start_detect),
    .start_scan      (start_scan),
    .track_mode      (track_mode),
    .word            (word),
    .group_valid     (group_valid),
    .group           (group),
    .map_allowed     (map_allowed),
    .map_turn        (map_turn),
    .delay_loadn     (delay_loadn),
    .delay_move      (delay_move),
    .delay_direction (delay_direction),
    .slip_drop       (slip_drop),
    .slip_hold       (slip_hold),
    .lane_blind      (lane_blind),
    .map_writing     (map_writing),
    .map_window      (map_window),
    .map_index       (map_index),
    .map_turning     (map_turning),
    .centre          (centre),
    .eye_width       (eye_width),
    .wraps_up        (wraps_up),
    .wraps_down      (wraps_down),
    .probe_moves     (probe_moves),
    .counts_moving   (counts_moving),
    .wrap_wanted     (wanted),
    .done            (done),
    .fail            (fail),
    .alive           (alive)
  );

  // ==========================================================================
  // Joint reset of the symbol FIFOs
  // ==========================================================================
  logic gear_run;
  logic gear_clear;
  logic core_run;
  logic core_clear;

  cdc_reset_join u_fifo_reset (
    .a_clk   (gear_clk),
    .a_rst_n (link_rst_n),
    .a_run   (gear_run),
    .a_clear (gear_clear),
    .b_clk   (core_clk),
    .b_rst_n (core_rst_n),
    .b_run   (core_run),
    .b_clear (core_clear)
  );

  // ==========================================================================
  // Receive FIFOs into core_clk
  // ==========================================================================
  for (genvar lane = 0; lane < 3; lane++) begin : g_rx_fifo
    logic        fifo_full;
    logic        fifo_empty;
    logic        fifo_read;
    logic [10:0] fifo_data;

    /* verilator lint_off PINCONNECTEMPTY */
    async_fifo_body #(.WIDTH(11), .DEPTH_LOG2(3)) u_fifo (
      .wr_clk   (gear_clk),
      .wr_rst_n (link_rst_n),
      .wr_run   (gear_run),
      .wr_clear (gear_clear),
      .wr_en    (group_valid[lane] && !fifo_full),
      .wr_data  ({group_blind[lane], group[lane]}),
      .wr_full  (fifo_full),
      .wr_level (),
      .rd_clk   (core_clk),
      .rd_rst_n (core_rst_n),
      .rd_run   (core_run),
      .rd_clear (core_clear),
      .rd_en    (fifo_read),
      .rd_data  (fifo_data),
      .rd_empty (fifo_empty),
      .rd_level ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Output register
    assign fifo_read = !fifo_empty && (!rx_valid[lane] || rx_ready[lane]);

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        rx_valid[lane]             <= 1'b0;
        rx_blind[lane]             <= 1'b0;
        rx_symbol[10*lane +: 10]   <= '0;
      end else if (!rx_valid[lane] || rx_ready[lane]) begin
        rx_valid[lane] <= !fifo_empty;
        if (!fifo_empty) begin
          rx_blind[lane]           <= fifo_data[10];
          rx_symbol[10*lane +: 10] <= fifo_data[9:0];
        end
      end
    end
  end

  // ==========================================================================
  // Transmit
  // ==========================================================================
  logic        tx_full;
  logic [29:0] column;
  logic [3:0]  column_level;
  logic        column_empty;
  logic        column_take;
  logic [11:0] lane_word;

  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo_body #(.WIDTH(30), .DEPTH_LOG2(3)) u_tx_fifo (
    .wr_clk   (core_clk),
    .wr_rst_n (core_rst_n),
    .wr_run   (core_run),
    .wr_clear (core_clear),
    .wr_en    (tx_valid && !tx_full),
    .wr_data  (tx_column),
    .wr_full  (tx_full),
    .wr_level (),
    .rd_clk   (gear_clk),
    .rd_rst_n (link_rst_n),
    .rd_run   (gear_run),
    .rd_clear (gear_clear),
    .rd_en    (column_take),
    .rd_data  (column),
    .rd_empty (column_empty),
    .rd_level (column_level)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign tx_ready = !tx_full;

  tx_gearbox #(.PRIME_LEVEL(6)) u_tx_gearbox (
    .gear_clk     (gear_clk),
    .gear_rst_n   (link_rst_n),
    .column       (column),
    .column_level (column_level),
    .column_empty (column_empty),
    .column_take  (column_take),
    .lane_word    (lane_word)
  );

  for (genvar lane = 0; lane < 3; lane++) begin : g_tx_pin
    ODDRX2F u_oddr (
      .SCLK (gear_clk),
      .ECLK (eclk),
      .RST  (io_reset),
      .D0   (lane_word[4*lane + 0]),
      .D1   (lane_word[4*lane + 1]),
      .D2   (lane_word[4*lane + 2]),
      .D3   (lane_word[4*lane + 3]),
      .Q    (pin_tx_data[lane])
    );
  end

  // The forwarded clock runs whenever gear_clk runs
  ODDRX2F u_clock_oddr (
    .SCLK (gear_clk),
    .ECLK (eclk),
    .RST  (io_reset),
    .D0   (1'b1),
    .D1   (1'b0),
    .D2   (1'b1),
    .D3   (1'b0),
    .Q    (pin_tx_clk)
  );

  // ==========================================================================
  // Status into core_clk
  // ==========================================================================
  // The flags go through the handshake, which clears them while either side
  // is in reset. The counters, taps and the eye map word are too wide for it
  // and go beside it. held_counts is loaded only when a snapshot is
  // accepted, and the map word is the window of the eye map ring. core_clk
  // samples both on dst_valid, one core_clk cycle after the request arrives.
  // Nothing moves until HOLD_OFF gear_clk cycles after the acknowledge is
  // back, which is at least HOLD_OFF + 2 gear_clk cycles (50 ns) after the
  // arrival, so these paths hold still for any core_clk above 20 MHz. After
  // a snapshot with a good map word the ring turns to the next word, and the
  // snapshots taken while it turns carry no word. The checks at the end of
  // this file cover both paths.
  typedef struct packed {
    logic [1:0] mode;
    logic       map_frozen;
    logic [3:0] map_index;
    logic       alive;
    logic       done;
    logic       fail;
    logic [3:0] wanted;
  } status_t;

  typedef struct packed {
    logic [3:0][6:0]  centre;
    logic [3:0][7:0]  eye_width;
    logic [3:0][7:0]  wraps_up;
    logic [3:0][7:0]  wraps_down;
    logic [3:0][15:0] probe_moves;
  } counts_t;

  localparam int HOLD_OFF = 4;

  status_t    snapshot;
  status_t    status;
  counts_t    held_counts;
  counts_t    counts;
  logic       status_ready;
  logic       status_valid;
  logic       offer;
  logic       accept;
  logic [2:0] hold_off;
  logic       word_ready;
  logic       turn_pending;

  // No snapshot is offered while the counters turn
  assign offer      = hold_off == '0 && !counts_moving;
  assign accept     = offer && status_ready;
  assign word_ready = !map_writing && !turn_pending && !map_turn && !map_turning;

  always_ff @(posedge gear_clk or negedge link_rst_n) begin
    if (!link_rst_n)                          hold_off <= '0;
    else if (accept)                          hold_off <= 3'(HOLD_OFF);
    else if (status_ready && hold_off != '0)  hold_off <= hold_off - 3'd1;
  end

  // The ring turns once the snapshot that took its word has been sampled
  always_ff @(posedge gear_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      turn_pending <= 1'b0;
      map_turn     <= 1'b0;
    end else begin
      map_turn <= turn_pending && accept;
      if (accept) turn_pending <= word_ready;
    end
  end

  assign snapshot = '{
    mode:       mode,
    map_frozen: BRINGUP && word_ready,
    map_index:  BRINGUP ? map_index : '0,
    alive:      alive,
    done:       done,
    fail:       fail,
    wanted:     wanted
  };

  cdc_handshake #(.WIDTH($bits(status_t))) u_status (
    .src_clk   (gear_clk),
    .src_rst_n (link_rst_n),
    .src_valid (offer),
    .src_data  (snapshot),
    .src_ready (status_ready),
    .dst_clk   (core_clk),
    .dst_rst_n (core_rst_n),
    .dst_valid (status_valid),
    .dst_data  (status)
  );

  // held_counts has no reset. A gear reset that falls in the core_clk
  // cycle sampling it would otherwise hand zeros to the core side, and
  // core_clk samples it only after an accept has loaded it.
  always_ff @(posedge gear_clk) begin
    if (accept) begin
      held_counts <= '{
        centre:      centre,
        eye_width:   eye_width,
        wraps_up:    wraps_up,
        wraps_down:  wraps_down,
        probe_moves: probe_moves
      };
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)       counts <= '0;
    else if (status_valid) counts <= held_counts;
  end

  // Eye map words
  // A snapshot taken while no map is written and the ring stands still marks
  // its word frozen. A scan writes a map only after a snapshot that is not
  // frozen has been accepted, which is after every frozen one has been
  // acknowledged.
  // The product image keeps no map, so its scan never waits
  if (BRINGUP) begin : g_map_allowed
    always_ff @(posedge gear_clk or negedge link_rst_n) begin
      if (!link_rst_n)       map_allowed <= 1'b0;
      else if (!map_writing) map_allowed <= 1'b0;
      else if (accept)       map_allowed <= 1'b1;
    end
  end else begin : g_map_free
    assign map_allowed = 1'b1;
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      eye_map_valid <= 1'b0;
      eye_map_index <= '0;
      eye_map_word  <= '0;
    end else begin
      eye_map_valid <= status_valid && status.map_frozen;
      if (status_valid && status.map_frozen) begin
        eye_map_index <= status.map_index;
        eye_map_word  <= map_window;
      end
    end
  end

  // Core-side flags
  // scan_done and scan_fail are shown only from a snapshot taken in the mode
  // now requested, so a result from before a new scan never shows.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      scan_done <= 1'b0;
      scan_fail <= 1'b0;
    end else begin
      scan_done <= status.done && status.mode == gear_mode;
      scan_fail <= status.fail && status.mode == gear_mode;
    end
  end

  assign clock_alive      = status.alive;
  assign wrap_wanted      = status.wanted;
  assign pair_tap         = counts.centre;
  assign pair_eye_width   = counts.eye_width;
  assign pair_wraps_up    = counts.wraps_up;
  assign pair_wraps_down  = counts.wraps_down;
  assign pair_probe_moves = counts.probe_moves;

`ifndef SYNTHESIS
  // The held values core_clk samples are those of the snapshot that has
  // just arrived: no later snapshot has been accepted, and neither the
  // counts nor the eye map ring have moved since it was. A snapshot is
  // pending from its acceptance until core_clk samples it, and one that a
  // reset clears from the handshake is not checked.
  // Blocking updates let the two clocks' processes see each other's state
  // in the same time step.
  /* verilator lint_off SYNCASYNCNET */
  /* verilator lint_off BLKSEQ */
  counts_t     accepted_counts;
  logic [31:0] accepted_window;
  int          accepted_steps;
  int          ring_steps;
  bit          pending;

  always @(posedge gear_clk) begin
    if (link_rst_n && u_pair_ctrl.map_step) ring_steps++;
    if (!link_rst_n || u_status.src_clear) begin
      pending = 1'b0;
    end else if (accept) begin
      if (pending)
        $error("lane_gear %0d: a snapshot was accepted before core_clk sampled the last one", LINK);
      pending = 1'b1;
      accepted_counts = '{
        centre:      centre,
        eye_width:   eye_width,
        wraps_up:    wraps_up,
        wraps_down:  wraps_down,
        probe_moves: probe_moves
      };
      accepted_steps  = ring_steps;
      accepted_window = map_window;
    end
  end

  always @(posedge core_clk) begin
    if (core_rst_n && status_valid && pending) begin
      pending = 1'b0;
      if (held_counts != accepted_counts)
        $error("lane_gear %0d: counts changed before core_clk sampled them", LINK);
      if (status.map_frozen && (ring_steps != accepted_steps || map_window != accepted_window))
        $error("lane_gear %0d: eye map moved before core_clk sampled it", LINK);
    end
  end
  /* verilator lint_on BLKSEQ */
  /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
