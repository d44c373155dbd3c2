PDK_ROOT ?= /opt/pdk
export PDK_ROOT

SIGNOFF_CONFIG := signoff/nopal_fde.toml

.PHONY: all test model cases unit bench lint signoff-quick early ci signoff clean

all: place

include tools/tools.mk
include tools/flow.mk
include tools/scan.mk
include tools/route.mk
include tools/handoff.mk
include tools/equiv.mk
include tools/checks.mk
include tools/drop.mk

# reference model

model:
	python3 -m pytest -q

cases:
	python3 model/gen_cases.py

# unit benches

UNITS := wrappers fft est_eq region control pulse_table

unit:
	for unit in $(UNITS); do $(MAKE) -C tests/unit/$$unit || exit 1; done

# top-level testbench, all runs

bench:
	$(MAKE) -C tb all

# sign-off groups that need only the sources, then the early checks on the placed design

signoff-quick:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/quick

early: $(PNR_DIR)/5_stitch.def
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/5_stitch.def

# what every landing runs

ci: tools-check model unit signoff-quick place pnr-check stitch scan-sim equiv early

test: ci

# release: the level rebuilt to GDS, its hand-off views, the whole sign-off run, then the project's own checks

RELEASE_LAYOUT ?= synth place stitch finish $(if $(PNR_ECO_EDITS),eco)
RELEASE_CHECKS ?= signoff-run shift-drop handoff-check density utilization scan-sim isolation reset-check
RELEASE_NETLIST ?= $(PNR_DIR)/6_final.v
# the routed layout is held to the same utilization range as the placed one
RELEASE_DEF ?= $(PNR_DIR)/6_final.def
SIGNOFF_OUT ?= build/signoff/$(DESIGN_TOP)
SIGNOFF_RUN_ARGS ?= --release
SIGNOFF_ACCEPT ?= PASS

.PHONY: release-layout signoff-run

release-layout:
	$(MAKE) $(RELEASE_LAYOUT)

# exit 0 with a verdict outside SIGNOFF_ACCEPT (OPEN or PARTIAL) still fails here
signoff-run:
	@mkdir -p $(SIGNOFF_OUT)
	@echo "signoff run $(SIGNOFF_CONFIG), log in $(SIGNOFF_OUT).log"
	@signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_RUN_ARGS) > $(SIGNOFF_OUT).log 2>&1; status=$$?; \
	  grep -E '^(FAIL|ERROR|SIGNOFF) ' $(SIGNOFF_OUT).log; \
	  verdict=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' $(SIGNOFF_OUT)/report.json 2>/dev/null); \
	  echo "verdict $${verdict:-missing}, exit code $$status, accepted $(SIGNOFF_ACCEPT)"; \
	  test $$status -eq 0 -a -n "$$verdict" && echo " $(SIGNOFF_ACCEPT) " | grep -q " $$verdict "

signoff:
	@$(MAKE) -q isolation reset-check > /dev/null 2>&1; test $$? -ne 2 \
	  || { echo "signoff: no rule for isolation or reset-check; tools/checks.mk must be included"; exit 1; }
	$(MAKE) release-layout
	$(MAKE) handoff-views
	@failed=""; for target in $(RELEASE_CHECKS); do \
	  $(MAKE) $$target ISOLATION_NETLIST=$(RELEASE_NETLIST) RESET_NETLIST=$(RELEASE_NETLIST) \
	    MEASURE_DEF=$(RELEASE_DEF) SHIFT_DROP_DEF=$(RELEASE_DEF) SHIFT_DROP_NETLIST=$(RELEASE_NETLIST) \
	    || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff failed:$$failed"; exit 1; fi; echo "signoff passed: $(RELEASE_CHECKS)"

# metal density of the final GDS, which the sign-off DRC leaves out
# exit code 1 only for a layer above a maximum, 2 when the GDS cannot be measured
DENSITY_GDS ?= $(PNR_DIR)/6_final.gds
DENSITY_REPORT ?= $(PNR_DIR)/reports/density.txt
DENSITY_PYTHON ?= $(or $(PYTHON_EXE),python3)
DENSITY_THREADS ?= 4

.PHONY: density

density: $(DENSITY_GDS)
	@mkdir -p $(dir $(DENSITY_REPORT))
	@$(DENSITY_PYTHON) scripts/density.py --gds $(DENSITY_GDS) --top $(DESIGN_TOP) --kit $(PDK_ROOT)/ihp-sg13g2 \
	  --threads $(DENSITY_THREADS) > $(DENSITY_REPORT); status=$$?; cat $(DENSITY_REPORT); exit $$status

clean:
	rm -rf build/*
