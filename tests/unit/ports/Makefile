ROOT ?= $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit/ports
SLICES := in_slice out_slice

VERILATOR_FLAGS := --binary --timing --no-sched-zero-delay --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
                   --timescale 1ns/1ps

.PHONY: test negative clean

test: $(foreach slice,$(SLICES),$(BUILD)/$(slice)/Vtb)
	$(BUILD)/in_slice/Vtb +verilator+seed+$(or $(SEED),1)
	$(BUILD)/out_slice/Vtb +verilator+seed+$(or $(SEED),1)

$(BUILD)/%/Vtb: %_tb.sv slice_bench.sv $(ROOT)/rtl/nopal_%.sv
	mkdir -p $(BUILD)/$*
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/$* --top-module $*_tb -o Vtb \
	  $(ROOT)/rtl/nopal_$*.sv slice_bench.sv $*_tb.sv > $(BUILD)/$*/verilate.log 2>&1 || (tail -30 $(BUILD)/$*/verilate.log; false)

clean:
	rm -rf $(BUILD)

negative:
	BUILD=$(BUILD) ./negative.sh
