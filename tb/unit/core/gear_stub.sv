// ============================================================================
// gear_stub.sv : symbol-level stand-in for the core side of lane_gear
// ============================================================================

module gear_stub #(
  parameter int SEED          = 1,
  parameter int LATENCY       = 6,
  parameter int DETECT_MIN_US = 1,
  parameter int DETECT_MAX_US = 5,
  parameter int SCAN_US       = 32,
  parameter int MODE_DELAY    = 4,
  // Errors also replace PAD, the idle symbol of a product image in L0
  parameter bit INJECT_PAD    = 1'b0
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  // link_core side
  input  logic        tx_valid,
  input  logic [29:0] tx_column,
  output logic        tx_ready,
  output logic [2:0]  rx_valid,
  output logic [29:0] rx_symbol,
  output logic [2:0]  rx_blind,
  input  logic [2:0]  rx_ready,
  input  logic [1:0]  gear_mode,
  output logic        clock_alive,
  output logic        scan_done,
  output logic        scan_fail,
  output logic [3:0]  wrap_wanted,

  // Wire to the other end
  output logic        wire_strobe,
  output logic [29:0] wire_column,
  input  logic        partner_strobe,
  input  logic [29:0] partner_column,
  input  logic        partner_clock,

  // Test controls
  input  logic        gear_reset,
  input  logic        blind_enable,
  input  logic        jitter_enable,
  input  logic [2:0]  want_wrap,
  input  logic        wrap_stuck,
  input  logic [2:0]  inject,
  input  logic [2:0]  slip,
  input  logic [2:0][3:0] lane_delay,
  input  logic        skew_off,
  input  int          fail_scans,

  // Findings
  output int          underflows,
  output int          overflows,
  output int          wraps_done,
  output int          blinds_sent,
  output int          scans_failed,
  output int          scans_forced,
  output int          sets_in_scan
);

  localparam int US = 72;

  localparam logic [9:0] COM_MINUS = 10'h17C;
  localparam logic [9:0] COM_PLUS  = 10'h283;

  // 6b and 4b helpers, code bit 0 = a
  // Each sub-block helper reads only its own bits of the code
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [5:0] six_of(input logic [9:0] code);
    return {code[0], code[1], code[2], code[3], code[4], code[5]};
  endfunction

  function automatic logic [3:0] four_of(input logic [9:0] code);
    return {code[6], code[7], code[8], code[9]};
  endfunction



  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [9:0] make_code(input logic [5:0] six, input logic [3:0] four);
    return {four[0], four[1], four[2], four[3], six[0], six[1], six[2], six[3], six[4], six[5]};
  endfunction

  function automatic int count_ones(input logic [5:0] bits);
    int n;
    n = 0;
    for (int i = 0; i < 6; i++) n += int'(bits[i]);
    return n;
  endfunction

  function automatic logic disparity_after(input logic [9:0] code, input logic positive);
    logic [5:0] six;
    logic [3:0] four;
    logic       middle;
    six    = six_of(code);
    four   = four_of(code);
    middle = (count_ones(six) > 3 || six == 6'b000111) ? 1'b1 :
             (count_ones(six) < 3 || six == 6'b111000) ? 1'b0 : positive;
    return (count_ones({2'b0, four}) > 2 || four == 4'b0011) ? 1'b1 :
           (count_ones({2'b0, four}) < 2 || four == 4'b1100) ? 1'b0 : middle;
  endfunction

  function automatic logic is_com_code(input logic [9:0] code);
    return code == COM_MINUS || code == COM_PLUS;
  endfunction

  // ALN is K28.0, ALX is K28.4
  function automatic logic is_aln_code(input logic [9:0] code);
    return code == make_code(6'b001111, 4'b0100) || code == make_code(6'b110000, 4'b1011);
  endfunction

  function automatic logic is_alx_code(input logic [9:0] code);
    return code == make_code(6'b001111, 4'b0010) || code == make_code(6'b110000, 4'b1101);
  endfunction

  // TS1 and TS2 identifiers, D10.2 and D5.2, are balanced in both halves
  function automatic logic is_ts_id_code(input logic [9:0] code);
    return code == make_code(6'b010101, 4'b0101) || code == make_code(6'b101001, 4'b0101);
  endfunction

  function automatic logic is_k_code(input logic [9:0] code);
    logic [5:0] six;
    logic [3:0] four;
    six  = six_of(code);
    four = four_of(code);
    if (six == 6'b001111 || six == 6'b110000) return 1'b1;
    if (four != 4'b0111 && four != 4'b1000) return 1'b0;
    return six == 6'b111010 || six == 6'b000101 || six == 6'b110110 || six == 6'b001001 ||
           six == 6'b101110 || six == 6'b010001 || six == 6'b011110 || six == 6'b100001;
  endfunction

  function automatic logic is_pad_code(input logic [9:0] code);
    return is_k_code(code) && (six_of(code) == 6'b111010 || six_of(code) == 6'b000101);
  endfunction

  // Invalid code group that leaves the receiver's disparity where the
  // replaced one would have left it, so one injection is one code error
  function automatic logic [9:0] bad_code(input logic start_rd, input logic end_rd);
    if (start_rd == end_rd) return start_rd ? make_code(6'b111000, 4'b0011)
                                           : make_code(6'b000111, 4'b1100);
    return end_rd ? make_code(6'b111100, 4'b1001) : make_code(6'b000011, 4'b1001);
  endfunction

  // Mode as seen after the handshake into gear_clk and back
  logic [1:0] mode_pipe [MODE_DELAY];
  logic [1:0] mode;
  logic [1:0] last_mode;

  assign mode = mode_pipe[MODE_DELAY-1];

  typedef struct packed {
    logic [9:0]  code;
    logic        blind;
    logic [63:0] due;
  } item_t;

  logic [29:0] queue [$];
  longint      now;
  int          phase;
  bit          primed;
  int          skew [3];
  int          timer;
  int          detect_time;
  int          ts_ids;
  bit          scan_clean;
  int          loss_count;
  bit          wanted [3];
  logic [2:0]  wrapped;
  logic [2:0]  lane_dirty;
  int          lane_overflows [3];
  int          lane_wraps [3];
  int          lane_blinds [3];

  assign overflows   = lane_overflows[0] + lane_overflows[1] + lane_overflows[2];
  assign wraps_done  = lane_wraps[0] + lane_wraps[1] + lane_wraps[2];
  assign blinds_sent = lane_blinds[0] + lane_blinds[1] + lane_blinds[2];

  bit trace;
  int detect_fixed_us = -1;

  // +detect_us_<SEED>=n fixes the clock detect time of this end
  initial begin
    trace = $test$plusargs("trace");
    void'($value$plusargs($sformatf("detect_us_%0d=%%d", SEED), detect_fixed_us));
  end

  initial begin
    phase        = 0;
    wire_strobe  = 1'b0;
    wire_column  = {3{COM_MINUS}};
    scans_failed = 0;
    scans_forced = 0;
    sets_in_scan = 0;
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int i = 0; i < MODE_DELAY; i++) mode_pipe[i] <= 2'd0;
      last_mode   <= 2'd0;
      queue.delete();
      for (int l = 0; l < 3; l++) begin
        skew[l]      = 0;
        wanted[l]    = 0;
      end
      now         = 0;
      ts_ids      = 0;
      primed      = 0;
      timer       = 0;
      scan_clean  = 0;
      loss_count  = 0;
      tx_ready    <= 1'b0;
      clock_alive <= 1'b0;
      scan_done   <= 1'b0;
      scan_fail   <= 1'b0;
      wrap_wanted <= '0;
      underflows  <= 0;
      // The gear side is not reset with the core, so the wire keeps its COM
      phase = (phase + 1) % 3;
      wire_strobe <= phase != 0;
      if (phase != 0)
        wire_column <= (wire_column[9:0] == COM_MINUS) ? {3{COM_PLUS}} : {3{COM_MINUS}};
    end else begin
      now++;
      mode_pipe[0] <= gear_mode;
      for (int i = 1; i < MODE_DELAY; i++) mode_pipe[i] <= mode_pipe[i-1];
      last_mode <= mode;

      // Transmit FIFO, drained at two columns in three cycles
      if (gear_reset) begin
        queue.delete();
        primed = 0;
      end else if (tx_valid && tx_ready) begin
        queue.push_back(tx_column);
      end
      if (queue.size() >= 4) primed = 1;
      phase = (phase + 1) % 3;
      wire_strobe <= phase != 0;
      if (phase != 0) begin
        // Data pins held low in a gear domain reset
        if (gear_reset) begin
          wire_column <= '0;
        end else if (primed && queue.size() > 0) begin
          wire_column <= queue.pop_front();
        end else begin
          if (primed) underflows <= underflows + 1;
          wire_column <= (wire_column[9:0] == COM_MINUS) ? {3{COM_PLUS}} : {3{COM_MINUS}};
        end
      end
      tx_ready <= !gear_reset && queue.size() < 8;

      // Mode changes
      if (mode != last_mode) begin
        if (mode == 2'd1) begin
          clock_alive <= 1'b0;
          scan_done   <= 1'b0;
          scan_fail   <= 1'b0;
          detect_time = (detect_fixed_us >= 0 ? detect_fixed_us
                                              : $urandom_range(DETECT_MIN_US, DETECT_MAX_US)) * US;
          timer       = detect_time;
        end
        if (mode == 2'd2) begin
          scan_done  <= 1'b0;
          scan_fail  <= 1'b0;
          timer      = SCAN_US * US;
          scan_clean = 1;
          for (int l = 0; l < 3; l++) skew[l] = skew_off ? 0 : $urandom_range(0, 2);
        end
      end

      // Clock detection, scan and loss
      unique case (mode)
        2'd1: begin
          if (!partner_clock)   timer = detect_time;
          else if (timer > 0)   timer--;
          else                  clock_alive <= 1'b1;
        end
        2'd2: begin
          if (!partner_clock) scan_clean = 0;
          if (timer > 0) begin
            timer--;
            if (timer == 0) begin
              if (scan_clean && scans_forced < fail_scans) begin
                scan_clean = 0;
                scans_forced <= scans_forced + 1;
              end else if (!scan_clean) begin
                scans_failed <= scans_failed + 1;
              end
              scan_done <= scan_clean;
              scan_fail <= !scan_clean;
              if (trace) $display("%0d: stub %0d scan %s, skew %0d %0d %0d cycles", now, SEED,
                                  scan_clean ? "done" : "failed", skew[0], skew[1], skew[2]);
            end
          end
        end
        2'd3: begin
          loss_count = partner_clock ? 0 : loss_count + 1;
          if (loss_count > 20) clock_alive <= 1'b0;
        end
        default: ;
      endcase

      // Training sets received while this end scans
      if (partner_strobe) begin
        ts_ids = is_ts_id_code(partner_column[9:0]) ? ts_ids + 1 : 0;
        if (ts_ids == 4 && mode == 2'd2 && timer > 0) begin
          sets_in_scan <= sets_in_scan + 1;
          if (trace) $display("%0d: stub %0d training set during its scan", now, SEED);
        end
      end

      // Wrap requests
      for (int l = 0; l < 3; l++) begin
        if (want_wrap[l]) wanted[l] = 1;
        if (wrapped[l]) wanted[l] = 0;
      end
      if (mode == 2'd2 && lane_dirty != '0) scan_clean = 0;

      for (int l = 0; l < 3; l++) wrap_wanted[l] <= wanted[l];
    end
  end

  // ==========================================================================
  // Receive lanes
  // ==========================================================================
  for (genvar l = 0; l < 3; l++) begin : g_lane
    item_t  pending [$];
    item_t  fifo [$];
    logic [9:0] line [$];
    int     body;
    bit     extended;
    bit     after_com;
    logic   disparity;
    int     owed;
    int     drop;

    always @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        pending.delete();
        fifo.delete();
        line.delete();
        body      = 0;
        extended  = 0;
        after_com = 0;
        disparity = 1'b0;
        owed      = 0;
        drop      = 0;
        rx_valid[l]            <= 1'b0;
        rx_symbol[10*l +: 10]  <= '0;
        rx_blind[l]            <= 1'b0;
        wrapped[l]             <= 1'b0;
        lane_dirty[l]          <= 1'b0;
        lane_overflows[l]      <= 0;
        lane_wraps[l]          <= 0;
        lane_blinds[l]         <= 0;
      end else begin
        wrapped[l]    <= 1'b0;
        lane_dirty[l] <= 1'b0;
        if (inject[l]) owed++;
        if (slip[l]) drop++;

        // Symbols arriving from the other end, late by whole symbols on a
        // delayed lane
        if (partner_strobe) line.push_back(partner_column[10*l +: 10]);
        if (partner_strobe && line.size() > int'(lane_delay[l])) begin
          item_t      item;
          logic [9:0] sent;
          bit         in_body;

          sent    = line.pop_front();
          in_body = body > 0;
          if (in_body) begin
            body--;
          end else if (after_com && is_aln_code(sent)) begin
            body     = 22;
            extended = 0;
          end else if (after_com && is_alx_code(sent)) begin
            body     = 93;
            extended = 1;
          end
          after_com = is_com_code(sent);

          item.code  = sent;
          item.blind = 1'b0;

          if (!is_com_code(sent)) lane_dirty[l] <= 1'b1;

          if (mode == 2'd3 && partner_clock) begin
            if (in_body && blind_enable && $urandom_range(0, 9) < 3) begin
              item.blind = 1'b1;
              item.code  = 10'($urandom());
            end
            // A wrap moves the pair by a bit inside the extended body
            if (in_body && extended && wanted[l] && !wrap_stuck && body == 40) begin
              item.blind = 1'b1;
              skew[l]    = (skew[l] == 2) ? 1 : skew[l] + 1;
            end
            if (in_body && extended && wanted[l] && !wrap_stuck && body == 0) begin
              wrapped[l]    <= 1'b1;
              lane_wraps[l] <= lane_wraps[l] + 1;
            end
            if (!in_body && owed > 0 && (!is_k_code(sent) || (INJECT_PAD && is_pad_code(sent)))) begin
              item.code = bad_code(disparity, disparity_after(sent, disparity));
              owed--;
            end
          end else if (mode == 2'd1 || (mode == 2'd2 && timer > 0) || !partner_clock) begin
            if ($urandom_range(0, 1) == 0) item.code = 10'($urandom());
          end

          if (item.blind) lane_blinds[l] <= lane_blinds[l] + 1;
          disparity = disparity_after(sent, disparity);
          item.due  = 64'(now) + 64'(LATENCY + skew[l]) +
                      64'(jitter_enable ? $urandom_range(0, 1) : 0);
          // A slipped pair loses one symbol outside the AOS bodies
          if (mode == 2'd3 && !in_body && drop > 0) drop--;
          else pending.push_back(item);
        end

        // Receive FIFO
        if (rx_valid[l] && rx_ready[l]) void'(fifo.pop_front());
        while (pending.size() > 0 && pending[0].due <= 64'(now)) begin
          item_t arrived;
          arrived = pending.pop_front();
          if (gear_reset) begin
          end else if (fifo.size() >= 16) begin
            lane_overflows[l] <= lane_overflows[l] + 1;
          end else begin
            fifo.push_back(arrived);
          end
        end
        if (gear_reset) fifo.delete();
        rx_valid[l] <= fifo.size() > 0;
        if (fifo.size() > 0) begin
          rx_symbol[10*l +: 10] <= fifo[0].code;
          rx_blind[l]           <= fifo[0].blind;
        end
      end
    end
  end

endmodule
