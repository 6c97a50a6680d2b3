# ===========================================================================
# Makefile  Capture unit testbench under Verilator
# ===========================================================================

REPO  ?= $(abspath ../../..)
BUILD ?= $(REPO)/build/units/snapshot
CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SEED  ?= 1

SOURCES := \
  $(REPO)/rtl/kw_snapshot.sv \
  $(REPO)/rtl/kw_request_reg.sv \
  tb_snapshot.sv

WAIVERS := -Wno-fatal -Wno-lint -Wno-style

.PHONY: test bench negative release clean

test: bench negative release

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

# Sample pulses around the core reset's release, behind the core's reset
# synchronizer, at the clock periods of both grades. Both periods run even
# when the first one fails.
PERIODS := 9.775 8.145

RELEASE_SOURCES := \
  $(CELLS)/sg13g2_udp.v \
  $(CELLS)/sg13g2_stdcell.v \
  $(REPO)/rtl/kw_core_reset.sv \
  $(REPO)/rtl/kw_snapshot.sv \
  $(REPO)/rtl/kw_request_reg.sv \
  tb_snapshot_release.sv

$(BUILD)/release/tb_snapshot_release: $(RELEASE_SOURCES)
	mkdir -p $(dir $@)
	verilator --binary --timing -j 4 --top-module tb_snapshot_release +define+FUNCTIONAL \
	  $(WAIVERS) -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Mdir $(dir $@) -o tb_snapshot_release $(RELEASE_SOURCES)

release: $(BUILD)/release/tb_snapshot_release
	@status=0; \
	for period in $(PERIODS); do \
	  $(BUILD)/release/tb_snapshot_release +verilator+seed+$(SEED) +period_ns=$$period || status=1; \
	done; \
	exit $$status

clean:
	rm -rf $(BUILD)
