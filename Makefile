# ============================================================================
# Makefile : build, test and release targets of the card
# ============================================================================

BUILD    ?= build
SEED     ?= 10
SEEDS    ?= 1 2 3 4 5 6
JOBS     ?= 4
PYTHON   ?= python3
export BUILD

TOP      := upf_top
RTL_LIST := rtl/files.f
LPF      := constraints/upf.lpf

.PHONY: all lint test ci model model-test study synth pnr pack seeds release clean resets-check resets-cases

all: lint test

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------
lint:
	mkdir -p $(BUILD)/lint
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM \
	  tb/models/ecp5_sim.sv -f $(RTL_LIST) --top-module $(TOP) 2>&1 | tee $(BUILD)/lint/verilator.log
	@! grep -q '^%Error' $(BUILD)/lint/verilator.log

# ----------------------------------------------------------------------------
# Reset fan-out and synchronizer inputs
# ----------------------------------------------------------------------------
resets-check:
	mkdir -p $(BUILD)/resets
	rm -f $(BUILD)/resets/$(TOP).json
	TOP=$(TOP) RTL_LIST=$(RTL_LIST) OUT=$(BUILD)/resets/$(TOP).json \
	  yosys -q -l $(BUILD)/resets/yosys.log -c flow/resets.tcl
	$(PYTHON) flow/check_resets.py --waivers flow/resets_waivers.tsv \
	  $(BUILD)/resets/$(TOP).json > $(BUILD)/resets/report.txt; \
	  status=$$?; cat $(BUILD)/resets/report.txt; exit $$status

resets-cases:
	bash tests/cases/resets/run_cases.sh $(BUILD)/resets/cases

# ----------------------------------------------------------------------------
# Synthesis, place and route, bitstream
# ----------------------------------------------------------------------------
$(BUILD)/synth/$(TOP).json: $(shell cat $(RTL_LIST) 2>/dev/null | grep -v '^[-+]') $(RTL_LIST) flow/synth.tcl
	mkdir -p $(BUILD)/synth
	rm -f $@
	TOP=$(TOP) RTL_LIST=$(RTL_LIST) OUT=$@.partial yosys -q -l $(BUILD)/synth/yosys.log -c flow/synth.tcl
	$(PYTHON) flow/check_synth.py $(BUILD)/synth/yosys.log
	mv $@.partial $@

synth: $(BUILD)/synth/$(TOP).json

$(BUILD)/pnr/seed$(SEED)/$(TOP).config: $(BUILD)/synth/$(TOP).json $(LPF) flow/pnr.sh
	bash flow/pnr.sh $< $(LPF) $(SEED) $(dir $@)

pnr: $(BUILD)/pnr/seed$(SEED)/$(TOP).config

$(BUILD)/pnr/seed$(SEED)/$(TOP).bit: $(BUILD)/pnr/seed$(SEED)/$(TOP).config
	ecppack --compress --input $< --bit $@

pack: $(BUILD)/pnr/seed$(SEED)/$(TOP).bit

seeds: synth
	printf '%s\n' $(SEEDS) | xargs -P 6 -I{} $(MAKE) --no-print-directory pack SEED={}

# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------
test:
	bash flow/ci_steps.sh

ci: test

clean:
	rm -rf $(BUILD)/*

# ----------------------------------------------------------------------------
# Fragments of the units, models and testbenches
# ----------------------------------------------------------------------------
# A missing fragment leaves its targets undefined, so the CI step that calls
# them fails.
-include model/model.mk
-include model/tests/tests.mk
-include formal/model.mk
-include tb/unit/io/unit.mk
-include tb/unit/table/unit.mk
-include tb/unit/meter/unit.mk
-include tb/unit/lane/unit.mk
-include tb/unit/uplink/unit.mk
-include tb/top/top.mk

# ----------------------------------------------------------------------------
# Release checks
# ----------------------------------------------------------------------------
-include flow/release.mk
-include flow/ooc/ooc.mk
