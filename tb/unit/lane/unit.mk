# ============================================================================
# unit.mk : downlink lane unit testbench and lint
# ============================================================================

LANE_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
LANE_BUILD  ?= $(LANE_ROOT)/build/lane/unit
LANE_RTL     = $(LANE_ROOT)/rtl/pkg/upf_pkg.sv \
               $(addprefix $(LANE_ROOT)/rtl/common/, sync_2ff.sv reset_sync.sv reset_local.sv handshake_sync.sv \
                 report_sync.sv receive_lag.sv) \
               $(addprefix $(LANE_ROOT)/rtl/lane/, dl_lane_pkg.sv dl_ram.sv dl_fifo.sv dl_ingress.sv \
                 class0_excuse.sv dl_commit.sv dl_tx.sv dl_regs.sv) \
               $(LANE_ROOT)/rtl/egress/egress_port.sv $(LANE_ROOT)/rtl/lane/dl_lane.sv
LANE_TB      = $(LANE_ROOT)/tb/unit/lane/tb_dl_lane.sv $(LANE_ROOT)/tb/unit/lane/lane_exit.cpp
LANE_TB_INC  = $(LANE_ROOT)/tb/models/wire_times.svh
LANE_VLT     = $(LANE_ROOT)/tb/unit/lane/lint.vlt

.PHONY: lane-unit lane-lint

lane-lint:
	verilator --lint-only -Wall $(LANE_VLT) $(LANE_RTL) --top-module dl_lane

$(LANE_BUILD)/Vtb_dl_lane: $(LANE_RTL) $(LANE_TB) $(LANE_TB_INC)
	mkdir -p $(LANE_BUILD)
	verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --output-split-cfuncs 0 \
	  -I$(LANE_ROOT)/tb/models --top-module tb_dl_lane --Mdir $(LANE_BUILD) -o Vtb_dl_lane \
	  $(LANE_RTL) $(LANE_TB)

lane-unit: $(LANE_BUILD)/Vtb_dl_lane
	$(LANE_BUILD)/Vtb_dl_lane

# Out-of-context timing, clocks a third above the card
.PHONY: lane-ooc
lane-ooc:
	$(MAKE) --no-print-directory ooc OOC_UNITS=dl_lane
