HERE := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
ROOT := $(abspath $(HERE)/../..)
TREE ?= $(ROOT)
LOGS ?= $(ROOT)/build/events/logs

# one build for each tree, so that logs of two trees never share a simulator
OBJ := $(ROOT)/build/events/obj/$(subst /,_,$(abspath $(TREE)))

# run and seed of each log
NAMES := power-1 power-2 ack_fall-1 reset_clk-1 reset_hclk-1 registers-1
TIMEOUT := 300

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM := $(KIT)/sg13g2_sram/verilog
MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
          $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
          $(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
          $(SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
          $(foreach macro,1P_256x16 1P_256x32 1P_256x48 1P_256x64 2P_256x32, \
            $(SRAM)/RM_IHPSG13_$(macro)_c2_bm_bist.v)

# the tree's own file lists, so a tree that moves files still builds
DESIGN_FILES := $(shell cd $(TREE) 2>/dev/null && python3 -c 'import json; d = json.load(open("design.json")); \
  print(" ".join(d["files"] + d["bench"]["files"]))' 2>/dev/null)
SOURCES := $(addprefix $(abspath $(TREE))/,$(DESIGN_FILES))

VERILATOR_FLAGS := --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
                   -DFUNCTIONAL --timescale 1ns/1ps -I$(KIT)/sg13g2_stdcell/verilog

.PHONY: record compare faults clean FORCE

record: $(addprefix $(LOGS)/,$(addsuffix .events,$(NAMES)))
	@echo "event logs of $(abspath $(TREE)) in $(LOGS)"

$(OBJ)/nopal_events: $(SOURCES) $(HERE)/nopal_events.sv
	@test -n "$(DESIGN_FILES)" || (echo "no file list in $(TREE)/design.json"; false)
	@mkdir -p $(OBJ) $(LOGS)
	@echo "building the bench and the event monitor of $(abspath $(TREE)) in $(OBJ)"
	@verilator $(VERILATOR_FLAGS) --Mdir $(OBJ) --top-module nopal_events -o nopal_events \
	  $(MODELS) $(SOURCES) $(HERE)/nopal_events.sv > $(OBJ)/verilate.log 2>&1 \
	  || (tail -30 $(OBJ)/verilate.log; false)

# a log is kept only from a run that passed; runs start from the tree's root, where the case paths are relative
$(LOGS)/%.events: $(OBJ)/nopal_events FORCE
	@mkdir -p $(LOGS)
	@rm -f $@ $@.part
	@cd $(TREE) && timeout $(TIMEOUT) $(OBJ)/nopal_events +test=$(firstword $(subst -, ,$*)) \
	  +seed=$(lastword $(subst -, ,$*)) +period_ns=6.667 +events=$@.part > $(LOGS)/$*.log 2>&1; \
	  status=$$?; grep -E '^(BENCH|EVENTS)' $(LOGS)/$*.log | sed 's/^/$*: /'; \
	  if [ $$status -ne 0 ]; then echo "$*: simulator exit status $$status"; exit 1; fi; \
	  grep -v '^- ' $(LOGS)/$*.log | grep -B1 '^EVENTS' | head -1 | grep -q '^BENCH PASS$$' \
	    || { echo "$*: the bench did not pass"; exit 1; }; \
	  grep -q '^EVENTS [0-9]* logged, 0 monitor errors$$' $(LOGS)/$*.log \
	    || { echo "$*: monitor errors"; exit 1; }; \
	  mv $@.part $@

compare:
	@test -n "$(BEFORE)" -a -n "$(AFTER)" || (echo "usage: make compare BEFORE=folder AFTER=folder"; false)
	@python3 $(HERE)/compare.py $(BEFORE) $(AFTER) $(NAMES)

# each damaged copy of the logs in BEFORE must fail the comparison
FAULT_DIR := $(ROOT)/build/events/faults
VICTIM ?= ack_fall-1

faults:
	@test -n "$(BEFORE)" || (echo "usage: make faults BEFORE=folder"; false)
	@python3 $(HERE)/damage.py $(BEFORE) $(FAULT_DIR) $(VICTIM) $(NAMES)
	@for fault in $$(cat $(FAULT_DIR)/list); do \
	  if python3 $(HERE)/compare.py $(BEFORE) $(FAULT_DIR)/$$fault $(NAMES) > $(FAULT_DIR)/$$fault.out 2>&1; then \
	    echo "fault $$fault was not caught"; exit 1; fi; \
	  echo "fault $$fault caught: $$(grep -m1 '^FAIL' $(FAULT_DIR)/$$fault.out)"; \
	done

clean:
	rm -rf $(ROOT)/build/events/obj $(FAULT_DIR)
