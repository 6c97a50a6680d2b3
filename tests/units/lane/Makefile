# ===========================================================================
# Makefile  Correlator lane unit testbench under Verilator
# ===========================================================================

REPO  ?= $(abspath ../../..)
BUILD ?= $(REPO)/build/units/lane
CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SEED  ?= 1

SOURCES := \
  $(CELLS)/sg13g2_udp.v \
  $(CELLS)/sg13g2_stdcell.v \
  $(REPO)/rtl/kw_clock_gate.sv \
  $(REPO)/rtl/kw_lane.sv \
  tb_lane.sv

# The kit models carry timing checks that Verilator ignores
WAIVERS := -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD

.PHONY: test bench negative clean

test: bench negative

$(BUILD)/tb_lane: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 4 --top-module tb_lane +define+FUNCTIONAL \
	  $(WAIVERS) -Mdir $(BUILD) -o tb_lane $(SOURCES)

bench: $(BUILD)/tb_lane
	$(BUILD)/tb_lane +verilator+seed+$(SEED)

# One flipped bit in the expectations must fail the bench
negative: $(BUILD)/tb_lane
	if $(BUILD)/tb_lane +verilator+seed+$(SEED) +wrong_expectation > $(BUILD)/negative.log 2>&1; then \
	  echo "bench passed a wrong expectation"; exit 1; \
	fi
	grep -m 3 FAIL $(BUILD)/negative.log
	tail -n 2 $(BUILD)/negative.log

clean:
	rm -rf $(BUILD)
