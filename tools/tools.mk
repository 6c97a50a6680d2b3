# ===========================================================================
# tools.mk  Tool commands for synthesis, layout and equivalence
# ===========================================================================
# Included by the Makefile, which names targets, files and stages. This file
# holds every command line of gatesyn, laypnr and eqcheck.

TOOL_VERSIONS := $(shell gatesyn --version 2>&1 | head -1; laypnr -version 2>&1 | head -1; eqcheck --version 2>&1 | head -1)

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
# gatesyn only warns of a constraint that names nothing (SDC-002), so the
# log is searched for one and synthesis fails on it
# $(call synthesize,OUT_FOLDER)
define synthesize
	@mkdir -p $(1)
	@echo "synthesis: $(DESIGN) into $(1)"
	@DESIGN=$(DESIGN) SYNTH_OUT=$(1) THREADS=$(THREADS) RTL='$(RTL)' \
	SLOW_LIBS='$(SLOW_LIBS)' TECH_LEF=$(TECH_LEF) CELL_LEFS='$(CELL_LEFS)' SDC=$(SDC_FUNC) \
	gatesyn tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -40 $(1)/synth.log; false; }
	@if grep -E 'SDC-002.*(nothing is named|names nothing)' $(1)/synth.log; then \
	  echo "constraints name objects that do not exist"; rm -f $(1)/$(DESIGN).v; false; fi
	@grep -E "FLOW-040|^(cells|registers|area|worst slack)" $(1)/synth.log
endef

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------
# The flow's scripts read their files from the environment. A stage reads
# the database in DB_IN and writes DB_OUT, so each stage restarts from the
# one before it.
LAYOUT_ENV = DESIGN=$(DESIGN) TECH_LEF=$(TECH_LEF) CELL_LEFS='$(CELL_LEFS)' \
             SLOW_LIBS='$(SLOW_LIBS)' RC_SETUP=$(RC_SETUP) SDC=$(SDC_FUNC) \
             REPORTS=$(FLOW)/reports LAYOUT_HOOK=tools/layout_hook.tcl

# A constraint that matches nothing is only a warning to laypnr, so the log
# is searched for one after each stage, and the stage fails on it.
UNMATCHED := \[WARNING STA-[0-9]+\] .*(not found|does nothing)

# $(call layout,SCRIPT,DB_IN,DB_OUT[,MORE_ENV])
define layout
	@mkdir -p $(FLOW)/reports $(FLOW)/logs
	@echo "layout: $(notdir $(1)) into $(3)"
	@$(LAYOUT_ENV) DB_IN=$(2) DB_OUT=$(3) $(4) laypnr -threads $(THREADS) -no_splash -exit $(1) \
	  > $(FLOW)/logs/$(notdir $(basename $(3))).log 2>&1 \
	  || { tail -40 $(FLOW)/logs/$(notdir $(basename $(3))).log; rm -f $(3); false; }
	@if grep -E '$(UNMATCHED)' $(FLOW)/logs/$(notdir $(basename $(3))).log; then \
	  echo "constraints name objects that do not exist"; rm -f $(3); false; fi
endef

# A session that only writes views of a database, without a new database
# $(call layout_view,SCRIPT,DB_IN,LOG_NAME,MORE_ENV)
define layout_view
	@mkdir -p $(FLOW)/reports $(FLOW)/logs
	@echo "layout: $(notdir $(1)) for $(3)"
	@$(LAYOUT_ENV) DB_IN=$(2) $(4) laypnr -threads $(THREADS) -no_splash -exit $(1) \
	  > $(FLOW)/logs/$(3).log 2>&1 || { tail -40 $(FLOW)/logs/$(3).log; false; }
	@if grep -E '$(UNMATCHED)' $(FLOW)/logs/$(3).log; then \
	  echo "constraints name objects that do not exist"; false; fi
endef

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------
# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so it runs in the real folder with its inputs in in/. The scan
# outputs come off both sides, and scan_en is held low.
EQ_TEMPLATE := tools/eqcheck.job
comma       := ,
space       := $(subst ,, )
EQ_LIBS      = [$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS)))]

# $(call equivalence,FOLDER,PLACED_DB,SYNTH_FOLDER)
define equivalence
	@rm -rf $(1) && mkdir -p $(1)/in
	@gatesyn ref --top $(DESIGN) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --remove-port scan_out \
	  --findings $(1)/in/findings.txt -o $(1)/in/reference.v $(RTL) > $(1)/reference.log 2>&1 \
	  || { tail -20 $(1)/reference.log; false; }
	@DB_IN=$(2) NETLIST=$(1)/in/netlist.v laypnr -no_splash -exit tools/eqcheck_netlist.tcl > $(1)/netlist.log 2>&1 \
	  || { tail -20 $(1)/netlist.log; false; }
	@cp -r $(3)/stages $(1)/in/stages
	@sed -e 's|@DESIGN@|$(DESIGN)|g' -e 's|@LIBS@|$(EQ_LIBS)|' -e 's|@THREADS@|$(THREADS)|' \
	  $(EQ_TEMPLATE) > $(1)/job.yaml
	@cd "$$(realpath $(1))" && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -5 eqcheck.log; exit $$status
endef

# Simulator commands of the project checks
include tools/poppy.mk
