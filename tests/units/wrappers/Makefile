# ===========================================================================
# Makefile  Wrapper unit testbench under Verilator
# ===========================================================================

REPO   ?= $(abspath ../../..)
BUILD  ?= $(REPO)/build/units/wrappers
SRAM   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

SOURCES := \
  $(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM)/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
  $(SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(SRAM)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $(CELLS)/sg13g2_udp.v \
  $(CELLS)/sg13g2_stdcell.v \
  $(REPO)/rtl/kw_sram_1024x64.sv \
  $(REPO)/rtl/kw_sram_256x32.sv \
  $(REPO)/rtl/kw_sram_512x32.sv \
  $(REPO)/rtl/kw_clock_gate.sv \
  $(REPO)/rtl/kw_sync.sv \
  $(REPO)/rtl/kw_reset_sync.sv \
  $(REPO)/rtl/kw_core_reset.sv \
  tb_wrappers.sv

# The kit models carry timing checks that Verilator ignores
WAIVERS := -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD

.PHONY: test clean

test:
	mkdir -p $(BUILD)
	verilator --binary --timing -j 4 --top-module tb_wrappers +define+FUNCTIONAL \
	  $(WAIVERS) -Mdir $(BUILD) -o tb_wrappers $(SOURCES)
	$(BUILD)/tb_wrappers

clean:
	rm -rf $(BUILD)
