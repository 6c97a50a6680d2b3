# ===========================================================================
# Makefile  Ports bench of the core reset edges under Verilator
# ===========================================================================

REPO   ?= $(abspath ../..)
BUILD  ?= $(REPO)/build/ports
SRAM   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
PERIODS := 9.775 8.145

SOURCES := \
  $(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM)/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
  $(SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(SRAM)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $(CELLS)/sg13g2_udp.v \
  $(CELLS)/sg13g2_stdcell.v \
  $(wildcard $(REPO)/rtl/*.sv) \
  $(CURDIR)/tb_reset_ports.sv

# The kit models carry timing checks that Verilator ignores
WAIVERS := -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-MODDUP

.PHONY: test clean

# Both grades' periods, and a run passes on its BENCH PASS line alone
test: $(BUILD)/tb_reset_ports
	@for period in $(PERIODS); do \
	  $(BUILD)/tb_reset_ports +period_ns=$$period > $(BUILD)/run_$$period.log 2>&1; \
	  grep -E '^(FAIL|BENCH)' $(BUILD)/run_$$period.log | sed "s/^/$$period ns: /"; \
	  grep -qx 'BENCH PASS' $(BUILD)/run_$$period.log || exit 1; \
	done

$(BUILD)/tb_reset_ports: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 4 --timescale 1ns/1ps --top-module tb_reset_ports +define+FUNCTIONAL \
	  $(WAIVERS) -I$(REPO)/rtl -Mdir $(BUILD) -o tb_reset_ports $(SOURCES) > $(BUILD)/build.log 2>&1 || \
	  { grep -m 5 "%Error" $(BUILD)/build.log; exit 1; }

clean:
	rm -rf $(BUILD)
