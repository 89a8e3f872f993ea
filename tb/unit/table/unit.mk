# ============================================================================
# unit.mk : stream table unit testbench
# ============================================================================

TABLE_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
TABLE_BUILD ?= $(TABLE_ROOT)/build/table/unit
TABLE_JOBS  ?= 3

TABLE_SOURCES := \
  $(TABLE_ROOT)/rtl/common/sync_2ff.sv \
  $(TABLE_ROOT)/rtl/common/reset_sync.sv \
  $(TABLE_ROOT)/rtl/common/reset_local.sv \
  $(TABLE_ROOT)/rtl/common/handshake_sync.sv \
  $(TABLE_ROOT)/rtl/common/async_fifo.sv \
  $(wildcard $(TABLE_ROOT)/rtl/table/*.sv) \
  $(TABLE_ROOT)/tb/models/sram_nobl.sv \
  $(TABLE_ROOT)/tb/unit/table/tb_stream_table.sv

# Placement model, called from the testbench
TABLE_MODEL := \
  $(TABLE_ROOT)/model/hash.cpp \
  $(TABLE_ROOT)/model/table.cpp \
  $(TABLE_ROOT)/tb/unit/table/table_model_dpi.cpp

TABLE_DEPENDS := $(TABLE_SOURCES) $(TABLE_MODEL) $(TABLE_ROOT)/model/upf_model.h \
  $(TABLE_ROOT)/model/hash_consts.h

TABLE_VERILATOR := verilator --binary --timing -j $(TABLE_JOBS) --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  -I$(TABLE_ROOT)/rtl/table --top-module tb_stream_table -CFLAGS -I$(TABLE_ROOT)/model

.PHONY: table-unit table-unit-selfcheck table-lint table-pads

# Full configuration, then one that allows a single move so that the
# two-move insertion is refused, then a fill of the whole table against the
# model with a copy left by a clk_sram reset on the way, and clk_sram resets
# inside a start-up clear cut to 4,096 words
table-unit: $(TABLE_BUILD)/main/tb_stream_table $(TABLE_BUILD)/refuse/tb_stream_table \
            $(TABLE_BUILD)/fill/tb_stream_table $(TABLE_BUILD)/clearcut/tb_stream_table
	$(TABLE_BUILD)/main/tb_stream_table | tee $(TABLE_BUILD)/main.log
	tail -n 1 $(TABLE_BUILD)/main.log | grep -q ' 0 failed$$'
	$(TABLE_BUILD)/refuse/tb_stream_table | tee $(TABLE_BUILD)/refuse.log
	tail -n 1 $(TABLE_BUILD)/refuse.log | grep -q ' 0 failed$$'
	$(TABLE_BUILD)/fill/tb_stream_table | tee $(TABLE_BUILD)/fill.log
	tail -n 1 $(TABLE_BUILD)/fill.log | grep -q ' 0 failed$$'
	$(TABLE_BUILD)/clearcut/tb_stream_table | tee $(TABLE_BUILD)/clearcut.log
	tail -n 1 $(TABLE_BUILD)/clearcut.log | grep -q ' 0 failed$$'

$(TABLE_BUILD)/main/tb_stream_table: $(TABLE_DEPENDS)
	mkdir -p $(TABLE_BUILD)/main
	$(TABLE_VERILATOR) -Mdir $(TABLE_BUILD)/main -o tb_stream_table $(TABLE_SOURCES) $(TABLE_MODEL)

$(TABLE_BUILD)/refuse/tb_stream_table: $(TABLE_DEPENDS)
	mkdir -p $(TABLE_BUILD)/refuse
	$(TABLE_VERILATOR) -GCHAIN_MAX=1 -GCOMMANDS=60 -Mdir $(TABLE_BUILD)/refuse -o tb_stream_table \
	  $(TABLE_SOURCES) $(TABLE_MODEL)

$(TABLE_BUILD)/fill/tb_stream_table: $(TABLE_DEPENDS)
	mkdir -p $(TABLE_BUILD)/fill
	$(TABLE_VERILATOR) -GFILL_STREAMS=32768 -Mdir $(TABLE_BUILD)/fill -o tb_stream_table \
	  $(TABLE_SOURCES) $(TABLE_MODEL)

$(TABLE_BUILD)/clearcut/tb_stream_table: $(TABLE_DEPENDS)
	mkdir -p $(TABLE_BUILD)/clearcut
	$(TABLE_VERILATOR) -GCLEAR_WORDS=4096 -GCLEAR_CUTS=1 -Mdir $(TABLE_BUILD)/clearcut -o tb_stream_table \
	  $(TABLE_SOURCES) $(TABLE_MODEL)

# The SRAM model is built one cycle slower than the controller, which must
# make the testbench fail. A controller built for a capture latency of two
# places writes directly behind reads, and the model must report the
# missing deselect cycle.
table-unit-selfcheck: $(TABLE_BUILD)/skew/tb_stream_table $(TABLE_BUILD)/turnaround/tb_stream_table
	! $(TABLE_BUILD)/skew/tb_stream_table > $(TABLE_BUILD)/skew.log 2>&1
	grep -q 'sram_nobl: \|FAIL' $(TABLE_BUILD)/skew.log
	! $(TABLE_BUILD)/turnaround/tb_stream_table > $(TABLE_BUILD)/turnaround.log 2>&1
	grep -q 'sram_nobl: write follows a read without a deselect cycle' $(TABLE_BUILD)/turnaround.log

$(TABLE_BUILD)/skew/tb_stream_table: $(TABLE_DEPENDS)
	mkdir -p $(TABLE_BUILD)/skew
	$(TABLE_VERILATOR) -GMODEL_RD_LAT=4 -GCOMMANDS=20 -Mdir $(TABLE_BUILD)/skew -o tb_stream_table \
	  $(TABLE_SOURCES) $(TABLE_MODEL)

$(TABLE_BUILD)/turnaround/tb_stream_table: $(TABLE_DEPENDS)
	mkdir -p $(TABLE_BUILD)/turnaround
	$(TABLE_VERILATOR) -GSRAM_RD_LAT=2 -GCOMMANDS=20 -Mdir $(TABLE_BUILD)/turnaround -o tb_stream_table \
	  $(TABLE_SOURCES) $(TABLE_MODEL)

table-lint:
	verilator --lint-only -Wall -I$(TABLE_ROOT)/rtl/table \
	  $(filter $(TABLE_ROOT)/rtl/%,$(TABLE_SOURCES)) --top-module stream_table

# The SRAM pad registers must be packed into the I/O logic of their pins
TABLE_PADS := $(TABLE_ROOT)/build/table/pads

table-pads:
	mkdir -p $(TABLE_PADS)
	grep -E '"(sram_[a-z_]+|osc_25|led)' $(TABLE_ROOT)/constraints/upf.lpf | grep -v FREQUENCY > $(TABLE_PADS)/pads.lpf
	echo 'FREQUENCY PORT "osc_25" 150.0 MHz;' >> $(TABLE_PADS)/pads.lpf
	yosys -q -l $(TABLE_PADS)/yosys.log -p "read_slang -D SYNTHESIS -I $(TABLE_ROOT)/rtl/table \
	  $(TABLE_ROOT)/rtl/io/ecp5_blackbox.sv $(TABLE_ROOT)/rtl/table/sram_phy.sv \
	  $(TABLE_ROOT)/tb/unit/table/sram_phy_pads.sv --top sram_phy_pads; \
	  synth_ecp5 -nowidelut -top sram_phy_pads -json $(TABLE_PADS)/pads.json"
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --placer static --json $(TABLE_PADS)/pads.json \
	  --lpf $(TABLE_PADS)/pads.lpf --pack-only --write $(TABLE_PADS)/packed.json -l $(TABLE_PADS)/nextpnr.log
	python3 $(TABLE_ROOT)/tb/unit/table/check_pads.py $(TABLE_PADS)/packed.json
