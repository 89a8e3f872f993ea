+incdir+rtl/table
rtl/pkg/upf_pkg.sv
rtl/io/eth_crc_pkg.sv
rtl/lane/dl_lane_pkg.sv
rtl/uplink/ul_lane_pkg.sv
rtl/common/sync_2ff.sv
rtl/common/reset_sync.sv
rtl/common/reset_local.sv
rtl/common/pulse_sync.sv
rtl/common/handshake_sync.sv
rtl/common/report_sync.sv
rtl/common/receive_lag.sv
rtl/common/async_fifo.sv
rtl/common/reg_slice.sv
rtl/common/bus_slice.sv
rtl/common/bus_tap.sv
rtl/io/ecp5_blackbox.sv
rtl/io/pll_tx.sv
rtl/io/pll_core.sv
rtl/io/reset_ctrl.sv
rtl/io/rgmii_rx.sv
rtl/io/clock_monitor.sv
rtl/io/rx_counters.sv
rtl/io/rx_port.sv
rtl/io/rgmii_tx.sv
rtl/io/qspi_slave.sv
rtl/io/regbus_master.sv
rtl/io/reg_decode.sv
rtl/io/mdio_master.sv
rtl/io/global_regs.sv
rtl/table/stream_hash.sv
rtl/table/table_fifo.sv
rtl/table/sram_phy.sv
rtl/table/table_sched.sv
rtl/table/table_lookup.sv
rtl/table/table_counter.sv
rtl/table/table_maint.sv
rtl/table/table_host.sv
rtl/table/stream_table.sv
rtl/meter/meter_bank.sv
rtl/session/session_table.sv
rtl/lane/dl_ram.sv
rtl/lane/dl_fifo.sv
rtl/lane/dl_regs.sv
rtl/lane/dl_ingress.sv
rtl/lane/class0_excuse.sv
rtl/lane/dl_commit.sv
rtl/lane/dl_tx.sv
rtl/egress/egress_port.sv
rtl/lane/dl_lane.sv
rtl/uplink/ul_ingress.sv
rtl/uplink/ul_reply.sv
rtl/uplink/ul_commit.sv
rtl/uplink/ul_lane.sv
rtl/core/upf_core.sv
rtl/io/upf_top.sv
