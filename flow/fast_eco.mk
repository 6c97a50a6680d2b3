# ===========================================================================
# fast_eco.mk  ECO D of the 122.76 MHz grade
# ===========================================================================
# Included by the Makefile, after fast_checks.mk. ECO D's patch is applied
# after those of the ECO revision and ECO C to a copy of the frozen sources.
# As for ECO C, the copy is patched in a folder of its own and moved into
# place, since makes that run side by side may reach it at once.

.PHONY: fast-eco-source fast-eco-synth fast-eco-units fast-eco-equivalence

FAST_ECO       := $(BUILD)/fast_eco
FAST_ECO_SRC   := $(FAST_ECO)/src
FAST_ECO_PATCH := eco/kirkwall_auth_fast_eco.patch
FAST_ECO_SYNTH := $(FAST_ECO)/synth
FAST_ECO_FLOW  := $(FAST_ECO)/flow
FAST_ECO_SDC   := constraints/$(DESIGN)_fast_func.sdc

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------
$(eval $(call stamp,fast_eco_source,$(ECO_BASE_FILES) $(ECO_PATCH) $(ECO_C_PATCH) $(FAST_ECO_PATCH),))

$(FAST_ECO_SRC)/.applied: $(STAMPS)/fast_eco_source.sum
	@new=$(FAST_ECO_SRC).new.$$$$; rm -rf $$new && mkdir -p $$new/tests \
	  && cp -r rtl tb design.json $$new/ && cp -r tests/lanes tests/units $$new/tests/ \
	  && patch -s -p1 -d $$new < $(ECO_PATCH) && patch -s -p1 -d $$new < $(ECO_C_PATCH) \
	  && patch -s -p1 -d $$new < $(FAST_ECO_PATCH) \
	  && touch $$new/.applied && rm -rf $(FAST_ECO_SRC) && mv $$new $(FAST_ECO_SRC)
	@echo "fast-eco: sources patched in $(FAST_ECO_SRC)"

fast-eco-source: $(FAST_ECO_SRC)/.applied

FAST_ECO_RTL = $(sort $(wildcard $(FAST_ECO_SRC)/rtl/*.sv))

# ---------------------------------------------------------------------------
# Synthesis of the patched RTL at 8.145 ns
# ---------------------------------------------------------------------------
# The source stamp stands for the patched files, which do not exist yet
# when a clean build reads this file
$(eval $(call stamp,fast_eco_synth,$(STAMPS)/fast_eco_source.sum $(FAST_ECO_SDC) tools/synth.tcl tools/tools.mk,$(KIT_FILES) $(TOOL_VERSIONS)))

$(FAST_ECO_SYNTH)/$(DESIGN).v: $(STAMPS)/fast_eco_synth.sum $(FAST_ECO_SRC)/.applied
	$(call synthesize,$(FAST_ECO_SYNTH))

$(FAST_ECO_SYNTH)/$(DESIGN).v: RTL = $(FAST_ECO_RTL)
$(FAST_ECO_SYNTH)/$(DESIGN).v: SDC_FUNC = $(FAST_ECO_SDC)

fast-eco-synth: $(FAST_ECO_SYNTH)/$(DESIGN).v

# ---------------------------------------------------------------------------
# Equivalence with the patched RTL
# ---------------------------------------------------------------------------
$(eval $(call eco_equivalence,fast-eco-equivalence,$(FAST_ECO),$(FAST_ECO_SYNTH),$(FAST_ECO_FLOW),$$(FAST_ECO_RTL)))

# ---------------------------------------------------------------------------
# Unit benches
# ---------------------------------------------------------------------------
# The patched copy holds no model or cases, so the checkout's are linked in
fast-eco-units: fast-eco-source
	@ln -sfn $(CURDIR)/model $(FAST_ECO_SRC)/model
	@for cases in cases cases_eco cases_eco_c; do ln -sfn $(CURDIR)/tests/$$cases $(FAST_ECO_SRC)/tests/$$cases; done
	$(call run_units,fast-eco-units,$(abspath $(FAST_ECO_SRC)),$(abspath $(FAST_ECO))/units)
