# ===========================================================================
# poppy.mk  Simulator commands of the four-state checks
# ===========================================================================
# Included by signoff/checks/checks.mk, which names the files, the bench
# and the seed. This file holds every command line of poppy.

POPPY         ?= poppy sim
POPPY_THREADS ?= 4

# $(call four_state,FILE_LIST,TOP,SEED)
# Registers and cell tables start unknown, delays and timing checks are off
four_state = $(POPPY) -f $(1) --top $(2) --seed $(3) --threads $(POPPY_THREADS) -nospecify

# $(call four_state_random,FILE_LIST,TOP,SEED)
# Cell tables start at random values drawn from the seed
four_state_random = $(call four_state,$(1),$(2),$(3)) -initreg random:$(3)
