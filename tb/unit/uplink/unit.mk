# ============================================================================
# unit.mk : uplink lane unit testbench and lint
# ============================================================================

UPLINK_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
UPLINK_BUILD ?= $(UPLINK_ROOT)/build/uplink/unit
UPLINK_RTL    = $(UPLINK_ROOT)/rtl/pkg/upf_pkg.sv $(UPLINK_ROOT)/rtl/lane/dl_lane_pkg.sv \
                $(UPLINK_ROOT)/rtl/uplink/ul_lane_pkg.sv \
                $(addprefix $(UPLINK_ROOT)/rtl/common/, sync_2ff.sv reset_sync.sv reset_local.sv \
                  handshake_sync.sv report_sync.sv receive_lag.sv) \
                $(addprefix $(UPLINK_ROOT)/rtl/lane/, dl_ram.sv dl_fifo.sv dl_tx.sv class0_excuse.sv) \
                $(UPLINK_ROOT)/rtl/egress/egress_port.sv \
                $(addprefix $(UPLINK_ROOT)/rtl/uplink/, ul_ingress.sv ul_reply.sv ul_commit.sv \
                  ul_lane.sv)
UPLINK_TB     = $(UPLINK_ROOT)/tb/unit/uplink/tb_ul_lane.sv
UPLINK_TB_INC = $(UPLINK_ROOT)/tb/models/wire_times.svh
UPLINK_VLT    = $(UPLINK_ROOT)/tb/unit/uplink/lint.vlt

.PHONY: uplink-unit uplink-lint uplink-ooc

uplink-lint:
	verilator --lint-only -Wall $(UPLINK_VLT) $(UPLINK_RTL) --top-module ul_lane

$(UPLINK_BUILD)/Vtb_ul_lane: $(UPLINK_RTL) $(UPLINK_TB) $(UPLINK_TB_INC)
	mkdir -p $(UPLINK_BUILD)
	verilator --binary --timing --timescale 1ns/1fs -j 3 --output-split-cfuncs 0 -Wno-fatal -Wno-lint -Wno-style \
	  -I$(UPLINK_ROOT)/tb/models --top-module tb_ul_lane --Mdir $(UPLINK_BUILD) -o Vtb_ul_lane \
	  $(UPLINK_RTL) $(UPLINK_TB)

uplink-unit: $(UPLINK_BUILD)/Vtb_ul_lane
	$(UPLINK_BUILD)/Vtb_ul_lane

# Out-of-context timing, clocks a third above the card
uplink-ooc:
	$(MAKE) --no-print-directory ooc OOC_UNITS=ul_lane
