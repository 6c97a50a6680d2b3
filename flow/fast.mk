# ===========================================================================
# fast.mk  122.76 MHz speed grade up to placement
# ===========================================================================
# Included by the Makefile, after gds_checks.mk. The speed grade is ECO C's
# twice-patched RTL under its own functional constraints, built by the
# layout scripts of the 102.3 MHz grade in a build folder of its own.

.PHONY: fast-place

FAST_GRADE     := $(BUILD)/fast
FAST_GRADE_SDC := constraints/$(DESIGN)_fast_func.sdc

# The synthesis reads each include file from the folder of the source that
# includes it, so the synthesis stamp is given the patched copy's include
# files in place of those in rtl/.
FAST_GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(FAST_GRADE) SDC_FUNC=$(FAST_GRADE_SDC) \
                  RTL='$(ECO_C_RTL)' RTL_ALL='$(ECO_C_RTL) $(wildcard $(ECO_C_SRC)/rtl/*.svh)' \
                  CHECK_RTL='$(ECO_C_RTL)'

# ---------------------------------------------------------------------------
# Synthesis, floorplan, scan and placement
# ---------------------------------------------------------------------------
fast-place: eco-c-source
	$(FAST_GRADE_MAKE) place picture check-floorplan
