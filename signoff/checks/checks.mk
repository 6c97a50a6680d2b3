# ===========================================================================
# checks.mk  Project checks beside the signoff command
# ===========================================================================
# Included by the top Makefile. Every view is a variable, so a check can
# be pointed at another layout from the command line.

DESIGN  ?= kirkwall_auth
BUILD   ?= build
THREADS ?= 4
RTL     ?= $(sort $(wildcard rtl/*.sv))

# The RTL that the checks simulate, the frozen one unless another is named
CHECK_RTL ?= $(RTL)

CHECKS        := $(BUILD)/checks
CHECK_SCRIPTS := signoff/checks
FAULT_SCRIPTS := tests/faults
CHECK_PYTHON  ?= python3
CHECK_TIMEOUT ?= 3600


.PHONY: own-checks own-scan-shift own-xcheck own-xcheck-rtl own-xcheck-netlist own-xcheck-netlist-random
.PHONY: own-clock-tree own-clock-slew own-outline own-topmetal2 own-xcheck-run own-reset-clear
.PHONY: own-faults own-fault-scan own-fault-xcheck own-fault-clock own-fault-outline own-fault-topmetal2
.PHONY: own-fault-reset-clear

# ---------------------------------------------------------------------------
# Views under check
# ---------------------------------------------------------------------------
CHECK_NETLIST   ?= $(BUILD)/flow/6_final.v
CHECK_SYNTH     ?= $(BUILD)/synth/$(DESIGN).v
CHECK_DEF       ?= $(BUILD)/flow/6_final.def
CHECK_GDS       ?= $(BUILD)/flow/6_final.gds
CHECK_SDC_func  ?= constraints/$(DESIGN)_func.sdc
CHECK_SDC_shift ?= constraints/$(DESIGN)_shift.sdc

# One extraction serves every corner unless the flow gives one per corner
CHECK_SPEF         ?= $(CHECKS)/parasitics/$(DESIGN).spef
CHECK_SPEF_slow    ?= $(CHECK_SPEF)
CHECK_SPEF_fast    ?= $(CHECK_SPEF)
CHECK_SPEF_typical ?= $(CHECK_SPEF)

CHECK_MODES   := func shift
CHECK_CORNERS := slow fast typical

# ---------------------------------------------------------------------------
# Kit views
# ---------------------------------------------------------------------------
CHECK_KIT      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
CHECK_MACROS   ?= RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
CHECK_LAYERS   := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
CHECK_RCX      := $(CHECK_PLATFORM)/rcx_patterns.rules

# A macro view from the platform where it has one, else from the kit
check_view = $(firstword $(wildcard $(CHECK_PLATFORM)/$(1)) $(CHECK_KIT)/sg13g2_sram/$(1))

CHECK_TECH_LEF  ?= $(CHECK_PLATFORM)/lef/sg13g2_tech.lef
CHECK_CELL_LEFS ?= $(CHECK_PLATFORM)/lef/sg13g2_stdcell.lef $(foreach macro,$(CHECK_MACROS),$(call check_view,lef/$(macro).lef))

CELL_CORNER_slow    := slow_1p08V_125C
CELL_CORNER_fast    := fast_1p32V_m40C
CELL_CORNER_typical := typ_1p20V_25C
SRAM_CORNER_slow    := slow_1p08V_125C
SRAM_CORNER_fast    := fast_1p32V_m55C
SRAM_CORNER_typical := typ_1p20V_25C

# Timing views from the kit itself, for every corner
$(foreach corner,$(CHECK_CORNERS),$(eval CHECK_LIBS_$(corner) ?= \
  $(CHECK_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(CELL_CORNER_$(corner)).lib \
  $(foreach macro,$(CHECK_MACROS),$(CHECK_KIT)/sg13g2_sram/lib/$(macro)_$(SRAM_CORNER_$(corner)).lib)))

CELL_PRIMITIVES := $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
CELL_MODELS     := $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_MODELS     := $(foreach macro,$(CHECK_MACROS),$(CHECK_KIT)/sg13g2_sram/verilog/$(macro).v) \
                   $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# ---------------------------------------------------------------------------
# Limits from the specification
# ---------------------------------------------------------------------------
CLOCK_MAX_INSERTION_NS := 2.7
CLOCK_MAX_SKEW_NS      := 0.6
CLOCK_MAX_SRAM_LEAD_NS := 0.4
UTILIZATION_PCT        := 46
UTILIZATION_POINTS     := 2
OUTLINE_ASPECT         := 1.5
OUTLINE_ASPECT_SHARE   := 0.01

# Limits of a grade that needs them, off when empty. With a lead window in
# ns, each SRAM of the lead master is judged at the slow corner by the lead
# of its clock pin over its own arrival registers, and skew and insertion
# count over register sinks alone. UTILIZATION_MOST bounds the utilization
# from above, in percent.
CLOCK_SRAM_LEAD_WINDOW ?=
CLOCK_SRAM_LEAD_MASTER ?= RM_IHPSG13_1P_1024x64_c2_bm_bist
UTILIZATION_MOST       ?=

OWN_CHECKS := own-scan-shift own-xcheck own-clock-tree own-clock-slew own-outline own-topmetal2 own-reset-clear

# Every check runs, and the target fails if one of them does
own-checks:
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k $(OWN_CHECKS)

# ---------------------------------------------------------------------------
# Scan shift through every chain
# ---------------------------------------------------------------------------
SCAN_SHIFT = $(CHECK_PYTHON) $(CHECK_SCRIPTS)/scan_shift.py --liberty $(CHECK_LIBS_slow) \
  --primitives $(CELL_PRIMITIVES) --cell-models $(CELL_MODELS) --macro-models $(SRAM_MODELS) \
  --rtl $(CHECK_RTL) --timeout $(CHECK_TIMEOUT)

own-scan-shift: $(CHECK_NETLIST)
	@$(SCAN_SHIFT) --netlist $(CHECK_NETLIST) --folder $(CHECKS)/scan

# ---------------------------------------------------------------------------
# Four-state simulation after reset
# ---------------------------------------------------------------------------
XCHECK       := $(CHECKS)/xcheck
XCHECK_BENCH := $(CHECK_SCRIPTS)/xcheck_tb.sv
XCHECK_SEED  ?= 1

# $(call xcheck_list,FILE_LIST,DESIGN_FILES,INCLUDE_FOLDER)
define xcheck_list
	@mkdir -p $(dir $(1))
	@{ echo +define+FUNCTIONAL; echo +incdir+$(3); \
	   for file in $(CELL_PRIMITIVES) $(CELL_MODELS) $(SRAM_MODELS) $(2) $(XCHECK_BENCH); do echo $$file; done; } > $(1)
endef

# $(call xcheck_run,NAME,SIMULATION)
# The simulator's exit status goes into the log, which is then judged
define xcheck_run
	@mkdir -p $(XCHECK)
	@timeout $(CHECK_TIMEOUT) $(2) > $(XCHECK)/$(1).log 2>&1; echo "exit $$?" >> $(XCHECK)/$(1).log
	@if grep -q '^XCHECK PASS' $(XCHECK)/$(1).log && grep -qx 'exit 0' $(XCHECK)/$(1).log; then \
	  echo "PASS  $(1)  $$(sed -n 's/^XCHECK PASS //p' $(XCHECK)/$(1).log)"; \
	else \
	  echo "FAIL  $(1)  $$(grep -m1 -E 'XCHECK FAIL|UNKNOWN|rror' $(XCHECK)/$(1).log || echo no result), see $(XCHECK)/$(1).log"; \
	  exit 1; \
	fi
endef

$(XCHECK)/rtl.f: $(CHECK_RTL) $(XCHECK_BENCH) FORCE
	$(call xcheck_list,$@,$(CHECK_RTL),rtl)

$(XCHECK)/netlist.f: $(CHECK_SYNTH) $(XCHECK_BENCH) FORCE
	$(call xcheck_list,$@,$(CHECK_SYNTH),rtl)

own-xcheck: own-xcheck-rtl own-xcheck-netlist own-xcheck-netlist-random

own-xcheck-rtl: $(XCHECK)/rtl.f
	$(call xcheck_run,xcheck_rtl,$(call four_state,$(XCHECK)/rtl.f,xcheck_tb,$(XCHECK_SEED)))

own-xcheck-netlist: $(XCHECK)/netlist.f
	$(call xcheck_run,xcheck_netlist,$(call four_state,$(XCHECK)/netlist.f,xcheck_tb,$(XCHECK_SEED)))

own-xcheck-netlist-random: $(XCHECK)/netlist.f
	$(call xcheck_run,xcheck_netlist_random,$(call four_state_random,$(XCHECK)/netlist.f,xcheck_tb,$(XCHECK_SEED)))

# ---------------------------------------------------------------------------
# Clock tree: insertion, skew, SRAM lead and clock-path slew
# ---------------------------------------------------------------------------
CLOCK       := $(CHECKS)/clock
CLOCK_VIEWS := $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(CLOCK)/$(mode)_$(corner).tsv))

CHECK_LEF_ENV = TECH_LEF=$(CHECK_TECH_LEF) CELL_LEFS='$(CHECK_CELL_LEFS)'

$(CHECK_SPEF): $(CHECK_DEF) $(CHECK_SCRIPTS)/extract.tcl
	@mkdir -p $(@D)
	@$(CHECK_LEF_ENV) LAYOUT=$(CHECK_DEF) RCX_RULES=$(CHECK_RCX) OUT=$@.new \
	  timeout $(CHECK_TIMEOUT) openroad -threads $(THREADS) -no_splash -exit $(CHECK_SCRIPTS)/extract.tcl \
	  > $(@D)/extract.log 2>&1 && test -s $@.new || { echo "FAIL  extraction  no parasitics, see $(@D)/extract.log"; false; }
	@mv $@.new $@

# $(call clock_view,MODE,CORNER,TABLE,SDC,SPEF)
define clock_view
	@mkdir -p $(dir $(3))
	@$(CHECK_LEF_ENV) LIBS='$(CHECK_LIBS_$(2))' LAYOUT=$(CHECK_DEF) SDC=$(4) SPEF=$(5) MODE=$(1) CORNER=$(2) OUT=$(3).new \
	  $(if $(CLOCK_SRAM_LEAD_WINDOW),LEAD_MASTER=$(CLOCK_SRAM_LEAD_MASTER)) \
	  timeout $(CHECK_TIMEOUT) openroad -threads $(THREADS) -no_splash -exit $(CHECK_SCRIPTS)/clock_tree.tcl \
	  > $(basename $(3)).log 2>&1 || { echo "FAIL  clock_tree  no measurement at $(1) $(2), see $(basename $(3)).log"; false; }
	@mv $(3).new $(3)
endef

define clock_rule
$(CLOCK)/$(1)_$(2).tsv: $(CHECK_DEF) $(CHECK_SDC_$(1)) $(CHECK_SPEF_$(2)) $(CHECK_SCRIPTS)/clock_tree.tcl
	$$(call clock_view,$(1),$(2),$$@,$(CHECK_SDC_$(1)),$(CHECK_SPEF_$(2)))
endef
$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(eval $(call clock_rule,$(mode),$(corner)))))

CLOCK_REPORT = timeout $(CHECK_TIMEOUT) $(CHECK_PYTHON) $(CHECK_SCRIPTS)/clock_report.py --clock clk \
  --max-insertion $(CLOCK_MAX_INSERTION_NS) --max-skew $(CLOCK_MAX_SKEW_NS) --max-lead $(CLOCK_MAX_SRAM_LEAD_NS) \
  $(if $(CLOCK_SRAM_LEAD_WINDOW),--lead-window $(CLOCK_SRAM_LEAD_WINDOW))

own-clock-tree: $(CLOCK_VIEWS)
	@$(CLOCK_REPORT) insertion $(CLOCK_VIEWS) > $(CLOCK)/insertion.txt; status=$$?; tail -1 $(CLOCK)/insertion.txt; exit $$status

own-clock-slew: $(CLOCK_VIEWS)
	@$(CLOCK_REPORT) slew $(CLOCK_VIEWS) > $(CLOCK)/slew.txt; status=$$?; tail -1 $(CLOCK)/slew.txt; exit $$status

# ---------------------------------------------------------------------------
# Utilization and outline
# ---------------------------------------------------------------------------
# $(call outline,LAYOUT)
outline = $(CHECK_LEF_ENV) LAYOUT=$(1) UTILIZATION=$(UTILIZATION_PCT) UTILIZATION_POINTS=$(UTILIZATION_POINTS) \
  $(if $(UTILIZATION_MOST),UTILIZATION_MOST=$(UTILIZATION_MOST)) \
  ASPECT=$(OUTLINE_ASPECT) ASPECT_SHARE=$(OUTLINE_ASPECT_SHARE) \
  timeout $(CHECK_TIMEOUT) openroad -no_splash -exit $(CHECK_SCRIPTS)/outline.tcl

own-outline: $(CHECK_DEF)
	@mkdir -p $(CHECKS)
	@$(call outline,$(CHECK_DEF)) > $(CHECKS)/outline.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL)' $(CHECKS)/outline.log || echo "FAIL  outline  no result, see $(CHECKS)/outline.log"; \
	  exit $$status

# ---------------------------------------------------------------------------
# TopMetal2
# ---------------------------------------------------------------------------
TOPMETAL2 = timeout $(CHECK_TIMEOUT) $(CHECK_PYTHON) $(CHECK_SCRIPTS)/topmetal2.py --layers $(CHECK_LAYERS)

own-topmetal2: $(CHECK_GDS)
	@$(TOPMETAL2) --gds $(CHECK_GDS) --top $(DESIGN)

# ---------------------------------------------------------------------------
# Core reset through clear pins
# ---------------------------------------------------------------------------
RESET_CLEAR = $(CHECK_LEF_ENV) LIBS='$(CHECK_LIBS_slow)' SDC=$(CHECK_SDC_func) \
  timeout $(CHECK_TIMEOUT) openroad -threads $(THREADS) -no_splash -exit $(CHECK_SCRIPTS)/reset_clear.tcl

own-reset-clear: $(CHECK_DEF) $(CHECK_SPEF_slow)
	@mkdir -p $(CHECKS)
	@LAYOUT=$(CHECK_DEF) SPEF=$(CHECK_SPEF_slow) $(RESET_CLEAR) > $(CHECKS)/reset_clear.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL)' $(CHECKS)/reset_clear.log || echo "FAIL  reset_clear  no result, see $(CHECKS)/reset_clear.log"; \
	  exit $$status

# ===========================================================================
# Faults: each check is seen to fail on a bad input
# ===========================================================================
FAULTS := $(CHECKS)/faults

# $(call expect_fail,NAME,COMMAND,PATTERN)
# Passes when the command fails and its FAIL line matches the pattern
define expect_fail
	@mkdir -p $(FAULTS)
	@if $(2) > $(FAULTS)/$(1).log 2>&1; then echo "FAIL  fault $(1)  the check passed"; exit 1; fi
	@if grep -Eq '$(3)' $(FAULTS)/$(1).log; then \
	  echo "PASS  fault $(1)  $$(grep -E '^FAIL' $(FAULTS)/$(1).log | tail -1 | cut -c 1-150)"; \
	else \
	  echo "FAIL  fault $(1)  failed for another reason, see $(FAULTS)/$(1).log"; exit 1; \
	fi
endef

own-faults:
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k own-fault-scan own-fault-xcheck own-fault-clock own-fault-outline own-fault-topmetal2 \
	  own-fault-reset-clear

own-fault-scan: $(CHECK_NETLIST)
	@$(CHECK_PYTHON) $(FAULT_SCRIPTS)/scan_faults.py --netlist $(CHECK_NETLIST) --liberty $(CHECK_LIBS_slow) \
	  --rtl $(RTL) --folder $(FAULTS)/scan > /dev/null
	$(call expect_fail,scan_broken,$(SCAN_SHIFT) --netlist $(FAULTS)/scan/scan_broken.v --folder $(FAULTS)/scan/broken,chain 0 broken after)
	$(call expect_fail,scan_enable_low,$(SCAN_SHIFT) --netlist $(FAULTS)/scan/scan_enable_low.v --folder $(FAULTS)/scan/enable_low,chain 0 [0-9]+ of [0-9]+ bits wrong)
	$(call expect_fail,scan_sync_end,$(SCAN_SHIFT) --netlist $(FAULTS)/scan/scan_sync_end.v --folder $(FAULTS)/scan/sync_end,chain 7 ends on synchronizer first stage)
	$(call expect_fail,scan_mixed,$(SCAN_SHIFT) --netlist $(FAULTS)/scan/scan_mixed.v --folder $(FAULTS)/scan/mixed,chain 7 mixes clocks)

own-fault-xcheck: $(CHECK_SYNTH)
	@$(CHECK_PYTHON) $(FAULT_SCRIPTS)/xcheck_fault.py rtl --rtl $(RTL) $(wildcard rtl/*.svh) --output $(FAULTS)/xcheck/rtl
	@$(CHECK_PYTHON) $(FAULT_SCRIPTS)/xcheck_fault.py netlist --netlist $(CHECK_SYNTH) --liberty $(CHECK_LIBS_slow) \
	  --output $(FAULTS)/xcheck/netlist.v
	$(call xcheck_list,$(FAULTS)/xcheck/rtl.f,$(addprefix $(FAULTS)/xcheck/rtl/,$(notdir $(RTL))),$(FAULTS)/xcheck/rtl)
	$(call xcheck_list,$(FAULTS)/xcheck/netlist.f,$(FAULTS)/xcheck/netlist.v,rtl)
	$(call expect_fail,xcheck_rtl_irq,$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory own-xcheck-run XCHECK_NAME=xcheck_rtl_irq XCHECK_LIST=$(FAULTS)/xcheck/rtl.f,UNKNOWN irq)
	$(call expect_fail,xcheck_netlist_irq,$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory own-xcheck-run XCHECK_NAME=xcheck_netlist_irq XCHECK_LIST=$(FAULTS)/xcheck/netlist.f,UNKNOWN irq)

own-fault-reset-clear: $(CHECK_NETLIST)
	@$(CHECK_PYTHON) $(FAULT_SCRIPTS)/reset_clear_faults.py --netlist $(CHECK_NETLIST) --folder $(FAULTS)/reset_clear
	$(call expect_fail,reset_request_cleared,env LAYOUT=$(FAULTS)/reset_clear/request_cleared.v $(RESET_CLEAR),the core reset clears a driver of)
	$(call expect_fail,reset_ready_on_port_reset,env LAYOUT=$(FAULTS)/reset_clear/ready_on_port_reset.v $(RESET_CLEAR),the port reset reaches u_msg_rx)

# One four-state run of a given file list, for the faults above
own-xcheck-run:
	$(call xcheck_run,$(XCHECK_NAME),$(call four_state,$(XCHECK_LIST),xcheck_tb,$(XCHECK_SEED)))

own-fault-clock: $(CHECK_SPEF_slow) $(CHECK_SDC_func)
	@mkdir -p $(FAULTS)/clock
	@$(CHECK_PYTHON) $(FAULT_SCRIPTS)/clock_faults.py spef $(CHECK_SPEF_slow) $(FAULTS)/clock/loaded_leaf.spef > $(FAULTS)/clock/loaded_leaf.txt
	@$(CHECK_PYTHON) $(FAULT_SCRIPTS)/clock_faults.py sdc $(CHECK_SDC_func) $(FAULTS)/clock/tight_slew.sdc
	$(call clock_view,func,slow,$(FAULTS)/clock/loaded_leaf.tsv,$(CHECK_SDC_func),$(FAULTS)/clock/loaded_leaf.spef)
	$(call clock_view,func,slow,$(FAULTS)/clock/tight_slew.tsv,$(FAULTS)/clock/tight_slew.sdc,$(CHECK_SPEF_slow))
	$(call expect_fail,clock_loaded_leaf,$(CLOCK_REPORT) insertion $(FAULTS)/clock/loaded_leaf.tsv,skew [0-9.]+ ns over)
	$(call expect_fail,clock_tight_slew,$(CLOCK_REPORT) slew $(FAULTS)/clock/tight_slew.tsv,pins of clk over 50 ps)
ifneq ($(CLOCK_SRAM_LEAD_WINDOW),)
	@$(CHECK_PYTHON) $(FAULT_SCRIPTS)/clock_faults.py spef $(CHECK_SPEF_slow) $(FAULTS)/clock/late_sram.spef \
	  --sram $(CLOCK_SRAM_LEAD_MASTER) > $(FAULTS)/clock/late_sram.txt
	$(call clock_view,func,slow,$(FAULTS)/clock/late_sram.tsv,$(CHECK_SDC_func),$(FAULTS)/clock/late_sram.spef)
	$(call expect_fail,clock_late_sram,$(CLOCK_REPORT) insertion $(FAULTS)/clock/late_sram.tsv,lead of [0-9]+ SRAMs? outside)
endif

own-fault-outline: $(CHECK_DEF)
	@$(CHECK_PYTHON) $(FAULT_SCRIPTS)/outline_faults.py --def $(CHECK_DEF) --folder $(FAULTS)/outline \
	  $(if $(UTILIZATION_MOST),--lefs $(CHECK_TECH_LEF) $(CHECK_CELL_LEFS) --over $(UTILIZATION_MOST)) > /dev/null
	$(call expect_fail,outline_wide,$(call outline,$(FAULTS)/outline/outline_wide.def),aspect off by more than)
	$(call expect_fail,outline_short_core,$(call outline,$(FAULTS)/outline/outline_short_core.def),utilization off by more than)
ifneq ($(UTILIZATION_MOST),)
	$(call expect_fail,outline_over_bound,$(call outline,$(FAULTS)/outline/outline_over_bound.def),utilization [0-9.]+% over)
endif

# Each case fails on its shapes, and the count of TM2.bR pairs must be right
own-fault-topmetal2:
	@$(CHECK_PYTHON) $(FAULT_SCRIPTS)/topmetal2_cases.py --folder $(FAULTS)/topmetal2 > /dev/null
	$(call expect_fail,tm2_spaced_0,$(TOPMETAL2) --gds $(FAULTS)/topmetal2/tm2_spaced_0.gds,2 shapes .* 0 TM2.bR pairs)
	$(call expect_fail,tm2_close_1,$(TOPMETAL2) --gds $(FAULTS)/topmetal2/tm2_close_1.gds,2 shapes .* 1 TM2.bR pairs)
	$(call expect_fail,tm2_close_narrow_1,$(TOPMETAL2) --gds $(FAULTS)/topmetal2/tm2_close_narrow_1.gds,2 shapes .* 1 TM2.bR pairs)
	$(call expect_fail,tm2_short_run_0,$(TOPMETAL2) --gds $(FAULTS)/topmetal2/tm2_short_run_0.gds,2 shapes .* 0 TM2.bR pairs)
	$(call expect_fail,tm2_both_narrow_0,$(TOPMETAL2) --gds $(FAULTS)/topmetal2/tm2_both_narrow_0.gds,2 shapes .* 0 TM2.bR pairs)

FORCE:
