ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/est_eq
VECTORS := $(BUILD)/vectors
GEN_FLAGS ?=

RTL := $(ROOT)/rtl/nopal_pkg.sv $(ROOT)/rtl/nopal_cmul.sv $(ROOT)/rtl/nopal_est_recip.sv \
       $(ROOT)/rtl/nopal_est.sv $(ROOT)/rtl/nopal_eq.sv $(ROOT)/rtl/nopal_pulse_table.sv
BENCH := sram_1p_model.sv nopal_sram_1p_256x32.sv nopal_sram_1p_256x64.sv tb_est_eq.sv

.PHONY: run vectors fail-check clean

run: vectors
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_est_eq \
	  --Mdir $(BUILD)/obj $(RTL) $(BENCH) -o tb_est_eq
	$(BUILD)/obj/tb_est_eq +vectors=$(VECTORS)

vectors:
	python3 gen_vectors.py $(VECTORS) $(GEN_FLAGS)

# the bench must fail on a corrupted expected weight
fail-check:
	! $(MAKE) run GEN_FLAGS=--corrupt VECTORS=$(BUILD)/corrupt

clean:
	rm -rf $(BUILD)
