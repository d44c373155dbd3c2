HERE := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
ROOT := $(abspath $(HERE)/../..)
TREE ?= $(ROOT)
OUT ?= $(ROOT)/build/random-start/$(subst /,_,$(abspath $(TREE)))
BENCH := $(OUT)/obj/nopal_fde_tb

SEEDS ?= 1 2 3 4 5 6 7 8
TIMEOUT := 60

.PHONY: test build

# every bench run of design.json, started with all variables random
test: build
	@mkdir -p $(OUT)/logs
	@cd $(TREE) && python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
	  > $(OUT)/runs.txt || { echo "no bench runs in $(TREE)/design.json"; exit 1; }
	@cd $(TREE) && total=0 && failed=0 && \
	for seed in $(SEEDS); do \
	  seed_total=0; seed_failed=0; \
	  while read -r plusargs; do \
	    name=$$(echo $$plusargs | tr -d + | tr ' ' ,); \
	    log=$(OUT)/logs/$$name-seed$$seed.log; \
	    timeout $(TIMEOUT) $(BENCH) +verilator+rand+reset+2 +verilator+seed+$$seed $$plusargs +period_ns=6.667 \
	      < /dev/null > $$log 2>&1; \
	    status=$$?; seed_total=$$((seed_total + 1)); \
	    if [ $$status -ne 0 ] || grep -qE 'BENCH FAIL|%Error|Assertion failed' $$log \
	       || ! grep -v '^- ' $$log | tail -1 | grep -qx 'BENCH PASS'; then \
	      seed_failed=$$((seed_failed + 1)); \
	      echo "FAIL $$name seed $$seed, exit status $$status: $$(grep -m1 -E 'BENCH FAIL|%Error|Assertion failed' $$log)"; \
	    fi; \
	  done < $(OUT)/runs.txt; \
	  echo "seed $$seed: $$((seed_total - seed_failed)) of $$seed_total runs passed"; \
	  total=$$((total + seed_total)); failed=$$((failed + seed_failed)); \
	done; \
	echo "random start: $$total runs, $$failed failed, logs in $(OUT)/logs"; \
	test $$total -gt 0 -a $$failed -eq 0

# the locked bench, built by its own makefile
build:
	@$(MAKE) --no-print-directory -C $(TREE)/tb build ROOT=$(abspath $(TREE)) BUILD=$(OUT)
