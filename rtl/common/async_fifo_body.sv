// ============================================================================
// async_fifo_body.sv : dual-clock FIFO with Gray-coded pointers
// ============================================================================

// The joint reset comes from outside. FIFOs between the same two resets can
// share one cdc_reset_join, because every join on the same pair of resets
// runs in step.
module async_fifo_body #(
  parameter int WIDTH      = 32,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic                  wr_clk,
  input  logic                  wr_rst_n,
  input  logic                  wr_run,
  input  logic                  wr_clear,
  input  logic                  wr_en,
  input  logic [WIDTH-1:0]      wr_data,
  output logic                  wr_full,
  output logic [DEPTH_LOG2:0]   wr_level,

  input  logic                  rd_clk,
  input  logic                  rd_rst_n,
  input  logic                  rd_run,
  input  logic                  rd_clear,
  input  logic                  rd_en,
  output logic [WIDTH-1:0]      rd_data,
  output logic                  rd_empty,
  output logic [DEPTH_LOG2:0]   rd_level
);

  localparam int                DEPTH = 1 << DEPTH_LOG2;
  localparam logic [DEPTH_LOG2:0] FULL_LEVEL = (DEPTH_LOG2 + 1)'(DEPTH);

  typedef logic [DEPTH_LOG2:0] pointer_t;

  function automatic pointer_t to_gray(pointer_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic pointer_t from_gray(pointer_t value);
    pointer_t result;
    result[DEPTH_LOG2] = value[DEPTH_LOG2];
    for (int i = DEPTH_LOG2 - 1; i >= 0; i--) result[i] = result[i + 1] ^ value[i];
    return result;
  endfunction

  // Storage and pointers
  // Each side registers the other side's Gray pointer after the synchronizer
  // and keeps its own pointer plus one in a register too, so both outcomes
  // of its own access (pointer, Gray code, level and flag) are ready before
  // the enable, which picks one of the two in the last LUT before the flops.
  // The flags compare Gray codes, and the other side's pointer is decoded
  // only for the level, which Yosys removes where the level is not used.
  // The extra register makes each side see the other one cycle later, which
  // only makes the flags more cautious.
  logic [WIDTH-1:0] memory [DEPTH];

  pointer_t write_binary;
  pointer_t write_gray;
  pointer_t read_gray_sync;
  pointer_t read_gray_seen;
  pointer_t read_seen;
  pointer_t write_step;
  pointer_t write_gray_step;
  pointer_t read_gray_full;
  logic     write_full_flag;
  logic     write_accept;

  pointer_t read_binary;
  pointer_t read_gray;
  pointer_t write_gray_sync;
  pointer_t write_gray_seen;
  pointer_t write_seen;
  pointer_t read_step;
  pointer_t read_gray_step;
  logic     read_empty_flag;
  logic     read_accept;

  // Write side
  // The Gray pointers are sampled in the other clock, so they take the
  // synchronous clear of the joint reset and never an asynchronous one.
  for (genvar i = 0; i <= DEPTH_LOG2; i++) begin : g_read_gray_sync
    sync_bit u_sync (.clk(wr_clk), .rst_n(wr_rst_n), .d(read_gray[i]), .q(read_gray_sync[i]));
  end

  // The FIFO is full when the pointers differ in the top bit only
  assign write_accept    = wr_en && !wr_full;
  assign write_gray_step = to_gray(write_step);
  assign read_gray_full  = read_gray_seen ^ to_gray(FULL_LEVEL);
  assign read_seen       = from_gray(read_gray_seen);

  always_ff @(posedge wr_clk) begin
    if (write_accept) memory[write_binary[DEPTH_LOG2-1:0]] <= wr_data;
  end

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      write_binary <= '0;
      write_step   <= pointer_t'(1);
      write_gray   <= '0;
    end else if (write_accept) begin
      write_binary <= write_step;
      write_step   <= write_step + 1'b1;
      write_gray   <= write_gray_step;
    end
  end

  // wr_full is forced while the side is stopped, which the reset does at
  // once, so the pointer seen and the flag are only cleared while stopped,
  // through the flip-flops' set/reset input. The level is an output and
  // keeps its reset.
  always_ff @(posedge wr_clk) begin
    if (!wr_run) begin
      read_gray_seen  <= '0;
      write_full_flag <= 1'b0;
    end else begin
      read_gray_seen  <= read_gray_sync;
      write_full_flag <= write_accept ? write_gray_step == read_gray_full
                                      : write_gray == read_gray_full;
    end
  end

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n)    wr_level <= '0;
    else if (!wr_run) wr_level <= '0;
    else              wr_level <= (write_accept ? write_step : write_binary) - read_seen;
  end

  assign wr_full = write_full_flag || !wr_run;

  // Read side
  for (genvar i = 0; i <= DEPTH_LOG2; i++) begin : g_write_gray_sync
    sync_bit u_sync (.clk(rd_clk), .rst_n(rd_rst_n), .d(write_gray[i]), .q(write_gray_sync[i]));
  end

  assign read_accept    = rd_en && !rd_empty;
  assign read_gray_step = to_gray(read_step);

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      read_binary <= '0;
      read_step   <= pointer_t'(1);
      read_gray   <= '0;
    end else if (read_accept) begin
      read_binary <= read_step;
      read_step   <= read_step + 1'b1;
      read_gray   <= read_gray_step;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (!rd_run) begin
      write_gray_seen <= '0;
      read_empty_flag <= 1'b1;
    end else begin
      write_gray_seen <= write_gray_sync;
      read_empty_flag <= read_accept ? write_gray_seen == read_gray_step
                                     : write_gray_seen == read_gray;
    end
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n)    rd_level <= '0;
    else if (!rd_run) rd_level <= '0;
    else              rd_level <= write_seen - (read_accept ? read_step : read_binary);
  end

  assign rd_empty   = read_empty_flag || !rd_run;
  assign write_seen = from_gray(write_gray_seen);

  // An entry is written at least three rd_clk edges before its pointer is
  // seen on the read side, so the memory to rd_data path is bounded by the
  // pointer synchronizer and is not a same-cycle path.
  assign rd_data = memory[read_binary[DEPTH_LOG2-1:0]];

`ifndef SYNTHESIS
  // Overflow and underflow checks
  /* verilator lint_off SYNCASYNCNET */
  always @(posedge wr_clk) begin
    if (wr_rst_n && wr_en && wr_full)
      $error("async_fifo: write while full");
  end

  always @(posedge rd_clk) begin
    if (rd_rst_n && rd_en && rd_empty)
      $error("async_fifo: read while empty");
  end
  /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
