// ============================================================================
// clock_monitor.sv : counts one clock against a ref_clk window
// ============================================================================

module clock_monitor (
  input  logic        window_toggle,  // ref_clk domain, flips once a window

  input  logic        mon_clk,
  input  logic        mon_rst_n,

  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic [23:0] count           // core_clk domain, cycles in the last window
);

  // Local reset release
  // The domain reset comes from one register, so the monitor, which is
  // placed wherever its counter fits, releases its own copy of it. keep
  // stops Yosys from merging the copies of different blocks.
  logic local_rst_n;
  logic release_meta;

  (* keep *) always_ff @(posedge mon_clk or negedge mon_rst_n) begin
    if (!mon_rst_n) {local_rst_n, release_meta} <= 2'b00;
    else            {local_rst_n, release_meta} <= {release_meta, 1'b1};
  end

  // Window edge into the monitored domain
  logic window_sync;
  logic window_seen;

  sync_bit u_window (.clk(mon_clk), .rst_n(local_rst_n), .d(window_toggle), .q(window_sync));

  // Count and snapshot
  logic [23:0] running;
  logic [23:0] snapshot;
  logic        snapshot_valid;
  logic        snapshot_ready;

  always_ff @(posedge mon_clk or negedge local_rst_n) begin
    if (!local_rst_n) begin
      window_seen    <= 1'b0;
      running        <= '0;
      snapshot       <= '0;
      snapshot_valid <= 1'b0;
    end else begin
      window_seen <= window_sync;
      if (snapshot_valid && snapshot_ready) snapshot_valid <= 1'b0;
      if (window_sync != window_seen) begin
        snapshot       <= running + 24'd1;
        snapshot_valid <= 1'b1;
        running        <= '0;
      end else begin
        running <= running + 24'd1;
      end
    end
  end

  // To core_clk
  logic        core_valid;
  logic [23:0] core_data;

  cdc_handshake #(.WIDTH(24)) u_count (
    .src_clk   (mon_clk),
    .src_rst_n (local_rst_n),
    .src_valid (snapshot_valid),
    .src_data  (snapshot),
    .src_ready (snapshot_ready),
    .dst_clk   (core_clk),
    .dst_rst_n (core_rst_n),
    .dst_valid (core_valid),
    .dst_data  (core_data)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)     count <= '0;
    else if (core_valid) count <= core_data;
  end

endmodule
