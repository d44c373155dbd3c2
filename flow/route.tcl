source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/late_stages.tcl
read_corner_libraries
read_db $results/5_1_cts.odb
set ::clock_tree_built 1
read_modes
define_flow_scenes
source $platform_dir/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set started [clock seconds]
set report [open $reports/route.txt w]

# global route
# Metal2 and Metal3 carry most pin access, so they keep the most room for detailed routing.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set global_route_args {}
if {[info exists ::env(GLOBAL_ROUTE_ARGS)]} {
  set global_route_args $::env(GLOBAL_ROUTE_ARGS)
}
global_route -congestion_report_file $reports/congestion.rpt -congestion_iterations 100 -allow_congestion -verbose {*}$global_route_args
estimate_parasitics -global_routing
write_slack_figures $report global_route

# repair with margin, since setup reads worse here than once extracted
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.1
set before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin 0.1
puts $report "hold cells added at global route [expr {[llength [$block getInsts]] - $before_hold}]"
global_connect
puts "region members after repair: [join_region]"
detailed_placement
global_route -end_incremental

# antennas
repair_antennas sg13g2_antennanp -ratio_margin 30
global_connect
puts "region members after antenna repair: [join_region]"
detailed_placement
check_placement -verbose
estimate_parasitics -global_routing
write_slack_figures $report repaired
set diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
    incr diodes
  }
}
puts $report "antenna diodes $diodes"
puts $report "antenna nets after repair [check_antennas -report_file $reports/antenna_global.txt]"

# overflow and timing decide whether detailed routing starts
# The incremental routes keep the first route's congestion markers, so the nets are routed once
# more from scratch into a fresh report. That route fails where an edge has no free track left.
# Its markers show edges that only exceed the adjusted capacity.
file delete -force $reports/congestion_final.rpt
set overflow [catch {global_route -congestion_report_file $reports/congestion_final.rpt -congestion_iterations 100 \
  {*}$global_route_args} message]
set tight_edges 0
if {[file exists $reports/congestion_final.rpt]} {
  set file [open $reports/congestion_final.rpt]
  set tight_edges [llength [regexp -all -inline -line {^violation type} [read $file]]]
  close $file
}
puts $report "antenna nets on the final global route [check_antennas]"
puts $report "global route overflow $overflow, edges over the adjusted capacity $tight_edges"
set setup_wns [setup_wns]
puts $report "global route time [expr {[clock seconds] - $started}] s"
flush $report
write_db $results/5_2_global.odb
set wns_floor -0.1
if {$overflow || $setup_wns < $wns_floor} {
  close $report
  error "global route overflow $overflow ($message), setup WNS $setup_wns ns: detailed routing not started"
}

# fillers go in before detailed routing, so that the router sees them
filler_placement -prefix FILLER_ {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
global_connect
puts $report "fillers joined and removed at the fence [fence_fillers FILLER_]"

# detailed route
set detailed_started [clock seconds]
set detailed_route_args {}
if {[info exists ::env(DETAILED_ROUTE_ARGS)]} {
  set detailed_route_args $::env(DETAILED_ROUTE_ARGS)
}
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
  -verbose 1 {*}$detailed_route_args
set violations 0
if {[file exists $reports/route_drc.rpt]} {
  set file [open $reports/route_drc.rpt]
  set violations [llength [regexp -all -inline -line {^violation type} [read $file]]]
  close $file
}
puts $report "detailed route violations $violations"
puts $report "antenna nets after detailed route [check_antennas -report_file $reports/antenna_route.txt]"

# antenna margin
# the router repairs a net only at its limit, and the kit's deck reads some nets a little higher,
# so every routed net above 85% of the limit gets a diode. The fillers make room for the diodes
# and go back in before the changed nets are routed again.
remove_fillers
set diodes_before [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] sg13g2_antennanp]]
repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
global_connect
puts "region members after the antenna margin: [join_region]"
check_placement -verbose
set diodes_after [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] sg13g2_antennanp]]
puts $report "antenna diodes for the margin [expr {$diodes_after - $diodes_before}]"
filler_placement -prefix FILLER_ {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
global_connect
puts $report "fillers joined and removed at the fence [fence_fillers FILLER_]"
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
  -verbose 1 {*}$detailed_route_args
set violations 0
if {[file exists $reports/route_drc.rpt]} {
  set file [open $reports/route_drc.rpt]
  set violations [llength [regexp -all -inline -line {^violation type} [read $file]]]
  close $file
}
puts $report "detailed route violations after the margin $violations"
puts $report "antenna nets after the margin [check_antennas -report_file $reports/antenna_route.txt]"
puts $report "detailed route time [expr {[clock seconds] - $detailed_started}] s"
close $report

write_db $results/5_3_route.odb
