# extraction, timing and power of a finished layout with the fill of its GDS, by laypnr and OpenROAD
# included from the top Makefile after tools/route.mk, and run from the repository root

FILLED_STEM ?= $(RELEASE_STEM)
FILLED_SHAPES ?= $(FILLED_STEM)_fill.tsv
FILLED_OUT ?= $(FILLED_STEM)
FILLED_REPORTS ?= $(PNR_DIR)/reports/filled
FILLED_THREADS ?= 4
# the floating model loads the fill as fill objects, which the extraction counts as floating metal,
# and the grounded one as wires of a ground net, which bounds it from above
FILLED_MODEL ?= floating
FILLED_SKIP_LAYERS ?= Activ GatPoly
FILLED_SLACK_FLOOR ?= 0
# sign-off runs whose activity is replayed, the workload in func and the sbs test in func_off
FILLED_FUNC_RUN ?= $(SIGNOFF_OUT)
FILLED_OFF_RUN ?= $(POWER_OFF_OUT)
FILLED_FUNC_LIMIT_MW ?= 65.6
FILLED_OFF_LIMIT_MW ?= 44.6
FILLED_CALIBRATION_PCT ?= 1.0

FILLED_SPEFS := $(addprefix $(FILLED_OUT)_,filled_slow.spef filled_fast.spef filled_typ.spef unfilled_typ.spef)
FILLED_LOGS := $(FILLED_REPORTS)/logs
FILLED_LAYPNR = $(LAYPNR) -exit -no_splash -threads $(FILLED_THREADS)
FILLED_OPENROAD = openroad -exit -no_init -no_splash -threads $(FILLED_THREADS)

# inputs that other rules would rebuild from the layout's stages are only tested for
define filled_inputs
	@for file in $(1); do test -s $$file || { echo "$@: missing $$file"; exit 2; }; done
endef

.PHONY: fill-extract filled-timing filled-power filled-negative

# a change of the model or of the skipped layers alone must extract again
$(FILLED_REPORTS)/model.txt: FORCE
	@mkdir -p $(dir $@)
	@echo "model $(FILLED_MODEL), layers skipped $(FILLED_SKIP_LAYERS)" | cmp -s - $@ \
	  || echo "model $(FILLED_MODEL), layers skipped $(FILLED_SKIP_LAYERS)" > $@

# one fill extraction, run with the fill list, the layout's flow extraction and the report given
filled_extract_session = FILL_DATABASE=$(abspath $(FILLED_STEM)).odb FILL_TSV=$(abspath $(1)) FILL_STEM=$(abspath $(2)) \
  FILL_FLOW_SPEF=$(abspath $(3)) FILL_REPORT=$(abspath $(4)) FILL_MODEL=$(FILLED_MODEL) FILL_SKIP_LAYERS="$(FILLED_SKIP_LAYERS)" \
  $(FILLED_LAYPNR) -log $(FILLED_LOGS)/$(5).log flow/fill_extract.tcl > /dev/null

fill-extract: $(FILLED_SPEFS)

$(FILLED_SPEFS) &: $(FILLED_SHAPES) $(FILLED_REPORTS)/model.txt flow/fill_extract.tcl flow/late_stages.tcl flow/settings.tcl
	$(call filled_inputs,$(FILLED_STEM).odb $(FILLED_STEM)_slow.spef)
	@mkdir -p $(FILLED_LOGS)
	@rm -f $(FILLED_SPEFS)
	@$(call filled_extract_session,$(FILLED_SHAPES),$(FILLED_OUT),$(FILLED_STEM)_slow.spef,$(FILLED_REPORTS)/fill_extract.txt,fill_extract); \
	  status=$$?; report=$(FILLED_REPORTS)/fill_extract.txt; \
	  if [ -s $$report ]; then sed -n '/^net capacitance/,/^largest/p' $$report | head -n -1; grep -E '^(PASS|FAIL) ' $$report; \
	  else tail -5 $(FILLED_LOGS)/fill_extract.log; fi; \
	  test $$status -eq 0 && grep -q '^PASS ' $$report || { rm -f $(FILLED_SPEFS); exit 1; }

# clock-gating checks before and after the fill side by side, then every mode and corner
filled_gating_session = $(PNR_ENV) GATING_DATABASE=$(abspath $(FILLED_STEM)).odb GATING_SPEF_STEM=$(abspath $(1)) \
  GATING_REPORT=$(abspath $(FILLED_REPORTS))/$(2).txt $(FILLED_LAYPNR) -log $(FILLED_LOGS)/$(2).log flow/gating_paths.tcl > /dev/null

filled_timing_session = $(PNR_ENV) TIMING_DATABASE=$(abspath $(FILLED_STEM)).odb \
  TIMING_BEFORE_SPEFS="slow $(abspath $(FILLED_STEM))_slow.spef fast $(abspath $(FILLED_STEM))_fast.spef typ $(abspath $(FILLED_OUT))_unfilled_typ.spef" \
  TIMING_AFTER_SPEFS="slow $(abspath $(FILLED_OUT))_filled_slow.spef fast $(abspath $(FILLED_OUT))_filled_fast.spef typ $(abspath $(FILLED_OUT))_filled_typ.spef" \
  TIMING_GATING_BEFORE=$(abspath $(FILLED_REPORTS))/gating_before.txt TIMING_GATING_AFTER=$(abspath $(4)) \
  TIMING_REPORT=$(abspath $(1)) TIMING_PATHS=$(abspath $(FILLED_REPORTS))/timing_paths.txt TIMING_SLACK_FLOOR=$(2) \
  $(FILLED_LAYPNR) -log $(FILLED_LOGS)/$(3).log flow/filled_timing.tcl > /dev/null

filled-timing: $(FILLED_SPEFS)
	$(call filled_inputs,$(FILLED_STEM).odb $(FILLED_STEM)_slow.spef $(FILLED_STEM)_fast.spef)
	@rm -f $(FILLED_REPORTS)/gating_before.txt $(FILLED_REPORTS)/gating_after.txt $(FILLED_REPORTS)/timing.txt
	@$(call filled_gating_session,$(FILLED_STEM),gating_before) & before=$$!; \
	  $(call filled_gating_session,$(FILLED_OUT)_filled,gating_after) & after=$$!; \
	  wait $$before || { tail -5 $(FILLED_LOGS)/gating_before.log; exit 1; }; \
	  wait $$after || { tail -5 $(FILLED_LOGS)/gating_after.log; exit 1; }
	@$(call filled_timing_session,$(FILLED_REPORTS)/timing.txt,$(FILLED_SLACK_FLOOR),timing,$(FILLED_REPORTS)/gating_after.txt); \
	  status=$$?; \
	  report=$(FILLED_REPORTS)/timing.txt; \
	  if [ -s $$report ]; then awk '/^(worst slack|clock-gating checks)/ {show = 1; blank = 0} show {print} \
	    /^$$/ && show && ++blank == 2 {show = 0}' $$report; grep -E '^(PASS|FAIL) ' $$report; \
	  else tail -5 $(FILLED_LOGS)/timing.log; fi; \
	  test $$status -eq 0 && grep -q '^PASS ' $$report

# power before and after the fill, two sessions at a time
filled_power_session = POWER_NETLIST=$(abspath $(FILLED_STEM)).v POWER_SPEF=$(abspath $(FILLED_OUT))_$(1)_typ.spef \
  POWER_SDC=$(abspath constraints/$(DESIGN_TOP)_$(2).sdc) POWER_ACTIVITY=$(abspath $(3))/activity/activity.tcl \
  POWER_REPORT=$(abspath $(FILLED_REPORTS))/power_$(2)_$(1).txt \
  $(FILLED_OPENROAD) scripts/filled_power.tcl > $(FILLED_LOGS)/power_$(2)_$(1).log 2>&1

define filled_power_pair
	@$(call filled_power_session,unfilled,$(1),$(2)) & unfilled=$$!; \
	  $(call filled_power_session,filled,$(1),$(2)) & filled=$$!; \
	  wait $$unfilled || { tail -5 $(FILLED_LOGS)/power_$(1)_unfilled.log; exit 1; }; \
	  wait $$filled || { tail -5 $(FILLED_LOGS)/power_$(1)_filled.log; exit 1; }
endef

FILLED_POWER_JUDGE = python3 scripts/filled_power.py \
  --run func $(FILLED_REPORTS)/power_func_unfilled.txt $(FILLED_REPORTS)/power_func_filled.txt \
    $(FILLED_FUNC_RUN)/report.json $(FILLED_FUNC_LIMIT_MW) \
  --run func_off $(FILLED_REPORTS)/power_func_off_unfilled.txt $(FILLED_REPORTS)/power_func_off_filled.txt \
    $(FILLED_OFF_RUN)/report.json $(FILLED_OFF_LIMIT_MW)

filled-power: $(FILLED_SPEFS)
	$(call filled_inputs,$(FILLED_STEM).v $(FILLED_FUNC_RUN)/activity/activity.tcl $(FILLED_FUNC_RUN)/report.json \
	  $(FILLED_OFF_RUN)/activity/activity.tcl $(FILLED_OFF_RUN)/report.json)
	@rm -f $(FILLED_REPORTS)/power_*.txt
	@mkdir -p $(FILLED_LOGS)
	$(call filled_power_pair,func,$(FILLED_FUNC_RUN))
	$(call filled_power_pair,func_off,$(FILLED_OFF_RUN))
	@$(FILLED_POWER_JUDGE) --calibration $(FILLED_CALIBRATION_PCT) > $(FILLED_REPORTS)/power.txt; status=$$?; \
	  cat $(FILLED_REPORTS)/power.txt; exit $$status

# each check on a bad input: a fill list with one Metal3 shape moved onto a wire and the flow's
# extraction of another layout, a fill line on an unknown layer, a list of Activ fill alone, an empty
# list, a slack floor above the fast hold slack with an empty gating report, power bars and a
# calibration limit set too low, and an empty power report
FILLED_NEGATIVE := $(FILLED_REPORTS)/negative
# the floor lies above every hold slack that a layout can keep, so the check must fail on it
FILLED_NEGATIVE_FLOOR := 1.0

filled-negative: $(FILLED_SPEFS)
	$(call filled_inputs,$(FILLED_STEM).def $(FILLED_REPORTS)/gating_before.txt $(FILLED_REPORTS)/gating_after.txt \
	  $(foreach mode,func func_off,$(FILLED_REPORTS)/power_$(mode)_unfilled.txt $(FILLED_REPORTS)/power_$(mode)_filled.txt))
	@mkdir -p $(FILLED_NEGATIVE) $(FILLED_LOGS)
	python3 scripts/fill_moved.py --shapes $(FILLED_SHAPES) --def $(FILLED_STEM).def --layer Metal3 \
	  --out $(FILLED_NEGATIVE)/moved.tsv
	test $$(diff $(FILLED_SHAPES) $(FILLED_NEGATIVE)/moved.tsv | grep -c '^>') -eq 1
	(head -n 10 $(FILLED_SHAPES); printf 'Metal9\t0\t0\t1000\t1000\n') > $(FILLED_NEGATIVE)/unknown.tsv
	awk '$$1 == "Activ" && count++ < 10' $(FILLED_SHAPES) > $(FILLED_NEGATIVE)/activ.tsv
	test -s $(FILLED_NEGATIVE)/activ.tsv
	: > $(FILLED_NEGATIVE)/empty.tsv
	@missed=""; \
	$(call filled_extract_session,$(FILLED_NEGATIVE)/moved.tsv,$(FILLED_NEGATIVE)/moved,$(FILLED_OUT)_filled_slow.spef,$(FILLED_NEGATIVE)/moved.txt,negative_moved) \
	  && missed="$$missed moved"; \
	grep '^FAIL ' $(FILLED_NEGATIVE)/moved.txt; \
	grep -q '^FAIL the extraction with the fill as ground stopped' $(FILLED_NEGATIVE)/moved.txt || missed="$$missed moved"; \
	grep -q '^FAIL the unfilled extraction differs' $(FILLED_NEGATIVE)/moved.txt || missed="$$missed flow-extraction"; \
	rm -f $(FILLED_NEGATIVE)/moved_*.spef; \
	$(call filled_extract_session,$(FILLED_NEGATIVE)/unknown.tsv,$(FILLED_NEGATIVE)/unknown,$(FILLED_STEM)_slow.spef,$(FILLED_NEGATIVE)/unknown.txt,negative_unknown) \
	  && missed="$$missed unknown-layer"; \
	grep '^FAIL ' $(FILLED_NEGATIVE)/unknown.txt; \
	grep -q '^FAIL 1 of the 11 lines .* the first is line 11: Metal9' $(FILLED_NEGATIVE)/unknown.txt || missed="$$missed unknown-layer"; \
	$(call filled_extract_session,$(FILLED_NEGATIVE)/activ.tsv,$(FILLED_NEGATIVE)/activ,$(FILLED_STEM)_slow.spef,$(FILLED_NEGATIVE)/activ.txt,negative_activ) \
	  && missed="$$missed no-metal"; \
	grep '^FAIL ' $(FILLED_NEGATIVE)/activ.txt; \
	grep -q '^FAIL no net capacitance changed' $(FILLED_NEGATIVE)/activ.txt || missed="$$missed no-metal"; \
	rm -f $(FILLED_NEGATIVE)/activ_*.spef; \
	$(call filled_extract_session,$(FILLED_NEGATIVE)/empty.tsv,$(FILLED_NEGATIVE)/empty,$(FILLED_STEM)_slow.spef,$(FILLED_NEGATIVE)/empty.txt,negative_empty) \
	  && missed="$$missed empty"; \
	grep '^FAIL ' $(FILLED_NEGATIVE)/empty.txt; \
	grep -q '^FAIL .* holds no fill' $(FILLED_NEGATIVE)/empty.txt || missed="$$missed empty"; \
	$(call filled_timing_session,$(FILLED_NEGATIVE)/timing.txt,$(FILLED_NEGATIVE_FLOOR),negative_timing,$(FILLED_NEGATIVE)/empty.tsv) \
	  && missed="$$missed timing"; \
	grep '^FAIL ' $(FILLED_NEGATIVE)/timing.txt | head -4; \
	grep -q '^FAIL .* hold fast slack .* under $(FILLED_NEGATIVE_FLOOR)0* ns' $(FILLED_NEGATIVE)/timing.txt || missed="$$missed timing"; \
	grep -q '^FAIL no clock-gating check read' $(FILLED_NEGATIVE)/timing.txt || missed="$$missed gating-report"; \
	python3 scripts/filled_power.py \
	  --run func $(FILLED_REPORTS)/power_func_unfilled.txt $(FILLED_REPORTS)/power_func_filled.txt $(FILLED_FUNC_RUN)/report.json 50 \
	  --run func_off $(FILLED_REPORTS)/power_func_off_unfilled.txt $(FILLED_REPORTS)/power_func_off_filled.txt \
	    $(FILLED_OFF_RUN)/report.json 30 > $(FILLED_NEGATIVE)/power_bar.txt && missed="$$missed power-bar"; \
	grep '^FAIL ' $(FILLED_NEGATIVE)/power_bar.txt; \
	test $$(grep -c '^FAIL .* above the bar' $(FILLED_NEGATIVE)/power_bar.txt) -eq 2 || missed="$$missed power-bar"; \
	$(FILLED_POWER_JUDGE) --calibration 0.01 > $(FILLED_NEGATIVE)/power_calibration.txt && missed="$$missed calibration"; \
	grep '^FAIL ' $(FILLED_NEGATIVE)/power_calibration.txt; \
	grep -q '^FAIL .* from sign-off' $(FILLED_NEGATIVE)/power_calibration.txt || missed="$$missed calibration"; \
	python3 scripts/filled_power.py --run func $(FILLED_NEGATIVE)/empty.tsv $(FILLED_REPORTS)/power_func_filled.txt \
	  $(FILLED_FUNC_RUN)/report.json $(FILLED_FUNC_LIMIT_MW) 2> $(FILLED_NEGATIVE)/power_unread.txt && missed="$$missed power-report"; \
	cat $(FILLED_NEGATIVE)/power_unread.txt; \
	grep -q '^no power figures in ' $(FILLED_NEGATIVE)/power_unread.txt || missed="$$missed power-report"; \
	if [ -n "$$missed" ]; then echo "bad inputs passed a check:$$missed"; exit 1; fi; \
	echo "every check failed on its bad input, as it must"
