# ============================================================================
# top.mk : build and run the top-level testbench
# ============================================================================

BUILD        ?= build
TB_DIR       := $(BUILD)/tb
TB_JOBS      ?= 3
TB_TIMEOUT   ?= 900
TB_PLUSARGS  ?=

TB_SHORT     := $(shell cat tests/cases/top/short.list)
TB_LONG_LIST ?= tests/cases/top/long.list

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
TB_RTL       := $(filter-out +%,$(shell cat rtl/files.f))
TB_DUT       ?= $(TB_RTL) tb/models/ecp5_sim.sv tb/models/sram_nobl.sv
TB_BENCH     := tb/top/tb_regs_pkg.sv tb/top/tb_frame_pkg.sv tb/top/tb_model_pkg.sv \
                tb/models/rgmii_phy.sv tb/models/qspi_host.sv tb/top/tb_top.sv
TB_CXX       ?= $(sort $(wildcard model/*.cpp)) tb/top/tb_model_dpi.cpp

# The table clear after a card reset is cut to 4,096 words where upf_top
# passes CLEAR_WORDS down; the full clear costs 3.5 ms of simulated time.
TB_DEFINES   ?= $(if $(shell grep -l CLEAR_WORDS rtl/io/upf_top.sv),+define+TB_CLEAR_WORDS=4096)

# Each test is a C++ function of its own (run_test forks it), so the files
# are compiled one by one, not in TB_JOBS groups, to keep every job busy.
TB_OPT       ?= -O1

TB_VFLAGS     = --binary --timing -j $(TB_JOBS) --output-groups 0 --top-module tb_top -o tb_top \
                --timescale 1ns/1fs -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
                -Irtl/table -Itb/top -Itb/models $(TB_DEFINES) \
                -CFLAGS "-std=c++17 -I$(abspath model)" \
                -MAKEFLAGS "OPT_FAST=$(TB_OPT) OPT_SLOW=-O0 OPT_GLOBAL=-O1"

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: tb-build tb-short tb-long tb-more

$(TB_DIR)/obj/tb_top: $(TB_DUT) $(TB_BENCH) $(TB_CXX) $(wildcard tb/top/*.svh) tb/models/fcs_forge.svh \
                      tb/top/top.mk
	@mkdir -p $(TB_DIR)/obj
	verilator $(TB_VFLAGS) --Mdir $(TB_DIR)/obj $(TB_DUT) $(TB_BENCH) $(TB_CXX)

tb-build: $(TB_DIR)/obj/tb_top

tb-short: tb-build
	bash tb/top/run_tests.sh $(TB_DIR)/obj/tb_top $(TB_DIR)/short $(TB_JOBS) $(TB_TIMEOUT) \
	    "$(TB_PLUSARGS)" $(TB_SHORT)

tb-long: tb-build
	bash tb/top/run_tests.sh $(TB_DIR)/obj/tb_top $(TB_DIR)/long $(TB_JOBS) 36000 \
	    "+long +timeout_us=20000000 $(TB_PLUSARGS)" --list $(TB_LONG_LIST)

# The register, command, error and management tests of
# tests/cases/top/coverage.list, in a build of their own
tb-more:
	$(MAKE) --no-print-directory tb-build TB_DIR=$(BUILD)/tbmore \
	    TB_DEFINES="+define+TB_MORE_TESTS $(TB_DEFINES)"
	bash tb/top/run_tests.sh $(BUILD)/tbmore/obj/tb_top $(BUILD)/tbmore/run $(TB_JOBS) $(TB_TIMEOUT) \
	    "$(TB_PLUSARGS)" $(shell cat tests/cases/top/coverage.list)
