# ===========================================================================
# Makefile  Result collector testbench under Verilator
# ===========================================================================

REPO  ?= $(abspath ../../..)
BUILD ?= $(REPO)/build/units/results
SEED  ?= 1

SOURCES := \
  $(REPO)/rtl/kw_results.sv \
  tb_results.sv

WAIVERS := -Wno-fatal -Wno-lint -Wno-style

# The signed-off build has eight lanes, six and nine are the accepted limits
LANE_COUNTS := 8 6 9

.PHONY: test bench negative clean

test: bench negative

$(BUILD)/lanes%/tb_results: $(SOURCES)
	mkdir -p $(dir $@)
	verilator --binary --timing -j 4 --top-module tb_results -GLANES=$* \
	  $(WAIVERS) -Mdir $(dir $@) -o tb_results $(SOURCES)

bench: $(foreach lanes,$(LANE_COUNTS),$(BUILD)/lanes$(lanes)/tb_results)
	for lanes in $(LANE_COUNTS); do \
	  $(BUILD)/lanes$$lanes/tb_results +verilator+seed+$(SEED) || exit 1; \
	done

# One wrong tag in the expectations must fail the bench
negative: $(BUILD)/lanes8/tb_results
	if $(BUILD)/lanes8/tb_results +verilator+seed+$(SEED) +wrong_expectation > $(BUILD)/negative.log 2>&1; then \
	  echo "bench passed a wrong expectation"; exit 1; \
	fi
	grep -m 3 FAIL $(BUILD)/negative.log
	tail -n 2 $(BUILD)/negative.log

clean:
	rm -rf $(BUILD)
