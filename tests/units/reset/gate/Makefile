# ===========================================================================
# Makefile  Verifier core reset near an SRAM write, gate level
# ===========================================================================

REPO     ?= $(abspath ../../../..)
PDK_ROOT ?= /opt/pdk
JOBS     ?= 8

# RTL of a commit, or of a tree that holds rtl/ where SOURCE is given
COMMIT ?= HEAD
SOURCE ?=

ifeq ($(SOURCE),)
NAME := $(shell git -C $(REPO) rev-parse --short --verify -q $(COMMIT)^{commit})
else
NAME := $(notdir $(abspath $(SOURCE)))
endif
ifeq ($(NAME),)
$(error no commit $(COMMIT) in $(REPO))
endif

BUILD ?= $(REPO)/build/units/reset_gate
RUN   := $(BUILD)/$(NAME)
RTL   := $(RUN)/rtl

include $(REPO)/tools/gate_level.mk

# ---------------------------------------------------------------------------
# Kit files
# ---------------------------------------------------------------------------
LIBERTY  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
TECH_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
CELLS    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# ---------------------------------------------------------------------------
# Fall times of rst_n, in ps from edge E
# ---------------------------------------------------------------------------
FIRST_PS ?= -2000
LAST_PS  ?= 100
STEP_PS  ?= 10
FALLS    := $(shell seq $(FIRST_PS) $(STEP_PS) $(LAST_PS))
RUN_LOGS := $(foreach fall,$(FALLS),$(RUN)/runs/$(fall).log)

# Sources with kw_core_reset get it in front of the unit, as their top
# level places it
CORE_RESET := $(wildcard $(RTL)/kw_core_reset.sv)
UNIT_FILES := $(CURDIR)/verifier_unit.sv $(CORE_RESET) \
              $(addprefix $(RTL)/,kw_verifier.sv kw_mont_mul.sv kw_clock_gate.sv kw_request_reg.sv)
UNIT_FLAGS := -I $(RTL) $(if $(CORE_RESET),-D CORE_RESET)

.PHONY: sweep runs clean

# ---------------------------------------------------------------------------
# Whole sweep
# ---------------------------------------------------------------------------
# The sources are taken anew, and the rest runs in a second make that sees
# them. A run that fails leaves no RESULT line, which fails the summary.
sweep:
	rm -rf $(RUN)
	mkdir -p $(RUN)
ifeq ($(SOURCE),)
	git -C $(REPO) archive $(COMMIT) rtl | tar -x -C $(RUN)
else
	cp -r $(SOURCE)/rtl $(RTL)
endif
	-$(MAKE) --no-print-directory -k -j $(JOBS) runs
	tclsh summary.tcl $(RUN)/runs $(FIRST_PS) $(LAST_PS) $(STEP_PS) $(RUN)/summary.txt

runs: $(RUN_LOGS)

# ---------------------------------------------------------------------------
# Netlist and cell delays
# ---------------------------------------------------------------------------
$(RUN)/verifier_unit.v: $(UNIT_FILES) verifier_unit.sdc
	$(call gate_synthesize,$@,verifier_unit,$(CURDIR)/verifier_unit.sdc,$(LIBERTY),$(TECH_LEF),$(UNIT_FLAGS),$(UNIT_FILES))

$(RUN)/verifier_unit.sdf: $(RUN)/verifier_unit.v write_sdf.tcl verifier_unit.sdc
	LIBERTY=$(LIBERTY) NETLIST=$< SDC=$(CURDIR)/verifier_unit.sdc REPORTS=$(RUN) SDF=$@ \
	  sta -no_init -exit write_sdf.tcl > $(RUN)/sdf.log 2>&1 || { tail -20 $(RUN)/sdf.log; false; }
	@if grep -E '^(Warning|Error)' $(RUN)/sdf.log; then rm -f $@; false; fi

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------
$(RUN)/vectors.hex: $(REPO)/tests/units/verifier/vectors.py
	PYTHONDONTWRITEBYTECODE=1 python3 $< $@ > /dev/null

$(RUN)/files.f: $(RUN)/verifier_unit.v
	printf '%s\n' $(CURDIR)/tb_reset_gate.sv $< $(RTL)/kw_sram_256x32.sv \
	  $(SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v $(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  $(CELLS)/sg13g2_udp.v $(CELLS)/sg13g2_stdcell.v > $@

SIMULATE = $(call gate_simulate,$(RUN)/files.f,tb_reset_gate,tb_reset_gate.u_unit,$(RUN)/verifier_unit.sdf,$(RUN)/cache,$(1),$(2))

# The run without reset finds edge E, at which the first product is
# registered for VA slot 11, and logs the writes from E on
$(RUN)/reference.txt: $(RUN)/verifier_unit.sdf $(RUN)/files.f $(RUN)/vectors.hex tb_reset_gate.sv
	$(call SIMULATE,+vectors=$(RUN)/vectors.hex +reference=$@,$(RUN)/calibrate.log) \
	  || { tail -20 $(RUN)/calibrate.log; rm -f $@; false; }
	@grep -Eq '$(GATE_SDF_COMPLETE)' $(RUN)/calibrate.log \
	  || { echo "cells without delays, see $(RUN)/calibrate.log"; rm -f $@; false; }
	@grep '^EDGE' $(RUN)/calibrate.log

$(RUN)/runs/%.log: $(RUN)/reference.txt
	@mkdir -p $(dir $@)
	@echo "run $*"
	@$(call SIMULATE,+vectors=$(RUN)/vectors.hex +reference=$< +fall_ps=$*,$@)

clean:
	rm -rf $(BUILD)
