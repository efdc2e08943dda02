// ============================================================================
// cdc_handshake.sv : toggle request/acknowledge word crossing
// ============================================================================

module cdc_handshake #(
  parameter int WIDTH = 32
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_valid,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_ready,

  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic             dst_valid,
  output logic [WIDTH-1:0] dst_data
);

  // Joint reset
  logic src_run;
  logic src_clear;
  logic dst_run;
  logic dst_clear;

  cdc_reset_join u_reset_join (
    .a_clk   (src_clk),
    .a_rst_n (src_rst_n),
    .a_run   (src_run),
    .a_clear (src_clear),
    .b_clk   (dst_clk),
    .b_rst_n (dst_rst_n),
    .b_run   (dst_run),
    .b_clear (dst_clear)
  );

  // Power-on reset
  // The toggles and the held data are sampled across the boundary, so a reset
  // of one side alone clears them only through the joint reset. Their
  // asynchronous reset acts only while both sides are in reset, when neither
  // samples them, so they hold defined values before either clock has run.
  logic both_rst_n;

  assign both_rst_n = src_rst_n | dst_rst_n;

  // Source side
  logic             request;
  logic             acknowledge_sync;
  logic [WIDTH-1:0] hold_data;
  logic             busy;
  logic             request_sync;
  logic             acknowledge;
  logic             arrived;

  assign busy      = request != acknowledge_sync;
  assign src_ready = src_run && !busy;

  always_ff @(posedge src_clk or negedge both_rst_n) begin
    if (!both_rst_n) begin
      request   <= 1'b0;
      hold_data <= '0;
    end else if (src_clear) begin
      request   <= 1'b0;
      hold_data <= '0;
    end else if (src_valid && src_ready) begin
      request   <= ~request;
      hold_data <= src_data;
    end
  end

  sync_bit u_acknowledge_sync (.clk(src_clk), .rst_n(src_rst_n), .d(acknowledge),
                               .q(acknowledge_sync));

  // Destination side
  sync_bit u_request_sync (.clk(dst_clk), .rst_n(dst_rst_n), .d(request), .q(request_sync));

  assign arrived = dst_run && (request_sync != acknowledge);

  always_ff @(posedge dst_clk or negedge both_rst_n) begin
    if (!both_rst_n)    acknowledge <= 1'b0;
    else if (dst_clear) acknowledge <= 1'b0;
    else if (arrived)   acknowledge <= request_sync;
  end

  // hold_data is captured only after the request toggle has crossed, and it
  // stays put until the acknowledge returns, so hold_data to dst_data is a
  // multicycle path. The held data check below covers it.
  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      dst_valid <= 1'b0;
      dst_data  <= '0;
    end else if (dst_clear) begin
      dst_valid <= 1'b0;
      dst_data  <= '0;
    end else begin
      dst_valid <= arrived;
      if (arrived) dst_data <= hold_data;
    end
  end

`ifndef SYNTHESIS
  // Held data check
  logic             was_busy;
  logic [WIDTH-1:0] was_data;

  always_ff @(posedge src_clk or negedge both_rst_n) begin
    if (!both_rst_n) begin
      was_busy <= 1'b0;
      was_data <= '0;
    end else begin
      was_busy <= busy && !src_clear;
      was_data <= hold_data;
    end
  end

  always @(posedge src_clk) begin
    if (was_busy && !src_clear && hold_data != was_data)
      $error("cdc_handshake: source data changed while the request was in flight");
  end
`endif

endmodule
