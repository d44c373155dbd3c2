set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {
  RM_IHPSG13_1P_256x16_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
}

# libraries, slow corner, cells ahead of macros
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# cells kept out of the netlist
# scan flops come in at scan insertion and delay cells are kept for hold repair
# the clock gate and clamp wrappers place their kit cells directly
set_dont_use {
  sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
  sg13g2_sdf* sg13g2_dlygate* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp
}

set_thread_count $env(SYNTH_THREADS)

# design
set top $env(DESIGN_TOP)
read_rtl -top $top -parameter NUM_COMPONENTS=$env(NUM_COMPONENTS) {*}$env(DESIGN_FILES)

# one flat module whose cell names carry their unit path (u_it/u_det/...)
set_flatten_separator /
if {$env(SYNTH_UNITS) ne ""} {
  set_keep_hierarchy {*}$env(SYNTH_UNITS)
}

# registers pair one to one with the RTL for the equivalence and register checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

synthesize -stages $env(SYNTH_DIR)/stages

# netlist and reports
set out_dir $env(SYNTH_DIR)
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat -paths $out_dir/$top.v
