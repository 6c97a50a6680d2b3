# ===========================================================================
# Makefile  Verifier and multiplier unit testbenches
# ===========================================================================

BUILD    ?= /var/cache/kirkwall/verifier/unit
PDK_ROOT ?= /opt/pdk
THREADS  ?= 4

export PYTHONDONTWRITEBYTECODE := 1

ROOT  := $(abspath ../../..)
RTL   := $(ROOT)/rtl
MODEL := $(ROOT)/model
SRAM  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

SOURCES := tb_kw_verifier.sv \
           $(RTL)/kw_verifier.sv \
           $(RTL)/kw_request_reg.sv \
           $(RTL)/kw_mont_mul.sv \
           $(RTL)/kw_sram_256x32.sv \
           $(RTL)/kw_clock_gate.sv \
           $(SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
           $(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
           $(CELLS)/sg13g2_udp.v \
           $(CELLS)/sg13g2_stdcell.v

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------
.PHONY: all run mont_mul program model check-program clean

all: run mont_mul

run: check-program $(BUILD)/vectors.hex $(BUILD)/obj_dir/Vtb_kw_verifier
	$(BUILD)/obj_dir/Vtb_kw_verifier +vectors=$(BUILD)/vectors.hex

# The committed program include must match its source
check-program:
	mkdir -p $(BUILD)
	python3 $(MODEL)/verify_program.py --cases 0 --write $(BUILD)/kw_verifier_program.svh > /dev/null
	diff -q $(BUILD)/kw_verifier_program.svh $(RTL)/kw_verifier_program.svh

program:
	python3 $(MODEL)/verify_program.py --cases 0 --write $(RTL)/kw_verifier_program.svh

model:
	python3 $(MODEL)/p256.py
	python3 $(MODEL)/verify_program.py --cases 16 --exact

$(BUILD)/vectors.hex: vectors.py $(MODEL)/p256.py $(MODEL)/verify_program.py
	mkdir -p $(BUILD)
	python3 vectors.py $@

$(BUILD)/obj_dir/Vtb_kw_verifier: $(SOURCES) $(RTL)/kw_verifier_program.svh
	mkdir -p $(BUILD)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  -DFUNCTIONAL -I$(RTL) --top-module tb_kw_verifier \
	  --Mdir $(BUILD)/obj_dir $(SOURCES)

# ---------------------------------------------------------------------------
# Multiplier alone, with its command changed in every cycle after start
# ---------------------------------------------------------------------------
MONT_MUL := $(BUILD)/mont_mul

$(MONT_MUL)/operations.hex: operations.py $(MODEL)/p256.py $(MODEL)/verify_program.py
	mkdir -p $(MONT_MUL)
	python3 operations.py $@

$(MONT_MUL)/obj_dir/Vtb_mont_mul: tb_mont_mul.sv $(RTL)/kw_mont_mul.sv
	mkdir -p $(MONT_MUL)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module tb_mont_mul --Mdir $(MONT_MUL)/obj_dir tb_mont_mul.sv $(RTL)/kw_mont_mul.sv \
	  > $(MONT_MUL)/build.log 2>&1

# One flipped result bit must fail the bench
mont_mul: $(MONT_MUL)/operations.hex $(MONT_MUL)/obj_dir/Vtb_mont_mul
	$(MONT_MUL)/obj_dir/Vtb_mont_mul +operations=$(MONT_MUL)/operations.hex
	if $(MONT_MUL)/obj_dir/Vtb_mont_mul +operations=$(MONT_MUL)/operations.hex +wrong_expectation \
	    > $(MONT_MUL)/negative.log 2>&1; then \
	  echo "multiplier bench passed a wrong expectation"; exit 1; \
	fi
	grep -m 1 '^FAIL' $(MONT_MUL)/negative.log | sed 's/^/wrong expectation: /'

clean:
	rm -rf $(BUILD)
