source [file dirname [info script]]/settings.tcl

# one corner per session
# with the slow and fast corners loaded together, the fast view took the slow corner's minimum period
set corner $::env(VIEWS_CORNER)
set sram_corner [string map {fast_1p32V_m40C fast_1p32V_m55C} $corner]
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_liberty $pdk_ref/sg13g2_stdcell/lib/sg13g2_stdcell_${corner}.lib
foreach kind $sram_kinds {
  read_liberty $pdk_ref/sg13g2_sram/lib/RM_IHPSG13_${kind}_c2_bm_bist_${sram_corner}.lib
}
read_db $::env(VIEWS_DATABASE)

# abstract
if {[info exists ::env(VIEWS_LEF)]} {
  set abstract_args -bloat_occupied_layers
  if {[info exists ::env(VIEWS_ABSTRACT_ARGS)]} {
    set abstract_args $::env(VIEWS_ABSTRACT_ARGS)
  }
  write_abstract_lef {*}$abstract_args $::env(VIEWS_LEF)
}

# typical parasitics
# the layout stages keep only the scaled slow and fast files, so the nominal extraction is repeated
if {[info exists ::env(VIEWS_SPEF_OUT)]} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $::env(VIEWS_SPEF_OUT)
}

# one mode on the built tree
# parasitics come first, because the port budgets are set against the mean clock arrival
if {[info exists ::env(VIEWS_SPEF)]} {
  read_spef $::env(VIEWS_SPEF)
}
if {[info exists ::env(VIEWS_SDC)]} {
  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_SDC)
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(VIEWS_SDC_OUT)]} {
  write_sdc -digits 4 $::env(VIEWS_SDC_OUT)
}
if {[info exists ::env(VIEWS_LIBERTY)]} {
  write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name $design $::env(VIEWS_LIBERTY)
}
