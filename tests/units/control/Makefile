# ===========================================================================
# Makefile  Control plane unit testbenches
# ===========================================================================

ROOT   ?= $(abspath ../../..)
RTL    := $(ROOT)/rtl
BUILD  ?= $(ROOT)/build/units/control
BENCH  := $(abspath .)
CELLS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SEEDS  ?= 1 2 3 4 5 6 7 8

VERILATE := verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style

# A run passes only if it prints its PASS line
define run_seeds
	@for seed in $(SEEDS); do \
	  $(BUILD)/$(1)/V$(2) +verilator+seed+$$seed $(3) > $(BUILD)/$(1)/seed$$seed.log; \
	  grep -E '^(PASS|FAIL|ERROR)' $(BUILD)/$(1)/seed$$seed.log | head -5; \
	  grep -q '^PASS' $(BUILD)/$(1)/seed$$seed.log || exit 1; \
	done
endef

.PHONY: all msg_rx control regs regs_lanes bridge bridge_short clean

all: msg_rx control regs regs_lanes bridge bridge_short

$(BUILD):
	mkdir -p $@

# ---------------------------------------------------------------------------
# Message receiver
# ---------------------------------------------------------------------------
msg_rx: | $(BUILD)
	$(VERILATE) --top-module tb_msg_rx -Mdir $(BUILD)/msg_rx \
	  $(BENCH)/tb_msg_rx.sv $(RTL)/kw_msg_rx.sv > $(BUILD)/msg_rx.build.log 2>&1
	$(call run_seeds,msg_rx,tb_msg_rx,)

# ---------------------------------------------------------------------------
# Sequencer
# ---------------------------------------------------------------------------
control: | $(BUILD)
	$(VERILATE) --top-module tb_control -Mdir $(BUILD)/control \
	  $(BENCH)/tb_control.sv $(RTL)/kw_control.sv > $(BUILD)/control.build.log 2>&1
	$(call run_seeds,control,tb_control,)

# ---------------------------------------------------------------------------
# Register file, at the planned lane count and at both ends of the range
# ---------------------------------------------------------------------------
REGS_SOURCES := $(BENCH)/tb_regs.sv $(RTL)/kw_regs.sv $(RTL)/kw_clock_gate.sv \
                $(CELLS)/sg13g2_stdcell.v $(CELLS)/sg13g2_udp.v

regs: | $(BUILD)
	$(VERILATE) --top-module tb_regs -Mdir $(BUILD)/regs \
	  $(REGS_SOURCES) > $(BUILD)/regs.build.log 2>&1
	$(call run_seeds,regs,tb_regs,)

regs_lanes: | $(BUILD)
	$(VERILATE) --top-module tb_regs -GLANES=6 -Mdir $(BUILD)/regs6 \
	  $(REGS_SOURCES) > $(BUILD)/regs6.build.log 2>&1
	$(call run_seeds,regs6,tb_regs,)
	$(VERILATE) --top-module tb_regs -GLANES=9 -Mdir $(BUILD)/regs9 \
	  $(REGS_SOURCES) > $(BUILD)/regs9.build.log 2>&1
	$(call run_seeds,regs9,tb_regs,)

# ---------------------------------------------------------------------------
# Bridge and register file on both clocks, from a random start state
# ---------------------------------------------------------------------------
BRIDGE_SOURCES := $(BENCH)/tb_bridge_regs.sv $(RTL)/kw_apb_bridge.sv $(RTL)/kw_regs.sv $(RTL)/kw_clock_gate.sv \
                  $(RTL)/kw_sync.sv $(RTL)/kw_reset_sync.sv $(RTL)/kw_core_reset.sv $(CELLS)/sg13g2_stdcell.v $(CELLS)/sg13g2_udp.v

bridge: | $(BUILD)
	$(VERILATE) --x-assign unique --x-initial unique --top-module tb_bridge_regs -Mdir $(BUILD)/bridge \
	  $(BRIDGE_SOURCES) > $(BUILD)/bridge.build.log 2>&1
	$(call run_seeds,bridge,tb_bridge_regs,+verilator+rand+reset+2)

# Resets well under the specified minimum lengths: rst_n at 31 ns, the
# 20.9 ns race limit with one clk period for a metastable first stage, and
# presetn at 2 ns
bridge_short: bridge
	$(call run_seeds,bridge,tb_bridge_regs,+verilator+rand+reset+2 +core_reset_ns=31 +apb_reset_ns=2)

clean:
	rm -rf $(BUILD)
