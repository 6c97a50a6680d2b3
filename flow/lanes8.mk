# ===========================================================================
# lanes8.mk  Eight-lane derivative: sources, build and checks
# ===========================================================================
# Included by the Makefile. The derivative runs the same stages as the base
# revision in a build folder of its own.

.PHONY: lanes8 lanes8-source lanes8-own-checks lanes8-signoff lanes8-handoff

LANES8     := $(BUILD)/lanes8
LANES8_TOP := $(LANES8)/src/$(DESIGN).sv
LANES8_RTL := $(LANES8_TOP) $(filter-out rtl/$(DESIGN).sv,$(RTL))

# Sub-make of the derivative. Its views, stamps and checks stand under
# build/lanes8, and its picture and feed points beside the base's. Its core
# is the one fixed at its RTL freeze (specification, section 13.2).
LANES8_MAKE = $(MAKE) --no-print-directory BUILD=$(LANES8) RTL='$(LANES8_RTL)' CHECK_RTL='$(LANES8_RTL)' \
              CORE_SIZE='2911.68 1942.92' \
              LAYOUT_FIGURE=doc/figures/layout_lanes8.png LAYOUT_REVISION=lanes8 \
              POWER_SOURCES=signoff/$(DESIGN)_lanes8.sources.toml

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------
# The sign-off reads a top without parameter overrides, so the derivative's
# top is a copy of the frozen one with 8 as the default of LANES. The copy
# must differ in that line alone.
$(eval $(call stamp,lanes8_source,rtl/$(DESIGN).sv,))

$(LANES8_TOP): $(STAMPS)/lanes8_source.sum
	@mkdir -p $(@D)
	@sed -E 's/^(  parameter int LANES +=) 6,$$/\1 8,/' rtl/$(DESIGN).sv > $@.new
	@test "$$(diff rtl/$(DESIGN).sv $@.new | grep -c '^>')" = 1 \
	  || { echo "lanes8: the top has no LANES default of 6 to set"; rm -f $@.new; false; }
	@mv $@.new $@
	@echo "lanes8: top with LANES = 8 in $@"

lanes8-source: $(LANES8_TOP)

# ---------------------------------------------------------------------------
# Layout, checks, sign-off and views
# ---------------------------------------------------------------------------
lanes8: $(LANES8_TOP)
	$(LANES8_MAKE) gds layout-picture power-sources check-floorplan

lanes8-own-checks: lanes8
	$(LANES8_MAKE) own-checks

lanes8-signoff: lanes8
	signoff run signoff/$(DESIGN)_lanes8.toml -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) lanes8-own-checks

lanes8-handoff: lanes8
	$(LANES8_MAKE) handoff
