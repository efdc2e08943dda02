// ============================================================================
// host_reads.sv : host reads, their MRd tags and completion timeout
// ============================================================================

module host_reads #(
  parameter int ENTRIES         = 4,
  parameter int EXPIRED         = 4,
  parameter int TIMEOUT_CYCLES  = 72_000,
  parameter int RELEASE_CYCLES  = 432_460
) (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       sequence_clear,

  // issue, from the record executor
  input  logic [7:0] issue_tag,
  output logic       tag_busy,
  output logic       full,
  output logic [7:0] request_tag,
  input  logic       issue,
  input  logic [7:0] issue_request_tag,

  // completions
  input  logic [7:0] lookup_tag,
  output logic       lookup_hit,
  output logic       lookup_expired,
  output logic [7:0] lookup_host_tag,
  input  logic       lookup_taken,
  input  logic       retire,

  // timeout records
  output logic       timeout_valid,
  input  logic       timeout_ready,
  output logic [7:0] timeout_tag,

  output logic [$clog2(ENTRIES+1)-1:0]           in_use,
  output logic [$clog2(ENTRIES+EXPIRED)-1:0]     expired_in_use
);

  // A timed-out read keeps its place, so reads wait while EXPIRED places hold
  // timed-out reads and every outstanding read can still time out in place.
  localparam int PLACES      = ENTRIES + EXPIRED - 1;
  localparam int INDEX_BITS  = $clog2(PLACES);
  localparam int COUNT_BITS  = $clog2(ENTRIES + EXPIRED);

  logic [PLACES-1:0]        held;
  logic [PLACES-1:0]        expired;
  logic [PLACES-1:0][7:0]   host_tag;
  logic [PLACES-1:0][7:0]   read_tag;
  logic [INDEX_BITS-1:0]    free_index;
  logic [INDEX_BITS-1:0]    hit_index;
  logic [INDEX_BITS-1:0]    taken_index;
  logic                     taken_live;
  logic [7:0]               next_tag;
  logic [INDEX_BITS:0]      next_tag_checked;
  logic [COUNT_BITS-1:0]    expired_count;
  logic                     tag_busy_now;
  logic                     full_now;
  logic                     next_tag_held;
  logic                     check_live;
  logic                     expire_now;

  // ==========================================================================
  // Lookups
  // ==========================================================================
  always_comb begin
    tag_busy_now    = timeout_valid && timeout_tag == issue_tag;
    lookup_hit      = 1'b0;
    lookup_expired  = 1'b0;
    lookup_host_tag = '0;
    hit_index       = '0;
    free_index      = '0;
    for (int place = PLACES - 1; place >= 0; place--) begin
      if (held[place] && !expired[place] && host_tag[place] == issue_tag) tag_busy_now = 1'b1;
      // At most one place holds a given MRd tag
      if (held[place] && read_tag[place] == lookup_tag) begin
        lookup_hit      |= !expired[place];
        lookup_expired  |= expired[place];
        lookup_host_tag |= host_tag[place];
        hit_index       |= INDEX_BITS'(place);
      end
      if (!held[place]) free_index = INDEX_BITS'(place);
    end
  end

  always_comb begin
    in_use        = '0;
    expired_count = '0;
    for (int place = 0; place < PLACES; place++) begin
      in_use        += $bits(in_use)'(held[place] && !expired[place]);
      expired_count += COUNT_BITS'(held[place] && expired[place]);
    end
  end

  // The record's TAG is stable for several cycles before its dispatch, and no
  // read with that TAG can start meanwhile, so the check is registered.
  // Full is registered too, and is also set by every event that can fill the
  // table in the next cycle, so it only ever clears a cycle late.
  assign full_now = in_use == $bits(in_use)'(ENTRIES) || expired_count >= COUNT_BITS'(EXPIRED) ||
                    next_tag_checked != (INDEX_BITS+1)'(PLACES);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tag_busy <= 1'b0;
      full     <= 1'b1;
    end else begin
      tag_busy <= tag_busy_now;
      full     <= full_now || issue || sequence_clear || next_tag_held || expire_now;
    end
  end

  assign expired_in_use = expired_count;
  assign request_tag    = next_tag;

  // ==========================================================================
  // MRd tags
  // ==========================================================================
  // Each MRd takes the tag after that of the one before. The scan compares
  // the next tag with one place a cycle, passes over a tag that a place
  // still holds, and the tag is offered once a whole pass has found it free.
  logic [INDEX_BITS-1:0] scan;

  assign next_tag_held = held[scan] && read_tag[scan] == next_tag;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      next_tag         <= '0;
      next_tag_checked <= '0;
    end else if (sequence_clear) begin
      next_tag         <= '0;
      next_tag_checked <= '0;
    end else if (issue) begin
      next_tag         <= issue_request_tag + 8'd1;
      next_tag_checked <= '0;
    end else if (next_tag_held) begin
      next_tag         <= next_tag + 8'd1;
      next_tag_checked <= '0;
    end else if (next_tag_checked != (INDEX_BITS+1)'(PLACES)) begin
      next_tag_checked <= next_tag_checked + 1'b1;
    end
  end

  // ==========================================================================
  // Table and timeout scan
  // ==========================================================================
  // Time is kept in ticks of 256 cycles. A read times out once it has aged
  // TIMEOUT_TICKS ticks, more than TIMEOUT_CYCLES and less than
  // TIMEOUT_CYCLES + 512 cycles, and a timed-out read is freed by its last
  // completion or once it has aged RELEASE_TICKS ticks.
  localparam int TIMEOUT_TICKS = (TIMEOUT_CYCLES + 255) / 256 + 1;
  localparam int RELEASE_TICKS = (RELEASE_CYCLES + 255) / 256 + 1;
  localparam int TIME_BITS     = $clog2(RELEASE_TICKS + 1);

  logic [PLACES-1:0][TIME_BITS-1:0] start;
  logic [TIME_BITS-1:0]             now;
  logic [7:0]                       prescale;
  logic [TIME_BITS-1:0]             age;
  logic [INDEX_BITS-1:0]            scan_next;
  logic [TIME_BITS-1:0]             scan_start;
  logic [INDEX_BITS-1:0]            timeout_place;
  logic                             timeout_fresh;
  logic [INDEX_BITS-1:0]            check_place;
  logic                             check_held;
  logic                             check_timeout;
  logic                             check_release;
  logic                             check_shielded;

  // The age of the scanned place is compared in one cycle and acted on in
  // the next, to keep the subtraction off the table's next state. Its start
  // time is read a cycle ahead, with a read issued into that place passed
  // straight through, to keep the table read off the subtraction.
  assign scan_next = (scan == INDEX_BITS'(PLACES - 1)) ? '0 : scan + 1'b1;
  assign age       = now - scan_start;

  // A place retired in this cycle is left alone, so its read's own end
  // comes first.
  assign check_shielded = retire && taken_index == check_place;

  // A place that was free when its age was taken may hold a new read now
  assign check_live = check_held && held[check_place] && !check_shielded;
  assign expire_now = check_live && !expired[check_place] && !timeout_valid && check_timeout;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      held          <= '0;
      expired       <= '0;
      host_tag      <= '0;
      read_tag      <= '0;
      start         <= '0;
      now           <= '0;
      prescale      <= '0;
      scan          <= '0;
      scan_start    <= '0;
      taken_index   <= '0;
      timeout_valid <= 1'b0;
      timeout_tag   <= '0;
      timeout_place <= '0;
      timeout_fresh <= 1'b0;
      taken_live    <= 1'b0;
      check_place   <= '0;
      check_held    <= 1'b0;
      check_timeout <= 1'b0;
      check_release <= 1'b0;
    end else begin
      prescale <= prescale + 8'd1;
      if (prescale == 8'hFF) now <= now + 1'b1;

      if (timeout_valid && timeout_ready) timeout_valid <= 1'b0;

      // A completion taken in the cycle in which its read timed out is sent,
      // and when it ends the read its ERROR record is withdrawn. The record
      // writer is busy with that completion, so the record has not started.
      timeout_fresh <= 1'b0;
      if (retire && taken_live && timeout_fresh && taken_index == timeout_place) timeout_valid <= 1'b0;

      scan          <= scan_next;
      scan_start    <= (issue && free_index == scan_next) ? now : start[scan_next];
      check_place   <= scan;
      check_held    <= held[scan];
      check_timeout <= age >= TIME_BITS'(TIMEOUT_TICKS);
      check_release <= age >= TIME_BITS'(RELEASE_TICKS);
      if (expire_now) begin
        expired[check_place] <= 1'b1;
        timeout_valid        <= 1'b1;
        timeout_tag          <= host_tag[check_place];
        timeout_place        <= check_place;
        timeout_fresh        <= 1'b1;
      end
      if (check_live && expired[check_place] && check_release) held[check_place] <= 1'b0;

      if (lookup_taken) begin
        taken_index <= hit_index;
        taken_live  <= lookup_hit;
      end
      if (retire) held[taken_index] <= 1'b0;

      if (issue) begin
        held[free_index]     <= 1'b1;
        expired[free_index]  <= 1'b0;
        host_tag[free_index] <= issue_tag;
        read_tag[free_index] <= issue_request_tag;
        start[free_index]    <= now;
      end
    end
  end

`ifndef SYNTHESIS
  /* verilator lint_off SYNCASYNCNET */
  always @(posedge core_clk) begin
    if (core_rst_n) begin
      assert (full || !full_now)
        else $error("host_reads: full flag low while the table is full");
      assert (!issue || !held[free_index])
        else $error("host_reads: read issued with no free place");
      assert (scan_start == start[scan])
        else $error("host_reads: start time read ahead differs from the table");
    end
  end
  /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
