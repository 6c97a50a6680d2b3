# ===========================================================================
# handoff.mk  Views of the routed block for chip integration
# ===========================================================================
# Included by the Makefile, after the back end and the ECO stages

.PHONY: handoff eco-handoff eco-c-handoff

# ---------------------------------------------------------------------------
# Modes, corners and inputs
# ---------------------------------------------------------------------------
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := slow typ fast

TYP_LIBS := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
            $(foreach macro,$(MACROS),$(call kit_view,lib/$(macro)_typ_1p20V_25C.lib))

MODE_SDC_func    := $(SDC_FUNC)
MODE_SDC_shift   := $(SDC_SHIFT)
CORNER_LIBS_slow := $(SLOW_LIBS)
CORNER_LIBS_typ  := $(TYP_LIBS)
CORNER_LIBS_fast := $(FAST_LIBS)

FINAL_SPEF := $(FLOW)/6_final.spef
ECO_SPEF   := $(ECO_FLOW)/7_eco.spef
ECO_C_SPEF := $(ECO_C_FLOW)/8_eco_c.spef

$(FINAL_SPEF): $(FINAL_DB)
$(ECO_SPEF): $(ECO_DB)
$(ECO_C_SPEF): $(ECO_C_DB)

HANDOFF_ENV := DESIGN=$(DESIGN) TECH_LEF=$(TECH_LEF) CELL_LEFS='$(CELL_LEFS)'

# The read-back sees neither the project, nor the build, nor the sign-off
# command's installation with its SDC procedures
SIGNOFF_HOME   := $(realpath $(dir $(realpath $(shell command -v signoff)))..)
READ_BACK_HIDE  = $(CURDIR) $(realpath $(BUILD)) $(SIGNOFF_HOME)

# ---------------------------------------------------------------------------
# Timing model and constraints of one mode and corner
# ---------------------------------------------------------------------------
# $(call mode_views,NAME,FOLDER,DB,SPEF,DEF,MODE,CORNER)
define mode_views
$(2)/$(DESIGN)_$(6)_$(7).lib: $(STAMPS)/handoff_$(1)_models.sum
	@mkdir -p $(2)
	$$(call layout_view,flow/views.tcl,$(3),views_$(1)_$(6)_$(7),DB_IN=$(3) SPEF=$(4) MODE=$(6) CORNER=$(7) \
	  SDC=$(MODE_SDC_$(6)) VIEW_LIBS='$(CORNER_LIBS_$(7))' VIEW_NAME=views_$(1)_$(6)_$(7) VIEW_OUT=$$@ \
	  $(if $(filter func_slow,$(6)_$(7)),LEF_OUT=$(2)/$(DESIGN).lef))

# The project's SDC with its port budgets resolved on this layout
$(2)/$(DESIGN)_$(6)_$(7).sdc: $(STAMPS)/handoff_$(1)_sdc.sum
	@mkdir -p $(2) $(2)_logs
	@echo "handoff: constraints into $$@"
	@$(HANDOFF_ENV) DEF_IN=$(5) SPEF=$(4) MODE=$(6) CORNER=$(7) SDC=$(MODE_SDC_$(6)) \
	  VIEW_LIBS='$(CORNER_LIBS_$(7))' REPORTS=$(2)_logs SDC_OUT=$$@ \
	  openroad -no_splash -exit flow/handoff_sdc.tcl > $(2)_logs/sdc_$(6)_$(7).log 2>&1 \
	  || { tail -20 $(2)_logs/sdc_$(6)_$(7).log; rm -f $$@; false; }
	@if grep -E '$(UNMATCHED)' $(2)_logs/sdc_$(6)_$(7).log; then \
	  echo "constraints name objects that do not exist"; rm -f $$@; false; fi
endef

# ---------------------------------------------------------------------------
# Views of one revision
# ---------------------------------------------------------------------------
# $(call views,NAME,FOLDER,DB,SPEF,DEF,GDS,NETLIST)
define views
$(eval $(call stamp,handoff_$(1)_models,$(3) $(4) flow/views.tcl $(SDC_FUNC) $(SDC_SHIFT) tools/tools.mk,$(LAYOUT_KIT) $(TYP_LIBS)))
$(eval $(call stamp,handoff_$(1)_sdc,$(5) $(4) flow/handoff_sdc.tcl flow/handoff_timing.tcl $(SDC_FUNC) $(SDC_SHIFT),$(KIT_FILES) $(TYP_LIBS)))

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call mode_views,$(1),$(2),$(3),$(4),$(5),$(mode),$(corner)))))

$(1)_VIEWS := $(2)/$(DESIGN).gds $(2)/$(DESIGN).lef $(2)/$(DESIGN).v $(2)/$(DESIGN).spef \
              $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(2)/$(DESIGN)_$(mode)_$(corner).lib)) \
              $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(2)/$(DESIGN)_$(mode)_$(corner).sdc))

# The abstract comes with the functional model at the slow corner
$(2)/$(DESIGN).lef: $(2)/$(DESIGN)_func_slow.lib
	@test -f $$@

# Layout, netlist and parasitics as signed off
$(2)/$(DESIGN).gds: $(6)
	@mkdir -p $$(@D)
	cp $$< $$@

$(2)/$(DESIGN).v: $(7)
	@mkdir -p $$(@D)
	cp $$< $$@

$(2)/$(DESIGN).spef: $(4)
	@mkdir -p $$(@D)
	cp $$< $$@

# The list of views with their sums, for the integrator to check a delivery
$(2)/manifest.txt: $$($(1)_VIEWS)
	@cd $(2) && sha256sum $$(notdir $$($(1)_VIEWS)) > manifest.txt
	@echo "handoff: $$(words $$($(1)_VIEWS)) views in $(2)"

# Every model and SDC read back in a session that sees the delivery and the
# kit alone, with the abstract in a one-block top and with the netlist
$(2)_logs/read_back.txt: $(2)/manifest.txt flow/read_back.sh flow/check_views.tcl flow/check_netlist.tcl \
                         flow/handoff_timing.tcl
	@mkdir -p $(2)_logs
	@echo "handoff: reading $(2) back"
	@DESIGN=$(DESIGN) TECH_LEF=$(TECH_LEF) KIT_LEFS='$(CELL_LEFS)' KIT_LIBS_slow='$(SLOW_LIBS)' \
	  KIT_LIBS_typ='$(TYP_LIBS)' KIT_LIBS_fast='$(FAST_LIBS)' HIDE='$$(READ_BACK_HIDE)' \
	  MODES='$(HANDOFF_MODES)' CORNERS='$(HANDOFF_CORNERS)' \
	  flow/read_back.sh $(2) $(2)_logs > $$@.new; status=$$$$?; cat $$@.new; \
	  [ $$$$status -eq 0 ] && mv $$@.new $$@
endef

$(eval $(call views,base,$(BUILD)/handoff,$(FINAL_DB),$(FINAL_SPEF),$(FINAL_DEF),$(FINAL_GDS),$(FINAL_V)))
$(eval $(call views,eco,$(BUILD)/handoff_eco,$(ECO_DB),$(ECO_SPEF),$(ECO_DEF),$(ECO_GDS),$(ECO_FLOW)/7_eco.v))
$(eval $(call views,eco_c,$(BUILD)/handoff_eco_c,$(ECO_C_DB),$(ECO_C_SPEF),$(ECO_C_DEF),$(ECO_C_GDS),$(ECO_C_FLOW)/8_eco_c.v))

handoff: $(BUILD)/handoff_logs/read_back.txt
eco-handoff: $(BUILD)/handoff_eco_logs/read_back.txt
eco-c-handoff: $(BUILD)/handoff_eco_c_logs/read_back.txt
