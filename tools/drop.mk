# static drop in mode shift: typical parasitics and delays by OpenROAD, the shift run with delays
# by poppy, power and drop by OpenROAD, beside the same drop at the functional workload's power
# included from the top Makefile after flow.mk and scan.mk, run from the repository root

SHIFT_DROP_DIR ?= build/shift_drop
SHIFT_DROP_DEF ?= $(PNR_DIR)/6_final.def
SHIFT_DROP_NETLIST ?= $(PNR_DIR)/6_final.v
SHIFT_DROP_CHAINS ?= $(PNR_DIR)/5_stitch.chains
SHIFT_DROP_SPEF ?= $(SHIFT_DROP_DIR)/typ_1p20V_25C.spef
SHIFT_DROP_SDC ?= constraints/nopal_fde_shift.sdc
SHIFT_DROP_FUNC_SDC ?= constraints/nopal_fde_func.sdc
# activity of the functional workload and the drop per net, both from the whole sign-off run
SHIFT_DROP_FUNC_ACTIVITY ?= $(SIGNOFF_OUT)/activity/activity.tcl
SHIFT_DROP_SIGNOFF_REPORT ?= $(SIGNOFF_OUT)/report.json
SHIFT_DROP_TAPS ?= VDD=4 VSS=4 VDD_IT=4
SHIFT_DROP_LIMIT ?= 1.6
# shifts before the window, once the longest chain is full, and shifts in it
SHIFT_DROP_SETTLE ?= 8
SHIFT_DROP_WINDOW ?= 500
SHIFT_DROP_THREADS ?= 4
# supply pins taken out of the feed after the DEF is read, for the negative run only
SHIFT_DROP_FEED_SKIP ?=

SHIFT_DROP_SDF := $(SHIFT_DROP_DIR)/shift_typ.sdf
SHIFT_DROP_SAIF := $(SHIFT_DROP_DIR)/shift.saif
SHIFT_DROP_OPENROAD = openroad -exit -no_init -no_splash

.PHONY: shift-drop shift-drop-negative

$(SHIFT_DROP_DIR)/typ_1p20V_25C.spef: $(SHIFT_DROP_DEF) scripts/shift_parasitics.tcl
	@mkdir -p $(dir $@)
	DROP_DEF=$(abspath $(SHIFT_DROP_DEF)) DROP_SPEF_OUT=$(abspath $@) \
	  $(SHIFT_DROP_OPENROAD) -threads $(SHIFT_DROP_THREADS) scripts/shift_parasitics.tcl \
	  > $(SHIFT_DROP_DIR)/parasitics.log 2>&1 || (rm -f $@; tail -20 $(SHIFT_DROP_DIR)/parasitics.log; false)

$(SHIFT_DROP_SDF): $(SHIFT_DROP_SPEF) $(SHIFT_DROP_DEF) $(SHIFT_DROP_SDC) scripts/shift_parasitics.tcl
	@mkdir -p $(dir $@)
	DROP_DEF=$(abspath $(SHIFT_DROP_DEF)) DROP_SPEF=$(abspath $(SHIFT_DROP_SPEF)) \
	DROP_SDC=$(abspath $(SHIFT_DROP_SDC)) DROP_SDF=$(abspath $@) \
	  $(SHIFT_DROP_OPENROAD) -threads $(SHIFT_DROP_THREADS) scripts/shift_parasitics.tcl \
	  > $(SHIFT_DROP_DIR)/delays.log 2>&1 || (rm -f $@; tail -20 $(SHIFT_DROP_DIR)/delays.log; false)

# two OpenROAD sessions side by side, one for the shift run and one for the functional workload
SHIFT_DROP_SESSION_THREADS ?= 2
shift_drop_session = DROP_OUT=$(abspath $(SHIFT_DROP_DIR))/$(1) DROP_DEF=$(abspath $(SHIFT_DROP_DEF)) \
  DROP_SPEF=$(abspath $(SHIFT_DROP_SPEF)) $(2) $(if $(strip $(SHIFT_DROP_FEED_SKIP)),DROP_FEED_SKIP="$(SHIFT_DROP_FEED_SKIP)") \
  $(SHIFT_DROP_OPENROAD) -threads $(SHIFT_DROP_SESSION_THREADS) scripts/shift_drop.tcl > $(SHIFT_DROP_DIR)/$(1)/run.log 2>&1

# The SAIF starts once the longest chain is full, and the run ends with the window. poppy takes
# the start in ticks of the 1 ps precision.
# the netlist and chain table are not prerequisites, since their rules would rebuild the layout
shift-drop: $(SHIFT_DROP_SDF)
	@for file in $(SHIFT_DROP_NETLIST) $(SHIFT_DROP_CHAINS) $(SHIFT_DROP_FUNC_ACTIVITY) $(SHIFT_DROP_SIGNOFF_REPORT); do \
	  test -s $$file || { echo "shift-drop: missing $$file"; exit 2; }; done
	rm -rf $(SHIFT_DROP_SAIF) $(SHIFT_DROP_DIR)/shift $(SHIFT_DROP_DIR)/func
	mkdir -p $(SHIFT_DROP_DIR)/shift $(SHIFT_DROP_DIR)/func
	flops=$$(grep -cE '^ *sg13g2_sdf' $(SHIFT_DROP_NETLIST)); \
	longest=$$(awk '$$3 > longest {longest = $$3} END {print longest + 0}' $(SHIFT_DROP_CHAINS)); \
	  poppy sim --threads $(SHIFT_DROP_THREADS) --build-threads $(SHIFT_DROP_THREADS) --timescale 1ns/1ps \
	    --cache $(SHIFT_DROP_DIR)/cache --top shift_power_tb -sdf typ:shift_power_tb.dut=$(SHIFT_DROP_SDF) \
	    -tchk_report $(SHIFT_DROP_DIR)/timing_checks.txt \
	    --activity $(SHIFT_DROP_SAIF) --activity-scope shift_power_tb.dut \
	    --activity-from $$(( (200 + 50 * (longest + $(SHIFT_DROP_SETTLE))) * 1000 )) \
	    $(SCAN_MODELS) $(SHIFT_DROP_NETLIST) tests/scan/shift_power_tb.sv \
	    +chains=$(SHIFT_DROP_CHAINS) +flops=$$flops +settle=$(SHIFT_DROP_SETTLE) +window=$(SHIFT_DROP_WINDOW) \
	    > $(SHIFT_DROP_DIR)/shift.log 2>&1; \
	  echo $$? > $(SHIFT_DROP_DIR)/shift.status
	$(call shift_drop_session,shift,DROP_SDC=$(abspath $(SHIFT_DROP_SDC)) DROP_SAIF=$(abspath $(SHIFT_DROP_SAIF)) \
	  DROP_SAIF_SCOPE=shift_power_tb/dut) & \
	$(call shift_drop_session,func,DROP_SDC=$(abspath $(SHIFT_DROP_FUNC_SDC)) \
	  DROP_ACTIVITY_TCL=$(abspath $(SHIFT_DROP_FUNC_ACTIVITY))) & \
	wait
	python3 scripts/shift_drop.py --def $(SHIFT_DROP_DEF) --netlist $(SHIFT_DROP_NETLIST) --chains $(SHIFT_DROP_CHAINS) \
	  --shift-log $(SHIFT_DROP_DIR)/shift.log --shift-status $(SHIFT_DROP_DIR)/shift.status --saif $(SHIFT_DROP_SAIF) \
	  --window $(SHIFT_DROP_WINDOW) --period 50 --shift $(SHIFT_DROP_DIR)/shift --func $(SHIFT_DROP_DIR)/func \
	  --signoff $(SHIFT_DROP_SIGNOFF_REPORT) $(addprefix --taps ,$(SHIFT_DROP_TAPS)) --limit $(SHIFT_DROP_LIMIT) \
	  --supply 1.2 --report $(SHIFT_DROP_DIR)/report.txt

shift-drop-negative:
	MAKE="$(MAKE)" bash tests/drop/negative.sh $(SHIFT_DROP_DEF) $(SHIFT_DROP_CHAINS) $(SHIFT_DROP_DIR)/negative
