# scan stitching by laypnr and the scan shift simulation by poppy
# included from the top Makefile after flow.mk, run from the repository root

SCAN_DIR ?= build/scan
SCAN_NETLIST ?= $(PNR_DIR)/5_stitch.v
SCAN_CHAINS ?= $(PNR_DIR)/5_stitch.chains
SCAN_LOG ?= $(SCAN_DIR)/shift.log
SCAN_THREADS ?= 2

SCAN_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCAN_MODELS := $(SCAN_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(SCAN_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(foreach macro,1P_256x16 1P_256x32 1P_256x48 1P_256x64 2P_256x32, \
    $(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_$(macro)_c2_bm_bist.v)

.PHONY: stitch scan-sim scan-negative

stitch: $(PNR_DIR)/5_stitch.def

$(PNR_DIR)/stitch.sum: $(PNR_DIR)/place.sum FORCE
	$(call pnr_sums,$(PNR_DIR)/place.sum flow/settings.tcl flow/stitch.tcl)

$(PNR_DIR)/5_stitch.def: $(PNR_DIR)/stitch.sum $(PNR_DIR)/4_place.def
	$(call pnr_stage,5_stitch,stitch)
	cat $(PNR_DIR)/reports/scan_chains.txt

$(PNR_DIR)/5_stitch.odb $(PNR_DIR)/5_stitch.v $(PNR_DIR)/5_stitch.chains: $(PNR_DIR)/5_stitch.def ;

# four states from X with the PDK's cell models and no specify blocks, so the netlist
# shifts with zero delays
scan-sim: $(SCAN_NETLIST) $(SCAN_CHAINS)
	@mkdir -p $(dir $(SCAN_LOG))
	@flops=$$(grep -cE '^ *sg13g2_sdf' $(SCAN_NETLIST)); \
	  spare_flops=$$(grep -cE '^ *sg13g2_sdf[a-z0-9_]* +\\?(u_it/)?spare_([0-9]+|hclk)_flop ' $(SCAN_NETLIST)); \
	  poppy sim -nospecify --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) --timescale 1ns/1ps \
	    --top scan_tb $(SCAN_MODELS) $(SCAN_NETLIST) tests/scan/scan_tb.sv \
	    +chains=$(SCAN_CHAINS) +flops=$$flops +spare_flops=$$spare_flops > $(SCAN_LOG) 2>&1; status=$$?; \
	  grep -E '^(FAIL|chain )' $(SCAN_LOG); tail -1 $(SCAN_LOG); \
	  test $$status -eq 0 && tail -1 $(SCAN_LOG) | grep -qE '^[0-9]+ passed, 0 failed$$'

scan-negative: $(PNR_DIR)/5_stitch.def
	MAKE="$(MAKE)" bash tests/scan/negative.sh $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_DIR)/negative
