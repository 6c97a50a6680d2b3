# ===========================================================================
# gate_level.mk  Synthesis and simulator commands of gate-level unit runs
# ===========================================================================
# Included by tests/units/reset/gate/Makefile, which names the files.

GATE_THREADS ?= 8

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
# A unit alone, by flags, on the slow Liberty with real wires from the
# technology LEF. gatesyn only warns of a constraint that names nothing
# (SDC-002), so the log is searched for one.
# $(call gate_synthesize,NETLIST,TOP,SDC,LIBERTY,TECH_LEF,OPTIONS,FILES)
define gate_synthesize
	gatesyn --top $(2) --lib $(4) --lef $(5) --same-polarity --sdc $(3) \
	  --threads $(GATE_THREADS) $(6) -o $(1) $(7) > $(basename $(1)).log 2>&1 \
	  || { tail -20 $(basename $(1)).log; rm -f $(1); false; }
	@if grep -E 'SDC-002' $(basename $(1)).log; then \
	  echo "constraints name objects that do not exist"; rm -f $(1); false; fi
	@grep -E 'FLOW-040' $(basename $(1)).log
endef

# ---------------------------------------------------------------------------
# Simulation with cell delays
# ---------------------------------------------------------------------------
# The SDF's max values are annotated at SCOPE. Timing checks only report,
# but their negative limits act as the standard gives: poppy delays each
# flop's internal copies of data and reset, so a flop samples its data as
# late as the hold limit allows. Runs share the compiled design in CACHE.
# $(call gate_simulate,FILE_LIST,TOP,SCOPE,SDF,CACHE,PLUSARGS,LOG)
gate_simulate = poppy sim -f $(1) --top $(2) -sdf max:$(3)=$(4) --threads 1 --cache $(5) $(6) > $(7) 2>&1

# The annotation summary must show every cell and every path of the SDF
# matched, or the run took some cells without their delays
GATE_SDF_COMPLETE := ^\[sdf\] .*cells ([0-9]+)/\1 matched \(0 not found, 0 CELLTYPE mismatch\); IOPATH ([0-9]+) \(\2 applied\)
