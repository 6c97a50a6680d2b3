# ===========================================================================
# eco_c.mk  ECO C: patched sources, synthesis, layout and checks
# ===========================================================================
# Included by the Makefile, after eco.mk. ECO C applies its patch after the
# ECO revision's to a copy of the frozen sources in build/eco_c/src, and
# its layout script runs on the routed ECO revision. The sources are patched
# in a folder of their own and moved into place, since makes that run side
# by side may reach them at once.

.PHONY: eco-c eco-c-source eco-c-synth eco-c-layout eco-c-equivalence eco-c-gds eco-c-own-checks eco-c-signoff
.PHONY: eco-c-units eco-c-layout-picture

ECO_C          := $(BUILD)/eco_c
ECO_C_SRC      := $(ECO_C)/src
ECO_C_PATCH    := eco/kirkwall_auth_eco_c.patch
ECO_C_SYNTH    := $(ECO_C)/synth
ECO_C_FLOW     := $(ECO_C)/flow
ECO_C_DB       := $(ECO_C_FLOW)/8_eco_c.odb
ECO_C_DEF      := $(ECO_C_FLOW)/8_eco_c.def
ECO_C_GDS      := $(ECO_C_FLOW)/8_eco_c.gds
ECO_C_FIGURE   := doc/figures/layout_eco_c.png

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------
$(eval $(call stamp,eco_c_source,$(ECO_BASE_FILES) $(ECO_PATCH) $(ECO_C_PATCH),))

$(ECO_C_SRC)/.applied: $(STAMPS)/eco_c_source.sum
	@new=$(ECO_C_SRC).new.$$$$; rm -rf $$new && mkdir -p $$new/tests \
	  && cp -r rtl tb design.json $$new/ && cp -r tests/lanes tests/units $$new/tests/ \
	  && patch -s -p1 -d $$new < $(ECO_PATCH) && patch -s -p1 -d $$new < $(ECO_C_PATCH) \
	  && touch $$new/.applied && rm -rf $(ECO_C_SRC) && mv $$new $(ECO_C_SRC)
	@echo "eco-c: sources patched in $(ECO_C_SRC)"

eco-c-source: $(ECO_C_SRC)/.applied

ECO_C_RTL = $(sort $(wildcard $(ECO_C_SRC)/rtl/*.sv))

# ---------------------------------------------------------------------------
# Synthesis of the patched RTL, the reference of the equivalence check
# ---------------------------------------------------------------------------
$(ECO_C_SYNTH)/$(DESIGN).v: $(ECO_C_SRC)/.applied $(SDC_FUNC) tools/synth.tcl tools/tools.mk
	$(call synthesize,$(ECO_C_SYNTH))

$(ECO_C_SYNTH)/$(DESIGN).v: RTL = $(ECO_C_RTL)

eco-c-synth: $(ECO_C_SYNTH)/$(DESIGN).v

# ---------------------------------------------------------------------------
# Layout: the ECO C script on the routed ECO revision
# ---------------------------------------------------------------------------
$(eval $(call eco_layout,eco_c,flow/eco_c.tcl,$(ECO_DB),$(ECO_C_DB),$(ECO_C_DEF),$(ECO_C_GDS)))

eco-c-layout: $(ECO_C_DB)

eco-c-gds: $(ECO_C_GDS)

$(eval $(call stamp,eco_c_layout_picture,$(ECO_C_DEF) flow/layout_picture.py,$(TECH_LEF) $(CELL_LEFS)))

$(ECO_C_FIGURE): $(STAMPS)/eco_c_layout_picture.sum
	$(call draw_layout,$(ECO_C_DEF),eco_c,$(ECO_C_FLOW)/logs/layout_picture.log)

eco-c-layout-picture: $(ECO_C_FIGURE)

# ---------------------------------------------------------------------------
# Equivalence with the twice-patched RTL
# ---------------------------------------------------------------------------
# As for the ECO revision: the proof runs on the synthesized netlist of the
# patched RTL, and the sign-off command's equiv check proves the routed
# netlist equal to that one.
$(eval $(call eco_equivalence,eco-c-equivalence,$(ECO_C),$(ECO_C_SYNTH),$(ECO_C_FLOW),$$(ECO_C_RTL)))

# The same proof tried on the routed ECO C netlist itself, against the
# twice-patched RTL with the hints of its synthesis. It is no part of the
# release or CI: on the ECO revision's routed netlist it gave no answer, and
# an answer other than equivalent fails this target. RTL is private, so
# that the routed database and its synthesis keep their own sources.
.PHONY: eco-c-equivalence-routed
eco-c-equivalence-routed: $(ECO_C_DB) $(ECO_C_SYNTH)/$(DESIGN).v
	$(call equivalence,$(ECO_C)/equivalence_routed,$(ECO_C_DB),$(ECO_C_SYNTH))

eco-c-equivalence-routed: private RTL = $(ECO_C_RTL)

eco-c: eco-c-gds eco-c-synth eco-c-layout-picture

# ---------------------------------------------------------------------------
# Unit benches, checks and sign-off
# ---------------------------------------------------------------------------
# The patched copy holds no model or cases, so the checkout's are linked in
eco-c-units: eco-c-source
	@ln -sfn $(CURDIR)/model $(ECO_C_SRC)/model
	@for cases in cases cases_eco cases_eco_c; do ln -sfn $(CURDIR)/tests/$$cases $(ECO_C_SRC)/tests/$$cases; done
	$(call run_units,eco-c-units,$(abspath $(ECO_C_SRC)),$(abspath $(ECO_C))/units)

eco-c-own-checks: eco-c
	$(MAKE) own-checks CHECKS=$(ECO_C)/checks CHECK_NETLIST=$(ECO_C_FLOW)/8_eco_c.v \
	  CHECK_SYNTH=$(ECO_C_SYNTH)/$(DESIGN).v CHECK_DEF=$(ECO_C_DEF) CHECK_GDS=$(ECO_C_GDS) CHECK_RTL='$(ECO_C_RTL)'

eco-c-signoff: eco-c
	signoff run signoff/$(DESIGN)_eco_c.toml -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) eco-c-own-checks
