PDK_ROOT ?= /opt/pdk
export PDK_ROOT

SIGNOFF_CONFIG := signoff/nopal_fde.toml

# An ECO round on the finished layout: PNR_ECO_EDITS names its edit script, and the round's
# outputs (6_1_eco) are then signed off and handed over. A round after mask keeps every mask but
# Metal1 to Metal5 and their vias. This revision's round closes setup before any mask exists
# (PNR_ECO_NEW_MASKS set), so it may change every layer, draws the whole fill and has no earlier GDS
# to be compared with.
PNR_ECO_EDITS ?= flow/eco_margin.tcl
PNR_ECO_NEW_MASKS ?= yes
PNR_ECO_PATHS ?=
ECO_KEEPS_MASKS := $(if $(PNR_ECO_EDITS),$(if $(PNR_ECO_NEW_MASKS),,yes))
RELEASE_STEM ?= $(PNR_DIR)/$(if $(PNR_ECO_EDITS),6_1_eco,6_final)
HANDOFF_STEM ?= $(RELEASE_STEM)
# the GDS that is signed off and handed over holds the fill
RELEASE_GDS ?= $(RELEASE_STEM)_filled.gds

.PHONY: all test model cases unit bench random-start gating gating-negative lint signoff-quick early ci signoff clean

all: place

include tools/tools.mk
include tools/flow.mk
include tools/scan.mk
include tools/route.mk
include tools/handoff.mk
include tools/equiv.mk
include tools/checks.mk
include tools/drop.mk
include tools/filled.mk

# reference model

model:
	python3 -m pytest -q

cases:
	python3 model/gen_cases.py

# unit benches

UNITS := wrappers fft est_eq region control pulse_table ports

unit:
	for unit in $(UNITS); do $(MAKE) -C tests/unit/$$unit || exit 1; done

# top-level testbench, all runs

bench:
	$(MAKE) -C tb all

# the same runs from random starts, seeds 1 to 8

random-start:
	$(MAKE) -C tests/random_start

# every run with the clock-gating assertions bound in, and each assertion failing once on a mutated copy

gating:
	$(MAKE) -C tests/gating runs

gating-negative:
	$(MAKE) -C tests/gating negative

# losses of the switched region at chosen cycles of a stream, at both sizes, and the bench failing
# once on a damaged expected word

.PHONY: loss loss-negative

loss:
	$(MAKE) -C tests/loss

loss-negative:
	$(MAKE) -C tests/loss negative

# every run with the schedule checks and the loop-turn monitor bound in, and each check failing once on a
# mutated copy

.PHONY: schedule schedule-negative

schedule:
	$(MAKE) -C tests/schedule runs

schedule-negative:
	$(MAKE) -C tests/schedule negative

# sign-off groups that need only the sources, then the early checks on the placed design

signoff-quick:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/quick

early: $(PNR_DIR)/5_stitch.def
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/5_stitch.def

# what every landing runs

ci: tools-check model unit random-start gating loss signoff-quick place pnr-check stitch scan-sim equiv early

test: ci

# release: the level rebuilt to GDS, its hand-off views, the whole sign-off run, then the project's own checks

RELEASE_LAYOUT ?= synth place stitch finish $(if $(PNR_ECO_EDITS),eco) fill
RELEASE_CHECKS ?= signoff-run power-off shift-drop handoff-check fill-check fill-check-negative filled-timing filled-power \
  filled-negative density antenna-margin utilization scan-sim scan-negative isolation reset-check \
  $(if $(ECO_KEEPS_MASKS),mask-diff)
RELEASE_NETLIST ?= $(RELEASE_STEM).v
# the routed layout is held to the same utilization range as the placed one
RELEASE_DEF ?= $(RELEASE_STEM).def
RELEASE_CONFIG ?= $(SIGNOFF_CONFIG)
SIGNOFF_OUT ?= build/signoff/$(basename $(notdir $(RELEASE_CONFIG)))
SIGNOFF_RUN_ARGS ?= --release
SIGNOFF_ACCEPT ?= PASS

.PHONY: release-layout release-checks signoff-run

release-layout:
	$(MAKE) $(RELEASE_LAYOUT)

# exit 0 with a verdict outside SIGNOFF_ACCEPT (OPEN or PARTIAL) still fails here
signoff-run:
	@mkdir -p $(SIGNOFF_OUT)
	@echo "signoff run $(RELEASE_CONFIG), log in $(SIGNOFF_OUT).log"
	@signoff run $(RELEASE_CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_RUN_ARGS) > $(SIGNOFF_OUT).log 2>&1; status=$$?; \
	  grep -E '^(FAIL|ERROR|SIGNOFF) ' $(SIGNOFF_OUT).log; \
	  verdict=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' $(SIGNOFF_OUT)/report.json 2>/dev/null); \
	  echo "verdict $${verdict:-missing}, exit code $$status, accepted $(SIGNOFF_ACCEPT)"; \
	  test $$status -eq 0 -a -n "$$verdict" && echo " $(SIGNOFF_ACCEPT) " | grep -q " $$verdict "

signoff:
	@$(MAKE) -q isolation reset-check > /dev/null 2>&1; test $$? -ne 2 \
	  || { echo "signoff: no rule for isolation or reset-check; tools/checks.mk must be included"; exit 1; }
	@date -u +'%T release layout started'
	$(MAKE) release-layout
	@date -u +'%T hand-off views started'
	$(MAKE) handoff-views
	@date -u +'%T checks started'
	$(MAKE) release-checks
	@date -u +'%T signoff ended'

release-checks:
	@failed=""; passed=""; for target in $(RELEASE_CHECKS); do \
	  started=$$(date +%s); \
	  if $(MAKE) $$target ISOLATION_NETLIST=$(RELEASE_NETLIST) RESET_NETLIST=$(RELEASE_NETLIST) SCAN_NETLIST=$(RELEASE_NETLIST) \
	    MEASURE_DEF=$(RELEASE_DEF) SHIFT_DROP_DEF=$(RELEASE_DEF) SHIFT_DROP_NETLIST=$(RELEASE_NETLIST); then \
	    passed="$$passed $$target"; \
	  else failed="$$failed $$target"; fi; \
	  echo "$$target took $$(($$(date +%s) - started)) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff failed:$$failed"; exit 1; fi; echo "signoff passed:$$passed"

# metal and Activ fill, drawn in the GDS alone
# The fill reads the abstract for each layer's obstruction and the DEF for the clock nets. An ECO
# round draws Metal1 to Metal5 again and takes the TopMetal1 and Activ fill over from the filled
# GDS of the release it starts from, whose masks it keeps.
FILL_LEF ?= $(HANDOFF_DIR)/$(DESIGN_TOP).lef
FILL_PYTHON ?= $(or $(PYTHON_EXE),python3)
FILL_THREADS ?= 8
FILL_LAYERS ?= $(if $(ECO_KEEPS_MASKS),Metal1 Metal2 Metal3 Metal4 Metal5,Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 Activ)
FILL_COPY_FROM ?= $(if $(ECO_KEEPS_MASKS),$(PNR_DIR)/6_final_filled.gds)
FILL_COPY_LAYERS ?= $(if $(ECO_KEEPS_MASKS),TopMetal1 Activ)

.PHONY: fill fill-check fill-check-negative

fill: $(RELEASE_GDS)

# the DEF is written with the database, so that make -n and -j see where it comes from
$(RELEASE_STEM).def: $(RELEASE_STEM).odb ;

$(RELEASE_STEM)_fill.sum: $(RELEASE_STEM).gds $(RELEASE_STEM).def $(FILL_LEF) $(FILL_COPY_FROM) FORCE
	@mkdir -p $(PNR_DIR)/reports
	@(sha256sum $(RELEASE_STEM).gds $(RELEASE_STEM).def $(FILL_LEF) flow/fill.py $(FILL_COPY_FROM); \
	  echo "layers $(FILL_LAYERS) copied $(FILL_COPY_LAYERS)") > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(RELEASE_GDS): $(RELEASE_STEM)_fill.sum
	rm -f $@
	$(FILL_PYTHON) flow/fill.py --gds $(RELEASE_STEM).gds --top $(DESIGN_TOP) --lef $(FILL_LEF) --def $(RELEASE_STEM).def \
	  --kit $(PDK_ROOT)/ihp-sg13g2 --out $@ --shapes $(RELEASE_STEM)_fill.tsv --threads $(FILL_THREADS) \
	  --layers "$(FILL_LAYERS)" $(if $(FILL_COPY_LAYERS),--copy-from $(FILL_COPY_FROM) --copy-layers "$(FILL_COPY_LAYERS)") \
	  > $(PNR_DIR)/reports/$(notdir $(RELEASE_STEM))_fill.txt 2>&1 || (tail -20 $(PNR_DIR)/reports/$(notdir $(RELEASE_STEM))_fill.txt; false)
	@cat $(PNR_DIR)/reports/$(notdir $(RELEASE_STEM))_fill.txt
	test -s $@

$(RELEASE_STEM)_fill.tsv: $(RELEASE_GDS) ;

# every fill shape inside its layer's obstruction in the abstract and outside the SRAMs
FILL_CHECK = $(FILL_PYTHON) scripts/fill_check.py --top $(DESIGN_TOP) --lef $(FILL_LEF)

fill-check: $(RELEASE_GDS)
	@$(FILL_CHECK) --gds $(RELEASE_GDS) > $(PNR_DIR)/reports/fill_check.txt; status=$$?; \
	  cat $(PNR_DIR)/reports/fill_check.txt; exit $$status

# the check must fail on a copy with one Metal3 fill shape moved into the open ring at the west edge
FILL_DAMAGED := $(PNR_DIR)/fill_damaged.gds

fill-check-negative: $(RELEASE_GDS)
	$(FILL_PYTHON) -c 'import sys, klayout.db as db; \
	  layout = db.Layout(); layout.read(sys.argv[1]); top = layout.cell(sys.argv[2]); \
	  shape = next(top.shapes(layout.find_layer(30, 22)).each()); \
	  shape.box = shape.box.moved(-shape.box.left + 5000, 0); layout.write(sys.argv[3])' \
	  $(RELEASE_GDS) $(DESIGN_TOP) $(FILL_DAMAGED)
	@$(FILL_CHECK) --gds $(FILL_DAMAGED) > $(PNR_DIR)/reports/fill_check_negative.txt; status=$$?; \
	  grep -E '^(FAIL|PASS)|outside' $(PNR_DIR)/reports/fill_check_negative.txt; rm -f $(FILL_DAMAGED); \
	  test $$status -eq 1 && grep -q '^Metal3 fill at .* outside the obstruction' $(PNR_DIR)/reports/fill_check_negative.txt \
	  && echo "the fill check failed on a shape moved outside the obstruction, as it must"

# antenna margin of the final GDS
# The kit's antenna deck passes a net whose driver only a higher metal joins, so a stricter copy is
# derived here at run time: a diode counts only for the net's own ratio, and only where it is larger
# than 0.16 um2. Its Ant.b limit is lowered to ANTENNA_FLOOR, so that every net from that ratio on is
# reported, and the report is then held to ANTENNA_LIMIT, below the kit's 200.
ANTENNA_GDS ?= $(RELEASE_GDS)
ANTENNA_DIR ?= build/antenna
ANTENNA_FLOOR ?= 50
ANTENNA_LIMIT ?= 180
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

.PHONY: antenna-margin

antenna-margin: $(ANTENNA_GDS)
	@mkdir -p $(ANTENNA_DIR)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/' -e 's/{ var =>/{ "d" => diode, var =>/' \
	  -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" \
	  -e "s/^ant_b_ratio = .*/ant_b_ratio = $(ANTENNA_FLOOR).0/" $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_DIR)/margin.drc
	test $$(diff $(ANTENNA_DECKS)/antenna.drc $(ANTENNA_DIR)/margin.drc | grep -c '^>') -eq 5
	$(KLAYOUT) -b -r $(ANTENNA_DIR)/margin.drc -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=$(DESIGN_TOP) \
	  -rd threads=1 -rd report=$(abspath $(ANTENNA_DIR))/margin.lyrdb > $(ANTENNA_DIR)/margin.log 2>&1 \
	  || (tail -5 $(ANTENNA_DIR)/margin.log; false)
	python3 scripts/antenna_ratios.py --report $(ANTENNA_DIR)/margin.lyrdb --floor $(ANTENNA_FLOOR) \
	  --count-above 100 --count-above 150 --limit $(ANTENNA_LIMIT) > $(ANTENNA_DIR)/margin.txt; \
	  status=$$?; cat $(ANTENNA_DIR)/margin.txt; exit $$status

# density of the final GDS by layer and window, with the abstract's obstruction of each layer
# Sign-off judges density, so these are figures for the notes: the exit code is 2 only when the GDS
# cannot be measured.
DENSITY_GDS ?= $(RELEASE_GDS)
DENSITY_REPORT ?= $(PNR_DIR)/reports/density.txt
DENSITY_PYTHON ?= $(or $(PYTHON_EXE),python3)
DENSITY_THREADS ?= 4

.PHONY: density

density: $(DENSITY_GDS)
	@mkdir -p $(dir $(DENSITY_REPORT))
	@$(DENSITY_PYTHON) scripts/density.py --gds $(DENSITY_GDS) --top $(DESIGN_TOP) --kit $(PDK_ROOT)/ihp-sg13g2 \
	  --lef $(FILL_LEF) --threads $(DENSITY_THREADS) > $(DENSITY_REPORT); status=$$?; cat $(DENSITY_REPORT); exit $$status

# masks that an ECO round changed, against the filled GDS of the release it started from
# Only Metal1 to Metal5 with their fill (datatype 22) and Via1 to Via4 may change, so that every
# other mask is reused, the TopMetal1 and Activ fill included.
MASK_BEFORE ?= $(PNR_DIR)/6_final_filled.gds
MASK_AFTER ?= $(RELEASE_GDS)
MASK_ALLOWED := Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4 Metal1.22 Metal2.22 Metal3.22 Metal4.22 Metal5.22
MASK_REPORT ?= $(PNR_DIR)/reports/masks.txt
MASK_THREADS ?= 4
MASK_DIFF = $(KLAYOUT) -b -r scripts/mask_diff.py -rd before=$(MASK_BEFORE) -rd top=$(DESIGN_TOP) \
  -rd layermap=$(PNR_PLATFORM)/sg13g2.map -rd threads=$(MASK_THREADS)

.PHONY: mask-diff mask-diff-negative

mask-diff: $(MASK_BEFORE) $(MASK_AFTER)
	@mkdir -p $(dir $(MASK_REPORT))
	@$(MASK_DIFF) -rd after=$(MASK_AFTER) -rd allowed="$(MASK_ALLOWED)" > $(MASK_REPORT) 2>&1; status=$$?; \
	  cat $(MASK_REPORT); test $$status -eq 0 && tail -n 1 $(MASK_REPORT) | grep -q '^PASS '

# The negative run must fail on Metal3's fill, left off the allowed list. A round need not touch
# that fill, so the run compares a copy of the round's GDS with one Metal3 fill shape moved.
MASK_DAMAGED := $(PNR_DIR)/masks_damaged.gds

mask-diff-negative: $(MASK_BEFORE) $(MASK_AFTER)
	@mkdir -p $(dir $(MASK_REPORT))
	$(FILL_PYTHON) -c 'import sys, klayout.db as db; \
	  layout = db.Layout(); layout.read(sys.argv[1]); top = layout.cell(sys.argv[2]); \
	  shape = next(top.shapes(layout.find_layer(30, 22)).each()); \
	  shape.box = shape.box.moved(-shape.box.left + 5000, 0); layout.write(sys.argv[3])' \
	  $(MASK_AFTER) $(DESIGN_TOP) $(MASK_DAMAGED)
	@$(MASK_DIFF) -rd after=$(MASK_DAMAGED) -rd allowed="$(filter-out Metal3.22,$(MASK_ALLOWED))" \
	  -rd layers="Metal3.22 TopMetal1.22" > $(MASK_REPORT:.txt=_negative.txt) 2>&1; status=$$?; \
	  cat $(MASK_REPORT:.txt=_negative.txt); rm -f $(MASK_DAMAGED); \
	  test $$status -eq 1 && grep -q '^FAIL masks outside the allowed list changed: Metal3\.22$$' $(MASK_REPORT:.txt=_negative.txt) \
	  && echo "the comparison failed on a changed mask outside its list, as it must"

clean:
	rm -rf build/*

# power by unit and kind from a sign-off run's instance file and activity
POWER_TABLE_RUN ?= $(SIGNOFF_OUT)
POWER_TABLE_NETLIST ?= $(RELEASE_NETLIST)
POWER_TABLE_TITLE ?= Power of $(POWER_TABLE_RUN)
POWER_TABLE_OUT ?= build/power/table.rst
POWER_TABLE_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib

.PHONY: power-table

power-table:
	@mkdir -p $(dir $(POWER_TABLE_OUT))
	python3 scripts/power_table.py --instances $(POWER_TABLE_RUN)/power/instances.tsv \
	  --activity $(POWER_TABLE_RUN)/activity/activity.tcl --netlist $(POWER_TABLE_NETLIST) \
	  --liberty $(POWER_TABLE_LIBERTY) --title "$(POWER_TABLE_TITLE)" > $(POWER_TABLE_OUT)
	@cat $(POWER_TABLE_OUT)

# power and static drop with VDD_IT off on the sbs run; sign-off measures both and holds the drop to
# its limit, and this target holds the power to release 1.4's 37.79 mW on the same run scaled to
# 150 MHz (42.5 mW) and 5% for the added stages and sizing
POWER_OFF_OUT ?= build/signoff/power_off
POWER_OFF_LIMIT_MW ?= 44.6

.PHONY: power-off

power-off:
	@mkdir -p $(POWER_OFF_OUT)
	@signoff run $(SIGNOFF_CONFIG) --only power,ir -D power_mode=func_off -D power_workload=test=sbs \
	  --out $(POWER_OFF_OUT) > $(POWER_OFF_OUT).log 2>&1; status=$$?; grep -E '^(PASS|FAIL|ERROR) ' $(POWER_OFF_OUT).log; \
	  test $$status -eq 0 && grep -q '^PASS  power ' $(POWER_OFF_OUT).log && grep -q '^PASS  ir ' $(POWER_OFF_OUT).log \
	  && python3 -c 'import json, sys; power = json.load(open(sys.argv[1]))["figures"]["power_mw"]; \
	    print(f"power with VDD_IT off {power:.2f} mW, bar {float(sys.argv[2]):.2f} mW"); sys.exit(power > float(sys.argv[2]))' \
	    $(POWER_OFF_OUT)/report.json $(POWER_OFF_LIMIT_MW)
