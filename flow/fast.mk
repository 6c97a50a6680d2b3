# ===========================================================================
# fast.mk  122.76 MHz speed grade up to placement
# ===========================================================================
# Included by the Makefile, after gds_checks.mk. The speed grade is ECO C's
# twice-patched RTL under its own functional constraints, built by the
# layout scripts of the 102.3 MHz grade in a build folder of its own.

.PHONY: fast fast-place fast-spares fast-clock-tree fast-equivalence

FAST_GRADE     := $(BUILD)/fast
FAST_GRADE_SDC := constraints/$(DESIGN)_fast_func.sdc

# Lead of each 1024x64 SRAM's clock pin over its arrival registers in ns:
# least, aim and most (specification, section 14.4)
FAST_SRAM_LEAD := 0.55 0.6 1.0

# The Montgomery multiplier, resized for the shorter period, crowds
# Metal2 and Metal4 at the placer's target density, so its cells get a
# site of room on each side
FAST_PADDING := u_verifier.u_mont_mul.* 1

# The synthesis reads each include file from the folder of the source that
# includes it, so the synthesis stamp is given the patched copy's include
# files in place of those in rtl/.
FAST_GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(FAST_GRADE) SDC_FUNC=$(FAST_GRADE_SDC) \
                  RTL='$(ECO_C_RTL)' RTL_ALL='$(ECO_C_RTL) $(wildcard $(ECO_C_SRC)/rtl/*.svh)' \
                  CHECK_RTL='$(ECO_C_RTL)' REFERENCE_DEF=$(ECO_C_DEF) \
                  LAYOUT_FIGURE=doc/figures/layout_fast.png LAYOUT_REVISION=fast UTILIZATION_MOST=$(FAST_UTILIZATION) \
                  SRAM_LEAD_ENV="SRAM_LEAD='$(FAST_SRAM_LEAD)'" \
                  GLOBAL_PLACE_ENV="PLACEMENT_PADDING='$(FAST_PADDING)'" SPARE_PLAN=fast/spare_plan.tcl

# ---------------------------------------------------------------------------
# Synthesis, floorplan, scan and placement
# ---------------------------------------------------------------------------
fast-place: eco-c-source $(ECO_C_DEF)
	$(FAST_GRADE_MAKE) place picture check-floorplan

fast-spares: eco-c-source $(ECO_C_DEF)
	$(FAST_GRADE_MAKE) spares

fast-clock-tree: eco-c-source $(ECO_C_DEF)
	$(FAST_GRADE_MAKE) clock-tree

# ---------------------------------------------------------------------------
# Layout to GDS, picture and floorplan check
# ---------------------------------------------------------------------------
fast: eco-c-source $(ECO_C_DEF)
	$(FAST_GRADE_MAKE) gds layout-picture check-floorplan check-spares CHECKED_DEF=$(FAST_GRADE)/flow/6_final.def

# ---------------------------------------------------------------------------
# Equivalence of the placed netlist with ECO C's RTL
# ---------------------------------------------------------------------------
# As the base's: the scan-stitched placement against the RTL, with the
# synthesis's stages as hints. Sign-off proves the routed netlist equal to
# the synthesized one.
fast-equivalence: eco-c-source $(ECO_C_DEF)
	$(FAST_GRADE_MAKE) equivalence
