# ============================================================================
# unit.mk : meter bank and session table testbenches
# ============================================================================

UNIT_BUILD ?= build/unit
BENCH_SEED ?= 1
VERILATOR  ?= verilator
UNIT_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 3

METER_SOURCES   := rtl/common/sync_2ff.sv rtl/meter/meter_bank.sv tb/unit/meter/tb_meter_bank.sv
READS_SOURCES   := rtl/common/sync_2ff.sv rtl/meter/meter_bank.sv tb/unit/meter/tb_meter_reads.sv
SESSION_SOURCES := rtl/common/sync_2ff.sv rtl/session/session_table.sv tb/unit/session/tb_session_table.sv

.PHONY: unit-meter-session unit-meter unit-meter-reads unit-session unit-four-state

unit-meter-session: unit-meter unit-meter-reads unit-session unit-four-state

# Short ticks with now near its wrap, then the shipping tick of 90 cycles.
unit-meter: $(METER_SOURCES)
	mkdir -p $(UNIT_BUILD)
	$(VERILATOR) $(UNIT_FLAGS) --top-module tb_meter_bank -GCYCLES_PER_TICK=16 -GNOW_RESET=16\'hFF00 \
	    -Mdir $(UNIT_BUILD)/meter_fast -o tb_meter_bank $(METER_SOURCES)
	$(UNIT_BUILD)/meter_fast/tb_meter_bank +seed=$(BENCH_SEED) +verilator+quiet
	$(VERILATOR) $(UNIT_FLAGS) --top-module tb_meter_bank -GCYCLES_PER_TICK=90 -GNOW_RESET=16\'hE000 \
	    -Mdir $(UNIT_BUILD)/meter_ship -o tb_meter_bank $(METER_SOURCES)
	$(UNIT_BUILD)/meter_ship/tb_meter_bank +seed=$(BENCH_SEED) +verilator+quiet

# Host read bursts at the shipping tick, timed against the read budget
unit-meter-reads: $(READS_SOURCES)
	mkdir -p $(UNIT_BUILD)
	$(VERILATOR) $(UNIT_FLAGS) --top-module tb_meter_reads -Mdir $(UNIT_BUILD)/meter_reads \
	    -o tb_meter_reads $(READS_SOURCES)
	$(UNIT_BUILD)/meter_reads/tb_meter_reads +verilator+quiet

unit-session: $(SESSION_SOURCES)
	mkdir -p $(UNIT_BUILD)
	$(VERILATOR) $(UNIT_FLAGS) --top-module tb_session_table \
	    -Mdir $(UNIT_BUILD)/session -o tb_session_table $(SESSION_SOURCES)
	$(UNIT_BUILD)/session/tb_session_table +seed=$(BENCH_SEED) +verilator+quiet

# Four-state run of both units in Icarus, control outputs only.
IVERILOG ?= iverilog
VVP      ?= vvp

unit-four-state: rtl/common/sync_2ff.sv rtl/meter/meter_bank.sv rtl/session/session_table.sv tb/unit/meter/tb_four_state.sv
	mkdir -p $(UNIT_BUILD)
	$(IVERILOG) -g2012 -o $(UNIT_BUILD)/four_state.vvp $^
	$(VVP) -n $(UNIT_BUILD)/four_state.vvp
