ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/est_eq
GEN_FLAGS ?=
RUN_FLAGS ?=

CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

RTL := $(ROOT)/rtl/nopal_pkg.sv $(ROOT)/rtl/nopal_cmul.sv $(ROOT)/rtl/nopal_est_recip.sv \
       $(ROOT)/rtl/nopal_est.sv $(ROOT)/rtl/nopal_eq.sv $(ROOT)/rtl/nopal_pulse_table.sv \
       $(ROOT)/rtl/nopal_clock_gate.sv
MODELS := $(CELLS)/sg13g2_udp.v $(CELLS)/sg13g2_stdcell.v
BENCH := sram_1p_model.sv nopal_sram_1p_256x32.sv nopal_sram_1p_256x64.sv tb_est_eq.sv

.PHONY: run run-1 run-2 accuracy fail-check clean

# both sizes of the sizing parameter
run: accuracy run-1 run-2

accuracy:
	python3 check_pair_weights.py

run-1 run-2: run-%:
	python3 gen_vectors.py $(BUILD)/l$*/vectors --components $* $(GEN_FLAGS)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_est_eq \
	  -DFUNCTIONAL -I$(CELLS) -GNUM_COMPONENTS=$* --Mdir $(BUILD)/l$*/obj $(MODELS) $(RTL) $(BENCH) -o tb_est_eq > $(BUILD)/l$*.build.log 2>&1 \
	  || (tail -20 $(BUILD)/l$*.build.log; false)
	$(BUILD)/l$*/obj/tb_est_eq +vectors=$(BUILD)/l$*/vectors $(RUN_FLAGS)

# the bench must fail on one corrupted expected weight at each size, on a latency
# one cycle off, and the accuracy check on zero-forcing weights
fail-check:
	! $(MAKE) run-1 GEN_FLAGS=--corrupt BUILD=$(BUILD)/corrupt
	! $(MAKE) run-2 GEN_FLAGS=--corrupt BUILD=$(BUILD)/corrupt
	! $(MAKE) run-1 RUN_FLAGS=+latency_skew=1 BUILD=$(BUILD)/skew
	! python3 check_pair_weights.py --zero-sigma2

clean:
	rm -rf $(BUILD)
