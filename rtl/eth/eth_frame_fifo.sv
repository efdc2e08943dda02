// ============================================================================
// eth_frame_fifo.sv : dual-clock frame FIFO with commit and discard
// ============================================================================

// Both sides are reset together by the core reset (the Ethernet side takes
// its synchronized copy), so the pointers never need a joint reset. The
// reset of an Ethernet domain alone reaches only the logic around the FIFO,
// which discards a partial frame with wr_start.
module eth_frame_fifo #(
  parameter int WIDTH        = 35,
  parameter int DEPTH_LOG2   = 11,
  parameter bit SINGLE_CLOCK = 1'b0
) (
  input  logic                  wr_clk,
  input  logic                  wr_rst_n,
  input  logic                  wr_start,
  input  logic                  wr_en,
  input  logic [WIDTH-1:0]      wr_data,
  input  logic                  wr_commit,
  output logic                  wr_committed,
  output logic [DEPTH_LOG2:0]   wr_level,

  input  logic                  rd_clk,
  input  logic                  rd_rst_n,
  input  logic                  rd_present_enable,
  input  logic                  rd_ready,
  output logic                  rd_valid,
  output logic [WIDTH-1:0]      rd_data
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  typedef logic [DEPTH_LOG2:0] pointer_t;

  function automatic pointer_t to_gray(pointer_t value);
    return value ^ (value >> 1);
  endfunction

  // Each bit is its own reduction, so no bit waits for the one above it
  function automatic pointer_t from_gray(pointer_t value);
    pointer_t result;
    for (int i = 0; i <= DEPTH_LOG2; i++) result[i] = ^(value >> i);
    return result;
  endfunction

  // ==========================================================================
  // Write side
  // ==========================================================================
  pointer_t commit_target;
  pointer_t write_count;

  // write_address repeats the low bits of write_count for the RAM alone,
  // so the arithmetic is not placed by the RAM's pull
  (* keep *) logic [DEPTH_LOG2-1:0] write_address;
  pointer_t commit_gray;
  pointer_t release_gray;
  pointer_t release_gray_sync;
  pointer_t release_seen;
  logic     broken;
  logic     wr_broken;
  logic     full;
  pointer_t level_held;
  logic     level_last;
  logic     level_two;
  logic     level_three;
  logic     level_four;
  logic [1:0] accepts;
  logic     write_accept;
  pointer_t write_next;
  pointer_t write_level;

  // With one clock the pointers pass as they are, a cycle late
  if (SINGLE_CLOCK) begin : g_release_direct
    assign release_gray_sync = release_gray;
  end else begin : g_release_sync
    for (genvar i = 0; i <= DEPTH_LOG2; i++) begin : g_bit
      sync_bit u_sync (.clk(wr_clk), .rst_n(wr_rst_n), .d(release_gray[i]), .q(release_gray_sync[i]));
    end
  end

  // full comes from the level of three cycles before, registered and then
  // compared, and the writes since, so it is raised early: a FIFO holds one
  // word less than its RAM.
  assign write_accept = wr_en && !full && !broken;
  assign write_level  = write_count - release_seen;
  assign write_next   = write_count + pointer_t'(write_accept);
  assign wr_broken    = broken || (wr_en && full);

  // A commit refuses further words until the next start, and a frame that
  // lost a word, or began before the last reset, is never committed.
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      write_address <= '0;
      write_count   <= '0;
      commit_target <= '0;
      broken        <= 1'b1;
      full          <= 1'b0;
      level_held    <= '0;
      level_last    <= 1'b0;
      level_two     <= 1'b0;
      level_three   <= 1'b0;
      level_four    <= 1'b0;
      accepts       <= '0;
      wr_committed  <= 1'b0;
      release_seen  <= '0;
      wr_level      <= '0;
    end else begin
      release_seen <= from_gray(release_gray_sync);
      wr_level     <= write_level;
      level_held   <= write_level;
      level_last   <= level_held >= pointer_t'(DEPTH - 1);
      level_two    <= level_held >= pointer_t'(DEPTH - 2);
      level_three  <= level_held >= pointer_t'(DEPTH - 3);
      level_four   <= level_held >= pointer_t'(DEPTH - 4);
      accepts      <= {accepts[0], write_accept};
      full         <= level_last
                   || (level_two && (|accepts || write_accept))
                   || (level_three && ((accepts[1] && accepts[0]) || (|accepts && write_accept)))
                   || (level_four && &accepts && write_accept);
      wr_committed <= wr_commit && !wr_start && !wr_broken;

      if (wr_start) begin
        write_address <= commit_target[DEPTH_LOG2-1:0];
        write_count   <= commit_target;
        broken        <= 1'b0;
      end else begin
        write_address <= write_next[DEPTH_LOG2-1:0];
        write_count   <= write_next;
        if (wr_en && !write_accept) broken <= 1'b1;
        if (wr_commit) begin
          broken <= 1'b1;
          if (!wr_broken) commit_target <= write_next;
        end
      end
    end
  end

  if (SINGLE_CLOCK) begin : g_commit_pointer
    assign commit_gray = to_gray(commit_target);
  end else begin : g_commit_stepped
    eth_fifo_pointer #(.BITS(DEPTH_LOG2 + 1)) u_commit_pointer (
      .clk    (wr_clk),
      .rst_n  (wr_rst_n),
      .target (commit_target),
      .gray   (commit_gray)
    );
  end

  // ==========================================================================
  // Storage
  // ==========================================================================
  // Deep FIFOs take block RAM and shallow ones LUT RAM. A word is written at
  // least three rd_clk edges before the committed pointer that covers it is
  // seen on the read side, so the write to read path is not a same-cycle path.
  logic [DEPTH_LOG2-1:0] fetch_address;
  logic                  fetch;
  logic [WIDTH-1:0]      ram_data;

  if (DEPTH_LOG2 > 6) begin : g_block
    logic [WIDTH-1:0] memory [DEPTH];

    always_ff @(posedge wr_clk) begin
      if (write_accept) memory[write_address] <= wr_data;
    end

    always_ff @(posedge rd_clk) begin
      if (fetch) ram_data <= memory[fetch_address];
    end
  end else begin : g_lut
    (* ram_style = "distributed" *) logic [WIDTH-1:0] memory [DEPTH];

    always_ff @(posedge wr_clk) begin
      if (write_accept) memory[write_address] <= wr_data;
    end

    always_ff @(posedge rd_clk) begin
      if (fetch) ram_data <= memory[fetch_address];
    end
  end

  // ==========================================================================
  // Read side
  // ==========================================================================
  // The RAM output feeds a fabric register, because the block RAM's own
  // clock-to-output leaves too little of the 6 ns period at 167 MHz. A word
  // moves on to rd_data only while rd_present_enable allows it. The test for
  // a committed word is registered, so a fetch is followed by an idle cycle
  // while the test catches up. Every reader needs less than half a word a
  // cycle (125 MB/s into 72 MHz is 0.43).
  pointer_t fetch_pointer;
  pointer_t fetch_gray;
  pointer_t consume_pointer;
  pointer_t commit_gray_sync;
  pointer_t commit_seen;
  logic     ram_valid;
  logic     available;
  logic     fetched;
  logic     move;
  logic     consume;

  if (SINGLE_CLOCK) begin : g_commit_direct
    assign commit_gray_sync = commit_gray;
  end else begin : g_commit_sync
    for (genvar i = 0; i <= DEPTH_LOG2; i++) begin : g_bit
      sync_bit u_sync (.clk(rd_clk), .rst_n(rd_rst_n), .d(commit_gray[i]), .q(commit_gray_sync[i]));
    end
  end

  assign consume       = rd_valid && rd_ready;
  assign move          = ram_valid && rd_present_enable && (!rd_valid || rd_ready);
  assign fetch         = available && !fetched && (!ram_valid || move);
  assign fetch_address = fetch_pointer[DEPTH_LOG2-1:0];

  always_ff @(posedge rd_clk) begin
    if (move) rd_data <= ram_data;
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      fetch_pointer   <= '0;
      fetch_gray      <= '0;
      consume_pointer <= '0;
      commit_seen     <= '0;
      available       <= 1'b0;
      fetched         <= 1'b0;
      ram_valid       <= 1'b0;
      rd_valid        <= 1'b0;
    end else begin
      commit_seen <= commit_gray_sync;
      available   <= fetch_gray != commit_seen;
      fetched     <= fetch;

      if (fetch) begin
        fetch_pointer <= fetch_pointer + 1'b1;
        fetch_gray    <= to_gray(fetch_pointer + 1'b1);
      end
      if (consume) consume_pointer <= consume_pointer + 1'b1;
      ram_valid <= fetch || (ram_valid && !move);
      rd_valid  <= move || (rd_valid && !rd_ready);
    end
  end

  // The read pointer moves at most one word a cycle, so its Gray code is
  // registered as it is and changes in one bit at a time
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) release_gray <= '0;
    else           release_gray <= to_gray(consume_pointer);
  end

`ifndef SYNTHESIS
  // Protocol checks
  always @(posedge wr_clk) begin
    if (wr_start && (wr_en || wr_commit))
      $error("eth_frame_fifo: start together with a write or commit");
    if (write_level > pointer_t'(DEPTH - 1))
      $error("eth_frame_fifo: more words than the FIFO holds");
  end
`endif

endmodule
