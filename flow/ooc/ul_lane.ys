# ============================================================================
# ul_lane.ys : out-of-context synthesis of one uplink lane
# ============================================================================

read_slang rtl/pkg/upf_pkg.sv rtl/lane/dl_lane_pkg.sv rtl/uplink/ul_lane_pkg.sv rtl/common/sync_2ff.sv rtl/common/reset_sync.sv rtl/common/reset_local.sv rtl/common/handshake_sync.sv rtl/common/report_sync.sv rtl/common/receive_lag.sv rtl/lane/dl_ram.sv rtl/lane/dl_fifo.sv rtl/lane/dl_tx.sv rtl/egress/egress_port.sv rtl/uplink/ul_ingress.sv rtl/uplink/ul_reply.sv rtl/lane/class0_excuse.sv rtl/uplink/ul_commit.sv rtl/uplink/ul_lane.sv --top ul_lane

synth_ecp5 -nowidelut -top ul_lane
