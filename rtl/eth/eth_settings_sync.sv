// ============================================================================
// eth_settings_sync.sv : settings carried again and again to another clock
// ============================================================================

// Both sides are reset by the core reset (the destination takes its own
// synchronized copy), so no joint reset is needed, and the destination
// register only loads. hold is captured when the previous word has been
// acknowledged and stays put until the next acknowledge returns, so hold to
// dst_data is a two-flop-delayed path. The held word check below covers it.
module eth_settings_sync #(
  parameter int WIDTH = 32
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic [WIDTH-1:0] src_data,

  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic             dst_valid,
  output logic [WIDTH-1:0] dst_data
);

  // Source side
  logic             request;
  logic             acknowledge_sync;
  logic [WIDTH-1:0] hold;
  logic             idle;

  assign idle = request == acknowledge_sync;

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n)  request <= 1'b0;
    else if (idle)   request <= ~request;
  end

  always_ff @(posedge src_clk) begin
    if (idle) hold <= src_data;
  end

  // Destination side
  logic request_sync;
  logic acknowledge;
  logic arrived;

  sync_bit u_request_sync (.clk(dst_clk), .rst_n(dst_rst_n), .d(request), .q(request_sync));
  sync_bit u_acknowledge_sync (.clk(src_clk), .rst_n(src_rst_n), .d(acknowledge),
                               .q(acknowledge_sync));

  assign arrived = request_sync != acknowledge;

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      acknowledge <= 1'b0;
      dst_valid   <= 1'b0;
      dst_data    <= '0;
    end else begin
      acknowledge <= request_sync;
      dst_valid   <= arrived;
      if (arrived) dst_data <= hold;
    end
  end

`ifndef SYNTHESIS
  // Held word check
  logic             was_busy;
  logic [WIDTH-1:0] was_hold;

  always_ff @(posedge src_clk) begin
    was_busy <= !idle;
    was_hold <= hold;
  end

  always @(posedge src_clk) begin
    if (was_busy && !idle && hold != was_hold)
      $error("eth_settings_sync: held word changed while it was in flight");
  end
`endif

endmodule
