source [file dirname [info script]]/../flow/settings.tcl

set corner typ_1p20V_25C
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
foreach file [corner_liberty $corner] {
  read_liberty $file
}
read_def $::env(DROP_DEF)

# typical parasitics
# the layers keep the technology LEF's figures, since no setRC.tcl is read in this session
if {[info exists ::env(DROP_SPEF_OUT)]} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $::env(DROP_SPEF_OUT)
}

# delays of the shift mode for the simulation
if {[info exists ::env(DROP_SDF)]} {
  read_spef $::env(DROP_SPEF)
  read_sdc $::env(DROP_SDC)
  set_propagated_clock [all_clocks]
  report_checks -path_delay max -digits 3
  report_checks -path_delay min -digits 3
  write_sdf -digits 4 -no_timestamp -no_version $::env(DROP_SDF)
}
