ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/control
RTL := $(ROOT)/rtl
MODELS := $(abspath models)

# the team's wrappers where they exist, behavioural ones for the rest
# the team's synchronizers, and behavioural stand-ins for wrappers that hold kit cells or macros
WRAPPER_FILES := $(RTL)/nopal_sync.sv $(RTL)/nopal_reset_sync.sv \
  $(MODELS)/nopal_clamp.sv $(MODELS)/nopal_clock_gate.sv $(MODELS)/nopal_sram_1p_256x32.sv

VERILATOR_FLAGS := --binary --timing -j 2 --timescale 1ns/1ps -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
  -Wno-PINCONNECTEMPTY --assert -Wno-fatal

REGS_FILES := $(RTL)/nopal_regs_pkg.sv $(RTL)/nopal_regs_clk.sv $(RTL)/nopal_regs.sv
OUT_FILES := $(RTL)/nopal_pkg.sv $(RTL)/nopal_out_slice.sv $(RTL)/nopal_out.sv
SEQ_FILES := $(RTL)/nopal_pkg.sv $(RTL)/nopal_seq_power.sv $(RTL)/nopal_seq.sv $(RTL)/nopal_out_slice.sv $(RTL)/nopal_out.sv
IN_FILES := $(RTL)/nopal_pkg.sv $(RTL)/nopal_in_slice.sv $(RTL)/nopal_in.sv

TESTS := regs out power in

.PHONY: all $(TESTS) negative clean
all: $(TESTS)

define unit_test
$(1): $(BUILD)/$(1)/Vtb_$(1)
	cd $(BUILD)/$(1) && ./Vtb_$(1)

$(BUILD)/$(1)/Vtb_$(1): $(2) tb_$(1).sv $(WRAPPER_FILES)
	mkdir -p $(BUILD)/$(1)
	verilator $(VERILATOR_FLAGS) --top-module tb_$(1) -Mdir $(BUILD)/$(1) -o Vtb_$(1) \
	  $(WRAPPER_FILES) $(2) $(abspath tb_$(1).sv) > $(BUILD)/$(1)/build.log 2>&1 || (tail -30 $(BUILD)/$(1)/build.log; exit 1)
endef

$(eval $(call unit_test,regs,$(REGS_FILES)))
$(eval $(call unit_test,out,$(OUT_FILES)))
$(eval $(call unit_test,power,$(SEQ_FILES)))
$(eval $(call unit_test,in,$(IN_FILES)))

# each flush case of tb_out with its second block of the other kind, and each framing case of
# tb_in with one input error more or the other pilot flag for its data block
OUT_NEGATIVES := $(foreach case,0 1 2 3,+corrupt_kind=$(case))
IN_NEGATIVES := $(foreach case,0 1 2 3 4 5 6,+corrupt_errors=$(case) +corrupt_pilot=$(case))

# a run on a corrupted expectation passes only when the bench fails with a message of its own
define negative_runs
	for flag in $(2); do \
	  if (cd $(BUILD)/$(1) && ./Vtb_$(1) $$flag) > $(BUILD)/$(1)/negative.log 2>&1; then \
	    echo "tb_$(1) $$flag: passed"; exit 1; \
	  fi; \
	  grep -q -E "^FAIL|0 passed, 1 failed" $(BUILD)/$(1)/negative.log || { echo "tb_$(1) $$flag: no failure reported"; exit 1; }; \
	  echo "tb_$(1) $$flag: $$(grep -m1 -E '^FAIL|0 passed, 1 failed' $(BUILD)/$(1)/negative.log)"; \
	done
endef

negative: $(BUILD)/out/Vtb_out $(BUILD)/in/Vtb_in
	$(call negative_runs,out,$(OUT_NEGATIVES))
	$(call negative_runs,in,$(IN_NEGATIVES))

clean:
	rm -rf $(BUILD)
