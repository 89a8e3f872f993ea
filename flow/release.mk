# ============================================================================
# release.mk : full-size release checks of the card
# ============================================================================

YOSYS_ECP5     := $(shell yosys-config --datdir 2>/dev/null)/ecp5
SHIPPING_BIT   ?= $(BUILD)/pnr/seed$(SEED)/$(TOP).bit
UPGRADE_BIT    ?= $(SHIPPING_BIT)
CROSSINGS_LOG  ?= $(BUILD)/pnr/seed$(SEED)/nextpnr.log
RELEASE_BUILD  ?= $(BUILD)/release

.PHONY: fourstate fourstate-build netlist gatesim gatesim-models gatesim-units coverage crossings flash startup usage release

# ----------------------------------------------------------------------------
# Four-state run after card reset
# ----------------------------------------------------------------------------
# The card reset hold is shortened as in the top-level testbench. The table
# clear keeps its shipped length unless FOURSTATE_CLEAR_WORDS is given.
FOURSTATE_TIMEOUT     ?= 9000
FOURSTATE_CLEAR_WORDS ?=
FOURSTATE_DEFINES     := $(if $(FOURSTATE_CLEAR_WORDS),-DFOURSTATE_CLEAR_WORDS=$(FOURSTATE_CLEAR_WORDS))

# The build alone runs in CI, so that a construct Icarus cannot read is
# found when it is written.
fourstate-build:
	mkdir -p $(BUILD)/fourstate
	iverilog -g2012 -o $(BUILD)/fourstate/fourstate.vvp -s fourstate_tb $(FOURSTATE_DEFINES) \
	  -c $(RTL_LIST) tb/models/ecp5_sim.sv tb/models/sram_nobl.sv flow/fourstate/fourstate_tb.sv \
	  > $(BUILD)/fourstate/iverilog.log 2>&1 || \
	  { grep -v 'sorry: constant selects\|unique0 qualities' $(BUILD)/fourstate/iverilog.log; \
	    echo "fourstate: FAIL, Icarus cannot build the design"; exit 1; }

fourstate: fourstate-build
	timeout $(FOURSTATE_TIMEOUT) vvp -n $(BUILD)/fourstate/fourstate.vvp > $(BUILD)/fourstate/run.log 2>&1; \
	  status=$$?; grep '^fourstate:' $(BUILD)/fourstate/run.log; \
	  [ $$status -eq 0 ] || { echo "fourstate: FAIL, vvp exit $$status"; exit 1; }
	grep -q '^fourstate: PASS' $(BUILD)/fourstate/run.log

# ----------------------------------------------------------------------------
# Netlist simulation
# ----------------------------------------------------------------------------
# The ECP5 library of Yosys is read in place. The project models give the
# PLL, delay and DDR cells, which Yosys declares only as black boxes, and
# cells_extra.v gives DP16KD, MULT18X18D and a TRELLIS_IO that builds. Every
# cell of the netlist is checked for a model before the build, because a
# black box simulates with its outputs at zero.
GATESIM_TIMEOUT ?= 14400
GATESIM_MODELS  ?= tb/models/ecp5_sim.sv flow/gatesim/cells_extra.v $(YOSYS_ECP5)/cells_sim.v
GATESIM_DUT     := $(GATESIM_MODELS) $(BUILD)/gatesim/$(TOP).v tb/models/sram_nobl.sv

$(BUILD)/gatesim/$(TOP).v: $(BUILD)/synth/$(TOP).json
	mkdir -p $(dir $@)
	yosys -q -l $(BUILD)/gatesim/write_verilog.log -p "read_json $<; write_verilog -noattr $@"

netlist: $(BUILD)/gatesim/$(TOP).v

gatesim-models: $(BUILD)/synth/$(TOP).json
	$(PYTHON) flow/gatesim/check_models.py $< -- $(GATESIM_MODELS)

gatesim: gatesim-models $(BUILD)/gatesim/$(TOP).v
	start=$$(date +%s); \
	$(MAKE) --no-print-directory tb-short BUILD=$(BUILD)/gatesim TB_SHORT="smoke uplink_smoke" \
	  TB_TIMEOUT=$(GATESIM_TIMEOUT) TB_DUT="$(GATESIM_DUT)" \
	  TB_DEFINES="+define+TB_STUB +define+TB_NO_TAP -I$(YOSYS_ECP5) -Wno-MODDUP -Wno-SPECIFYIGN"; \
	status=$$?; \
	echo "gatesim: smoke and uplink_smoke on the synthesized netlist, build and run $$(( $$(date +%s) - start )) s"; \
	exit $$status

# Single units are synthesized alone with the card's options and simulated
# beside their RTL, a check of the cell models in about a minute.
GATESIM_UNITS  := $(BUILD)/gatesim/units
GATESIM_VFLAGS := --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                  -Wno-MODDUP -Wno-SPECIFYIGN -I$(YOSYS_ECP5) -Itb/unit/io
GATESIM_RX     := rtl/pkg/upf_pkg.sv rtl/common/sync_2ff.sv rtl/common/reset_sync.sv rtl/common/reset_local.sv \
                  rtl/common/async_fifo.sv rtl/io/eth_crc_pkg.sv rtl/io/rgmii_rx.sv \
                  rtl/io/clock_monitor.sv rtl/io/rx_counters.sv rtl/io/rx_port.sv

gatesim-units:
	rm -rf $(GATESIM_UNITS)
	mkdir -p $(GATESIM_UNITS)
	RTL_LIST=$(RTL_LIST) OUT=$(GATESIM_UNITS) yosys -q -l $(GATESIM_UNITS)/yosys.log -c flow/gatesim/unit.tcl
	$(PYTHON) flow/gatesim/check_models.py $(GATESIM_UNITS)/*.json -- $(GATESIM_MODELS)
	verilator $(GATESIM_VFLAGS) --top-module tb_rx_port_netlist --Mdir $(GATESIM_UNITS)/rx_port -o run \
	  $(GATESIM_MODELS) $(GATESIM_UNITS)/rx_port_netlist.v $(GATESIM_RX) tb/unit/io/rgmii_source.sv \
	  flow/gatesim/tb_rx_port_netlist.sv > $(GATESIM_UNITS)/rx_port.log 2>&1 || \
	  { grep -A3 '%Error' $(GATESIM_UNITS)/rx_port.log; exit 1; }
	timeout 300 $(GATESIM_UNITS)/rx_port/run > $(GATESIM_UNITS)/rx_port/run.log 2>&1; status=$$?; \
	  grep -E '^gatesim-units|Fatal' $(GATESIM_UNITS)/rx_port/run.log; exit $$status
	verilator $(GATESIM_VFLAGS) --top-module tb_dl_ram_netlist --Mdir $(GATESIM_UNITS)/dl_ram -o run \
	  $(GATESIM_MODELS) $(addprefix $(GATESIM_UNITS)/dl_ram_, ring.v desc.v state.v) rtl/lane/dl_ram.sv \
	  flow/gatesim/tb_dl_ram_netlist.sv > $(GATESIM_UNITS)/dl_ram.log 2>&1 || \
	  { grep -A3 '%Error' $(GATESIM_UNITS)/dl_ram.log; exit 1; }
	timeout 300 $(GATESIM_UNITS)/dl_ram/run > $(GATESIM_UNITS)/dl_ram/run.log 2>&1; status=$$?; \
	  grep -E '^gatesim-units|Fatal' $(GATESIM_UNITS)/dl_ram/run.log; exit $$status

# ----------------------------------------------------------------------------
# Line coverage
# ----------------------------------------------------------------------------
# The long list comes first, in the order of its full-length run times, so
# that the slowest tests start first. run_coverage.sh drops repeated names.
COVERAGE_TESTS    ?= $(shell awk '!/^\#/ && NF { print $$1 }' $(TB_LONG_LIST)) $(TB_SHORT) \
                     $(shell cat tests/cases/top/coverage.list)
COVERAGE_MINIMUM  ?= 90
COVERAGE_PLUSARGS ?=

# With the coverage counters on, some long tests at short size take far more
# than the 900 s of a short test. sram_reset took 75 minutes with five tests
# side by side on a loaded machine, so each test gets two hours.
COVERAGE_TIMEOUT  ?= 7200

coverage:
	$(MAKE) --no-print-directory tb-build BUILD=$(BUILD)/coverage \
	  TB_DEFINES="flow/coverage/bench_off.vlt --coverage-line +define+TB_MORE_TESTS $(TB_DEFINES)"
	bash flow/coverage/run_coverage.sh $(BUILD)/coverage/tb/obj/tb_top $(BUILD)/coverage \
	  $(TB_JOBS) $(COVERAGE_TIMEOUT) $(COVERAGE_MINIMUM) "$(COVERAGE_PLUSARGS)" $(COVERAGE_TESTS)

# ----------------------------------------------------------------------------
# Clock crossings of a routed run
# ----------------------------------------------------------------------------
crossings:
	$(PYTHON) flow/check_crossings.py $(CROSSINGS_LOG) flow/crossings.tsv

# ----------------------------------------------------------------------------
# Configuration flash image
# ----------------------------------------------------------------------------
# A 128 Mbit flash is assumed. The upgrade image boots from address 0, and
# the jump command at the top of the flash falls back to the shipping image
# at FALLBACK_ADDR. ecpmulti aborts when a golden image has no second chained
# input, so the shipping image is also chained at SECOND_ADDR.
FLASH_MBIT     ?= 128
FALLBACK_ADDR  ?= 0x400000
SECOND_ADDR    ?= 0x800000

flash:
	mkdir -p $(BUILD)/flash
	test -f $(SHIPPING_BIT) || { echo "flash: no shipping bitstream at $(SHIPPING_BIT)"; exit 1; }
	test -f $(UPGRADE_BIT) || { echo "flash: no upgrade bitstream at $(UPGRADE_BIT)"; exit 1; }
	@if [ "$(UPGRADE_BIT)" = "$(SHIPPING_BIT)" ]; then \
	  echo "flash: no upgrade image exists yet, so the shipping bitstream also stands in for it"; fi
	ecpmulti --flashsize $(FLASH_MBIT) \
	  --input $(UPGRADE_BIT) --input $(SHIPPING_BIT) --address $(SECOND_ADDR) \
	  --golden $(SHIPPING_BIT) --goldenaddr $(FALLBACK_ADDR) \
	  --output $(BUILD)/flash/$(TOP)_flash.bin > $(BUILD)/flash/ecpmulti.log 2>&1 || \
	  { grep -v '^bitstream' $(BUILD)/flash/ecpmulti.log; exit 1; }
	$(PYTHON) flow/flash/check_flash.py $(BUILD)/flash/$(TOP)_flash.bin $(FLASH_MBIT) \
	  upgrade=0x000000 fallback=$(FALLBACK_ADDR) refresh=$(SECOND_ADDR)

# ----------------------------------------------------------------------------
# Start-up with the card's own reset and table clear
# ----------------------------------------------------------------------------
# The card reset is held for its full 2^18 oscillator cycles and the stream
# table clears all 524,288 words, which costs 14 ms of simulated time.
STARTUP_TESTS ?= smoke uplink_smoke

startup:
	$(MAKE) --no-print-directory tb-short BUILD=$(BUILD)/startup TB_SHORT="$(STARTUP_TESTS)" \
	  TB_TIMEOUT=$(GATESIM_TIMEOUT) TB_DEFINES="+define+TB_HOLD_LOG2=18"

# ----------------------------------------------------------------------------
# Cells per unit
# ----------------------------------------------------------------------------
usage: $(BUILD)/synth/$(TOP).json
	$(PYTHON) tools/unit_usage.py $<

# ----------------------------------------------------------------------------
# Release
# ----------------------------------------------------------------------------
# Every step runs in a fresh build folder, even after an earlier failure, and
# its log is kept. A step that cannot run counts as a failure. The figure of a
# step is the last log line that matches its pattern. After synthesis the
# place-and-route seeds and the simulations run side by side in five groups,
# each on one to four cores.
RELEASE_LOGS := $(RELEASE_BUILD)/logs
RELEASE_MAKE := $(MAKE) --no-print-directory BUILD=$(RELEASE_BUILD)

# step name pattern command...
RELEASE_STEP = step() { \
  name=$$1; pattern=$$2; shift 2; echo "=== $$name"; start=$$(date +%s); \
  ( "$$@" ) > $(RELEASE_LOGS)/$$name.log 2>&1; status=$$?; \
  figure=$$(grep -E -- "$$pattern" $(RELEASE_LOGS)/$$name.log | tail -n 1 | sed 's/^[[:space:]]*//'); \
  [ -n "$$figure" ] || figure=$$(grep -v '^[[:space:]]*$$' $(RELEASE_LOGS)/$$name.log | tail -n 1 | sed 's/^[[:space:]]*//'); \
  verdict=PASS; [ $$status -eq 0 ] || verdict=FAIL; \
  printf '%-16s %-6s %7s  %s\n' "$$name" "$$verdict" "$$(( $$(date +%s) - start )) s" \
    "$$(printf '%s' "$$figure" | cut -c1-96)" >> $(RELEASE_BUILD)/summary.txt; \
  tail -n 3 $(RELEASE_LOGS)/$$name.log; }

release:
	rm -rf $(RELEASE_BUILD)
	mkdir -p $(RELEASE_LOGS)
	@printf '%-16s %-6s %7s  %s\n' step result time figure > $(RELEASE_BUILD)/summary.txt
	@$(RELEASE_STEP); step synth 'LUT4 +[0-9]+ of' $(RELEASE_MAKE) synth
	@$(RELEASE_STEP); step usage '^unit_usage:' $(RELEASE_MAKE) usage
	@$(RELEASE_STEP); \
	( printf '%s\n' $(SEEDS) | xargs -P 4 -I{} sh -c 'start=$$(date +%s); \
	    $(RELEASE_MAKE) pack SEED={} > $(RELEASE_LOGS)/pnr-seed{}.log 2>&1; \
	    echo $$? $$(( $$(date +%s) - start )) > $(RELEASE_LOGS)/pnr-seed{}.status' ) & \
	( step tb-long 'passed, [0-9]+ failed' $(RELEASE_MAKE) tb-long ) & \
	( step gatesim '^gatesim:' $(RELEASE_MAKE) gatesim ) & \
	( step coverage '^coverage: (PASS|FAIL)' $(RELEASE_MAKE) coverage ) & \
	( step startup 'passed, [0-9]+ failed' $(RELEASE_MAKE) startup; \
	  step fourstate '^fourstate: (PASS|FAIL)' $(RELEASE_MAKE) fourstate; \
	  step model-study '.' $(RELEASE_MAKE) model-study; \
	  step model '.' $(RELEASE_MAKE) model ) & \
	wait
	@for seed in $(SEEDS); do \
	  set -- $$(cat $(RELEASE_LOGS)/pnr-seed$$seed.status 2>/dev/null || echo 1 0); \
	  verdict=PASS; [ "$$1" = 0 ] || verdict=FAIL; \
	  figure=$$(grep -E 'clk_sram|check_pnr:' $(RELEASE_LOGS)/pnr-seed$$seed.log | tail -n 1 | sed 's/^[[:space:]]*//'); \
	  printf '%-16s %-6s %7s  %s\n' pnr-seed$$seed $$verdict "$$2 s" "$$(printf '%s' "$$figure" | cut -c1-96)" \
	    >> $(RELEASE_BUILD)/summary.txt; \
	done
	@$(RELEASE_STEP); for seed in $(SEEDS); do \
	  step crossings-seed$$seed 'failing$$' \
	    $(PYTHON) flow/check_crossings.py $(RELEASE_BUILD)/pnr/seed$$seed/nextpnr.log flow/crossings.tsv; \
	done
	@$(RELEASE_STEP); step flash '^flash:' $(RELEASE_MAKE) flash SEED=$(SEED)
	@echo
	@cat $(RELEASE_BUILD)/summary.txt
	@awk 'NR > 1 && $$2 != "PASS" { failed = 1 } END { exit failed }' $(RELEASE_BUILD)/summary.txt
