# ===========================================================================
# Makefile  Verifier unit testbench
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
.PHONY: run program model check-program clean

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

clean:
	rm -rf $(BUILD)
