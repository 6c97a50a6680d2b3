# ===========================================================================
# Makefile  Core reset against SRAM accesses under Verilator
# ===========================================================================

REPO   ?= $(abspath ../../..)
BUILD  ?= $(REPO)/build/units/reset
SRAM   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SEED   ?= 1

SOURCES := \
  $(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM)/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
  $(SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(SRAM)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $(CELLS)/sg13g2_udp.v \
  $(CELLS)/sg13g2_stdcell.v \
  $(wildcard $(REPO)/rtl/*.sv) \
  $(CURDIR)/tb_reset.sv

# The kit models carry timing checks that Verilator ignores
WAIVERS := -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-MODDUP

.PHONY: test clean

# The case files are read from the repository root. Every failure is
# reported before the bench stops.
test: $(BUILD)/tb_reset
	cd $(REPO) && $(BUILD)/tb_reset +verilator+seed+$(SEED) +verilator+error+limit+1000

$(BUILD)/tb_reset: $(SOURCES) $(REPO)/tb/kw_bench.svh
	mkdir -p $(BUILD)
	verilator --binary --timing -j 4 --timescale 1ns/1ps --top-module tb_reset +define+FUNCTIONAL \
	  --x-initial unique --x-assign unique $(WAIVERS) \
	  -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
	  -I$(REPO)/tb -I$(REPO)/rtl -Mdir $(BUILD) -o tb_reset $(SOURCES) > $(BUILD)/build.log 2>&1 || \
	  { grep -m 5 "%Error" $(BUILD)/build.log; exit 1; }

clean:
	rm -rf $(BUILD)
