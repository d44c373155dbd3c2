ROOT ?= $(abspath ../..)
NETLIST ?= $(ROOT)/build/synth/nopal_fde.v
BUILD ?= $(ROOT)/build/isolation/$(notdir $(basename $(NETLIST)))
CASE ?= tests/cases/workload
PLUSARGS ?=
Q_DELAY ?= 0.1

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM := $(KIT)/sg13g2_sram/verilog
SRAM_MODELS := $(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
               $(foreach macro,1P_256x16 1P_256x32 1P_256x48 1P_256x64 2P_256x32, \
                 $(SRAM)/RM_IHPSG13_$(macro)_c2_bm_bist.v)

# the scan clamp exists once the chains are stitched
FAULTS := clamp late_release sample $(if $(shell grep -q u_clamp_scan $(NETLIST) && echo stitched),scan_clamp)

.PHONY: all faults prepare $(addprefix fault-,$(FAULTS))

all: $(BUILD)/sim.vvp
	cd $(ROOT) && vvp -n $(BUILD)/sim.vvp +case=$(CASE) $(PLUSARGS) > $(BUILD)/run.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL) |passed,' $(BUILD)/run.log; exit $$status

# every fault must end the run with a failure
faults: $(addprefix fault-,$(FAULTS))

$(addprefix fault-,$(FAULTS)): fault-%: $(BUILD)/sim.vvp
	cd $(ROOT) && vvp -n $(BUILD)/sim.vvp +case=$(CASE) +fault=$* $(PLUSARGS) > $(BUILD)/fault_$*.log 2>&1; \
	  status=$$?; grep -E '^FAIL |passed,' $(BUILD)/fault_$*.log; \
	  if [ $$status -eq 0 ]; then echo "fault $* was not caught"; exit 1; fi; echo "fault $* caught"

prepare: $(BUILD)/hooks.sv

$(BUILD)/hooks.sv: $(NETLIST) prepare.py
	mkdir -p $(BUILD)
	python3 prepare.py --netlist $(NETLIST) --out $(BUILD) --q-delay $(Q_DELAY) \
	  --cells $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# the compiler reports every edge-sensitive ifnone path of the kit's models as unsupported, so those lines are
# left out of the error output
# a force whose right side the compiler evaluates only once would leave a fault stuck at its first value
$(BUILD)/sim.vvp: $(BUILD)/hooks.sv isolation_tb.sv
	iverilog -g2012 -DFUNCTIONAL -I$(BUILD) -s isolation_tb -o $@ \
	  $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(BUILD)/cells.v $(SRAM_MODELS) $(NETLIST) isolation_tb.sv \
	  > $(BUILD)/compile.log 2>&1 || (grep -v 'ifnone with an edge' $(BUILD)/compile.log | tail -20; false)
	@if grep 'evaluated once' $(BUILD)/compile.log; then rm -f $@; false; fi
