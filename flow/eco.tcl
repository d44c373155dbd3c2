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
set eco_label before
if {[info exists ::env(ECO_PATHS)]} {
  source $::env(ECO_PATHS)
}

# cells, net pins and wires as routed
set filler_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set placed [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $filler_cells} {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

# The shapes are sorted before the checksum, so that a wire that the router only wrote back in
# another order does not count as moved.
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
proc wire_digest {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return none
  }
  set shapes {}
  $::shape_iterator begin $wire
  while {[$::shape_iterator next $::shape]} {
    if {[$::shape isVia]} {
      lappend shapes "[[$::shape getTechVia] getName] [$::shape xMin] [$::shape yMin]"
    } else {
      lappend shapes "[[$::shape getTechLayer] getName] [$::shape xMin] [$::shape yMin] [$::shape xMax] [$::shape yMax]"
    }
  }
  return "[llength $shapes] [zlib crc32 [join [lsort $shapes] ,]]"
}

set wired [dict create]
set routed [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set wired [$net getName] [net_pins $net]
    dict set routed [$net getName] [wire_digest $net]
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

# cells that the edits added, resized or moved
set changed_cells {}
set counts [dict create added 0 resized 0 moved 0 removed 0]
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master in $filler_cells} {
    continue
  }
  if {![dict exists $placed $name]} {
    dict incr counts added
    lappend changed_cells $inst
    continue
  }
  incr kept
  lassign [dict get $placed $name] old_master x y orient
  if {$old_master ne $master} {
    dict incr counts resized
    lappend changed_cells $inst
  } elseif {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    dict incr counts moved
    lappend changed_cells $inst
  }
}
dict set counts removed [expr {[dict size $placed] - $kept}]
set metal_only [expr {[llength $changed_cells] == 0 && [dict get $counts removed] == 0}]
dict for {kind count} $counts {
  puts $report "cells $kind by the edits $count"
}
puts $report "metal only [expr {$metal_only ? "yes" : "no"}]"

# legalization, with only new and changed cells free to move
# A metal-only round keeps every cell and filler where it is, so that the base layers stay.
if {!$metal_only} {
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst ni $changed_cells && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  filler_placement -prefix FILLER_ $filler_cells
  global_connect
  puts $report "region members [join_region]"
  puts $report "fillers joined and removed at the fence [fence_fillers FILLER_]"
}
check_placement -verbose

# nets whose pins changed or moved lose their wires
set touched [dict create]
foreach inst $changed_cells {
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
puts $report "nets rewired [dict size $touched]"
global_route -end_incremental

# detailed route
# In a metal-only round the router cures antennas with metal alone, since a diode or repeater
# that it adds would change the base layers.
set detailed_route_args {}
if {[info exists ::env(DETAILED_ROUTE_ARGS)]} {
  set detailed_route_args $::env(DETAILED_ROUTE_ARGS)
}
if {$metal_only} {
  lappend detailed_route_args -bridge_antennas
}
set cells_before_route [llength [$block getInsts]]
file delete -force $reports/eco_drc.rpt
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
  -verbose 1 {*}$detailed_route_args
set router_cells [expr {[llength [$block getInsts]] - $cells_before_route}]
set violations 0
if {[file exists $reports/eco_drc.rpt]} {
  set file [open $reports/eco_drc.rpt]
  set violations [llength [regexp -all -inline -line {^violation type} [read $file]]]
  close $file
}
set antennas [check_antennas -report_file $reports/eco_antenna.txt]
puts $report "cells added by the router $router_cells"
puts $report "detailed route violations $violations"
puts $report "antenna nets after detailed route $antennas"

# nets that the router moved besides the rewired ones
set nets_file [open $reports/eco_nets.txt w]
set moved 0
set moved_clocks 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set kind signal
  if {[$net getSigType] eq "CLOCK"} {
    set kind clock
  }
  if {[dict exists $touched $name]} {
    puts $nets_file "rewired $kind $name"
  } elseif {[dict exists $routed $name] && [dict get $routed $name] ne [wire_digest $net]} {
    puts $nets_file "moved $kind $name"
    incr moved
    if {$kind eq "clock"} {
      incr moved_clocks
      puts $report "clock net moved by the router $name"
    }
  }
}
close $nets_file
puts $report "nets moved by the router $moved, clock nets among them $moved_clocks"
flush $report

# a round that left violations is kept aside for inspection and stops here
set failures {}
if {$violations > 0} {
  lappend failures "$violations detailed route violations (eco_drc.rpt)"
}
if {$antennas > 0} {
  lappend failures "$antennas antenna nets (eco_antenna.txt)"
}
if {[llength $failures]} {
  write_db $results/6_1_eco_failed.odb
  write_def $results/6_1_eco_failed.def
  close $report
  error "ECO round failed: [join $failures {, }]; written as 6_1_eco_failed.odb and .def"
}

# final views, written ahead of extraction
write_db $results/6_1_eco.odb
write_def $results/6_1_eco.def
write_verilog -remove_cells $filler_cells $results/6_1_eco.v
write_corner_spefs $results/6_1_eco

# A scene reads its parasitics when it is defined, so the scenes are defined again on the new
# files. The old scenes stay (STA-3539), and a scene's name reaches the new one.
define_flow_scenes 1
write_slack_figures $report after
set eco_label after
if {[info exists ::env(ECO_PATHS)]} {
  source $::env(ECO_PATHS)
}
puts $report "run time [expr {[clock seconds] - $started}] s"
close $report
