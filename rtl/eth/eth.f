// ============================================================================
// eth.f : Ethernet MAC sources, after rtl/common
// ============================================================================
rtl/eth/eth_pkg.sv
rtl/eth/eth_fifo_pointer.sv
rtl/eth/eth_settings_sync.sv
rtl/eth/eth_frame_fifo.sv
rtl/eth/eth_rx_frame.sv
rtl/eth/eth_tx_frame.sv
rtl/eth/eth_mdio.sv
rtl/eth/eth_regs.sv
rtl/eth/eth_rgmii_io.sv
rtl/eth/eth_mac_core.sv
rtl/eth/eth_mac.sv
