# ===========================================================================
# Makefile  Code expander unit testbench under Verilator
# ===========================================================================

REPO   ?= $(abspath ../../..)
BUILD  ?= $(REPO)/build/units/expander
SRAM   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
CASE   ?= $(REPO)/tests/cases/expander.hex
PYTHON ?= python3
LANES  ?= 8

SOURCES := \
  $(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM)/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
  $(SRAM)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $(CELLS)/sg13g2_udp.v \
  $(CELLS)/sg13g2_stdcell.v \
  $(REPO)/rtl/kw_sram_1024x64.sv \
  $(REPO)/rtl/kw_sram_512x32.sv \
  $(REPO)/rtl/kw_clock_gate.sv \
  $(REPO)/rtl/kw_aes_sbox.sv \
  $(REPO)/rtl/kw_marker_gen.sv \
  $(REPO)/rtl/kw_code_expander.sv \
  $(REPO)/rtl/kw_request_reg.sv \
  tb_code_expander.sv

# The kit models carry timing checks that Verilator ignores
WAIVERS := -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD

VERILATE = verilator --binary --timing -j 4 --top-module tb_code_expander +define+FUNCTIONAL \
  --x-initial unique $(WAIVERS)

.PHONY: test case bench real lanes clean

test: case bench real lanes

# The committed case must match what the model gives today
case:
	mkdir -p $(BUILD)
	$(PYTHON) make_case.py -o $(BUILD)/expander.hex
	cmp $(BUILD)/expander.hex $(CASE)

bench:
	mkdir -p $(BUILD)/standin
	$(VERILATE) -GLANES=$(LANES) -Mdir $(BUILD)/standin -o tb $(SOURCES)
	$(BUILD)/standin/tb +verilator+rand+reset+2 +verilator+seed+7 +case=$(CASE)

# The same checks with the marker generator's RTL in place of the stand-in
real:
	mkdir -p $(BUILD)/real
	$(VERILATE) -GLANES=$(LANES) -GREAL_MARKER=1 -Mdir $(BUILD)/real -o tb $(SOURCES)
	$(BUILD)/real/tb +verilator+rand+reset+2 +verilator+seed+11 +case=$(CASE)

# Six and nine lanes, the ends of the accepted range
lanes:
	mkdir -p $(BUILD)/lanes6 $(BUILD)/lanes9
	$(VERILATE) -GLANES=6 -Mdir $(BUILD)/lanes6 -o tb $(SOURCES)
	$(VERILATE) -GLANES=9 -Mdir $(BUILD)/lanes9 -o tb $(SOURCES)
	$(BUILD)/lanes6/tb +verilator+rand+reset+2 +verilator+seed+3 +case=$(CASE)
	$(BUILD)/lanes9/tb +verilator+rand+reset+2 +verilator+seed+5 +case=$(CASE)

clean:
	rm -rf $(BUILD)
