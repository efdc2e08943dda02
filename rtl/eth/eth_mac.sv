// ============================================================================
// eth_mac.sv : Gigabit Ethernet MAC on RGMII with FIFOs and MDIO
// ============================================================================

module eth_mac #(
  parameter logic [47:0] MAC_ADDRESS_RESET = 48'h0200_0000_0001,
  parameter int          PHY_RESET_CYCLES  = 1_048_576
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        eth_rx_clk,
  input  logic        eth_rx_rst_n,
  input  logic        eth_tx_clk,
  input  logic        eth_tx_rst_n,

  // RGMII, eth_rx_clk is RXC
  input  logic        eth_rx_ctl,
  input  logic [3:0]  eth_rxd,
  output logic        eth_txc,
  output logic        eth_tx_ctl,
  output logic [3:0]  eth_txd,

  // PHY management
  output logic        eth_mdc,
  output logic        eth_mdio_out,
  output logic        eth_mdio_drive,
  input  logic        eth_mdio_in,
  output logic        eth_reset_n,

  // Station address, core_clk
  output logic [47:0] mac_address,

  // Register slave
  input  logic        reg_sel,
  input  logic        reg_write,
  input  logic [7:2]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Trigger receive port
  output logic        trigger_rx_valid,
  input  logic        trigger_rx_ready,
  output logic [31:0] trigger_rx_data,
  output logic        trigger_rx_last,
  output logic [1:0]  trigger_rx_bytes,

  // Bulk receive port
  output logic        bulk_rx_valid,
  input  logic        bulk_rx_ready,
  output logic [31:0] bulk_rx_data,
  output logic        bulk_rx_last,
  output logic [1:0]  bulk_rx_bytes,

  // Transmit port
  input  logic        tx_valid,
  output logic        tx_ready,
  input  logic [31:0] tx_data,
  input  logic        tx_last,
  input  logic [1:0]  tx_bytes
);

  logic [4:0] rx_rise;
  logic [4:0] rx_fall;
  logic [4:0] tx_rise;
  logic [4:0] tx_fall;

  eth_rgmii_io u_io (
    .eth_rx_clk (eth_rx_clk),
    .eth_rx_ctl (eth_rx_ctl),
    .eth_rxd    (eth_rxd),
    .rx_rise    (rx_rise),
    .rx_fall    (rx_fall),
    .eth_tx_clk (eth_tx_clk),
    .tx_rise    (tx_rise),
    .tx_fall    (tx_fall),
    .eth_txc    (eth_txc),
    .eth_tx_ctl (eth_tx_ctl),
    .eth_txd    (eth_txd)
  );

  eth_mac_core #(
    .MAC_ADDRESS_RESET (MAC_ADDRESS_RESET),
    .PHY_RESET_CYCLES  (PHY_RESET_CYCLES)
  ) u_core (
    .*
  );

endmodule
