rtl/host/reg_arbiter.sv
rtl/host/host_reads.sv
rtl/host/host_rx.sv
rtl/host/host_trigger_rx.sv
rtl/host/host_tx.sv
rtl/host/host_bridge.sv
rtl/host/flash_ctrl.sv
rtl/host/link_stats.sv
