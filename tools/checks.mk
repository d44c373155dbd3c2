# the project's own checks of power domains, reset and layout figures
# included from the top Makefile after tools.mk and flow.mk, and run from the repository root

CHECK_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_SRAM := $(CHECK_KIT)/sg13g2_sram/verilog
CHECK_MODELS := $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(CHECK_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(CHECK_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(foreach macro,1P_256x16 1P_256x32 1P_256x48 1P_256x64 2P_256x32, \
    $(CHECK_SRAM)/RM_IHPSG13_$(macro)_c2_bm_bist.v)

.PHONY: isolation isolation-faults isolation-second-simulator reset-check reset-check-fault utilization clock-skew

# isolation run in the open simulator, on build/pnr/6_final.v for hand-off
ISOLATION_NETLIST ?= $(SYNTH_NETLIST)

isolation: $(ISOLATION_NETLIST)
	$(MAKE) -C tests/isolation NETLIST=$(abspath $(ISOLATION_NETLIST))

isolation-faults: $(ISOLATION_NETLIST)
	$(MAKE) -C tests/isolation NETLIST=$(abspath $(ISOLATION_NETLIST)) faults

# the same run in poppy, as a second simulator
ISOLATION_SECOND_DIR ?= build/isolation/second

isolation-second-simulator: $(ISOLATION_NETLIST)
	$(MAKE) -C tests/isolation NETLIST=$(abspath $(ISOLATION_NETLIST)) BUILD=$(abspath $(ISOLATION_SECOND_DIR)) prepare
	poppy sim -DFUNCTIONAL -nospecify --top isolation_tb --seed 1 --threads 2 --cache $(ISOLATION_SECOND_DIR)/cache \
	  -I$(ISOLATION_SECOND_DIR) $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(ISOLATION_SECOND_DIR)/cells.v \
	  $(filter-out %/sg13g2_udp.v %/sg13g2_stdcell.v,$(CHECK_MODELS)) $(ISOLATION_NETLIST) tests/isolation/isolation_tb.sv \
	  > $(ISOLATION_SECOND_DIR)/run.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL) |passed,' $(ISOLATION_SECOND_DIR)/run.log || tail -5 $(ISOLATION_SECOND_DIR)/run.log; exit $$status

# four-state reset check by poppy, on the RTL and on a netlist
RESET_NETLIST ?= $(SYNTH_NETLIST)
RESET_DIR ?= build/reset
RESET_POPPY = poppy sim -DFUNCTIONAL --timescale 1ns/1ps --top reset_tb --seed 1 --threads 2 \
  --cache $(RESET_DIR)/cache

reset-check: $(RESET_NETLIST)
	@mkdir -p $(RESET_DIR)
	$(RESET_POPPY) $(CHECK_MODELS) $(DESIGN_FILES) tests/reset/reset_tb.sv > $(RESET_DIR)/rtl.log 2>&1; \
	  status=$$?; echo "rtl:"; grep -E '^(PASS|FAIL) |passed,' $(RESET_DIR)/rtl.log || tail -5 $(RESET_DIR)/rtl.log; \
	$(RESET_POPPY) -nospecify $(CHECK_MODELS) $(RESET_NETLIST) tests/reset/reset_tb.sv > $(RESET_DIR)/netlist.log 2>&1; \
	  netlist_status=$$?; echo "$(RESET_NETLIST):"; \
	  grep -E '^(PASS|FAIL) |passed,' $(RESET_DIR)/netlist.log || tail -5 $(RESET_DIR)/netlist.log; \
	  test $$status -eq 0 -a $$netlist_status -eq 0

# the check must fail on a copy of the output stage whose m_axis_tlast register has no reset
RESET_FAULT_DIR := $(RESET_DIR)/fault

reset-check-fault:
	@mkdir -p $(RESET_FAULT_DIR)
	grep -v 'm_axis_tlast <= 1.b0;' rtl/nopal_out_slice.sv > $(RESET_FAULT_DIR)/nopal_out_slice.sv
	test $$(diff rtl/nopal_out_slice.sv $(RESET_FAULT_DIR)/nopal_out_slice.sv | grep -c '^<') -eq 1
	$(RESET_POPPY) $(CHECK_MODELS) $(subst rtl/nopal_out_slice.sv,$(RESET_FAULT_DIR)/nopal_out_slice.sv,$(DESIGN_FILES)) \
	  tests/reset/reset_tb.sv > $(RESET_FAULT_DIR)/rtl.log 2>&1; status=$$?; \
	  grep -E '^FAIL |passed,' $(RESET_FAULT_DIR)/rtl.log; \
	  if [ $$status -eq 0 ]; then echo "the reset check missed a register without reset"; exit 1; fi

# layout figures, read by the open tools
MEASURE_DEF ?= $(PNR_DIR)/4_place.def
PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
MEASURE_LEFS := $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
  $(foreach macro,1P_256x16 1P_256x32 1P_256x48 1P_256x64 2P_256x32, \
    $(firstword $(wildcard $(PLATFORM_LEF)/RM_IHPSG13_$(macro)_c2_bm_bist.lef) \
      $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_$(macro)_c2_bm_bist.lef))
UTILIZATION_RANGE ?= 0.51:0.53
ASPECT_RATIO_RANGE ?= 1.28:1.32

utilization: $(MEASURE_DEF)
	python3 scripts/utilization.py --def $(MEASURE_DEF) $(addprefix --lef ,$(MEASURE_LEFS)) \
	  --utilization $(UTILIZATION_RANGE) --aspect-ratio $(ASPECT_RATIO_RANGE)

CLOCK_DEF ?= $(PNR_DIR)/6_final.def
CLOCK_CORNER ?= slow
CLOCK_SPEF ?= $(wildcard $(PNR_DIR)/6_final_$(CLOCK_CORNER).spef)
CLOCK_SDC ?= $(PNR_SDC)

clock-skew: $(CLOCK_DEF)
	@mkdir -p $(PNR_DIR)/reports $(PNR_DIR)/logs
	CLOCK_DEF=$(abspath $(CLOCK_DEF)) CLOCK_SDC=$(abspath $(CLOCK_SDC)) CLOCK_SPEF=$(abspath $(CLOCK_SPEF)) \
	CLOCK_CORNER=$(CLOCK_CORNER) CLOCK_REPORT=$(abspath $(PNR_DIR))/reports/clock_skew_$(CLOCK_CORNER).txt \
	  openroad -exit -no_init -no_splash scripts/clock_skew.tcl > $(PNR_DIR)/logs/clock_skew_$(CLOCK_CORNER).log 2>&1; \
	  status=$$?; grep -v -E '^\[(INFO|WARNING)' $(PNR_DIR)/logs/clock_skew_$(CLOCK_CORNER).log | tail -40; \
	  exit $$status

# worst clock-gating checks of the final layout, by mode and corner
.PHONY: gating-paths

gating-paths: $(PNR_DIR)/6_final.odb
	$(call pnr_stage,gating_paths,gating_paths)
	@head -14 $(PNR_DIR)/reports/gating.txt
