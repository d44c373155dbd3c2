# equivalence checks by eqcheck, included from the top Makefile after tools.mk and flow.mk
# and run from the repository root

EQUIV_DIR ?= build/equiv
EQUIV_THREADS ?= 4
EQUIV_BUDGET ?= 300
EQUIV_CLOCKS := $(shell python3 -c 'import json; print(" ".join(c["port"] for c in json.load(open("$(DESIGN_JSON)"))["clocks"]))')
EQUIV_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,1P_256x16 1P_256x32 1P_256x48 1P_256x64 2P_256x32, \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_$(macro)_c2_bm_bist_slow_1p08V_125C.lib)
# last layout stage of the CI flow
EQUIV_LAYOUT ?= $(PNR_DIR)/5_stitch
EQUIV_PLACED_NETLIST := $(EQUIV_DIR)/$(DESIGN_TOP)_place.v

EQUIV_ENV = DESIGN_TOP="$(DESIGN_TOP)" DESIGN_FILES="$(DESIGN_FILES)" NUM_COMPONENTS=$(NUM_COMPONENTS) \
  EQUIV_DIR=$(EQUIV_DIR) EQUIV_STAGES=$(SYNTH_STAGES) EQUIV_THREADS=$(EQUIV_THREADS) \
  EQUIV_BUDGET=$(EQUIV_BUDGET) EQUIV_CLOCKS="$(EQUIV_CLOCKS)" EQUIV_LIBS="$(EQUIV_LIBS)"

.PHONY: equiv-synth equiv

equiv-synth: $(SYNTH_NETLIST)
	$(EQUIV_ENV) bash tools/equiv/check.sh synth $(SYNTH_NETLIST)

# scan flops are in from the floorplan on, so scan is held off and the chain outputs are left out
equiv: equiv-synth $(EQUIV_PLACED_NETLIST)
	$(EQUIV_ENV) bash tools/equiv/check.sh place $(EQUIV_PLACED_NETLIST) \
	  --remove-port scan_out --constant scan_en=0 --constant scan_mode=0

$(EQUIV_PLACED_NETLIST): $(EQUIV_LAYOUT).def
	@mkdir -p $(EQUIV_DIR)
	EQUIV_DB=$(abspath $(EQUIV_LAYOUT).odb) EQUIV_NETLIST=$(abspath $@) \
	  laypnr -exit -no_splash -threads 1 -log $(EQUIV_DIR)/write_netlist.log tools/equiv/write_netlist.tcl > /dev/null \
	  || (rm -f $@; tail -20 $(EQUIV_DIR)/write_netlist.log; false)
