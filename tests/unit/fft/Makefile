ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/fft
SEEDS := 1 2 3 4
PDK_ROOT ?= /opt/pdk

.PHONY: all engine cmul model

all: model cmul engine

model:
	cd $(ROOT)/model && python3 -m pytest -q tests/test_fft.py

# the widths of every instance: equalizer, canceller at one and two components, and the
# estimator's three at two components
INSTANCE_WIDTHS := "16 16 17 10" "14 14 14 12" "14 14 17 12" "16 16 16 7" "17 17 34 1" "17 18 35 1"

cmul:
	mkdir -p $(BUILD)
	for widths in "16 16 16 15" "16 16 16 14" "18 16 18 14" "16 13 20 12" "16 16 12 17" $(INSTANCE_WIDTHS); do \
	  set -- $$widths; \
	  rm -rf $(BUILD)/cmul_obj; \
	  verilator --binary --timing -j 2 --top-module cmul_tb --Mdir $(BUILD)/cmul_obj \
	    -GA_WIDTH=$$1 -GB_WIDTH=$$2 -GOUT_WIDTH=$$3 -GSHIFT=$$4 \
	    $(ROOT)/tests/unit/fft/cmul_tb.sv $(ROOT)/rtl/nopal_cmul.sv > /dev/null || exit 1; \
	  $(BUILD)/cmul_obj/Vcmul_tb > $(BUILD)/cmul.log || exit 1; \
	  echo "widths $$widths: `head -1 $(BUILD)/cmul.log`"; \
	  grep -q '^PASS' $(BUILD)/cmul.log || exit 1; \
	done

engine:
	for seed in $(SEEDS); do \
	  python3 $(ROOT)/tests/unit/fft/run.py --seed $$seed --transforms 60 --build $(BUILD) || exit 1; \
	done
