// ============================================================================
// link_regs.sv : per-link control, status and counter registers
// ============================================================================

module link_regs #(
  parameter int COUNT_WIDTH = 16,
  parameter bit BRINGUP     = 1'b0
) (
  input  logic                  core_clk,
  input  logic                  core_rst_n,

  // Register access
  input  logic                  reg_sel,
  input  logic                  reg_write,
  input  logic [5:0]            reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic                  reg_ack,
  output logic [31:0]           reg_rdata,

  // Control
  output logic                  pattern_request,
  output logic                  retrain,
  output logic                  hold_detect,
  output logic [15:0]           aos_interval,
  output logic                  aos_restart,

  // Status
  // The wrap counts, probe moves, eye map and most events feed registers of
  // the bring-up image alone
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]            state,
  input  logic                  link_up,
  input  logic                  clock_alive,
  input  logic                  present,
  input  logic                  deskew_locked,
  input  logic                  scan_done,
  input  logic                  scan_fail,
  input  logic [3:0]            wrap_wanted,
  input  logic [3:0][6:0]       pair_tap,
  input  logic [3:0][7:0]       pair_eye_width,
  input  logic [3:0][7:0]       pair_wraps_up,
  input  logic [3:0][7:0]       pair_wraps_down,
  input  logic [3:0][15:0]      pair_probe_moves,
  input  logic                  eye_map_valid,
  input  logic [3:0]            eye_map_index,
  input  logic [31:0]           eye_map_word,

  // Events
  input  logic [2:0]            prbs_error,
  input  logic                  prbs_checked,
  input  logic [1:0]            code_errors,
  input  logic                  recovery_entry,
  input  logic                  detect_entry,
  input  logic                  aos_sent,
  input  logic                  extended_sent,
  input  logic                  request_sent,
  input  logic                  request_received
  /* verilator lint_on UNUSEDSIGNAL */
);

  // Word addresses, in groups of eight
  localparam logic [5:0] CONTROL               = 6'h00;
  localparam logic [5:0] STATUS                = 6'h01;
  localparam logic [5:0] AOS_INTERVAL          = 6'h02;
  localparam logic [5:0] PAIR_STATUS           = 6'h04;
  localparam logic [5:0] PRBS_ERRORS           = 6'h08;
  localparam logic [5:0] CODE_ERRORS           = 6'h0B;
  localparam logic [5:0] RECOVERIES            = 6'h0C;
  localparam logic [5:0] LINK_DOWNS            = 6'h0D;
  localparam logic [5:0] PRBS_CHECKED          = 6'h0E;
  localparam logic [5:0] AOS_SENT              = 6'h0F;
  localparam logic [5:0] EXT_AOS_SENT          = 6'h10;
  localparam logic [5:0] AOS_REQUESTS_SENT     = 6'h11;
  localparam logic [5:0] AOS_REQUESTS_RECEIVED = 6'h12;
  localparam logic [5:0] PROBE_MOVES           = 6'h14;
  localparam logic [5:0] EYE_MAP               = 6'h20;

  // ==========================================================================
  // Access sequence
  // ==========================================================================
  // An access is taken in the cycle its select is first seen, the read data
  // passes two register stages, and the acknowledge comes two cycles after
  // the select. The select is ignored while the access is in flight and in
  // the acknowledge cycle, so a held select is served once.
  typedef enum logic [1:0] {IDLE, GATHER, ANSWER} access_t;

  access_t access;
  logic    start;

  assign start = access == IDLE && reg_sel;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      access <= IDLE;
    end else begin
      unique case (access)
        IDLE:    if (reg_sel) access <= GATHER;
        GATHER:  access <= ANSWER;
        default: access <= IDLE;
      endcase
    end
  end

  // ==========================================================================
  // Control registers
  // ==========================================================================
  logic clear;

  // Bits 31:16 of every write are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] ignored_wdata;
  /* verilator lint_on UNUSEDSIGNAL */

  assign ignored_wdata = reg_wdata[31:16];

  // Pattern mode exists in the bring-up image alone
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pattern_request <= BRINGUP;
      retrain         <= 1'b0;
      hold_detect     <= 1'b0;
      clear           <= 1'b0;
      aos_interval    <= 16'd256;
      aos_restart     <= 1'b0;
    end else begin
      retrain     <= 1'b0;
      clear       <= 1'b0;
      aos_restart <= 1'b0;
      if (start && reg_write) begin
        if (reg_addr == CONTROL) begin
          pattern_request <= BRINGUP && reg_wdata[0];
          retrain         <= reg_wdata[1];
          hold_detect     <= reg_wdata[2];
          clear           <= reg_wdata[3];
        end
        if (reg_addr == AOS_INTERVAL) begin
          aos_interval <= reg_wdata[15:0];
          aos_restart  <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Eye maps and counters
  // ==========================================================================
  typedef logic [3:0] entry_t;

  // Bank words lie in 08h to 17h, so bits 5 and 3 carry no information
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic entry_t entry_of(logic [5:0] address);
    return {address[4], address[2:0]};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  logic [31:0]            eye_word;
  logic [31:0]            bank_word;
  logic [31:0]            prbs_checked_count;
  logic [COUNT_WIDTH-1:0] code_count;
  logic [COUNT_WIDTH-1:0] recovery_count;
  logic [COUNT_WIDTH-1:0] down_count;

  if (BRINGUP) begin : g_bringup
    // Eye map store
    // The words arrive one at a time from the gear side and are kept in LUT
    // RAM. A word reads 0 until it has arrived after a core reset.
    logic [31:0] eye_memory [16];
    logic [15:0] eye_loaded;

    always_ff @(posedge core_clk) begin
      if (eye_map_valid) eye_memory[eye_map_index] <= eye_map_word;
    end

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n)        eye_loaded <= '0;
      else if (eye_map_valid) eye_loaded[eye_map_index] <= 1'b1;
    end

    // Counter bank
    // The saturating counters share one LUT RAM and one adder. Events gather
    // in a small pending count per counter, and the bank visits one counter a
    // cycle: it reads the count and takes the pending count, and on the next
    // cycle writes back their saturated sum. A counter that has not been
    // written since the last clear reads 0, so a clear takes one cycle. The
    // first pass after a clear visits the entries in order from 0, so an
    // entry has been written once it lies below the visit and its first sum
    // is not the one being written.
    // The entry of a counter is its word address bits 4 and 2:0. The visits
    // pause in the cycle an access takes the RAM, so a counter is
    // visited at least once in 17 cycles, while a pending count can hold 17
    // cycles of its events at the highest rate (one column a cycle).
    localparam int ENTRIES = 16;

    localparam entry_t PRBS_ENTRY      = entry_of(PRBS_ERRORS);
    localparam entry_t CODE_ENTRY      = entry_of(CODE_ERRORS);
    localparam entry_t RECOVERY_ENTRY  = entry_of(RECOVERIES);
    localparam entry_t DOWN_ENTRY      = entry_of(LINK_DOWNS);
    localparam entry_t AOS_ENTRY       = entry_of(AOS_SENT);
    localparam entry_t EXTENDED_ENTRY  = entry_of(EXT_AOS_SENT);
    localparam entry_t SENT_ENTRY      = entry_of(AOS_REQUESTS_SENT);
    localparam entry_t RECEIVED_ENTRY  = entry_of(AOS_REQUESTS_RECEIVED);

    logic [COUNT_WIDTH-1:0] count_memory [ENTRIES];
    logic                   first_pass;
    logic                   fetched_first;
    logic                   count_loaded;
    entry_t                 visit;
    entry_t                 count_entry;
    logic [COUNT_WIDTH-1:0] count_value;
    logic [COUNT_WIDTH:0]   count_sum;
    logic [COUNT_WIDTH-1:0] count_next;
    logic [6:0]             visit_amount;
    logic                   visiting;
    logic                   fetched;
    entry_t                 fetched_entry;
    logic [COUNT_WIDTH-1:0] fetched_value;
    logic [6:0]             fetched_amount;

    // Pending events
    logic [2:0][4:0] prbs_pending;
    logic [6:0]      code_pending;
    logic [1:0]      recovery_pending;
    logic [1:0]      down_pending;
    logic [1:0]      aos_pending;
    logic [1:0]      extended_pending;
    logic [1:0]      sent_pending;
    logic [2:0]      received_pending;

    assign visiting    = access != GATHER;
    assign count_entry = visiting ? visit : entry_of(reg_addr);
    assign count_loaded = (!first_pass || count_entry < visit)
                       && !(fetched_first && count_entry == fetched_entry);
    assign count_value  = count_memory[count_entry];
    assign count_sum   = {1'b0, fetched_value} + (COUNT_WIDTH + 1)'(fetched_amount);
    assign count_next  = count_sum[COUNT_WIDTH] ? '1 : count_sum[COUNT_WIDTH-1:0];

    always_comb begin
      unique case (visit)
        PRBS_ENTRY:         visit_amount = 7'(prbs_pending[0]);
        PRBS_ENTRY + 4'd1:  visit_amount = 7'(prbs_pending[1]);
        PRBS_ENTRY + 4'd2:  visit_amount = 7'(prbs_pending[2]);
        CODE_ENTRY:         visit_amount = code_pending;
        RECOVERY_ENTRY:     visit_amount = 7'(recovery_pending);
        DOWN_ENTRY:         visit_amount = 7'(down_pending);
        AOS_ENTRY:          visit_amount = 7'(aos_pending);
        EXTENDED_ENTRY:     visit_amount = 7'(extended_pending);
        SENT_ENTRY:         visit_amount = 7'(sent_pending);
        RECEIVED_ENTRY:     visit_amount = 7'(received_pending);
        default:            visit_amount = '0;
      endcase
    end

    always_ff @(posedge core_clk) begin
      if (fetched && !clear) count_memory[fetched_entry] <= count_next;
    end

    // Data only, read when fetched is set, so it needs no reset and the
    // unwritten case maps to the flop's own clear
    always_ff @(posedge core_clk) begin
      fetched_value <= count_loaded ? count_value : '0;
    end

    // A pending count restarts from this cycle's events when it is visited
    function automatic logic [6:0] gather(logic [6:0] pending, logic [1:0] amount, logic taken);
      return (taken ? 7'd0 : pending) + 7'(amount);
    endfunction

    logic taken [ENTRIES];

    always_comb begin
      for (int e = 0; e < ENTRIES; e++) taken[e] = visiting && visit == entry_t'(e);
    end

    // Entry and amount are data, read only while fetched is set
    always_ff @(posedge core_clk) begin
      fetched_entry  <= visit;
      fetched_amount <= visit_amount;
    end

    // The reset is taken on the clock with the clear, so both map to the
    // flops' own reset input. The local reset lasts two cycles after the core
    // reset, so the bank state is cleared when it ends.
    /* verilator lint_off SYNCASYNCNET */
    always_ff @(posedge core_clk) begin
      if (!core_rst_n || clear) begin
        visit            <= '0;
        fetched          <= 1'b0;
        first_pass       <= 1'b1;
        fetched_first    <= 1'b0;
        prbs_pending     <= '0;
        code_pending     <= '0;
        recovery_pending <= '0;
        down_pending     <= '0;
        aos_pending      <= '0;
        extended_pending <= '0;
        sent_pending     <= '0;
        received_pending <= '0;
      end else begin
        fetched          <= visiting;
        fetched_first    <= visiting && first_pass;
        if (visiting) visit <= visit + 1'b1;
        if (visiting && visit == entry_t'(ENTRIES - 1)) first_pass <= 1'b0;
        for (int l = 0; l < 3; l++)
          prbs_pending[l] <= 5'(gather(7'(prbs_pending[l]), 2'(prbs_error[l]),
                                       taken[PRBS_ENTRY + entry_t'(l)]));
        code_pending     <= gather(code_pending, code_errors, taken[CODE_ENTRY]);
        recovery_pending <= 2'(gather(7'(recovery_pending), 2'(recovery_entry),
                                      taken[RECOVERY_ENTRY]));
        down_pending     <= 2'(gather(7'(down_pending), 2'(detect_entry), taken[DOWN_ENTRY]));
        aos_pending      <= 2'(gather(7'(aos_pending), 2'(aos_sent), taken[AOS_ENTRY]));
        extended_pending <= 2'(gather(7'(extended_pending), 2'(extended_sent),
                                      taken[EXTENDED_ENTRY]));
        sent_pending     <= 2'(gather(7'(sent_pending), 2'(request_sent), taken[SENT_ENTRY]));
        received_pending <= 3'(gather(7'(received_pending), 2'(request_received),
                                      taken[RECEIVED_ENTRY]));
      end
    end
    /* verilator lint_on SYNCASYNCNET */

    // Pattern symbols checked, 32 bits and wrapping
    event_counter #(.WIDTH(32), .SATURATE(1'b0)) u_prbs_checked (
      .core_clk, .core_rst_n, .clear, .amount(prbs_checked), .count(prbs_checked_count));

`ifndef SYNTHESIS
    // No pending count may wrap before its visit
    /* verilator lint_off SYNCASYNCNET */
    always @(posedge core_clk) begin
      if (core_rst_n && !clear) begin
        for (int l = 0; l < 3; l++)
          assert (!(prbs_pending[l] == '1 && prbs_error[l]))
            else $error("link_regs: pending pattern errors overflowed");
        assert (code_pending <= 7'd124) else $error("link_regs: pending code errors overflowed");
        assert (!(recovery_pending == '1 && recovery_entry) && !(down_pending == '1 && detect_entry)
                && !(aos_pending == '1 && aos_sent) && !(extended_pending == '1 && extended_sent)
                && !(sent_pending == '1 && request_sent)
                && !(received_pending == '1 && request_received))
          else $error("link_regs: a pending event count overflowed");
      end
    end
    /* verilator lint_on SYNCASYNCNET */
`endif

    // Read of the eye map and the bank
    // The eye map word is read only after a start, so it needs no reset, and
    // a word that has not arrived maps to the flops' own clear. The bank is
    // read in the cycle after the start.
    logic in_bank;
    logic in_eye;
    logic eye_present;
    logic bank_read;

    always_comb begin
      unique case (reg_addr)
        PRBS_ERRORS, PRBS_ERRORS + 6'd1, PRBS_ERRORS + 6'd2, CODE_ERRORS, RECOVERIES, LINK_DOWNS,
        AOS_SENT, EXT_AOS_SENT, AOS_REQUESTS_SENT, AOS_REQUESTS_RECEIVED:
          in_bank = 1'b1;
        default:
          in_bank = 1'b0;
      endcase

      in_eye      = reg_addr[5:4] == EYE_MAP[5:4];
      eye_present = in_eye && eye_loaded[reg_addr[3:0]];
    end

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n)  bank_read <= 1'b0;
      else if (start)   bank_read <= in_bank;
    end

    always_ff @(posedge core_clk) begin
      if (start) eye_word <= eye_present ? eye_memory[reg_addr[3:0]] : '0;
    end

    assign bank_word      = (bank_read && count_loaded) ? 32'(count_value) : '0;
    assign code_count     = '0;
    assign recovery_count = '0;
    assign down_count     = '0;

  end else begin : g_product
    // Product counters
    // Three saturating counters in flops, read through the flop word. The
    // code error count grows by up to three a cycle, so once its upper bits
    // are all ones they hold and the low two bits saturate alone, which
    // keeps the adder free of a clamp. The reset is taken on the clock with
    // the clear, as in the bank.
    logic code_top;
    logic [2:0] code_low;

    assign code_top = &code_count[COUNT_WIDTH-1:2];
    assign code_low = 3'(code_count[1:0]) + 3'(code_errors);

    /* verilator lint_off SYNCASYNCNET */
    always_ff @(posedge core_clk) begin
      if (!core_rst_n || clear) code_count <= '0;
      else if (!code_top)       code_count <= code_count + COUNT_WIDTH'(code_errors);
      else                      code_count[1:0] <= code_low[2] ? 2'b11 : code_low[1:0];
    end

    always_ff @(posedge core_clk) begin
      if (!core_rst_n || clear)                     recovery_count <= '0;
      else if (recovery_entry && !(&recovery_count)) recovery_count <= recovery_count + 1'b1;
    end

    always_ff @(posedge core_clk) begin
      if (!core_rst_n || clear)                 down_count <= '0;
      else if (detect_entry && !(&down_count))  down_count <= down_count + 1'b1;
    end
    /* verilator lint_on SYNCASYNCNET */

    assign eye_word           = '0;
    assign bank_word          = '0;
    assign prbs_checked_count = '0;
  end

  // ==========================================================================
  // Read data
  // ==========================================================================
  // The first stage picks among the words held in flops and, in the
  // bring-up image, reads the eye map. The second stage reads the counter
  // bank and merges the three words, each zero unless addressed, so the
  // merge is an OR.
  logic [31:0] picked_word;
  logic [31:0] flop_word;
  logic [15:0] pair_wraps;

  always_comb begin
    pair_wraps = BRINGUP ? {pair_wraps_down[reg_addr[1:0]], pair_wraps_up[reg_addr[1:0]]} : '0;

    unique case (reg_addr)
      CONTROL:            picked_word = {29'b0, hold_detect, 1'b0, pattern_request};
      STATUS:             picked_word = {16'b0, wrap_wanted, 2'b0, scan_fail, scan_done,
                                         deskew_locked, present, clock_alive, link_up, state};
      AOS_INTERVAL:       picked_word = {16'b0, aos_interval};
      PAIR_STATUS,
      PAIR_STATUS + 6'd1,
      PAIR_STATUS + 6'd2,
      PAIR_STATUS + 6'd3: picked_word = {pair_wraps, pair_eye_width[reg_addr[1:0]], 1'b0,
                                         pair_tap[reg_addr[1:0]]};
      CODE_ERRORS:        picked_word = 32'(code_count);
      RECOVERIES:         picked_word = 32'(recovery_count);
      LINK_DOWNS:         picked_word = 32'(down_count);
      PRBS_CHECKED:       picked_word = prbs_checked_count;
      PROBE_MOVES,
      PROBE_MOVES + 6'd1,
      PROBE_MOVES + 6'd2,
      PROBE_MOVES + 6'd3: picked_word = BRINGUP ? 32'(pair_probe_moves[reg_addr[1:0]]) : '0;
      default:            picked_word = '0;
    endcase
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) flop_word <= '0;
    else if (start)  flop_word <= picked_word;
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) reg_ack <= 1'b0;
    else             reg_ack <= access == GATHER;
  end

  // The read data is zero outside the acknowledge. The reset is taken on the
  // clock with that clear, so both map to the flops' own reset input. The
  // address is held with the select until the acknowledge.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || access != GATHER || reg_write) reg_rdata <= '0;
    else                                              reg_rdata <= flop_word | eye_word | bank_word;
  end
  /* verilator lint_on SYNCASYNCNET */


endmodule
