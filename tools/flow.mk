# layout stages through detailed placement by laypnr
# included from the top Makefile and run from the repository root

PNR_DIR ?= build/pnr
PNR_NETLIST ?= build/synth/nopal_fde.v
PNR_SDC ?= constraints/nopal_fde_func.sdc
# the late stages time every mode of the sign-off configuration
PNR_SDC_SOURCES ?= constraints/nopal_fde_functional.sdc constraints/nopal_fde_func_off.sdc constraints/nopal_fde_shift.sdc
# placement repeats exactly only at a fixed thread count
PNR_THREADS := 8
LAYPNR ?= laypnr
PNR_VIEWER ?= openroad

PNR_ENV = NETLIST=$(abspath $(PNR_NETLIST)) SDC_FILE=$(abspath $(PNR_SDC)) \
  RESULTS_DIR=$(abspath $(PNR_DIR)) REPORTS_DIR=$(abspath $(PNR_DIR))/reports

# content stamps
# a stage runs again only when the content of its inputs changes. Each stage has a checksum
# file that is rewritten only when the sums differ, and make compares times on that file.
define pnr_sums
	@mkdir -p $(PNR_DIR)/reports $(PNR_DIR)/logs
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define pnr_stage
	$(PNR_ENV) $(LAYPNR) -exit -no_splash -threads $(PNR_THREADS) -log $(PNR_DIR)/logs/$(1).log \
	  flow/$(2).tcl > /dev/null || (tail -20 $(PNR_DIR)/logs/$(1).log; false)
endef

.PHONY: floorplan scan grid place pnr-picture pnr-check pnr-clean FORCE

floorplan: $(PNR_DIR)/1_floorplan.odb
scan: $(PNR_DIR)/2_scan.odb
grid: $(PNR_DIR)/3_grid.odb
place: $(PNR_DIR)/4_place.def

$(PNR_DIR)/floorplan.sum: $(PNR_NETLIST) FORCE
	$(call pnr_sums,$(PNR_NETLIST) flow/settings.tcl flow/floorplan.tcl)

$(PNR_DIR)/1_floorplan.odb: $(PNR_DIR)/floorplan.sum
	$(call pnr_stage,1_floorplan,floorplan)

$(PNR_DIR)/scan.sum: $(PNR_DIR)/floorplan.sum FORCE
	$(call pnr_sums,$(PNR_DIR)/floorplan.sum flow/settings.tcl flow/scan.tcl)

$(PNR_DIR)/2_scan.odb: $(PNR_DIR)/scan.sum $(PNR_DIR)/1_floorplan.odb
	$(call pnr_stage,2_scan,scan)

$(PNR_DIR)/grid.sum: $(PNR_DIR)/scan.sum FORCE
	$(call pnr_sums,$(PNR_DIR)/scan.sum flow/settings.tcl flow/grid.tcl)

$(PNR_DIR)/3_grid.odb: $(PNR_DIR)/grid.sum $(PNR_DIR)/2_scan.odb
	$(call pnr_stage,3_grid,grid)

$(PNR_DIR)/place.sum: $(PNR_DIR)/grid.sum $(PNR_SDC) FORCE
	$(call pnr_sums,$(PNR_DIR)/grid.sum $(PNR_SDC) $(PNR_SDC_SOURCES) flow/settings.tcl flow/place.tcl flow/spares.tcl)

$(PNR_DIR)/4_place.def: $(PNR_DIR)/place.sum $(PNR_DIR)/3_grid.odb
	$(call pnr_stage,4_place,place)

# the router draws no pictures; KLayout draws the cells of a DEF by unit, sized from the LEF
# views of the GDS merge
PICTURE_DEF ?= $(PNR_DIR)/4_place.def

pnr-picture: $(PICTURE_DEF)
	rm -f $(PNR_DIR)/layout.png
	mkdir -p $(PNR_DIR)/logs
	$(KLAYOUT) -zz -rd def_file=$(abspath $<) -rd lef_files="$(PNR_GDS_LEFS)" \
	  -rd picture_file=$(abspath $(PNR_DIR))/layout.png -rd picture_width=900 \
	  -r flow/picture.py > $(PNR_DIR)/logs/picture.log 2>&1 || (tail -20 $(PNR_DIR)/logs/picture.log; false)
	test -s $(PNR_DIR)/layout.png
	cp $(PNR_DIR)/layout.png doc/layout.png

pnr-check: $(PNR_DIR)/4_place.def
	CHECK_DEF=$(abspath $<) $(PNR_VIEWER) -exit -no_init -no_splash flow/checks/floorplan_check.tcl \
	  > $(PNR_DIR)/reports/floorplan_check.txt 2>&1; status=$$?; grep -E '^(PASS|FAIL)|check:' $(PNR_DIR)/reports/floorplan_check.txt; exit $$status

pnr-clean:
	rm -rf $(PNR_DIR)
