# ============================================================================
# unit.mk : io unit testbenches and lint
# ============================================================================

IO_UNIT_DIR ?= $(BUILD)/unit/io
IO_VFLAGS   := --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Itb/unit/io -Itb/models

IO_COMMON := rtl/pkg/upf_pkg.sv rtl/common/sync_2ff.sv rtl/common/reset_sync.sv \
             rtl/common/reset_local.sv rtl/common/pulse_sync.sv rtl/common/handshake_sync.sv \
             rtl/common/async_fifo.sv
IO_RX     := rtl/io/eth_crc_pkg.sv rtl/io/rgmii_rx.sv rtl/io/clock_monitor.sv \
             rtl/io/rx_counters.sv rtl/io/rx_port.sv
IO_TX     := rtl/io/eth_crc_pkg.sv rtl/io/rgmii_tx.sv
IO_REGS   := rtl/io/qspi_slave.sv rtl/io/regbus_master.sv rtl/io/reg_decode.sv \
             rtl/io/mdio_master.sv rtl/io/global_regs.sv
IO_OTHER  := rtl/io/reset_ctrl.sv rtl/io/pll_tx.sv rtl/io/pll_core.sv
IO_MODELS := tb/models/ecp5_sim.sv

# ----------------------------------------------------------------------------
# Testbenches
# ----------------------------------------------------------------------------
IO_TESTS := tb_rx_port tb_clock_loss tb_rgmii_tx tb_qspi tb_qspi_fetch tb_resets

IO_SOURCES_tb_rx_port    := $(IO_MODELS) $(IO_COMMON) $(IO_RX) tb/unit/io/rgmii_source.sv
IO_SOURCES_tb_clock_loss := $(IO_MODELS) $(IO_COMMON) $(IO_RX) tb/unit/io/rgmii_source.sv
IO_SOURCES_tb_rgmii_tx   := $(IO_MODELS) $(IO_TX)
IO_SOURCES_tb_qspi       := $(IO_COMMON) $(IO_REGS)
IO_SOURCES_tb_qspi_fetch := $(IO_COMMON) $(IO_REGS) rtl/common/bus_slice.sv rtl/session/session_table.sv
IO_SOURCES_tb_resets     := $(IO_MODELS) $(IO_COMMON) $(IO_RX) rtl/io/reset_ctrl.sv rtl/io/mdio_master.sv \
                            rtl/io/global_regs.sv rtl/meter/meter_bank.sv rtl/session/session_table.sv \
                            tb/unit/io/rgmii_source.sv

$(IO_UNIT_DIR)/%/run: tb/unit/io/%.sv tb/unit/io/eth_frames.svh tb/unit/io/rgmii_source.sv \
                      tb/unit/io/qspi_harness.svh tb/models/fcs_forge.svh $(IO_MODELS) $(IO_COMMON) $(IO_RX) $(IO_TX) \
                      $(IO_REGS) $(IO_OTHER) rtl/common/bus_slice.sv rtl/meter/meter_bank.sv \
                      rtl/session/session_table.sv
	@mkdir -p $(@D)
	verilator $(IO_VFLAGS) --Mdir $(@D) --top-module $* -o run $(IO_SOURCES_$*) $<

.PHONY: unit-io lint-io

unit-io: $(foreach t,$(IO_TESTS),$(IO_UNIT_DIR)/$(t)/run)
	@status=0; \
	for t in $(IO_TESTS); do \
	  echo "== $$t"; \
	  $(IO_UNIT_DIR)/$$t/run > $(IO_UNIT_DIR)/$$t/log 2>&1 || status=1; \
	  grep -E "passed|FAIL|Fatal" $(IO_UNIT_DIR)/$$t/log || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Lint, every io unit that stands without upf_core
# ----------------------------------------------------------------------------
IO_LINT_TOPS := rx_port rgmii_tx qspi_slave regbus_master reg_decode global_regs reset_ctrl \
                pll_tx pll_core async_fifo handshake_sync pulse_sync

lint-io:
	@for top in $(IO_LINT_TOPS); do \
	  verilator --lint-only -Wall --timing --timescale 1ns/1ps rtl/io/lint.vlt \
	    $(IO_MODELS) $(IO_COMMON) $(IO_RX) rtl/io/rgmii_tx.sv $(IO_REGS) $(IO_OTHER) \
	    --top-module $$top || exit 1; \
	done
