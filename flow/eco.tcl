source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/late_stages.tcl
read_corner_libraries
read_db $results/6_final.odb
set ::clock_tree_built 1
read_modes
source $platform_dir/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use $dont_use_cells
read_spef -name slow $results/6_final_slow.spef
read_spef -name fast $results/6_final_fast.spef
define_flow_scenes 1
set block [ord::get_db_block]
set started [clock seconds]
set report [open $reports/eco.txt w]
write_slack_figures $report before

# cells and net pins as routed
remove_fillers
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
set wired [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set wired [$net getName] [net_pins $net]
  }
}

# edits
# A file of edits (netlist changes, spare cell hookups, insert_buffer) takes the place of the
# timing repair. It may use $block and every command of the router.
global_route -start_incremental
if {[info exists ::env(ECO_EDITS)]} {
  source $::env(ECO_EDITS)
} else {
  repair_timing -setup -setup_margin 0.05
  repair_timing -hold -hold_margin 0.1
}
global_connect
puts "region members after the edits: [join_region]"

# only new and changed cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets whose pins changed or moved lose their wires
set touched_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $placed $name] || [dict get $placed $name] ne $now} {
    lappend touched_cells $inst
  }
}
set touched [dict create]
foreach inst $touched_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && (![dict exists $wired [$net getName]] || [dict get $wired [$net getName]] ne [net_pins $net])} {
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts $report "cells changed [llength $touched_cells]"
puts $report "nets rewired [dict size $touched]"
global_route -end_incremental

# detailed route, fill and supplies
set detailed_route_args {}
if {[info exists ::env(DETAILED_ROUTE_ARGS)]} {
  set detailed_route_args $::env(DETAILED_ROUTE_ARGS)
}
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
  -verbose 1 {*}$detailed_route_args
puts $report "antenna nets after detailed route [check_antennas -report_file $reports/eco_antenna.txt]"
filler_placement -prefix FILLER_ {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
global_connect
puts $report "region members [join_region]"
puts $report "fillers joined and removed at the fence [fence_fillers FILLER_]"
set violations 0
if {[file exists $reports/eco_drc.rpt]} {
  set file [open $reports/eco_drc.rpt]
  set violations [llength [regexp -all -inline -line {^violation type} [read $file]]]
  close $file
}
puts $report "detailed route violations $violations"

write_db $results/6_1_eco.odb
write_def $results/6_1_eco.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $results/6_1_eco.v
write_corner_spefs $results/6_1_eco
write_slack_figures $report after
puts $report "run time [expr {[clock seconds] - $started}] s"
close $report
