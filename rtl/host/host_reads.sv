// ============================================================================
// host_reads.sv : outstanding host reads and their completion timeout
// ============================================================================

module host_reads #(
  parameter int ENTRIES         = 4,
  parameter int TIMEOUT_CYCLES  = 72_000
) (
  input  logic       core_clk,
  input  logic       core_rst_n,

  // issue, from the record executor
  input  logic [7:0] issue_tag,
  input  logic       issue,
  output logic       tag_busy,
  output logic       full,

  // completions
  input  logic [7:0] lookup_tag,
  output logic       lookup_hit,
  input  logic       retire,

  // timeout records
  output logic       timeout_valid,
  input  logic       timeout_ready,
  output logic [7:0] timeout_tag,

  output logic [$clog2(ENTRIES+1)-1:0] in_use
);

  localparam int INDEX_BITS = $clog2(ENTRIES);

  logic [ENTRIES-1:0]       valid;
  logic [ENTRIES-1:0][7:0]  tag;
  logic [ENTRIES-1:0][8:0]  start;
  logic [8:0]               now;
  logic [7:0]               prescale;
  logic [INDEX_BITS-1:0]    scan;
  logic [INDEX_BITS-1:0]    free_index;
  logic [INDEX_BITS-1:0]    hit_index;

  // ==========================================================================
  // Lookups
  // ==========================================================================
  always_comb begin
    tag_busy   = timeout_valid && timeout_tag == issue_tag;
    lookup_hit = 1'b0;
    hit_index  = '0;
    free_index = '0;
    full       = &valid;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (valid[entry] && tag[entry] == issue_tag) tag_busy = 1'b1;
      if (valid[entry] && tag[entry] == lookup_tag) begin
        lookup_hit = 1'b1;
        hit_index  = INDEX_BITS'(entry);
      end
      if (!valid[entry]) free_index = INDEX_BITS'(entry);
    end
  end

  always_comb begin
    in_use = '0;
    for (int entry = 0; entry < ENTRIES; entry++) in_use += $bits(in_use)'(valid[entry]);
  end

  // ==========================================================================
  // Table and timeout scan
  // ==========================================================================
  // Time is kept in ticks of 256 cycles, and a read times out once it has
  // aged TIMEOUT_TICKS ticks, which is more than TIMEOUT_CYCLES and less than
  // TIMEOUT_CYCLES + 512 cycles. The entry retires when its timeout is found,
  // so later completions find no entry.
  localparam int TIMEOUT_TICKS = (TIMEOUT_CYCLES + 255) / 256 + 1;

  logic [8:0] age;
  assign age = now - start[scan];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      valid         <= '0;
      tag           <= '0;
      start         <= '0;
      now           <= '0;
      prescale      <= '0;
      scan          <= '0;
      timeout_valid <= 1'b0;
      timeout_tag   <= '0;
    end else begin
      prescale <= prescale + 8'd1;
      if (prescale == 8'hFF) now <= now + 9'd1;

      if (timeout_valid && timeout_ready) timeout_valid <= 1'b0;

      if (!timeout_valid) begin
        scan <= (scan == INDEX_BITS'(ENTRIES - 1)) ? '0 : scan + 1'b1;
        if (valid[scan] && age >= 9'(TIMEOUT_TICKS) &&
            !(retire && lookup_hit && hit_index == scan)) begin
          valid[scan]   <= 1'b0;
          timeout_valid <= 1'b1;
          timeout_tag   <= tag[scan];
        end
      end

      if (retire && lookup_hit) valid[hit_index] <= 1'b0;

      if (issue && !full) begin
        valid[free_index] <= 1'b1;
        tag[free_index]   <= issue_tag;
        start[free_index] <= now;
      end
    end
  end

endmodule
