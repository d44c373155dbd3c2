# the locked bench with the schedule checks and monitors bound in, every run of design.json, and each
# check's negative run on a mutated copy of the RTL
HERE := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
ROOT := $(abspath $(HERE)/../..)
BUILD ?= $(ROOT)/build/schedule
CHECKS := $(sort $(wildcard $(HERE)/*_checks.sv)) $(HERE)/schedule_monitor.sv $(HERE)/latency_monitor.sv
NEGATIVES := $(sort $(wildcard $(HERE)/*_negative.txt))
RTL := $(addprefix $(ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(ROOT)/design.json"))["files"]))'))
TIMEOUT := 120

.PHONY: all build runs negative

all: runs

build: $(BUILD)/tb/obj/nopal_fde_tb

$(BUILD)/tb/obj/nopal_fde_tb: $(RTL) $(CHECKS) $(wildcard $(ROOT)/tb/*.sv)
	$(MAKE) --no-print-directory -C $(ROOT)/tb build ROOT=$(ROOT) BUILD=$(BUILD)/tb RTL="$(RTL) $(CHECKS)"

# every run passes with the checks in, and the loop-turn figures are gathered from the workload run
runs: build
	@python3 $(HERE)/runs.py --root $(ROOT) --bench $(BUILD)/tb/obj/nopal_fde_tb --logs $(BUILD)/logs \
	  --timeout $(TIMEOUT) --figures $(BUILD)/figures.txt

# the mutations use the gating script, whose log rules fit these checks
negative: build
	@python3 $(ROOT)/tests/gating/negative.py --root $(ROOT) --build $(BUILD)/negative --timeout $(TIMEOUT) \
	  --checks "$(CHECKS)" $(NEGATIVES)
