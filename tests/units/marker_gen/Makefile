# ===========================================================================
# Makefile  Marker generator unit testbench under Verilator
# ===========================================================================

REPO   ?= $(abspath ../../..)
BUILD  ?= $(REPO)/build/units/marker_gen
CELLS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
CASES  := $(REPO)/tests/cases/marker_gen_blocks.hex
PYTHON ?= python3

SOURCES := \
  $(CELLS)/sg13g2_udp.v \
  $(CELLS)/sg13g2_stdcell.v \
  $(REPO)/rtl/kw_clock_gate.sv \
  $(REPO)/rtl/kw_aes_sbox.sv \
  $(REPO)/rtl/kw_marker_gen.sv \
  tb_marker_gen.sv

# The kit models carry timing checks that Verilator ignores
WAIVERS := -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD

.PHONY: test model cases bench negative clean

test: model cases bench negative

model:
	$(PYTHON) $(REPO)/model/aes128.py

# The committed cases must match what the model gives today
cases:
	mkdir -p $(BUILD)
	$(PYTHON) make_cases.py --output $(BUILD)/marker_gen_blocks.hex
	diff $(BUILD)/marker_gen_blocks.hex $(CASES)

$(BUILD)/tb_marker_gen: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 4 --top-module tb_marker_gen +define+FUNCTIONAL \
	  $(WAIVERS) -Mdir $(BUILD) -o tb_marker_gen $(SOURCES)

bench: $(BUILD)/tb_marker_gen
	$(BUILD)/tb_marker_gen +cases=$(CASES)

# One flipped flag bit in the expectations must fail the bench
negative: $(BUILD)/tb_marker_gen
	if $(BUILD)/tb_marker_gen +cases=$(CASES) +wrong_expectation > $(BUILD)/negative.log 2>&1; then \
	  echo "bench passed a wrong expectation"; exit 1; \
	fi
	grep -m 3 FAIL $(BUILD)/negative.log
	tail -n 2 $(BUILD)/negative.log

clean:
	rm -rf $(BUILD)
