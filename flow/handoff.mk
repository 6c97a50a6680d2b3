# ===========================================================================
# handoff.mk  Views of the routed block for chip integration
# ===========================================================================
# Included by the Makefile, after the back end

.PHONY: handoff

HANDOFF := $(BUILD)/handoff

TYP_LIBS := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
            $(foreach macro,$(MACROS),$(call kit_view,lib/$(macro)_typ_1p20V_25C.lib))

FINAL_SPEF := $(FLOW)/6_final.spef

$(FINAL_SPEF): $(FINAL_DB)

HANDOFF_VIEWS := $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v \
                 $(HANDOFF)/$(DESIGN).spef $(HANDOFF)/$(DESIGN)_func.sdc $(HANDOFF)/$(DESIGN)_shift.sdc \
                 $(HANDOFF)/$(DESIGN)_slow.lib $(HANDOFF)/$(DESIGN)_fast.lib $(HANDOFF)/$(DESIGN)_typ.lib

$(eval $(call stamp,handoff,$(FINAL_DB) $(FINAL_SPEF) flow/views.tcl $(SDC_FUNC) tools/tools.mk,$(LAYOUT_KIT) $(TYP_LIBS)))

# ---------------------------------------------------------------------------
# Timing models, one session a corner, and the abstract
# ---------------------------------------------------------------------------
VIEW_ENV = DB_IN=$(FINAL_DB) SPEF=$(FINAL_SPEF)

$(HANDOFF)/$(DESIGN)_slow.lib $(HANDOFF)/$(DESIGN).lef: $(STAMPS)/handoff.sum
	@mkdir -p $(HANDOFF)
	$(call layout_view,flow/views.tcl,$(FINAL_DB),views_slow,$(VIEW_ENV) CORNER=slow \
	  VIEW_LIBS='$(SLOW_LIBS)' VIEW_OUT=$(HANDOFF)/$(DESIGN)_slow.lib LEF_OUT=$(HANDOFF)/$(DESIGN).lef)

$(HANDOFF)/$(DESIGN)_fast.lib: $(STAMPS)/handoff.sum
	@mkdir -p $(HANDOFF)
	$(call layout_view,flow/views.tcl,$(FINAL_DB),views_fast,$(VIEW_ENV) CORNER=fast \
	  VIEW_LIBS='$(FAST_LIBS)' VIEW_OUT=$@)

$(HANDOFF)/$(DESIGN)_typ.lib: $(STAMPS)/handoff.sum
	@mkdir -p $(HANDOFF)
	$(call layout_view,flow/views.tcl,$(FINAL_DB),views_typ,$(VIEW_ENV) CORNER=typ \
	  VIEW_LIBS='$(TYP_LIBS)' VIEW_OUT=$@)

# ---------------------------------------------------------------------------
# Layout, netlist, parasitics and constraints as signed off
# ---------------------------------------------------------------------------
$(HANDOFF)/$(DESIGN).gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(DESIGN).v: $(FINAL_V)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(DESIGN).spef: $(FINAL_SPEF)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(DESIGN)_%.sdc: constraints/$(DESIGN)_%.sdc
	@mkdir -p $(@D)
	cp $< $@

# The list of views with their sums, for the integrator to check a delivery
$(HANDOFF)/manifest.txt: $(HANDOFF_VIEWS)
	@cd $(HANDOFF) && sha256sum $(notdir $(HANDOFF_VIEWS)) > manifest.txt
	@echo "handoff: $(words $(HANDOFF_VIEWS)) views in $(HANDOFF)"

handoff: $(HANDOFF)/manifest.txt
