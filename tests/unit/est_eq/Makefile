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

# a run on a corrupted expectation that must fail with mismatches of the named check:
# size, vector flags, bench flags, folder, check
define negative
	mkdir -p $(BUILD)/negative
	$(MAKE) run-$(1) GEN_FLAGS="$(2)" RUN_FLAGS="$(3)" BUILD=$(BUILD)/negative/$(4) > $(BUILD)/negative/$(4).log 2>&1; test $$? -ne 0
	grep "^MISMATCH $(5): " $(BUILD)/negative/$(4).log
endef

# the bench must fail on one corrupted expected weight at each size, on a latency
# one cycle off, and the accuracy check on zero-forcing weights
# The checks of configuration written during a sweep or an initialization must fail on the
# expectation of the value written, and those of W and H across an initialization on one bit.
fail-check:
	$(call negative,1,--corrupt,,corrupt-1,w0)
	$(call negative,2,--corrupt,,corrupt-2,w1)
	$(call negative,1,,+latency_skew=1,skew,init done latency)
	! python3 check_pair_weights.py --zero-sigma2
	$(call negative,1,--corrupt sigma2,,sigma2-1,w0)
	$(call negative,2,--corrupt sigma2,,sigma2-2,w1)
	$(call negative,1,--corrupt pilot-bits,,pilot-bits,pilot_feed)
	$(call negative,1,--corrupt delta-early,,delta-early,init early rp)
	$(call negative,1,--corrupt delta-late,,delta-late,init late rp)
	$(call negative,1,,+corrupt=w0_kept,w0-kept,init early w0 kept)
	$(call negative,2,,+corrupt=w1_kept,w1-kept,init late w1 kept)
	$(call negative,1,,+corrupt=h_kept,h-kept,init early h kept)

clean:
	rm -rf $(BUILD)
