// ============================================================================
// tb_four_state.sv : no unknown control output after reset, Icarus
// ============================================================================

`timescale 1ns/1ps

module tb_four_state;
  logic core_clk = 0, core_rst_n = 0;
  always #7 core_clk = ~core_clk;
  logic [1:0][2:0] src_ready = '0;
  logic [1:0] snk_valid = '0, snk_sop = '0, snk_eop = '0;
  logic [1:0][145:0] snk_desc = '0;
  logic [1:0][31:0] snk_data = '0;
  wire trig_rx_ready, bulk_rx_ready, tx_valid, tx_last, vc1_release, bus_req, bus_write, reg_ack;
  wire [31:0] tx_data, bus_wdata, reg_rdata;
  wire [1:0] tx_bytes;
  wire [1:0] src_valid, src_sop, src_eop;
  wire [1:0][1:0] src_kind;
  wire [1:0][145:0] src_desc;
  wire [1:0][31:0] src_data;
  wire [1:0][2:0] snk_ready;
  wire [2:0] vc1_release_port;
  wire [15:2] bus_addr;
  host_bridge dut (.core_clk(core_clk), .core_rst_n(core_rst_n),
    .trig_rx_valid(1'b0), .trig_rx_ready(trig_rx_ready), .trig_rx_data(32'h0), .trig_rx_last(1'b0), .trig_rx_bytes(2'b0),
    .bulk_rx_valid(1'b0), .bulk_rx_ready(bulk_rx_ready), .bulk_rx_data(32'h0), .bulk_rx_last(1'b0), .bulk_rx_bytes(2'b0),
    .tx_valid(tx_valid), .tx_ready(1'b1), .tx_data(tx_data), .tx_last(tx_last), .tx_bytes(tx_bytes), .mac_address(48'h0),
    .src_valid(src_valid), .src_ready(src_ready), .src_sop(src_sop), .src_eop(src_eop), .src_kind(src_kind),
    .src_desc(src_desc), .src_data(src_data), .src_vc1_release(1'b0),
    .snk_valid(snk_valid), .snk_ready(snk_ready), .snk_sop(snk_sop), .snk_eop(snk_eop), .snk_desc(snk_desc),
    .snk_data(snk_data), .vc1_release(vc1_release), .vc1_release_port(vc1_release_port),
    .bus_req(bus_req), .bus_write(bus_write), .bus_addr(bus_addr), .bus_wdata(bus_wdata), .bus_ack(1'b0), .bus_rdata(32'h0),
    .reg_sel(1'b0), .reg_write(1'b0), .reg_addr(6'h0), .reg_wdata(32'h0), .reg_ack(reg_ack), .reg_rdata(reg_rdata));
  wire flash_cs_n, flash_mosi, flash_ack, stats_ack;
  wire [31:0] flash_rdata, stats_rdata;

  flash_ctrl u_flash (.core_clk(core_clk), .core_rst_n(core_rst_n),
    .reg_sel(1'b0), .reg_write(1'b0), .reg_addr(6'h0), .reg_wdata(32'h0), .reg_ack(flash_ack),
    .reg_rdata(flash_rdata), .flash_cs_n(flash_cs_n), .flash_mosi(flash_mosi), .flash_miso(1'b0));

  link_stats u_stats (.core_clk(core_clk), .core_rst_n(core_rst_n),
    .reg_sel(1'b0), .reg_write(1'b0), .reg_addr(7'h0), .reg_wdata(32'h0), .reg_ack(stats_ack),
    .reg_rdata(stats_rdata), .event_pulse(20'h0));

  wire jtag_ack, arbiter_req, arbiter_write, host_ack;
  wire [15:2] arbiter_addr;
  wire [31:0] arbiter_wdata, jtag_rdata, host_rdata;

  reg_arbiter u_arbiter (.core_clk(core_clk), .core_rst_n(core_rst_n),
    .host_req(bus_req), .host_write(bus_write), .host_addr(bus_addr), .host_wdata(bus_wdata),
    .host_ack(host_ack), .host_rdata(host_rdata),
    .jtag_req(1'b0), .jtag_write(1'b0), .jtag_addr(14'h0), .jtag_wdata(32'h0), .jtag_ack(jtag_ack),
    .jtag_rdata(jtag_rdata), .bus_req(arbiter_req), .bus_write(arbiter_write), .bus_addr(arbiter_addr),
    .bus_wdata(arbiter_wdata), .bus_ack(1'b0), .bus_rdata(32'h0));

  // Every input is driven, so only a register left without a reset can be unknown
  initial begin
    #30 core_rst_n = 1;
    repeat (20) @(posedge core_clk);
    if ((^{trig_rx_ready, bulk_rx_ready, tx_valid, src_valid, snk_ready, vc1_release, bus_req, reg_ack,
           src_sop, src_eop, tx_last, bus_write, vc1_release_port, flash_cs_n, flash_mosi,
           u_flash.flash_clock, flash_ack, stats_ack, host_ack, jtag_ack, arbiter_req}) === 1'bx)
      $display("FAIL unknown control output");
    else $display("PASS no unknown control output");
    $finish;
  end
endmodule
