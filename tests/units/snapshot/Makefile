# ===========================================================================
# Makefile  Capture unit testbench under Verilator
# ===========================================================================

REPO  ?= $(abspath ../../..)
BUILD ?= $(REPO)/build/units/snapshot
SEED  ?= 1

SOURCES := \
  $(REPO)/rtl/kw_snapshot.sv \
  tb_snapshot.sv

WAIVERS := -Wno-fatal -Wno-lint -Wno-style

.PHONY: test bench negative clean

test: bench negative

$(BUILD)/tb_snapshot: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 4 --top-module tb_snapshot \
	  $(WAIVERS) -Mdir $(BUILD) -o tb_snapshot $(SOURCES)

bench: $(BUILD)/tb_snapshot
	$(BUILD)/tb_snapshot +verilator+seed+$(SEED)

# One flipped bit in the expected snapshot must fail the bench
negative: $(BUILD)/tb_snapshot
	if $(BUILD)/tb_snapshot +verilator+seed+$(SEED) +wrong_expectation > $(BUILD)/negative.log 2>&1; then \
	  echo "bench passed a wrong expectation"; exit 1; \
	fi
	grep -m 3 FAIL $(BUILD)/negative.log
	tail -n 2 $(BUILD)/negative.log

clean:
	rm -rf $(BUILD)
