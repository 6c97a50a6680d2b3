# ===========================================================================
# Makefile  Kirkwall-AUTH build from RTL to the final layout
# ===========================================================================

DESIGN  := kirkwall_auth
BUILD   ?= build
THREADS ?= 4
RTL     ?= $(sort $(wildcard rtl/*.sv))
RTL_ALL := $(RTL) $(wildcard rtl/*.svh)

# ---------------------------------------------------------------------------
# Kit views
# ---------------------------------------------------------------------------
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS   := RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist

# A macro view comes from the platform where it has one, else from the kit,
# in the order that sign-off looks for them
kit_view = $(firstword $(wildcard $(PLATFORM)/$(1)) $(SRAM_KIT)/$(1))

TECH_LEF  := $(PLATFORM)/lef/sg13g2_tech.lef
CELL_LEFS := $(PLATFORM)/lef/sg13g2_stdcell.lef $(foreach macro,$(MACROS),$(call kit_view,lef/$(macro).lef))
SLOW_LIBS := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(foreach macro,$(MACROS),$(call kit_view,lib/$(macro)_slow_1p08V_125C.lib))
FAST_LIBS := $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
             $(foreach macro,$(MACROS),$(call kit_view,lib/$(macro)_fast_1p32V_m55C.lib))
RC_SETUP  := $(PLATFORM)/setRC.tcl
KIT_FILES := $(TECH_LEF) $(CELL_LEFS) $(SLOW_LIBS) $(FAST_LIBS) $(RC_SETUP)

SDC_FUNC  := constraints/$(DESIGN)_func.sdc
SDC_SHIFT := constraints/$(DESIGN)_shift.sdc

SYNTH := $(BUILD)/synth
FLOW  := $(BUILD)/flow

include tools/tools.mk

.PHONY: all synth floorplan place picture layout-picture eco-layout-picture power-sources ci-flow equivalence early check-floorplan check-spares survivors units eco-units signoff release clean FORCE
.PHONY: release-markers signoff-steps release-steps latency-phases eco-c-latency-phases
.DELETE_ON_ERROR:

FORCE:

all: gds layout-picture picture check-floorplan

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------
# A stage waits on a stamp that holds the sum of its inputs' contents and
# settings. The stamp is rewritten only when that sum changes, so a file
# with a new date and the same content rebuilds nothing.
STAMPS := $(BUILD)/stamps

# Makes that run side by side in one build may test a stamp at once, so
# each writes its own temporary file.
# $(call stamp,NAME,FILES,SETTINGS)
define stamp
$(STAMPS)/$(1).sum: $(2) FORCE
	@mkdir -p $$(@D)
	@new=$$@.new.$$$$$$$$; { echo '$(3)'; sha256sum $(2); } | sha256sum > $$$$new; \
	  if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
NETLIST := $(SYNTH)/$(DESIGN).v

$(eval $(call stamp,synth,$(RTL_ALL) $(SDC_FUNC) tools/synth.tcl tools/tools.mk,$(KIT_FILES) $(TOOL_VERSIONS)))

$(NETLIST): $(STAMPS)/synth.sum
	$(call synthesize,$(SYNTH))

synth: $(NETLIST)

# ---------------------------------------------------------------------------
# Floorplan, scan and placement
# ---------------------------------------------------------------------------
# One database a stage, each read by the next one. Stages are numbered as
# the steps of OpenROAD's flow: 2 floorplan, 3 placement, 4 clock tree,
# 5 routing, 6 final.
FLOORPLAN_DB := $(FLOW)/2_1_floorplan.odb
SCAN_SWAP_DB := $(FLOW)/2_2_scan_swap.odb
POWER_DB     := $(FLOW)/2_3_power.odb
GLOBAL_DB    := $(FLOW)/3_1_global_place.odb
STITCH_DB    := $(FLOW)/3_2_scan_stitch.odb
PLACE_DB     := $(FLOW)/3_3_place.odb
PLACE_DEF    := $(FLOW)/3_3_place.def

LAYOUT_COMMON := flow/open.tcl $(SDC_FUNC) tools/tools.mk tools/layout_hook.tcl
LAYOUT_KIT    := $(KIT_FILES) $(TOOL_VERSIONS)

# Settings that a configuration gives global placement, such as padding.
# The Montgomery multiplier crowds Metal2 and Metal4 at the placer's target
# density, so its cells get a site of room on each side.
GLOBAL_PLACE_ENV ?= PLACEMENT_PADDING='u_verifier.u_mont_mul.* 1'

# The core of the outline fixed at RTL freeze (specification, section 8.1)
CORE_SIZE     ?= 2852.16 1901.34
FLOORPLAN_ENV := CORE_SIZE='$(CORE_SIZE)'

# A drop-in layout, named by REFERENCE_DEF, takes its die, macros and pins
# from that layout, read into a file of facts that the floorplan sources
ifneq ($(REFERENCE_DEF),)
REFERENCE_FACTS  := $(FLOW)/reference_floorplan.tcl
FLOORPLAN_INPUTS := $(REFERENCE_FACTS)
FLOORPLAN_ENV    := REFERENCE_FACTS=$(REFERENCE_FACTS)

$(eval $(call stamp,reference,$(REFERENCE_DEF) flow/reference_floorplan.tcl tools/tools.mk,$(TECH_LEF) $(CELL_LEFS) $(TOOL_VERSIONS)))

$(REFERENCE_FACTS): $(STAMPS)/reference.sum
	$(call layout_view,flow/reference_floorplan.tcl,,reference_floorplan,REFERENCE_DEF=$(REFERENCE_DEF) FACTS_OUT=$@)
	@grep '^reference floorplan:' $(FLOW)/logs/reference_floorplan.log
endif

$(eval $(call stamp,floorplan,$(NETLIST) flow/floorplan.tcl $(FLOORPLAN_INPUTS) $(LAYOUT_COMMON),$(LAYOUT_KIT) $(CORE_SIZE)))
$(eval $(call stamp,scan_swap,$(FLOORPLAN_DB) flow/scan_swap.tcl $(LAYOUT_COMMON),$(LAYOUT_KIT)))
$(eval $(call stamp,power,$(SCAN_SWAP_DB) flow/power.tcl $(LAYOUT_COMMON),$(LAYOUT_KIT)))
$(eval $(call stamp,global_place,$(POWER_DB) flow/global_place.tcl $(LAYOUT_COMMON),$(strip $(LAYOUT_KIT) $(GLOBAL_PLACE_ENV))))
$(eval $(call stamp,scan_stitch,$(GLOBAL_DB) flow/scan_stitch.tcl $(LAYOUT_COMMON),$(LAYOUT_KIT)))
$(eval $(call stamp,place,$(STITCH_DB) flow/place.tcl $(LAYOUT_COMMON),$(LAYOUT_KIT)))

$(FLOORPLAN_DB): $(STAMPS)/floorplan.sum
	$(call layout,flow/floorplan.tcl,$(NETLIST),$@,$(FLOORPLAN_ENV))

$(SCAN_SWAP_DB): $(STAMPS)/scan_swap.sum
	$(call layout,flow/scan_swap.tcl,$(FLOORPLAN_DB),$@)

$(POWER_DB): $(STAMPS)/power.sum
	$(call layout,flow/power.tcl,$(SCAN_SWAP_DB),$@)

$(GLOBAL_DB): $(STAMPS)/global_place.sum
	$(call layout,flow/global_place.tcl,$(POWER_DB),$@,$(GLOBAL_PLACE_ENV))

$(STITCH_DB): $(STAMPS)/scan_stitch.sum
	$(call layout,flow/scan_stitch.tcl,$(GLOBAL_DB),$@)

$(PLACE_DB): $(STAMPS)/place.sum
	$(call layout,flow/place.tcl,$(STITCH_DB),$@,DEF_OUT=$(PLACE_DEF))

$(PLACE_DEF): $(PLACE_DB)

floorplan: $(FLOORPLAN_DB)
place: $(PLACE_DB)

# ---------------------------------------------------------------------------
# Clock tree, routing, final views and GDS
# ---------------------------------------------------------------------------
include flow/backend.mk
include flow/eco.mk
include flow/eco_c.mk
include flow/handoff.mk
include flow/lanes8.mk
include flow/gds_checks.mk
include flow/fast.mk
include flow/fast_checks.mk
include flow/fast_eco.mk

# ---------------------------------------------------------------------------
# Checks and pictures
# ---------------------------------------------------------------------------
FIGURE := $(FLOW)/placement.png

# The picture and the floorplan check run in OpenROAD on the placed DEF,
# or for the check on another layout named by CHECKED_DEF
CHECKED_DEF ?= $(PLACE_DEF)
OPENROAD_ENV = DESIGN=$(DESIGN) TECH_LEF=$(TECH_LEF) CELL_LEFS='$(CELL_LEFS)'

$(FIGURE): $(PLACE_DEF) flow/picture.tcl
	@mkdir -p $(@D)
	@$(OPENROAD_ENV) DEF_IN=$(PLACE_DEF) IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl \
	  > $(FLOW)/logs/picture.log 2>&1 || { tail -20 $(FLOW)/logs/picture.log; false; }

picture: $(FIGURE)

# Routed layouts by unit, drawn by KLayout through Qt off screen for its fonts
LAYOUT_FIGURE     ?= doc/figures/layout.png
LAYOUT_REVISION   ?= base
ECO_LAYOUT_FIGURE := doc/figures/layout_eco.png

$(eval $(call stamp,layout_picture,$(FINAL_DEF) flow/layout_picture.py,$(TECH_LEF) $(CELL_LEFS)))
$(eval $(call stamp,eco_layout_picture,$(ECO_DEF) flow/layout_picture.py,$(TECH_LEF) $(CELL_LEFS)))

# $(call draw_layout,DEF,REVISION,LOG)
define draw_layout
@mkdir -p $(@D) $(dir $(3))
@QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r flow/layout_picture.py -rd def_in=$(1) -rd revision=$(2) \
  -rd lefs='$(TECH_LEF) $(CELL_LEFS)' -rd image_out=$@ > $(3) 2>&1 || { tail -20 $(3); rm -f $@; false; }
@grep '^layout picture:' $(3)
endef

$(LAYOUT_FIGURE): $(STAMPS)/layout_picture.sum
	$(call draw_layout,$(FINAL_DEF),$(LAYOUT_REVISION),$(FLOW)/logs/layout_picture.log)

$(ECO_LAYOUT_FIGURE): $(STAMPS)/eco_layout_picture.sum
	$(call draw_layout,$(ECO_DEF),eco,$(ECO_FLOW)/logs/layout_picture.log)

layout-picture: $(LAYOUT_FIGURE)
eco-layout-picture: $(ECO_LAYOUT_FIGURE)

check-floorplan: $(CHECKED_DEF)
	@$(OPENROAD_ENV) DEF_IN=$(CHECKED_DEF) openroad -no_splash -exit flow/check_floorplan.tcl > $(FLOW)/logs/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|floorplan check)' $(FLOW)/logs/check_floorplan.log || tail -20 $(FLOW)/logs/check_floorplan.log; \
	  exit $$status

# Spare cells of a configuration that names a SPARE_PLAN
check-spares: $(CHECKED_DEF)
	@$(OPENROAD_ENV) DEF_IN=$(CHECKED_DEF) SPARE_PLAN=$(SPARE_PLAN) openroad -no_splash -exit flow/check_spares.tcl \
	  > $(FLOW)/logs/check_spares.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|  |spare check)' $(FLOW)/logs/check_spares.log || tail -20 $(FLOW)/logs/check_spares.log; \
	  exit $$status

early: $(PLACE_DEF)
	signoff run signoff/$(DESIGN).toml --early $(PLACE_DEF) --out $(BUILD)/signoff/$(DESIGN).early -j $(THREADS)

# The placed netlist in CI, or another database named by CHECKED_DB
EQUIVALENCE := $(BUILD)/equivalence
CHECKED_DB ?= $(PLACE_DB)

equivalence: $(CHECKED_DB)
	$(call equivalence,$(EQUIVALENCE),$(CHECKED_DB),$(SYNTH))

ci-flow: place check-floorplan

# Mutants that once survived the bench, each against the test that answers it
survivors:
	python3 tests/survivors/survivors.py --build $(BUILD)/survivors

# Fixed latency at each phase of the replica port and digest writes around
# a message's last word, at the periods of both grades, on the frozen RTL and
# on ECO C's
PERIODS := 9.775 8.145

# $(call latency_phases,SOURCE,BUILD,RUNS)
define latency_phases
@cd $(1) && reuse=no && for period in $(PERIODS); do \
  echo "period $$period ns"; \
  PERIOD_NS=$$period BUILD=$(2) REUSE=$$reuse sh tb/run.sh $(3) || exit 1; \
  reuse=yes; \
done
endef

latency-phases:
	$(call latency_phases,$(CURDIR),$(abspath $(BUILD))/phases,phases6 phases8 handshake6)

eco-c-latency-phases: eco-c-source
	@ln -sfn $(CURDIR)/model $(ECO_C_SRC)/model
	@for cases in cases cases_eco cases_eco_c; do ln -sfn $(CURDIR)/tests/$$cases $(ECO_C_SRC)/tests/$$cases; done
	$(call latency_phases,$(ECO_C_SRC),$(abspath $(ECO_C))/phases,phases6 handshake6)

# Feed points of the IR drop at the chip grid's crossings with the pins
POWER_SOURCES ?= signoff/$(DESIGN).sources.toml

$(eval $(call stamp,power_sources,$(FINAL_DEF) flow/power_sources.py,))

$(POWER_SOURCES): $(STAMPS)/power_sources.sum
	python3 flow/power_sources.py $(FINAL_DEF) $@

power-sources: $(POWER_SOURCES)

# ---------------------------------------------------------------------------
# Unit benches
# ---------------------------------------------------------------------------
# Every bench runs to its end, even after another has failed, with its log
# beside its build folder. A bench passes on a zero exit together with at
# least one verdict line of its own.
UNITS := control expander lane marker_gen reset results snapshot verifier wrappers

# The sub-make starts with empty MAKEFLAGS, so that a setting given to this
# make (RTL in the derivative's sub-make) does not reach the bench.
# $(call run_units,LABEL,SOURCE TREE,BUILD FOLDER)
define run_units
@failed=0; \
for unit in $(UNITS); do \
  log=$(3)/$$unit.log; \
  mkdir -p $(3); \
  start=$$(date +%s); \
  verdict=PASS; \
  note=; \
  MAKEFLAGS= PYTHONDONTWRITEBYTECODE=1 $(MAKE) --no-print-directory -C $(2)/tests/units/$$unit \
    BUILD=$(3)/$$unit > $$log 2>&1 || verdict=FAIL; \
  if [ $$verdict = PASS ] && ! grep -Eq '^PASS|[0-9]+ passed, 0 failed$$' $$log; then \
    verdict=FAIL; \
    note="no verdict line, "; \
  fi; \
  printf '$(1): %-11s %s %5d s\n' $$unit $$verdict $$(($$(date +%s) - start)); \
  if [ $$verdict = FAIL ]; then \
    failed=$$((failed + 1)); \
    { grep -m 3 -E '^(FAIL|ERROR)' $$log || tail -n 3 $$log; } | sed 's/^/    /'; \
    echo "    $${note}log $$log"; \
  fi; \
done; \
echo "$(1): $$(($(words $(UNITS)) - failed)) passed, $$failed failed"; \
test $$failed -eq 0
endef

units:
	$(call run_units,units,$(CURDIR),$(abspath $(BUILD))/units)

# The patched copy holds no model or cases, so the checkout's are linked in
eco-units: eco-source
	@ln -sfn $(CURDIR)/model $(ECO_SRC)/model
	@ln -sfn $(CURDIR)/tests/cases $(ECO_SRC)/tests/cases
	@ln -sfn $(CURDIR)/tests/cases_eco $(ECO_SRC)/tests/cases_eco
	$(call run_units,eco-units,$(abspath $(ECO_SRC)),$(abspath $(ECO))/units)

# ---------------------------------------------------------------------------
# Sign-off and release
# ---------------------------------------------------------------------------
# Six configurations: the base revision, the ECO revision, ECO C, the
# eight-lane derivative, the 122.76 MHz speed grade and ECO D on it. make
# signoff runs each one's whole sign-off with --record, which writes its
# figures to runs/signoff.csv, and the project's own checks with the unit
# benches and the strict antenna run. The density deck, which fails on the
# unfilled block, runs on its own (make density and the like). make release
# adds the hand-off views and then the release bars, each configuration in
# a run of its own.
#
# Whole sign-off runs go one at a time, each with SIGNOFF_THREADS; the
# builds, own checks, equivalence and hand-off run beside them, at most
# RELEASE_JOBS at once with the thread counts below. A finished step leaves
# a marker under build/release/COMMIT, so that the same command started
# again on the same commit resumes where the last one stopped. Markers
# count only for a checkout without changes (runs/signoff.csv aside).
SIGNOFF_FLAGS   ?= --record
SIGNOFF_THREADS ?= 12
RELEASE_JOBS    ?= 3
BUILD_THREADS   ?= 8
CHECK_THREADS   ?= 2

# The whole runs go in this order, the configurations changed last first
CONFIGS := fast_eco fast eco_c base eco lanes8

CONFIG_base     := signoff/$(DESIGN).toml
CONFIG_eco      := signoff/$(DESIGN)_eco.toml
CONFIG_eco_c    := signoff/$(DESIGN)_eco_c.toml
CONFIG_lanes8   := signoff/$(DESIGN)_lanes8.toml
CONFIG_fast     := signoff/$(DESIGN)_fast.toml
CONFIG_fast_eco := signoff/$(DESIGN)_fast_eco.toml

# What each configuration's sign-off reads, its own checks, and its views
VIEWS_base     := gds layout-picture power-sources
VIEWS_eco      := eco
VIEWS_eco_c    := eco-c
VIEWS_lanes8   := lanes8
VIEWS_fast     := fast
VIEWS_fast_eco := fast-eco
OWN_base       := own-checks own-faults units antenna-strict
OWN_eco        := eco-equivalence eco-own-checks eco-units eco-antenna-strict
OWN_eco_c      := eco-c-equivalence eco-c-own-checks eco-c-units eco-c-antenna-strict
OWN_lanes8     := lanes8-own-checks lanes8-antenna-strict
OWN_fast       := fast-equivalence fast-own-checks fast-own-faults fast-antenna-strict
OWN_fast_eco   := fast-eco-equivalence fast-eco-own-checks fast-eco-units fast-eco-masks fast-eco-fault-masks \
                  fast-eco-antenna-strict
HANDOFF_base     := handoff
HANDOFF_eco      := eco-handoff
HANDOFF_eco_c    := eco-c-handoff
HANDOFF_lanes8   := lanes8-handoff
HANDOFF_fast     := fast-handoff
HANDOFF_fast_eco := fast-eco-handoff

# The ECO revision builds on the base's layout, ECO C on the ECO
# revision's, the speed grade on ECO C's outline and ECO D on the grade's
# layout, so their builds wait on those
AFTER_eco      := base
AFTER_eco_c    := eco
AFTER_fast     := eco_c
AFTER_fast_eco := fast

COMMIT  := $(shell git rev-parse --short=12 HEAD 2>/dev/null || echo unversioned)
CHANGED := $(shell git status --porcelain 2>/dev/null | grep -v ' runs/signoff.csv$$' | head -1)
MARKERS := $(BUILD)/release/$(COMMIT)

# The checks and views beside the sign-off wait until every configuration
# is built, so that the first whole run never waits for a free job
ALL_VIEWS := $(foreach config,$(CONFIGS),$(MARKERS)/views.$(config))

# Each whole run waits on the one before it in this order
RECORD_RUNS  := $(foreach config,$(CONFIGS),$(MARKERS)/record.$(config))
RELEASE_RUNS := $(foreach config,$(CONFIGS),$(MARKERS)/release.$(config))
WHOLE_RUNS   := $(RECORD_RUNS) $(RELEASE_RUNS)
RUN_PAIRS    := $(join $(addsuffix :,first $(WHOLE_RUNS)),$(WHOLE_RUNS))
previous_run  = $(filter-out first,$(patsubst %:$(1),%,$(filter %:$(1),$(RUN_PAIRS))))

# $(call step,LABEL,COMMAND): logged, timed and marked when it succeeds
define step
@mkdir -p $(MARKERS)/logs
@echo "$$(date +%H:%M:%S) start $(1)"
@start=$$(date +%s); \
if $(2) > $(MARKERS)/logs/$(1).log 2>&1; then \
  echo "$$(date +%H:%M:%S) done  $(1), $$(( ($$(date +%s) - start) / 60 )) min"; \
else \
  echo "$$(date +%H:%M:%S) FAIL  $(1), log $(MARKERS)/logs/$(1).log"; tail -n 15 $(MARKERS)/logs/$(1).log; false; \
fi
@touch $@
endef

# A whole run counts only with the verdict SIGNOFF PASS
# $(call whole_run,LABEL,CONFIG,FLAGS)
define whole_run
$(call step,$(1),signoff run $(2) -j $(SIGNOFF_THREADS) $(3))
@tail -n 1 $(MARKERS)/logs/$(1).log
@grep -q '^SIGNOFF PASS' $(MARKERS)/logs/$(1).log || { rm -f $@; echo "$(1): not SIGNOFF PASS"; false; }
endef

define release_steps
$(MARKERS)/views.$(1): $(if $(AFTER_$(1)),$(MARKERS)/views.$(AFTER_$(1)))
	$$(call step,views.$(1),$(MAKE) $(VIEWS_$(1)) THREADS=$(BUILD_THREADS))

$(MARKERS)/own.$(1): $(MARKERS)/views.$(1) | $(ALL_VIEWS)
	$$(call step,own.$(1),$(MAKE) $(OWN_$(1)) THREADS=$(CHECK_THREADS))

$(MARKERS)/handoff.$(1): $(MARKERS)/views.$(1) | $(ALL_VIEWS)
	$$(call step,handoff.$(1),$(MAKE) $(HANDOFF_$(1)) THREADS=$(CHECK_THREADS))

$(MARKERS)/record.$(1): $(MARKERS)/views.$(1) | $(call previous_run,$(MARKERS)/record.$(1))
	$$(call whole_run,record.$(1),$(CONFIG_$(1)),$(SIGNOFF_FLAGS))

$(MARKERS)/release.$(1): $(MARKERS)/record.$(1) $(MARKERS)/own.$(1) $(MARKERS)/handoff.$(1) \
                         | $(call previous_run,$(MARKERS)/release.$(1))
	$$(call whole_run,release.$(1),$(CONFIG_$(1)),--release --out $(BUILD)/signoff/$(DESIGN)$(if $(filter base,$(1)),,_$(1)).release)
endef

$(foreach config,$(CONFIGS),$(eval $(call release_steps,$(config))))

# ECO D's LEF is compared with the grade's, which its hand-off writes
$(MARKERS)/handoff.fast_eco: $(MARKERS)/handoff.fast

# Markers of a changed checkout are dropped, so nothing is taken as done
release-markers:
	@if [ -n "$(CHANGED)" ]; then rm -rf $(MARKERS); echo "release: the checkout has changes, nothing counts as done"; fi
	@mkdir -p $(MARKERS)
	@echo "release: commit $(COMMIT), markers in $(MARKERS)"

signoff-steps: $(RECORD_RUNS) $(foreach config,$(CONFIGS),$(MARKERS)/own.$(config))
release-steps: $(RELEASE_RUNS)

signoff: release-markers
	$(MAKE) -j $(RELEASE_JOBS) --no-print-directory signoff-steps

release: release-markers
	$(MAKE) -j $(RELEASE_JOBS) --no-print-directory release-steps
	@echo "release: every configuration signed off, checked, delivered and through the release bars"

clean:
	rm -rf $(STAMPS) $(SYNTH) $(FLOW) $(EQUIVALENCE)

# Project checks beside the sign-off command
-include signoff/checks/checks.mk
