// ============================================================================
// link_stats.sv : per-link statistics counters, 3400h
// ============================================================================

module link_stats #(
  parameter int                LINKS  = 5,
  parameter int                EVENTS = 4,
  parameter logic [EVENTS-1:0] WIDE   = 4'b1011
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  // register slave, 3400h to 35FFh
  input  logic        reg_sel,
  input  logic        reg_write,
  input  logic [8:2]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // event pulses, at most one a cycle each
  input  logic [LINKS-1:0][EVENTS-1:0] event_pulse
);

  localparam int COUNTERS    = LINKS * EVENTS;
  localparam int INDEX_BITS  = $clog2(COUNTERS);
  localparam int EVENT_BITS  = $clog2(EVENTS);

  // ==========================================================================
  // Pending counts
  // ==========================================================================
  // A counter is folded into its RAM word once every COUNTERS cycles, and a
  // register read holds the fold for one cycle, so a fold comes at most 27
  // cycles after the last one while reads are at least four cycles apart.
  // A wide event can fire every cycle and keeps five bits of pending count.
  // A narrow one fires at most once a TLP, eight cycles apart, and keeps
  // three.
  localparam logic [4:0] WIDE_MASK   = 5'b11111;
  localparam logic [4:0] NARROW_MASK = 5'b00111;

  logic [COUNTERS-1:0][4:0] pending;
  logic [INDEX_BITS-1:0]    scan;
  logic                     fold_valid;
  logic [INDEX_BITS-1:0]    fold_index;
  logic [4:0]               fold_amount;
  logic                     clearing;
  logic                     read_now;
  logic [INDEX_BITS-1:0]    read_index;

  logic                     read_wait;
  logic [COUNTERS-1:0]      event_flat;

  assign event_flat = event_pulse;
  logic                     clear_start;

  assign read_now    = reg_sel && !reg_ack && !reg_write && !read_wait;
  assign clear_start = reg_sel && !reg_ack && reg_write;
  assign read_index = INDEX_BITS'(reg_addr[8:6]) * INDEX_BITS'(EVENTS) + INDEX_BITS'(reg_addr[EVENT_BITS+1:2]);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pending     <= '0;
      scan        <= '0;
      fold_valid  <= 1'b0;
      fold_index  <= '0;
      fold_amount <= '0;
    end else begin
      fold_valid <= 1'b0;
      for (int index = 0; index < COUNTERS; index++) begin
        if (event_flat[index])
          pending[index] <= (pending[index] + 5'd1) & (WIDE[index % EVENTS] ? WIDE_MASK : NARROW_MASK);
      end
      // A clear drops the pending counts and restarts the scan at counter 0,
      // so that the sweep below meets every counter exactly once
      if (clear_start) begin
        pending <= '0;
        scan    <= '0;
      end else if (!read_now) begin
        fold_valid  <= 1'b1;
        fold_index  <= scan;
        fold_amount <= pending[scan] + 5'(event_flat[scan]);
        pending[scan] <= '0;
        scan <= (scan == INDEX_BITS'(COUNTERS - 1)) ? '0 : scan + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Counter RAM
  // ==========================================================================
  // LUT RAM has no reset, so a sweep writes zero into every word after a core
  // reset or a clear, and a word not yet swept reads as zero.
  logic [31:0]           counter [COUNTERS];
  logic [INDEX_BITS-1:0] clear_index;
  logic [INDEX_BITS-1:0] ram_index;
  logic [31:0]           ram_value;
  logic                  ram_we;
  logic [31:0]           ram_wdata;

  assign ram_index = read_wait ? read_index : fold_index;
  assign ram_value = counter[ram_index];

  always_comb begin
    ram_we    = fold_valid;
    ram_wdata = ram_value + 32'(fold_amount);
    if (clearing && fold_index >= clear_index) ram_wdata = 32'(fold_amount);
  end

  always_ff @(posedge core_clk) begin
    if (ram_we) counter[fold_index] <= ram_wdata;
  end

  // ==========================================================================
  // Registers
  // ==========================================================================
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reg_ack     <= 1'b0;
      reg_rdata   <= '0;
      read_wait   <= 1'b0;
      clearing    <= 1'b1;
      clear_index <= '0;
    end else begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
      read_wait <= read_now;

      if (clearing && fold_valid && fold_index == clear_index) begin
        clear_index <= clear_index + 1'b1;
        if (clear_index == INDEX_BITS'(COUNTERS - 1)) clearing <= 1'b0;
      end

      // A read is taken in its second cycle, when no fold holds the RAM port
      if (clear_start) begin
        reg_ack     <= 1'b1;
        clearing    <= 1'b1;
        clear_index <= '0;
      end
      if (read_wait) begin
        reg_ack <= 1'b1;
        if (reg_addr[8:6] < 3'(LINKS) && reg_addr[5:2] < 4'(EVENTS) &&
            !(clearing && read_index >= clear_index))
          reg_rdata <= ram_value;
      end
    end
  end

  logic unused;
  assign unused = ^reg_wdata;

endmodule
