# ===========================================================================
# fast_checks.mk  Checks and hand-off views of the 122.76 MHz grade
# ===========================================================================
# Included by the Makefile, after fast.mk. The own checks and views run in
# the grade's sub-make, on build/fast, by the rules of the other
# configurations.

.PHONY: fast-own-checks fast-own-faults fast-dropin fast-density fast-antenna-strict fast-handoff
.PHONY: fast-fault-own fast-fault-floorplan fast-fault-dropin fast-fault-spares

# ---------------------------------------------------------------------------
# Settings of the grade's checks
# ---------------------------------------------------------------------------
# Lead window of each 1024x64 SRAM over its own arrival registers in ns
# (specification, section 14.4), and the utilization bound in percent
# (section 14.3)
FAST_LEAD_WINDOW := 0.55 1.0
FAST_LEAD_MASTER := RM_IHPSG13_1P_1024x64_c2_bm_bist
FAST_UTILIZATION := 46.5

FAST_CHECK_SETTINGS = CHECK_SDC_func=$(FAST_GRADE_SDC) CLOCK_SRAM_LEAD_WINDOW='$(FAST_LEAD_WINDOW)' \
                      CLOCK_SRAM_LEAD_MASTER=$(FAST_LEAD_MASTER) UTILIZATION_MOST=$(FAST_UTILIZATION)

# Views of the drop-in comparison, the grade's made by its sub-make
FAST_FINAL_DEF      ?= $(FAST_GRADE)/flow/6_final.def
FAST_HANDOFF_LEF    ?= $(FAST_GRADE)/handoff/$(DESIGN).lef
FAST_REFERENCE_DEF  ?= $(ECO_C_DEF)
FAST_REFERENCE_LEF  ?= $(BUILD)/handoff_eco_c/$(DESIGN).lef
FAST_FEED_POINTS    ?= signoff/$(DESIGN).sources.toml

# Faults of this file, beside those of the sub-make's own checks
FAST_FAULTS ?= $(FAST_GRADE)/checks/faults

# ---------------------------------------------------------------------------
# Own checks and their faults
# ---------------------------------------------------------------------------
fast-own-checks: eco-c-source $(ECO_C_DEF)
	$(FAST_GRADE_MAKE) own-checks $(FAST_CHECK_SETTINGS)

# Every fault runs, and the target fails if one of them does
fast-own-faults:
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k fast-fault-own fast-fault-floorplan fast-fault-dropin fast-fault-spares

fast-fault-own: eco-c-source $(ECO_C_DEF)
	$(FAST_GRADE_MAKE) own-faults $(FAST_CHECK_SETTINGS)

# The floorplan check with the grade's bound, on a copy of the final DEF
# that holds more cells than the bound allows
FLOORPLAN_OVER_BOUND = $(OPENROAD_ENV) DEF_IN=$(FAST_FAULTS)/floorplan/outline_over_bound.def \
  UTILIZATION_MOST=$(FAST_UTILIZATION) openroad -no_splash -exit flow/check_floorplan.tcl

fast-fault-floorplan: FAULTS = $(FAST_FAULTS)
fast-fault-floorplan: eco-c-source $(ECO_C_DEF)
	$(FAST_GRADE_MAKE) $(FAST_FINAL_DEF)
	@python3 tests/faults/outline_faults.py --def $(FAST_FINAL_DEF) --folder $(FAST_FAULTS)/floorplan \
	  --lefs $(TECH_LEF) $(CELL_LEFS) --over $(FAST_UTILIZATION) > /dev/null
	$(call expect_fail,floorplan_over_bound,$(FLOORPLAN_OVER_BOUND),utilization [0-9.]+% outside 43 to $(FAST_UTILIZATION)%)

# The spare check on a copy of the final DEF without one cluster
SPARES_WITHOUT_CLUSTER = $(OPENROAD_ENV) DEF_IN=$(FAST_FAULTS)/spares/cluster_out.def \
  SPARE_PLAN=fast/spare_plan.tcl openroad -no_splash -exit flow/check_spares.tcl

fast-fault-spares: FAULTS = $(FAST_FAULTS)
fast-fault-spares: eco-c-source $(ECO_C_DEF)
	$(FAST_GRADE_MAKE) $(FAST_FINAL_DEF)
	@mkdir -p $(FAST_FAULTS)/spares
	@$(OPENROAD_ENV) DEF_IN=$(FAST_FINAL_DEF) DEF_OUT=$(FAST_FAULTS)/spares/cluster_out.def \
	  openroad -no_splash -exit tests/faults/spare_faults.tcl > $(FAST_FAULTS)/spares/cluster_out.log 2>&1 \
	  || { tail -20 $(FAST_FAULTS)/spares/cluster_out.log; false; }
	@grep '^spare faults:' $(FAST_FAULTS)/spares/cluster_out.log
	$(call expect_fail,spares_cluster_out,$(SPARES_WITHOUT_CLUSTER),^FAIL  (spares of|reach of))

# ---------------------------------------------------------------------------
# Drop-in outline and pins
# ---------------------------------------------------------------------------
# The die, the signal and supply pins of the final DEF and of the abstract
# against ECO C's, and the chip's feed points on the grade's supply pins
DROPIN = python3 signoff/checks/dropin.py --reference-def $(FAST_REFERENCE_DEF) --reference-lef $(FAST_REFERENCE_LEF) \
  --sources $(FAST_FEED_POINTS)

fast-dropin: eco-c-source $(FAST_REFERENCE_DEF) $(FAST_REFERENCE_LEF)
	$(FAST_GRADE_MAKE) $(FAST_FINAL_DEF) $(FAST_HANDOFF_LEF)
	@$(DROPIN) --def $(FAST_FINAL_DEF) --lef $(FAST_HANDOFF_LEF)

fast-fault-dropin: FAULTS = $(FAST_FAULTS)
fast-fault-dropin: eco-c-source $(FAST_REFERENCE_DEF) $(FAST_REFERENCE_LEF)
	$(FAST_GRADE_MAKE) $(FAST_FINAL_DEF) $(FAST_HANDOFF_LEF)
	@mkdir -p $(FAST_FAULTS)/dropin
	@python3 tests/faults/dropin_faults.py --def $(FAST_FINAL_DEF) --output $(FAST_FAULTS)/dropin/pin_moved.def > /dev/null
	$(call expect_fail,dropin_pin_moved,$(DROPIN) --def $(FAST_FAULTS)/dropin/pin_moved.def --lef $(FAST_HANDOFF_LEF),signal pin \S+ differs in shapes)

# ---------------------------------------------------------------------------
# GDS checks and hand-off views
# ---------------------------------------------------------------------------
# The decks read the grade's GDS as make fast left it, without the
# sub-make, because the sub-make would first bring ECO C and the grade's
# whole layout up to date
FAST_GDS := $(FAST_GRADE)/flow/6_final.gds

$(eval $(call gds_deck,fast-density,density,$(KIT_DECKS)/density.drc,$(FAST_GDS),$(DESIGN),$(FAST_GRADE)/density))
$(eval $(call gds_deck,fast-antenna-strict,antenna,$(STRICT_DECK),$(FAST_GDS),$(DESIGN),$(FAST_GRADE)/antenna))

# The sub-make's SDC_FUNC is the grade's, so the delivered models and
# constraints of the func mode come from its constraints
fast-handoff: eco-c-source $(ECO_C_DEF)
	$(FAST_GRADE_MAKE) handoff
