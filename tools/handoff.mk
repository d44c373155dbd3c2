# hand-off views written by laypnr from the finished layout
# included from the top Makefile after tools/route.mk, and run from the repository root

HANDOFF_DIR ?= build/handoff
HANDOFF_FROM ?= $(PNR_DIR)
HANDOFF_STEM := $(HANDOFF_FROM)/6_final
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

$(HANDOFF_DIR)/model_constraints/%.sdc: constraints/%.sdc
	@mkdir -p $(dir $@)
	awk '/^[ \t]*set_driving_cell/ {skip = 1} skip {skip = /\\$$/; next} {print}' $< > $@.new
	! grep -n set_driving_cell $@.new
	mv $@.new $@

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

$(HANDOFF_STEM).v $(HANDOFF_STEM)_slow.spef $(HANDOFF_STEM)_fast.spef: $(HANDOFF_STEM).odb ;

$(HANDOFF_DIR)/$(DESIGN_TOP).gds: $(HANDOFF_STEM).gds
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN_TOP).v: $(HANDOFF_STEM).v
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN_TOP).upf: flow/nopal_fde.upf
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN_TOP)_slow_1p08V_125C.spef: $(HANDOFF_STEM)_slow.spef
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN_TOP)_fast_1p32V_m40C.spef: $(HANDOFF_STEM)_fast.spef
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN_TOP).lef $(HANDOFF_DIR)/$(DESIGN_TOP)_typ_1p20V_25C.spef &: $(HANDOFF_STEM).odb flow/views.tcl
	$(call handoff_session,abstract,VIEWS_CORNER=typ_1p20V_25C VIEWS_ABSTRACT_ARGS="$(HANDOFF_ABSTRACT_ARGS)" \
	  VIEWS_LEF=$(abspath $(HANDOFF_DIR))/$(DESIGN_TOP).lef VIEWS_SPEF_OUT=$(abspath $(HANDOFF_DIR))/$(DESIGN_TOP)_typ_1p20V_25C.spef)

$(HANDOFF_DIR)/$(DESIGN_TOP)_%.sdc: constraints/$(DESIGN_TOP)_%.sdc $(HANDOFF_SDC_SOURCES) \
                                     $(HANDOFF_DIR)/$(DESIGN_TOP)_slow_1p08V_125C.spef $(HANDOFF_STEM).odb flow/views.tcl
	$(call handoff_session,sdc_$*,VIEWS_CORNER=slow_1p08V_125C VIEWS_SDC=$(abspath $<) \
	  VIEWS_SPEF=$(abspath $(HANDOFF_DIR))/$(DESIGN_TOP)_slow_1p08V_125C.spef VIEWS_SDC_OUT=$(abspath $@))

define handoff_liberty_rule
$(HANDOFF_DIR)/$(DESIGN_TOP)_$(1)_$(2).lib: $(HANDOFF_DIR)/$(DESIGN_TOP)_$(2).spef $(HANDOFF_MODEL_SDC) \
                                           $(HANDOFF_STEM).odb flow/views.tcl
	$$(call handoff_session,lib_$(1)_$(2),VIEWS_CORNER=$(2) VIEWS_LIBRARY=$(DESIGN_TOP)_$(1)_$(2) \
	  VIEWS_SDC=$(abspath $(HANDOFF_DIR))/model_constraints/$(DESIGN_TOP)_$(1).sdc \
	  VIEWS_SPEF=$(abspath $(HANDOFF_DIR))/$(DESIGN_TOP)_$(2).spef VIEWS_LIBERTY=$$(abspath $$@))
endef
$(foreach state,$(HANDOFF_POWER_STATES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call handoff_liberty_rule,$(state),$(corner)))))

$(HANDOFF_DIR)/manifest.txt: $(HANDOFF_VIEWS)
	(echo "commit $$(git rev-parse --short HEAD)$$(test -z "$$(git status --porcelain)" || echo ' with local changes')"; \
	  echo "layout $(HANDOFF_STEM)"; cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF_VIEWS))) > $@

# the views are read back by the open timer rather than by the tool that wrote them
handoff-check: $(HANDOFF_VIEWS)
	@failed=0; for state in $(HANDOFF_POWER_STATES); do \
	  log=$(HANDOFF_DIR)/logs/check_$$state.log; \
	  CHECK_DIR=$(abspath $(HANDOFF_DIR)) CHECK_DESIGN=$(DESIGN_TOP) CHECK_STATE=$$state CHECK_CORNERS="$(HANDOFF_CORNERS)" \
	    $(HANDOFF_VIEWER) -exit -no_init -no_splash flow/views_check.tcl > $$log 2>&1 || { failed=1; tail -3 $$log; }; \
	  grep -E '^(PASS|FAIL|corner|lef) ' $$log; \
	  if grep -q STA-1111 $$log; then echo "FAIL $$state views differ in their arcs between corners (STA-1111)"; failed=1; fi; \
	done; exit $$failed
