ROOT ?= $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit/wrappers
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM := $(KIT)/sg13g2_sram/verilog

MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
          $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
          $(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
          $(SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
          $(SRAM)/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
          $(SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
          $(SRAM)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
          $(SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
          $(SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v

WRAPPERS := $(addprefix $(ROOT)/rtl/, \
            nopal_sram_1p_256x16.sv nopal_sram_1p_256x32.sv nopal_sram_1p_256x48.sv \
            nopal_sram_1p_256x64.sv nopal_sram_2p_256x32.sv nopal_clock_gate.sv \
            nopal_clamp.sv nopal_sync.sv nopal_reset_sync.sv)

VERILATOR_FLAGS := --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
                   -DFUNCTIONAL --timescale 1ns/1ps -I$(KIT)/sg13g2_stdcell/verilog

.PHONY: test negative clean

test: $(BUILD)/obj/Vwrappers_tb
	$(BUILD)/obj/Vwrappers_tb +verilator+seed+$(or $(SEED),1) $(PLUSARGS)

$(BUILD)/obj/Vwrappers_tb: wrappers_tb.sv $(WRAPPERS)
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/obj --top-module wrappers_tb \
	  $(MODELS) $(WRAPPERS) wrappers_tb.sv > $(BUILD)/verilate.log 2>&1 || (tail -30 $(BUILD)/verilate.log; false)

clean:
	rm -rf $(BUILD)

negative:
	./negative.sh
