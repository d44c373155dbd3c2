# layout stages after placement by laypnr, and the GDS merge by KLayout
# included from the top Makefile after tools/flow.mk, whose stamps and stage call it reuses

# the scan-stitched database takes the place of the placed one once that stage exists
PNR_CTS_INPUT ?= $(PNR_DIR)/5_stitch.odb
KLAYOUT ?= klayout
PNR_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
PNR_SRAM_KINDS := 1P_256x16 1P_256x32 1P_256x48 1P_256x64 2P_256x32

# laypnr's own options
# -max_skew bounds the skew that the tree builder would otherwise spend on timing, and
# -no_gate_clones keeps the region clock gate a single cell
PNR_CTS_ARGS ?= -max_skew 0.15 -no_gate_clones
PNR_GLOBAL_ROUTE_ARGS ?=
# routing that does not close within an hour stops with its violations reported
PNR_DETAILED_ROUTE_ARGS ?= -droute_time_limit 3600
# a Tcl file of ECO edits, sourced in place of timing repair, and one of path reports, sourced
# before and after the round
PNR_ECO_EDITS ?=
PNR_ECO_PATHS ?=

PNR_LATE_ENV = CTS_INPUT_DB=$(abspath $(PNR_CTS_INPUT)) CTS_ARGS="$(PNR_CTS_ARGS)" \
  GLOBAL_ROUTE_ARGS="$(PNR_GLOBAL_ROUTE_ARGS)" DETAILED_ROUTE_ARGS="$(PNR_DETAILED_ROUTE_ARGS)" \
  $(if $(PNR_ECO_EDITS),ECO_EDITS=$(abspath $(PNR_ECO_EDITS))) $(if $(PNR_ECO_PATHS),ECO_PATHS=$(abspath $(PNR_ECO_PATHS)))

# views for the merge
PNR_SRAM_LEFS := $(foreach kind,$(PNR_SRAM_KINDS),$(firstword \
  $(wildcard $(PNR_PLATFORM)/lef/RM_IHPSG13_$(kind)_c2_bm_bist.lef) \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_$(kind)_c2_bm_bist.lef))
PNR_GDS_LEFS := $(PNR_PLATFORM)/lef/sg13g2_tech.lef $(PNR_PLATFORM)/lef/sg13g2_stdcell.lef $(PNR_SRAM_LEFS)
PNR_GDS_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(foreach kind,$(PNR_SRAM_KINDS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_$(kind)_c2_bm_bist.gds)
PNR_GDS_PLACEHOLDERS := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# GDS of a DEF in the layout folder, streamed from that folder since the .lyt's LEF paths count from it
define pnr_gds
	rm -f $@
	$(KLAYOUT) -zz -rd design=nopal_fde -rd def_file=$(abspath $(PNR_DIR))/$(1).def \
	  -rd lyt=$(PNR_PLATFORM)/sg13g2.lyt -rd map_file=$(PNR_PLATFORM)/sg13g2.map \
	  -rd lef_files="$(PNR_GDS_LEFS)" -rd gds_files="$(PNR_GDS_CELLS)" \
	  -rd allow_empty='$(PNR_GDS_PLACEHOLDERS)' -rd gds_out=$(abspath $@) \
	  -r flow/merge_gds.py > $(PNR_DIR)/logs/$(2).log 2>&1 || (tail -20 $(PNR_DIR)/logs/$(2).log; false)
	test -s $@
endef

.PHONY: cts route finish eco

cts: $(PNR_DIR)/5_1_cts.odb
route: $(PNR_DIR)/5_3_route.odb
finish: $(PNR_DIR)/6_final.gds
eco: $(PNR_DIR)/6_1_eco.gds

$(PNR_DIR)/cts.sum: $(PNR_CTS_INPUT) $(PNR_SDC) FORCE
	$(call pnr_sums,$(PNR_CTS_INPUT) $(PNR_SDC) $(PNR_SDC_SOURCES) flow/settings.tcl flow/late_stages.tcl flow/cts.tcl tools/route.mk)

$(PNR_DIR)/5_1_cts.odb: $(PNR_DIR)/cts.sum
	$(PNR_LATE_ENV) $(call pnr_stage,5_1_cts,cts)

$(PNR_DIR)/route.sum: $(PNR_DIR)/cts.sum FORCE
	$(call pnr_sums,$(PNR_DIR)/cts.sum flow/route.tcl)

$(PNR_DIR)/5_3_route.odb: $(PNR_DIR)/route.sum $(PNR_DIR)/5_1_cts.odb
	$(PNR_LATE_ENV) $(call pnr_stage,5_3_route,route)

$(PNR_DIR)/finish.sum: $(PNR_DIR)/route.sum FORCE
	$(call pnr_sums,$(PNR_DIR)/route.sum flow/finish.tcl flow/merge_gds.py)

$(PNR_DIR)/6_final.odb: $(PNR_DIR)/finish.sum $(PNR_DIR)/5_3_route.odb
	$(PNR_LATE_ENV) $(call pnr_stage,6_final,finish)

$(PNR_DIR)/6_final.gds: $(PNR_DIR)/6_final.odb
	$(call pnr_gds,6_final,6_gds)

$(PNR_DIR)/eco.sum: $(PNR_DIR)/finish.sum FORCE
	$(call pnr_sums,$(PNR_DIR)/finish.sum flow/eco.tcl $(PNR_ECO_EDITS) $(PNR_ECO_PATHS))

$(PNR_DIR)/6_1_eco.odb: $(PNR_DIR)/eco.sum $(PNR_DIR)/6_final.odb
	$(PNR_LATE_ENV) $(call pnr_stage,6_1_eco,eco)

$(PNR_DIR)/6_1_eco.gds: $(PNR_DIR)/6_1_eco.odb
	$(call pnr_gds,6_1_eco,6_1_eco_gds)
