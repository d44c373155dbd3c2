ROOT ?= $(abspath ../../..)
COMPONENTS ?= 1
BUILD ?= $(ROOT)/build/unit/region/l$(COMPONENTS)
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM := $(KIT)/sg13g2_sram/verilog
SEED ?= 1

MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
          $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
          $(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
          $(SRAM)/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
          $(SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
          $(SRAM)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
          $(SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v

RTL := $(addprefix $(ROOT)/rtl/, \
       nopal_pkg.sv nopal_clock_gate.sv nopal_cmul.sv \
       nopal_sram_1p_256x16.sv nopal_sram_1p_256x32.sv nopal_sram_1p_256x48.sv nopal_sram_1p_256x64.sv \
       nopal_det_front.sv nopal_det_branch.sv nopal_det_acs.sv nopal_det_llr.sv nopal_det_soft.sv \
       nopal_det_drain.sv nopal_det.sv nopal_ic.sv nopal_it.sv)

VERILATOR_FLAGS := --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
                   -DFUNCTIONAL -I$(KIT)/sg13g2_stdcell/verilog \
                   -GNUM_COMPONENTS=$(COMPONENTS)

.PHONY: test vectors negative clean

test: $(BUILD)/obj/Vtb_region vectors
	$(BUILD)/obj/Vtb_region +vectors=$(BUILD)/vectors +verilator+seed+$(SEED) > $(BUILD)/run.log 2>&1; \
	  status=$$?; cat $(BUILD)/run.log; exit $$status

vectors:
	python3 gen_vectors.py $(BUILD)/vectors --seed $(SEED) --components $(COMPONENTS)

$(BUILD)/obj/Vtb_region: tb_region.sv $(RTL)
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/obj --top-module tb_region \
	  $(MODELS) $(RTL) tb_region.sv > $(BUILD)/verilate.log 2>&1 || (tail -30 $(BUILD)/verilate.log; false)

# the bench must fail on expected words with one bit flipped
negative: $(BUILD)/obj/Vtb_region
	python3 gen_vectors.py $(BUILD)/corrupt --seed $(SEED) --components $(COMPONENTS) --corrupt
	! $(BUILD)/obj/Vtb_region +vectors=$(BUILD)/corrupt +verilator+seed+$(SEED) > $(BUILD)/negative.log 2>&1
	grep -c MISMATCH $(BUILD)/negative.log

clean:
	rm -rf $(BUILD)
