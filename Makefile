PDK_ROOT ?= /opt/pdk
export PDK_ROOT

SIGNOFF_CONFIG := signoff/nopal_fde.toml

.PHONY: all test model cases unit bench lint signoff-quick early ci signoff clean

all: place

include tools/tools.mk
include tools/flow.mk
include tools/scan.mk
include tools/route.mk
include tools/equiv.mk
include tools/checks.mk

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
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/quick

early: $(PNR_DIR)/5_stitch.def
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/5_stitch.def

# what every landing runs

ci: tools-check model signoff-quick place pnr-check stitch scan-sim equiv early

test: ci

clean:
	rm -rf build/*
