# ============================================================================
# egress_n6.ys : out-of-context synthesis of one N6 egress port
# ============================================================================

read_slang rtl/pkg/upf_pkg.sv rtl/lane/dl_lane_pkg.sv rtl/common/sync_2ff.sv rtl/common/reset_sync.sv rtl/common/handshake_sync.sv rtl/common/report_sync.sv rtl/lane/dl_ram.sv rtl/lane/dl_tx.sv rtl/egress/egress_port.sv --top egress_port -G SKIP_BYTES=0 -G REPLIES=0

synth_ecp5 -nowidelut -top egress_port
