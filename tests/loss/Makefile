HERE := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
ROOT := $(abspath $(HERE)/../..)
TREE ?= $(ROOT)
BUILD ?= $(ROOT)/build/loss

# one build for each tree and size, so that logs of two trees never share a simulator
OBJ := $(BUILD)/obj/$(subst /,_,$(abspath $(TREE)))
LOGS := $(BUILD)/logs/$(subst /,_,$(abspath $(TREE)))
CASES := $(BUILD)/cases

SIZES := l1 l2
RUNS := a b c sweep_late sweep_now
NAMES := $(foreach size,$(SIZES),$(addprefix $(size)-,$(RUNS)))

# falls of the coarse sweep, in cycles from the pilot's first sample
STEP ?= 25
TIMEOUT := 600

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM := $(KIT)/sg13g2_sram/verilog
MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
          $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
          $(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
          $(SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
          $(foreach macro,1P_256x16 1P_256x32 1P_256x48 1P_256x64 2P_256x32, \
            $(SRAM)/RM_IHPSG13_$(macro)_c2_bm_bist.v)

# the tree's own file list, and the bench components of this checkout
DESIGN_FILES := $(shell cd $(TREE) 2>/dev/null && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
SOURCES := $(addprefix $(abspath $(TREE))/,$(DESIGN_FILES))
BENCH := $(addprefix $(ROOT)/tb/,nopal_axis_source.sv nopal_axis_sink.sv nopal_ahb_master.sv nopal_power_model.sv) \
         $(HERE)/nopal_loss_tb.sv

VERILATOR_FLAGS := --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
                   -DFUNCTIONAL --timescale 1ns/1ps -I$(KIT)/sg13g2_stdcell/verilog

CASE_FILES = $(addprefix $(CASES)/$(1)/,stimulus.hex expected.hex expected_sbs.hex registers.hex)
MODEL_FILES := $(wildcard $(ROOT)/model/nopal_model/*.py) $(ROOT)/model/gen_cases.py $(HERE)/gen_frames.py

.PHONY: all build negative clean FORCE

all: build
	@mkdir -p $(LOGS)
	@rm -f $(addprefix $(LOGS)/,$(addsuffix .result,$(NAMES)))
	@$(MAKE) --no-print-directory -f $(HERE)/Makefile -j 2 -k TREE=$(TREE) \
	  $(addprefix $(LOGS)/,$(addsuffix .result,$(NAMES))) || true
	@cd $(LOGS) && passed=$$(cat $(addsuffix .result,$(NAMES)) 2>/dev/null | grep -c ': PASS'); \
	  echo "loss: $$passed passed, $$(( $(words $(NAMES)) - passed )) failed"; \
	  test $$passed -eq $(words $(NAMES))

build: $(OBJ)/l1/nopal_loss_tb $(OBJ)/l2/nopal_loss_tb $(call CASE_FILES,l1) $(call CASE_FILES,l2)

$(OBJ)/l%/nopal_loss_tb: $(SOURCES) $(BENCH)
	@test -n "$(DESIGN_FILES)" || (echo "no file list in $(TREE)/design.json"; false)
	@mkdir -p $(OBJ)/l$*
	@echo "building the loss bench with NUM_COMPONENTS $* from $(abspath $(TREE)) in $(OBJ)/l$*"
	@verilator $(VERILATOR_FLAGS) --Mdir $(OBJ)/l$* --top-module nopal_loss_tb -GNUM_COMPONENTS=$* \
	  -o nopal_loss_tb $(MODELS) $(SOURCES) $(BENCH) > $(OBJ)/l$*/verilate.log 2>&1 \
	  || (tail -30 $(OBJ)/l$*/verilate.log; false)

$(CASES)/l%/stimulus.hex $(CASES)/l%/expected.hex $(CASES)/l%/expected_sbs.hex $(CASES)/l%/registers.hex: $(MODEL_FILES)
	@python3 $(HERE)/gen_frames.py --num-components $* $(CASES)/l$*

# a run that hangs, stops early or fires an assertion fails; its line is written in any case
$(LOGS)/%.result: FORCE
	@size=$(firstword $(subst -, ,$*)); run=$(lastword $(subst -, ,$*)); start=$$(date +%s); \
	  timeout $(TIMEOUT) $(OBJ)/$$size/nopal_loss_tb +run=$$run +case=$(CASES)/$$size +step=$(STEP) \
	    +verilator+error+limit+10000 > $(LOGS)/$*.log 2>&1; \
	  status=$$?; \
	  python3 $(HERE)/summary.py $(LOGS)/$*.log $* $$status $$(( $$(date +%s) - start )) | tee $@

# a damaged expected word must fail the run that checks it, at that word
NEGATIVE := $(BUILD)/negative

negative: $(OBJ)/l1/nopal_loss_tb
	@mkdir -p $(NEGATIVE)
	@python3 $(HERE)/gen_frames.py --num-components 1 --damage expected.hex:529 $(NEGATIVE)/iterative
	@python3 $(HERE)/gen_frames.py --num-components 1 --damage expected_sbs.hex:178 $(NEGATIVE)/sbs
	@for damage in iterative:clean:4:17 sbs:sweep_late:1:50; do \
	  set -- $$(echo $$damage | tr : ' '); case_name=$$1; run=$$2; block=$$3; word=$$4; \
	  timeout $(TIMEOUT) $(OBJ)/l1/nopal_loss_tb +run=$$run +case=$(NEGATIVE)/$$case_name +first=0 +last=0 \
	    +verilator+error+limit+10000 > $(NEGATIVE)/$$case_name.log 2>&1; \
	  status=$$?; \
	  if python3 $(HERE)/summary.py $(NEGATIVE)/$$case_name.log negative-$$case_name $$status 0 > $(NEGATIVE)/$$case_name.result; then \
	    echo "negative $$case_name: the damaged word was not caught"; cat $(NEGATIVE)/$$case_name.result; exit 1; fi; \
	  if ! grep -q "FAIL block $$block word $$word: got" $(NEGATIVE)/$$case_name.log; then \
	    echo "negative $$case_name: failed, but not at block $$block word $$word"; cat $(NEGATIVE)/$$case_name.result; exit 1; fi; \
	  echo "negative $$case_name: caught, $$(grep -m1 'FAIL block' $(NEGATIVE)/$$case_name.log)"; \
	done

clean:
	rm -rf $(BUILD)/obj $(BUILD)/logs $(NEGATIVE)
