# ===========================================================================
# backend.mk  Clock tree, routing, finishing, GDS and layout picture
# ===========================================================================
# Included by the Makefile, after the placement stages

.PHONY: clock-tree spares grt detail-route finish gds

# ---------------------------------------------------------------------------
# Views of the later stages
# ---------------------------------------------------------------------------
FAST_LIBS ?= $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
             $(foreach macro,$(MACROS),$(call kit_view,lib/$(macro)_fast_1p32V_m55C.lib))
RCX_RULES    ?= $(PLATFORM)/IHP_rcx_patterns.rules
KLAYOUT_TECH := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyt
CELL_GDS     := $(PLATFORM)/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(call kit_view,gds/$(macro).gds))

# Cells of the SRAMs' GDS that the kit leaves empty on purpose
EMPTY_CELLS := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

BACKEND_KIT := $(LAYOUT_KIT) $(FAST_LIBS) $(RCX_RULES)
BACKEND_ENV := FAST_LIBS='$(FAST_LIBS)' SDC_SHIFT=$(SDC_SHIFT) RCX_RULES=$(RCX_RULES)

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------
# From the clock tree on, both modes are timed at both corners. A grade
# whose SRAMs lead their registers gives the window in SRAM_LEAD_ENV, which
# the tree, global route and routing stages read.
SRAM_LEAD_ENV ?=
CTS_DB    := $(FLOW)/4_1_cts.odb
GRT_DB    := $(FLOW)/5_1_grt.odb
ROUTE_DB  := $(FLOW)/5_2_route.odb
FINAL_DB  := $(FLOW)/6_final.odb
FINAL_DEF := $(FLOW)/6_final.def
FINAL_V   := $(FLOW)/6_final.v
FINAL_GDS := $(FLOW)/6_final.gds

BACKEND_COMMON := $(LAYOUT_COMMON) $(SDC_SHIFT) flow/timing_report.tcl flow/scenes.tcl flow/sram_lead.tcl

# A configuration that names a SPARE_PLAN gets its spare clusters after the
# clock tree, and global route starts from that database. Tied spare flops
# in the placement gave the tree 1,873 buffers in place of 1,113.
ifneq ($(SPARE_PLAN),)
SPARE_DB  := $(FLOW)/4_2_spares.odb
SPARE_DEF := $(FLOW)/4_2_spares.def
GRT_INPUT := $(SPARE_DB)
else
GRT_INPUT := $(CTS_DB)
endif

$(eval $(call stamp,clock_tree,$(PLACE_DB) flow/clock_tree.tcl $(BACKEND_COMMON),$(strip $(BACKEND_KIT) $(SRAM_LEAD_ENV))))
$(eval $(call stamp,grt,$(GRT_INPUT) flow/grt.tcl $(BACKEND_COMMON),$(strip $(BACKEND_KIT) $(SRAM_LEAD_ENV))))
$(eval $(call stamp,route,$(GRT_DB) flow/route.tcl $(BACKEND_COMMON),$(strip $(BACKEND_KIT) $(SRAM_LEAD_ENV))))
$(eval $(call stamp,finish,$(ROUTE_DB) flow/finish.tcl flow/final_checks.tcl $(LAYOUT_COMMON),$(BACKEND_KIT)))

$(CTS_DB): $(STAMPS)/clock_tree.sum
	$(call layout,flow/clock_tree.tcl,$(PLACE_DB),$@,$(BACKEND_ENV) $(SRAM_LEAD_ENV))

ifneq ($(SPARE_PLAN),)
$(eval $(call stamp,spares,$(CTS_DB) flow/spares.tcl flow/spare_regions.tcl $(SPARE_PLAN) $(LAYOUT_COMMON),$(LAYOUT_KIT)))

$(SPARE_DB): $(STAMPS)/spares.sum
	$(call layout,flow/spares.tcl,$(CTS_DB),$@,SPARE_PLAN=$(SPARE_PLAN) DEF_OUT=$(SPARE_DEF))
	@grep '^spares:' $(FLOW)/logs/4_2_spares.log

$(SPARE_DEF): $(SPARE_DB)

spares: $(SPARE_DB)
endif

$(GRT_DB): $(STAMPS)/grt.sum
	$(call layout,flow/grt.tcl,$(GRT_INPUT),$@,$(BACKEND_ENV) $(SRAM_LEAD_ENV))

$(ROUTE_DB): $(STAMPS)/route.sum
	$(call layout,flow/route.tcl,$(GRT_DB),$@,$(BACKEND_ENV) $(SRAM_LEAD_ENV))

$(FINAL_DB): $(STAMPS)/finish.sum
	$(call layout,flow/finish.tcl,$(ROUTE_DB),$@,RCX_RULES=$(RCX_RULES))
	@grep '^final checks' $(FLOW)/logs/6_final.log

$(FINAL_DEF) $(FINAL_V): $(FINAL_DB)

clock-tree: $(CTS_DB)
grt: $(GRT_DB)
detail-route: $(ROUTE_DB)
finish: $(FINAL_DB)

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------
# KLayout merges the cells' and SRAMs' GDS with the final DEF, by the kit's
# technology file as it stands in the kit
$(eval $(call stamp,gds,$(FINAL_DEF) flow/stream.py,$(KLAYOUT_TECH) $(TECH_LEF) $(CELL_LEFS) $(CELL_GDS)))

# $(call stream,DEF,LOG)
define stream
@echo "stream: GDS into $@"
@klayout -zz -r flow/stream.py -rd def_in=$(1) -rd gds_out=$@ -rd tech=$(KLAYOUT_TECH) \
  -rd lefs='$(TECH_LEF) $(CELL_LEFS)' -rd gds='$(CELL_GDS)' -rd allow_empty='$(EMPTY_CELLS)' \
  > $(2) 2>&1 || { tail -20 $(2); rm -f $@; false; }
@grep '^stream:' $(2)
endef

$(FINAL_GDS): $(STAMPS)/gds.sum
	$(call stream,$(FINAL_DEF),$(FLOW)/logs/6_final_gds.log)

gds: $(FINAL_GDS)
