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

ECO_BASE_FILES := $(RTL_ALL) $(sort $(wildcard tb/* tests/lanes/* tests/units/*/*)) design.json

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
$(eval $(call stamp,eco_layout,$(FINAL_DB) flow/eco.tcl flow/eco_edit.tcl flow/final_checks.tcl $(BACKEND_COMMON),$(BACKEND_KIT)))

$(ECO_DB): $(STAMPS)/eco_layout.sum
	$(call layout,flow/eco.tcl,$(FINAL_DB),$@,$(BACKEND_ENV))
	@grep -E '^eco' $(ECO_FLOW)/logs/7_eco.log

$(ECO_DB): FLOW = $(ECO_FLOW)

$(ECO_DEF): $(ECO_DB)

eco-layout: $(ECO_DB)

$(ECO_GDS): $(ECO_DEF) flow/stream.py
	@echo "stream: GDS into $@"
	@klayout -zz -r flow/stream.py -rd def_in=$(ECO_DEF) -rd gds_out=$@ -rd tech=$(KLAYOUT_TECH) \
	  -rd lefs='$(TECH_LEF) $(CELL_LEFS)' -rd gds='$(CELL_GDS)' -rd allow_empty='$(EMPTY_CELLS)' \
	  > $(ECO_FLOW)/logs/7_eco_gds.log 2>&1 || { tail -20 $(ECO_FLOW)/logs/7_eco_gds.log; rm -f $@; false; }
	@grep '^stream:' $(ECO_FLOW)/logs/7_eco_gds.log

eco-gds: $(ECO_GDS)

# ---------------------------------------------------------------------------
# Equivalence with the patched RTL
# ---------------------------------------------------------------------------
# The proof runs on the synthesized netlist of the patched RTL. The sign-off
# command's equiv check proves the routed ECO netlist equal to that one, so
# the two proofs together reach the routed netlist. On the routed netlist
# itself the equivalence tool gave no answer (tools/README.rst).
ECO_SYNTH_DB := $(ECO_SYNTH)/$(DESIGN).odb

$(ECO_SYNTH_DB): $(ECO_SYNTH)/$(DESIGN).v flow/netlist_db.tcl
	$(call layout,flow/netlist_db.tcl,,$@,NETLIST_IN=$<)

$(ECO_SYNTH_DB): FLOW = $(ECO_FLOW)

eco-equivalence: $(ECO_SYNTH_DB)
	$(call equivalence,$(ECO)/equivalence,$(ECO_SYNTH_DB),$(ECO_SYNTH))

eco-equivalence: RTL = $(ECO_RTL)

eco: eco-gds eco-synth eco-layout-picture

# The project's own checks on the ECO layout, in a folder of their own
eco-own-checks: eco
	$(MAKE) own-checks CHECKS=$(ECO)/checks CHECK_NETLIST=$(ECO_FLOW)/7_eco.v \
	  CHECK_SYNTH=$(ECO_SYNTH)/$(DESIGN).v CHECK_DEF=$(ECO_DEF) CHECK_GDS=$(ECO_GDS) CHECK_RTL='$(ECO_RTL)'

eco-signoff: eco
	signoff run signoff/$(DESIGN)_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) eco-own-checks
