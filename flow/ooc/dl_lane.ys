# ============================================================================
# dl_lane.ys : out-of-context synthesis of one downlink lane
# ============================================================================

read_slang rtl/pkg/upf_pkg.sv rtl/lane/dl_lane_pkg.sv rtl/common/sync_2ff.sv rtl/common/reset_sync.sv rtl/common/reset_local.sv rtl/common/handshake_sync.sv rtl/common/report_sync.sv rtl/common/receive_lag.sv rtl/lane/dl_ram.sv rtl/lane/dl_fifo.sv rtl/lane/dl_ingress.sv rtl/lane/class0_excuse.sv rtl/lane/dl_commit.sv rtl/lane/dl_tx.sv rtl/lane/dl_regs.sv rtl/egress/egress_port.sv rtl/lane/dl_lane.sv --top dl_lane

synth_ecp5 -nowidelut -top dl_lane
