# ===========================================================================
# eco.mk  ECO revision: patched sources, synthesis, layout and checks
# ===========================================================================
# Included by the Makefile, after the back end. The frozen sources stay as
# they are; the ECO patch is applied to a copy in build/eco/src, patched in
# a folder of its own and moved into place, since makes that run side by
# side may reach it at once.

.PHONY: eco eco-source eco-synth eco-layout eco-equivalence eco-gds eco-own-checks eco-signoff

ECO       := $(BUILD)/eco
ECO_SRC   := $(ECO)/src
ECO_PATCH := eco/kirkwall_auth_eco.patch
ECO_SYNTH := $(ECO)/synth
ECO_FLOW  := $(ECO)/flow
ECO_DB    := $(ECO_FLOW)/7_eco.odb
ECO_DEF   := $(ECO_FLOW)/7_eco.def
ECO_GDS   := $(ECO_FLOW)/7_eco.gds

# Files of the benches, without their subfolders
ECO_BENCH_FILES := $(wildcard tb/* tests/lanes/* tests/units/*/*)
ECO_BASE_FILES  := $(RTL_ALL) $(sort $(filter-out $(patsubst %/,%,$(wildcard tests/units/*/*/)),$(ECO_BENCH_FILES))) design.json

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------
$(eval $(call stamp,eco_source,$(ECO_BASE_FILES) $(ECO_PATCH),))

$(ECO_SRC)/.applied: $(STAMPS)/eco_source.sum
	@new=$(ECO_SRC).new.$$$$; rm -rf $$new && mkdir -p $$new/tests \
	  && cp -r rtl tb design.json $$new/ && cp -r tests/lanes tests/units $$new/tests/ \
	  && patch -s -p1 -d $$new < $(ECO_PATCH) \
	  && touch $$new/.applied && rm -rf $(ECO_SRC) && mv $$new $(ECO_SRC)
	@echo "eco: sources patched in $(ECO_SRC)"

eco-source: $(ECO_SRC)/.applied

ECO_RTL = $(sort $(wildcard $(ECO_SRC)/rtl/*.sv))

# ---------------------------------------------------------------------------
# Synthesis of the patched RTL, the reference of the equivalence check
# ---------------------------------------------------------------------------
$(ECO_SYNTH)/$(DESIGN).v: $(ECO_SRC)/.applied $(SDC_FUNC) tools/synth.tcl tools/tools.mk
	$(call synthesize,$(ECO_SYNTH))

$(ECO_SYNTH)/$(DESIGN).v: RTL = $(ECO_RTL)

eco-synth: $(ECO_SYNTH)/$(DESIGN).v

# ---------------------------------------------------------------------------
# Layout: the ECO script on the routed base database
# ---------------------------------------------------------------------------
# An ECO script on a routed database, and its views
# $(call eco_layout,NAME,SCRIPT,START_DB,DB,DEF,GDS)
define eco_layout
$(eval $(call stamp,$(1)_layout,$(3) $(2) flow/eco_edit.tcl flow/final_checks.tcl $(BACKEND_COMMON),$(BACKEND_KIT)))

$(4): $(STAMPS)/$(1)_layout.sum
	$$(call layout,$(2),$(3),$$@,$(BACKEND_ENV))
	@grep -E '^eco' $$(FLOW)/logs/$$(notdir $$(basename $$@)).log

$(4): FLOW = $(dir $(4))

$(5): $(4)

$(6): $(5) flow/stream.py
	$$(call stream,$(5),$(dir $(6))logs/$(notdir $(basename $(6)))_gds.log)
endef

$(eval $(call eco_layout,eco,flow/eco.tcl,$(FINAL_DB),$(ECO_DB),$(ECO_DEF),$(ECO_GDS)))

eco-layout: $(ECO_DB)

eco-gds: $(ECO_GDS)

# ---------------------------------------------------------------------------
# Equivalence with the patched RTL
# ---------------------------------------------------------------------------
# The proof runs on the synthesized netlist of the patched RTL. The sign-off
# command's equiv check proves the routed ECO netlist equal to that one, so
# the two proofs together reach the routed netlist. On the routed netlist
# itself the equivalence tool gave no answer (tools/README.rst).
# $(call eco_equivalence,TARGET,FOLDER,SYNTH_FOLDER,FLOW_FOLDER,RTL)
define eco_equivalence
$(3)/$(DESIGN).odb: $(3)/$(DESIGN).v flow/netlist_db.tcl
	$$(call layout,flow/netlist_db.tcl,,$$@,NETLIST_IN=$$<)

$(3)/$(DESIGN).odb: FLOW = $(4)

$(1): $(3)/$(DESIGN).odb
	$$(call equivalence,$(2)/equivalence,$(3)/$(DESIGN).odb,$(3))

$(1): RTL = $(5)
endef

$(eval $(call eco_equivalence,eco-equivalence,$(ECO),$(ECO_SYNTH),$(ECO_FLOW),$$(ECO_RTL)))

eco: eco-gds eco-synth eco-layout-picture

# The project's own checks on the ECO layout, in a folder of their own
eco-own-checks: eco
	$(MAKE) own-checks CHECKS=$(ECO)/checks CHECK_NETLIST=$(ECO_FLOW)/7_eco.v \
	  CHECK_SYNTH=$(ECO_SYNTH)/$(DESIGN).v CHECK_DEF=$(ECO_DEF) CHECK_GDS=$(ECO_GDS) CHECK_RTL='$(ECO_RTL)'

eco-signoff: eco
	signoff run signoff/$(DESIGN)_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) eco-own-checks
