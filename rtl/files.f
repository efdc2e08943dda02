rtl/common/sync_bit.sv
rtl/common/cdc_reset_side.sv
rtl/common/cdc_reset_join.sv
rtl/common/cdc_handshake.sv
rtl/common/async_fifo_body.sv
rtl/common/async_fifo.sv
rtl/clock/clock_ring.sv
rtl/clock/reset_ctrl.sv
rtl/lane/gear/rx_gearbox.sv
rtl/lane/gear/tx_gearbox.sv
rtl/lane/gear/eye_finder.sv
rtl/lane/gear/pair_ctrl.sv
rtl/lane/gear/lane_gear.sv
rtl/lane/core/lane_pkg.sv
rtl/lane/core/enc8b10b.sv
rtl/lane/core/dec8b10b.sv
rtl/lane/core/deskew.sv
rtl/lane/core/os_rx.sv
rtl/lane/core/os_tx.sv
rtl/lane/core/prbs_check.sv
rtl/lane/core/ltssm.sv
rtl/lane/core/event_counter.sv
rtl/lane/core/link_regs.sv
rtl/lane/core/link_core.sv
rtl/regs/bus_slice.sv
rtl/regs/jtag_bridge.sv
rtl/regs/clock_monitor.sv
rtl/regs/global_regs.sv
rtl/tl/tx/tx_pkg.sv
rtl/tl/tx/tx_payload_ram.sv
rtl/tl/tx/tx_store.sv
rtl/tl/tx/tx_queue.sv
rtl/tl/tx/tx_ingest.sv
rtl/tl/tx/tx_arbiter.sv
rtl/tl/tx/tx_engine.sv
rtl/tl/tx/tx_assembler.sv
rtl/tl/link/ll_tx_pkg.sv
rtl/tl/link/ll_tx_ram.sv
rtl/tl/link/ll_tx_replay.sv
rtl/tl/link/ll_tx_dllp.sv
rtl/tl/link/ll_tx_framer.sv
rtl/tl/link/ll_tx.sv
rtl/tl/link/ll_rx_crc_pkg.sv
rtl/tl/rx/rx_pkg.sv
rtl/tl/rx/rx_ram.sv
rtl/tl/rx/rx_ingress.sv
rtl/tl/rx/rx_queue.sv
rtl/tl/rx/rx_vc1.sv
rtl/tl/rx/rx_credits.sv
rtl/tl/rx/rx_counters.sv
rtl/tl/rx/rx_path.sv
rtl/tl/link/ll_rx_frame.sv
rtl/tl/link/ll_rx_dllp.sv
rtl/tl/link/ll_rx_seq.sv
rtl/tl/link/ll_rx.sv
rtl/tl/link/link_layer.sv
rtl/tl/top/tl_event_counters.sv
rtl/tl/top/traffic_port.sv
rtl/tl/top/tl_link.sv
rtl/host/reg_arbiter.sv
rtl/host/host_reads.sv
rtl/host/host_rx.sv
rtl/host/host_trigger_rx.sv
rtl/host/host_tx.sv
rtl/host/host_bridge.sv
rtl/host/flash_ctrl.sv
rtl/host/link_stats.sv
rtl/xbar/xbar_pkg.sv
rtl/xbar/xbar_route.sv
rtl/xbar/xbar_input.sv
rtl/xbar/xbar_output.sv
rtl/xbar/xbar_regs.sv
rtl/xbar/xbar_schedule.sv
rtl/xbar/xbar_table.sv
rtl/xbar/xbar.sv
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
rtl/top/crossbar_slice.sv
rtl/top/rootcard_top.sv
