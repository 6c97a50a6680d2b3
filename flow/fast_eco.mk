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

# ---------------------------------------------------------------------------
# Layout: ECO D in metal on the routed speed grade
# ---------------------------------------------------------------------------
# The script reads the grade's final database, which the grade's own make
# builds, and uses only its spare cells
FAST_ECO_START  := $(BUILD)/fast/flow/6_final.odb
FAST_ECO_DB     := $(FAST_ECO_FLOW)/7_fast_eco.odb
FAST_ECO_DEF    := $(FAST_ECO_FLOW)/7_fast_eco.def
FAST_ECO_GDS    := $(FAST_ECO_FLOW)/7_fast_eco.gds
FAST_ECO_FIGURE := doc/figures/layout_fast_eco.png

.PHONY: fast-eco fast-eco-layout fast-eco-gds fast-eco-layout-picture fast-eco-check-spares

$(eval $(call stamp,fast_eco_layout,$(FAST_ECO_START) flow/fast_eco.tcl flow/eco_edit.tcl flow/spare_edit.tcl flow/final_checks.tcl $(FAST_ECO_SDC) $(BACKEND_COMMON),$(BACKEND_KIT)))

$(FAST_ECO_DB): $(STAMPS)/fast_eco_layout.sum
	$(call layout,flow/fast_eco.tcl,$(FAST_ECO_START),$@,$(BACKEND_ENV))
	@grep -E '^eco' $(FAST_ECO_FLOW)/logs/7_fast_eco.log

$(FAST_ECO_DB): FLOW = $(FAST_ECO_FLOW)
$(FAST_ECO_DB): SDC_FUNC = $(FAST_ECO_SDC)

$(FAST_ECO_DEF): $(FAST_ECO_DB)

$(FAST_ECO_GDS): $(FAST_ECO_DEF) flow/stream.py
	$(call stream,$(FAST_ECO_DEF),$(FAST_ECO_FLOW)/logs/7_fast_eco_gds.log)

fast-eco-layout: $(FAST_ECO_DB)
fast-eco-gds: $(FAST_ECO_GDS)

# The used spares, ringed, are those the script names under their final names
$(FAST_ECO_FIGURE): $(FAST_ECO_DEF) flow/layout_picture.py
	@mkdir -p $(@D)
	@QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r flow/layout_picture.py -rd def_in=$(FAST_ECO_DEF) -rd revision=fast_eco \
	  -rd ringed="$$(sed -n 's/^eco_d: used cells //p' $(FAST_ECO_FLOW)/logs/7_fast_eco.log)" \
	  -rd lefs='$(TECH_LEF) $(CELL_LEFS)' -rd image_out=$@ > $(FAST_ECO_FLOW)/logs/layout_picture.log 2>&1 \
	  || { tail -20 $(FAST_ECO_FLOW)/logs/layout_picture.log; rm -f $@; false; }
	@grep '^layout picture:' $(FAST_ECO_FLOW)/logs/layout_picture.log

fast-eco-layout-picture: $(FAST_ECO_FIGURE)

# The spares left after ECO D, against the grade's plan. The reach is the
# plan's for the grade before any use, so this run reports and is no part
# of ECO D's build.
fast-eco-check-spares: $(FAST_ECO_DEF)
	$(MAKE) --no-print-directory check-spares CHECKED_DEF=$(FAST_ECO_DEF) FLOW=$(FAST_ECO_FLOW) SPARE_PLAN=fast/spare_plan.tcl

# The grade is built first by its own make, then ECO D on its database
fast-eco: fast fast-eco-synth
	$(MAKE) --no-print-directory fast-eco-gds fast-eco-layout-picture

# ---------------------------------------------------------------------------
# Mask list against the grade
# ---------------------------------------------------------------------------
# Metal1 to Metal5 and their vias may change. The layers above them carry
# only the power grid and are held like every layer below Metal1
# (specification, section 14.7).
.PHONY: fast-eco-masks fast-eco-fault-masks

FAST_ECO_MASKS := $(FAST_ECO)/masks

MASKS = timeout $(CHECK_TIMEOUT) $(CHECK_PYTHON) signoff/checks/masks.py --layers $(CHECK_LAYERS) --top $(DESIGN) \
  --hold TopVia1 TopMetal1 TopVia2 TopMetal2 --before $(FAST_GDS)

fast-eco-masks: $(FAST_GDS) $(FAST_ECO_GDS)
	@mkdir -p $(FAST_ECO_MASKS)
	@$(MASKS) --after $(FAST_ECO_GDS) > $(FAST_ECO_MASKS)/masks.txt; status=$$?; \
	  grep -E '^(PASS|FAIL)' $(FAST_ECO_MASKS)/masks.txt || echo "FAIL  masks  no result, see $(FAST_ECO_MASKS)/masks.txt"; \
	  exit $$status

# ECO D's GDS with one inverter moved a site
fast-eco-fault-masks: FAULTS = $(FAST_ECO_MASKS)/faults
fast-eco-fault-masks: $(FAST_GDS) $(FAST_ECO_GDS)
	@mkdir -p $(FAST_ECO_MASKS)/faults
	@$(CHECK_PYTHON) tests/gds/moved_cell.py $(FAST_ECO_GDS) $(FAST_ECO_MASKS)/faults/moved_cell.gds
	$(call expect_fail,masks_moved_cell,$(MASKS) --after $(FAST_ECO_MASKS)/faults/moved_cell.gds,held layers changed: Activ\.drawing)

# ---------------------------------------------------------------------------
# Own checks
# ---------------------------------------------------------------------------
# On the routed netlist, DEF and GDS of ECO D, with the grade's constraints,
# SRAM lead window and utilization bound
.PHONY: fast-eco-own-checks

FAST_ECO_V    := $(FAST_ECO_FLOW)/7_fast_eco.v
FAST_ECO_SPEF := $(FAST_ECO_FLOW)/7_fast_eco.spef

$(FAST_ECO_V) $(FAST_ECO_SPEF): $(FAST_ECO_DB)

FAST_ECO_CHECK_VIEWS = CHECKS=$(FAST_ECO)/checks CHECK_NETLIST=$(FAST_ECO_V) CHECK_SYNTH=$(FAST_ECO_SYNTH)/$(DESIGN).v \
                       CHECK_DEF=$(FAST_ECO_DEF) CHECK_GDS=$(FAST_ECO_GDS) CHECK_RTL='$(FAST_ECO_RTL)'

fast-eco-own-checks: fast-eco-source $(FAST_ECO_SYNTH)/$(DESIGN).v $(FAST_ECO_V) $(FAST_ECO_GDS)
	$(MAKE) --no-print-directory own-checks $(FAST_ECO_CHECK_VIEWS) $(FAST_CHECK_SETTINGS)

# ---------------------------------------------------------------------------
# Density and strict antenna decks on the GDS
# ---------------------------------------------------------------------------
# As for the other configurations: the density deck fails on the unfilled
# block by design, and antenna-probe shows the strict deck failing
.PHONY: fast-eco-density fast-eco-antenna-strict

$(eval $(call gds_deck,fast-eco-density,density,$(KIT_DECKS)/density.drc,$(FAST_ECO_GDS),$(DESIGN),$(FAST_ECO)/density))
$(eval $(call gds_deck,fast-eco-antenna-strict,antenna,$(STRICT_DECK),$(FAST_ECO_GDS),$(DESIGN),$(FAST_ECO)/antenna))

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------
# The rules take the constraints of each mode when they are made, so the
# grade's stand in for the func mode around this call alone. The sessions
# log into the hand-off's own folder.
.PHONY: fast-eco-handoff fast-eco-fault-lef fast-eco-lef-run

FAST_ECO_HANDOFF := $(FAST_ECO)/handoff
FAST_ECO_LEF     := $(FAST_ECO_HANDOFF)/$(DESIGN).lef
SDC_FUNC_SAVED   := $(SDC_FUNC)

SDC_FUNC      := $(FAST_ECO_SDC)
MODE_SDC_func := $(FAST_ECO_SDC)
$(eval $(call views,fast_eco,$(FAST_ECO_HANDOFF),$(FAST_ECO_DB),$(FAST_ECO_SPEF),$(FAST_ECO_DEF),$(FAST_ECO_GDS),$(FAST_ECO_V)))
SDC_FUNC      := $(SDC_FUNC_SAVED)
MODE_SDC_func := $(SDC_FUNC)

$(FAST_ECO_HANDOFF)/%: FLOW = $(FAST_ECO_HANDOFF)_logs

# ECO D changes no pin or obstruction, so its abstract must equal the
# grade's, and the grade's must be newer than the grade's final database
# $(call same_lef,LEF)
define same_lef
	@test -s $(FAST_HANDOFF_LEF) && test $(FAST_HANDOFF_LEF) -nt $(FAST_ECO_START) \
	  || { echo "FAIL  lef  $(FAST_HANDOFF_LEF) is missing or older than $(FAST_ECO_START)"; false; }
	@if cmp -s $(FAST_HANDOFF_LEF) $(1); then \
	  echo "PASS  lef  $(1) equals $(FAST_HANDOFF_LEF), $$(wc -l < $(1)) lines"; \
	else \
	  echo "FAIL  lef  $(1) differs from $(FAST_HANDOFF_LEF) in $$(diff $(FAST_HANDOFF_LEF) $(1) | grep -c '^[<>]') lines"; false; \
	fi
endef

fast-eco-handoff: $(FAST_ECO_HANDOFF)_logs/read_back.txt
	$(call same_lef,$(FAST_ECO_LEF))

# ECO D's abstract against a copy of itself with the first rectangle of
# its first pin moved a site east
fast-eco-fault-lef: FAULTS = $(FAST_ECO_HANDOFF)_logs/faults
fast-eco-fault-lef: $(FAST_ECO_LEF)
	@mkdir -p $(FAULTS)
	@awk '!moved && /^ *RECT / { $$2 += 0.48; $$4 += 0.48; moved = 1 } { print }' $< > $(FAULTS)/pin_moved.lef
	$(call expect_fail,lef_pin_moved,$(MAKE) --no-print-directory fast-eco-lef-run LEF=$(FAULTS)/pin_moved.lef \
	  FAST_HANDOFF_LEF=$(FAST_ECO_LEF),differs from .* in 2 lines)

# One comparison of a given abstract, for the fault above
fast-eco-lef-run:
	$(call same_lef,$(LEF))
