source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/late_stages.tcl

# one corner per session
# with the slow and fast corners loaded together, the fast view took the slow corner's minimum period
set corner $::env(VIEWS_CORNER)
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
foreach file [corner_liberty $corner] {
  read_liberty $file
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
# settings of the router's own timer that the make include gives, so that the models are timed as
# sign-off's timer times the flat block
if {[info exists ::env(VIEWS_TIMER_SETUP)]} {
  source $::env(VIEWS_TIMER_SETUP)
}
if {[info exists ::env(VIEWS_LIBERTY)]} {
  write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name $design $::env(VIEWS_LIBERTY)
}
