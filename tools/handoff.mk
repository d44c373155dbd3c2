# hand-off views written by laypnr from the finished layout
# included from the top Makefile after tools/route.mk, and run from the repository root

HANDOFF_DIR ?= build/handoff
HANDOFF_FROM ?= $(PNR_DIR)
HANDOFF_STEM ?= $(HANDOFF_FROM)/6_final
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES := func func_off shift
HANDOFF_POWER_STATES := func func_off
HANDOFF_THREADS ?= 2
HANDOFF_VIEWER ?= openroad

# laypnr's own option
# the core is closed on every layer it uses and only the die margin (20.16 um at the sides) is kept
# in detail, so the pins, their stubs and the tap ends stay open to the chip's router
HANDOFF_ABSTRACT_ARGS ?= -edge_detail 20.16

HANDOFF_LIBERTY := $(foreach state,$(HANDOFF_POWER_STATES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(HANDOFF_DIR)/$(DESIGN_TOP)_$(state)_$(corner).lib))
HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN_TOP)_$(corner).spef)
HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(DESIGN_TOP)_$(mode).sdc)
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/$(DESIGN_TOP),.gds .lef .v .upf) $(HANDOFF_SPEF) $(HANDOFF_SDC) \
  $(HANDOFF_LIBERTY)

# constraints for the timing models
# set_driving_cell is dropped with its continuation lines, because the model would count the
# driver into every input arc
HANDOFF_SDC_SOURCES := $(wildcard constraints/*.sdc)
HANDOFF_MODEL_SDC := $(addprefix $(HANDOFF_DIR)/model_constraints/,$(notdir $(HANDOFF_SDC_SOURCES)))
HANDOFF_DROP_DRIVING_CELL := awk '/^[ \t]*set_driving_cell/ {skip = 1} skip {skip = /\\$$/; next} {print}'

$(HANDOFF_DIR)/model_constraints/%.sdc: constraints/%.sdc
	@mkdir -p $(dir $@)
	$(HANDOFF_DROP_DRIVING_CELL) $< > $@.new
	! grep -n set_driving_cell $@.new
	mv $@.new $@

# The LEF and Liberty views are committed under views/, so the tool's own header line gives way to a
# note of the make target, and a rebuild from the same layout gives the committed file again.
HANDOFF_NOTE := written by make handoff from the finished layout

define handoff_stamp
	{ echo '$(1)'; sed '1{/generated-by:/d}' $(2).raw; } > $(2).new
	! grep -n -i laypnr $(2).new
	rm $(2).raw
	mv $(2).new $(2)
endef

# views session
define handoff_session
	@mkdir -p $(HANDOFF_DIR)/logs
	VIEWS_DATABASE=$(abspath $(HANDOFF_STEM).odb) $(2) \
	  laypnr -exit -no_splash -threads $(HANDOFF_THREADS) -log $(HANDOFF_DIR)/logs/$(1).log flow/views.tcl > /dev/null \
	  || (rm -f $@; tail -20 $(HANDOFF_DIR)/logs/$(1).log; false)
endef

.PHONY: handoff handoff-views handoff-check

handoff: handoff-views handoff-check

handoff-views: $(HANDOFF_VIEWS) $(HANDOFF_DIR)/manifest.txt

$(HANDOFF_STEM).v: $(HANDOFF_STEM).odb ;

# the GDS and the parasitics handed over are those of the filled layout
$(HANDOFF_DIR)/$(DESIGN_TOP).gds: $(HANDOFF_STEM)_filled.gds
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN_TOP).v: $(HANDOFF_STEM).v
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN_TOP).upf: flow/nopal_fde.upf
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN_TOP)_slow_1p08V_125C.spef: $(HANDOFF_STEM)_filled_slow.spef
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN_TOP)_typ_1p20V_25C.spef: $(HANDOFF_STEM)_filled_typ.spef
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN_TOP)_fast_1p32V_m40C.spef: $(HANDOFF_STEM)_filled_fast.spef
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN_TOP).lef: $(HANDOFF_STEM).odb flow/settings.tcl flow/late_stages.tcl flow/views.tcl
	$(call handoff_session,abstract,VIEWS_CORNER=typ_1p20V_25C VIEWS_ABSTRACT_ARGS="$(HANDOFF_ABSTRACT_ARGS)" \
	  VIEWS_LEF=$(abspath $(HANDOFF_DIR))/$(DESIGN_TOP).lef.raw)
	$(call handoff_stamp,# $(HANDOFF_NOTE),$(HANDOFF_DIR)/$(DESIGN_TOP).lef)

$(HANDOFF_DIR)/$(DESIGN_TOP)_%.sdc: constraints/$(DESIGN_TOP)_%.sdc $(HANDOFF_SDC_SOURCES) \
                                     $(HANDOFF_DIR)/$(DESIGN_TOP)_slow_1p08V_125C.spef $(HANDOFF_STEM).odb \
                                     flow/settings.tcl flow/late_stages.tcl flow/views.tcl
	$(call handoff_session,sdc_$*,VIEWS_CORNER=slow_1p08V_125C VIEWS_SDC=$(abspath $<) \
	  VIEWS_SPEF=$(abspath $(HANDOFF_DIR))/$(DESIGN_TOP)_slow_1p08V_125C.spef VIEWS_SDC_OUT=$(abspath $@))

define handoff_liberty_rule
$(HANDOFF_DIR)/$(DESIGN_TOP)_$(1)_$(2).lib: $(HANDOFF_DIR)/$(DESIGN_TOP)_$(2).spef $(HANDOFF_MODEL_SDC) \
                                           $(HANDOFF_STEM).odb flow/settings.tcl flow/late_stages.tcl flow/views.tcl \
                                           tools/views_timer.tcl
	$$(call handoff_session,lib_$(1)_$(2),VIEWS_CORNER=$(2) VIEWS_LIBRARY=$(DESIGN_TOP)_$(1)_$(2) \
	  VIEWS_TIMER_SETUP=$(abspath tools/views_timer.tcl) \
	  VIEWS_SDC=$(abspath $(HANDOFF_DIR))/model_constraints/$(DESIGN_TOP)_$(1).sdc \
	  VIEWS_SPEF=$(abspath $(HANDOFF_DIR))/$(DESIGN_TOP)_$(2).spef VIEWS_LIBERTY=$$(abspath $$@).raw)
	$$(call handoff_stamp,/* $(HANDOFF_NOTE) */,$$@)
endef
$(foreach state,$(HANDOFF_POWER_STATES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call handoff_liberty_rule,$(state),$(corner)))))

$(HANDOFF_DIR)/manifest.txt: $(HANDOFF_VIEWS)
	(echo "commit $$(git rev-parse HEAD)$$(test -z "$$(git status --porcelain)" || echo ' with local changes')"; \
	  echo "layout $(abspath $(HANDOFF_STEM).odb) $$(sha256sum < $(HANDOFF_STEM).odb | cut -d ' ' -f 1)"; \
	  cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF_VIEWS))) > $@

# committed copies of the abstract and the timing models, compared by sign-off's rebuilt check
HANDOFF_COMMITTED := $(HANDOFF_DIR)/$(DESIGN_TOP).lef $(HANDOFF_LIBERTY)

.PHONY: handoff-update

handoff-update: handoff-check
	@mkdir -p views
	cp $(HANDOFF_COMMITTED) views/

# read-back check
# The views are read back by the open timer rather than by the tool that wrote them. The block is
# first timed flat from the final netlist, each corner's SPEF and each mode's SDC view, and every
# timing model is then compared port by port with that run at its own corner.
HANDOFF_CHECK_DIR := $(HANDOFF_DIR)/check
HANDOFF_FLAT := $(foreach state,$(HANDOFF_POWER_STATES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(HANDOFF_CHECK_DIR)/flat_$(state)_$(corner).txt)) $(HANDOFF_CHECK_DIR)/flat_shift_slow_1p08V_125C.txt

$(HANDOFF_CHECK_DIR)/$(DESIGN_TOP)_%.sdc: $(HANDOFF_DIR)/$(DESIGN_TOP)_%.sdc
	@mkdir -p $(dir $@)
	$(HANDOFF_DROP_DRIVING_CELL) $< > $@.new
	! grep -n set_driving_cell $@.new
	mv $@.new $@

define handoff_flat_rule
$(HANDOFF_CHECK_DIR)/flat_$(1)_$(2).txt: $(HANDOFF_DIR)/$(DESIGN_TOP).v $(HANDOFF_DIR)/$(DESIGN_TOP)_$(2).spef \
                                        $(HANDOFF_CHECK_DIR)/$(DESIGN_TOP)_$(1).sdc $(HANDOFF_DIR)/$(DESIGN_TOP).upf \
                                        flow/settings.tcl flow/views_check.tcl
	@mkdir -p $$(dir $$@)
	rm -f $$@
	CHECK_STATE=$(1) CHECK_CORNER=$(2) CHECK_FIGURES=$(abspath $(HANDOFF_CHECK_DIR)) CHECK_FIGURES_OUT=$$(abspath $$@) \
	  CHECK_NETLIST=$(abspath $(HANDOFF_DIR))/$(DESIGN_TOP).v CHECK_SPEF=$(abspath $(HANDOFF_DIR))/$(DESIGN_TOP)_$(2).spef \
	  CHECK_SDC=$(abspath $(HANDOFF_CHECK_DIR))/$(DESIGN_TOP)_$(1).sdc CHECK_UPF=$(abspath $(HANDOFF_DIR))/$(DESIGN_TOP).upf \
	  $(HANDOFF_VIEWER) -exit -no_init -no_splash -threads 1 flow/views_check.tcl > $(HANDOFF_CHECK_DIR)/flat_$(1)_$(2).log 2>&1 \
	  || (rm -f $$@; tail -5 $(HANDOFF_CHECK_DIR)/flat_$(1)_$(2).log; false)
endef
$(foreach state,$(HANDOFF_POWER_STATES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call handoff_flat_rule,$(state),$(corner)))))
$(eval $(call handoff_flat_rule,shift,slow_1p08V_125C))

# Limits in ns on how far a model figure may lie on the optimistic and on the pessimistic side of the
# flat run's. The models' hold requirements come out a few ps above the flat ones, so the pessimistic
# side has more room.
HANDOFF_CHECK_OPTIMISM ?= 0.002
HANDOFF_CHECK_PESSIMISM ?= 0.015

# one power state's abstract and models against the flat run, with the LEF, the Liberty files and the
# folder for the comparison given
define handoff_view_check
CHECK_STATE=$(1) CHECK_CORNERS="$(HANDOFF_CORNERS)" CHECK_FIGURES=$(abspath $(HANDOFF_CHECK_DIR)) CHECK_OUT=$(abspath $(4)) \
	  CHECK_LEF=$(abspath $(2)) CHECK_LIBERTY="$(abspath $(3))" CHECK_UPF=$(abspath $(HANDOFF_DIR))/$(DESIGN_TOP).upf \
	  CHECK_SDC=$(abspath $(HANDOFF_CHECK_DIR))/$(DESIGN_TOP)_$(1).sdc CHECK_OPTIMISM=$(HANDOFF_CHECK_OPTIMISM) \
	  CHECK_PESSIMISM=$(HANDOFF_CHECK_PESSIMISM) \
	  $(HANDOFF_VIEWER) -exit -no_init -no_splash -threads 1 flow/views_check.tcl
endef

HANDOFF_CHECK_LINES := '^(PASS|FAIL|corner|lef|upf|gds|flat) '

.PHONY: handoff-check handoff-check-damaged

handoff-check: $(HANDOFF_VIEWS) $(HANDOFF_DIR)/manifest.txt $(HANDOFF_FLAT)
	@failed=0; \
	for view in $(notdir $(HANDOFF_VIEWS)); do \
	  grep -q -E "^[0-9a-f]{64}  $$view\$$" $(HANDOFF_DIR)/manifest.txt || { echo "FAIL manifest lacks $$view"; failed=1; }; \
	done; \
	(cd $(HANDOFF_DIR) && grep -v -E '^(commit|layout) ' manifest.txt | sha256sum --strict --quiet -c -) \
	  && echo "PASS manifest, $$(grep -c '  ' $(HANDOFF_DIR)/manifest.txt) views" || { echo "FAIL manifest checksums"; failed=1; }; \
	grep -h -E $(HANDOFF_CHECK_LINES) $(patsubst %.txt,%.log,$(HANDOFF_FLAT)); \
	$(KLAYOUT) -zz -rd design=$(DESIGN_TOP) -rd gds=$(HANDOFF_DIR)/$(DESIGN_TOP).gds -rd lef=$(HANDOFF_DIR)/$(DESIGN_TOP).lef \
	  -r flow/views_gds.py > $(HANDOFF_CHECK_DIR)/gds.log 2>&1 || failed=1; \
	grep -E $(HANDOFF_CHECK_LINES) $(HANDOFF_CHECK_DIR)/gds.log || { echo "FAIL gds check did not run"; failed=1; }; \
	for state in $(HANDOFF_POWER_STATES); do \
	  log=$(HANDOFF_CHECK_DIR)/views_$$state.log; \
	  $(call handoff_view_check,$$state,$(HANDOFF_DIR)/$(DESIGN_TOP).lef,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN_TOP)_$${state}_$(corner).lib),$(HANDOFF_CHECK_DIR)) \
	    > $$log 2>&1 || { failed=1; grep -q '^FAIL ' $$log || { echo "FAIL $$state views check did not complete"; tail -3 $$log; }; }; \
	  grep -E $(HANDOFF_CHECK_LINES) $$log; \
	  if grep -q STA-1111 $$log; then echo "FAIL $$state views differ in their arcs between corners (STA-1111)"; failed=1; fi; \
	done; exit $$failed

# The check must fail on damaged copies: the slow func model with the arcs of m_axis_tdata[0]
# scaled by 0.8, and the abstract without the pin s_axis_tdata[0].
HANDOFF_DAMAGED_DIR := $(HANDOFF_DIR)/damaged
HANDOFF_SCALE_PIN := awk -v pin='pin("m_axis_tdata[0]")' ' \
  function scale(line,  out) { \
    out = ""; \
    while (match(line, /-?[0-9]+\.[0-9]+/)) { \
      out = out substr(line, 1, RSTART - 1) sprintf("%.5f", substr(line, RSTART, RLENGTH) * 0.8); \
      line = substr(line, RSTART + RLENGTH) \
    } \
    return out line \
  }; \
  index($$0, pin) {inside = 1; print; next}; \
  inside && /pin\(/ {inside = 0}; \
  inside && /values\(/ {$$0 = scale($$0)}; \
  {print}'

handoff-check-damaged: $(HANDOFF_VIEWS) $(HANDOFF_FLAT)
	@mkdir -p $(HANDOFF_DAMAGED_DIR)/liberty $(HANDOFF_DAMAGED_DIR)/lef
	$(HANDOFF_SCALE_PIN) $(HANDOFF_DIR)/$(DESIGN_TOP)_func_slow_1p08V_125C.lib \
	  > $(HANDOFF_DAMAGED_DIR)/liberty/$(DESIGN_TOP)_func_slow_1p08V_125C.lib
	! cmp -s $(HANDOFF_DIR)/$(DESIGN_TOP)_func_slow_1p08V_125C.lib $(HANDOFF_DAMAGED_DIR)/liberty/$(DESIGN_TOP)_func_slow_1p08V_125C.lib
	sed '/^  PIN s_axis_tdata\[0\]$$/,/^  END s_axis_tdata\[0\]$$/d' $(HANDOFF_DIR)/$(DESIGN_TOP).lef \
	  > $(HANDOFF_DAMAGED_DIR)/lef/$(DESIGN_TOP).lef
	test $$(grep -c '^  PIN ' $(HANDOFF_DAMAGED_DIR)/lef/$(DESIGN_TOP).lef) -eq $$(($$(grep -c '^  PIN ' $(HANDOFF_DIR)/$(DESIGN_TOP).lef) - 1))
	@missed=""; \
	log=$(HANDOFF_DAMAGED_DIR)/liberty/check.log; \
	$(call handoff_view_check,func,$(HANDOFF_DIR)/$(DESIGN_TOP).lef,$(HANDOFF_DAMAGED_DIR)/liberty/$(DESIGN_TOP)_func_slow_1p08V_125C.lib \
	  $(HANDOFF_DIR)/$(DESIGN_TOP)_func_typ_1p20V_25C.lib $(HANDOFF_DIR)/$(DESIGN_TOP)_func_fast_1p32V_m40C.lib,$(HANDOFF_DAMAGED_DIR)/liberty) \
	  > $$log 2>&1 \
	  && missed="$$missed liberty"; \
	grep -E '^FAIL ' $$log; grep -q 'FAIL func slow_1p08V_125C .* m_axis_tdata\[0\] ' $$log || missed="$$missed liberty"; \
	log=$(HANDOFF_DAMAGED_DIR)/lef/check.log; \
	$(call handoff_view_check,func,$(HANDOFF_DAMAGED_DIR)/lef/$(DESIGN_TOP).lef,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN_TOP)_func_$(corner).lib),$(HANDOFF_DAMAGED_DIR)/lef) \
	  > $$log 2>&1 && missed="$$missed lef"; \
	grep -E '^FAIL ' $$log; grep -q 'FAIL lef lacks port s_axis_tdata\[0\] ' $$log || missed="$$missed lef"; \
	if [ -n "$$missed" ]; then echo "damaged views passed the check:$$missed"; exit 1; fi; \
	echo "damaged views failed the check, as they must"
