# ===========================================================================
# handoff.mk  Views of the routed block for chip integration
# ===========================================================================
# Included by the Makefile, after the back end and the ECO stages

.PHONY: handoff eco-handoff

TYP_LIBS := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
            $(foreach macro,$(MACROS),$(call kit_view,lib/$(macro)_typ_1p20V_25C.lib))

FINAL_SPEF := $(FLOW)/6_final.spef
ECO_SPEF   := $(ECO_FLOW)/7_eco.spef

$(FINAL_SPEF): $(FINAL_DB)
$(ECO_SPEF): $(ECO_DB)

# One set of views of a routed database
# $(call views,NAME,FOLDER,DB,SPEF,GDS,NETLIST)
define views
$(eval $(call stamp,handoff_$(1),$(3) $(4) flow/views.tcl $(SDC_FUNC) tools/tools.mk,$(LAYOUT_KIT) $(TYP_LIBS)))

$(1)_VIEWS := $(2)/$(DESIGN).gds $(2)/$(DESIGN).lef $(2)/$(DESIGN).v $(2)/$(DESIGN).spef \
              $(2)/$(DESIGN)_func.sdc $(2)/$(DESIGN)_shift.sdc \
              $(2)/$(DESIGN)_slow.lib $(2)/$(DESIGN)_fast.lib $(2)/$(DESIGN)_typ.lib

# Timing models, one session a corner, and the abstract
$(2)/$(DESIGN)_slow.lib $(2)/$(DESIGN).lef: $(STAMPS)/handoff_$(1).sum
	@mkdir -p $(2)
	$$(call layout_view,flow/views.tcl,$(3),views_$(1)_slow,DB_IN=$(3) SPEF=$(4) CORNER=slow \
	  VIEW_LIBS='$(SLOW_LIBS)' VIEW_OUT=$(2)/$(DESIGN)_slow.lib LEF_OUT=$(2)/$(DESIGN).lef)

$(2)/$(DESIGN)_fast.lib: $(STAMPS)/handoff_$(1).sum
	@mkdir -p $(2)
	$$(call layout_view,flow/views.tcl,$(3),views_$(1)_fast,DB_IN=$(3) SPEF=$(4) CORNER=fast \
	  VIEW_LIBS='$(FAST_LIBS)' VIEW_OUT=$$@)

$(2)/$(DESIGN)_typ.lib: $(STAMPS)/handoff_$(1).sum
	@mkdir -p $(2)
	$$(call layout_view,flow/views.tcl,$(3),views_$(1)_typ,DB_IN=$(3) SPEF=$(4) CORNER=typ \
	  VIEW_LIBS='$(TYP_LIBS)' VIEW_OUT=$$@)

# Layout, netlist, parasitics and constraints as signed off
$(2)/$(DESIGN).gds: $(5)
	@mkdir -p $$(@D)
	cp $$< $$@

$(2)/$(DESIGN).v: $(6)
	@mkdir -p $$(@D)
	cp $$< $$@

$(2)/$(DESIGN).spef: $(4)
	@mkdir -p $$(@D)
	cp $$< $$@

$(2)/$(DESIGN)_%.sdc: constraints/$(DESIGN)_%.sdc
	@mkdir -p $$(@D)
	cp $$< $$@

# The list of views with their sums, for the integrator to check a delivery
$(2)/manifest.txt: $$($(1)_VIEWS)
	@cd $(2) && sha256sum $$(notdir $$($(1)_VIEWS)) > manifest.txt
	@echo "handoff: $$(words $$($(1)_VIEWS)) views in $(2)"

# Each corner's model read back with the abstract, as a chip flow reads them
$(2)/read_back.txt: $(2)/manifest.txt flow/check_views.tcl
	@mkdir -p $(2)/read_back
	@for corner in slow typ fast; do \
	  TECH_LEF=$(TECH_LEF) VIEW_LEF=$(2)/$(DESIGN).lef VIEW_LIB=$(2)/$(DESIGN)_$$$$corner.lib \
	  DESIGN=$(DESIGN) REPORTS=$(2)/read_back openroad -no_splash -exit flow/check_views.tcl \
	    > $(2)/read_back/$$$$corner.log 2>&1 || { tail -5 $(2)/read_back/$$$$corner.log; exit 1; }; \
	  echo "$$$$corner: $$$$(grep '^views: read back' $(2)/read_back/$$$$corner.log)"; \
	done > $$@.new && mv $$@.new $$@
	@cat $$@
endef

$(eval $(call views,base,$(BUILD)/handoff,$(FINAL_DB),$(FINAL_SPEF),$(FINAL_GDS),$(FINAL_V)))
$(eval $(call views,eco,$(BUILD)/handoff_eco,$(ECO_DB),$(ECO_SPEF),$(ECO_GDS),$(ECO_FLOW)/7_eco.v))

handoff: $(BUILD)/handoff/read_back.txt
eco-handoff: $(BUILD)/handoff_eco/read_back.txt
