# synthesis by gatesyn; included from the top Makefile and run from the repository root

NUM_COMPONENTS ?= 1
SYNTH_THREADS ?= 2
SYNTH_DIR ?= build/synth
SYNTH_SDC ?= constraints/nopal_fde_func.sdc
SYNTH_UNITS ?= nopal_regs nopal_in nopal_seq nopal_fft nopal_est nopal_eq nopal_out nopal_iso nopal_it nopal_ic nopal_det

DESIGN_JSON ?= design.json
DESIGN_TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])')
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

# what the later stages read
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v
SYNTH_LOG := $(SYNTH_DIR)/synth.log
SYNTH_STAGES := $(SYNTH_DIR)/stages
SYNTH_COUNTS := $(SYNTH_DIR)/counts.rst

# a change of the sizing parameter alone must rebuild the netlist
SYNTH_PARAMETERS := $(SYNTH_DIR)/parameters.txt
$(shell mkdir -p $(SYNTH_DIR) && echo NUM_COMPONENTS=$(NUM_COMPONENTS) | cmp -s - $(SYNTH_PARAMETERS) \
  || echo NUM_COMPONENTS=$(NUM_COMPONENTS) > $(SYNTH_PARAMETERS))

.PHONY: synth counts

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(DESIGN_JSON) $(DESIGN_FILES) $(SYNTH_SDC) constraints/nopal_fde_functional.sdc tools/synth.tcl \
                  $(SYNTH_PARAMETERS)
	DESIGN_TOP="$(DESIGN_TOP)" DESIGN_FILES="$(DESIGN_FILES)" NUM_COMPONENTS=$(NUM_COMPONENTS) \
	SYNTH_DIR=$(SYNTH_DIR) SYNTH_SDC=$(SYNTH_SDC) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_UNITS="$(SYNTH_UNITS)" \
	  gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_LOG) 2>&1 \
	  || (rm -f $@; tail -40 $(SYNTH_LOG); false)
	grep -E 'FLOW-040|PROOF-001' $(SYNTH_LOG) || true

COUNT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,1P_256x16 1P_256x32 1P_256x48 1P_256x64 2P_256x32, \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_$(macro)_c2_bm_bist_slow_1p08V_125C.lib)

# units also counted by submodule, which shows only where SYNTH_UNITS keeps their submodules
COUNT_BREAKDOWN ?= u_fft u_est u_eq

counts: $(SYNTH_NETLIST)
	python3 scripts/unit_counts.py --netlist $(SYNTH_NETLIST) --top $(DESIGN_TOP) \
	  $(addprefix --liberty ,$(COUNT_LIBS)) $(addprefix --breakdown ,$(COUNT_BREAKDOWN)) \
	  --parameter NUM_COMPONENTS=$(NUM_COMPONENTS) > $(SYNTH_COUNTS)
	cat $(SYNTH_COUNTS)

# the design tools come with the machine and cannot be installed by the project
.PHONY: tools-check

tools-check:
	@missing=0; for tool in gatesyn laypnr eqcheck poppy openroad verilator signoff; do \
	  command -v $$tool > /dev/null || { echo "not installed: $$tool"; missing=1; }; done; exit $$missing
