// ============================================================================
// async_fifo.sv : dual-clock FIFO with its own joint reset
// ============================================================================

module async_fifo #(
  parameter int WIDTH      = 32,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic                  wr_clk,
  input  logic                  wr_rst_n,
  input  logic                  wr_en,
  input  logic [WIDTH-1:0]      wr_data,
  output logic                  wr_full,
  output logic [DEPTH_LOG2:0]   wr_level,

  input  logic                  rd_clk,
  input  logic                  rd_rst_n,
  input  logic                  rd_en,
  output logic [WIDTH-1:0]      rd_data,
  output logic                  rd_empty,
  output logic [DEPTH_LOG2:0]   rd_level
);

  logic wr_run;
  logic wr_clear;
  logic rd_run;
  logic rd_clear;

  cdc_reset_join u_reset_join (
    .a_clk   (wr_clk),
    .a_rst_n (wr_rst_n),
    .a_run   (wr_run),
    .a_clear (wr_clear),
    .b_clk   (rd_clk),
    .b_rst_n (rd_rst_n),
    .b_run   (rd_run),
    .b_clear (rd_clear)
  );

  async_fifo_body #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2)) u_body (.*);

endmodule
